#!/usr/bin/env bash
# Scan flush simulation of the layout netlist

set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${SCAN_NETLIST:-build/rte/final/rte.v}
stil=${SCAN_STIL:-build/rte/views/rte.stil}
out=${SCAN_OUT:-build/scan-flush}
simulator=${SCAN_SIMULATOR:-verilator}
jobs=${SCAN_JOBS:-4}
time_limit=${SCAN_TIME_LIMIT:-900}
start=$SECONDS

fail() {
  echo "scan-flush: $*"
  echo "scan-flush: FAIL"
  exit 1
}

# Check the tools and inputs
case $simulator in
  verilator) tools=(verilator) ;;
  icarus) tools=(iverilog vvp) ;;
  *) fail "SCAN_SIMULATOR must be verilator or icarus, not $simulator" ;;
esac
for tool in "${tools[@]}" yosys openroad timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
library_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
[ -d "$library_dir" ] || fail "no kit Liberty folder $library_dir"
[ -s "$netlist" ] || fail "no netlist $netlist"
[ -s "$stil" ] || fail "no scan description $stil"
for file in tests/scan/rte_scan_tb.sv tests/scan/clock_gate.sv tests/scan/fakeram_256x128.sv; do
  [ -s "$file" ] || fail "missing $file"
done
rm -rf "$out/obj"
mkdir -p "$out/lib"

# Write the netlist of a database
if [[ $netlist == *.odb ]]; then
  echo "scan-flush: writing the netlist of $netlist"
  printf 'read_db %s\nwrite_verilog %s\n' "$netlist" "$out/layout.v" \
    | openroad -no_init -exit /dev/stdin > "$out/write_netlist.log" 2>&1 \
    || { tail "$out/write_netlist.log"; fail "OpenROAD could not write the netlist of $netlist"; }
  netlist=$out/layout.v
fi

# Drop the tap, filler and decap cells, which have no pins
grep -vE '^\s*[A-Za-z_][A-Za-z0-9_]*\s+\S+\s*\(\s*\);\s*$' "$netlist" > "$out/rte.v"
physical=$(( $(wc -l < "$netlist") - $(wc -l < "$out/rte.v") ))
scan_flops=$(grep -cE '^\s*SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+\s' "$out/rte.v" || true)
echo "scan-flush: $netlist has $scan_flops scan flops, $physical cells without pins left out"
[ "$scan_flops" -gt 0 ] || fail "no scan flops in $netlist"

# Read the chains, the shift period and the shift condition from the scan description
echo "scan-flush: reading $stil"
awk -v chains="$out/chains.txt" -v settings="$out/shift.txt" '
  BEGIN { count = 0 }
  function fault(message) { print "scan-flush: " FILENAME " line " FNR ": " message > "/dev/stderr"; failed = 1; exit 1 }
  /^ *WaveformTable "shift"/ { table = 1 }
  table && match($0, /Period .[0-9.]+ns./) { period = substr($0, RSTART + 8, RLENGTH - 11) * 1000; table = 0 }
  /^ *"load_unload"/ { procedure = 1 }
  procedure && /^ *C \{/ {
    if ($0 !~ /"scan_en" = 1;/ || $0 !~ /"bist_en" = 0;/) fault("load_unload does not shift with scan_en 1 and bist_en 0")
    shift_condition = 1; procedure = 0
  }
  match($0, /^ *ScanChain "chain_[0-9]+"/) { chain = substr($0, RSTART, RLENGTH); sub(/.*chain_/, "", chain); sub(/"/, "", chain); cells = 0; length_seen = ""; inversion = ""; input = ""; output = "" }
  /^ *ScanLength / { length_seen = $2 + 0 }
  /^ *ScanInversion / { inversion = $2 + 0 }
  /^ *ScanIn "/ { input = $2 }
  /^ *ScanOut "/ { output = $2 }
  /^ *ScanCells$/ { listing = 1; next }
  listing && /^ *;$/ {
    listing = 0
    if (input != "\"scan_in[" chain "]\";" || output != "\"scan_out[" chain "]\";") fault("chain_" chain " does not run from scan_in[" chain "] to scan_out[" chain "]")
    if (cells != length_seen) fault("chain_" chain " lists " cells " cells for a ScanLength of " length_seen)
    if (inversion == "") fault("chain_" chain " has no ScanInversion")
    if (chain + 0 != count) fault("chain_" chain " is out of order")
    print chain, length_seen, inversion > chains
    count++; total += cells
  }
  listing && /"/ { cells++ }
  END {
    if (failed) exit 1
    if (!period) fault("no Period in WaveformTable shift")
    if (!shift_condition) fault("no condition in load_unload")
    print period, count, total > settings
  }' "$stil" || fail "the scan description $stil could not be read"
read -r period_ps described_chains described_cells < "$out/shift.txt"
echo "scan-flush: $stil describes $described_chains chains of $described_cells cells, shifted at a $period_ps ps period"
[ "$described_cells" -eq "$scan_flops" ] || fail "the scan description lists $described_cells cells, the netlist has $scan_flops scan flops"

# Unpack the kit's LVT and SLVT slow-corner Liberty
libraries=()
for library in "$library_dir"/asap7sc7p5t_*_LVT_SS_nldm_2*.lib* "$library_dir"/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*; do
  [ -e "$library" ] || fail "no Liberty matches $library"
  name=$(basename "$library" .gz)
  case $library in
    *.gz) gunzip -c "$library" > "$out/lib/$name" ;;
    *) cp "$library" "$out/lib/$name" ;;
  esac
  libraries+=("$out/lib/$name")
done

# Make cell models from Liberty
# Yosys leaves out the clock gates, whose function is a state table, so they are
# modelled separately below.
echo "scan-flush: making cell models from ${#libraries[@]} Liberty files"
read_commands=""
for library in "${libraries[@]}"; do
  read_commands+="read_liberty -ignore_miss_func $library; "
done
TMPDIR=/tmp yosys -q -l "$out/cells.log" -p "${read_commands} write_verilog -noattr $out/cells.v" > /dev/null \
  || fail "Yosys could not read the Liberty files, see $out/cells.log"

# Wrap the clock gate model in every ICG cell name of the kit
{
  echo "// Clock gate cells, written by scripts/scan_flush.sh"
  grep -ho 'cell (ICG[A-Za-z0-9_]*)' "${libraries[@]}" | sed 's/cell (\(.*\))/\1/' | sort -u | while read -r cell; do
    echo "module $cell (output GCLK, input ENA, input SE, input CLK);"
    echo "  scan_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));"
    echo "endmodule"
  done
} > "$out/clock_gates.sv"
grep -q '^module ICG' "$out/clock_gates.sv" || fail "no clock gate cells in the Liberty files"

# Collect the sources
sources=("$out/cells.v" "$out/clock_gates.sv" tests/scan/clock_gate.sv tests/scan/fakeram_256x128.sv
  "$out/rte.v" tests/scan/rte_scan_tb.sv)
build_start=$SECONDS

# Build with Verilator
# Flops start from random values instead of zero, so that a flop that never loads
# shows as a mismatch in a two-state simulator.
if [ "$simulator" = verilator ]; then
  echo "scan-flush: building with $(verilator --version), $jobs jobs"
  timeout "$time_limit" verilator --binary -j "$jobs" --verilate-jobs "$jobs" --top-module rte_scan_tb \
    --Mdir "$out/obj" -o rte_scan_tb --timescale 1ns/1ps --no-sched-zero-delay \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --x-initial unique --x-assign unique -CFLAGS -O0 \
    "${sources[@]}" > "$out/build.log" 2>&1 \
    || { tail -20 "$out/build.log"; fail "the Verilator build failed or timed out, see $out/build.log"; }
  run=("$out/obj/rte_scan_tb" +verilator+seed+7 +verilator+rand+reset+2)
fi

# Build with Icarus, which also shows unknown values
if [ "$simulator" = icarus ]; then
  echo "scan-flush: building with $(iverilog -V 2>&1 | head -1)"
  mkdir -p "$out/obj"
  timeout "$time_limit" iverilog -g2012 -o "$out/obj/rte_scan_tb" -s rte_scan_tb \
    "${sources[@]}" > "$out/build.log" 2>&1 \
    || { tail -20 "$out/build.log"; fail "the Icarus build failed or timed out, see $out/build.log"; }
  run=(vvp -n "$out/obj/rte_scan_tb")
fi
echo "scan-flush: built in $((SECONDS - build_start)) s"

# Run and judge by the verdict line
set +e
timeout "$time_limit" "${run[@]}" +shift_period_ps="$period_ps" +scan_flops="$scan_flops" | tee "$out/scan_flush.log"
status=${PIPESTATUS[0]}
set -e
[ "$status" -eq 0 ] || fail "the simulation ended with status $status after $((SECONDS - start)) s, see $out/scan_flush.log"
grep -qx "scan-flush: PASS" "$out/scan_flush.log" || fail "no PASS line in $out/scan_flush.log"

# Hold each measured chain to the length and inversion of the scan description
measured_chains=$(grep -cE "^scan-flush: chain [0-9]+ length " "$out/scan_flush.log" || true)
[ "$measured_chains" -eq "$described_chains" ] || fail "$measured_chains chains measured, $stil describes $described_chains"
differing=0
while read -r chain length inversion; do
  measured=$(grep -E "^scan-flush: chain $chain length [0-9]+ (inverting|non-inverting), ok$" "$out/scan_flush.log") \
    || fail "no measured length for chain $chain in $out/scan_flush.log"
  read -r _ _ _ _ measured_length polarity _ <<< "$measured"
  polarity=${polarity%,}
  described=$([ "$inversion" -eq 1 ] && echo inverting || echo non-inverting)
  if [ "$measured_length" -ne "$length" ] || [ "$polarity" != "$described" ]; then
    echo "scan-flush: chain $chain length $measured_length $polarity, but the scan description gives $length $described"
    differing=$((differing + 1))
  fi
done < "$out/chains.txt"
[ "$differing" -eq 0 ] || fail "$differing chains differ from $stil"
echo "scan-flush: all $described_chains chains shift as $stil describes"
echo "scan-flush: done in $((SECONDS - start)) s"
