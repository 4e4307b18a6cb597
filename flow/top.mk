TOP_CORES ?= 6
TOP_CONFIG = flow/corr_top/config.mk
TOP_WORK = build/corr_top
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/corr_top/base
TOP_SYNTH_V = $(TOP_RESULTS)/1_2_yosys.v
TOP_PLACED_ODB = $(TOP_RESULTS)/3_place.odb
PART_VIEWS ?= build/corr_part/abstract

# ORFS runs from the project's root, so that the SDC and the hooks find their files by relative
# paths. NUM_CORES is pinned, because runs repeat exactly only at a fixed thread count.
TOP_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_CORES) PART_VIEWS=$(PART_VIEWS)

TOP_HOOK_DIR = flow/corr_top
TOP_FLOORPLAN_HOOKS = $(addprefix $(TOP_HOOK_DIR)/,plan.tcl floorplan.tcl tracks.tcl fastroute.tcl pins.tcl sram_sides.tcl pdn_vias.tcl after_pdn.tcl sram_mesh.tcl \
	scan_replace.tcl ties.tcl macros.tcl rows.tcl pdn.tcl) \
	constraints/corr_top.flow.sdc constraints/corr_top.func.sdc constraints/corr_top.common.sdc
TOP_PLACE_HOOKS = $(TOP_HOOK_DIR)/place.tcl
TOP_CTS_HOOKS = $(addprefix $(TOP_HOOK_DIR)/,clock_bands.tcl clock_sinks.tcl clock_procs.tcl clock_tree.tcl cts.tcl) flow/common/chains.tcl
TOP_ROUTE_HOOKS = $(addprefix $(TOP_HOOK_DIR)/,global_route.tcl topmetal1_columns.tcl sram_metal4.tcl antennas.tcl \
	after_global_route.tcl global_repair.tcl congestion.tcl clock_procs.tcl clock_retrim.tcl) flow/common/macro_inputs.tcl \
	flow/common/diodes.tcl

.PHONY: top-placement-picture top-netlist top-synth top-floorplan top-place top-cts top-grt top-route top-final top-eco top-picture top-views top-clean

# ORFS follows the RTL and the views but not the settings, hooks and constraints. A change to the
# settings starts the top again from synthesis, and a change to a hook from the stage that sources it.
$(TOP_WORK)/settings.stamp: $(TOP_CONFIG)
	rm -f $(TOP_RESULTS)/[1-6]_*
	mkdir -p $(TOP_WORK)
	touch $@

$(TOP_WORK)/floorplan.stamp: $(TOP_FLOORPLAN_HOOKS) $(TOP_WORK)/settings.stamp
	rm -f $(TOP_RESULTS)/[2-6]_*
	touch $@

$(TOP_WORK)/place.stamp: $(TOP_PLACE_HOOKS) $(TOP_WORK)/floorplan.stamp
	rm -f $(TOP_RESULTS)/[3-6]_*
	touch $@

$(TOP_WORK)/cts.stamp: $(TOP_CTS_HOOKS) $(TOP_WORK)/place.stamp
	rm -f $(TOP_RESULTS)/[4-6]_*
	touch $@

$(TOP_WORK)/route.stamp: $(TOP_ROUTE_HOOKS) $(TOP_WORK)/cts.stamp
	rm -f $(TOP_RESULTS)/[5-6]_*
	touch $@

# Synthesis takes the partition as a black box from its RTL; every later stage needs its views.
top-views:
	@for view in corr_part.lef corr_part_slow.lib corr_part_fast.lib corr_part_typ.lib; do \
	  test -s $(PART_VIEWS)/$$view || { echo "missing partition view $(PART_VIEWS)/$$view"; exit 1; }; \
	done

# the netlist alone needs no partition view, so CI can judge the top's constraints on it
top-netlist: $(TOP_WORK)/settings.stamp
	$(TOP_MAKE) $(TOP_SYNTH_V)
	test -s $(TOP_SYNTH_V)

top-synth: $(TOP_WORK)/settings.stamp
	$(TOP_MAKE) synth

top-floorplan: top-views $(TOP_WORK)/floorplan.stamp
	$(TOP_MAKE) floorplan

top-place: top-views $(TOP_WORK)/place.stamp
	$(TOP_MAKE) place

top-cts: top-views $(TOP_WORK)/cts.stamp
	$(TOP_MAKE) cts

# global route alone, where congestion and timing are judged before detailed routing
top-grt: top-views $(TOP_WORK)/route.stamp
	$(TOP_MAKE) 5_1_grt

top-route: top-views $(TOP_WORK)/route.stamp
	$(TOP_MAKE) route

PART_GDS ?= build/corr_part/results/ihp-sg13g2/corr_part/eco/6_final.gds

top-final: top-views $(TOP_WORK)/route.stamp
	test -s $(PART_GDS) || { echo "missing partition layout $(PART_GDS)"; exit 1; }
	$(TOP_MAKE) PART_GDS=$(PART_GDS) finish

# The ECO keeps the margins of design repair, under the flow's own transition limit of 1.0 ns for
# the strip's long nets (Top-level floorplan, Long nets).
TOP_SDC_FILE = constraints/corr_top.flow.sdc
TOP_ECO_SLEW_MARGIN ?= 50
TOP_ECO_CAP_MARGIN ?= 20
# The ECO repairs setup to a margin of 0.3 ns above the partition's 0, because the release also
# runs flat timing with the kit's later cell Liberty (make flat-timing-kit). Its cells are 3 to 6%
# slower, which on the phase loop's CORDIC paths, about 4 ns of cells, cost 0.189 ns: the first
# build of release 1.3 met setup by +0.167 ns with the platform's Liberty and missed by 0.022 ns
# with the kit's at a margin of 0.1 (runs/release_1_3.rst). Release 1.2 needed 0.4, since its
# route stage was 2.1 ns from met.
TOP_ECO_SETUP_MARGIN ?= 0.3
# the code SRAMs' inputs allow 0.6 ns, and sign-off read 0.5952 ns at the slow corner as the limit
TOP_ECO_MACRO_SLEW ?= 0.45
# Setup repair without buffer removal: in the third round of a top's ECO, removal crashed OpenROAD
# (signal 11 in Resizer::estimateSlewsAfterBufferRemoval, after RSZ-0075 on a driver it had
# rebuffered; runs/release_1_2.rst).
TOP_ECO_SETUP_SEQUENCE ?= sizeup,swap,buffer,clone,split
# each round is judged by the worst of the sign-off modes
TOP_MODE_SDCS = constraints/corr_top.func.sdc constraints/corr_top.shift.sdc
TOP_ECO_HOOKS = $(addprefix $(TOP_HOOK_DIR)/,eco_edits.tcl eco_before_grt.tcl eco_after_grt.tcl congestion.tcl \
	topmetal1_columns.tcl pdn_vias.tcl sram_sides.tcl fifo_leaves.tcl sram_metal4.tcl eco_release.tcl)

# ECO on the finished top, as the flow variant eco: its edits (eco_edits.tcl) and up to four rounds of
# repair, each from the one before's extracted layout. A round that leaves the layout worse than the
# best round before it ends the rounds, and the best round's layout is the result (ECO_KEEP_BEST).
# The script writes 6_1_fill.odb, and the flow's own final report and GDS steps make 6_final.* from it.
TOP_FINAL_ODB = $(TOP_RESULTS)/6_final.odb
TOP_ECO_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/corr_top/eco

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_FINAL_ODB) $(ECO_SCRIPTS) $(TOP_ECO_HOOKS) $(TOP_MODE_SDCS)
	rm -f $(TOP_ECO_RESULTS)/6_*
	$(TOP_MAKE) FLOW_VARIANT=eco RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=6_eco \
		ECO_SOURCE=$(TOP_FINAL_ODB) ECO_SDC_FILE=$(TOP_SDC_FILE) ECO_ALWAYS=1 ECO_ROUNDS=4 \
		ECO_EDITS_TCL=$(TOP_HOOK_DIR)/eco_edits.tcl ECO_BEFORE_GRT_TCL=$(TOP_HOOK_DIR)/eco_before_grt.tcl \
		ECO_AFTER_GRT_TCL=$(TOP_HOOK_DIR)/eco_after_grt.tcl ECO_OFF_MACROS=1 ECO_KEEP_BEST=1 \
		ECO_MODE_SDCS='$(TOP_MODE_SDCS)' ECO_ESTIMATES=1 ECO_SETUP_SEQUENCE=$(TOP_ECO_SETUP_SEQUENCE) \
		ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(TOP_ECO_CAP_MARGIN) \
		SETUP_SLACK_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_SLOW_MACROS='RM_IHPSG13_*' ECO_MACRO_SLEW=$(TOP_ECO_MACRO_SLEW) \
		run
	test -s $(TOP_ECO_RESULTS)/6_1_fill.odb
	$(TOP_MAKE) FLOW_VARIANT=eco RUN_SCRIPT=$(TOP_HOOK_DIR)/eco_release.tcl RUN_LOG_NAME_STEM=6_eco_release run
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc
	$(TOP_MAKE) FLOW_VARIANT=eco do-6_report do-gds
	test -s $@

top-eco: top-final $(TOP_ECO_RESULTS)/6_final.gds

# the top after its clock tree, drawn from its DEF, while no routed top exists
top-placement-picture: $(TOP_RESULTS)/4_cts.odb
	echo 'read_db $<; write_def $(TOP_WORK)/4_cts.def' | openroad -exit -no_splash -no_init
	klayout -zz -r $(TOP_HOOK_DIR)/picture_def.py -rd def_file=$(TOP_WORK)/4_cts.def \
		-rd part_lef=$(abspath $(PART_VIEWS))/corr_part.lef -rd png=runs/corr_top_placement.png

top-picture: $(TOP_ECO_RESULTS)/6_final.gds
	klayout -zz -r $(TOP_HOOK_DIR)/picture.py -rd gds=$< -rd png=runs/corr_top_layout.png

top-clean:
	rm -rf $(TOP_WORK)
