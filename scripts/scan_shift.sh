#!/usr/bin/env bash
# Scan shift simulation

set -u
cd "$(dirname "$0")/.."

level=${1:-}
input=${2:-}
work=${SCAN_SHIFT_WORK:-build/scratch/checks/scan_$level}
threads=${SCAN_SHIFT_THREADS:-3}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
check_name="scan shift"

# Read the shared reporting and step functions
source scripts/check_common.sh || { echo "FAIL scripts/check_common.sh is missing"; exit 1; }

# Check the arguments and tools
case "$level" in
  bank | packer) ;;
  *) stop "usage: $0 bank|packer DATABASE.odb|NETLIST.v" ;;
esac
[ -f "$input" ] || stop "no input file '$input'"
for tool in python3 verilator openroad timeout; do
  command -v "$tool" > /dev/null || stop "tool $tool not found"
done
[ -f sim/fakeregfile_128x64.sv ] || stop "no macro model sim/fakeregfile_128x64.sv"
rm -rf "$work"
mkdir -p "$work"

# Write the netlist from a database
netlist=$work/$level.v
case "$input" in
  *.odb)
    printf 'read_db %s\nwrite_verilog %s\n' "$input" "$netlist" > "$work/write_netlist.tcl"
    run write_netlist 600 openroad -no_splash -no_init -threads 1 -exit "$work/write_netlist.tcl"
    ;;
  *.v) cp "$input" "$netlist" ;;
  *) stop "input '$input' is neither .odb nor .v" ;;
esac
[ -s "$netlist" ] || stop "netlist $netlist is empty"
echo "scan shift: netlist $netlist from $input"

# Model the cells from the Liberty
run cell_models 600 python3 scripts/cell_models.py --out "$work/cells.sv" --netlist "$netlist" \
  --skip fakeregfile_128x64 --skip bank
tail -n 1 "$work/cell_models.log"

# Trace the chains for their lengths and inversions
echo "scan shift: tracing chains"
timeout 600 python3 scripts/scan_chains.py --level "$level" --netlist "$netlist" \
  --models "$work/cells.sv" --include "$work/scan_chains.svh" > "$work/trace.log" 2>&1
status=$?
cat "$work/trace.log"
[ "$status" -eq 0 ] && grep -q "chains traced" "$work/trace.log" \
  || stop "chain trace exited with status $status"
passed=$((passed + $(grep -c '^PASS ' "$work/trace.log")))
failed=$((failed + $(grep -c '^FAIL ' "$work/trace.log")))

# Build the simulation, with the bank as a stub at the top level
sources=("$work/cells.sv" sim/fakeregfile_128x64.sv "$netlist")
[ "$level" = packer ] && sources+=("$work/scan_chains_bank_stub.sv")
run verilate 1800 verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
  --top-module scan_shift_tb -I"$work" -Mdir "$work/obj" -o scan_shift \
  "${sources[@]}" tests/scan_shift_tb.sv

# Shift every chain
run simulate 1800 "$work/obj/scan_shift"
cat "$work/simulate.log"
sim_passed=0
done_seen=0
sim_failed=0
while IFS= read -r line; do
  case "$line" in
    PASS\ *) sim_passed=$((sim_passed + 1)) ;;
    FAIL\ *) sim_failed=$((sim_failed + 1)) ;;
    "scan shift: simulation done, $sim_passed passed, $sim_failed failed") done_seen=1 ;;
    scan\ shift:\ shifting\ *) ;;
    -\ *) ;;
    *) echo "FAIL unparsed simulation line: $line"; failed=$((failed + 1)) ;;
  esac
done < "$work/simulate.log"
passed=$((passed + sim_passed))
failed=$((failed + sim_failed))
[ "$done_seen" -eq 1 ] || stop "the simulation did not report its own count"
[ $((sim_passed + sim_failed)) -ge "$(grep -c 'chain .* structure' "$work/trace.log")" ] \
  || stop "the simulation reported fewer results than chains"
summary
