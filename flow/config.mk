# KIT
export PLATFORM   = $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM       = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export MACRO      = RM_IHPSG13_2P_256x32_c2_bm_bist

export TECH_LEF   = $(PLATFORM)/lef/sg13g2_tech.lef
export CELL_LEF   = $(PLATFORM)/lef/sg13g2_stdcell.lef
export MACRO_LEF  = $(SRAM)/lef/$(MACRO).lef
export SLOW_LIBS  = $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM)/lib/$(MACRO)_slow_1p08V_125C.lib
export RC_SCRIPT  = flow/layer_rc.tcl
# Maximum and minimum RC scale the nominal rules' capacitance, in the
# extraction and in the flow's estimates.
export RC_SLOW_CAP = 1.12
export RC_FAST_CAP = 0.88
# Runs repeat exactly at a fixed thread count.
export THREADS    = 8

# SYNTH
export SYNTH_PERIOD_PS   = 7142
export SYNTH_DRIVER      = sg13g2_buf_4
export SYNTH_LOAD_FF     = 6
export SYNTH_GATE        = sg13g2_slgcp_1
export SYNTH_GATE_MIN    = 4
export SYNTH_DONT_USE    = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp \
                           sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 \
                           sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8

# FLOORPLAN
export CORE_UTILIZATION  = 56
export DIE_ASPECT        = 1.6
export CORE_MARGIN       = 12
# Standard-cell area grows about 1.4 times from the scan netlist to the
# routed block: ties, fanout and repair buffers, hold delay cells, the tree
# and the diodes at the macros' pins (E35: 1.41 in a core sized for 1.32,
# 57.52% without fill).
export AREA_GROWTH       = 1.40
export MACRO_HALO        = 10
export MACRO_COLUMN_GAP  = 120
export CHANNEL_SHARE     = 0.53
export PIN_STRIP_SHARE   = 0.48
# Macro rows from north to south, west then east macro, by instance name
export MACROS_R1         = {g_engine.0..u_engine.*g_field.0.} {g_engine.0..u_engine.*g_field.1.}
export MACROS_R2         = {g_engine.0..u_engine.*g_field.2.} {g_engine.0..u_engine.*g_field.3.}
export MACROS_R3         = {g_engine.0..u_capture} {g_engine.1..u_capture}
export MACROS_R4         = {g_engine.1..u_engine.*g_field.2.} {g_engine.1..u_engine.*g_field.3.}
export MACROS_R5         = {g_engine.1..u_engine.*g_field.0.} {g_engine.1..u_engine.*g_field.1.}
# Registers held in the sequencer channels
# BIST compare bits 0 to 127 sample the four program macros and 128 to 159
# the capture buffer, so each set joins the region of its macros.
export SEQUENCER_0       = ^g_engine.0..(u_engine.u_sequencer\.(?!u_stamp_select\.)|u_mbist.read_data.([0-9]|[1-9][0-9]|1[01][0-9]|12[0-7])\])
export SEQUENCER_1       = ^g_engine.1..(u_engine.u_sequencer\.(?!u_stamp_select\.)|u_mbist.read_data.([0-9]|[1-9][0-9]|1[01][0-9]|12[0-7])\])
export CAPTURE_0         = ^g_engine.0..(u_capture_buffer\.|u_mbist.read_data.(12[89]|1[3-5][0-9])\])
export CAPTURE_1         = ^g_engine.1..(u_capture_buffer\.|u_mbist.read_data.(12[89]|1[3-5][0-9])\])

# PDN
export PDN_M4_WIDTH      = 1.0
export PDN_M5_WIDTH      = 2.2
export PDN_M5_PITCH      = 40.0
export PDN_TM1_WIDTH     = 4.0
export PDN_TM1_PITCH     = 75.6
export PDN_PIN_DEPTH     = 4.0

# PLACE
export PLACE_DENSITY     = 0.62
export PLACE_TIMING_DRIVEN = 1
export PLACE_TIMING_OVERFLOW = 64
export PLACE_SETUP_MARGIN = 0.1
# Downsizing is left out: on the legal placement it traded the slack of the
# sequencer's adders for area that the core does not need.
export PLACE_REPAIR_SEQUENCE = unbuffer,sizeup,swap,buffer,clone,split
# A diode at each macro input and at each cell input that a macro output
# drives, on the free site nearest the pin and within this distance of it
# in um (flow/macro_diodes.tcl): the halo's 10 um and the spread of a
# macro's pins along the row below it.
export DIODE_REACH       = 25
export SCAN_TIMER_CHAINS = 9
export SCAN_MAX_LENGTH   = 600
export TIE_SEPARATION    = 5

# CTS
export FAST_LIBS         = $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM)/lib/$(MACRO)_fast_1p32V_m55C.lib
# Delay cells stay free for hold repair on the macro inputs.
export CTS_DONT_USE      = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp \
                           sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8
export CTS_BUFFERS       = sg13g2_buf_4 sg13g2_buf_8
# The builder makes its delay buffers of the root cell, and it roots every
# gated clock net, so the root cell sets most of the tree's power.
export CTS_ROOT_BUFFER   = sg13g2_buf_4
export CTS_PIN_SLEW      = 0.15
# Distance from the mean register arrival beyond which a port register
# moves to an earlier tap (flow/cts.tcl, port registers)
export CTS_PORT_WINDOW   = 0.25
# Such registers within this reach (um) of each other share a group buffer,
# fed by a trunk buffer at the tap; the two stages' delay (ns) counts in the
# choice of the tap.
export CTS_PORT_GROUP_REACH = 100
export CTS_PORT_STAGES_DELAY = 0.45
# Insertion and spread over register and macro clock pins at the slow corner
export CTS_INSERTION_TARGET = clk_timer 6.0 clk_host 2.5 tck 1.5
export CTS_SPREAD_TARGET = clk_timer 2.5 clk_host 1.0 tck 0.5
export CTS_CLUSTER_SIZE  = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE  = 100
export CTS_SETUP_MARGIN  = 0.05
export CTS_HOLD_MARGIN   = 0.06
export CTS_TNS_SHARE     = 25
# Each capture clock mux taps the delay chain eight buffers (about 0.8 ns)
# after its source: the source has 2.8 ns of insertion, the BIST registers
# 3.8 ns.
export CTS_CAPTURE_DELAY_KEEP = 8
export CTS_MACRO_BUFFER  = sg13g2_buf_2

# GRT
export GRT_ADJUST_METAL2 = 0.65
export GRT_ADJUST_METAL3 = 0.5
export GRT_ADJUST_UPPER  = 0.15
export GRT_ADJUST_GAP    = 0.15
export GRT_ANTENNA_ITERATIONS = 5
export GRT_ANTENNA_MARGIN = 10
export GRT_HOLD_MARGIN   = 0.05
# Hold is left to the ECO on the extracted routed database: the repair here
# crashed in the router's pin access in bist (E26, E31), where the host
# bridge's read registers, at the end of a long balancing chain, took
# 0.9 ns more clock delay with global-route parasitics.
export GRT_HOLD_MODES    =
export GRT_SETUP_MARGIN  = 0.05
export GRT_REPAIR_SEQUENCE = $(PLACE_REPAIR_SEQUENCE)

# ROUTE
export ROUTE_END_ITERATION = 64
export ROUTE_ANTENNA_ITERATIONS = 3
export ROUTE_ANTENNA_MARGIN = 5

# ECO
# Repair on the routed database with extracted parasitics, then incremental
# routing of the nets whose cells changed.
# A second round on E6's incremental ECO result took setup from -0.588 to
# -0.292 ns (TNS -8.3 to -3.8 ns) in 20 minutes.
export ECO_ROUNDS        = 2
export ECO_SLEW_MARGIN   = 10
export ECO_CAP_MARGIN    = 10
export ECO_SETUP_MARGIN  = 0.05
export ECO_HOLD_MARGIN   = 0.05
export ECO_PORT_HOLD_MARGIN = 0.20
export ECO_SKEW_MARGIN   = 0.10
export ECO_MACRO_DELAY_CELLS = sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4
export ECO_CLOCK_PIN_SLEW = 0.19
export ECO_CHAIN_CELL    = sg13g2_dlygate4sd3_1
export ECO_CHAIN_CELL_DELAY = 0.70
export ECO_CHAIN_MIN_STAGES = 7
export ECO_CHAIN_HOP     = 60
export ECO_REPAIR_SEQUENCE = $(PLACE_REPAIR_SEQUENCE)
export ECO_PORT_BUFFER   = sg13g2_buf_4

# TRIM
# Clock-tree trims on the ECO's routed database (flow/trim.tcl): the margin
# below each clock's insertion target (CTS_INSERTION_TARGET) to which the
# latest pins are brought, the cell of the quiet trees and of the tree
# buffers below a target, and the cell that those tree buffers become.
export TRIM_TREE_MARGIN  = 0.05
export TRIM_TREE_CELL    = sg13g2_buf_4
export TRIM_UPSIZE_CELL  = sg13g2_buf_8

# BALANCE
# Each program macro's clock chain is sized or shortened on the routed
# parasitics until the worse of its port A output and input setup is at
# least this margin (ns), or no move gains.
export BALANCE_SETUP_MARGIN = 0.02
# Rounds of moves, each routed and extracted before the next
export BALANCE_ROUNDS    = 3
# Gates on failing paths that drive their net at more than this slew (ns) get
# a buffer
export BALANCE_WIRE_SLEW = 0.5
export BALANCE_BUFFERS   = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16

# FINISH
export FILL_CELLS        = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export CELL_GDS          = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
export MACRO_GDS         = $(SRAM)/gds/$(MACRO).gds
export RCX_RULES         = $(PLATFORM)/rcx_patterns.rules

# VIEWS
export TYP_LIBS          = $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM)/lib/$(MACRO)_typ_1p20V_25C.lib
