#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/scan_shift
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

fail() {
  echo "scan_shift FAIL: $1"
  exit 1
}

# ARGUMENTS
netlist=""
broken=""
for argument in "$@"; do
  case $argument in
    --break) broken=chain ;;
    --break-enable) broken=enable ;;
    -*) fail "unknown option $argument" ;;
    *) netlist=$argument ;;
  esac
done
[ -n "$netlist" ] || fail "usage: scan_shift.sh NETLIST.v [--break | --break-enable]"
[ -f "$netlist" ] || fail "missing netlist $netlist"

# TOOLS AND FILES
for tool in sta iverilog vvp timeout python3 realpath; do
  command -v $tool > /dev/null || fail "$tool not found"
done
netlist=$(realpath "$netlist")

cells=""
for group in AO INVBUF OA SEQ SIMPLE; do
  file=$(ls "$kit"/verilog/stdcell/asap7sc7p5t_${group}_RVT_TT_*.v 2> /dev/null | head -n 1)
  [ -n "$file" ] || fail "missing the $group cell models in $kit/verilog/stdcell"
  cells="$cells $file"
done
cells="$cells $kit/verilog/stdcell/empty.v"
for file in $cells "$kit/lib/NLDM/fakeram7_64x256.lib" "$root/model/fakeram7_64x256.sv" \
  "$root/tb/scan_shift_tb.sv" "$root/scripts/scan_trace.tcl" "$root/scripts/scan_break.py"; do
  [ -f "$file" ] || fail "missing $file"
done

mkdir -p "$out/cells"
rm -f "$out"/broken.v "$out"/chains.txt "$out"/*.log "$out"/scan_shift.vvp "$out"/cells/*.v

# BROKEN COPY
if [ -n "$broken" ]; then
  python3 "$root/scripts/scan_break.py" $broken "$netlist" "$out/broken.v" || fail "could not break a chain"
  netlist=$out/broken.v
fi

# CELL MODELS
# The kit has RVT models only, so the LVT and SLVT cells are renamed copies of them.
# The clock tree has no delay in simulation, so each flop output gets 10 ps, or a bit could
# pass two flops at one edge. The clock gates ignore their functional enable, so that a gate
# passes the clock in shift only through its test enable.
for flavour in R L SL; do
  sed -E \
    -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
    -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.01 (\2, \3);/' \
    -e "s/or \(int_fwire_test, delayed_ENA, delayed_SE\);/or (int_fwire_test, 1'b0, delayed_SE);/" \
    $cells > "$out/cells/asap7_$flavour.v"
  grep -q "module SDFHx1_ASAP7_75t_$flavour " "$out/cells/asap7_$flavour.v" || fail "no $flavour scan flop model"
  [ "$(grep -c 'buf #0.01 (QN, int_fwire_IQN)' "$out/cells/asap7_$flavour.v")" -gt 0 ] ||
    fail "the flop outputs of the $flavour models got no delay"
  [ "$(grep -c "or (int_fwire_test, 1'b0, delayed_SE)" "$out/cells/asap7_$flavour.v")" -gt 0 ] ||
    fail "the clock gates of the $flavour models kept their functional enable"
done

# TRACE
echo "scan_shift: tracing $netlist"
env LIBERTY_DIR="$kit/lib/NLDM" NETLIST="$netlist" CHAINS_FILE="$out/chains.txt" \
  timeout 900 sta -no_init -no_splash -threads 4 -exit "$root/scripts/scan_trace.tcl" > "$out/trace.log" 2>&1
status=$?
grep '^trace' "$out/trace.log"
[ $status -eq 124 ] && fail "the trace timed out"
[ $status -eq 0 ] || { grep -i 'error' "$out/trace.log"; fail "sta exited with $status"; }
grep -q '^Error' "$out/trace.log" && { grep '^Error' "$out/trace.log"; fail "sta reported an error"; }
grep -Eq '^trace (PASS|FAIL)' "$out/trace.log" || fail "the trace did not finish"
[ "$(wc -l < "$out/chains.txt")" -eq 16 ] || fail "the trace wrote no length for some chains"

# BUILD
# Icarus says sorry to the edge-sensitive ifnone paths of some flop models. It times
# nothing here, so that message alone is let through.
timeout 900 iverilog -g2012 -s scan_shift_tb -o "$out/scan_shift.vvp" \
  "$root/tb/scan_shift_tb.sv" "$root/model/fakeram7_64x256.sv" "$out"/cells/asap7_*.v "$netlist" \
  > "$out/build.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "iverilog timed out"
grep -v 'sorry: ifnone with an edge-sensitive path is not supported' "$out/build.log" > "$out/build_problems.log"
[ $status -eq 0 ] || { head -n 40 "$out/build_problems.log"; fail "iverilog could not build the simulation"; }
if grep -Eqi 'error|warning|sorry' "$out/build_problems.log"; then
  head -n 40 "$out/build_problems.log"
  fail "iverilog reported problems"
fi

# SHIFT
timeout 1800 vvp -n "$out/scan_shift.vvp" +chains="$out/chains.txt" > "$out/run.log" 2>&1
status=$?
grep -E '^(chain|shift) ' "$out/run.log"
[ $status -eq 124 ] && fail "the simulation timed out"
[ $status -eq 0 ] || fail "vvp exited with $status"
grep -Eq '^shift (PASS|FAIL)' "$out/run.log" || fail "the simulation did not finish"

# VERDICT
grep -q '^trace PASS' "$out/trace.log" || fail "the netlist trace found faults"
grep -q '^shift PASS' "$out/run.log" || fail "a chain did not return its pattern"
[ "$(grep -Ec '^chain +[0-9]+ .* PASS' "$out/run.log")" -eq 16 ] || fail "not every chain passed"
echo "scan_shift PASS: $(sed -n 's/^trace PASS: //p' "$out/trace.log"), each returning its pattern at its traced length and polarity"
