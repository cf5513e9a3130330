#!/usr/bin/env bash
# usage: check_level.sh LEVEL RESULTS_DIR REPORTS_DIR CONFIG_MK
set -uo pipefail

level=$1
export RESULTS_DIR=$2
export REPORTS_DIR=$3
config=$4
here=$(cd "$(dirname "$0")" && pwd)
export SCH_SDC=${SCH_SDC:-$here/../constraints/$level.sdc}

for file in "$RESULTS_DIR/3_place.odb" "$SCH_SDC" "$config"; do
    [ -r "$file" ] || { echo "check_level: $file is missing" >&2; exit 2; }
done

# the library lists as the flow's configuration gives them
eval "$(make --no-print-directory -f - print-libs <<MAKE
include $config
print-libs:
	@echo "export SLOW_LIB_FILES='\$(SLOW_LIB_FILES)'"
	@echo "export FAST_LIB_FILES='\$(FAST_LIB_FILES)'"
	@echo "export MAX_DELAY_ONLY='\$(MAX_DELAY_ONLY)'"
MAKE
)"

mkdir -p "$REPORTS_DIR"
status=0
for mode in "" func shift; do
    log=$REPORTS_DIR/3_check_${mode:-flow}.log
    SIGNOFF_MODE=$mode openroad -exit -no_init -threads 4 "$here/tcl/ci_checks.tcl" > "$log" 2>&1
    code=$?
    problems=$(sed -n '/^== checks/,$p' "$log" | grep -E -i 'warning|error|violation|unconstrained|not found|unconnected' )
    if [ $code -ne 0 ] || ! grep -q '^== done' "$log" || [ -n "$problems" ]; then
        echo "check_level: $level mode ${mode:-flow} FAILED (exit $code), see $log"
        echo "$problems" | head -20
        status=1
    else
        echo "check_level: $level mode ${mode:-flow} clean"
    fi
done
exit $status
