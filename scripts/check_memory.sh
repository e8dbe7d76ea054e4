#!/bin/bash
# Memory check ahead of a stage that runs the detailed router: free memory
# and swap, in GiB
need=${1:?usage: check_memory.sh GIB}
read available swap < <(awk '/^MemAvailable:/ {a = $2} /^SwapFree:/ {s = $2} END {print a, s}' /proc/meminfo)
if [[ -z $available || -z $swap ]]; then
  echo "check_memory: /proc/meminfo gives no MemAvailable or SwapFree"
  exit 1
fi
total=$(( (available + swap) / 1048576 ))
if (( total < need )); then
  echo "check_memory: this stage's detailed router needs about $need GiB of free memory and swap, and $total GiB are free"
  echo "check_memory: stop other runs, or add swap (README, Machine)"
  exit 1
fi
echo "check_memory: $total GiB of free memory and swap, $need GiB needed"
