#!/usr/bin/env bash
# Four-state simulation of the control outputs after reset (Icarus)

set -euo pipefail
cd "$(dirname "$0")/.."

out=${XPROP_OUT:-build/xprop}
rtl_dir=${XPROP_RTL:-rtl}
mkdir -p "$out"

# Collect the RTL named by design.json, from another folder if asked
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' | sed "s|^rtl/|$rtl_dir/|")

# Compile with plain macro and clock gate models
# Icarus skips the concurrent assertions, which the Verilator bench checks.
echo "xprop: compiling ${#rtl[@]} RTL files with Icarus"
iverilog -g2012 -gsupported-assertions -o "$out/rte_xprop" -s rte_xprop_tb \
  tests/xprop/fakeram_model.v tests/xprop/icg_model.v "${rtl[@]}" tests/xprop/rte_xprop_tb.sv

# Run and judge by the verdict line
echo "xprop: running"
vvp -n "$out/rte_xprop" | tee "$out/rte_xprop.log"
grep -qx "xprop: PASS" "$out/rte_xprop.log"
