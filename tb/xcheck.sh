#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# xcheck.sh
# Four-state reset check of the RTL in Icarus
# ------------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

if [ $# -ne 2 ]; then
  echo "usage: tb/xcheck.sh RTL_DIR WORK_DIR"
  exit 2
fi
rtl=$1
work=$2

if ! ls "$rtl"/*.sv > /dev/null 2>&1 || [ ! -f tb/xcheck_tb.sv ]; then
  echo "xcheck: no RTL in $rtl or no tb/xcheck_tb.sv"
  echo "XCHECK FAIL"
  exit 1
fi
mkdir -p "$work"

# build
# Icarus reports that it makes some always_comb blocks sensitive to whole
# vectors. That costs time only, so those lines are kept out of the summary.
iverilog -g2012 -s xcheck_tb -o "$work/xcheck_tb.vvp" "$rtl"/*.sv tb/models/*.v tb/xcheck_tb.sv \
  > "$work/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -v -e "sorry: constant selects" -e "cannot be synthesized" "$work/build.log" | tail -n 20
  echo "XCHECK FAIL"
  exit 1
fi

# run
log=$work/xcheck.log
timeout ${XCHECK_TIMEOUT:-300} vvp -n "$work/xcheck_tb.vvp" > "$log" 2>&1
status=$?
grep -E "^(ERROR|[0-9]+ samples)" "$log" | head -n 10
if [ $status -eq 124 ]; then
  echo "xcheck: time-out after ${XCHECK_TIMEOUT:-300} s"
  echo "XCHECK FAIL"
  exit 1
fi
if [ $status -ne 0 ] || ! grep -q "^XCHECK PASS$" "$log" || grep -q "^ERROR" "$log"; then
  echo "XCHECK FAIL"
  exit 1
fi
echo "XCHECK PASS"
