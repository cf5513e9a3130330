#!/usr/bin/env bash
# usage: make_kit.sh OUTPUT_DIR
set -euo pipefail

out=${1:?usage: make_kit.sh OUTPUT_DIR}
withdrawn=RM_IHPSG13_1P_512x64_c2_bm_bist
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/ihp-sg13g2
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram
here=$(cd "$(dirname "$0")" && pwd)

for dir in "$platform" "$sram"; do
    [ -d "$dir" ] || { echo "make_kit: $dir not found" >&2; exit 2; }
done

# built aside and moved into place, so that no run reads a half-built kit
final=$out
out=$final.partial.$$
rm -rf "$out"
mkdir -p "$out"

# platform files, without its own SRAM copies and its update script
for entry in "$platform"/*; do
    name=$(basename "$entry")
    case $name in
        lef|lib|gds|verilog|cdl)
            mkdir -p "$out/$name"
            for file in "$entry"/*; do
                case $(basename "$file") in
                    RM_IHPSG13_*) ;;
                    *) ln -s "$file" "$out/$name/" ;;
                esac
            done
            ;;
        sg13g2_update.py) ;;
        *) ln -s "$entry" "$out/$name" ;;
    esac
done

# the platform's per-layer RC was fitted on other designs and read the top's long Metal5 nets at
# half the capacitance that sign-off extracts, so every stage reads the values fitted to sign-off's
# extraction of this design (runs/12_rc_fit.rst) in its place
rc=$here/../../scripts/correlation/fitted_rc.tcl
[ -f "$rc" ] || { echo "make_kit: $rc not found" >&2; exit 2; }
rm "$out/setRC.tcl"
cp "$rc" "$out/setRC.tcl"

# SRAM views from the PDK, every shape but the withdrawn one
for view in lef lib gds verilog cdl; do
    for file in "$sram/$view"/RM_IHPSG13_*; do
        case $(basename "$file") in
            "$withdrawn"*) ;;
            *) ln -s "$file" "$out/$view/" ;;
        esac
    done
done

"$here/check_withdrawn.sh" "$out/lef" "$out/lib" "$out/verilog" "$out/cdl"
rm -rf "$final"
mv "$out" "$final"
echo "make_kit: $final ready"
