#!/bin/bash
# tools/equiv.sh LEVEL NETLIST SOURCES..
# EQUIV_CLOCKS, EQUIV_MACRO_LIBS and EQUIV_BLACKBOXES name the level's clocks, the views of its hardened
# blocks and the modules that those views stand for.
set -euo pipefail
level=$1
netlist=$2
shift 2
root=$(pwd)
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
clocks=${EQUIV_CLOCKS:-clk}

# eqcheck refuses paths through links and inputs in its own folder
work=$(realpath build)/$level/equiv
rm -rf "$work"
mkdir -p "$work/golden" "$work/revised"

libs=()
for corner_lib in "$lib_dir"/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA,SEQ}_{RVT,LVT,SLVT}_SS_nldm_2[12]*.lib*; do
  libs+=("$corner_lib")
done
# banks of both blocks
libs+=("$lib_dir/fakeregfile_64x64.lib" "$lib_dir/fakeregfile_128x64.lib")
for macro_lib in ${EQUIV_MACRO_LIBS:-}; do
  libs+=("$root/$macro_lib")
done
boxes=()
for box in ${EQUIV_BLACKBOXES:-}; do
  boxes+=(--blackbox "$box")
done

# scan outputs are compared in the shift mode only
"$SYNTH" ref --top "$level" $(printf -- '--lib %s ' "${libs[@]}") "${boxes[@]}" --remove-port scan_out \
  --findings "$work/golden/findings.txt" -o "$work/golden/reference.v" "${@/#/$root/}" \
  > "$work/reference.log" 2>&1 || { tail -20 "$work/reference.log"; exit 1; }
python3 tools/strip_ports.py scan_out < "$netlist" > "$work/revised/netlist.v"
cp -r "build/$level/hints" "$work/golden/hints"

# With two clocks the guard against glitches and crossings is off, so those are left unchecked.
control_rule=on
if [ "$(wc -w <<< "$clocks")" -gt 1 ]; then
  control_rule=off
fi
quoted_libs=$(printf "'%s', " "${libs[@]}")
quoted_clocks=$(printf "'%s', " $clocks)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['golden/reference.v', 'golden/reference.v.boxes']
  - ['revised/netlist.v', 'golden/reference.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${quoted_libs%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${quoted_clocks%, }]
control_rule: $control_rule
constants: {scan_en: 0}
clock_gates: as_enables
hints: ['golden/hints']
threads: ${THREADS:-8}
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
status=0
"$EQUIV" --config job.yaml > run.log 2>&1 || status=$?
tail -15 run.log
if [ $status -ne 0 ]; then
  echo "equivalence of $level: eqcheck ended with $status (0 is the only pass)"
  exit 1
fi
