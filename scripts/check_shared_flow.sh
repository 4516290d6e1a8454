#!/bin/bash
# usage: scripts/check_shared_flow.sh [BLOCK] [SHARED_DIR]
# Fails when a file of the shared flow names the design, a unit, a top-level port, an
# instance or a macro master of the block. Paths are taken from the top of the checkout.
set -euo pipefail
cd "$(dirname "$0")/.."
block=${1:-antbird_nvb}
shared=${2:-flow/lib}
setup=flow/blocks/$block/setup.tcl
design_json=${DESIGN_JSON:-design.json}

test -f "$setup" || { echo "shared flow: no setup file $setup"; exit 1; }
test -f "$design_json" || { echo "shared flow: no $design_json"; exit 1; }
test -d "$shared" || { echo "shared flow: no folder $shared"; exit 1; }

# rtl files and top
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design_json")
mapfile -t rtl_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_json")
test ${#rtl_files[@]} -gt 0 || { echo "shared flow: $design_json lists no RTL files"; exit 1; }
for file in "${rtl_files[@]}"; do
    test -f "$file" || { echo "shared flow: no RTL file $file"; exit 1; }
done
top_file=$(grep -lE "^[[:space:]]*module[[:space:]]+$top\b" "${rtl_files[@]}" | head -1 || true)
test -n "$top_file" || { echo "shared flow: no RTL file holds module $top"; exit 1; }

# top ports
# Only the top module's header is read, since tasks further down also declare inputs.
ports=$(awk '
    $1 == "module" { header = 1 }
    header && $1 ~ /^(input|output|inout)$/ {
        sub(/\/\/.*/, ""); gsub(/\[[^]]*\]/, ""); gsub(/[,;]/, ""); print $NF
    }
    header && /^[ \t]*\);/ { exit }
' "$top_file")
test -n "$ports" || { echo "shared flow: no ports read from $top_file"; exit 1; }

# macro masters
grep -qE '^\s*set\s+macro_masters\s+\{.*\}' "$setup" || { echo "shared flow: no one-line macro_masters setting in $setup"; exit 1; }
macros=$(sed -nE 's/^\s*set\s+macro_masters\s+\{(.*)\}.*/\1/p' "$setup" | tr -s ' \t' '\n')

# block names
names=$({
    echo "$top"
    sed -nE 's/^\s*set\s+design\s+(\w+).*/\1/p' "$setup"
    sed -nE 's/^\s*(module|package|interface)\s+(\w+).*/\2/p' "${rtl_files[@]}"
    grep -ohE '\bu_\w+' "${rtl_files[@]}" || true
    echo "$ports"
    echo "$macros"
} | grep -E '^[A-Za-z_][A-Za-z0-9_]*$' | sort -u || true)
name_count=$(echo "$names" | grep -c . || true)
test "$name_count" -gt 0 || { echo "shared flow: no block names found for $block"; exit 1; }

# search
mapfile -t files < <(find "$shared" -type f | sort)
test ${#files[@]} -gt 0 || { echo "shared flow: no files in $shared"; exit 1; }
status=0
hits=$(grep -HnowF -f <(echo "$names") "${files[@]}") || status=$?
test $status -le 1 || { echo "shared flow: grep could not read $shared"; exit 1; }
if [ -n "$hits" ]; then
    echo "$hits" | sed -E 's/^(.*:[0-9]+):/\1: /'
    echo "shared flow: $(echo "$hits" | wc -l) block name hits in $shared, which must take block values from flow/blocks/$block"
    exit 1
fi
echo "shared flow: ${#files[@]} files, $name_count block names, no block name found"
