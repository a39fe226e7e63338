#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# run_bench.sh
# Build the testbench with Verilator and run all its runs
# ------------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

build=build/bench
jobs=${JOBS:-3}
mkdir -p "$build"

# sources and runs come from design.json, as sign-off reads them
sources=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
# Sign-off brings the macro models from its configuration and the kit's clock
# gate from the library; local runs take the models in tb/models.
sources="$sources $(ls tb/models/*.v | tr '\n' ' ')"
top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
mapfile -t runs < <(python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]')

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  -j "$jobs" --top-module "$top" --Mdir "$build" -o "$top" $sources > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -n 30 "$build/build.log"
  echo "build failed"
  exit 1
fi

failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/${name//[^A-Za-z0-9_,=]/_}.log"
  start=$(date +%s.%N)
  "$build/$top" $run +period_ns=13.333 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # Verilator's own closing lines and the figures are not the verdict
  last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^[[:space:]]*$' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] \
     && ! grep -q -e "BENCH FAIL" -e "%Error" -e "readmem file not found" "$log"; then
    printf "PASS  %-28s %6.1f s\n" "$name" "$seconds"
  else
    printf "FAIL  %-28s %6.1f s  %s\n" "$name" "$seconds" "$last"
    grep -m 5 "ERROR" "$log"
    failed=1
  fi
  grep "^FIGURE" "$log"
done
exit $failed
