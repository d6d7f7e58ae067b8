# KIT
export PLATFORM   = $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM       = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export MACRO      = RM_IHPSG13_2P_256x32_c2_bm_bist

export TECH_LEF   = $(PLATFORM)/lef/sg13g2_tech.lef
export CELL_LEF   = $(PLATFORM)/lef/sg13g2_stdcell.lef
export MACRO_LEF  = $(SRAM)/lef/$(MACRO).lef
export SLOW_LIBS  = $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM)/lib/$(MACRO)_slow_1p08V_125C.lib
export RC_SCRIPT  = $(PLATFORM)/setRC.tcl
export THREADS    = 4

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
# Standard-cell area grows by about a sixth from the scan netlist to the
# routed block (clock tree, repair, hold buffers), and the 56% holds there.
export AREA_GROWTH       = 1.17
export MACRO_HALO        = 10
export CHANNEL_SHARE     = 0.53
export PIN_STRIP_SHARE   = 0.48
# Macro rows from north to south, west then east macro, by instance name
export MACROS_R1         = {g_engine.0..u_engine.*g_field.0.} {g_engine.0..u_engine.*g_field.1.}
export MACROS_R2         = {g_engine.0..u_engine.*g_field.2.} {g_engine.0..u_engine.*g_field.3.}
export MACROS_R3         = {g_engine.0..u_capture} {g_engine.1..u_capture}
export MACROS_R4         = {g_engine.1..u_engine.*g_field.2.} {g_engine.1..u_engine.*g_field.3.}
export MACROS_R5         = {g_engine.1..u_engine.*g_field.0.} {g_engine.1..u_engine.*g_field.1.}
# Registers held in the sequencer channels
export SEQUENCER_0       = ^g_engine.0..u_engine.u_sequencer\.
export SEQUENCER_1       = ^g_engine.1..u_engine.u_sequencer\.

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
export SCAN_TIMER_CHAINS = 9
export SCAN_MAX_LENGTH   = 500
export TIE_SEPARATION    = 5
