# hand-off views of each level's final database, written to build/handoff/LEVEL
.PHONY: handoff handoff-part handoff-top bus-plan bus-plan-slack

handoff: handoff-part handoff-top

handoff-part:
	scripts/handoff.sh corr_part

handoff-top:
	scripts/handoff.sh corr_top

# bus plan tables of the final top (build/handoff/bus_plan_tables.rst), and with bus-plan-slack
# the slack through each bus's partition pins, from flat timing's netlists and extraction
bus-plan:
	scripts/bus_plan.sh

bus-plan-slack:
	scripts/bus_plan.sh --slack
