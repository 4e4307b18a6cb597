NUM_CORES ?= 8

PART_CONFIG = flow/corr_part/config.mk
PART_WORK = build/corr_part
PART_RESULTS = $(PART_WORK)/results/ihp-sg13g2/corr_part/base
PART_SYNTH_V = $(PART_RESULTS)/1_2_yosys.v
PART_PLACED_ODB = $(PART_RESULTS)/3_place.odb
PART_CTS_ODB = $(PART_RESULTS)/4_cts.odb
PART_ROUTED_ODB = $(PART_RESULTS)/5_route.odb
PART_FINAL_ODB = $(PART_RESULTS)/6_final.odb

# ORFS runs from the project's root, so that the SDC and the hooks find their files by relative paths
PART_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PART_CONFIG) WORK_HOME=$(PART_WORK) NUM_CORES=$(NUM_CORES)

PART_HOOKS = $(wildcard flow/corr_part/*.tcl) \
	constraints/corr_part.flow.sdc constraints/corr_part.func.sdc constraints/corr_part.common.sdc

.PHONY: part-synth part-floorplan part-place part-cts part-route part-final part-clean

# ORFS follows the RTL but not the settings, hooks and constraints, so a change to the settings
# starts the partition again from synthesis and a change to a hook or an SDC from the floorplan
$(PART_WORK)/settings.stamp: $(PART_CONFIG)
	rm -f $(PART_RESULTS)/[1-6]_*
	mkdir -p $(PART_WORK)
	touch $@

$(PART_WORK)/hooks.stamp: $(PART_HOOKS) $(PART_WORK)/settings.stamp
	rm -f $(PART_RESULTS)/[2-6]_*
	touch $@

part-synth: $(PART_WORK)/settings.stamp
	$(PART_MAKE) synth

part-floorplan: $(PART_WORK)/hooks.stamp
	$(PART_MAKE) floorplan

part-place: $(PART_WORK)/hooks.stamp
	$(PART_MAKE) place

part-cts: $(PART_WORK)/hooks.stamp
	$(PART_MAKE) cts

part-route: $(PART_WORK)/hooks.stamp
	$(PART_MAKE) route

part-final: $(PART_WORK)/hooks.stamp
	$(PART_MAKE) finish

part-clean:
	rm -rf $(PART_WORK)
