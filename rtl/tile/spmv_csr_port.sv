module spmv_csr_port (
  input  logic        clk,
  input  logic        reset,
  input  logic        reset_early,

  input  logic        csr_req,
  output logic        csr_ack,
  input  logic        csr_write,
  input  logic [5:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic [31:0] csr_rdata,

  output logic        request,
  output logic        access_write,
  output logic [5:0]  access_address,
  output logic [31:0] access_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  logic request_in;
  logic acknowledge_sync;
  logic acknowledge_out;

  spmv_sync u_acknowledge_sync (
    .clk(clk),
    .async_in(acknowledge),
    .sync_out(acknowledge_sync)
  );

  // handshake: a new request waits until the core side has dropped its
  // acknowledge, which after a management reset may still be high
  always_ff @(posedge clk) begin
    if (reset) begin
      request_in <= 1'b0;
      request <= 1'b0;
      acknowledge_out <= 1'b0;
    end else begin
      request_in <= csr_req & !reset_early;
      request <= request ? request_in | !acknowledge_out : request_in & !acknowledge_sync & !acknowledge_out;
      acknowledge_out <= request ? acknowledge_sync : acknowledge_out & acknowledge_sync;
    end
  end

  // Boundary registers, taken on the edge that samples csr_req and held until
  // the request has ended. A master may change its pins as mgmt_rst_n falls,
  // so neither the request nor its words are taken once reset_early is up;
  // reset itself comes two edges later.
  always_ff @(posedge clk) begin
    if (!request && !request_in && !reset_early) begin
      access_write <= csr_write;
      access_address <= csr_addr;
      access_data <= csr_wdata;
    end
    if (request & acknowledge_sync & !acknowledge_out) begin
      csr_rdata <= read_data;
    end
  end

  // the reset drops the acknowledge one edge ahead of its register
  assign csr_ack = acknowledge_out & !reset;

endmodule
