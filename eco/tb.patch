--- a/tb/dittany_vrf_tb.sv
+++ b/tb/dittany_vrf_tb.sv
@@ -244,6 +244,15 @@
   longint status_edges[$];
   bit status_values[$];
 
+  // STATUS.ERROR and the writes to STATUS
+  error_flag_model error_flag = new();
+  longint status_write_edge = -1;
+  bit status_write_clear = 0;
+  bit expect_error_may0 = 0;
+  bit expect_error_may1 = 0;
+  int same_edge_status = 0;
+  int reads_at_set = 0;
+
   // transfers that a reset met at the edge where it acts
   longint dispatch_edge = -1;
   longint store_beat_edge = -1;
@@ -419,6 +428,7 @@
     check_outputs();
     monitor_completion();
     update_counters();
+    update_error();
     check_status_samples();
     drive_dispatch();
     drive_load();
@@ -596,6 +606,15 @@
     pending_history[0] = model.pending.size();
   endfunction
 
+  // STATUS.ERROR at this clk edge
+  function automatic void update_error();
+    bit clear = axi_clk === 1'b1 && status_write_edge == cycle && status_write_clear;
+    bit set = 0;
+    foreach (completed_now[n]) if (completed_now[n] == COUNT_ERROR) set = 1;
+    if (set && read_state == 2 && read_current.address == ADDR_STATUS && read_sample_edge == cycle) reads_at_set++;
+    error_flag.step(rst_low_edges >= 2, clear, axi_rst_low_edges >= 1, set);
+  endfunction
+
   // STATUS.BUSY, judged once the instructions around the sample have ended
   function automatic void check_status_samples();
     while (status_edges.size() > 0 && status_edges[0] + 12 <= cycle) begin
@@ -859,6 +878,10 @@
           ctrl_write_edge = cycle + 2;
           ctrl_write_value = write_current.data[0];
         end
+        if (write_current.address == ADDR_STATUS) begin
+          status_write_edge = cycle + 2;
+          status_write_clear = write_current.data[1];
+        end
       end else if (write_steps > 16 && !in_reset && axi_rst_low_edges == 0)
         fail("write request not taken within 16 axi_clk cycles");
     end else begin
@@ -894,6 +917,7 @@
         read_sample_edge = cycle + 2;
         read_taken_edge = cycle + 2;
         if (read_current.address == ADDR_CTRL && ctrl_write_edge == cycle + 2) same_edge_ctrl++;
+        if (read_current.address == ADDR_STATUS && status_write_edge == cycle + 2) same_edge_status++;
         read_captured = 0;
         read_checked = 0;
       end else if (read_steps > 16 && !in_reset && axi_rst_low_edges == 0)
@@ -916,6 +940,8 @@
     end
     expect_may0 = ctrl_may0;
     expect_may1 = ctrl_may1;
+    expect_error_may0 = error_flag.may0;
+    expect_error_may1 = error_flag.may1;
   endfunction
 
   function automatic void check_read_data();
@@ -939,7 +965,9 @@
       if (s_axi_rdata[31:1] !== '0 || (s_axi_rdata[0] ? !expect_may1 : !expect_may0))
         fail($sformatf("CTRL read %h, expected COUNT_EN %0d", s_axi_rdata, expect_may1));
     end else if (address == ADDR_STATUS) begin
-      if (s_axi_rdata[31:1] !== '0) fail($sformatf("STATUS read %h, bits above 0 set", s_axi_rdata));
+      if (s_axi_rdata[31:2] !== '0) fail($sformatf("STATUS read %h, bits above 1 set", s_axi_rdata));
+      if (s_axi_rdata[1] ? !expect_error_may1 : !expect_error_may0)
+        fail($sformatf("STATUS read %h, expected ERROR %0d", s_axi_rdata, expect_error_may1));
       status_edges.push_back(read_sample_edge);
       status_values.push_back(s_axi_rdata[0]);
     end else if (s_axi_rdata !== 32'd0)
@@ -1705,6 +1733,234 @@
     read_all_registers();
   endtask
 
+  // one refused word of each kind: opcodes 4 to 15, then TMMA and TMMA.T with vd
+  // unaligned, with va in the group and with vb in the group
+  function automatic void refuse_kind(int kind);
+    int group = 4 * core.range(0, 7);
+    int other = (group + 4 * core.range(1, 7)) % 32;
+    bit [3:0] opcode = kind % 2 ? OP_TMMA_T : OP_TMMA;
+    if (kind < 12) core.raw(4'(kind + 4), core.range(0, 31), core.range(0, 31), core.range(0, 31));
+    else case ((kind - 12) / 2)
+      0: core.raw(opcode, group + core.range(1, 3), other, other + 1);
+      1: core.raw(opcode, group, group + core.range(0, 3), other);
+      default: core.raw(opcode, group, other, group + core.range(0, 3));
+    endcase
+  endfunction
+
+  // a refused word aimed offset edges after the edge that takes a write of data to STATUS,
+  // and a read of STATUS read_offset edges after that edge; returns the offset seen
+  task automatic meet_status_write(int offset, int read_offset, bit [31:0] data, output int seen);
+    longint write_at;
+    do @(tick); while (axi_clk !== 1'b1);
+
+    // Queued at the tick of axi_clk edge N, a write is taken at edge N + 6 and a read at
+    // N + 4. A word queued at a tick is taken two edges later.
+    write_at = cycle + 16;
+    fork
+      begin
+        while (cycle < write_at) @(tick);
+        axi_write(ADDR_STATUS, data);
+      end
+      begin
+        while (cycle < write_at + 2 + read_offset) @(tick);
+        axi_read(ADDR_STATUS);
+      end
+      begin
+        while (cycle < write_at + 4 + offset - refused_lag) @(tick);
+        core.refused();
+      end
+    join
+    drain();
+    axi_drain();
+    seen = int'(lives[model.dispatched - 1].ended - status_write_edge);
+    axi_read(ADDR_STATUS);
+    axi_drain();
+  endtask
+
+  // STATUS.ERROR and the new ID
+  task automatic test_status();
+    bit [11:0] others[$] = '{ADDR_ID, ADDR_CTRL, 12'h00C, ADDR_ERROR_COUNT, 12'h408, 12'h808, 12'hC08};
+    bit [31:0] keeping[$] = '{32'h0, 32'hFFFF_FFFD, 32'h1, 32'h8000_0000};
+    int meetings[int];
+    max_cycles = 14000;
+    read_all_registers();
+    load_all(0, 16);
+    drain();
+
+    // legal instructions leave it clear, and every kind of refusal sets it, whatever COUNT_EN
+    for (int enable = 0; enable < 2; enable++) begin
+      axi_write(ADDR_CTRL, 32'(enable));
+      axi_drain();
+      core.load(16);
+      core.store(16);
+      core.tmma(0, 8, 9);
+      core.tmma(4, 10, 10, 1);
+      drain();
+      axi_read(ADDR_STATUS);
+      axi_drain();
+      for (int kind = 0; kind < 18; kind++) begin
+        refuse_kind(kind);
+        drain();
+        axi_read(ADDR_STATUS);
+        axi_read(ADDR_ERROR_COUNT);
+        axi_drain();
+        axi_write(ADDR_STATUS, 32'h2);
+        axi_drain();
+        axi_read(ADDR_STATUS);
+        axi_drain();
+      end
+    end
+
+    // writes without bit 1, and writes of bit 1 to other addresses, leave it set
+    core.refused();
+    drain();
+    foreach (keeping[n]) begin
+      axi_write(ADDR_STATUS, keeping[n], 4'(core.word()));
+      axi_drain();
+      axi_read(ADDR_STATUS);
+      axi_drain();
+    end
+    foreach (others[n]) begin
+      axi_write(others[n], others[n] == ADDR_CTRL ? 32'h3 : 32'h2);
+      axi_drain();
+      axi_read(ADDR_STATUS);
+      axi_read(others[n]);
+      axi_drain();
+    end
+
+    // a one in bit 1 clears it, whatever the strobes and however address and data come
+    for (int n = 0; n < 3; n++) begin
+      if (n > 0) begin
+        core.refused();
+        drain();
+      end
+      axi_write(ADDR_STATUS, n == 1 ? 32'hFFFF_FFFF : 32'h2, n == 0 ? 4'h0 : 4'h1, 2 * n - 2);
+      axi_drain();
+      axi_read(ADDR_STATUS);
+      axi_drain();
+    end
+    axi_write(ADDR_STATUS, 32'hFFFF_FFFF);
+    axi_drain();
+    read_all_registers();
+
+    // BUSY ignores writes, in flight and idle
+    core.tmma(0, 8, 9);
+    wait_cycles(12);
+    axi_write(ADDR_STATUS, 32'hFFFF_FFFF);
+    axi_read(ADDR_STATUS, 2);
+    axi_drain();
+    drain();
+    wait_cycles(8);
+    axi_write(ADDR_STATUS, 32'h1);
+    axi_read(ADDR_STATUS, 2);
+    axi_drain();
+
+    // a write and a read of STATUS together, at several offsets
+    for (int gap = 0; gap < 4; gap++) begin
+      core.refused();
+      drain();
+      axi_write(ADDR_STATUS, 32'h2);
+      axi_read(ADDR_STATUS, gap);
+      axi_drain();
+      axi_read(ADDR_STATUS);
+      axi_drain();
+    end
+    if (same_edge_status == 0) fail("no write and read of STATUS were taken at the same edge");
+
+    // a refused word reported around the edge that takes a clearing write, from either value
+    core.refused();
+    drain();
+    refused_lag = int'(lives[model.dispatched - 1].ended - lives[model.dispatched - 1].taken);
+    for (int start = 0; start < 2; start++)
+      for (int offset = -4; offset <= 4; offset++)
+        for (int read_offset = -2; read_offset <= 2; read_offset += 2) begin
+          int seen;
+          if (start == 0) axi_write(ADDR_STATUS, 32'h2);
+          else core.refused();
+          drain();
+          axi_drain();
+          meet_status_write(offset, read_offset, 32'h2, seen);
+          meetings[seen] = meetings.exists(seen) ? meetings[seen] + 1 : 1;
+        end
+    for (int offset = -1; offset <= 1; offset++) begin
+      int seen;
+      axi_write(ADDR_STATUS, 32'h2);
+      axi_drain();
+      meet_status_write(offset, 0, 32'hFFFF_FFFD, seen);
+    end
+    $display("refused words reported at the edge before, at and after a clearing write: %0d, %0d, %0d",
+             meetings.exists(-1) ? meetings[-1] : 0, meetings.exists(0) ? meetings[0] : 0,
+             meetings.exists(1) ? meetings[1] : 0);
+    $display("reads of STATUS taken at an edge that sets ERROR: %0d", reads_at_set);
+    for (int offset = -1; offset <= 1; offset++)
+      if (!meetings.exists(offset))
+        fail($sformatf("no refused word reported %0d edges from the edge that took a clearing write", offset));
+    if (reads_at_set == 0) fail("no read of STATUS was taken at an edge that set ERROR");
+
+    // rst_n clears it where it acts, with reads of STATUS across that edge
+    for (int delay = 0; delay < 6; delay++) begin
+      core.refused();
+      drain();
+      @(tick);
+      axi_read(ADDR_STATUS);
+      axi_read(ADDR_STATUS);
+      rst_after(delay + 3);
+      axi_drain();
+      axi_read(ADDR_STATUS);
+      axi_drain();
+    end
+
+    // axi_rst_n leaves it set or clear, and a refusal during axi_rst_n sets it
+    core.refused();
+    drain();
+    pulse_axi_rst();
+    axi_read(ADDR_STATUS);
+    axi_drain();
+    axi_write(ADDR_STATUS, 32'h2);
+    axi_drain();
+    pulse_axi_rst();
+    axi_read(ADDR_STATUS);
+    axi_drain();
+    fork
+      pulse_axi_rst(8);
+      begin
+        wait_cycles(4);
+        core.refused();
+        drain();
+      end
+    join
+    axi_read(ADDR_STATUS);
+    axi_drain();
+
+    // a clearing write taken around the edge where axi_rst_n acts
+    for (int delay = 0; delay < 10; delay++) begin
+      core.refused();
+      drain();
+      @(tick);
+      axi_write(ADDR_STATUS, 32'h2, 4'hF, delay % 3 - 1);
+      axi_read(ADDR_STATUS);
+      axi_rst_after(delay);
+      axi_read(ADDR_STATUS);
+      axi_drain();
+    end
+
+    // random traffic and random words written to STATUS, with STATUS polled
+    poll_addresses = '{ADDR_STATUS, ADDR_ERROR_COUNT, ADDR_ID};
+    axi_poll = 1;
+    random_knobs(1);
+    for (int n = 0; n < 80; n++) begin
+      core.random_instruction();
+      if (core.range(0, 2) == 0)
+        axi_write(ADDR_STATUS, core.word(), 4'(core.word()), core.range(-2, 2), core.range(0, 6));
+      while (dispatch_queue.size() > 4 || write_queue.size() > 2) @(tick);
+    end
+    drain();
+    quiet_knobs();
+    axi_poll = 0;
+    axi_drain();
+    read_all_registers();
+  endtask
+
   // an rst_n whose A + 1 is offset edges after the edge at which request is taken
   task automatic sweep_dispatch(int offset, request_t request);
     longint base;
@@ -1983,6 +2239,7 @@
       "reset_sweep": test_reset_sweep();
       "reset_traffic": test_reset_traffic();
       "random": test_random();
+      "status": test_status();
       default: fail($sformatf("unknown test '%s'", test_name));
     endcase
 
--- a/tb/vrf_model.sv
+++ b/tb/vrf_model.sv
@@ -17,7 +17,7 @@
   localparam int COUNT_ERROR = 3;
   localparam int COUNT_STALL = 4;
 
-  localparam bit [31:0] ID_VALUE = 32'h4456_0104;
+  localparam bit [31:0] ID_VALUE = 32'h4456_0204;
 
   // a variable rather than a localparam, so that simulators keep loops over it rolled
   int tile_size = 16;
@@ -246,4 +246,28 @@
     endfunction
   endclass
 
+  // STATUS.ERROR as the set of values it may hold, because a clearing write
+  // taken at the edge where axi_rst_n acts may or may not have cleared it
+  class error_flag_model;
+    bit may0 = 1;
+    bit may1 = 0;
+
+    // one clk edge: a set wins over a clear at the same edge, and rst_n over both
+    function void step(bit reset, bit clear, bit clear_uncertain, bit set);
+      if (reset) begin
+        may0 = 1;
+        may1 = 0;
+        return;
+      end
+      if (clear) begin
+        may0 = 1;
+        if (!clear_uncertain) may1 = 0;
+      end
+      if (set) begin
+        may0 = 0;
+        may1 = 1;
+      end
+    endfunction
+  endclass
+
 endpackage
