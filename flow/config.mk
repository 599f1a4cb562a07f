# ORFS configuration of rxeq_slice on ASAP7

# Design
export PLATFORM       = asap7
export DESIGN_NAME    = rxeq_slice
export DESIGN_NICKNAME = rxeq_slice
export FLOW_DIR       ?= $(abspath $(dir $(DESIGN_CONFIG)))
export PROJECT_DIR    ?= $(abspath $(FLOW_DIR)/..)
export VERILOG_FILES  = $(addprefix $(PROJECT_DIR)/,$(RTL_FILES))
export SDC_FILE       = $(PROJECT_DIR)/constraints/flow.sdc
export RXEQ_FLOW_SDC  = $(SDC_FILE)
export NUM_CORES      ?= 4

# Kit macros, whose Liberty views are typical only and serve both corners
MACROS = fakeregfile_32x46 fakeram_32x46 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# Corners
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# LVT comes first, so flops are LVT; the tree's buffers are SLVT by
# CTS_BUF_LIST. DONT_USE_CELLS is overwritten by the platform, so it goes on
# make's command line (flow.mk).
export ASAP7_USE_VT   = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS     = -noabc -booth
export SYNTH_SCRIPT   = $(FLOW_DIR)/synth.tcl
export SYNTH_UNITS    ?= rxeq_in_buffer rxeq_fft rxeq_cd_filter rxeq_ifft rxeq_ffe rxeq_dfe \
                        rxeq_snapshot rxeq_axi_slave rxeq_regs rxeq_occ
export SYNTH_CLOCK_GATE = ICGx1_ASAP7_75t_SL ENA:CLK:GCLK
export SYNTH_CLOCK_GATE_MIN_FLOPS = 4
export ABC_CLOCK_PERIOD_IN_PS = 903

# Floorplan
# The outline follows from DIE_HEIGHT alone (outline.py). The frozen netlist
# has 10,200.9 um2 of cells, scan flops, taps and macros at the floorplan;
# 54% utilization of the L-shaped core gives this height
# (outline.py height 10200.9 2.16 0.54).
export DIE_HEIGHT     ?= 121.23
export CORE_MARGIN_UM ?= 2.16
export DIE_AREA       = $(shell $(PYTHON_EXE) $(FLOW_DIR)/outline.py die $(DIE_HEIGHT) $(CORE_MARGIN_UM))
export CORE_AREA      = $(shell $(PYTHON_EXE) $(FLOW_DIR)/outline.py core $(DIE_HEIGHT) $(CORE_MARGIN_UM))
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/floorplan.tcl
export SCAN_EXCLUDE   ?= u_occ_* *reset_sync*
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export PDN_TCL        = $(FLOW_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PIN_ZONE ?= 5.4

# Placement
export PLACE_DENSITY  ?= 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M5

# Timing repair
export TNS_END_PERCENT   = 100
export SETUP_SLACK_MARGIN ?= 0
export HOLD_SLACK_MARGIN ?= 10

# Repair holds slews 20% inside Liberty's 320 ps. The trial route's scan_en
# branches came out at 317 ps at SS, which sign-off read as 342 ps at FF.
export SLEW_MARGIN    ?= 20

# The scan_en tree's leaves at most 80 pins (flow/resize.tcl)
export PRE_RESIZE_TCL = $(FLOW_DIR)/resize.tcl
export SKIP_REPORT_METRICS ?= 1

# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL    = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL   = $(FLOW_DIR)/post_cts.tcl
export CTS_BUF_LIST   ?= BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL

# Power grid
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl
