export PLATFORM = ihp-sg13g2
export DESIGN_NAME = corr_top
export DESIGN_NICKNAME = corr_top

export TOP_FLOW_DIR = flow/corr_top

# sources and constraints
export VERILOG_FILES = $(sort $(wildcard rtl/common/*.v)) $(sort $(wildcard rtl/part/*.v)) $(sort $(wildcard rtl/top/*.v))
export SYNTH_BLACKBOXES = corr_part
export SDC_FILE = constraints/corr_top.flow.sdc
export TOP_SDC_FILE = $(SDC_FILE)

# SRAM views from the kit, the partition's from its abstract
# The platform's copy of the SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 pF, which
# stops repair_design (RSZ-0169); the kit's gives 0.064 pF.
export CODE_SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
PROFILE_SRAM = RM_IHPSG13_1P_256x48_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export PART_VIEWS ?= build/corr_part/abstract
# the partition's layout, streamed into the top's GDS in place of its abstract
export PART_GDS ?= build/corr_part/results/ihp-sg13g2/corr_part/eco/6_final.gds

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(CODE_SRAM).lef $(SRAM_DIR)/lef/$(PROFILE_SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(CODE_SRAM).gds $(SRAM_DIR)/gds/$(PROFILE_SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(CODE_SRAM)_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(PROFILE_SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(CODE_SRAM)_fast_1p32V_m55C.lib $(SRAM_DIR)/lib/$(PROFILE_SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(CODE_SRAM)_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(PROFILE_SRAM)_typ_1p20V_25C.lib

# Synthesis takes the partition from its RTL as a black box, so it never needs the views.
ifneq ($(wildcard $(PART_VIEWS)/corr_part.lef),)
  export ADDITIONAL_LEFS += $(PART_VIEWS)/corr_part.lef
  export ADDITIONAL_SLOW_LIBS += $(PART_VIEWS)/corr_part_slow.lib
  export ADDITIONAL_FAST_LIBS += $(PART_VIEWS)/corr_part_fast.lib
  export ADDITIONAL_TYP_LIBS += $(PART_VIEWS)/corr_part_typ.lib
endif
ifneq ($(wildcard $(PART_GDS)),)
  export ADDITIONAL_GDS += $(PART_GDS)
endif
export CORNERS = slow fast

# no pad ring, so the platform's pad views stay out
export LOAD_ADDITIONAL_FILES = 0

# synthesis
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7518
export REMOVE_ABC_BUFFERS = 1

# floorplan
# The outline is derived in the specification (RTL freeze and final outline). The channels between
# the partitions carry only the buses' straight wires and hold no rows. Their height and P0's lift
# above the strip put each channel's facing pins in one global-routing cell (plan.tcl). The service
# channel holds a TopMetal1 supply pair and rows for the clock spine's buffers and the service nets'
# buffers. The channel north of P3 holds a row for the ties of P3's north inputs.
export TOP_STRIP_ROWS ?= 184
export TOP_SERVICE_WIDTH = 13.92
export TOP_CHANNEL = 4.52
export TOP_PART_LIFT = 1.26
export TOP_NORTH_ROWS = 1
export TOP_EAST_MARGIN = 1.08
# The code logic between the code SRAMs leaves by the gap's west mouth to the west corridor. At 75
# um the mouth overflowed global routing and held detailed routing's last violations.
export TOP_SRAM_GAP = 90
export TOP_SRAM_KEEPOUT = 5
# rows stop this far from the code SRAMs' west and east sides, um (NBL.c, 3.2 um, and the cells'
# own well overhang)
export TOP_SRAM_SIDE_GAP = 4.0
# and the top's ECO places again the cells in a band this wide beside them where it trims rows
export TOP_SRAM_SIDE_BAND = 30
export TOP_PIN_PITCH = 4.8
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export MAKE_TRACKS = $(TOP_FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(TOP_FLOW_DIR)/fastroute.tcl
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
# every macro is fixed by the hook, and the macro placer must not see them grown past the core
export MACRO_PLACE_HALO = 1 1
export TAPCELL_TCL = $(TOP_FLOW_DIR)/rows.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/after_pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# placement
export PLACE_DENSITY ?= 0.66
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/place.tcl
export TOP_SCAN_COLUMN = 40
export SETUP_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN = 0.05
# The strip's long nets came out of the first routed top with slews up to 2.9 ns (limit 2.51)
# and weak drivers at 1.0 to 1.5 ns that cost up to 1.3 ns of setup, all under global-route
# estimates that had met the limit. Every design repair keeps these margins.
export SLEW_MARGIN = 50
export CAP_MARGIN = 20

# clock tree
# clk gets a tree under each band's root (clock_sinks.tcl), so that none of its nets crosses a code
# SRAM, and host_clk one of its own. Behind each FIFO clock gate a buffer placed with it drives its
# 8 flops. The kit's fanout limit of 8 binds the clock too.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
	-distance_between_buffers 100 -clk_nets {clock_band_0_net clock_band_1_net clock_band_2_net clock_band_w_net host_clk}
# A FIFO leaf is at most 8 flops spanning at most TOP_LEAF_PART um (clock_sinks.tcl): leaves under
# 350 um kept their clock slew under 135 ps at the typical corner. The top's ECO splits any leaf
# still wider than TOP_LEAF_SPAN um.
export TOP_LEAF_PART ?= 300
export TOP_LEAF_SPAN = 300
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock_sinks.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts.tcl

# routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route.tcl
# The flow's antenna repair at global route would come before the timing repair of the route
# step (global_repair.tcl), whose buffers change the nets; global_repair.tcl repairs antennas on
# the global routes after it instead, with congestion accepted (congestion.tcl). The diodes of
# antennas.tcl and the ECO's antenna rounds cover the rest.
export SKIP_ANTENNA_REPAIR = 1
# The route step's own repair after detailed routing is left out too, so that the routed database
# is written as detailed routing leaves it; the ECO's antenna rounds follow.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# Timing is repaired at the start of the route step (global_repair.tcl), ahead of the code SRAMs'
# input buffers and the antenna repair on global routes, so the flow's own repair is left out.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/after_global_route.tcl
# With the stock 30 congestion iterations, global routing of the read-select registers' top
# overflowed by 137 under the TopMetal1 closure (topmetal1_columns.tcl), with 100 by 13, and the
# rest lies on the code SRAMs' pin edges (runs/top_route.rst, The routing plan over the code SRAMs).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose
# Detailed routing of try Z came down to 20 to 40 violations by its 13th iteration, on signal
# nets against the supply straps and on TopMetal1 in the strip at x 670 to 760 um, and then held
# one iteration for over half an hour. It stops at its 30th iteration; the ECO's first round
# routes what it leaves, as it did for the 3 violations of try U.
export DETAILED_ROUTE_END_ITERATION = 30
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_repair.tcl
# The third plan for the spread of the top's registers: the tree's branch trims taken out and placed
# again on global routes at the start of the route step (clock_retrim.tcl). On attempt 1's top of
# release 1.3 it brought the spread on global routes from 0.386 to 0.238 ns at the slow corner, and
# in flat timing of the routed top before its ECO from 0.401 to 0.270 ns (0.211 to 0.145 ns fast),
# within the specification's bound; but that top's detailed routing then stopped at its limit with
# 31 violations over the lower code SRAM, against 2 without it (runs/release_1_3.rst, The spread of
# the top's registers). It is off until the routing over the SRAM is made to close with it.
export TOP_CLOCK_RETRIM ?= 0
# The code SRAMs allow 0.6 ns at their inputs, and sign-off read 0.595 ns at the slow corner as the
# limit. Inputs slower than this on global routes get a buffer amid the two SRAMs' pins.
export TOP_SRAM_INPUT_SLEW = 0.45
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
