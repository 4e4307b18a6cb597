SHELL := /bin/bash
NUM_CORES ?= 8
TOP_CORES ?= 6
PYTHON ?= python3

export TMPDIR := /tmp

.PHONY: help ci test cases bench bench-part bench-top bench-lags coverage coverage-part coverage-top mutants mutants-part mutants-top \
        latency latency-fail fourstate early early-part early-top check-floorplan check-floorplan-top check-entry-paths \
        antenna-strict antenna-strict-part antenna-strict-top antenna-strict-test signoff signoff-part signoff-top clean

help:
	@echo "make ci          the checks that run on every landing (README, Tests)"
	@echo "make cases       regenerate tests/cases from the reference model"
	@echo "make bench       sign-off bench runs at both levels"
	@echo "make latency     latency testbench on RTL"
	@echo "make fourstate   four-state reset simulation in Icarus"
	@echo "make part-place  partition through placement; part-route, part-final follow"
	@echo "make top-place   top through placement"
	@echo "make signoff     every level from a clean build to GDS, then sign-off"
	@echo "make antenna-strict  the stricter antenna deck on both levels' final GDS"

# tests and checks

ci test:
	scripts/ci.sh

cases:
	$(PYTHON) model/gen_cases.py
	$(PYTHON) model/part_cases.py

bench: bench-part bench-top

bench-part:
	signoff run signoff/corr_part.toml --only lock,design,bench --out build/signoff/bench-corr_part

bench-top:
	signoff run signoff/corr_top.toml --only lock,design,bench --out build/signoff/bench-corr_top

# The partition at LAGS 32 runs outside sign-off, whose benches hold the design at its
# default parameters, and whose mutants are built at them.
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

bench-lags:
	mkdir -p build/bench_lags
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
	  --Mdir build/bench_lags --top-module part_lags_tb -o part_lags_tb \
	  rtl/common/*.v rtl/part/*.v tb/models/sg13g2_slgcp_1.v \
	  $(SRAM_MODELS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  tb/part_lags_tb.sv > build/bench_lags/build.log 2>&1 || { tail -30 build/bench_lags/build.log; exit 1; }
	build/bench_lags/part_lags_tb +test=spacing +period_ns=7.518 +verilator+quiet > build/bench_lags/spacing.log 2>&1; \
	  tail -3 build/bench_lags/spacing.log; \
	  test "$$(grep -E '^BENCH (PASS|FAIL)' build/bench_lags/spacing.log | tail -1)" = "BENCH PASS" && \
	  ! grep -q '^BENCH FAIL' build/bench_lags/spacing.log

coverage: coverage-part coverage-top

coverage-part:
	signoff run signoff/corr_part.toml --only coverage -j 2 --out build/signoff/coverage-corr_part

coverage-top:
	signoff run signoff/corr_top.toml --only coverage -j 2 --out build/signoff/coverage-corr_top

mutants: mutants-part mutants-top

mutants-part:
	signoff run signoff/corr_part.toml --only mutants -j $(NUM_CORES) --out build/signoff/mutants-corr_part

mutants-top:
	signoff run signoff/corr_top.toml --only mutants -j $(NUM_CORES) --out build/signoff/mutants-corr_top

latency:
	scripts/latency.sh rtl

latency-fail:
	scripts/latency.sh rtl --expect-adc 7

fourstate:
	scripts/fourstate.sh rtl

# eqy proof of the phase loop against its RTL of release 1.0, before the paired stages were
# restructured; it takes several minutes, so it stays out of ci
.PHONY: equiv-phase-loop

PHASE_LOOP_REF ?= 24ae31d
PHASE_LOOP_RTL ?= rtl/top/phase_loop.v
EQUIV_JOBS ?= 2
EQUIV_LIMIT ?= 1800
EQUIV_OUT ?= build/equiv_phase_loop

equiv-phase-loop:
	scripts/equiv_phase_loop.sh --ref $(PHASE_LOOP_REF) --rtl $(PHASE_LOOP_RTL) --jobs $(EQUIV_JOBS) --limit $(EQUIV_LIMIT) --out $(EQUIV_OUT)

check-floorplan: part-place
	scripts/check_floorplan.py build/corr_part

# the partition's entry paths and bus registers against the specification's bound, on its final
# layout; not yet met, so neither ci nor signoff runs it
check-entry-paths:
	scripts/check_floorplan.py --entry-paths --final --floorplan $(PART_RESULTS)/2_floorplan.odb $(PART_ECO_ODB)

check-floorplan-top: top-place
	scripts/check_floorplan_top.py build/corr_top

early: early-part early-top

early-part: part-place
	signoff run signoff/corr_part.toml --early $(PART_PLACED_ODB) --out build/signoff/early-corr_part

early-top: top-netlist
	signoff run signoff/corr_top.toml --early $(TOP_SYNTH_V) --out build/signoff/early-corr_top

# netlist checks, on the final layouts unless PART_STAGE or TOP_STAGE names another stage

.PHONY: power-sources scan-shift scan-shift-fail flat-timing flat-timing-kit clock-spread latency-synth latency-final fourstate-final utilization

PART_STAGE ?= final
TOP_STAGE ?= final

scan-shift:
	scripts/scan_shift.sh --part-stage $(PART_STAGE) --top-stage $(TOP_STAGE)

scan-shift-fail:
	scripts/scan_shift.sh part --part-stage $(PART_STAGE) --break enable

# Flat timing reads the whole sign-off runs' netlists and extraction (stage signoff) and, like
# them, the platform's cell Liberty; flat-timing-kit reads the kit's later revision instead.
FLAT_STAGE ?= signoff

flat-timing:
	scripts/flat_timing.sh --stage $(FLAT_STAGE)

flat-timing-kit:
	scripts/flat_timing.sh --stage $(FLAT_STAGE) --liberty kit

# the top's register spread against the specification's bound, in functional mode at both corners;
# not yet met, so make signoff does not run it
clock-spread:
	scripts/flat_timing.sh --stage $(FLAT_STAGE) --mode func --spread-bound

latency-synth:
	scripts/latency.sh synth

latency-final:
	scripts/latency.sh final

fourstate-final:
	scripts/fourstate.sh final

# A release build sets SIGNOFF_RECORD=--record, so that its whole runs write the figures of
# runs/signoff.csv, against which its release runs are then compared.
SIGNOFF_RECORD ?=

# release: every level from a clean build to GDS, the sign-off runs, then the project's own checks
# on the final layouts; the partition's whole run must come first, since the top's run reads it

signoff: signoff-part signoff-top
	$(MAKE) scan-shift flat-timing flat-timing-kit latency-synth latency-final fourstate-final utilization equiv-phase-loop
	$(MAKE) -j 2 antenna-strict

# the stricter copy of the kit's antenna deck on each level's final GDS; the top's holds the
# partitions' and SRAMs' metal, which the sign-off antenna check reads as abstracts
antenna-strict: antenna-strict-part antenna-strict-top

antenna-strict-part:
	scripts/antenna_strict.sh $(PART_ECO_RESULTS)/6_final.gds corr_part build/antenna/corr_part

antenna-strict-top:
	scripts/antenna_strict.sh $(TOP_ECO_RESULTS)/6_final.gds corr_top build/antenna/corr_top

antenna-strict-test:
	tests/antenna/run.sh

# utilization on the specification's basis (instances at the floorplan over the level's own area)
# against the 52% target, the finished figure beside it, and the top's floorplan rules on its final layout
utilization:
	scripts/check_floorplan.py --final --floorplan $(PART_RESULTS)/2_floorplan.odb $(PART_ECO_ODB)
	scripts/check_floorplan_top.py --floorplan $(TOP_RESULTS)/2_floorplan.odb $(TOP_ECO_RESULTS)/6_final.odb

signoff-part: part-abstract power-sources
	scripts/check_floorplan.py build/corr_part
	signoff run signoff/corr_part.toml -j $(NUM_CORES) $(SIGNOFF_RECORD)

# both levels' power sources follow the top's grid, so they are written from its floorplan
power-sources: top-floorplan
	scripts/power_sources.py $(TOP_RESULTS)/2_floorplan.odb

signoff-top: signoff-part top-eco
	signoff run signoff/corr_top.toml -j $(NUM_CORES) $(SIGNOFF_RECORD)

# physical design, one fragment a level

-include flow/flow.mk
-include flow/top.mk
-include flow/handoff.mk

clean:
	rm -rf build/*
