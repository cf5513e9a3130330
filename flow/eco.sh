#!/usr/bin/env bash
# usage: eco.sh LEVEL ROUTED_RESULTS ECO_RESULTS WORK_DIR MAX_ROUTING_LAYER SCRIPT
# SCRIPT is eco (the timing ECO on the routed layout) or trim (its second round on the ECO result)
set -euo pipefail

level=$1
routed=$2
target=$3
work=$4
max_layer=$5
script=$6
flow=$(cd "$(dirname "$0")" && pwd)
project=$(dirname "$flow")
build=$(dirname "$(dirname "$(dirname "$(dirname "$(dirname "$routed")")")")")
variant=$(basename "$routed")
suffix=$(echo "$variant" | sed -E "s/^frames[0-9]+//")
orfs="make --no-print-directory -f $flow/Makefile orfs-$level"

rm -rf "$target"
mkdir -p "$target" "$work"

# sign-off's extraction of the routed layout, one SPEF per corner, kept while the layout is the same
cd "$project"
digest=$(sha256sum < "$routed/6_final.odb")
if [ "$(cat "$work/signoff.digest" 2> /dev/null)" != "$digest" ]; then
    rm -rf "$work/signoff" "$work/signoff.digest"
    signoff run "signoff/$level.toml" --only timing -D eco="$suffix" -D build="$build" -j "$NUM_CORES" --out "$work/signoff" \
        > "$work/signoff.log" || true
fi
tail -1 "$work/signoff.log"
mkdir -p "$work/spef"
for corner in slow fast; do
    spef=$(ls "$work/signoff/parasitics/${corner}_"*.spef 2> /dev/null | head -1)
    [ -s "$spef" ] || { echo "eco: no $corner SPEF from sign-off" >&2; exit 1; }
    ln -sf "$spef" "$work/spef/$corner.spef"
done
echo "$digest" > "$work/signoff.digest"

cp "$routed/1_2_yosys.v" "$routed/5_route.sdc" "$target/"
cp "$routed/5_route.sdc" "$target/6_1_fill.sdc"
dont_use=$($orfs ORFS_GOALS=print-DONT_USE_CELLS | sed -n 's/^DONT_USE_CELLS[:=] *//p')
[ -n "$dont_use" ] || { echo "eco: no DONT_USE_CELLS from the flow" >&2; exit 1; }

env ECO_SOURCE="$routed" ECO_TARGET="$target" ECO_SPEF_DIR="$work/spef" \
    SCH_SDC="$project/constraints/$level.sdc" DONT_USE_CELLS="$dont_use" FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
    MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER="$max_layer" \
    openroad -exit -no_init -threads "$NUM_CORES" "$flow/tcl/$script.tcl" > "$work/$script.log" 2>&1 \
    || { tail -20 "$work/$script.log"; exit 1; }
grep '^eco ' "$work/$script.log"

# final report, extraction and GDS of the variant
$orfs ORFS_GOALS="FLOW_VARIANT=$(basename "$target") do-6_final.sdc do-6_report do-klayout_tech do-klayout do-gds-merged"
cp "$target/6_1_merged.gds" "$target/6_final.gds"
