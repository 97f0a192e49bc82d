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
left() {
  echo $((seconds - (SECONDS - began)))
}

# two copies on the solver's step
models="$root/tests/mutant_proofs/icg_cell.sv $root/tests/mutant_proofs/bank_abstraction.sv $root/tests/mutant_proofs/mutant_harness.sv"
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
  python3 "$root/scripts/pair_initial_state.py" "$@" stepped.il paired.il > pair.log || return 1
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
write_aiger -zinit -map $name.aim -ywmap $name.ywa $name.aig" > /dev/null
}

# property names of a miter, in the order of its outputs
property() {
  python3 -c "import json, sys; print(' '.join(json.load(open('$1'))['asserts'][int(sys.argv[1])]).lstrip('\\\\'))" "$2"
}

# a counterexample of the whole miter at a given depth, with the port inputs step by step
trace() {
  yosys-abc -c "read_aiger miter.aig; fold; bmc3 -F $(($1 + 1)); write_cex -n $2.cex" > $2.log 2>&1
  python3 "$root/scripts/mutant_trace.py" miter.aim miter.ywa $2.cex > $2.txt
}

name=miter
miter || { verdict "FAIL pairing: $(tail -1 pair.log)"; exit 1; }
cat pair.log >> result

# reach: every goal is an assertion of its own, and each must fail
if [ "$task" = reach ]; then
  goals=$(python3 -c "import json; print(len(json.load(open('miter.ywa'))['asserts']))")
  timeout "$(left)" yosys-abc -c "read_aiger miter.aig; fold; strash; bmc3 -a -v" > reach.log 2>&1
  hits=0
  while read -r output frame; do
    hits=$((hits + 1))
    goal=$(property miter.ywa "$output")
    trace "$frame" "$goal"
    echo "$goal reached in step $frame" >> result
  done < <(grep "was asserted in frame" reach.log | sed 's/Output *\([0-9]*\) was asserted in frame *\([0-9]*\).*/\1 \2/')
  if [ "$hits" = "$goals" ]; then verdict "PASS $hits of $goals goals reached"; else verdict "FAIL $hits of $goals goals reached"; fi
  exit $?
fi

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
for round in 1 2 3 4 5 6 7 8; do
  [ "$(left)" -gt 120 ] || { verdict "FAIL no time left in round $round"; exit 1; }
  miter --merge --keep kept.names --names shared.names || { verdict "FAIL pairing: $(tail -1 pair.log)"; exit 1; }
  timeout "$(left)" yosys-abc -c "read_aiger merged.aig; fold; strash; &get; &scorr; &put; print_stats; write_aiger reduced.aig; bmc3 -a -F 40 -T 300" \
    > round$round.log 2>&1
  echo "round $round: $(wc -l < kept.names) flops kept, $(grep "lat =" round$round.log | tail -1 | sed 's/.*\(lat =.*\) lev.*/\1/')" >> result
  found=0
  while read -r output frame; do
    property=$(property merged.ywa "$output")
    if [[ $property == shared_* ]]; then
      grep "^$property " shared.names | cut -d' ' -f2- >> kept.names
      found=1
    else
      # a port or a bank write: confirmed on the whole miter before it counts
      trace "$frame" counterexample
      if grep -q "^fails: " counterexample.txt; then
        cat counterexample.txt >> result
        verdict "FAIL counterexample at $property in step $frame"
        exit 1
      fi
      found=1
    fi
  done < <(grep "was asserted in frame" round$round.log | sed 's/Output *\([0-9]*\) was asserted in frame *\([0-9]*\).*/\1 \2/')
  [ $found = 1 ] && continue

  timeout "$(left)" yosys-abc -c "read_aiger reduced.aig; orpos; print_stats; pdr" > pdr$round.log 2>&1
  if grep -q "Property proved" pdr$round.log; then
    verdict "PASS proved by pdr in round $round, $(wc -l < kept.names) flops kept, $(grep "lat =" pdr$round.log | sed 's/.*\(lat =.*\) lev.*/\1/')"
    exit $?
  elif grep -q "was asserted in frame" pdr$round.log; then
    frame=$(grep "was asserted in frame" pdr$round.log | sed 's/.*frame *\([0-9]*\).*/\1/')
    yosys-abc -c "read_aiger reduced.aig; bmc3 -a -F $((frame + 1))" > deep$round.log 2>&1
    echo "pdr found a failure in step $frame beyond the bounded search" >> result
    while read -r output _; do
      property=$(property merged.ywa "$output")
      [[ $property == shared_* ]] && grep "^$property " shared.names | cut -d' ' -f2- >> kept.names
    done < <(grep "was asserted in frame" deep$round.log | sed 's/Output *\([0-9]*\) was asserted in frame *\([0-9]*\).*/\1 \2/')
  else
    verdict "FAIL undecided in round $round: $(tail -1 pdr$round.log)"
    exit 1
  fi
done
verdict "FAIL undecided after 8 rounds"
