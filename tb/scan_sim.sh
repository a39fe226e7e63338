#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# scan_sim.sh
# Scan simulation of a placed netlist in Icarus
# ------------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

if [ $# -ne 3 ]; then
  echo "usage: tb/scan_sim.sh NETLIST CHAIN_LOG WORK_DIR"
  exit 2
fi
netlist=$1
chain_log=$2
work=$3
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
chains=8

for file in "$netlist" "$chain_log" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" tb/scan_shift_tb.sv; do
  if [ ! -f "$file" ]; then
    echo "scan-sim: $file not found"
    echo "SCAN FAIL"
    exit 1
  fi
done
mkdir -p "$work"

# chain lengths
lengths=$(grep -E "^chain [0-9]+: " "$chain_log" | awk '{ sub(":", "", $2); printf "+chain%s=%s ", $2, $4 }')
if [ "$(echo "$lengths" | wc -w)" -ne $chains ]; then
  echo "scan-sim: $chain_log gives $(echo "$lengths" | wc -w) chain lengths, $chains expected"
  echo "SCAN FAIL"
  exit 1
fi

# Every scan flop of the netlist must sit in one of the chains.
flops=$(grep -cE "^ *sky130_fd_sc_hd__sdf[a-z]+_[0-9]+ " "$netlist")
total=$(echo "$lengths" | tr ' ' '\n' | awk -F= 'NF == 2 { sum += $2 } END { print sum + 0 }')
echo "scan flops in netlist $flops, in chains $total"
if [ "$flops" -ne "$total" ]; then
  echo "SCAN FAIL"
  exit 1
fi

# build
# The kit's flop models carry UNIT_DELAY on Q. One nanosecond there keeps a
# flop behind a clock gate or clock buffer from taking the new value of a flop
# on the ungated clock in the same time step.
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_shift_tb -o "$work/scan_shift_tb.vvp" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" tb/models/sky130_sram_*.v \
  "$netlist" tb/scan_shift_tb.sv > "$work/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -n 20 "$work/build.log"
  echo "SCAN FAIL"
  exit 1
fi

# run
log=$work/scan_shift.log
timeout ${SCAN_TIMEOUT:-1200} vvp -n "$work/scan_shift_tb.vvp" $lengths > "$log" 2>&1
status=$?
grep -E "^(chain|flush|capture|reset|ERROR)" "$log" | head -n 40
if [ $status -eq 124 ]; then
  echo "scan-sim: time-out after ${SCAN_TIMEOUT:-1200} s"
  echo "SCAN FAIL"
  exit 1
fi
if [ $status -ne 0 ] || ! grep -q "^SCAN PASS$" "$log" || grep -q "^ERROR" "$log"; then
  echo "SCAN FAIL"
  exit 1
fi
echo "SCAN PASS"
