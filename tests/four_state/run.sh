#!/bin/bash
# Build the four-state check with Icarus Verilog and run it from the project root
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
odb=${ODB:-}
netlist=${FOUR_STATE_NETLIST:-}
if [ -n "$odb" ] || [ -n "$netlist" ]; then
  mode=netlist
  build=${FOUR_STATE_BUILD:-build/four_state/netlist}
  sim_timeout=${FOUR_STATE_TIMEOUT:-600}
else
  mode=rtl
  build=${FOUR_STATE_BUILD:-/tmp/fourstate}
  sim_timeout=${FOUR_STATE_TIMEOUT:-110}
fi
rtl=${FOUR_STATE_RTL:-rtl}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
kit=$flow_home/platforms/asap7/verilog/stdcell
icg_library=$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v
break_flop=""

while [ $# -gt 0 ]; do
  case $1 in
    --cut-reset)
      break_flop=${2:-}
      shift 2
      ;;
    *)
      break
      ;;
  esac
done

cd "$root"
mkdir -p "$build"
start=$(date +%s)

fail_early() {
  echo "FAIL $1"
  echo "0 passed, 1 failed"
  exit 1
}

[ -r "$icg_library" ] || fail_early "kit cell model $icg_library not readable"
[ -z "$break_flop" ] || [ $mode = netlist ] || fail_early "--cut-reset needs a netlist (ODB= or FOUR_STATE_NETLIST=)"

if [ $mode = rtl ]; then
  # RTL in the order of design.json, optionally from another RTL folder
  files=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
    || fail_early "design.json file list not readable"

  # The cell model is read as a library, so only ICGx1_ASAP7_75t_R is elaborated.
  # Its own timescale applies to it, and the default below covers the RTL.
  {
    echo "+timescale+1ps/1ps"
    for file in $files; do
      echo "$rtl/${file#rtl/}"
    done
    ls macros/*.sv
    echo "tests/four_state/four_state_tb.sv"
    echo "-l $icg_library"
  } > "$build/files.cmd"
else
  rm -f "$build"/sungrebe.v "$build"/sungrebe_cut.v "$build"/cells.v "$build"/*.vvp "$build"/*.log "$build"/files.cmd

  # Netlist, written from the database as for the scan shift run
  if [ -n "$netlist" ]; then
    [ -r "$netlist" ] || fail_early "netlist $netlist not readable"
  else
    [ -r "$odb" ] || fail_early "database $odb not readable"
    ODB=$odb NETLIST=$build/sungrebe.v openroad -exit -no_init -threads 4 tests/scan/write_netlist.tcl \
      > "$build/openroad.log" 2>&1
    [ $? -eq 0 ] && [ -s "$build/sungrebe.v" ] || fail_early "write_verilog with openroad (see $build/openroad.log)"
    netlist=$build/sungrebe.v
  fi

  python3 tests/scan/scan_shift.py models --netlist "$netlist" --kit "$kit" --out "$build/cells.v" \
    || fail_early "cell models"

  if [ -n "$break_flop" ]; then
    python3 tests/four_state/cut_reset.py --netlist "$netlist" --models "$build/cells.v" --flop "$break_flop" \
      --out "$build/sungrebe_cut.v" || fail_early "reset cut in the netlist"
    netlist=$build/sungrebe_cut.v
  fi

  # Every flop, latch and SRAM word must start at x, so nothing may set an initial value.
  if grep -nE '^\s*initial\b' "$build/cells.v" macros/*.sv; then
    fail_early "an initial block in the cell or SRAM models"
  fi

  {
    echo "+timescale+1ps/1ps"
    echo "$build/cells.v"
    ls macros/*.sv
    echo "$netlist"
    echo "tests/four_state/four_state_tb.sv"
  } > "$build/files.cmd"
fi

# Icarus 13 accepts the RTL with -gsupported-assertions, but it drops every
# concurrent assertion (assert property), so none of the RTL's is checked here.
iverilog -g2012 -gsupported-assertions -s four_state_tb -c "$build/files.cmd" \
  -o "$build/four_state.vvp" > "$build/iverilog.log" 2>&1
if [ $? -ne 0 ]; then
  grep -v 'constant selects in always_' "$build/iverilog.log" | tail -20
  fail_early "build with iverilog (see $build/iverilog.log)"
fi

plusargs=()
[ $mode = netlist ] && plusargs=(+netlist)
timeout "$sim_timeout" vvp -n "$build/four_state.vvp" "${plusargs[@]}" "$@" > "$build/vvp.log" 2>&1
status=$?

grep -E '^(PASS|FAIL) ' "$build/vvp.log"
passed=$(grep -c '^PASS ' "$build/vvp.log")
failed=$(grep -c '^FAIL ' "$build/vvp.log")

if [ $status -eq 124 ]; then
  echo "FAIL simulation timed out after $sim_timeout s (see $build/vvp.log)"
  failed=$((failed + 1))
elif [ $status -ne 0 ] || ! grep -q '^four_state_tb end' "$build/vvp.log"; then
  echo "FAIL simulation ended before its report, exit $status (see $build/vvp.log)"
  failed=$((failed + 1))
fi
if [ $((passed + failed)) -eq 0 ]; then
  echo "FAIL no check reported (see $build/vvp.log)"
  failed=1
fi

echo "$passed passed, $failed failed"
echo "four-state $mode run took $(( $(date +%s) - start )) s"
[ "$failed" -eq 0 ]
