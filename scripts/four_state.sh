#!/usr/bin/env bash
# Four-state reset simulation

set -u
cd "$(dirname "$0")/.."

level=${1:-}
netlist=${2:-}
source_name=${netlist:+netlist}
# The folder that holds rtl/ and sim/: the checkout, or a copy of the sources
# with the ECO patches applied (make eco-sources)
sources_root=${FOUR_STATE_SOURCES:-.}
work=${FOUR_STATE_WORK:-build/scratch/checks/four_state_${level}_${source_name:-rtl}}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
check_name="four state"

# Read the shared reporting and step functions
source scripts/check_common.sh || { echo "FAIL scripts/check_common.sh is missing"; exit 1; }

# Check the arguments and tools
case "$level" in
  bank | packer) ;;
  *) stop "usage: $0 bank|packer [NETLIST.v]" ;;
esac
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || stop "tool $tool not found"
done
rm -rf "$work"
mkdir -p "$work"

# Collect the RTL or the netlist with its cell models
defines=()
[ "$level" = bank ] && defines=(-DBANK)
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || stop "no netlist '$netlist'"
  [ "$level" = bank ] || stop "the top netlist holds the banks as black boxes, so only the bank netlist is simulated"
  run cell_models 600 python3 scripts/cell_models.py --out "$work/cells.sv" --netlist "$netlist" \
    --skip fakeregfile_128x64
  tail -n 1 "$work/cell_models.log"
  sources=("$work/cells.sv" "$sources_root/sim/fakeregfile_128x64.sv" "$netlist")
  echo "four state: $level netlist $netlist"
else
  run cell_models 600 python3 scripts/cell_models.py --out "$work/cells.sv" ICGx1_ASAP7_75t_L
  [ -d "$sources_root/rtl" ] || stop "no folder $sources_root/rtl"
  sources=("$sources_root/rtl/packer_pkg.sv" "$sources_root"/rtl/lib/*.sv)
  for file in "$sources_root"/rtl/*.sv; do
    [ "$file" = "$sources_root/rtl/packer_pkg.sv" ] || sources+=("$file")
  done
  sources+=("$sources_root/sim/fakeregfile_128x64.sv" "$work/cells.sv")
  echo "four state: $level RTL in $sources_root/rtl, ${#sources[@]} files, clock gate cell modelled from the Liberty"
fi
for file in "${sources[@]}" tests/four_state_tb.sv; do
  [ -f "$file" ] || stop "no source file $file"
done

# Compile and run
run compile 900 iverilog -g2012 "${defines[@]}" -s four_state_tb -o "$work/four_state.vvp" \
  "${sources[@]}" tests/four_state_tb.sv
grep -c "sorry" "$work/compile.log" | sed 's/^/four state: compiler notes (sorry): /'
run simulate 1800 vvp -n "$work/four_state.vvp"

# Read the results. Design assertions that fire before the checked window are
# counted apart, because flops hold X until the synchronous reset reaches them.
checking=0
early_assertions=0
sim_passed=0
sim_failed=0
done_seen=0
while IFS= read -r line; do
  case "$line" in
    PASS\ *) echo "$line"; sim_passed=$((sim_passed + 1)) ;;
    FAIL\ *) echo "$line"; sim_failed=$((sim_failed + 1)) ;;
    "four state: checking from"*) echo "$line"; checking=1 ;;
    "four state: simulation done, $sim_passed passed, $sim_failed failed") echo "$line"; done_seen=1 ;;
    "four state: "*) echo "$line" ;;
    ERROR:\ *.sv:[0-9]*:*)
      if [ "$checking" -eq 1 ]; then
        echo "FAIL design assertion in the checked window: $line"
        failed=$((failed + 1))
      else
        early_assertions=$((early_assertions + 1))
      fi
      ;;
    *Time:\ *Scope:\ *) ;;
    *"\$finish called at"*) ;;
    *) echo "FAIL unparsed simulation line: $line"; failed=$((failed + 1)) ;;
  esac
done < "$work/simulate.log"
[ "$early_assertions" -eq 0 ] \
  || echo "four state: $early_assertions design assertions fired on X before the checked window ($work/simulate.log)"
passed=$((passed + sim_passed))
failed=$((failed + sim_failed))
[ "$done_seen" -eq 1 ] || stop "the simulation did not report its own count"
[ "$sim_passed" -gt 0 ] || stop "the simulation checked nothing"
summary
