#!/usr/bin/env bash
# usage: check_withdrawn.sh [--need KIND[,KIND]] FILE_OR_FOLDER...
# KIND is netlist, lef or liberty, and --need holds for every folder after it: each must contain
# at least one file of each kind
# exit 0 when clean, 1 when a netlist, LEF or Liberty file names the withdrawn shape, 2 when it cannot run
set -uo pipefail

shape=RM_IHPSG13_1P_512x64
[ $# -gt 0 ] || { echo "check_withdrawn: no file given" >&2; exit 2; }

fail() {
    echo "check_withdrawn: $*" >&2
    exit 2
}

# kind of a view by its name, compressed or not
kind_of() {
    local name=${1,,}
    name=${name%.gz}
    case $name in
        *.v|*.sv|*.vg|*.def|*.cdl|*.sp|*.spi|*.spice|*.cir) echo netlist ;;
        *.lef|*.tlef) echo lef ;;
        *.lib) echo liberty ;;
    esac
}

view_names=()
for extension in v sv vg def cdl sp spi spice cir lef tlef lib; do
    view_names+=(-o -iname "*.$extension" -o -iname "*.$extension.gz")
done
view_names=("${view_names[@]:1}")

declare -A seen kinds
files=()
add_file() {
    local kind
    kind=$(kind_of "$1")
    [ -n "$kind" ] || fail "$1 is not a netlist, LEF or Liberty file"
    [ -n "${seen[$1]:-}" ] && return
    seen[$1]=1
    [ -s "$1" ] || { missing+=("$1 is empty"); return; }
    kinds[$1]=$kind
    files+=("$1")
}

need=
missing=()
scratch=$(mktemp)
trap 'rm -f "$scratch"' EXIT
while [ $# -gt 0 ]; do
    case $1 in
        --need)
            [ $# -gt 1 ] || fail "--need without kinds"
            need=${2//,/ }
            for kind in $need; do
                case $kind in
                    netlist|lef|liberty) ;;
                    *) fail "unknown kind $kind" ;;
                esac
            done
            shift 2
            continue
            ;;
    esac
    path=$1
    shift

    if [ -d "$path" ]; then
        # a broken link would be a view that no tool can read
        find -L "$path" -type l \( "${view_names[@]}" \) -print -quit > "$scratch" || fail "cannot list $path"
        [ ! -s "$scratch" ] || fail "broken link $(cat "$scratch")"
        find -L "$path" -type f \( "${view_names[@]}" \) -print0 > "$scratch" || fail "cannot list $path"
        declare -A found=()
        while IFS= read -r -d '' file; do
            add_file "$file"
            found[$(kind_of "$file")]=1
        done < <(sort -z "$scratch")
        [ ${#found[@]} -gt 0 ] || missing+=("no netlist, LEF or Liberty file under $path")
        for kind in $need; do
            [ -n "${found[$kind]:-}" ] || missing+=("no $kind file under $path")
        done
        unset found
    elif [ -f "$path" ] && [ -r "$path" ]; then
        add_file "$path"
    else
        missing+=("cannot read $path")
    fi
done
if [ ${#missing[@]} -gt 0 ]; then
    printf 'check_withdrawn: %s\n' "${missing[@]}" >&2
    exit 2
fi
[ ${#files[@]} -gt 0 ] || fail "no file given"

# Liberty continues a line after a backslash, so lines are joined before the search, and the
# search ignores case because SPICE and old LEF fold names
hits=()
declare -A counts=([netlist]=0 [lef]=0 [liberty]=0)
for file in "${files[@]}"; do
    gzip -cdf -- "$file" | sed -e ':join' -e '/\\\r\?$/{N;s/\\\r\?\n//;b join' -e '}' | grep -ciF -e "$shape" > "$scratch"
    status=("${PIPESTATUS[@]}")
    [ "${status[0]}" -eq 0 ] || fail "cannot read $file"
    [ "${status[1]}" -eq 0 ] && [ "${status[2]}" -le 1 ] || fail "search failed on $file"
    [ "${status[2]}" -eq 0 ] && hits+=("$file")
    counts[${kinds[$file]}]=$(( counts[${kinds[$file]}] + 1 ))
done

echo "check_withdrawn: read ${counts[netlist]} netlist, ${counts[lef]} LEF and ${counts[liberty]} Liberty files"
if [ ${#hits[@]} -gt 0 ]; then
    echo "check_withdrawn: FAIL, $shape is named in:" >&2
    printf '  %s\n' "${hits[@]}" >&2
    exit 1
fi
echo "check_withdrawn: none names $shape"
