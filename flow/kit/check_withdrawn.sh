#!/usr/bin/env bash
# usage: check_withdrawn.sh FILE_OR_FOLDER...
# exit 0 when clean, 1 when a netlist, LEF or Liberty file names the withdrawn shape, 2 when it cannot run
set -uo pipefail

shape=RM_IHPSG13_1P_512x64
[ $# -gt 0 ] || { echo "check_withdrawn: no file given" >&2; exit 2; }

files=()
for path in "$@"; do
    if [ -d "$path" ]; then
        while IFS= read -r file; do
            files+=("$file")
        done < <(find -L "$path" -type f \( -name '*.lef' -o -name '*.lib' -o -name '*.v' -o -name '*.cdl' \) | sort)
    elif [ -r "$path" ]; then
        files+=("$path")
    else
        echo "check_withdrawn: cannot read $path" >&2
        exit 2
    fi
done
[ ${#files[@]} -gt 0 ] || { echo "check_withdrawn: no netlist, LEF or Liberty file under $*" >&2; exit 2; }

hits=$(grep -l -e "$shape" "${files[@]}")
status=$?

if [ $status -eq 0 ]; then
    echo "check_withdrawn: FAIL, $shape is named in:" >&2
    echo "$hits" | sed 's/^/  /' >&2
    exit 1
elif [ $status -ne 1 ]; then
    echo "check_withdrawn: grep failed" >&2
    exit 2
fi
echo "check_withdrawn: ${#files[@]} files clean of $shape"
