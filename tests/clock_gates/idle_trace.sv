`timescale 1ns/1ps

// A trace of the whole design from the n-th close of the shared partition's gate on, for the activity
// of the top's own logic in idle. It writes nothing unless +idle_trace names a file.
module aec_idle_trace (
  input logic clk_en
);

  string path;
  int after;
  int closes = 0;

  initial begin
    if ($value$plusargs("idle_trace=%s", path)) begin
      if (!$value$plusargs("idle_trace_after=%d", after)) after = 1;
      wait (closes >= after);
      $dumpfile(path);
      $dumpvars(0, aec_tb.dut);
    end
  end

  always @(negedge clk_en) closes++;

endmodule

bind aec_top aec_idle_trace u_idle_trace (.clk_en(shared_ctl_clk_en));
