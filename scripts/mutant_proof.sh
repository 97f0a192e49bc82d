#!/bin/bash
# mutant_proof.sh MODEL WORK MUTANT START TASK [SECONDS]
# MODEL is the proof model that mutant_model.py writes, START is 0 for an arbitrary shared start and 1 for a
# first reset with no mutant on, TASK is prove or reach. The last line of WORK/result is the verdict.
set -uo pipefail
model=$(realpath "$1")
work=$2
mutant=$3
start=$4
task=$5
seconds=${6:-3600}
root=$(pwd)
reach=0
[ "$task" = reach ] && reach=1

rm -rf "$work"
mkdir -p "$work"
cd "$work"
began=$SECONDS
verdict() {
  echo "$1 after $((SECONDS - began)) s" | tee -a result
  [[ $1 == PASS* ]]
}
# at least 1, because timeout takes 0 as no limit
left() {
  local rest=$((seconds - (SECONDS - began)))
  echo $((rest > 1 ? rest : 1))
}
# pdr's own limit: at most CAP seconds (0 for none) and a minute short of the time left
limit() {
  local most=$(($(left) - 60))
  [ "$1" -gt 0 ] && [ "$1" -lt $most ] && most=$1
  echo $((most > 1 ? most : 1))
}

# two copies on the solver's step
models="$root/tests/mutant_proofs/icg_cell.sv $root/tests/mutant_proofs/ao21_cell.sv $root/tests/mutant_proofs/bank_abstraction.sv $root/tests/mutant_proofs/mutant_harness.sv"
yosys -q -l read.log -p "
read_slang --top mutant_harness -G MUTANT=$mutant -G ARMED_AFTER_RESET=$start -G REACH=$reach $model $models
hierarchy -top mutant_harness
proc
flatten
opt_expr -mux_undef
opt_clean
chformal -remove -cover
chformal -lower
formalff -clk2ff w:step %co:+[CLK] w:step %d
clk2fflogic
opt_clean
write_rtlil stepped.il" > /dev/null || { verdict "FAIL reading the model"; exit 1; }

# miter.aig: both copies whole; merged.aig: one copy with the kept flops in both
miter() {
  if [ "${1:-}" = --unpaired ]; then
    cp stepped.il paired.il
  else
    python3 "$root/scripts/pair_initial_state.py" "$@" stepped.il paired.il > pair.log || return 1
  fi
  yosys -q -l aig.log -p "
read_rtlil paired.il
opt_expr
opt_clean
techmap
opt_expr
opt_clean
dffunmap
aigmap
opt_clean
write_aiger -zinit -map $name.aim -ywmap $name.ywa $name.aig" > /dev/null 2> aig.warnings
}

# property names of a miter, in the order of its outputs
property() {
  python3 -c "import json, sys; print(' '.join(json.load(open('$1'))['asserts'][int(sys.argv[1])]).lstrip('\\\\'))" "$2"
}

# the shortest counterexample of property OUTPUT of the whole miter within FRAMES steps, with the port inputs
# step by step; the property alone keeps the search to its own cone
trace() {
  python3 "$root/scripts/aiger_property.py" miter.aig $2.aig $3
  timeout "$(left)" yosys-abc -c "read_aiger $2.aig; fold; bmc3 -F $1; write_cex -n $2.cex" > $2.log 2>&1
  python3 "$root/scripts/mutant_trace.py" miter.aim miter.ywa $2.cex --property $3 > $2.txt
}

# reach: every goal is an assertion of its own, and each must fail
# The goals and the input rules read the first copy alone, so the second copy is left out of the model and
# needs no start state of its own.
name=miter
if [ "$task" = reach ]; then
  miter --unpaired
  goals=$(python3 -c "import json; print(len(json.load(open('miter.ywa'))['asserts']))")
  timeout "$(left)" yosys-abc -c "read_aiger miter.aig; fold; strash; bmc3 -a -v" > reach.log 2>&1
  hits=0
  while read -r output frame; do
    hits=$((hits + 1))
    goal=$(property miter.ywa "$output")
    trace "$((frame + 1))" "$goal" "$output"
    echo "$goal reached in step $frame" >> result
  done < <(grep "was asserted in frame" reach.log | sed 's/Output *\([0-9]*\) was asserted in frame *\([0-9]*\).*/\1 \2/')
  if [ "$hits" = "$goals" ]; then verdict "PASS $hits of $goals goals reached"; else verdict "FAIL $hits of $goals goals reached"; fi
  exit $?
fi
miter || { verdict "FAIL pairing: $(tail -1 pair.log)"; exit 1; }
cat pair.log >> result

# register correspondence on the whole miter
timeout "$(left)" yosys-abc -c "read_aiger miter.aig; fold; strash; orpos; &get; &scorr; &put; print_stats; orpos; dsat" > correspondence.log 2>&1
echo "whole miter after register correspondence: $(grep "lat =" correspondence.log | tail -1 | sed 's/.*\(lat =.*\) lev.*/\1/')" >> result
if grep -q "lat = *0 " correspondence.log && grep -q "^UNSATISFIABLE" correspondence.log; then
  verdict "PASS proved, the miter output is constant 0 after register correspondence"
  exit $?
fi

# One copy, with each flop that the other copy may load differently kept in both. A flop is found by the
# assertion that compares what both copies load into it, and then kept in both copies in the next round.
name=merged
touch kept.names
for round in 1 2 3 4 5 6 7 8 9 10; do
  [ "$(left)" -gt 120 ] || { verdict "FAIL no time left in round $round"; exit 1; }
  miter --merge --keep kept.names --names shared.names || { verdict "FAIL pairing: $(tail -1 pair.log)"; exit 1; }
  # a short search first, which finds most flops to keep, and the whole search once it finds none
  # pdr gets its own limit below the time-out so that it prints its summary and the frame it reached.
  timeout "$(left)" yosys-abc -c "read_aiger merged.aig; fold; strash; &get; &scorr; &put; print_stats; write_aiger reduced.aig; pdr -a -T $(limit 120)" \
    > round$round.log 2>&1
  summary=$(grep "^Properties:" round$round.log | tail -1)
  if [[ $summary =~ Disproved\ =\ 0\.\ Undecided\ =\ [1-9] ]]; then
    timeout "$(left)" yosys-abc -c "read_aiger reduced.aig; print_stats; pdr -a -T $(limit 0)" > round${round}_whole.log 2>&1
    cat round${round}_whole.log >> round$round.log
    summary=$(grep "^Properties:" round$round.log | tail -1)
  fi
  frame=$(sed -n 's/^Reached timeout .* in frame \([0-9]*\)\./\1/p' round$round.log | tail -1)
  echo "round $round: $(wc -l < kept.names) flops kept, $(grep "lat =" round$round.log | tail -1 | sed 's/.*\(lat =.*\) lev.*/\1/'), ${summary:-no summary}${frame:+, timeout in frame $frame}" >> result
  [ -n "$summary" ] || { verdict "FAIL pdr gave no summary in round $round"; exit 1; }
  if [[ $summary =~ Disproved\ =\ 0\.\ Undecided\ =\ 0\. ]]; then
    verdict "PASS proved in round $round with $(wc -l < kept.names) flops kept in both copies"
    exit $?
  fi
  failures=$(grep "was asserted in frame" round$round.log | sed 's/Output *\([0-9]*\) was asserted in frame *\([0-9]*\).*/\1 \2/')
  port=
  added=0
  while read -r output frame_failed; do
    [ -n "$output" ] || continue
    property=$(property merged.ywa "$output")
    if [[ $property == shared_* ]]; then
      grep "^$property " shared.names | cut -d' ' -f2- >> kept.names
      added=$((added + 1))
    elif [ -z "$port" ]; then
      port="$property $frame_failed"
    fi
  done <<< "$failures"
  [ $added -gt 0 ] && continue
  undecided=$(sed -n 's/.*Undecided = *\([0-9]*\)\..*/\1/p' <<< "$summary")
  if [ -z "$port" ]; then
    if [ "$undecided" != 0 ]; then
      verdict "FAIL undecided in round $round, $undecided assertions open, pdr at frame ${frame:-unknown}"
    else
      verdict "FAIL round $round failed assertions that name neither a flop nor a port"
    fi
    exit 1
  fi

  # no flop left to keep: a port or a bank write differs, which the whole miter must show as well
  # The port is searched even while other assertions are undecided, because a confirmed port failure
  # decides the run. pdr numbers its frames in its own way, so the depth is searched again.
  set -- $port
  output=$(python3 -c "import json, sys; print([' '.join(a).lstrip('\\\\') for a in json.load(open('miter.ywa'))['asserts']].index(sys.argv[1]))" "$1")
  trace 200 counterexample "$output"
  if grep -q "^fails: " counterexample.txt; then
    cat counterexample.txt >> result
    verdict "FAIL counterexample at $1 in step $(sed -n 's/^fails: .* in step //p' counterexample.txt)"
  elif [ "$undecided" != 0 ]; then
    verdict "FAIL undecided in round $round, $undecided assertions open, pdr at frame ${frame:-unknown}, and $1 fails in the shared model but the whole miter shows no counterexample within 200 steps"
  else
    verdict "FAIL $1 fails in the shared model and the whole miter shows no counterexample within 200 steps"
  fi
  exit 1
done
verdict "FAIL undecided after 10 rounds"
