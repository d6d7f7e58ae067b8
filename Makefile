SHELL := bash
.SHELLFLAGS := -o pipefail -c

DESIGN_JSON ?= design.json
BUILD ?= build/riom_tpu
include flow/config.mk

RTL = $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(DESIGN_JSON))
# The mode constraints and the flow's reader of them
SDC := constraints/func.sdc constraints/shift.sdc constraints/bist.sdc constraints/interfaces.sdc flow/modes.tcl
RC := flow/layer_rc.tcl flow/layer_rc_fit.tcl
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit

export SYNTH_NETLIST = $(BUILD)/synth/riom_tpu.v
export FLOORPLAN_DB = $(BUILD)/floorplan/riom_tpu.odb
export PDN_DB = $(BUILD)/pdn/riom_tpu.odb
export PLACE_DB = $(BUILD)/place/riom_tpu.odb
export CTS_DB = $(BUILD)/cts/riom_tpu.odb
export GRT_DB = $(BUILD)/grt/riom_tpu.odb
export ROUTE_DB = $(BUILD)/route/riom_tpu.odb
export ECO_DB = $(BUILD)/eco/riom_tpu.odb
export TRIM_DB = $(BUILD)/trim/riom_tpu.odb
export DIODE_DB = $(BUILD)/diodes/riom_tpu.odb
export BALANCE_DB = $(BUILD)/balance/riom_tpu.odb
export FINAL_DB = $(BUILD)/final/riom_tpu.odb
export FINAL_DEF = $(BUILD)/final/riom_tpu.def
export FINAL_GDS = $(BUILD)/final/riom_tpu.gds
export FINAL_SPEF = $(BUILD)/final/riom_tpu.spef
export DESIGN_JSON

.PHONY: all synth floorplan pdn place cts grt route eco trim diodes balance finish gds views signoff final-checks check-layout power ir ir-stage views-check antenna-strict antenna-cases bist-fault ci ci-flow check-floorplan check-gating early clean-flow

all: place

# STAGE STAMPS
# A stage runs again only when the content of its inputs or the values of
# its settings (its own section of flow/config.mk and KIT) have changed.
section = $(shell awk '/^\# $(1)$$/ {on = 1; next} /^\# [A-Z]+$$/ {on = 0} on && /=/ {print ($$1 == "export" ? $$2 : $$1)}' flow/config.mk)
settings = $(foreach part,KIT $(1),$(foreach name,$(call section,$(part)),$(name)=$($(name))))

define stage
@dir=$(BUILD)/$(1); \
hash=$$( { cat $(2); printf '%s\n' '$(subst ','\'',$(call settings,$(3)))'; } | sha256sum | cut -c1-64); \
if [ "$$hash" = "$$(cat $$dir/inputs.sha256 2>/dev/null)" ]; then \
  echo "$(1): up to date"; \
else \
  rm -rf $$dir && mkdir -p $$dir && echo "$(1): running" && start=$$(date +%s) && \
  export STAGE_DIR=$$dir; { $(4); } > $$dir/$(1).log 2>&1 || { tail -30 $$dir/$(1).log; echo "$(1): failed, see $$dir/$(1).log"; exit 1; }; \
  if grep -E '^\[WARNING STA-[0-9]+\] .* not found\.' $$dir/$(1).log; then echo "$(1): the constraints name objects that do not exist"; exit 1; fi; \
  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
  echo $$hash > $$dir/inputs.sha256; \
fi
endef

# STAGES
synth:
	$(call stage,synth,$(DESIGN_JSON) $(RTL) flow/synth.tcl,SYNTH,yosys -c flow/synth.tcl)

floorplan: synth
	$(call stage,floorplan,$(SYNTH_NETLIST) flow/floorplan.tcl $(SDC),FLOORPLAN,$(OPENROAD) flow/floorplan.tcl)

pdn: floorplan
	$(call stage,pdn,$(FLOORPLAN_DB) flow/pdn.tcl,PDN,$(OPENROAD) flow/pdn.tcl)

place: pdn
	$(call stage,place,$(PDN_DB) flow/place.tcl flow/macro_diodes.tcl flow/timing.tcl flow/picture.py $(SDC) $(RC),PLACE,$(OPENROAD) flow/place.tcl && $(call reports,$(PLACE_DB)))

cts: place
	$(call stage,cts,$(PLACE_DB) flow/cts.tcl flow/clock_report.tcl flow/scan_hold.tcl $(SDC) $(RC),CTS,$(OPENROAD) flow/cts.tcl)

grt: cts
	$(call stage,grt,$(CTS_DB) flow/grt.tcl flow/macro_diodes.tcl flow/scan_hold.tcl $(SDC) $(RC),GRT,$(OPENROAD) flow/grt.tcl)

route: grt
	$(call stage,route,$(GRT_DB) flow/route.tcl $(SDC),ROUTE,$(OPENROAD) flow/route.tcl)

# Repair on the routed database, as a stage of its own so that a change to
# it leaves the routed database in place.
eco: route
	$(call stage,eco,$(ROUTE_DB) flow/eco.tcl flow/eco_lib.tcl flow/gaps.tcl flow/scan_hold.tcl $(SDC) $(RC),ECO CTS GRT ROUTE FINISH,$(OPENROAD) flow/eco.tcl)

# Clock-tree trims on the ECO's routed database, with their repairs
trim: eco
	$(call stage,trim,$(ECO_DB) flow/trim.tcl flow/eco_lib.tcl flow/gaps.tcl flow/scan_hold.tcl $(SDC) $(RC),TRIM ECO CTS GRT ROUTE FINISH,$(OPENROAD) flow/trim.tcl)

# Diodes at the macros' pins whose nets the repairs changed, on the trimmed
# routed database
diodes: trim
	$(call stage,diodes,$(TRIM_DB) flow/diodes.tcl flow/macro_diodes.tcl flow/eco_lib.tcl flow/gaps.tcl flow/scan_hold.tcl $(SDC) $(RC),PLACE ECO CTS GRT ROUTE FINISH,$(OPENROAD) flow/diodes.tcl)

# Macro clocks balanced on the last routed parasitics, then setup and hold
# repair where any mode still misses
balance: diodes
	$(call stage,balance,$(DIODE_DB) flow/balance.tcl flow/macro_diodes.tcl flow/eco_lib.tcl flow/gaps.tcl flow/scan_hold.tcl $(SDC) $(RC),BALANCE PLACE ECO CTS GRT ROUTE FINISH,$(OPENROAD) flow/balance.tcl)

# The final folder holds the database, DEF and netlist of finish and the GDS,
# so the GDS is streamed in the same stage directory after the database.
finish: balance
	$(call stage,final,$(BALANCE_DB) flow/finish.tcl flow/clock_report.tcl flow/gds.py flow/picture.py $(SDC),FINISH CTS,$(OPENROAD) flow/finish.tcl && klayout -zz -r flow/gds.py && \
	  PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(BUILD)/final/riom_tpu.png klayout -zz -r flow/picture.py)

gds: finish

# HAND-OFF VIEWS
# From the final database: abstract, netlists with and without fill, SPEF at
# maximum and minimum RC, the SDC of each mode and a func-mode timing model
# for each corner, one corner and mode a session. The GDS stays in the final
# folder.
VIEW_SESSIONS := slow:func typ:func fast:func slow:shift slow:bist

views: finish
	$(call stage,views,$(FINAL_DB) $(FINAL_SPEF) $(FINAL_SPEF:.spef=_slow.spef) $(FINAL_SPEF:.spef=_fast.spef) flow/views.tcl $(SDC),VIEWS CTS,\
	  for session in $(VIEW_SESSIONS); do \
	    echo "VIEW_CORNER=$${session%:*} VIEW_MODE=$${session#*:} $(OPENROAD) flow/views.tcl"; \
	    VIEW_CORNER=$${session%:*} VIEW_MODE=$${session#*:} $(OPENROAD) flow/views.tcl || exit 1; \
	  done)

# Each view read back once with the tool that integration uses.
views-check: views
	$(call stage,views-check,$(BUILD)/views/inputs.sha256 scripts/views_check.sh scripts/views_check.tcl,VIEWS CTS,scripts/views_check.sh $(BUILD)/views $$STAGE_DIR)

# SIGN-OFF
# The full sign-off run and the project's own checks of the final layout and
# netlist. Every check runs, and the target fails if any of them fails.
signoff: gds views
	@status=0; \
	signoff run signoff/riom_tpu.toml -j 8 || status=1; \
	$(MAKE) --no-print-directory final-checks || status=1; \
	exit $$status

final-checks:
	@status=0; \
	$(MAKE) --no-print-directory check-layout || status=1; \
	scripts/scan_shift.sh $(FINAL_DB) || status=1; \
	scripts/xcheck.sh $(BUILD)/final/riom_tpu.v || status=1; \
	BIST_FAULT_WORK=$(BUILD)/bist_fault scripts/bist_fault.sh $(BUILD)/final/riom_tpu.v || status=1; \
	GATING_DB=$(FINAL_DB) $(OPENROAD) scripts/check_gating.tcl || status=1; \
	grep -H "" $(BUILD)/final/clock_tree.rpt && ! grep -q FAIL $(BUILD)/final/clock_tree.rpt || { echo "clock tree: insertion or spread over target"; status=1; }; \
	$(MAKE) --no-print-directory power || status=1; \
	$(MAKE) --no-print-directory ir-stage || status=1; \
	$(MAKE) --no-print-directory views-check || status=1; \
	$(MAKE) --no-print-directory antenna-strict || status=1; \
	exit $$status

# Antenna ratios of the final GDS with the macros' own metal and gates, by
# the kit's deck made strict (scripts/antenna_strict.sh), and the check
# itself on two small layouts: a long wire on a gate must fail, the same
# wire with a diode beside the gate must pass.
antenna-strict: gds
	$(call stage,antenna,$(FINAL_GDS) scripts/antenna_strict.sh,,ANTENNA_WORK=$$STAGE_DIR scripts/antenna_strict.sh $(FINAL_GDS) riom_tpu)

antenna-cases:
	@mkdir -p $(BUILD)/antenna_cases
	ANTENNA_CASES=$(BUILD)/antenna_cases klayout -zz -r tests/cases/antenna_cases.py
	! ANTENNA_THREADS=2 ANTENNA_WORK=$(BUILD)/antenna_cases/long_wire scripts/antenna_strict.sh $(BUILD)/antenna_cases/long_wire.gds antenna_case
	ANTENNA_THREADS=2 ANTENNA_WORK=$(BUILD)/antenna_cases/with_diode scripts/antenna_strict.sh $(BUILD)/antenna_cases/with_diode.gds antenna_case

# Memory BIST with a planted stuck bit and address alias, on the RTL and the
# final netlist. A case that plants nothing must fail.
bist-fault:
	scripts/bist_fault.sh
	BIST_FAULT_WORK=$(BUILD)/bist_fault scripts/bist_fault.sh $(BUILD)/final/riom_tpu.v
	! BIST_FAULT_WORK=$(BUILD)/bist_fault_bad BIST_FAULT_CASES=tests/cases/bist_unknown_macro.txt scripts/bist_fault.sh > /dev/null

# Power of the full, partial and idle workloads on the routed netlist, at the
# slow corner with maximum RC.
power_run = POWER_WORK=$(BUILD)/power scripts/power.sh $(FINAL_DB) $(dir $(FINAL_DB))riom_tpu.v $(FINAL_SPEF:.spef=_slow.spef)

power: finish
	$(power_run)

# Static IR drop of each workload and at 1.25 times full-load power. It needs
# the workloads' activity from power, whatever the power verdict.
ir: finish
	-$(power_run)
	$(MAKE) --no-print-directory ir-stage

ir-stage:
	$(call stage,ir,$(FINAL_DB) $(FINAL_SPEF:.spef=_slow.spef) $(BUILD)/power/power.rpt scripts/ir.sh scripts/ir.tcl,,\
	  POWER_WORK=$(BUILD)/power IR_WORK=$$STAGE_DIR scripts/ir.sh $(FINAL_DB) $(FINAL_SPEF:.spef=_slow.spef))

check-layout: gds
	@status=0; \
	CHECK_DB=$(FINAL_DB) UTILIZATION_MARGIN=1 $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	LAYOUT_DB=$(FINAL_DB) $(OPENROAD) scripts/check_layout.tcl || status=1; \
	$(PYTHON_EXE) scripts/check_gds.py $(FINAL_GDS) riom_tpu || status=1; \
	exit $$status

# REPORTS
# Timing of every mode at the slow corner in a fresh session, and a picture.
reports = for mode in func shift bist; do MODE=$$mode TIMING_DB=$(1) $(OPENROAD) flow/timing.tcl || exit 1; done && \
  echo "write_def $$STAGE_DIR/riom_tpu.def" | openroad -no_init -no_splash -exit -db $(1) && \
  PICTURE_DEF=$$STAGE_DIR/riom_tpu.def PICTURE_PNG=$$STAGE_DIR/riom_tpu.png klayout -zz -r flow/picture.py && \
  rm $$STAGE_DIR/riom_tpu.def

# CI
# The README's test command: the function checks, the flow through placement
# with the floorplan check, and the early sign-off on the placed database.
ci:
	bash scripts/ci.sh

ci-flow: place check-floorplan

check-floorplan: place
	$(OPENROAD) scripts/check_floorplan.tcl

check-gating: place
	GATING_DB=$(PLACE_DB) $(OPENROAD) scripts/check_gating.tcl

early: place
	signoff run signoff/riom_tpu.toml --early $(PLACE_DB)

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/place $(BUILD)/cts $(BUILD)/grt $(BUILD)/route $(BUILD)/eco $(BUILD)/trim $(BUILD)/diodes $(BUILD)/balance $(BUILD)/final
