#!/usr/bin/env bash
# usage: placed_timing.sh LEVEL MODE [FRAMES]; prints placed slack of the level in that mode
set -euo pipefail
level=$1
mode=$2
frames=${3:-16}
root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-$root/build/flow}
export KIT_DIR=$build/kit/ihp-sg13g2
export PORT_VIEWS=$build/sch_port/views/frames$frames
export RESULTS_DIR=$build/$level/results/ihp-sg13g2/$level/frames$frames
export SCH_SDC=$root/constraints/$level.sdc
export SIGNOFF_MODE=$mode
eval "$(make --no-print-directory -f - print-libs <<MAKE
include $root/flow/$level/config.mk
print-libs:
	@echo "export SLOW_LIB_FILES='\$(SLOW_LIB_FILES)'"
	@echo "export FAST_LIB_FILES='\$(FAST_LIB_FILES)'"
MAKE
)"
[ -r "$RESULTS_DIR/3_place.odb" ] || { echo "placed_timing: $RESULTS_DIR/3_place.odb is missing" >&2; exit 2; }
openroad -exit -no_init -threads 4 "$root/scripts/placed_timing.tcl"
