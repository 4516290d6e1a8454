#!/bin/bash
# usage: scripts/sim_netlist.sh NETLIST OUTPUT
# Writes the copy of a netlist that the gate simulations read. The kit ships behavioural
# models in RVT only, and the other flavours have the same function, so their cells are
# renamed to RVT. Flops are renamed to the wrappers in scripts/sim_cells.sv.
set -euo pipefail
netlist=$1
output=$2
wrapped="SDFHx1 DFFHQNx1 DFFASRHQNx1"

test -s "$netlist" || { echo "sim netlist: $netlist is missing or empty"; exit 1; }

# Any other sequential cell would switch in zero time behind the tree.
others=$(grep -oE '^\s*(DFF|SDF|DHL|DLL|ASYNC)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+' "$netlist" | \
    sed -E 's/^\s*//; s/_ASAP7_75t_[A-Z]+$//' | sort -u | grep -vxE "$(echo $wrapped | tr ' ' '|')" || true)
if [ -n "$others" ]; then
    echo "sim netlist: no clock-to-output wrapper for $others"
    exit 1
fi

mkdir -p "$(dirname "$output")"
sed -E -e 's/(\b[A-Za-z0-9]+_ASAP7_75t_)(SL|L)\b/\1R/g' \
    -e "s/^(\s*)($(echo $wrapped | tr ' ' '|'))_ASAP7_75t_R\b/\1\2_ASAP7_75t_R_sim/" \
    "$netlist" > "$output"
echo "sim netlist: $output, $(grep -cE '_ASAP7_75t_R_sim\b' "$output") flops wrapped"
