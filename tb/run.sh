#!/usr/bin/env bash
# Usage: tb/run.sh [RUN ...]   (from anywhere; no names runs all twelve)
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out="${TB_OUT:-$root/build/tb}"
period_ns=0.941176
runs=(workload latency stalls reset_core reset_cfg reset_tap bank_swap settings framing registers mbist golden)
[ $# -gt 0 ] && runs=("$@")

# Plusargs of a run besides its name, as in design.json. The MBIST runs of
# reset_tap must find a stuck cell in a queue word that its vectors never reach.
declare -A run_args=(
  [reset_tap]="+fault_macro=u_part0.u_queue +fault_kind=stuck +fault_addr=250 +fault_bit=13 +fault_value=1"
)

cd "$root" || exit 1
mkdir -p "$out"

# Packages first, then the rest of the RTL, the macro models and the bench.
files=($(ls rtl/*_pkg.sv) $(ls rtl/*.sv | grep -v '_pkg\.sv$') models/*.v tb/slp_ref_pkg.sv tb/slp_tb.sv)

echo "building in $out"
if ! verilator --binary --timing --timescale 1ns/1ps --top-module slp_tb \
     -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
     --x-initial unique --x-assign unique --build-jobs 4 -CFLAGS -O1 \
     --Mdir "$out/obj" -o bench "${files[@]}" > "$out/build.log" 2>&1; then
  grep -m 5 '%Error' "$out/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

passed=0
failed=0
for name in "${runs[@]}"; do
  log="$out/run.$name.log"
  start=$(date +%s.%N)
  "$out/obj/bench" +verilator+seed+1 "+test=$name" ${run_args[$name]:-} "+period_ns=$period_ns" > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v -E '^(FIGURE |- |\s*$)' "$log" | tail -n 1)
  figures=$(grep '^FIGURE ' "$log" | cut -d' ' -f2- | paste -sd, -)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error' "$log"; then
    passed=$((passed + 1))
    printf 'PASS  %-11s %6.2f s  %s\n' "$name" "$seconds" "$figures"
  else
    failed=$((failed + 1))
    printf 'FAIL  %-11s %6.2f s  %s\n' "$name" "$seconds" "$(grep -m 1 -E 'BENCH FAIL|%Error' "$log" | cut -c1-160)"
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
