#!/bin/bash
# tools/equiv_rtl.sh TOP FOLDER "GOLDEN SOURCES" "REVISED SOURCES"
# The revised RTL is synthesized and its netlist proved against both references, so that the two RTL versions are
# equal when both proofs pass.
set -euo pipefail
top=$1
root=$(pwd)
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# eqcheck refuses paths through links and inputs in its own folder
work=$(realpath -m "$2")
rm -rf "$work"
mkdir -p "$work/in/golden" "$work/in/revised"

libs=("$lib_dir"/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA,SEQ}_RVT_SS_nldm_2[12]*.lib*)
for side in golden revised; do
  sources=$3
  [ $side = revised ] && sources=$4
  for source in $sources; do cp "$root/$source" "$work/in/$side/"; done
  "$SYNTH" ref --top "$top" $(printf -- '--lib %s ' "${libs[@]}") --findings "$work/in/$side/findings.txt" \
    -o "$work/in/$side/reference.v" "$work"/in/$side/*.sv > "$work/reference_$side.log" 2>&1 \
    || { tail -20 "$work/reference_$side.log"; exit 1; }
done

"$SYNTH" --top "$top" $(printf -- '--lib %s ' "${libs[@]}") --threads "${THREADS:-2}" --same-polarity \
  --stages "$work/in/stages" -o "$work/in/netlist.v" "$work"/in/revised/*.sv > "$work/synth.log" 2>&1 \
  || { tail -20 "$work/synth.log"; exit 1; }

quoted_libs=$(printf "'%s', " "${libs[@]}")
cd "$work"
status=0
for side in golden revised; do
  cat > "job_$side.yaml" <<JOB
input_paths:
  - ['in/$side/reference.v', 'in/$side/reference.v.boxes']
  - ['in/netlist.v', 'in/$side/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted_libs%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
hints: ['in/stages']
threads: ${THREADS:-2}
budget_wall_s: 600
report_json: 'report_$side.json'
log_file: 'eqcheck_$side.log'
JOB
  side_status=0
  "$EQUIV" --config "job_$side.yaml" > "run_$side.log" 2>&1 || side_status=$?
  # exit 1 is a difference found, and any other exit but 0 is no answer
  case $side_status in
    0) result=equal ;;
    1) result="unequal, first at $(grep -m1 -o 'Found difference for PO: [^ ]*' "run_$side.log" | cut -d' ' -f5)" ;;
    *) result="no answer (exit $side_status)" ;;
  esac
  echo "equivalence of the revised netlist with the $side RTL: $result"
  [ $side_status = 0 ] || status=1
done
exit $status
