`timescale 1ns/1ps

module spmv_tile_tb;

  localparam int ROW_COUNT = 2048;
  localparam int COLUMN_COUNT = 2048;
  localparam int QUAD_COUNT = 512;
  localparam real MGMT_PERIOD = 4.0;
  localparam real MGMT_OFFSET = 1.337;

  localparam int BEAT_DATA = 0;
  localparam int BEAT_XLOAD = 1;
  localparam int BEAT_CONTROL = 2;

  localparam int CONTROL_GAP = 1;
  localparam int CONTROL_STALL = 2;

  localparam int OUT_ALWAYS = 0;
  localparam int OUT_RANDOM = 1;

  localparam int PACK_BANKS = 0;
  localparam int PACK_ORDER = 1;
  localparam int PACK_SCATTER = 2;

  // expected status bit: clear, set, or either (counted separately)
  localparam int FLAG_CLEAR = 0;
  localparam int FLAG_SET = 1;
  localparam int FLAG_EITHER = 2;

  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_STATUS = 6'h01;
  localparam logic [5:0] ADDR_INJECT = 6'h02;
  localparam logic [5:0] ADDR_COUNTER_CLEAR = 6'h03;
  localparam logic [5:0] ADDR_ROWS = 6'h04;
  localparam logic [5:0] ADDR_REPLAYS = 6'h05;
  localparam logic [5:0] ADDR_CONFLICTS = 6'h06;
  localparam logic [5:0] ADDR_ACC_ERRORS = 6'h07;
  localparam logic [5:0] ADDR_UNCORRECTABLE = 6'h08;
  localparam logic [5:0] ADDR_XLOADS = 6'h09;

  typedef struct packed {
    logic [1:0] kind;
    logic [31:0] argument;
    logic [4:0] nonzeros;
    logic [3:0] ends;
    logic [43:0] rows;
    logic [511:0] data;
  } beat_t;

  typedef struct packed {
    logic ends;
    logic [10:0] row;
    logic [127:0] group;
  } lane_entry_t;

  typedef struct packed {
    logic [47:0] sum;
    logic [1:0] replayed;
    logic [1:0] acc_error;
  } expect_t;

  // ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic mgmt_clk = 1'b0;
  logic mgmt_rst_n = 1'b0;
  logic fab_in_valid = 1'b0;
  logic fab_in_ready;
  logic [511:0] fab_in_data = '0;
  logic fab_out_valid;
  logic fab_out_ready = 1'b0;
  logic [255:0] fab_out_data;
  logic csr_req = 1'b0;
  logic csr_ack;
  logic csr_write = 1'b0;
  logic [5:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic [31:0] csr_rdata;
  logic [8:0] scan_out;

  spmv_tile dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .mgmt_clk(mgmt_clk),
    .mgmt_rst_n(mgmt_rst_n),
    .fab_in_valid(fab_in_valid),
    .fab_in_ready(fab_in_ready),
    .fab_in_data(fab_in_data),
    .fab_out_valid(fab_out_valid),
    .fab_out_ready(fab_out_ready),
    .fab_out_data(fab_out_data),
    .csr_req(csr_req),
    .csr_ack(csr_ack),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_rdata(csr_rdata),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(9'h0),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "";
  int seed = 1;
  real core_period = 0.888;
  int errors = 0;
  bit finished = 1'b0;

  // clocks
  initial begin
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(MGMT_OFFSET);
    forever begin
      #(MGMT_PERIOD / 2.0);
      mgmt_clk = ~mgmt_clk;
    end
  end

  // reset edge counts
  longint core_cycle = 0;
  int core_edges_since_fall = 0;
  int core_edges_since_rise = 1000;
  int core_fall_check = 5;
  bit core_release_watch = 1'b0;
  bit core_ready_seen = 1'b0;
  bit core_reset_recent = 1'b1;
  longint first_ready_cycle = -1;
  bit outputs_defined = 1'b0;

  int mgmt_edges_since_fall = 0;
  int mgmt_fall_check = 5;

  // reset changes scheduled by the bench methods and made by module processes: a write
  // from a class method wakes no module event in this simulator, and in coverage and
  // mutant builds it also misses the asynchronous clear behind a gate
  realtime core_fall_time = 0;
  realtime mgmt_fall_time = 0;
  bit core_change_pending = 1'b0;
  bit core_change_level = 1'b0;
  realtime core_change_time = 0;
  bit mgmt_change_pending = 1'b0;
  bit mgmt_change_level = 1'b0;
  realtime mgmt_change_time = 0;

  always @(negedge core_clk) begin
    if (core_change_pending && core_change_time < $realtime + core_period) begin
      if (core_change_time > $realtime) begin
        #(core_change_time - $realtime);
      end
      core_change_pending = 1'b0;
      if (core_change_level) begin
        core_edges_since_rise = 0;
      end else begin
        core_edges_since_fall = 0;
      end
      core_rst_n = core_change_level;
    end
  end

  always @(negedge mgmt_clk) begin
    if (mgmt_change_pending && mgmt_change_time < $realtime + MGMT_PERIOD) begin
      if (mgmt_change_time > $realtime) begin
        #(mgmt_change_time - $realtime);
      end
      mgmt_change_pending = 1'b0;
      if (!mgmt_change_level) begin
        mgmt_edges_since_fall = 0;
      end
      mgmt_rst_n = mgmt_change_level;
    end
  end

  always @(posedge core_clk) begin
    core_cycle = core_cycle + 1;
    core_edges_since_fall = core_edges_since_fall + 1;
    core_edges_since_rise = core_edges_since_rise + 1;
  end

  always @(posedge mgmt_clk) begin
    mgmt_edges_since_fall = mgmt_edges_since_fall + 1;
  end

  // stream and scoreboard state
  logic [15:0] x_value [COLUMN_COUNT];
  bit x_loaded [COLUMN_COUNT];
  longint block_sum [ROW_COUNT];
  longint row_sum [ROW_COUNT];
  bit row_open [ROW_COUNT];
  int row_replayed [ROW_COUNT];
  expect_t expected [ROW_COUNT][$];
  longint accepted_at [ROW_COUNT][$];
  lane_entry_t lane_queue [4][$];
  beat_t beats [$];
  int outstanding = 0;
  longint nonzeros_queued = 0;

  // fabric driver state
  beat_t offered = '0;
  bit offer_active = 1'b0;
  int gap_left = 0;
  int gap_percent = 0;
  bit driver_pause = 1'b0;
  longint beats_accepted = 0;
  longint xloads_accepted = 0;

  // result link state
  int out_mode = OUT_ALWAYS;
  int out_ready_percent = 100;
  int out_stall_left = 0;
  int out_force_low = 0;
  bit out_was_valid = 1'b0;
  bit out_was_ready = 1'b0;
  logic [255:0] out_was_data = '0;
  longint rows_received = 0;
  longint last_result_cycle = 0;
  int either_replayed_seen = 0;
  int either_replayed_lane [4] = '{0, 0, 0, 0};
  int either_acc_error_seen = 0;
  int last_latency = 0;
  bit match_any = 1'b0;
  longint first_accept_after_reset = -1;

  // rate window
  bit window_open = 1'b0;
  longint window_first_offer = -1;
  longint window_nonzeros = 0;

  bit sampled_in_ready = 1'b0;
  bit sampled_out_valid = 1'b0;

  // register master
  localparam int MASTER_IDLE = 0;
  localparam int MASTER_WAIT_ACK = 1;
  localparam int MASTER_WAIT_RELEASE = 2;

  int master_state = MASTER_IDLE;
  bit master_start = 1'b0;
  bit master_done = 1'b0;
  bit master_aborted = 1'b0;
  bit master_write = 1'b0;
  logic [5:0] master_addr = '0;
  logic [31:0] master_wdata = '0;
  logic [31:0] master_rdata = '0;
  bit ack_was = 1'b0;
  bit ack_checks = 1'b0;
  bit read_held = 1'b0;
  logic [31:0] read_value = '0;
  realtime request_time = 0;
  realtime ack_time = 0;
  realtime done_time = 0;
  longint request_rows = 0;
  longint ack_rows = 0;
  longint request_xloads = 0;
  longint ack_xloads = 0;
  int csr_patience = 600;

  // register models
  int multipliers = 0;
  int lane_multipliers = 0;
  longint rows_base = 0;
  longint xloads_base = 0;
  longint replays_expected = 0;
  longint acc_errors_expected = 0;
  longint conflicts_expected = 0;
  logic [4:0] pending_expected = '0;
  logic [31:0] inject_expected = '0;
  int next_row [4] = '{0, 1, 2, 3};

  localparam longint CONFLICTS_SKIP = -1;
  localparam longint CONFLICTS_SOME = -2;

  // latency bound, counted from the edge that takes the row-end beat to the edge that takes
  // the result: the spine register toward the partition, the partition's 12 cycles, the spine
  // register back, one cycle for each step the specification names on the way to the link
  // (result buffer, last-block check, result queue), the fabric output register and the
  // transfer; a row that reads the accumulator adds its read and its add
  localparam int LATENCY_SINGLE_BLOCK = 19;
  localparam int LATENCY_LAST_BLOCK = 21;

  // rows whose nonzeros spread over four blocks
  int spread_count [ROW_COUNT][4];

  int stall_low_run = 0;
  int stall_low_longest = 0;

  // stream and results written by the reference model
  localparam int MODEL_BEATS = 16384;
  localparam int MODEL_RESULTS = 8192;
  logic [511:0] model_stream [MODEL_BEATS];
  logic [63:0] model_result [MODEL_RESULTS];
  logic [31:0] model_size [2];

  // bench methods live in a class, since Verilator copies a module's tasks into every caller
  class bench;
    `include "tb/spmv_tile_stream.svh"
    `include "tb/spmv_tile_link.svh"
    `include "tb/spmv_tile_register.svh"
    `include "tb/spmv_tile_tests.svh"
  endclass

  initial begin
    for (int c = 0; c < COLUMN_COUNT; c++) begin
      x_value[c] = '0;
      x_loaded[c] = 1'b0;
    end
    for (int r = 0; r < ROW_COUNT; r++) begin
      block_sum[r] = 0;
      row_sum[r] = 0;
      row_open[r] = 1'b0;
      row_replayed[r] = FLAG_CLEAR;
    end
  end

  // one process for the whole core side: inputs change at the falling edge, outputs are
  // sampled there, and a transfer happens at the next rising edge
  always @(negedge core_clk) begin
    bit ready_now;
    bit valid_now;
    logic [255:0] data_now;
    bit out_ready_now;

    ready_now = fab_in_ready;
    valid_now = fab_out_valid;
    data_now = fab_out_data;

    // reset timing
    if (!core_rst_n && core_edges_since_fall >= core_fall_check) begin
      if (ready_now !== 1'b0) begin
        bench::fail($sformatf("fab_in_ready is %b %0d edges into core reset", fab_in_ready, core_edges_since_fall));
      end
      if (valid_now !== 1'b0) begin
        bench::fail($sformatf("fab_out_valid is %b %0d edges into core reset", fab_out_valid, core_edges_since_fall));
      end
    end
    if (core_rst_n && core_release_watch) begin
      if (core_edges_since_rise <= 4 && (ready_now !== 1'b0 || valid_now !== 1'b0)) begin
        bench::fail($sformatf("fab_in_ready %b fab_out_valid %b %0d edges after the core reset rose",
                       fab_in_ready, fab_out_valid, core_edges_since_rise));
      end
      if (ready_now === 1'b1 && !core_ready_seen) begin
        core_ready_seen = 1'b1;
        first_ready_cycle = core_cycle + 1;
      end
      if (core_edges_since_rise >= 12) begin
        if (!core_ready_seen) begin
          bench::fail("fab_in_ready not 1 within 12 cycles of the core reset rising");
        end
        core_release_watch = 1'b0;
      end
    end
    if (core_rst_n && core_edges_since_rise >= 6) begin
      core_reset_recent = 1'b0;
    end
    if (outputs_defined) begin
      if ($isunknown(fab_in_ready) || $isunknown(fab_out_valid)) begin
        bench::fail("fab_in_ready or fab_out_valid unknown");
      end
      if (valid_now && $isunknown(fab_out_data)) begin
        bench::fail("fab_out_data unknown while fab_out_valid");
      end
    end

    // result link
    if (out_force_low > 0) begin
      out_ready_now = 1'b0;
      out_force_low--;
    end else if (out_mode == OUT_ALWAYS) begin
      out_ready_now = 1'b1;
    end else begin
      if (out_stall_left > 0) begin
        out_stall_left--;
        out_ready_now = 1'b0;
      end else if (bench::pick(100) >= out_ready_percent) begin
        out_stall_left = bench::pick(12);
        out_ready_now = 1'b0;
      end else begin
        out_ready_now = 1'b1;
      end
    end
    fab_out_ready = out_ready_now;
    if (out_was_valid && !out_was_ready && !core_reset_recent && outputs_defined) begin
      if (valid_now !== 1'b1) begin
        bench::fail("fab_out_valid fell before the beat was taken");
      end else if (data_now !== out_was_data) begin
        bench::fail("fab_out_data changed before the beat was taken");
      end
    end
    if (outputs_defined && valid_now === 1'b1 && out_ready_now) begin
      bench::take_result(data_now, core_cycle + 1);
    end
    out_was_valid = (valid_now === 1'b1);
    out_was_ready = out_ready_now;
    out_was_data = data_now;

    // fabric input
    if (!offer_active && !driver_pause) begin
      while (gap_left == 0 && beats.size() > 0 && beats[0].kind == 2'(BEAT_CONTROL)) begin
        beat_t control;
        control = beats.pop_front();
        case (int'(control.argument[31:28]))
          CONTROL_GAP: gap_left = int'(control.argument[27:0]);
          CONTROL_STALL: out_force_low = int'(control.argument[27:0]);
          default: bench::fail("bench: unknown control entry");
        endcase
      end
      if (gap_left > 0) begin
        gap_left--;
      end else if (beats.size() > 0 && (gap_percent == 0 || bench::pick(100) >= gap_percent)) begin
        offered = beats.pop_front();
        offer_active = 1'b1;
        if (window_open && window_first_offer < 0) begin
          window_first_offer = core_cycle + 1;
        end
      end
    end
    if (offer_active) begin
      fab_in_valid = 1'b1;
      fab_in_data = offered.data;
      if (ready_now === 1'b1) begin
        bench::take_beat(offered, core_cycle + 1);
        offer_active = 1'b0;
      end
    end else begin
      fab_in_valid = 1'b0;
      fab_in_data = bench::random_beat();
    end
    sampled_in_ready = ready_now;
    sampled_out_valid = valid_now;
  end

  // ready and valid come straight from registers, so they hold between rising edges
  always @(negedge core_clk) begin
    #(core_period * 0.3);
    if (outputs_defined && (fab_in_ready !== sampled_in_ready || fab_out_valid !== sampled_out_valid)) begin
      bench::fail("fab_in_ready or fab_out_valid changed between rising edges");
    end
  end

  // one process on the falling edge of mgmt_clk drives the four-phase handshake and
  // checks the acknowledge
  always @(negedge mgmt_clk) begin
    bit ack_now;
    ack_now = (csr_ack === 1'b1);
    if (ack_checks && $isunknown(csr_ack)) begin
      bench::fail("csr_ack unknown");
    end
    if (!mgmt_rst_n) begin
      // csr_ack falls within two mgmt_clk cycles of the reset
      if ((mgmt_edges_since_fall >= mgmt_fall_check || (ack_checks && $realtime >= mgmt_fall_time + 2.0 * MGMT_PERIOD))
          && csr_ack !== 1'b0) begin
        bench::fail($sformatf("csr_ack is %b %0.3f ns into mgmt reset", csr_ack, $realtime - mgmt_fall_time));
      end
      if (master_state != MASTER_IDLE || master_start) begin
        master_aborted = 1'b1;
      end
      master_state = MASTER_IDLE;
      master_start = 1'b0;
      csr_req = 1'b0;
      read_held = 1'b0;
      ack_was = ack_now;
    end else begin
      if (ack_checks) begin
        if (ack_now && !ack_was && !csr_req) begin
          bench::fail("csr_ack rose with no request");
        end
        if (!ack_now && ack_was && csr_req) begin
          bench::fail("csr_ack fell while csr_req was still 1");
        end
        if (ack_now && read_held) begin
          if ($isunknown(csr_rdata)) begin
            bench::fail("csr_rdata unknown while csr_ack");
          end else if (csr_rdata !== read_value) begin
            bench::fail($sformatf("csr_rdata moved from %h to %h while csr_ack", read_value, csr_rdata));
          end
        end
        if (!ack_now) begin
          read_held = 1'b0;
        end
      end
      case (master_state)
        MASTER_IDLE: begin
          if (master_start && !ack_now) begin
            csr_write = master_write;
            csr_addr = master_addr;
            csr_wdata = master_wdata;
            csr_req = 1'b1;
            master_start = 1'b0;
            request_time = $realtime;
            request_rows = rows_received;
            request_xloads = xloads_accepted;
            master_state = MASTER_WAIT_ACK;
          end
        end
        MASTER_WAIT_ACK: begin
          if (ack_now) begin
            master_rdata = csr_rdata;
            read_held = !master_write;
            read_value = csr_rdata;
            ack_time = $realtime;
            ack_rows = rows_received;
            ack_xloads = xloads_accepted;
            csr_req = 1'b0;
            csr_write = 1'(bench::pick(2));
            csr_addr = 6'(bench::pick(64));
            csr_wdata = $urandom;
            master_state = MASTER_WAIT_RELEASE;
          end
        end
        default: begin
          if (!ack_now) begin
            done_time = $realtime;
            master_state = MASTER_IDLE;
            master_done = 1'b1;
          end
        end
      endcase
      ack_was = ack_now;
    end
  end

  // a master reset with the tile may change its pins at once: here they show a
  // write of INJECT that nobody asked for. With master_reset_pins the request
  // drops at once too; with master_reset_pins_first it drops at the master's
  // next falling mgmt_clk edge, as the master's own process does in reset.
  bit master_reset_pins = 1'b0;
  bit master_reset_pins_first = 1'b0;

  always @(negedge mgmt_rst_n) begin
    if (master_reset_pins || master_reset_pins_first) begin
      if (!master_reset_pins_first) begin
        csr_req = 1'b0;
      end
      csr_write = 1'b1;
      csr_addr = ADDR_INJECT;
      csr_wdata = 32'h0000_0f00;
    end
  end

  always @(negedge core_clk) begin
    if (out_force_low > 0 && core_rst_n && fab_in_ready === 1'b0) begin
      stall_low_run++;
      if (stall_low_run > stall_low_longest) begin
        stall_low_longest = stall_low_run;
      end
    end else begin
      stall_low_run = 0;
    end
  end

  int watchdog_us = 0;

  initial begin
    #1;
    if (watchdog_us == 0) begin
      watchdog_us = 100;
    end
    #(watchdog_us * 1000.0);
    bench::fail($sformatf("watchdog: test %s still running after %0d us", test_name, watchdog_us));
    bench::verdict();
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($urandom(seed));
    watchdog_us = bench::test_watchdog_us(test_name);
    bench::note($sformatf("test %s seed %0d core period %0.3f ns", test_name, seed, core_period));
    bench::start_up();
    bench::run_test(test_name);
    bench::verdict();
  end

endmodule
