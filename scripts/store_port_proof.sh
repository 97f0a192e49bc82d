#!/bin/bash
# store_port_proof.sh WORK [SECONDS] [TASKS]
# Runs the named tasks of tests/store_port_proof/store_port_proof.sby, all of them by default, each within
# SECONDS, and prints one line a task and a last line with the verdict.
set -uo pipefail
root=$(pwd)
work=$(realpath -m "$1")
seconds=${2:-1800}
all_tasks="proof reach late late_port single single_reach"
tasks=${3:-$all_tasks}
sby_file=$root/tests/store_port_proof/store_port_proof.sby

wanted() {
  [[ " $tasks " == *" $1 "* ]]
}

for task in $tasks; do
  if [[ " $all_tasks " != *" $task "* ]]; then
    echo "store_port_proof FAIL no task $task"
    exit 1
  fi
done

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
# A task of mode prove runs two solvers, for the base case and the induction. The two proofs therefore run
# one after the other beside the tasks of one solver, which also run in turn, so at most three run at once.
run() {
  if wanted "$1"; then
    timeout "$seconds" sby -f -d "$work/$1" "$sby_file" "$1" > "$1.log" 2>&1
  fi
}
( run proof; run late ) &
proofs=$!
run reach
run late_port
run single
run single_reach
wait $proofs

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
if wanted proof; then
  depth=$(sed -n "s/^prove: depth //p" "$sby_file")
  if [ "$(status proof)" = PASS ] && summary proof | grep -q "^successful proof by k-induction"; then
    echo "proof PASS closed by k-induction of depth $depth in $(seconds_of proof) s"
  else
    echo "proof FAIL status $(status proof): $(summary proof | grep -m1 "failed\|returned" || tail -n 1 proof.log)"
    result=FAIL
  fi
fi

# every cover must be reached
if wanted reach; then
  covers=$(grep ": cover (" "$root/tests/store_port_proof/store_port_harness.sv" | grep -cv "^ *single_")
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
fi

# The late copy must fail the same proof with a counterexample from reset, and fail a port assertion when the
# lemma is left out.
if wanted late; then
  late=$(summary late | sed -n 's/^ *failed assertion store_port_harness\.\(\S*\) .* step \([0-9]*\)$/\1 in step \2/p' | head -n 1)
  if [ "$(status late)" = FAIL ] && summary late | grep -q "returned FAIL for basecase" && [ -n "$late" ]; then
    echo "late PASS refused with a counterexample: $late"
  else
    echo "late FAIL status $(status late), the late copy was not refused with a counterexample"
    result=FAIL
  fi
fi
if wanted late_port; then
  port=$(summary late_port | sed -n 's/^ *failed assertion store_port_harness\.\(store_data_equal\) .* step \([0-9]*\)$/\1 in step \2/p')
  if [ "$(status late_port)" = FAIL ] && [ -n "$port" ]; then
    echo "late_port PASS port counterexample: $port"
  else
    echo "late_port FAIL status $(status late_port), no counterexample at store_data_equal"
    result=FAIL
  fi
fi

# One store at full rate must pass every step of the bounded task. A failure names each assertion that failed
# and its step, so that a refusal can be told from any other failure.
if wanted single; then
  single_depth=$(sed -n "s/^single: depth //p" "$sby_file")
  last=$(sed -n 's/.* Checking assertions in step \([0-9]*\)\.\.$/\1/p' "$work/single/logfile.txt" 2>/dev/null | tail -n 1)
  failed=$(summary single | sed -n 's/^ *failed assertion store_port_harness\.\(\S*\) .* step \([0-9]*\)$/\1 in step \2/p' | \
    sort -u | paste -sd "," | sed 's/,/, /g')
  if [ "$(status single)" = PASS ] && [ "$last" = "$((single_depth - 1))" ] && [ -z "$failed" ]; then
    echo "single PASS no assertion failed in steps 0 to $last in $(seconds_of single) s"
  elif [ "$(status single)" = FAIL ] && [ -n "$failed" ]; then
    echo "single FAIL failed $failed after $(seconds_of single) s"
    result=FAIL
  else
    echo "single FAIL status $(status single), last step checked ${last:-none} of $single_depth"
    result=FAIL
  fi
fi

# The store's finish, and the idle engines after it, must be reached within the bounded task's depth.
if wanted single_reach; then
  single_depth=$(sed -n "s/^single: depth //p" "$sby_file")
  finished=$(summary single_reach | sed -n 's/^ *reached cover statement store_port_harness\.single_finished .* step \([0-9]*\)$/\1/p')
  idle=$(summary single_reach | sed -n 's/^ *reached cover statement store_port_harness\.single_idle .* step \([0-9]*\)$/\1/p')
  if [ "$(status single_reach)" = PASS ] && [ -n "$finished" ] && [ -n "$idle" ] && [ "$idle" -lt "$single_depth" ]; then
    echo "single_reach PASS the store finishes in step $finished and the engines are idle in step $idle, within the bounded task's $single_depth steps, in $(seconds_of single_reach) s"
  else
    echo "single_reach FAIL status $(status single_reach), finish in step ${finished:-none}, idle in step ${idle:-none}, bounded task of $single_depth steps"
    result=FAIL
  fi
fi

echo "store_port_proof $result after $((SECONDS - began)) s"
[ $result = PASS ]
