NUM_CORES ?= 8

PART_CONFIG = flow/corr_part/config.mk
PART_WORK = build/corr_part
PART_RESULTS = $(PART_WORK)/results/ihp-sg13g2/corr_part/base
PART_SYNTH_V = $(PART_RESULTS)/1_2_yosys.v
PART_PLACED_ODB = $(PART_RESULTS)/3_place.odb
PART_CTS_ODB = $(PART_RESULTS)/4_cts.odb
PART_ROUTED_ODB = $(PART_RESULTS)/5_route.odb
PART_FINAL_ODB = $(PART_RESULTS)/6_final.odb
PART_ECO_RESULTS = $(PART_WORK)/results/ihp-sg13g2/corr_part/eco
PART_ECO_ODB = $(PART_ECO_RESULTS)/6_final.odb
PART_SDC_FILE = constraints/corr_part.flow.sdc
PART_ABSTRACT = $(PART_WORK)/abstract

# ORFS runs from the project's root, so that the SDC and the hooks find their files by relative paths
PART_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PART_CONFIG) WORK_HOME=$(PART_WORK) NUM_CORES=$(NUM_CORES)

PART_HOOK_DIR = flow/corr_part
PART_CONSTRAINTS = constraints/corr_part.flow.sdc constraints/corr_part.func.sdc constraints/corr_part.common.sdc
PART_FLOORPLAN_HOOKS = $(addprefix $(PART_HOOK_DIR)/,floorplan.tcl scan_replace.tcl pins.tcl macros.tcl pdn.tcl tracks.tcl fastroute.tcl) \
	$(PART_CONSTRAINTS)
PART_PLACE_HOOKS = $(addprefix $(PART_HOOK_DIR)/,bus_registers.tcl scan_stitch.tcl resize.tcl) flow/common/chains.tcl flow/common/diodes.tcl
PART_CTS_HOOKS = $(addprefix $(PART_HOOK_DIR)/,sram_clocks.tcl cts.tcl) flow/common/chains.tcl
PART_ROUTE_HOOKS = $(addprefix $(PART_HOOK_DIR)/,diodes.tcl decap.tcl) flow/common/diodes.tcl

.PHONY: part-synth part-floorplan part-place part-cts part-grt part-route part-final part-eco part-abstract part-clean

# ORFS follows the RTL but not the settings, hooks and constraints. A change to the settings starts
# the partition again from synthesis, and a change to a hook from the stage that sources it. The
# tracks and the global-route layers are set in the floorplan, and the constraints are first read there.
$(PART_WORK)/settings.stamp: $(PART_CONFIG)
	rm -f $(PART_RESULTS)/[1-6]_*
	mkdir -p $(PART_WORK)
	touch $@

$(PART_WORK)/floorplan.stamp: $(PART_FLOORPLAN_HOOKS) $(PART_WORK)/settings.stamp
	rm -f $(PART_RESULTS)/[2-6]_*
	touch $@

$(PART_WORK)/place.stamp: $(PART_PLACE_HOOKS) $(PART_WORK)/floorplan.stamp
	rm -f $(PART_RESULTS)/[3-6]_*
	touch $@

$(PART_WORK)/cts.stamp: $(PART_CTS_HOOKS) $(PART_WORK)/place.stamp
	rm -f $(PART_RESULTS)/[4-6]_*
	touch $@

$(PART_WORK)/route.stamp: $(PART_ROUTE_HOOKS) $(PART_WORK)/cts.stamp
	rm -f $(PART_RESULTS)/[5-6]_*
	touch $@

part-synth: $(PART_WORK)/settings.stamp
	$(PART_MAKE) synth

part-floorplan: $(PART_WORK)/floorplan.stamp
	$(PART_MAKE) floorplan

part-place: $(PART_WORK)/place.stamp
	$(PART_MAKE) place

part-cts: $(PART_WORK)/cts.stamp
	$(PART_MAKE) cts

# global route alone, where congestion and timing are judged before detailed routing
part-grt: $(PART_WORK)/route.stamp
	$(PART_MAKE) 5_1_grt

part-route: $(PART_WORK)/route.stamp
	$(PART_MAKE) route

part-final: $(PART_WORK)/route.stamp
	$(PART_MAKE) finish

# ECO on the finished partition, in the flow variant eco. The script writes 6_1_fill.odb, and the
# flow's own final report and GDS steps make 6_final.* from it. Later rounds, if any is needed,
# repair from the extraction of the one before, and the best round, judged in both sign-off modes,
# is kept.
ECO_SCRIPTS = $(addprefix flow/common/,eco.tcl extract.tcl fill.tcl macro_inputs.tcl diodes.tcl mode_report.tcl)
PART_MODE_SDCS = constraints/corr_part.func.sdc constraints/corr_part.shift.sdc

$(PART_ECO_ODB): $(PART_FINAL_ODB) $(ECO_SCRIPTS) $(PART_MODE_SDCS)
	rm -f $(PART_ECO_RESULTS)/6_*
	$(PART_MAKE) FLOW_VARIANT=eco RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=6_eco \
		ECO_SOURCE=$(PART_FINAL_ODB) ECO_SDC_FILE=$(PART_SDC_FILE) ECO_ROUNDS=3 ECO_KEEP_BEST=1 \
		ECO_MODE_SDCS='$(PART_MODE_SDCS)' run
	test -s $(PART_ECO_RESULTS)/6_1_fill.odb
	cp $(PART_ECO_RESULTS)/6_1_fill.sdc $(PART_ECO_RESULTS)/6_final.sdc
	$(PART_MAKE) FLOW_VARIANT=eco do-6_report do-gds

part-eco: part-final $(PART_ECO_ODB)

# timing views, one corner per session, and the LEF with the slow one
PART_ABSTRACT_FILES = $(PART_ABSTRACT)/corr_part.lef $(foreach corner,slow typ fast,$(PART_ABSTRACT)/corr_part_$(corner).lib)

$(PART_ABSTRACT)/corr_part_%.lib: $(PART_ECO_ODB) $(PART_HOOK_DIR)/abstract.tcl $(PART_CONSTRAINTS)
	rm -f $@
	$(PART_MAKE) FLOW_VARIANT=eco RUN_SCRIPT=$(PART_HOOK_DIR)/abstract.tcl RUN_LOG_NAME_STEM=7_abstract_$* \
		PART_ABSTRACT_CORNER=$* PART_ABSTRACT_DIR=$(PART_ABSTRACT) run
	test -s $@

$(PART_ABSTRACT)/corr_part.lef: $(PART_ABSTRACT)/corr_part_slow.lib

part-abstract: part-eco $(PART_ABSTRACT_FILES)

part-clean:
	rm -rf $(PART_WORK)
