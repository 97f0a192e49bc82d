#!/bin/bash
# tools/store_port_equiv.sh WORK
# Release 1.7's store engine behind the spine's store gate, as the reference of synthesis, against the netlist
# of the new one behind the same gate, with free registers from a reset of one cycle.
set -euo pipefail
root=$(pwd)
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=("$lib_dir"/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA,SEQ}_RVT_SS_nldm_2[12]*.lib*)

# eqcheck refuses paths through links and inputs in its own folder
work=$(realpath -m "$1")
rm -rf "$work"
mkdir -p "$work/in/golden" "$work/in/revised"

wrapper() {
  cat <<WRAPPER
module store_port_top (
  input  logic              clk,
  input  logic              clock_enable,
  input  logic              reset,
  input  logic              reset_request,
  input  logic              start,
  input  logic [4:0]        vs,
  input  logic [3:0]        lane_read_free,
  input  logic [3:0][127:0] spine_in,
  input  logic              lsu_st_ready,
  output logic              lsu_st_valid,
  output logic [255:0]      lsu_st_data,
  output logic              read,
  output logic [1:0]        read_lane,
  output logic [3:0]        read_banks,
  output logic [5:0]        read_addr,
  output logic [1:0]        read_rot,
  output logic              read_sel,
  output logic              read_done,
  output logic              finish
);
  logic store_clk;
  vrf_clock_gate u_store_gate (.clk(clk), .enable(clock_enable), .test_enable(1'b0), .gated_clk(store_clk));
  $1 u_store (.clk(store_clk), $2 .reset(reset), .reset_request(reset_request), .start(start), .vs(vs),
    .lane_read_free(lane_read_free), .spine_in(spine_in), .lsu_st_ready(lsu_st_ready), .lsu_st_valid(lsu_st_valid),
    .lsu_st_data(lsu_st_data), .read(read), .read_lane(read_lane), .read_banks(read_banks), .read_addr(read_addr),
    .read_rot(read_rot), .read_sel(read_sel), .read_done(read_done), .finish(finish));
endmodule
WRAPPER
}
wrapper vrf_store_engine_1_7 ".free_clk(clk), .clock_enable(clock_enable), .scan_en(1'b0)," > "$work/in/golden/store_port_top.sv"
cp "$root/tests/store_port_proof/vrf_store_engine_1_7.sv" "$work/in/golden/"
wrapper vrf_store_engine "" > "$work/in/revised/store_port_top.sv"
cp "$root/rtl/vrf_store_engine.sv" "$work/in/revised/"

cp "$root/rtl/vrf_clock_gate.sv" "$work/in/golden/"
cp "$root/rtl/vrf_clock_gate.sv" "$work/in/revised/"
"$SYNTH" ref --top store_port_top $(printf -- '--lib %s ' "${libs[@]}") --ignore-assertions \
  --findings "$work/in/golden/findings.txt" -o "$work/in/golden/reference.v" "$work"/in/golden/*.sv \
  > "$work/reference.log" 2>&1 || { tail -20 "$work/reference.log"; exit 1; }
"$SYNTH" --top store_port_top $(printf -- '--lib %s ' "${libs[@]}") --threads 2 --same-polarity \
  -o "$work/in/netlist.v" "$work"/in/revised/*.sv > "$work/synth.log" 2>&1 || { tail -20 "$work/synth.log"; exit 1; }

quoted_libs=$(printf "'%s', " "${libs[@]}")
cd "$work"
cat > job.yaml <<JOB
input_paths:
  - ['in/golden/reference.v', 'in/golden/reference.v.boxes']
  - ['in/netlist.v', 'in/golden/reference.v.boxes']
verilog_design1_top: 'store_port_top'
verilog_design2_top: 'store_port_top'
liberty_files: [${quoted_libs%, }]
registers: free
mode: reset
reset: {reset: 1}
reset_cycles: 1
coarse_cells: true
clock: ['clk']
threads: 2
budget_wall_s: 900
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
status=0
"$EQUIV" --config job.yaml > run.log 2>&1 || status=$?
tail -25 run.log
echo "store port: eqcheck ended with $status (0 equivalent, 1 not equivalent, 2 no answer)"
