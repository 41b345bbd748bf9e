#!/usr/bin/env bash
# Four-state simulation of the control outputs after reset (Icarus)

set -euo pipefail
cd "$(dirname "$0")/.."

out=build/xprop
mkdir -p "$out"

# Collect the RTL named by design.json
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

# Compile with the macro model and a clock gate model
echo "xprop: compiling ${#rtl[@]} RTL files with Icarus"
iverilog -g2012 -o "$out/rte_xprop" -s rte_xprop_tb \
  tb/rte_tb_pkg.sv sim/fakeram_256x128.sv tests/xprop/icg_model.v "${rtl[@]}" tests/xprop/rte_xprop_tb.sv

# Run and judge by the closing line
echo "xprop: running"
vvp -n "$out/rte_xprop" | tee "$out/rte_xprop.log"
tail -n 1 "$out/rte_xprop.log" | grep -q "xprop: PASS"
