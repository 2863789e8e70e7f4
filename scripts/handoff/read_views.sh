#!/usr/bin/env bash
# Readings of the handed-off views (make handoff-read): every reading runs to its end, and the script fails
# if any failed. HANDOFF_DIR holds the views; HANDOFF_*_SIGNOFF the sign-off runs they came from.
set -uo pipefail

for name in HANDOFF_DIR HANDOFF_WORK HANDOFF_TILE_SIGNOFF HANDOFF_CLUSTER_SIGNOFF FLOW_HOME; do
    if [ -z "${!name:-}" ]; then
        echo "read_views: FAIL, $name is not set"
        exit 1
    fi
done
views=$(realpath -m "$HANDOFF_DIR")
logs=$(realpath -m "$HANDOFF_WORK")/read
python=${PYTHON_EXE:-python3}
rm -rf "$logs"
mkdir -p "$logs"
declare -A signoff=([tile]=$HANDOFF_TILE_SIGNOFF [cluster]=$HANDOFF_CLUSTER_SIGNOFF)
failed=""

# One reading: its log, its figures on the terminal, and its name on the list if it failed
reading() {
    local name=$1
    shift
    if "$@" > "$logs/$name.log" 2>&1; then
        grep -E "^read_(views|budgets)" "$logs/$name.log"
    else
        grep -E "^read_(views|budgets)|^  " "$logs/$name.log" | tail -15
        grep -qE "^read_(views|budgets): FAIL" "$logs/$name.log" || echo "read_views: FAIL $name stopped (log $logs/$name.log)"
        failed="$failed $name"
    fi
}

levels=${HANDOFF_LEVELS:-tile cluster}
for level in $levels; do
    reading "gds_$level" "$python" scripts/handoff/read_views.py $level "$views"
    reading "lef_$level" env READING=lef LEVEL=$level VIEWS="$views" \
        openroad -exit -no_init -no_splash -threads 1 scripts/handoff/read_views.tcl
    for corner in slow fast typical; do
        for mode in func shift; do
            reading "sdc_${level}_${mode}_$corner" env READING=sdc LEVEL=$level CORNER=$corner MODE=$mode \
                VIEWS="$views" REPORT="${signoff[$level]}/report.json" \
                sta -no_init -no_splash -exit scripts/handoff/read_views.tcl
        done
    done
    # The top's Liberty readings move chain 9's budgets by the forwarded clock's lead that the netlist gave.
    lead_SS=$(grep -h "^read_views: forwarded clock lead SS" "$logs/sdc_${level}_func_slow.log" 2>/dev/null | awk '{print $6}')
    lead_FF=$(grep -h "^read_views: forwarded clock lead FF" "$logs/sdc_${level}_func_fast.log" 2>/dev/null | awk '{print $6}')
    for corner in slow fast typical; do
        for mode in func shift; do
            reading "liberty_${level}_${corner}_$mode" env READING=liberty LEVEL=$level CORNER=$corner MODE=$mode \
                VIEWS="$views" FORWARD_LEAD_SS="$lead_SS" FORWARD_LEAD_FF="$lead_FF" \
                sta -no_init -no_splash -exit scripts/handoff/read_views.tcl
        done
        reading "netlist_${level}_$corner" env READING=netlist LEVEL=$level CORNER=$corner VIEWS="$views" \
            sta -no_init -no_splash -exit scripts/handoff/read_views.tcl
    done
done

# One path of the top through its slow view against flat timing of the top and its tiles
if [[ " $levels " == *" cluster "* ]]; then
    reading flat_path env READING=path LEVEL=cluster CORNER=slow VIEWS="$views" \
        TOP_DIR="${signoff[cluster]}" TILE_DIR="${signoff[tile]}" sta -no_init -no_splash -exit scripts/handoff/read_views.tcl
    # The wrapper drives the view's clock pin, which carries the tree root's load, with the SDC's driver, as
    # the flat netlist's clock port is driven, so the arrivals compare directly.
    view=$(grep -h "^read_views: path .* through the view" "$logs/liberty_cluster_slow_func.log" | awk '{print $5}')
    flat=$(grep -h "^read_views: path .*, flat" "$logs/flat_path.log" | awk '{print $5}')
    if [ -n "$view" ] && [ -n "$flat" ]; then
        echo "read_views: path: view $view ps, flat $flat ps, view less flat" \
            "$(awk -v a="$view" -v b="$flat" 'BEGIN {printf "%.1f", a - b}') ps"
    else
        echo "read_views: FAIL path comparison has no figure"
        failed="$failed path"
    fi
fi

# The top's own paths against the tile budgets of its standalone SDC, setup at SS and hold at FF in each mode
if [[ " $levels " == *" cluster "* ]]; then
    for mode in func shift; do
        for corner in slow fast; do
            process=$([ $corner = slow ] && echo SS || echo FF)
            reading "budgets_${mode}_$corner" env BUDGET_NETLIST="${signoff[cluster]}/layout/final.v" \
                BUDGET_SPEF="${signoff[cluster]}/parasitics/$process.spef" BUDGET_TILE_LIB="$views/gup_tile_$corner.lib" \
                BUDGET_SDC="$views/gup_cluster_$mode.sdc" BUDGET_CORNER=$corner \
                sta -no_init -no_splash -exit scripts/handoff/read_budgets.tcl
        done
    done
fi

# Port slack through each view against the netlist with its parasitics, setup at SS and hold at FF. The
# difference is the view's error, positive where the view is optimistic, and must lie within the tolerance
# of the integration notes (section Timing views): 10 ps optimistic, 25 ps pessimistic.
optimistic=10
pessimistic=25
for kind in liberty sdc; do
    grep -h "^read_views: ports" "$logs"/${kind}_*.log | awk -v kind=$kind '{print kind, $3, $4, $5, $6, $8, $11}'
done > "$logs/ports.txt"
if ! awk -v optimistic="$optimistic" -v pessimistic="$pessimistic" '
    $1 == "liberty" { view[$2 " " $3 " " $4 " " $5] = ($4 == "SS" ? $6 : $7) }
    $1 == "sdc" { net[$2 " " $3 " " $4 " " $5] = ($4 == "SS" ? $6 : $7) }
    END {
        faults = 0
        for (key in net) {
            split(key, part, " ")
            if (part[3] == "TT" || net[key] == "-") continue
            group = part[1] " " part[2] " " part[3]
            seen[group] = 1
            if (!(key in view) || view[key] == "-") {
                printf "read_views: FAIL view against netlist, %s %s: no figure through the view\n", group, part[4]
                faults++
                continue
            }
            difference = view[key] - net[key]
            if (difference > optimistic || difference < -pessimistic) {
                printf "read_views: FAIL view against netlist, %s %s: view %s ps, netlist %s ps\n", group, part[4], view[key], net[key]
                faults++
            }
            if (!(group in high) || difference > high[group]) { high[group] = difference; highport[group] = part[4] }
            if (!(group in low) || difference < low[group]) { low[group] = difference; lowport[group] = part[4] }
        }
        for (group in seen) printf "read_views: view against netlist, %s: %+.1f ps (%s) to %+.1f ps (%s)\n", group, low[group], lowport[group], high[group], highport[group]
        if (length(seen) == 0) { print "read_views: FAIL view against netlist: no figures"; faults++ }
        exit faults > 0
    }' "$logs/ports.txt" | sort; then
    failed="$failed tolerance"
fi

if [ -n "$failed" ]; then
    echo "read_views: failed:$failed"
    exit 1
fi
echo "read_views: PASS"
