#!/usr/bin/env bash
# Scan shift simulation of a gate-level netlist: chain trace, then Icarus
set -euo pipefail

netlist=${1:-build/rse/final/rse.v}
out=${2:-build/verif/scan_shift}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

for tool in python3 iverilog vvp; do
  command -v $tool > /dev/null || { echo "scan-shift: $tool not found"; exit 1; }
done
[[ -f $netlist ]] || { echo "scan-shift: no netlist $netlist"; exit 1; }
ls $kit/asap7sc7p5t_SEQ_*.v > /dev/null || { echo "scan-shift: no cell models in $kit"; exit 1; }
mkdir -p $out/cells
rm -f $out/chains.hex $out/rse_ports.v $out/scan_shift.vvp $out/scan_shift.log

# The kit models name only the RVT cells, so the other flavours get renamed
# copies under build/.
for flavour in L SL; do
  for model in $kit/asap7sc7p5t_*.v $kit/empty.v; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" $model > $out/cells/$(basename $model .v)_$flavour.v
  done
done
libraries=()
for model in $kit/asap7sc7p5t_*.v $kit/empty.v $out/cells/*.v; do
  libraries+=(-l $model)
done

# Chain trace
trace=0
python3 scripts/scan_chains.py $netlist --models "$kit/asap7sc7p5t_*.v" $kit/empty.v "$out/cells/*.v" \
  tb/models/fakeram_256x128.sv --out $out || trace=$?
[[ -f $out/rse_ports.v ]] || { echo "scan-shift: netlist not read, no simulation"; exit 1; }

# Shift simulation, run even when the trace found faults, so that each
# verdict stands on its own
iverilog -g2012 -o $out/scan_shift.vvp -s scan_shift_tb \
  tests/scan_shift_tb.sv $out/rse_ports.v $netlist tb/models/fakeram_256x128.sv "${libraries[@]}" \
  2> >(grep -v "sorry: ifnone with an edge-sensitive path" >&2)
timeout 1200 vvp -n $out/scan_shift.vvp +chains=$out/chains.hex | tee $out/scan_shift.log

grep -q "^SCAN PASS" $out/scan_shift.log || { echo "scan-shift: simulation failed"; exit 1; }
[[ $trace -eq 0 ]] || { echo "scan-shift: chain trace failed"; exit 1; }
echo "scan-shift: PASS"
