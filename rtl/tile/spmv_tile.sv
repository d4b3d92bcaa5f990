module spmv_tile
  import spmv_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         mgmt_clk,
  input  logic         mgmt_rst_n,

  input  logic         fab_in_valid,
  output logic         fab_in_ready,
  input  logic [511:0] fab_in_data,

  output logic         fab_out_valid,
  input  logic         fab_out_ready,
  output logic [255:0] fab_out_data,

  input  logic         csr_req,
  output logic         csr_ack,
  input  logic         csr_write,
  input  logic [5:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic [31:0]  csr_rdata,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  logic                             core_reset;
  logic                             mgmt_reset;
  logic                             mgmt_reset_early;

  logic [3:0]                       grp_valid;
  logic [3:0][GROUP_BITS-1:0]       grp_data;
  logic [3:0]                       grp_credit;
  logic                             xload_sent;

  logic [3:0]                       res_valid;
  logic [3:0][RESULT_BITS-1:0]      res_data;
  logic [3:0]                       res_credit;
  logic [3:0]                       head_valid;
  logic [3:0][RESULT_BITS-1:0]      head;
  logic [3:0][ROW_BITS-1:0]         head_row;
  logic [3:0]                       head_first;
  logic [3:0]                       head_last;
  logic [3:0]                       pop;

  logic [3:0]                       inject_valid;
  logic [3:0]                       inject_attempts;
  logic [3:0]                       replays;
  logic [3:0]                       conflicts;
  logic [3:0]                       inject_pending;

  logic [3:0]                       lane_reset_n;
  logic [3:0]                       lane_grp_valid;
  logic [3:0][GROUP_BITS-1:0]       lane_grp_data;
  logic [3:0]                       lane_grp_credit;
  logic [3:0]                       lane_res_valid;
  logic [3:0][RESULT_BITS-1:0]      lane_res_data;
  logic [3:0]                       lane_res_credit;
  logic [3:0]                       lane_inject_valid;
  logic [3:0][3:0]                  lane_inject_attempts;
  logic [3:0]                       lane_replay;
  logic [3:0]                       lane_conflict;
  logic [3:0]                       lane_inject_pending;
  logic [3:0][7:0]                  lane_scan_out;

  logic [1:0]                       final_issued;
  logic [1:0]                       final_room;
  logic [1:0]                       finished_valid;
  logic [1:0][QUEUE_ENTRY_BITS-1:0] finished;
  logic [1:0]                       inject;

  logic [7:0]                       bank_enable;
  logic [7:0]                       bank_write;
  logic [7:0][7:0]                  bank_address;
  logic [1:0][ACC_WORD_BITS-1:0]    bank_write_data;
  logic [7:0][ACC_WORD_BITS-1:0]    bank_read_data;

  logic [2:0]                       rows_sent;
  logic [2:0]                       acc_errors_sent;
  logic [2:0]                       uncorrectable_sent;

  logic                             request;
  logic                             access_write;
  logic [5:0]                       access_address;
  logic [31:0]                      access_data;
  logic                             acknowledge;
  logic [31:0]                      read_data;

  // resets
  spmv_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .reset(core_reset),
    .reset_early()
  );

  spmv_reset_sync u_mgmt_reset (
    .clk(mgmt_clk),
    .rst_n(mgmt_rst_n),
    .scan_mode(scan_mode),
    .reset(mgmt_reset),
    .reset_early(mgmt_reset_early)
  );

  // fabric input
  spmv_dealer u_dealer (
    .clk(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .fab_in_valid(fab_in_valid),
    .fab_in_ready(fab_in_ready),
    .fab_in_data(fab_in_data),
    .grp_valid(grp_valid),
    .grp_data(grp_data),
    .grp_credit(grp_credit),
    .xload_sent(xload_sent)
  );

  // partition 0
  spmv_spine u_spine0 (
    .clk(core_clk),
    .tile_reset_n(!core_reset),
    .tile_grp_valid(grp_valid[0]),
    .tile_grp_data(grp_data[0]),
    .tile_res_credit(res_credit[0]),
    .tile_inject_valid(inject_valid[0]),
    .tile_inject_attempts(inject_attempts),
    .lane_reset_n(lane_reset_n[0]),
    .lane_grp_valid(lane_grp_valid[0]),
    .lane_grp_data(lane_grp_data[0]),
    .lane_res_credit(lane_res_credit[0]),
    .lane_inject_valid(lane_inject_valid[0]),
    .lane_inject_attempts(lane_inject_attempts[0]),
    .lane_grp_credit(lane_grp_credit[0]),
    .lane_res_valid(lane_res_valid[0]),
    .lane_res_data(lane_res_data[0]),
    .lane_replay(lane_replay[0]),
    .lane_conflict(lane_conflict[0]),
    .lane_inject_pending(lane_inject_pending[0]),
    .tile_grp_credit(grp_credit[0]),
    .tile_res_valid(res_valid[0]),
    .tile_res_data(res_data[0]),
    .tile_replay(replays[0]),
    .tile_conflict(conflicts[0]),
    .tile_inject_pending(inject_pending[0])
  );

  spmv_lane u_lane0 (
    .core_clk(core_clk),
    .core_rst_n(lane_reset_n[0]),
    .grp_valid(lane_grp_valid[0]),
    .grp_data(lane_grp_data[0]),
    .grp_credit(lane_grp_credit[0]),
    .res_valid(lane_res_valid[0]),
    .res_data(lane_res_data[0]),
    .res_credit(lane_res_credit[0]),
    .ctl_inject_valid(lane_inject_valid[0]),
    .ctl_inject_attempts(lane_inject_attempts[0]),
    .sts_row_done(),
    .sts_replay(lane_replay[0]),
    .sts_conflict(lane_conflict[0]),
    .sts_inject_pending(lane_inject_pending[0]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[7:0]),
    .scan_out(lane_scan_out[0])
  );

  spmv_result_buffer u_result_buffer0 (
    .clk(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .write(res_valid[0]),
    .write_data(res_data[0]),
    .head_valid(head_valid[0]),
    .head(head[0]),
    .head_row(head_row[0]),
    .head_first(head_first[0]),
    .head_last(head_last[0]),
    .pop(pop[0]),
    .credit(res_credit[0])
  );

  // partition 1
  spmv_spine u_spine1 (
    .clk(core_clk),
    .tile_reset_n(!core_reset),
    .tile_grp_valid(grp_valid[1]),
    .tile_grp_data(grp_data[1]),
    .tile_res_credit(res_credit[1]),
    .tile_inject_valid(inject_valid[1]),
    .tile_inject_attempts(inject_attempts),
    .lane_reset_n(lane_reset_n[1]),
    .lane_grp_valid(lane_grp_valid[1]),
    .lane_grp_data(lane_grp_data[1]),
    .lane_res_credit(lane_res_credit[1]),
    .lane_inject_valid(lane_inject_valid[1]),
    .lane_inject_attempts(lane_inject_attempts[1]),
    .lane_grp_credit(lane_grp_credit[1]),
    .lane_res_valid(lane_res_valid[1]),
    .lane_res_data(lane_res_data[1]),
    .lane_replay(lane_replay[1]),
    .lane_conflict(lane_conflict[1]),
    .lane_inject_pending(lane_inject_pending[1]),
    .tile_grp_credit(grp_credit[1]),
    .tile_res_valid(res_valid[1]),
    .tile_res_data(res_data[1]),
    .tile_replay(replays[1]),
    .tile_conflict(conflicts[1]),
    .tile_inject_pending(inject_pending[1])
  );

  spmv_lane u_lane1 (
    .core_clk(core_clk),
    .core_rst_n(lane_reset_n[1]),
    .grp_valid(lane_grp_valid[1]),
    .grp_data(lane_grp_data[1]),
    .grp_credit(lane_grp_credit[1]),
    .res_valid(lane_res_valid[1]),
    .res_data(lane_res_data[1]),
    .res_credit(lane_res_credit[1]),
    .ctl_inject_valid(lane_inject_valid[1]),
    .ctl_inject_attempts(lane_inject_attempts[1]),
    .sts_row_done(),
    .sts_replay(lane_replay[1]),
    .sts_conflict(lane_conflict[1]),
    .sts_inject_pending(lane_inject_pending[1]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(lane_scan_out[0]),
    .scan_out(lane_scan_out[1])
  );

  spmv_result_buffer u_result_buffer1 (
    .clk(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .write(res_valid[1]),
    .write_data(res_data[1]),
    .head_valid(head_valid[1]),
    .head(head[1]),
    .head_row(head_row[1]),
    .head_first(head_first[1]),
    .head_last(head_last[1]),
    .pop(pop[1]),
    .credit(res_credit[1])
  );

  // partition 2
  spmv_spine u_spine2 (
    .clk(core_clk),
    .tile_reset_n(!core_reset),
    .tile_grp_valid(grp_valid[2]),
    .tile_grp_data(grp_data[2]),
    .tile_res_credit(res_credit[2]),
    .tile_inject_valid(inject_valid[2]),
    .tile_inject_attempts(inject_attempts),
    .lane_reset_n(lane_reset_n[2]),
    .lane_grp_valid(lane_grp_valid[2]),
    .lane_grp_data(lane_grp_data[2]),
    .lane_res_credit(lane_res_credit[2]),
    .lane_inject_valid(lane_inject_valid[2]),
    .lane_inject_attempts(lane_inject_attempts[2]),
    .lane_grp_credit(lane_grp_credit[2]),
    .lane_res_valid(lane_res_valid[2]),
    .lane_res_data(lane_res_data[2]),
    .lane_replay(lane_replay[2]),
    .lane_conflict(lane_conflict[2]),
    .lane_inject_pending(lane_inject_pending[2]),
    .tile_grp_credit(grp_credit[2]),
    .tile_res_valid(res_valid[2]),
    .tile_res_data(res_data[2]),
    .tile_replay(replays[2]),
    .tile_conflict(conflicts[2]),
    .tile_inject_pending(inject_pending[2])
  );

  spmv_lane u_lane2 (
    .core_clk(core_clk),
    .core_rst_n(lane_reset_n[2]),
    .grp_valid(lane_grp_valid[2]),
    .grp_data(lane_grp_data[2]),
    .grp_credit(lane_grp_credit[2]),
    .res_valid(lane_res_valid[2]),
    .res_data(lane_res_data[2]),
    .res_credit(lane_res_credit[2]),
    .ctl_inject_valid(lane_inject_valid[2]),
    .ctl_inject_attempts(lane_inject_attempts[2]),
    .sts_row_done(),
    .sts_replay(lane_replay[2]),
    .sts_conflict(lane_conflict[2]),
    .sts_inject_pending(lane_inject_pending[2]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(lane_scan_out[1]),
    .scan_out(lane_scan_out[2])
  );

  spmv_result_buffer u_result_buffer2 (
    .clk(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .write(res_valid[2]),
    .write_data(res_data[2]),
    .head_valid(head_valid[2]),
    .head(head[2]),
    .head_row(head_row[2]),
    .head_first(head_first[2]),
    .head_last(head_last[2]),
    .pop(pop[2]),
    .credit(res_credit[2])
  );

  // partition 3
  spmv_spine u_spine3 (
    .clk(core_clk),
    .tile_reset_n(!core_reset),
    .tile_grp_valid(grp_valid[3]),
    .tile_grp_data(grp_data[3]),
    .tile_res_credit(res_credit[3]),
    .tile_inject_valid(inject_valid[3]),
    .tile_inject_attempts(inject_attempts),
    .lane_reset_n(lane_reset_n[3]),
    .lane_grp_valid(lane_grp_valid[3]),
    .lane_grp_data(lane_grp_data[3]),
    .lane_res_credit(lane_res_credit[3]),
    .lane_inject_valid(lane_inject_valid[3]),
    .lane_inject_attempts(lane_inject_attempts[3]),
    .lane_grp_credit(lane_grp_credit[3]),
    .lane_res_valid(lane_res_valid[3]),
    .lane_res_data(lane_res_data[3]),
    .lane_replay(lane_replay[3]),
    .lane_conflict(lane_conflict[3]),
    .lane_inject_pending(lane_inject_pending[3]),
    .tile_grp_credit(grp_credit[3]),
    .tile_res_valid(res_valid[3]),
    .tile_res_data(res_data[3]),
    .tile_replay(replays[3]),
    .tile_conflict(conflicts[3]),
    .tile_inject_pending(inject_pending[3])
  );

  spmv_lane u_lane3 (
    .core_clk(core_clk),
    .core_rst_n(lane_reset_n[3]),
    .grp_valid(lane_grp_valid[3]),
    .grp_data(lane_grp_data[3]),
    .grp_credit(lane_grp_credit[3]),
    .res_valid(lane_res_valid[3]),
    .res_data(lane_res_data[3]),
    .res_credit(lane_res_credit[3]),
    .ctl_inject_valid(lane_inject_valid[3]),
    .ctl_inject_attempts(lane_inject_attempts[3]),
    .sts_row_done(),
    .sts_replay(lane_replay[3]),
    .sts_conflict(lane_conflict[3]),
    .sts_inject_pending(lane_inject_pending[3]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(lane_scan_out[2]),
    .scan_out(lane_scan_out[3])
  );

  spmv_result_buffer u_result_buffer3 (
    .clk(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .write(res_valid[3]),
    .write_data(res_data[3]),
    .head_valid(head_valid[3]),
    .head(head[3]),
    .head_row(head_row[3]),
    .head_first(head_first[3]),
    .head_last(head_last[3]),
    .pop(pop[3]),
    .credit(res_credit[3])
  );

  // row accumulator: path p serves lanes 2p and 2p+1, at one spine's foot, on
  // banks 2p, 2p+1, 2p+4 and 2p+5

  spmv_acc_path u_acc_path0 (
    .clk(core_clk),
    .reset(core_reset),
    .head_valid({head_valid[1], head_valid[0]}),
    .head({head[1], head[0]}),
    .head_row({head_row[1], head_row[0]}),
    .head_first({head_first[1], head_first[0]}),
    .head_last({head_last[1], head_last[0]}),
    .pop({pop[1], pop[0]}),
    .final_room(final_room[0]),
    .final_issued(final_issued[0]),
    .bank_enable({bank_enable[5], bank_enable[4], bank_enable[1], bank_enable[0]}),
    .bank_write({bank_write[5], bank_write[4], bank_write[1], bank_write[0]}),
    .bank_address({bank_address[5], bank_address[4], bank_address[1], bank_address[0]}),
    .bank_write_data(bank_write_data[0]),
    .bank_read_data({bank_read_data[5], bank_read_data[4], bank_read_data[1], bank_read_data[0]}),
    .finished_valid(finished_valid[0]),
    .inject(inject[0]),
    .finished(finished[0])
  );

  spmv_acc_path u_acc_path1 (
    .clk(core_clk),
    .reset(core_reset),
    .head_valid({head_valid[3], head_valid[2]}),
    .head({head[3], head[2]}),
    .head_row({head_row[3], head_row[2]}),
    .head_first({head_first[3], head_first[2]}),
    .head_last({head_last[3], head_last[2]}),
    .pop({pop[3], pop[2]}),
    .final_room(final_room[1]),
    .final_issued(final_issued[1]),
    .bank_enable({bank_enable[7], bank_enable[6], bank_enable[3], bank_enable[2]}),
    .bank_write({bank_write[7], bank_write[6], bank_write[3], bank_write[2]}),
    .bank_address({bank_address[7], bank_address[6], bank_address[3], bank_address[2]}),
    .bank_write_data(bank_write_data[1]),
    .bank_read_data({bank_read_data[7], bank_read_data[6], bank_read_data[3], bank_read_data[2]}),
    .finished_valid(finished_valid[1]),
    .inject(inject[1]),
    .finished(finished[1])
  );

  spmv_acc_bank u_acc_bank0 (
    .clk(core_clk),
    .enable(bank_enable[0]),
    .write(bank_write[0]),
    .address(bank_address[0]),
    .write_data(bank_write_data[0]),
    .read_data(bank_read_data[0])
  );

  spmv_acc_bank u_acc_bank1 (
    .clk(core_clk),
    .enable(bank_enable[1]),
    .write(bank_write[1]),
    .address(bank_address[1]),
    .write_data(bank_write_data[0]),
    .read_data(bank_read_data[1])
  );

  spmv_acc_bank u_acc_bank2 (
    .clk(core_clk),
    .enable(bank_enable[2]),
    .write(bank_write[2]),
    .address(bank_address[2]),
    .write_data(bank_write_data[1]),
    .read_data(bank_read_data[2])
  );

  spmv_acc_bank u_acc_bank3 (
    .clk(core_clk),
    .enable(bank_enable[3]),
    .write(bank_write[3]),
    .address(bank_address[3]),
    .write_data(bank_write_data[1]),
    .read_data(bank_read_data[3])
  );

  spmv_acc_bank u_acc_bank4 (
    .clk(core_clk),
    .enable(bank_enable[4]),
    .write(bank_write[4]),
    .address(bank_address[4]),
    .write_data(bank_write_data[0]),
    .read_data(bank_read_data[4])
  );

  spmv_acc_bank u_acc_bank5 (
    .clk(core_clk),
    .enable(bank_enable[5]),
    .write(bank_write[5]),
    .address(bank_address[5]),
    .write_data(bank_write_data[0]),
    .read_data(bank_read_data[5])
  );

  spmv_acc_bank u_acc_bank6 (
    .clk(core_clk),
    .enable(bank_enable[6]),
    .write(bank_write[6]),
    .address(bank_address[6]),
    .write_data(bank_write_data[1]),
    .read_data(bank_read_data[6])
  );

  spmv_acc_bank u_acc_bank7 (
    .clk(core_clk),
    .enable(bank_enable[7]),
    .write(bank_write[7]),
    .address(bank_address[7]),
    .write_data(bank_write_data[1]),
    .read_data(bank_read_data[7])
  );

  // result link
  spmv_packer u_packer (
    .clk(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .final_issued(final_issued),
    .final_room(final_room),
    .finished_valid(finished_valid),
    .finished(finished),
    .fab_out_valid(fab_out_valid),
    .fab_out_ready(fab_out_ready),
    .fab_out_data(fab_out_data),
    .rows_sent(rows_sent),
    .acc_errors_sent(acc_errors_sent),
    .uncorrectable_sent(uncorrectable_sent)
  );

  // register port
  spmv_csr_port u_csr_port (
    .clk(mgmt_clk),
    .reset(mgmt_reset),
    .reset_early(mgmt_reset_early),
    .csr_req(csr_req),
    .csr_ack(csr_ack),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_rdata(csr_rdata),
    .request(request),
    .access_write(access_write),
    .access_address(access_address),
    .access_data(access_data),
    .acknowledge(acknowledge),
    .read_data(read_data)
  );

  spmv_registers u_registers (
    .clk(core_clk),
    .reset(core_reset),
    .request(request),
    .access_write(access_write),
    .access_address(access_address),
    .access_data(access_data),
    .acknowledge(acknowledge),
    .read_data(read_data),
    .rows_sent(rows_sent),
    .acc_errors_sent(acc_errors_sent),
    .uncorrectable_sent(uncorrectable_sent),
    .replays(replays),
    .conflicts(conflicts),
    .xload_sent(xload_sent),
    .inject_pending(inject_pending),
    .inject_valid(inject_valid),
    .inject_attempts(inject_attempts),
    .check_valid(finished_valid),
    .inject(inject)
  );

  // scan: chains 0 to 7 run through the partitions in turn, chain 8 is stitched in the flow
  assign scan_out = {1'b0, lane_scan_out[3]};

endmodule
