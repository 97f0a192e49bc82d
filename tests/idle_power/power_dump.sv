`timescale 1ns/1ps

module power_dump;

  string file;

  initial begin
    if (!$value$plusargs("dump=%s", file)) begin
      $display("power_dump: no +dump= file given");
      $error("no dump file");
    end else begin
      $dumpfile(file);
      $dumpvars(0, dittany_vrf_tb.dut);
    end
  end

endmodule
