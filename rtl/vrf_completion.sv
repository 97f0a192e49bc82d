module vrf_completion (
  input  logic            clk,
  input  logic            reset,
  input  logic            reset_request,
  input  logic [1:0]      tmma_finish,
  input  logic [1:0][7:0] tmma_tag,
  input  logic            load_finish,
  input  logic [7:0]      load_tag,
  input  logic            store_finish,
  input  logic [7:0]      store_tag,
  input  logic            refused_issue,
  input  logic [7:0]      refused_tag,
  output logic            cmpl_valid,
  output logic [7:0]      cmpl_tag,
  output logic            cmpl_error,
  output logic            report_shown,
  output logic [1:0]      report_kind,
  output logic [2:0]      used,
  output logic            pending
);

  localparam int SOURCES = 5;
  localparam int ENTRIES = 5;
  localparam logic [1:0] KIND_TMMA = 2'd0;
  localparam logic [1:0] KIND_LOAD = 2'd1;
  localparam logic [1:0] KIND_STORE = 2'd2;
  localparam logic [1:0] KIND_REFUSED = 2'd3;
  localparam int STORE_SOURCE = 3;

  logic [SOURCES-1:0]             finishing;
  logic [SOURCES-1:0][7:0]        finishing_tag;
  logic [SOURCES-1:0][1:0]        source_kind;
  logic [SOURCES-1:0]             finished_q;
  logic [SOURCES-1:0][7:0]        finished_tag_q;
  logic [ENTRIES-1:0][9:0]        entry_q;
  logic [ENTRIES-1:0][9:0]        entry_d;
  logic [2:0]                     count_q;
  logic [2:0]                     count_d;
  logic [2:0]                     finished_count;
  logic                           report;

  // finish registers, in the fixed order of entry
  assign finishing = {refused_issue, store_finish, load_finish, tmma_finish};
  assign finishing_tag = {refused_tag, store_tag, load_tag, tmma_tag};
  assign source_kind = {KIND_REFUSED, KIND_STORE, KIND_LOAD, KIND_TMMA, KIND_TMMA};

  always_ff @(posedge clk) begin
    if (reset) begin
      finished_q <= '0;
    end else begin
      finished_q <= finishing;
    end
  end

  // The store's tag is fixed while its store is busy, so its register loads it at every edge, and the
  // store's finish, which lsu_st_ready decides, enables no register here.
  for (genvar source = 0; source < SOURCES; source++) begin : g_finished
    always_ff @(posedge clk) begin
      if (finishing[source] || source == STORE_SOURCE) begin
        finished_tag_q[source] <= finishing_tag[source];
      end
    end
  end

  // queue, oldest at entry 0, one entry leaving a cycle
  assign report = count_q != 3'd0;
  assign report_kind = entry_q[0][9:8];

  always_comb begin
    entry_d = entry_q;
    count_d = count_q;
    if (report) begin
      for (int i = 0; i < ENTRIES - 1; i++) begin
        entry_d[i] = entry_q[i + 1];
      end
      count_d = count_q - 3'd1;
    end
    for (int source = 0; source < SOURCES; source++) begin
      if (finished_q[source]) begin
        entry_d[count_d] = {source_kind[source], finished_tag_q[source]};
        count_d = count_d + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    entry_q <= entry_d;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count_q <= 3'd0;
    end else begin
      count_q <= count_d;
    end
  end

  always_comb begin
    finished_count = 3'd0;
    for (int source = 0; source < SOURCES; source++) begin
      finished_count = finished_count + {2'b00, finished_q[source]};
    end
  end

  assign used = count_q + finished_count;
  assign pending = report || finished_q != '0;

  // completion port register
  // A completion leaves the queue at the edge that first samples rst_n low but is not shown, so
  // the counters and STATUS.ERROR take the shown report and not the queue's.
  assign report_shown = report && !reset_request;

  always_ff @(posedge clk) begin
    if (reset) begin
      cmpl_valid <= 1'b0;
      cmpl_tag <= 8'd0;
      cmpl_error <= 1'b0;
    end else begin
      cmpl_valid <= report_shown;
      cmpl_error <= report_shown && entry_q[0][9:8] == KIND_REFUSED;
      if (report_shown) begin
        cmpl_tag <= entry_q[0][7:0];
      end
    end
  end

  // Each check starts a clock after its attempt, so that it is disabled by the reset
  // register before it can judge a random power-up state.
  queue_bound: assert property (
    @(posedge clk) disable iff (reset)
    1'b1 |=> count_d <= 3'(ENTRIES) && {1'b0, count_q} + {1'b0, finished_count} <= 4'(ENTRIES)
  );

endmodule
