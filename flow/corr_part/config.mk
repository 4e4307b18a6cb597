export PLATFORM = ihp-sg13g2
export DESIGN_NAME = corr_part
export DESIGN_NICKNAME = corr_part

PART_DIR = flow/corr_part

# sources and constraints
export VERILOG_FILES ?= $(sort $(wildcard rtl/common/*.v)) $(sort $(wildcard rtl/part/*.v))
export SDC_FILE = constraints/corr_part.flow.sdc
export PART_SDC_FILE = $(SDC_FILE)

# Technology and cell LEF are the platform's, which the top and the sign-off read too (the kit's
# own technology LEF gives TopMetal1 another pitch). The cell Liberty is the kit's later revision
# (0.1.4), whose cells are 3 to 6% slower than the platform's copy (0.1.3) that sign-off reads,
# so that the partition closes under both. The profile SRAM's views are the kit's in every corner.
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM = RM_IHPSG13_1P_256x48_c2_bm_bist
export PART_SRAM = $(SRAM)
export TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
export SC_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
export ADDITIONAL_LEFS = $(KIT)/sg13g2_sram/lef/$(SRAM).lef
export GDS_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/$(SRAM).gds
export SLOW_LIB_FILES = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(KIT)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(KIT)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib
export CORNERS = slow fast

# synthesis, mapped against the slow corner where the partition has to close
export LIB_FILES = $(SLOW_LIB_FILES)
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7518
export SYNTH_HIERARCHICAL = 0

# floorplan: 52% of the core once the flops are scan flops
export DIE_AREA = 0 0 1065 888.4
export CORE_AREA = 4.8 7.56 1060.2 880.74
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(PART_DIR)/tracks.tcl
export FASTROUTE_TCL = $(PART_DIR)/fastroute.tcl
# TopMetal2 is left to the top, which joins the supply straps from there
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = TopMetal1
export POST_FLOORPLAN_TCL = $(PART_DIR)/floorplan.tcl
export PART_PIN_X0 = 12.0
export PART_PIN_PITCH = 0.96
export MACRO_PLACEMENT_TCL = $(PART_DIR)/macros.tcl
export PART_MACRO_KEEPOUT = 10
export PDN_TCL = $(PART_DIR)/pdn.tcl
export PART_STRAP_PITCH = 75.6
export PART_STRAP_WIDTH = 2.2
export PART_STRAP_OFFSET = 37.8

# placement
export PLACE_DENSITY = 0.62
# bus registers fixed beside their pins, 7.2 um apart for an input buffer and a hold delay cell
export PRE_GLOBAL_PLACE_TCL = $(PART_DIR)/bus_registers.tcl
export PART_BUS_REGISTER_PAD = 7.2
export POST_GLOBAL_PLACE_TCL = $(PART_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(PART_DIR)/resize.tcl
export SETUP_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN = 0.05

# clock tree, within the kit's fanout limit of 8
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PART_DIR)/sram_clocks.tcl
export POST_CTS_TCL = $(PART_DIR)/cts.tcl

# routing and finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export PRE_GLOBAL_ROUTE_TCL = $(PART_DIR)/diodes.tcl
export PRE_DETAIL_ROUTE_TCL = $(PART_DIR)/decap.tcl
