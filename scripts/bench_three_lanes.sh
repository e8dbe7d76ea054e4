#!/usr/bin/env bash
# The sign-off bench's throughput runs at LANES = 3. The block is built at
# four lanes and the bench cannot set the top's parameter, so the runs use a
# copy of rtl/rse.sv under build/ whose default is 3.
set -euo pipefail

out=build/verif/three_lanes
runs=(workload latency250 stalls lane_rate lane_share lane_catchup lane_three)

for tool in python3 verilator make; do
  command -v $tool > /dev/null || { echo "three lanes: $tool not found"; exit 1; }
done
rm -rf $out
mkdir -p $out/rtl

rtl=($(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
bench=($(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))'))
[[ ${#rtl[@]} -gt 0 && ${#bench[@]} -gt 0 ]] || { echo "three lanes: design.json lists no RTL or bench"; exit 1; }

# The copy must differ from the RTL in the default alone
for index in "${!rtl[@]}"; do
  if [[ $(basename ${rtl[$index]}) == rse.sv ]]; then
    sed 's/^\(  parameter int LANES = \)4$/\13/' ${rtl[$index]} > $out/rtl/rse.sv
    changed=$(diff ${rtl[$index]} $out/rtl/rse.sv | grep -c '^>' || true)
    [[ $changed -eq 1 ]] && grep -q '^  parameter int LANES = 3$' $out/rtl/rse.sv \
      || { echo "three lanes: rse.sv has no single LANES default of 4 to change"; exit 1; }
    rtl[$index]=$out/rtl/rse.sv
  fi
done

verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --cc --main --exe --prefix Vbench --top-module rse_tb \
  -o bench --x-initial unique --x-assign unique -Itb -Mdir $out/obj \
  tb/models/fakeram_256x128.sv tests/icg_model.sv "${rtl[@]}" "${bench[@]}" > $out/build.log 2>&1 \
  && make -s -C $out/obj -f Vbench.mk -j ${THREADS:-4} >> $out/build.log 2>&1 \
  || { tail -20 $out/build.log; echo "three lanes: build failed"; exit 1; }

status=0
for run in "${runs[@]}"; do
  $out/obj/bench +verilator+seed+1 +test=$run +period_ns=1.111 > $out/$run.log 2>&1 || true
  grep -E '^FIGURE' $out/$run.log | sed "s/^/$run: /"
  if ! grep -q '^test .*, 3 lanes$' $out/$run.log; then
    echo "three lanes: run $run did not report three lanes"
    status=1
  elif ! grep -q '^BENCH PASS' $out/$run.log; then
    echo "three lanes: run $run did not pass (see $out/$run.log)"
    status=1
  fi
done
[[ $status -eq 0 ]] && echo "THREE LANES PASS" || echo "THREE LANES FAIL"
exit $status
