#!/usr/bin/env bash
# Hand-off views of the tile and the top, from make handoff (flow/handoff.mk sets the variables)
set -euo pipefail

for name in HANDOFF_DIR HANDOFF_WORK HANDOFF_THREADS HANDOFF_TILE_FINAL HANDOFF_CLUSTER_FINAL HANDOFF_TILE_SIGNOFF \
        HANDOFF_CLUSTER_SIGNOFF HANDOFF_TILE_VIEWS HANDOFF_CONSTRAINTS FLOW_HOME HANDOFF_RECORD_tile HANDOFF_RECORD_cluster; do
    if [ -z "${!name:-}" ]; then
        echo "handoff: FAIL, $name is not set"
        exit 1
    fi
done
root=$(pwd)
work=$(realpath -m "$HANDOFF_WORK")
out=$work/views
platform=$FLOW_HOME/platforms/asap7
declare -A final=([tile]=$(realpath -m "$HANDOFF_TILE_FINAL") [cluster]=$(realpath -m "$HANDOFF_CLUSTER_FINAL"))
declare -A signoff=([tile]=$(realpath -m "$HANDOFF_TILE_SIGNOFF") [cluster]=$(realpath -m "$HANDOFF_CLUSTER_SIGNOFF"))
declare -A record=([tile]=$HANDOFF_RECORD_tile [cluster]=$HANDOFF_RECORD_cluster)
declare -A module=([tile]=gup_tile [cluster]=gup_cluster)
tile_views=$(realpath -m "$HANDOFF_TILE_VIEWS")
constraints=$(realpath -m "$HANDOFF_CONSTRAINTS")
rm -rf "$out" "$work/logs" "$work/arrival"
mkdir -p "$out" "$work/logs" "$work/arrival"

# One ORFS run of a script in a level's config, so that it sees the flow's Liberty lists. The project's make
# flags are not passed on.
orfs_run() {
    local level=$1 stem=$2
    shift 2
    env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make --no-print-directory -j1 -C "$FLOW_HOME" \
        DESIGN_CONFIG="$root/flow/$level/config.mk" WORK_HOME="$work/orfs" VIEWS_DIR="$tile_views" \
        NUM_CORES="$HANDOFF_THREADS" RUN_LOG_NAME_STEM="$stem" "$@" run > "$work/logs/$stem.log" 2>&1 || {
        echo "handoff: FAIL, $stem (log $work/logs/$stem.log)"
        tail -5 "$work/logs/$stem.log"
        exit 1
    }
}

# Provenance
sources=$out/sources.txt
{
    echo "Hand-off views of gup_cluster and gup_tile"
    echo "repository $(git -C "$root" describe --always --dirty 2>/dev/null || echo unknown)"
} > "$sources"
for level in tile cluster; do
    # shellcheck disable=SC2086
    python3 scripts/handoff/provenance.py "${signoff[$level]}/report.json" ${record[$level]} | tee -a "$sources"
done

# Layout, netlist and parasitics of each level
for level in tile cluster; do
    name=${module[$level]}
    cp "${final[$level]}/6_final.gds" "$out/$name.gds"
    cp "${signoff[$level]}/layout/final.v" "$out/$name.v"
    for corner in SS FF TT; do
        spef=${signoff[$level]}/parasitics/$corner.spef
        if [ -f "$spef" ]; then
            cp "$spef" "$out/${name}_$corner.spef"
            echo "$name $corner parasitics: sign-off's $spef" >> "$sources"
        else
            echo "handoff: extracting $name at $corner"
            HANDOFF_ODB=${signoff[$level]}/layout/final.odb HANDOFF_PLATFORM=$platform HANDOFF_OUT=$out/${name}_$corner.spef \
                openroad -exit -no_init -no_splash -threads "$HANDOFF_THREADS" scripts/handoff/extract.tcl \
                > "$work/logs/extract_${level}_$corner.log" 2>&1 || {
                echo "handoff: FAIL, extraction of $name at $corner (log $work/logs/extract_${level}_$corner.log)"
                exit 1
            }
            echo "$name $corner parasitics: extracted from ${signoff[$level]}/layout/final.odb" >> "$sources"
        fi
    done
done

# Tile views, as the top was signed off with them
cp "$tile_views/gup_tile.lef" "$out/"
for corner in slow fast typical; do
    cp "$tile_views/gup_tile_$corner.lib" "$out/"
done

# Top views, one corner a session, with the SDC that sign-off read
for corner in slow fast typical; do
    echo "handoff: gup_cluster views, $corner"
    orfs_run cluster "views_cluster_$corner" RUN_SCRIPT="$root/flow/views.tcl" RESULTS_DIR="${final[cluster]}" \
        GUP_SDC="$constraints/cluster_func.sdc" VIEW_INPUT_DRIVERS=1 VIEW_CORNER=$corner VIEW_STAGE=6_final VIEWS_OUT="$out"
done

# Clock arrival at the reference registers, as sign-off reads the committed SDC
for level in tile cluster; do
    for mode in func shift; do
        for corner in slow fast; do
            process=$([ $corner = slow ] && echo SS || echo FF)
            echo "handoff: clock arrival of ${module[$level]}, $mode, $corner"
            orfs_run "$level" "arrival_${level}_${mode}_$corner" RUN_SCRIPT="$root/scripts/handoff/clock_arrival.tcl" \
                HANDOFF_CORNER=$corner HANDOFF_ODB="${signoff[$level]}/layout/final.odb" \
                HANDOFF_SPEF="$out/${module[$level]}_$process.spef" HANDOFF_SDC="$constraints/${level}_$mode.sdc" \
                HANDOFF_OUT="$work/arrival/${level}_${mode}_$corner.tcl"
        done
    done
done

# Standalone SDC of each level and mode, read back in sta at SS and FF, where its numbers must give
# sign-off's setup and hold
for level in tile cluster; do
    for mode in func shift; do
        sdc=$out/${module[$level]}_$mode.sdc
        HANDOFF_LEVEL=$level HANDOFF_MODE=$mode HANDOFF_TOP_SDC="$constraints/${level}_$mode.sdc" \
            HANDOFF_TILE_SDC="$constraints/tile_$mode.sdc" HANDOFF_ARRIVALS="$work/arrival" HANDOFF_OUT="$sdc" \
            HANDOFF_LAYOUT="${signoff[$level]}/layout/final.odb with its SS and FF parasitics" \
            tclsh scripts/handoff/write_sdc.tcl
        for corner in slow fast; do
            log=$work/logs/sdc_${level}_${mode}_$corner.log
            READING=sdc LEVEL=$level MODE=$mode CORNER=$corner VIEWS=$out REPORT="${signoff[$level]}/report.json" \
                sta -no_init -no_splash -exit scripts/handoff/read_views.tcl > "$log" 2>&1 || {
                echo "handoff: FAIL, $sdc does not read as it should (log $log)"
                grep -E "read_views|Warning|Error" "$log" | tail -5
                exit 1
            }
            grep "^read_views" "$log"
        done
    done
done

# Register file table of the signed-off tile
ODB=${final[tile]}/6_final.odb SDC="$constraints/tile_func.sdc" SPEF=$out/gup_tile_SS.spef OUT=$out/rf_table.rst \
    openroad -exit -no_init -no_splash -threads "$HANDOFF_THREADS" scripts/rf_table.tcl > "$work/logs/rf_table.log" 2>&1 || {
    echo "handoff: FAIL, register file table (log $work/logs/rf_table.log)"
    exit 1
}

# Every view present
missing=""
for name in gup_tile gup_cluster; do
    for file in $name.gds $name.lef $name.v ${name}_slow.lib ${name}_fast.lib ${name}_typical.lib ${name}_SS.spef \
            ${name}_FF.spef ${name}_TT.spef ${name}_func.sdc ${name}_shift.sdc; do
        [ -s "$out/$file" ] || missing="$missing $file"
    done
done
[ -s "$out/rf_table.rst" ] || missing="$missing rf_table.rst"
if [ -n "$missing" ]; then
    echo "handoff: FAIL, missing:$missing"
    exit 1
fi

(cd "$out" && sha256sum -- * > SHA256SUMS)
rm -rf "$HANDOFF_DIR"
mkdir -p "$(dirname "$HANDOFF_DIR")"
mv "$out" "$HANDOFF_DIR"
echo "handoff: $(($(wc -l < "$HANDOFF_DIR/SHA256SUMS"))) files in $HANDOFF_DIR"
