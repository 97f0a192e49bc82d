`timescale 1ns/1ps

// clock gate off while idle
// the enable is sampled at the falling edge, where the gate's latch opens; a bank port gate sits
// behind its lane's gate, so its clock must not run at all while idle and it is not counted
module vrf_gate_check (
  input logic clock,
  input logic enable
);
  import vrf_bench_pkg::*;

  string path;
  bit port_gate = 0;

  initial begin
    path = $sformatf("%m");
    for (int i = 0; i + 6 <= path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_bank") port_gate = 1;
    end
    if (!port_gate) gates_bound++;
  end

  always @(negedge clock) begin
    if (gates_idle && !port_gate) begin
      gate_samples++;
      idle_gate_off: assert (enable === 1'b0)
        else $error("clock gate enable at %b in the idle window", enable);
    end
  end

  always @(posedge clock) begin
    if (gates_idle && port_gate) begin
      idle_port_clock_off: assert (0)
        else $error("bank port gate clocked in the idle window");
    end
  end

endmodule

// up-link register loads
// only lane ports are used, so that the check also runs on a lane netlist, and the lane's
// edges are taken from clk_en and scan_en because the gated clock has no name there
module vrf_up_link_check (
  input logic         clk,
  input logic         clk_en,
  input logic         scan_en,
  input logic         rst_n,
  input logic [3:0]   ctl_rd_en,
  input logic [1:0]   ctl_rd_dest,
  input logic [127:0] up_data
);
  import vrf_bench_pkg::*;

  bit lane_edge = 0;
  bit read_offered = 0;
  bit [1:0] reads_registered = '0;
  int edges_after_reset = -1;
  logic [127:0] held;

  initial lanes_bound++;

  always @(negedge clk) begin
    if (edges_after_reset >= 3)
      up_link_hold: assert (up_data === held || lane_edge && reads_registered[1])
        else $error("up_data changed with no up-link read registered two lane edges before");
    if (lane_edge) begin
      reads_registered = {reads_registered[0], read_offered};
      if (edges_after_reset >= 0 && edges_after_reset < 3) edges_after_reset++;
    end

    // a reset clears the lane's read routing before the checks start
    if (rst_n === 1'b0 && edges_after_reset < 0) edges_after_reset = 0;
    held = up_data;
    read_offered = (ctl_rd_en != 4'b0000 && ctl_rd_dest == 2'd3) === 1'b1;
    lane_edge = clk_en === 1'b1 || scan_en === 1'b1;
  end

endmodule

// multiply-accumulate steps
// accumulate_enable is the lane's product valid flag
module vrf_step_check (
  input logic        clk,
  input logic        product_enable,
  input logic        accumulate_enable,
  input logic [31:0] accumulator
);
  import vrf_bench_pkg::*;

  bit started = 0;
  logic product_before;
  logic accumulate_before;
  logic [31:0] held;

  initial cells_bound++;

  always @(negedge clk) begin
    if (started) begin
      product_valid_in_step: assert (accumulate_enable !== 1'b1 || product_before === 1'b1)
        else $error("product valid flag high with no product at the edge before");
      accumulator_hold: assert (accumulator === held || accumulate_before === 1'b1)
        else $error("accumulator changed from %h to %h with no accumulate step", held, accumulator);
    end
    started = 1;
    product_before = product_enable;
    accumulate_before = accumulate_enable;
    held = accumulator;
  end

endmodule

// binds
// a bind reaches no module that the simulation model has flattened, which in the mutant runs
// is every module below the level's top, and a netlist has no vrf_mac
bind ICGx2_ASAP7_75t_R vrf_gate_check u_idle_check (
  .clock  (CLK),
  .enable (ENA)
);

bind vrf_lane vrf_up_link_check u_up_link_check (
  .clk         (clk),
  .clk_en      (clk_en),
  .scan_en     (scan_en),
  .rst_n       (rst_n),
  .ctl_rd_en   (ctl_rd_en),
  .ctl_rd_dest (ctl_rd_dest),
  .up_data     (up_data)
);

bind vrf_mac vrf_step_check u_step_check (
  .clk               (clk),
  .product_enable    (product_enable),
  .accumulate_enable (accumulate_enable),
  .accumulator       (accumulator)
);
