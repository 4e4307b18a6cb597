#!/bin/bash
# latency testbench: ADC pins to the lag accumulators, and segment end to the new phase in all four partitions
set -euo pipefail
cd "$(dirname "$0")/.."

view=${1:-rtl}
shift || true
part_stage=$view
top_stage=$view
plusargs=()
while [ $# -gt 0 ]; do
    case $1 in
        --expect-adc) plusargs+=("+expect_adc=$2"); shift 2 ;;
        --expect-phase) plusargs+=("+expect_phase=$2"); shift 2 ;;
        --part-stage) part_stage=$2; shift 2 ;;
        --top-stage) top_stage=$2; shift 2 ;;
        *) echo "unknown argument $1"; exit 2 ;;
    esac
done

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
defines=()
case $view in
    rtl)
        out=build/latency/$view
        sources=(rtl/common/*.v rtl/part/*.v rtl/top/*.v tb/models/sg13g2_slgcp_1.v)
        ;;
    synth|place|cts|grt|route|final)
        source scripts/netlists.sh
        out=build/netlist_checks/latency/$view
        part_netlist=$(export_view corr_part "$part_stage" no)/corr_part.v
        top_netlist=$(export_view corr_top "$top_stage" no)/corr_top.v
        sources=("$(cell_models)" tb/models/sg13g2_slgcp_1.v "$part_netlist" "$top_netlist")
        defines=(-DNETLIST "-I$out")
        echo "top at stage $top_stage, partition at stage $part_stage"
        ;;
    *) echo "unknown view $view"; exit 2 ;;
esac
mkdir -p "$out"

# probes on the flops that hold the probed RTL signals, found by their register names
probe() {
    local part=$1 name=$2 names
    names=$(prefix="\\$name\$_" awk '$1 ~ /^sg13g2_s?df/ && index($2, ENVIRON["prefix"]) == 1 { print $2 }' "$part_netlist")
    if [ "$(wc -w <<<"$names")" != 1 ]; then
        echo "latency: no single flop for $name in $part_netlist (found: ${names:-none})"
        exit 1
    fi
    bits+=("dut.u_part$part.$names .Q")
}

probes() {
    local target=$1 part=$2 name=$3 high=$4 low=$5 bit
    bits=()
    for ((bit = high; bit >= low; bit--)); do
        probe "$part" "$name[$bit]"
    done
    local IFS=,
    echo "assign $target = {${bits[*]}};" >>"$out/latency_probes.svh"
}

if [ ${#defines[@]} -gt 0 ]; then
    rm -f "$out/latency_probes.svh"
    probes dump_seen 0 u_downlink.control_d3 1 1
    for part in 0 1 2 3; do
        probes "acc[$part]" $part "u_lags.g_lag[0].u_cell.acc_i" 15 0
        if [ $part -lt 3 ]; then
            probes "phase[$part]" $part "u_downlink.data_d$((3 - part))" 57 42
        else
            probes "phase[$part]" $part u_downlink.phase_q 15 0
        fi
    done
fi

verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -O2 --top-module latency_tb "${defines[@]}" \
    -Mdir "$out/obj" -o latency_tb \
    "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "${sources[@]}" tb/latency_tb.sv >"$out/build.log" 2>&1 \
    || { tail -20 "$out/build.log"; echo "latency testbench does not build"; exit 1; }
"$out/obj/latency_tb" "${plusargs[@]}" | tee "$out/run.log"
grep -q "^LATENCY PASS" "$out/run.log"
