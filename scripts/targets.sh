#!/usr/bin/env bash
# Targets that sign-off does not measure: own Verilator run of the RTL with
# monitors inside the lanes and the descent. Any arguments are files that
# stand in for the RTL files of the same name. TARGETS_OUT names another
# build folder.
set -euo pipefail

out=${TARGETS_OUT:-build/verif/targets}
threads=${THREADS:-3}

for tool in python3 verilator; do
  command -v $tool > /dev/null || { echo "targets: $tool not found"; exit 1; }
done
mkdir -p $out

rtl=($(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
[[ ${#rtl[@]} -gt 0 ]] || { echo "targets: design.json lists no RTL"; exit 1; }
for replacement in "$@"; do
  found=0
  for index in "${!rtl[@]}"; do
    if [[ $(basename ${rtl[$index]}) == $(basename $replacement) ]]; then
      rtl[$index]=$replacement
      found=1
    fi
  done
  [[ $found -eq 1 ]] || { echo "targets: $replacement replaces no RTL file"; exit 1; }
  echo "targets: $replacement stands in for the RTL file of that name"
done

# Build. The registers start at random, so nothing rests on a zero start.
rm -rf $out/obj
verilator --binary --timing --assert -j $threads --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY --top-module rse_own_tb -Mdir $out/obj -o rse_own_tb \
  tests/rse_own_tb.sv "${rtl[@]}" tb/models/fakeram_256x128.sv tests/icg_model.sv > $out/build.log 2>&1 \
  || { tail -20 $out/build.log; echo "targets: build failed"; exit 1; }

# An assertion of the RTL fails the check, but the run goes on to print its
# figures.
timeout 600 $out/obj/rse_own_tb +test=targets +verilator+rand+reset+2 +verilator+seed+1 +verilator+error+limit+1000 \
  | tee $out/targets.log

if grep -q "Assertion failed" $out/targets.log; then
  echo "targets: an assertion of the RTL failed"
  exit 1
fi
grep -q "^TARGETS PASS" $out/targets.log || { echo "targets: FAIL"; exit 1; }
