module spmv_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic reset,
  output logic reset_early
);

  // test mode holds the asynchronous clear off, so capture is scan controlled
  logic clear_n;
  logic stage1;
  logic stage2;
  logic retime1;
  logic retime2;

  assign clear_n = rst_n | scan_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // two plain flops so that every register enters reset on a timed edge
  always_ff @(posedge clk) begin
    retime1 <= stage2;
    retime2 <= retime1;
  end

  assign reset = ~retime2;

  // asserted as rst_n falls, for logic that must stop sampling before reset
  assign reset_early = ~stage2;

endmodule
