#!/usr/bin/env bash
# Usage: flow/metal_plans.sh BUILD START PLANS...
# Builds each plan of the metal change (a rank for read bit 2 and for read bit 4, as "2,0"): the
# spares are connected, the changed nets routed with every other net held, their wires spliced
# into the connected DEF and checked against release 1.2's, the database patched and timed. The
# plan with the best setup slack over the register block is copied to BUILD/connect, BUILD/route
# and BUILD/plans.txt lists every plan's result. PNR names the layout tool's command line.
set -euo pipefail

build=$1
start=$2
shift 2
top=${TOP:-akialoa_ctr}
: "${PNR:?PNR names the layout tool}"
: "${SRAM_PIN_METAL:?SRAM_PIN_METAL names the list of SRAM pin metal}"

rm -rf "$build/plans"
mkdir -p "$build/plans"
results=$build/plans/results.txt
: > "$results"

for plan in "$@"; do
    dir=$build/plans/${plan/,/_}
    mkdir -p "$dir/connect" "$dir/route/reports" "$dir/patch"
    : > "$dir/route/set_aside.txt"

    # CONNECT AND ROUTE
    # Where 1.2's wires of other nets shut in a pin of a chosen spare, the router names it
    # (DRT-0073): that spare is set aside and the spares are chosen again, up to four times.
    routed=0
    for attempt in 1 2 3 4 5; do
        if ! env PLAN="${plan/,/ }" DB_IN="$start/final/$top.odb" TAPS="$build/taps/taps.txt" \
            SET_ASIDE="$dir/route/set_aside.txt" STAGE_DIR="$dir/connect" \
            $PNR flow/metal_connect.tcl > "$dir/connect/log" 2>&1; then
            tail -5 "$dir/connect/log"
            break
        fi
        if env DEF_IN="$dir/connect/$top.def" CHANGED_NETS="$dir/connect/changed_nets.txt" STAGE_DIR="$dir/route" \
            $PNR flow/metal_route.tcl > "$dir/route/log" 2>&1; then
            routed=1
            break
        fi
        spare=$(sed -n 's/^\[ERROR DRT-0073\] No access point for \(spare_[0-9]*_[a-z]*[0-9]*\)\/.*/\1/p' "$dir/route/log" | head -1)
        if [ -z "$spare" ]; then
            tail -5 "$dir/route/log"
            break
        fi
        echo "plan $plan, route attempt $attempt: $spare has a pin that the router cannot reach, set aside"
        echo "$spare" >> "$dir/route/set_aside.txt"
    done
    if [ $routed -eq 0 ]; then
        echo "plan $plan not routed" | tee -a "$results"
        continue
    fi

    # SPLICE, PATCH AND TIME
    if ! flow/metal_splice.py "$dir/connect/$top.def" "$dir/route/routed.def" --changed "$dir/connect/changed_nets.txt" \
            --output "$dir/route/spliced.def" \
        || ! flow/metal_compare.py "$start/final/$top.def" "$dir/route/spliced.def" \
            --changed "$dir/connect/changed_nets.txt" --output "$dir/route/reports/wires.txt"; then
        echo "plan $plan changes other wires" | tee -a "$results"
        continue
    fi
    if ! env DB_IN="$dir/connect/$top.odb" ROUTED_DEF="$dir/route/routed.def" CHANGED_NETS="$dir/connect/changed_nets.txt" \
            SRAM_PIN_METAL="$SRAM_PIN_METAL" STAGE_DIR="$dir/patch" $PNR flow/metal_patch.tcl > "$dir/patch/log" 2>&1 \
        || ! env DB_IN="$dir/patch/$top.odb" STAGE_DIR="$dir/patch" $PNR flow/metal_time.tcl > "$dir/patch/time.log" 2>&1; then
        echo "plan $plan failed its patch or timing, see $dir/patch" | tee -a "$results"
        continue
    fi
    block=$(sed -n 's/^register block \(\S*\) ns.*/\1/p' "$dir/patch/slack.txt")
    design=$(sed -n 's/^design \(\S*\) ns/\1/p' "$dir/patch/slack.txt")
    echo "plan $plan register block $block ns design $design ns $(sed -n 's/^register block \S* ns \(at .*\)/\1/p' "$dir/patch/slack.txt")" \
        | tee -a "$results"
done

# BEST PLAN
# The highest register block slack; of equal ones (within 5 ps) the lower ranks.
best=$(awk '$3 == "register" { if (best == "" || $5 > slack + 0.005) { best = $2; slack = $5 } } END { print best }' "$results")
if [ -z "$best" ]; then
    echo "no plan of the metal change was routed and timed"
    exit 1
fi
echo "plan $best taken" | tee -a "$results"
dir=$build/plans/${best/,/_}
# The route stage's own hash of its inputs stays.
rm -rf "$build/connect"
cp -r "$dir/connect" "$build/connect"
mkdir -p "$build/route"
find "$build/route" -mindepth 1 ! -name inputs.hash -exec rm -rf {} +
cp -r "$dir/route/." "$build/route/"
cp "$results" "$build/route/plans.txt"
