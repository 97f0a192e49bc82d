#!/bin/bash
# store_port_proof.sh WORK [SECONDS]
# Runs the tasks of tests/store_port_proof/store_port_proof.sby side by side, each within SECONDS, and prints
# one line a task and a last line with the verdict.
set -uo pipefail
root=$(pwd)
work=$(realpath -m "$1")
seconds=${2:-1800}
sby_file=$root/tests/store_port_proof/store_port_proof.sby

rm -rf "$work"
mkdir -p "$work/source"
cd "$work"
began=$SECONDS

# sources
# Yosys's SystemVerilog reader takes no concurrent assertion, so the engines' own checks are cut out of copies.
# Only whole assertion statements go, so the logic under proof is the file's own.
engines="$root/rtl/vrf_store_engine.sv $root/tests/store_port_proof/vrf_store_engine_1_7.sv $root/tests/store_port_proof/vrf_store_engine_late.sv"
for engine in $engines; do
  sed '/^  [a-z_]*: assert property ($/,/^  );$/d' "$engine"
done > source/sources.sv
checks=$(cat $engines | grep -c ": assert property ($")
cut=$(cat $engines | diff - source/sources.sv | grep "^<" | \
  grep -cv "^<   [a-z_]*: assert property ($\|^<     @(posedge clk) disable iff (reset)$\|^<     1'b1 |=> .*[^;]$\|^<   );$")
if [ "$checks" = 0 ] || [ "$cut" != 0 ] || grep -q "assert property" source/sources.sv; then
  echo "store_port_proof FAIL the engines' $checks assertions were not cut out cleanly"
  exit 1
fi
cat "$root/tests/store_port_proof/store_port_harness.sv" "$root/rtl/vrf_clock_gate.sv" \
  "$root/tests/mutant_proofs/icg_cell.sv" "$root/tests/mutant_proofs/ao21_cell.sv" >> source/sources.sv

# tasks
# A task of mode prove runs two solvers, for the base case and the induction, so at most four run at once.
run() {
  timeout "$seconds" sby -f -d "$work/$1" "$sby_file" "$1" > "$1.log" 2>&1
}
run proof &
proof=$!
run reach &
reach=$!
run late_port
wait $reach
run late
wait $proof

# summaries
summary() {
  grep "\] summary: " "$work/$1/logfile.txt" 2>/dev/null | sed 's/.*\] summary: *//'
}
status() {
  cut -d' ' -f1 "$work/$1/status" 2>/dev/null || echo none
}
seconds_of() {
  summary "$1" | sed -n 's/^Elapsed clock time .*(\([0-9]*\))$/\1/p'
}
result=PASS

# the proof must close by induction
depth=$(sed -n "s/^prove: depth //p" "$sby_file")
if [ "$(status proof)" = PASS ] && summary proof | grep -q "^successful proof by k-induction"; then
  echo "proof PASS closed by k-induction of depth $depth in $(seconds_of proof) s"
else
  echo "proof FAIL status $(status proof): $(summary proof | grep -m1 "failed\|returned" || tail -n 1 proof.log)"
  result=FAIL
fi

# every cover must be reached
covers=$(grep -c ": cover (" "$root/tests/store_port_proof/store_port_harness.sv")
covered=$(grep -o "Reached cover statement in step [0-9]* at store_port_harness: [a-z_]*" "$work/reach/logfile.txt" 2>/dev/null | \
  sed 's/.* step \([0-9]*\) at store_port_harness: \(.*\)/\2 in step \1/')
reached=$(grep -c . <<< "$covered")
if [ "$(status reach)" = PASS ] && [ "$reached" = "$covers" ]; then
  echo "reach PASS $reached of $covers covers reached in $(seconds_of reach) s"
else
  echo "reach FAIL status $(status reach), $reached of $covers covers reached"
  result=FAIL
fi
sed 's/^/  /' <<< "$covered"

# The late copy must fail the same proof with a counterexample from reset, and fail a port assertion when the
# lemma is left out.
late=$(summary late | sed -n 's/^ *failed assertion store_port_harness\.\(\S*\) .* step \([0-9]*\)$/\1 in step \2/p' | head -n 1)
if [ "$(status late)" = FAIL ] && summary late | grep -q "returned FAIL for basecase" && [ -n "$late" ]; then
  echo "late PASS refused with a counterexample: $late"
else
  echo "late FAIL status $(status late), the late copy was not refused with a counterexample"
  result=FAIL
fi
port=$(summary late_port | sed -n 's/^ *failed assertion store_port_harness\.\(store_data_equal\) .* step \([0-9]*\)$/\1 in step \2/p')
if [ "$(status late_port)" = FAIL ] && [ -n "$port" ]; then
  echo "late_port PASS port counterexample: $port"
else
  echo "late_port FAIL status $(status late_port), no counterexample at store_data_equal"
  result=FAIL
fi

echo "store_port_proof $result after $((SECONDS - began)) s"
[ $result = PASS ]
