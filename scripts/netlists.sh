# sourced by the netlist checks: each level's netlist and parasitics at a stage of its flow, where
# the final stage is the database that sign-off judges

part_results=${PART_RESULTS:-build/corr_part/results/ihp-sg13g2/corr_part/base}
top_results=${TOP_RESULTS:-build/corr_top/results/ihp-sg13g2/corr_top/base}
views=build/netlist_checks/views
stages="synth place cts grt route final signoff"

stage_file() {
    local level=$1 stage=$2 results
    case $level in
        corr_part) results=$part_results ;;
        corr_top) results=$top_results ;;
        *) echo "unknown level $level" >&2; return 2 ;;
    esac
    case $stage in
        synth) echo "$results/1_2_yosys.v" ;;
        place) echo "$results/3_place.odb" ;;
        cts) echo "$results/4_cts.odb" ;;
        grt) echo "$results/5_1_grt.odb" ;;
        route) echo "$results/5_route.odb" ;;
        final|signoff) python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["files"]["odb"])' "signoff/$level.toml" ;;
        *) echo "unknown stage $stage, one of: $stages" >&2; return 2 ;;
    esac
}

# Writes the view into build/netlist_checks/views/LEVEL/STAGE unless the one there is still current,
# and prints the folder. The synthesized netlist is used where the flow wrote it.
export_view() {
    local level=$1 stage=$2 parasitics=$3
    local source dir mode
    source=$(stage_file "$level" "$stage") || return 2
    if [ ! -s "$source" ]; then
        echo "no $level database at stage $stage: $source" >&2
        return 1
    fi
    dir=$views/$level/$stage
    if [ "$stage" = signoff ]; then
        signoff_view "$level" "$source" "$dir"
        return
    fi
    if [ "$stage" = synth ]; then
        if [ "$parasitics" = yes ]; then
            echo "$level has no parasitics at stage synth" >&2
            return 1
        fi
        mkdir -p "$dir"
        cp -p "$source" "$dir/$level.v"
        echo "$source" >"$dir/source.txt"
        echo "$dir"
        return 0
    fi

    case $stage in
        route|final) mode=extract ;;
        *) mode=estimate ;;
    esac
    [ "$parasitics" = yes ] || mode=none
    if [ -s "$dir/$level.v" ] && [ ! "$source" -nt "$dir/$level.v" ] && [ ! scripts/export_netlist.tcl -nt "$dir/$level.v" ] \
        && [ "$source" = "$(head -1 "$dir/source.txt" 2>/dev/null)" ] \
        && { [ "$mode" = none ] || { [ -s "$dir/slow.spef" ] && [ -s "$dir/fast.spef" ] && [ ! "$source" -nt "$dir/slow.spef" ]; }; }; then
        echo "$dir"
        return 0
    fi

    # written aside and moved in, so that an interrupted export leaves nothing that looks current
    rm -rf "$dir.new"
    mkdir -p "$dir.new"
    if ! EXPORT_ODB=$source EXPORT_DIR=$dir.new EXPORT_PARASITICS=$mode \
        openroad -no_init -no_splash -exit -threads 3 scripts/export_netlist.tcl >"$dir.new/export.log" 2>&1 \
        || ! grep -q "^export: $level netlist" "$dir.new/export.log"; then
        tail -20 "$dir.new/export.log" >&2
        echo "export of $level at stage $stage failed, see $dir.new/export.log" >&2
        return 1
    fi
    if [ "$mode" != none ] && ! grep -q "^export: $level parasitics" "$dir.new/export.log"; then
        tail -20 "$dir.new/export.log" >&2
        echo "parasitics of $level at stage $stage failed, see $dir.new/export.log" >&2
        return 1
    fi
    { echo "$source"; date -r "$source" '+%Y-%m-%d %H:%M'; echo "parasitics $mode"; } >"$dir.new/source.txt"
    rm -rf "$dir"
    mv "$dir.new" "$dir"
    echo "$dir"
}

# The whole sign-off run's own netlist and extraction of the final database (build/signoff/LEVEL),
# linked into a view folder. The run must have read the database that stands there now.
signoff_view() {
    local level=$1 source=$2 dir=$3
    local run=build/signoff/$level
    local recorded actual corner file
    recorded=$(python3 -c 'import sys, json; print(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2], ""))' \
        "$run/report.json" "$source" 2>/dev/null) || { echo "no sign-off report $run/report.json" >&2; return 1; }
    actual=$(sha256sum "$source" | cut -d' ' -f1)
    if [ -z "$recorded" ] || [ "$recorded" != "$actual" ]; then
        echo "the sign-off run in $run did not read the current $source" >&2
        return 1
    fi
    rm -rf "$dir"
    mkdir -p "$dir"
    for file in "$run/layout/final.v" "$run/parasitics/slow_1p08V_125C.spef" "$run/parasitics/fast_1p32V_m40C.spef"; do
        [ -s "$file" ] || { echo "missing $file" >&2; return 1; }
    done
    ln -s "$(realpath "$run/layout/final.v")" "$dir/$level.v"
    ln -s "$(realpath "$run/parasitics/slow_1p08V_125C.spef")" "$dir/slow.spef"
    ln -s "$(realpath "$run/parasitics/fast_1p32V_m40C.spef")" "$dir/fast.spef"
    { echo "$source"; date -r "$source" '+%Y-%m-%d %H:%M'; echo "parasitics of the sign-off run $run"; } >"$dir/source.txt"
    echo "$dir"
}

# Simulation models of the kit's cells, from its Liberty. The clock gates have no function there,
# and tb/models holds the one the netlists use.
cell_models() {
    local models=build/netlist_checks/cells/sg13g2_stdcell.v
    local liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    if [ ! -s "$models" ] || [ "$liberty" -nt "$models" ]; then
        mkdir -p "$(dirname "$models")"
        yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $models.new" >&2 || return 1
        mv "$models.new" "$models"
    fi
    echo "$models"
}
