#!/bin/bash
# mutant_proofs.sh MUTANTS WORK TABLE SECONDS
# The survivors and controls come from the draw's report in MUTANTS, each with the start that TABLE gives for
# its description. Each proof must pass, each control must fail with a counterexample at a port, and the reach
# goals must be met from each start that a proof uses.
set -uo pipefail
mutants=$1
work=$2
table=$3
seconds=$4
jobs=${MUTANT_JOBS:-3}

rm -rf "$work"
mkdir -p "$work"
python3 scripts/mutant_draw.py "$mutants" "$table" > "$work/draw" 2> "$work/draw.log" || {
  cat "$work/draw.log"; echo "mutant_proofs FAIL the draw does not match $table"; exit 1; }
numbers=$(cut -d' ' -f2 "$work/draw" | sort -nu)
python3 scripts/mutant_model.py "$mutants" "$work/model.v" --describe $numbers > "$work/model.log" 2>&1 || {
  cat "$work/model.log"; echo "mutant_proofs FAIL the proof model could not be written"; exit 1; }
cat "$work/model.log"

starts=$(awk '$1 == "proof" { print $3 }' "$work/draw" | sort -u)
{
  cat "$work/draw"
  for start in $starts; do echo "reach 150 $start"; done
} > "$work/tasks"

# at most $jobs runs at a time, each on one thread
while read -r kind number start; do
  task=prove
  [ "$kind" = reach ] && task=reach
  echo "bash scripts/mutant_proof.sh $work/model.v $work/${kind}_${number}_start$start $number $start $task $seconds > $work/${kind}_${number}_start$start.log 2>&1"
done < "$work/tasks" | xargs -P "$jobs" -I{} sh -c "{}"

status=PASS
parts=()
while read -r kind number start; do
  result=$(tail -1 "$work/${kind}_${number}_start$start/result" 2>/dev/null)
  result=${result:-no result}
  outcome=${result%% *}
  case $kind in
    proof) [[ $result == PASS* ]] || status=FAIL ;;
    control)
      outcome=refused
      [[ $result == "FAIL counterexample at "* ]] || { status=FAIL; outcome="not refused"; } ;;
    reach) [[ $result == PASS* ]] || status=FAIL ;;
  esac
  echo "$kind $number from start $start: $result"
  parts+=("$kind $number from start $start: $outcome")
done < "$work/tasks"
echo "mutant_proofs $status $(IFS=,; echo "${parts[*]}" | sed 's/,/, /g')"
[ $status = PASS ]
