#!/bin/bash
# tools/mutant_equiv.sh MUTANTS WORK NUMBER
# The sign-off's mutated model with no mutant on against the same model with mutant NUMBER on, register by
# register, with the banks and clock gates as library cells and scan_en held at 0.
set -euo pipefail
mutants=$1
number=$3
work=$(realpath -m "$2")
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# eqcheck refuses inputs in its own folder, so they go one folder below
rm -rf "$work"
mkdir -p "$work/golden" "$work/revised"
strip_select() {
  sed '/^module signoff_select/,/^endmodule/d' "$mutants/mutated.v" |
    perl -0pe 's/signoff_select \S+ \(\s*\.on\((\S+?)\)\s*\);/assign $1 = '"$1"';/'
}
strip_select "150'd0" > "$work/golden/model.v"
strip_select "150'd1 << $number" > "$work/revised/model.v"

# The model is a print of Yosys, which the golden side reads with coarse_cells: print.
cat > "$work/job.yaml" <<JOB
input_paths: ['golden/model.v', 'revised/model.v']
verilog_design1_top: 'dittany_vrf_r64'
verilog_design2_top: 'dittany_vrf_r64'
liberty_files: ['$lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib', '$lib_dir/fakeregfile_128x64.lib']
coarse_cells: print
fine_cells: both
mode: strict
clock: ['clk', 'axi_clk']
control_rule: off
constants: {scan_en: 0}
threads: 1
budget_wall_s: 900
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -15 run.log
echo "mutant $number: eqcheck ended with $status (0 equivalent, 1 not equivalent, 2 no answer)"
