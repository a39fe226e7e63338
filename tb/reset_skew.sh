#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# reset_skew.sh
# Build and run the reset release skew bench
# ------------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

if [ $# -lt 2 ]; then
  echo "usage: tb/reset_skew.sh RTL_DIR WORK_DIR [PLUSARGS...]"
  exit 2
fi
rtl=$1
work=$2
shift 2

if ! ls "$rtl"/*.sv > /dev/null 2>&1 || [ ! -f tb/reset_skew_tb.sv ]; then
  echo "reset_skew: no RTL in $rtl or no tb/reset_skew_tb.sv"
  echo "RESET SKEW FAIL"
  exit 1
fi
mkdir -p "$work"

# build; the bench forces a port inside the design, which needs --timing
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  -j "${JOBS:-3}" --top-module reset_skew_tb --Mdir "$work" -o reset_skew_tb \
  "$rtl"/*.sv tb/models/*.v tb/reset_skew_tb.sv > "$work/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -n 20 "$work/build.log"
  echo "RESET SKEW FAIL"
  exit 1
fi

# run
log=$work/reset_skew.log
timeout ${RESET_SKEW_TIMEOUT:-120} "$work/reset_skew_tb" +period_ns=13.333 "$@" > "$log" 2>&1
status=$?
grep -E "^(ERROR|copy )" "$log" | head -n 12
if [ $status -ne 0 ] || ! grep -q "^RESET SKEW PASS$" "$log" || grep -q -e "^ERROR" -e "%Error" "$log"; then
  echo "RESET SKEW FAIL"
  exit 1
fi
echo "RESET SKEW PASS"
