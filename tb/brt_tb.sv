// Retrainer top-level testbench
`timescale 1ns / 1ps

module brt_tb;
  import brt_pkg::*;
  import brt_tb_pkg::*;

  // Clocks and resets
  real phy_period = 1.0;
  real ahb_period = 2.5;
  logic phy_clk = 1'b0;
  logic ahb_clk = 1'b0;
  logic phy_rst_n = 1'b0;
  logic ahb_rst_n = 1'b0;

  // Design ports
  logic [CHANNELS*SLOT_BITS-1:0] ctl_cmd;
  logic [CHANNELS*24-1:0] ctl_lease;
  logic [CHANNELS*SLOT_BITS-1:0] phy_cmd;
  logic [CHANNELS*MON_BITS-1:0] mon_data;
  logic dcb_valid;
  logic [7:0] dcb_data;
  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [WDB_BITS-1:0] wdb_in;
  logic [WDB_BITS-1:0] wdb_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [TOP_CHAINS-1:0] scan_in = '0;
  logic [TOP_CHAINS-1:0] scan_out;
  logic [CHANNELS*32-1:0] bank_act_ok;
  logic [CHANNELS*32-1:0] bank_rd_ok;

  // Single-slave fabric
  assign ahb_hready = ahb_hreadyout;

  brt_top dut (
    .phy_clk       (phy_clk),
    .phy_rst_n     (phy_rst_n),
    .ahb_clk       (ahb_clk),
    .ahb_rst_n     (ahb_rst_n),
    .ctl_cmd       (ctl_cmd),
    .ctl_lease     (ctl_lease),
    .phy_cmd       (phy_cmd),
    .mon_data      (mon_data),
    .dcb_valid     (dcb_valid),
    .dcb_data      (dcb_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .wdb_in        (wdb_in),
    .wdb_out       (wdb_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  brt_tb_ctl u_ctl (
    .clk         (phy_clk),
    .phy_rst_n   (phy_rst_n),
    .ctl_lease   (ctl_lease),
    .bank_act_ok (bank_act_ok),
    .bank_rd_ok  (bank_rd_ok),
    .ctl_cmd     (ctl_cmd)
  );

  brt_tb_phy u_phy (
    .clk         (phy_clk),
    .phy_rst_n   (phy_rst_n),
    .ctl_cmd     (ctl_cmd),
    .phy_cmd     (phy_cmd),
    .ctl_lease   (ctl_lease),
    .dcb_valid   (dcb_valid),
    .dcb_data    (dcb_data),
    .mon_data    (mon_data),
    .bank_act_ok (bank_act_ok),
    .bank_rd_ok  (bank_rd_ok)
  );

  brt_tb_wdb u_wdb (
    .clk     (phy_clk),
    .wdb_out (wdb_out),
    .wdb_in  (wdb_in)
  );

  // ---------------------------------------------------------------------
  // Clock generation
  initial begin
    if (!$value$plusargs("period_ns=%f", phy_period)) phy_period = 1.0;
    forever #(phy_period / 2.0) phy_clk = ~phy_clk;
  end

  initial begin
    #0.37;
    forever #(ahb_period / 2.0) ahb_clk = ~ahb_clk;
  end

  // ---------------------------------------------------------------------
  // Failures of the sequence and the bus master
  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 25) $display("BENCH FAIL cycle %0d: %s", u_phy.cycle, text);
  endtask

  function automatic int total_errors();
    return errors + u_phy.errors + u_ctl.errors + u_wdb.errors;
  endfunction

  // ---------------------------------------------------------------------
  // AHB-Lite master: one transfer at a time, next address phase in the
  // last data-phase cycle of the previous one
  typedef struct {
    bit write;
    logic [15:0] addr;
    logic [31:0] data;
    logic [2:0] size;
    bit must_pass;
    int id;
  } ahb_req_t;

  localparam int RESP_SLOTS = 4096;
  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_RESET = 2;

  ahb_req_t ahb_queue [$];
  int ahb_issued = 0;
  int ahb_done = 0;
  int resp_id [RESP_SLOTS];
  int resp_kind [RESP_SLOTS];
  logic [31:0] resp_rdata [RESP_SLOTS];
  bit dp_valid = 0;
  ahb_req_t dp;
  bit err_first = 0;
  bit wdata_apply = 0;
  logic [31:0] wdata_next;
  int dp_wait = 0;
  int ahb_ready_cycles = 0;
  int ahb_accesses = 0;
  int ahb_wait_total = 0;
  int ahb_phase_seen = 0;

  initial begin
    /*verilator unroll_disable*/ for (int i = 0; i < RESP_SLOTS; i++) resp_id[i] = -1;
  end

  task automatic ahb_finish(input int kind, input logic [31:0] rdata);
    resp_kind[dp.id % RESP_SLOTS] = kind;
    resp_rdata[dp.id % RESP_SLOTS] = rdata;
    resp_id[dp.id % RESP_SLOTS] = dp.id;
    if (dp.must_pass && kind != RESP_OKAY)
      fail($sformatf("AHB %s of %h: %s response", dp.write ? "write" : "read", dp.addr,
                     kind == RESP_ERROR ? "ERROR" : "no"));
    dp_valid = 0;
    ahb_done++;
    ahb_accesses++;
  endtask

  always @(negedge ahb_clk) begin
    if (wdata_apply) begin
      ahb_hwdata <= wdata_next;
      wdata_apply = 0;
    end
    if (!ahb_rst_n) begin
      if (dp_valid) ahb_finish(RESP_RESET, '0);
      err_first = 0;
      ahb_ready_cycles = 0;
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
    end else begin
      ahb_ready_cycles++;
      ahb_phase_seen = 0;
      if (dp_valid) begin
        dp_wait++;
        if (ahb_hreadyout === 1'b1) begin
          ahb_phase_seen = 2;
          ahb_wait_total += dp_wait;
          if (ahb_hresp === 1'b1) begin
            if (!err_first) fail($sformatf("AHB %h: ERROR response without its first cycle", dp.addr));
            ahb_finish(RESP_ERROR, '0);
          end else begin
            if (err_first) fail($sformatf("AHB %h: ERROR response not completed", dp.addr));
            ahb_finish(RESP_OKAY, ahb_hrdata);
          end
          err_first = 0;
        end else begin
          ahb_phase_seen = 1;
          if (ahb_hresp === 1'b1) begin
            if (err_first) fail($sformatf("AHB %h: first ERROR cycle repeated", dp.addr));
            err_first = 1;
          end else if (err_first) begin
            fail($sformatf("AHB %h: ERROR response withdrawn", dp.addr));
            err_first = 0;
          end
          if (dp_wait > 400) begin
            fail($sformatf("AHB %h: no response within 400 cycles", dp.addr));
            ahb_finish(RESP_RESET, '0);
          end
        end
      end else if (ahb_ready_cycles > 2 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
        fail($sformatf("AHB slave not idle and OKAY without a transfer (hreadyout %b hresp %b)", ahb_hreadyout,
                       ahb_hresp));
      end
      if (!dp_valid && ahb_queue.size() > 0) begin
        dp = ahb_queue.pop_front();
        dp_valid = 1;
        dp_wait = 0;
        ahb_hsel <= 1'b1;
        ahb_htrans <= 2'b10;
        ahb_haddr <= dp.addr;
        ahb_hwrite <= dp.write;
        ahb_hsize <= dp.size;
        wdata_next = dp.write ? dp.data : $urandom;
        wdata_apply = 1;
      end else begin
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
        ahb_haddr <= $urandom;
      end
    end
  end

  task automatic ahb_post(input bit write, input logic [15:0] addr, input logic [31:0] data, input logic [2:0] size,
                          input bit must_pass, output int id);
    ahb_req_t r;
    r.write = write;
    r.addr = addr;
    r.data = data;
    r.size = size;
    r.must_pass = must_pass;
    r.id = ahb_issued;
    id = ahb_issued;
    ahb_issued++;
    ahb_queue.push_back(r);
  endtask

  task automatic ahb_wait(input int id, output int kind, output logic [31:0] rdata);
    wait (resp_id[id % RESP_SLOTS] == id);
    kind = resp_kind[id % RESP_SLOTS];
    rdata = resp_rdata[id % RESP_SLOTS];
  endtask

  task automatic ahb_access(input bit write, input logic [15:0] addr, input logic [31:0] data, output int kind,
                            output logic [31:0] rdata);
    int id;
    ahb_post(write, addr, data, 3'd2, 0, id);
    ahb_wait(id, kind, rdata);
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    int id;
    int kind;
    logic [31:0] rdata;
    ahb_post(1, addr, data, 3'd2, 1, id);
    ahb_wait(id, kind, rdata);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    int id;
    int kind;
    ahb_post(0, addr, '0, 3'd2, 1, id);
    ahb_wait(id, kind, data);
  endtask

  task automatic reg_check(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected) fail($sformatf("%s: read %h, expected %h", what, data, expected));
  endtask

  task automatic ahb_drain();
    wait (ahb_done == ahb_issued);
  endtask

  // ---------------------------------------------------------------------
  // Run settings
  string test_name;
  string test_parts [$];
  int cfg_bursts = 8;
  int cfg_timeout = 512;
  int cfg_thresh = 16;
  int cfg_base = 4;
  int cfg_mon_lat = 24;
  int cfg_lease_max = 3000;
  int cfg_open_wait = 100;
  int figure = -1;
  int watchdog_cycles = 40000;

  function automatic bit has(input string name);
    foreach (test_parts[i]) if (test_parts[i] == name) return 1;
    return 0;
  endfunction

  task automatic split_test();
    string part;
    part = "";
    /*verilator unroll_disable*/ for (int i = 0; i < test_name.len(); i++) begin
      if (test_name[i] == ",") begin
        test_parts.push_back(part);
        part = "";
      end else begin
        part = {part, string'(test_name[i])};
      end
    end
    test_parts.push_back(part);
  endtask

  task automatic phy_cycles(input int n);
    repeat (n) @(posedge phy_clk);
  endtask

  task automatic wait_phy_until(input int target);
    while (u_phy.cycle < target) @(posedge phy_clk);
  endtask

  // Controller settings of every channel
  task automatic controllers(input bit grants, input int traffic_pct);
    /*verilator unroll_disable*/ for (int c = 0; c < CHANNELS; c++) begin
      u_ctl.grant_row[c] = grants;
      u_ctl.grant_col[c] = grants;
      u_ctl.traffic[c] = traffic_pct;
    end
  endtask

  // Close every bank once the PHY domain runs, so the shadows see them
  // closed, except in the channels that a run keeps open
  bit [CHANNELS-1:0] keep_open = '0;

  task automatic precharge_all();
    for (int c = 0; c < CHANNELS; c++) begin
      if (keep_open[c]) continue;
      u_ctl.preab_req[c][0] = 1;
      u_ctl.preab_req[c][1] = 1;
    end
  endtask

  // ---------------------------------------------------------------------
  // Resets
  task automatic power_on();
    phy_rst_n = 1'b0;
    ahb_rst_n = 1'b0;
    phy_cycles(12);
    u_phy.checks_on = 1;
    u_wdb.checks_on = 1;
    for (int c = 0; c < CHANNELS; c++) u_ctl.run[c] = 1;
    @(negedge ahb_clk);
    ahb_rst_n <= 1'b1;
    @(negedge phy_clk);
    phy_rst_n <= 1'b1;
    u_phy.reset_rise = u_phy.cycle;
    wait_phy_ready();
    precharge_all();
  endtask

  task automatic wait_phy_ready();
    logic [31:0] status;
    int kind;
    int tries;
    repeat (6) @(posedge ahb_clk);
    tries = 0;
    do begin
      ahb_access(0, A_STATUS, '0, kind, status);
      tries++;
      if (tries > 200) begin
        fail("STATUS.PHY_READY never set");
        return;
      end
    end while (kind != RESP_OKAY || status[0] !== 1'b1);
  endtask

  // Reset of the PHY domain alone for some cycles, then an access in the
  // first AHB cycle after the domain leaves reset. The reset falls while a
  // PHY-domain read waits, and the domain stays in reset at least until
  // PHY_READY has been seen low.
  task automatic pulse_phy_reset(input int low_cycles, input logic [15:0] addr, input logic [31:0] expected,
                                 input bit check_data);
    int kind;
    int id;
    int low_from;
    int tries;
    logic [31:0] rdata;

    // Catch a PHY-domain read in its wait states
    @(posedge ahb_clk);
    ahb_post(0, A_DWELL, '0, 3'd2, 0, id);
    do @(negedge ahb_clk); while (ahb_phase_seen != 1 && resp_id[id % RESP_SLOTS] != id);
    if (resp_id[id % RESP_SLOTS] == id) fail("PHY-domain read completed without a wait state");
    $display("[%0d] PHY reset asserted", u_phy.cycle);
    @(negedge phy_clk);
    phy_rst_n <= 1'b0;
    u_phy.reset_fall = u_phy.cycle;
    low_from = u_phy.cycle;
    ahb_wait(id, kind, rdata);
    if (kind != RESP_ERROR)
      fail($sformatf("PHY-domain read waiting when the PHY domain entered reset: %s response, expected ERROR",
                     kind == RESP_OKAY ? "OKAY" : "no"));

    // Wait for PHY_READY to fall, then try a PHY-domain write
    tries = 0;
    do begin
      ahb_access(0, A_STATUS, '0, kind, rdata);
      tries++;
    end while (kind == RESP_OKAY && rdata[0] !== 1'b0 && tries < 20);
    if (kind != RESP_OKAY || rdata[0] !== 1'b0)
      fail($sformatf("STATUS.PHY_READY not 0 with the PHY domain in reset (%0d reads)", tries));
    ahb_access(1, A_DWELL, 32'h0000_4010, kind, rdata);
    if (kind != RESP_ERROR) fail("PHY-domain write while PHY_READY is 0 not answered with ERROR");
    $display("[%0d] in PHY reset: waiting read and a write answered with ERROR", u_phy.cycle);

    // Let every controller with traffic activate a bank just before the
    // reset ends, so the injectors' tFAW windows hold an ACT across it
    while (u_phy.cycle - low_from < low_cycles) @(posedge phy_clk);
    /*verilator unroll_disable*/ for (int c = 0; c < CHANNELS; c++) u_ctl.act_request[c] = u_ctl.traffic[c] > 0;
    repeat (30) begin
      int waiting;
      waiting = 0;
      /*verilator unroll_disable*/ for (int c = 0; c < CHANNELS; c++) waiting += u_ctl.act_request[c];
      if (waiting == 0) break;
      @(posedge phy_clk);
    end
    /*verilator unroll_disable*/ for (int c = 0; c < CHANNELS; c++) u_ctl.act_request[c] = 0;
    @(negedge phy_clk);
    phy_rst_n <= 1'b1;
    u_phy.reset_rise = u_phy.cycle;
    repeat (4) @(posedge phy_clk);
    $display("[%0d] PHY domain out of reset", u_phy.cycle);
    @(posedge ahb_clk);
    ahb_post(0, addr, '0, 3'd2, 0, id);
    ahb_wait(id, kind, rdata);
    if (kind == RESP_OKAY && check_data && rdata !== expected)
      fail($sformatf("read of %h in the first cycle after PHY reset: %h, expected %h", addr, rdata, expected));
    if (kind == RESP_RESET) fail("access after PHY reset got no response");
    $display("[%0d] access to %h after PHY reset: %s", u_phy.cycle, addr, kind == RESP_OKAY ? "OKAY" : "ERROR");
    wait_phy_ready();
  endtask

  // ---------------------------------------------------------------------
  // Configuration and records
  task automatic configure();
    reg_write(A_DWELL, {8'h0, cfg_timeout[15:0], cfg_bursts[7:0]});
    reg_write(A_EDGE, {20'h0, cfg_base[3:0], cfg_thresh[7:0]});
    u_phy.base_expected = cfg_base;
    reg_write(A_DRAM, {10'h0, cfg_mon_lat[5:0], DEF_RSV_ROW});
    reg_write(A_LEASE, {4'h0, cfg_open_wait[11:0], 4'h0, cfg_lease_max[11:0]});
    u_phy.cfg_bursts = cfg_bursts;
    u_phy.cfg_thresh = cfg_thresh;
    u_phy.cfg_probe_base = cfg_base;
    u_phy.cfg_mon_lat = (cfg_mon_lat < 8) ? 8 : cfg_mon_lat;
    u_phy.cfg_lease_max = cfg_lease_max;
    u_phy.cfg_rsv_row = DEF_RSV_ROW;
    u_phy.cfg_timeout = cfg_timeout;
    u_phy.cfg_changed = u_phy.cycle;
  endtask

  // Records of one channel and pseudo-channel, main codes as in the PHY
  task automatic init_records(input int c, input int p);
    int id;
    /*verilator unroll_disable*/ for (int d = 0; d < DQS; d++) begin
      logic [31:0] value;
      int vote;
      vote = u_phy.init_vote[c][p][d];
      value = make_record(u_phy.main_code[c][p][d], 0, 0, vote, u_phy.init_age[c][p][d]);
      u_phy.set_record(c, p, d, value);
      ahb_post(1, A_RECORDS + 16'(4 * (64 * c + 32 * p + d)), value, 3'd2, 1, id);
    end
    u_phy.tracked[c][p] = 1;
  endtask

  // Votes that agree with each eye's offset, so the first sweep moves codes
  task automatic votes_toward_centre(input int c, input int p);
    /*verilator unroll_disable*/ for (int d = 0; d < DQS; d++) begin
      int shift;
      shift = u_phy.eye_lo[c][p][d] + u_phy.eye_hi[c][p][d] - 2 * u_phy.main_code[c][p][d];
      u_phy.init_vote[c][p][d] = (shift > 0) ? 1 : (shift < 0) ? -1 : 0;
    end
  endtask

  // Eyes centred on the main code, so a pseudo-channel's sweeps move nothing
  task automatic centre_eyes(input int c, input int p);
    /*verilator unroll_disable*/ for (int d = 0; d < DQS; d++) begin
      int half;
      half = 11 + ((c + d) % 4);
      u_phy.set_eye(c, p, d, u_phy.main_code[c][p][d], u_phy.main_code[c][p][d] - half,
                    u_phy.main_code[c][p][d] + half, 0);
    end
  endtask

  // Eyes a few taps off the main code, alternately up and down, so every
  // DQ of a pseudo-channel has a direction
  task automatic offset_eyes(input int c, input int p, input int taps);
    /*verilator unroll_disable*/ for (int d = 0; d < DQS; d++) begin
      int half;
      int shift;
      half = 11 + ((c + d) % 4);
      shift = (d % 2 == 0) ? taps : -taps;
      u_phy.set_eye(c, p, d, u_phy.main_code[c][p][d], u_phy.main_code[c][p][d] + shift - half,
                    u_phy.main_code[c][p][d] + shift + half, 0);
    end
  endtask

  task automatic set_probe(input bit enable, input int load);
    reg_write(A_CTRL, {28'h0, load[2:0], enable});
    $display("[%0d] CTRL enable %0d load %0d", u_phy.cycle, enable, load);
  endtask

  task automatic wait_sweeps(input int n, input int limit);
    int start;
    start = u_phy.cycle;
    while (u_phy.sweeps_seen < n) begin
      @(posedge phy_clk);
      if (u_phy.cycle - start > limit) begin
        fail($sformatf("only %0d sweeps in %0d cycles", u_phy.sweeps_seen, limit));
        return;
      end
    end
  endtask

  task automatic wait_first_return(input int limit);
    int start;
    start = u_phy.cycle;
    while (u_phy.returns.sum() == 0) begin
      @(posedge phy_clk);
      if (u_phy.cycle - start > limit) begin
        fail("no retrainer read returned");
        return;
      end
    end
  endtask

  // Stop probing and wait until leases, reads and frames are over
  task automatic stop_and_drain();
    int quiet;
    int start;
    set_probe(0, 0);
    start = u_phy.cycle;
    quiet = 0;
    // Results of a sweep can reach the DQ records some 500 cycles after it ends
    while (quiet < ((cfg_timeout > 500) ? cfg_timeout : 500) + 100) begin
      @(posedge phy_clk);
      if (ctl_lease == '0 && dcb_valid !== 1'b1) quiet++;
      else quiet = 0;
      if (u_phy.cycle - start > 8000) begin
        fail("probing did not stop within 8000 cycles");
        break;
      end
    end
    /*verilator unroll_disable*/ for (int c = 0; c < CHANNELS; c++) u_phy.flush_channel(c);
    $display("[%0d] probing stopped", u_phy.cycle);
  endtask

  // Burst rate of the probing channels over a window
  task automatic measure_rate(input int length, input bit [CHANNELS-1:0] channels, output int least);
    int at_start [CHANNELS];
    int start;
    start = u_phy.cycle;
    /*verilator unroll_disable*/ for (int c = 0; c < CHANNELS; c++) at_start[c] = u_phy.returns[c];
    phy_cycles(length);
    least = 1000;
    /*verilator unroll_disable*/ for (int c = 0; c < CHANNELS; c++) begin
      if (channels[c]) begin
        int rate;
        rate = (u_phy.returns[c] - at_start[c]) * 100 / (u_phy.cycle - start);
        if (rate < least) least = rate;
      end
    end
    $display("[%0d] bursts per 100 cycles over %0d cycles: least %0d", u_phy.cycle, u_phy.cycle - start, least);
  endtask

  // ---------------------------------------------------------------------
  // Final comparisons against the reference model
  task automatic check_records(input int stride = 1);
    int checked;
    checked = 0;
    /*verilator unroll_disable*/ for (int c = 0; c < CHANNELS; c++) begin
      /*verilator unroll_disable*/ for (int p = 0; p < 2; p++) begin
        if (!u_phy.tracked[c][p]) continue;
        /*verilator unroll_disable*/ for (int d = (c + p) % stride; d < DQS; d += stride) begin
          logic [31:0] data;
          reg_read(A_RECORDS + 16'(4 * (64 * c + 32 * p + d)), data);
          if (data !== u_phy.rec[c][p][d])
            fail($sformatf("record of channel %0d pc %0d DQ %0d: read %h, model %h", c, p, d, data,
                           u_phy.rec[c][p][d]));
          checked++;
        end
      end
    end
    $display("[%0d] %0d records compared", u_phy.cycle, checked);
  endtask

  // Added to a count mismatch to name the case under test
  string count_note = "";

  task automatic check_count_word(input int c, input int word, input int lane);
    logic [31:0] data;
    logic [31:0] expected;
    reg_read(A_COUNTS + 16'(16'h800 * c + 16'h20 * word + 4 * lane), data);
    if (!u_phy.exp_known[c][word]) return;
    /*verilator unroll_disable*/ for (int i = 0; i < 4; i++) expected[8 * i +: 8] = u_phy.exp_mem[c][word][4 * lane + i];
    if (data !== expected)
      fail($sformatf("error counts of channel %0d word %0d lane %0d: read %h, model %h%s", c, word, lane, data,
                     expected, count_note));
  endtask

  task automatic check_word_lanes(input bit [CHANNELS-1:0] channels, input int word);
    int checked;
    checked = 0;
    /*verilator unroll_disable*/ for (int c = 0; c < CHANNELS; c++) begin
      if (!channels[c] || !u_phy.exp_known[c][word]) continue;
      /*verilator unroll_disable*/ for (int lane = 0; lane < 8; lane++) check_count_word(c, word, lane);
      checked++;
    end
    if (checked == 0) fail($sformatf("no channel measured word %0d", word));
    $display("[%0d] every lane of word %0d compared in %0d channels", u_phy.cycle, word, checked);
  endtask

  // DQ 31 counts every burst of a point, so its lane shows a probe frame
  // that is a cycle early or late against the returning reads
  task automatic check_point_bounds(input int c, input int p);
    int checked;
    checked = 0;
    /*verilator unroll_disable*/ for (int w = 32 * p; w < 32 * p + 32; w++) begin
      if (!u_phy.exp_known[c][w]) continue;
      check_count_word(c, w, 7);
      checked++;
    end
    if (checked == 0) fail($sformatf("channel %0d pc %0d: no point measured for the point-boundary check", c, p));
    $display("[%0d] channel %0d pc %0d: %0d point counts of DQ 31 compared", u_phy.cycle, c, p, checked);
  endtask

  task automatic check_counts(input bit [CHANNELS-1:0] channels, input int per_channel);
    int checked;
    checked = 0;
    /*verilator unroll_disable*/ for (int c = 0; c < CHANNELS; c++) begin
      if (!channels[c]) continue;
      /*verilator unroll_disable*/ for (int n = 0; n < per_channel; n++) begin
        int word;
        word = (n * 13 + c * 5) % 64;
        /*verilator unroll_disable*/ for (int w = 0; w < 64 && !u_phy.exp_known[c][word]; w++) word = (word + 1) % 64;
        check_count_word(c, word, (n + c) % 8);
        checked++;
      end
    end
    $display("[%0d] %0d error-count lanes compared", u_phy.cycle, checked);
  endtask

  task automatic check_events();
    logic [31:0] events;
    logic [31:0] sweeps;
    reg_read(A_EVENTS, events);
    reg_read(A_SWEEPS, sweeps);
    if (events[15:0] != u_phy.viol_expected[15:0])
      fail($sformatf("EVENTS.VIOLATIONS %0d, model %0d", events[15:0], u_phy.viol_expected));
    // Sweeps measured across a DRAM.MON_LAT write may be discarded or not
    if (events[31:16] < u_phy.short_expected || events[31:16] > u_phy.short_expected + u_phy.short_slack)
      fail($sformatf("EVENTS.SHORT %0d, model %0d%s", events[31:16], u_phy.short_expected,
                     u_phy.short_slack > 0 ? $sformatf(" to %0d", u_phy.short_expected + u_phy.short_slack) : ""));
    if (sweeps != u_phy.sweeps_seen)
      fail($sformatf("SWEEPS %0d, model %0d", sweeps, u_phy.sweeps_seen));
    /*verilator unroll_disable*/ for (int c = 0; c < CHANNELS; c++) begin
      /*verilator unroll_disable*/ for (int p = 0; p < 2; p++) begin
        if (u_phy.exq_count[c][p] != 0)
          fail($sformatf("channel %0d pc %0d: %0d expected code frames never sent", c, p, u_phy.exq_count[c][p]));
      end
    end
    $display("[%0d] events: violations %0d short %0d, sweeps %0d", u_phy.cycle, events[15:0], events[31:16], sweeps);
  endtask

  // ---------------------------------------------------------------------
  // Disturbances that any probing run can carry
  task automatic disturbances();
    if (has("contract")) begin
      u_phy.want_bank_state[3] = 1;
      u_phy.want_bank_state[6] = 1;
      u_ctl.violate_req[3] = 1;
      u_ctl.withdraw_req[6] = 1;
    end
    if (has("refresh")) begin
      /*verilator unroll_disable*/ for (int c = 0; c < CHANNELS; c++) begin
        u_ctl.refresh_on[c] = 1;
        u_ctl.refresh_at[c] = u_phy.cycle + 150 + 40 * c;
      end
    end
    if (has("short")) begin
      u_ctl.col_block_from[5] = u_phy.cycle + 100;
      u_ctl.col_block_until[5] = u_phy.cycle + 500;
    end
  endtask

  // ---------------------------------------------------------------------
  // Runs
  task automatic run_workload();
    int least;
    controllers(1, 0);
    // Votes on pseudo-channel 1 only: its frames then go out during the
    // next pseudo-channel 0 sweep, and no sweep in the rate window waits
    /*verilator unroll_disable*/ for (int c = 0; c < CHANNELS; c++) votes_toward_centre(c, 1);
    power_on();
    configure();
    /*verilator unroll_disable*/ for (int c = 0; c < CHANNELS; c++) begin
      init_records(c, 0);
      init_records(c, 1);
    end
    ahb_drain();
    $display("[%0d] every record written", u_phy.cycle);
    set_probe(1, 4);
    wait_first_return(2000);
    phy_cycles(100);
    disturbances();
    measure_rate(1200, '1, least);
    figure = least;
    $display("FIGURE burst_rate_pct %0d", least);
    if (least < 100) fail($sformatf("a channel checked %0d bursts per 100 cycles with every part granted", least));
    wait_sweeps(3, 6000);
    stop_and_drain();
    if (u_phy.moves_seen == 0) fail("no code moved in two sweeps of a pseudo-channel");
    if (u_phy.code_frames_checked < 2 * CHANNELS)
      fail($sformatf("only %0d code frames compared with the model", u_phy.code_frames_checked));
    check_records(8);
    check_point_bounds(10, 0);
    check_word_lanes('1, point_word(0, 0, 15));
    check_counts('1, 2);
    check_events();
  endtask

  task automatic run_idle();
    controllers(1, 0);
    power_on();
    configure();
    u_phy.quiet_dcb = 1;
    u_phy.quiet_lease = 1;
    set_probe(1, 0);
    phy_cycles(1500);
    /*verilator unroll_disable*/ for (int c = 0; c < CHANNELS; c++) begin
      if (u_phy.injected[c] != 0) fail($sformatf("channel %0d: retrainer commands with load 0", c));
    end
    check_events();
  endtask

  // The partial run opens with the partial power load's phase, LOAD 1 with
  // none of the controller's own traffic, and turns functional once the
  // first set of channels has swept both pseudo-channels. The load's window
  // needs this many cycles between the first return and that boundary.
  int partial_power_cycles = 1060;

  task automatic run_partial();
    int first_return;
    // Set the threshold above 31, among the counts of the soft edges
    cfg_thresh = 40;
    controllers(1, 0);
    power_on();
    configure();
    init_records(0, 0);
    init_records(0, 1);
    init_records(1, 0);
    init_records(1, 1);
    init_records(4, 0);
    init_records(9, 1);
    ahb_drain();

    // Power phase
    set_probe(1, 1);
    wait_first_return(2000);
    first_return = u_phy.cycle;
    $display("[%0d] first retrainer read returned", u_phy.cycle);
    wait_sweeps(1, 6000);
    $display("[%0d] sweep 1 at its last point", u_phy.cycle);
    wait_sweeps(2, 6000);
    $display("[%0d] sweep 2 at its last point", u_phy.cycle);
    // The partial load counts 1,000 cycles of this phase, 30 clear of each end
    if (u_phy.cycle - first_return < partial_power_cycles)
      fail($sformatf("power phase ends %0d cycles after the first return, the partial load needs %0d",
                     u_phy.cycle - first_return, partial_power_cycles));

    // Functional phase
    u_phy.hold_monitor = 0;
    u_ctl.zero_payload = 0;
    controllers(1, 10);
    $display("[%0d] power phase ends: controller traffic 10%%, mon_data random between returns, empty slot parts random",
             u_phy.cycle);
    disturbances();

    // Read counts of the channels whose edge finders now run, until the
    // next set's first sweep ends
    /*verilator unroll_disable*/ for (int w = 0; w < 24 && u_phy.sweeps_seen < 3; w++) begin
      /*verilator unroll_disable*/ for (int part = 0; part < 4; part++) check_count_word(4 * part, w, w % 8);
    end
    $display("[%0d] counts of channel 0 read while its edge finders ran", u_phy.cycle);
    wait_sweeps(3, 8000);
    /*verilator unroll_disable*/ for (int w = 0; w < 12; w++) begin
      /*verilator unroll_disable*/ for (int part = 0; part < 4; part++) check_count_word(4 * part + 1, w, w % 8);
    end
    $display("[%0d] counts of channel 1 read while its edge finders ran", u_phy.cycle);
    stop_and_drain();
    check_records();
    check_counts('1, 1);
    check_events();
  endtask

  task automatic run_phy_reset();
    logic [31:0] data;
    cfg_lease_max = 300;
    controllers(1, 0);
    /*verilator unroll_disable*/ for (int c = 0; c < 4; c++) u_ctl.traffic[c] = 10;
    /*verilator unroll_disable*/ for (int c = 0; c < CHANNELS; c++) u_ctl.ack_hold[c] = 1;
    power_on();
    configure();
    init_records(1, 0);
    ahb_drain();
    set_probe(1, 4);
    wait_first_return(2000);
    // Withhold the row parts of channels 0 to 3 across a lease bound, so
    // their open banks stay leased until the bound clears the entries
    /*verilator unroll_disable*/ for (int c = 0; c < 4; c++) begin
      u_ctl.row_block_from[c] = u_phy.cycle + 60;
      u_ctl.row_block_until[c] = u_phy.cycle + 400;
    end
    phy_cycles(420);
    if (u_phy.bound_clears == 0) fail("no lease reached its bound with the bank open");
    pulse_phy_reset(10, A_CTRL, RESET_CTRL, 1);
    reg_check(A_DWELL, RESET_DWELL, "DWELL after PHY reset");
    reg_check(A_LEASE, RESET_LEASE, "LEASE after PHY reset");
    reg_check(A_SWEEPS, 32'h0, "SWEEPS after PHY reset");
    phy_cycles(200);
    /*verilator unroll_disable*/ for (int c = 0; c < CHANNELS; c++) begin
      u_ctl.refresh_on[c] = 1;
      u_ctl.refresh_at[c] = u_phy.cycle + 10 * c;
    end
    configure();
    set_probe(1, 4);
    wait_first_return(3000);
    wait_sweeps(1, 4000);
    stop_and_drain();
    $display("acknowledgements held past their entry %0d, requests of their bank meanwhile %0d, waits %0d",
             u_ctl.holds_done.sum(), u_phy.same_bank_requests, u_ctl.same_bank_waits.sum());
    check_records();
    check_counts('1, 1);
    check_events();
    /*verilator unroll_disable*/ for (int round = 0; round < 3; round++) reset_owing_frames(round);
  endtask

  // Channels 0, 7, 11 and 15 (two on each DQ state RAM) move every DQ of
  // pc 0 in the first pc 0 sweep. Channel 0's results reach the records
  // about 170 cycles ahead of the other three, so its code frame goes out
  // first and theirs follow together. The first round resets the PHY domain
  // 1 to 5 cycles into channel 0's frame, which cuts it. The second resets
  // 1 to 5 cycles into the second frame, and the third 10 to 13 cycles after
  // the second frame starts, once it is out, so that both RAMs hold steps
  // that the PHY never received. A step that never reached the PHY must not
  // stay in the record, and one that did must stay.
  task automatic reset_owing_frames(input int round);
    int moving [4] = '{0, 7, 11, 15};
    int start;
    int wanted;
    int seen;
    int lag;
    int frames;
    int checked;
    int wrong;
    cfg_bursts = 8;
    cfg_timeout = 512;
    cfg_thresh = 16;
    cfg_base = 2;
    cfg_mon_lat = 16;
    cfg_lease_max = 3000;
    cfg_open_wait = 40;
    controllers(1, 0);
    /*verilator unroll_disable*/ for (int c = 0; c < CHANNELS; c++) begin
      u_ctl.refresh_on[c] = 0;
      centre_eyes(c, 0);
      centre_eyes(c, 1);
    end
    configure();

    // Write the records that are read back, with votes toward each eye
    foreach (moving[i]) begin
      int c;
      c = moving[i];
      offset_eyes(c, 0, 2);
      votes_toward_centre(c, 0);
      /*verilator unroll_disable*/ for (int d = round % 4; d < DQS; d += 4) begin
        int id;
        ahb_post(1, A_RECORDS + 16'(4 * (64 * c + d)),
                 make_record(u_phy.main_code[c][0][d], 0, 0, u_phy.init_vote[c][0][d], 0), 3'd2, 1, id);
      end
    end
    ahb_drain();

    // Wait for the first code frame, or the second
    start = u_phy.cycle;
    frames = u_phy.code_frames;
    set_probe(1, 4);
    wanted = (round == 0) ? 1 : 2;
    seen = 0;
    while (seen < wanted && u_phy.cycle - start < 3000) begin
      if (u_phy.code_frame_start > start) begin
        seen++;
        start = u_phy.code_frame_start;
      end
      @(posedge phy_clk);
    end
    if (seen < wanted) begin
      fail($sformatf("%0d of %0d code frames within 3000 cycles of a sweep that moves every DQ of pc 0 in four channels",
                     seen, wanted));
      return;
    end

    // Reset the PHY domain inside that frame, or once it is out
    lag = (round < 2) ? $urandom % 5 : 9 + $urandom % 4;
    wait_phy_until(u_phy.code_frame_start + lag);
    @(negedge phy_clk);
    phy_rst_n <= 1'b0;
    u_phy.reset_fall = u_phy.cycle;
    $display("[%0d] PHY reset %0d cycles after channel %0d's code frame started", u_phy.cycle,
             u_phy.cycle - u_phy.code_frame_start, u_phy.code_frame_channel);
    phy_cycles(10);
    @(negedge phy_clk);
    phy_rst_n <= 1'b1;
    u_phy.reset_rise = u_phy.cycle;
    wait_phy_ready();
    precharge_all();
    $display("[%0d] %0d code frames completed before the reset", u_phy.cycle, u_phy.code_frames - frames);
    if (u_phy.code_frames - frames != round)
      fail($sformatf("%0d code frames completed before the reset, where the round plans %0d",
                     u_phy.code_frames - frames, round));

    // Compare each record's main code with the PHY's
    checked = 0;
    wrong = 0;
    foreach (moving[i]) begin
      int c;
      c = moving[i];
      /*verilator unroll_disable*/ for (int d = round % 4; d < DQS; d += 4) begin
        logic [31:0] data;
        reg_read(A_RECORDS + 16'(4 * (64 * c + d)), data);
        checked++;
        if (int'(data[7:0]) != u_phy.main_code[c][0][d]) begin
          wrong++;
          fail($sformatf("record of channel %0d pc 0 DQ %0d holds code %0d after a PHY-domain reset, the PHY holds %0d",
                         c, d, data[7:0], u_phy.main_code[c][0][d]));
        end
      end
    end
    $display("[%0d] %0d records compared with the PHY's codes after the reset, %0d differ", u_phy.cycle, checked, wrong);
  endtask

  // AHB reset in one phase of a PHY-register write
  task automatic ahb_reset_during(input int phase, input logic [15:0] addr, input logic [31:0] old_value,
                                  input logic [31:0] new_value, input logic [15:0] first_addr,
                                  input logic [31:0] first_value);
    int id;
    int kind;
    logic [31:0] data;
    string names [3] = '{"address phase", "waiting", "completing"};
    @(posedge ahb_clk);
    ahb_post(1, addr, new_value, 3'd2, 0, id);
    case (phase)
      0: begin
        @(negedge ahb_clk);
        ahb_rst_n <= 1'b0;
      end
      1: begin
        do @(negedge ahb_clk); while (ahb_phase_seen != 1);
        @(negedge ahb_clk);
        ahb_rst_n <= 1'b0;
      end
      default: begin
        do @(negedge ahb_clk); while (ahb_phase_seen != 2 && resp_id[id % RESP_SLOTS] != id);
        if (resp_id[id % RESP_SLOTS] == id) ahb_rst_n <= 1'b0;
      end
    endcase
    if (phase == 2 && ahb_rst_n !== 1'b0) begin
      @(negedge ahb_clk);
      ahb_rst_n <= 1'b0;
    end
    repeat (3) @(negedge ahb_clk);
    ahb_rst_n <= 1'b1;
    repeat (4) @(posedge ahb_clk);
    ahb_post(0, first_addr, '0, 3'd2, 0, id);
    ahb_wait(id, kind, data);
    if (kind == RESP_RESET) fail("access in the first cycle after AHB reset got no response");
    else if (kind == RESP_OKAY && data !== first_value)
      fail($sformatf("read of %h in the first cycle after AHB reset: %h, expected %h", first_addr, data,
                     first_value));
    $display("[%0d] AHB reset in the %s: first access %s", u_phy.cycle, names[phase],
             kind == RESP_OKAY ? "OKAY" : "ERROR");
    wait_phy_ready();
    reg_read(addr, data);
    if (phase == 0) begin
      if (data !== old_value && data !== new_value)
        fail($sformatf("register %h torn by AHB reset in the address phase: %h (old %h, new %h)", addr, data,
                       old_value, new_value));
    end else if (data !== new_value) begin
      fail($sformatf("register %h after AHB reset in the %s: %h, expected %h", addr, names[phase], data, new_value));
    end
  endtask

  task automatic run_ahb_reset();
    logic [31:0] data;
    int id;
    int kind;
    controllers(1, 10);
    power_on();
    ahb_reset_during(0, A_DWELL, RESET_DWELL, 32'h00FE_AADF, A_ID, ID_VALUE);
    ahb_reset_during(1, A_LEASE, RESET_LEASE, 32'h0A5B_0C3E, A_EDGE, RESET_EDGE);
    ahb_reset_during(2, A_EDGE, RESET_EDGE, 32'h0000_0B2D, A_LEASE, 32'h0A5B_0C3E);
    // Read in flight discarded by the reset
    @(posedge ahb_clk);
    ahb_post(0, A_DWELL, '0, 3'd2, 0, id);
    do @(negedge ahb_clk); while (ahb_phase_seen != 1 && resp_id[id % RESP_SLOTS] != id);
    ahb_rst_n <= 1'b0;
    repeat (2) @(negedge ahb_clk);
    ahb_rst_n <= 1'b1;
    repeat (4) @(posedge ahb_clk);
    ahb_post(0, A_EDGE, '0, 3'd2, 0, id);
    ahb_wait(id, kind, data);
    if (kind == RESP_OKAY && data !== 32'h0000_0B2D)
      fail($sformatf("read after a discarded read returned %h, expected EDGE %h", data, 32'h0000_0B2D));
    wait_phy_ready();
    reg_check(A_EDGE, 32'h0000_0B2D, "EDGE after a discarded read");
    reg_check(A_ID, ID_VALUE, "ID");
    reg_check(A_STATUS, 32'h1, "STATUS");
    // Illegal accesses
    ahb_access(1, A_ID, 32'h1, kind, data);
    if (kind != RESP_ERROR) fail("write to ID not answered with ERROR");
    ahb_access(0, 16'h0030, '0, kind, data);
    if (kind != RESP_ERROR) fail("read of unmapped 0x0030 not answered with ERROR");
    begin
      ahb_post(0, A_CTRL, '0, 3'd1, 0, id);
      ahb_wait(id, kind, data);
      if (kind != RESP_ERROR) fail("halfword read not answered with ERROR");
    end
    ahb_access(1, A_SWEEPS, 32'h5, kind, data);
    if (kind != RESP_ERROR) fail("write to SWEEPS not answered with ERROR");
    ahb_access(1, A_COUNTS, 32'h5, kind, data);
    if (kind != RESP_ERROR) fail("write to the error-count window not answered with ERROR");
    register_walk();
    test_mode_reset();
  endtask

  // Write every writable bit of the PHY-domain registers and read it back,
  // at both phases of the AHB clock against the PHY clock
  task automatic register_walk();
    logic [15:0] addrs [5] = '{A_CTRL, A_DWELL, A_EDGE, A_DRAM, A_LEASE};
    logic [31:0] masks [5] = '{32'h0000_000F, 32'h00FF_FFFF, 32'h0000_0FFF, 32'h003F_FFFF, 32'h0FFF_0FFF};
    logic [31:0] restore [5] = '{RESET_CTRL, RESET_DWELL, RESET_EDGE, RESET_DRAM, RESET_LEASE};
    int checked;
    checked = 0;
    // Let the AHB clock drift against the PHY clock, so the crossing takes
    // the held data at every phase
    ahb_period = 2.52;
    /*verilator unroll_disable*/ for (int r = 0; r < 5; r++) begin
      /*verilator unroll_disable*/ for (int n = 0; n < 10; n++) begin
        logic [31:0] value;
        case (n)
          0, 1: value = 32'hFFFF_FFFF;
          2, 3: value = 32'h0;
          4, 5: value = 32'hAAAA_AAAA;
          6, 7: value = 32'h5555_5555;
          default: value = $urandom;
        endcase
        // Keep probing stopped
        if (r == 0 && value[3:1] != 3'd0) value[0] = 1'b0;
        repeat (n % 2) @(posedge ahb_clk);
        reg_write(addrs[r], value);
        repeat ((n / 2) % 2) @(posedge ahb_clk);
        reg_check(addrs[r], value & masks[r], $sformatf("register %h after writing %h", addrs[r], value));
        checked++;
      end
      reg_write(addrs[r], restore[r]);
    end
    ahb_period = 2.5;
    $display("[%0d] %0d register values written and read back", u_phy.cycle, checked);
  endtask

  // With test_mode high the AHB reset port resets the slave on the next edge
  task automatic test_mode_reset();
    int id;
    @(posedge ahb_clk);
    ahb_post(0, A_DWELL, '0, 3'd2, 0, id);
    do @(negedge ahb_clk); while (ahb_phase_seen != 1 && resp_id[id % RESP_SLOTS] != id);
    if (resp_id[id % RESP_SLOTS] == id) fail("PHY-domain read completed without a wait state");
    test_mode = 1'b1;
    ahb_rst_n <= 1'b0;
    @(negedge ahb_clk);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail($sformatf("test mode: AHB reset not in effect one edge after the port fell (hreadyout %b hresp %b)",
                     ahb_hreadyout, ahb_hresp));
    $display("[%0d] test mode: AHB reset took effect on the first edge", u_phy.cycle);
    repeat (2) @(negedge ahb_clk);
    ahb_rst_n <= 1'b1;
    repeat (6) @(negedge ahb_clk);
    test_mode = 1'b0;
    wait_phy_ready();
    reg_check(A_ID, ID_VALUE, "ID after the test-mode reset");
  endtask

  task automatic run_refresh();
    controllers(1, 0);
    // Leave channel 3 without a closed bank until its refresh, so it must not lease
    keep_open[3] = 1;
    power_on();
    configure();
    init_records(2, 0);
    ahb_drain();
    set_probe(1, 4);
    wait_first_return(2000);
    /*verilator unroll_disable*/ for (int c = 0; c < CHANNELS; c++) begin
      u_ctl.refresh_on[c] = 1;
      u_ctl.refresh_at[c] = u_phy.cycle + 100 + 45 * c;
    end
    wait_sweeps(2, 8000);
    stop_and_drain();
    /*verilator unroll_disable*/ for (int c = 0; c < CHANNELS; c++) begin
      if (u_ctl.refreshes_done[c] == 0) fail($sformatf("channel %0d: no refresh done", c));
      $display("channel %0d: release answered in %0d cycles at most", c, u_phy.release_max[c]);
    end
    check_records();
    check_counts('1, 1);
    check_events();
    short_leases();
  endtask

  // Leases of 100 cycles whose row parts are withheld from before the entry
  // starts to end until just before its last 4 cycles, so that every PRE
  // that is not dropped leaves there
  task automatic short_leases();
    int bound_before;
    int late_before;
    cfg_lease_max = 100;
    cfg_open_wait = 20;
    cfg_bursts = 8;
    cfg_timeout = 100;
    controllers(1, 0);
    /*verilator unroll_disable*/ for (int c = 0; c < CHANNELS; c++) begin
      u_ctl.refresh_on[c] = 0;
      u_ctl.late_hold_from[c] = 45;
      u_ctl.late_hold_until[c] = 94;
      u_ctl.ack_fast[c] = 1;
      u_phy.want_bank_state[c] = 1;
    end
    configure();
    bound_before = u_phy.bound_clears;
    late_before = u_phy.late_pres;
    set_probe(1, 4);
    $display("[%0d] LEASE.MAX 100, row parts withheld while an entry is 45 to 94 cycles old", u_phy.cycle);
    phy_cycles(1500);
    stop_and_drain();
    $display("%0d entries cleared at the bound with the bank open, %0d PREs in the 8 cycles before the last 4",
             u_phy.bound_clears - bound_before, u_phy.late_pres - late_before);
    if (u_phy.bound_clears - bound_before + u_phy.late_pres - late_before == 0)
      fail("no lease ended near its bound with LEASE.MAX 100");
    /*verilator unroll_disable*/ for (int c = 0; c < CHANNELS; c++) begin
      u_ctl.late_hold_until[c] = 0;
      u_ctl.ack_fast[c] = 0;
    end
    check_counts('1, 1);
    check_events();
  endtask

  task automatic run_contract();
    controllers(1, 0);
    u_ctl.traffic[6] = 5;
    power_on();
    configure();
    init_records(3, 0);
    init_records(3, 1);
    ahb_drain();
    set_probe(1, 4);
    wait_first_return(2000);
    phy_cycles(200);
    u_phy.want_bank_state[3] = 1;
    u_phy.want_bank_state[6] = 1;
    u_ctl.violate_req[3] = 1;
    // Violate on the second entry of a pair and hold the acknowledgement
    // late, so the entry's request again meets the acknowledgement rest
    u_ctl.violate_mask[3] = 4'b1010;
    u_ctl.ack_hold[3] = 1;
    u_ctl.withdraw_req[6] = 1;
    u_phy.want_bank_state[1] = 1;
    u_ctl.withdraw_req[1] = 1;
    // Withdraw the second entry of each pair on channel 3
    u_ctl.withdraw_req[3] = 2;
    u_ctl.withdraw_mask[3] = 4'b1010;
    u_phy.want_bank_state[9] = 1;
    u_ctl.trap_pc[9] = 1;
    u_ctl.trap_req[9] = 1;
    wait_sweeps(2, 8000);
    stop_and_drain();
    if (u_ctl.traps_done[9] == 0)
      fail($sformatf("no ACT in the slot after a request on channel 9 (%0d requests came too early)",
                     u_ctl.traps_missed[9]));
    if (u_ctl.violations_done[3] != 1) fail("the contract violation was not made");
    if (u_phy.viol_expected == 0) fail("no contract violation seen on phy_cmd");
    $display("withdrawn requests %0d (controller ACTs %0d)", u_phy.withdrawals, u_ctl.withdrawals_done[6]);
    check_records();
    check_counts('1, 1);
    check_events();
    // Clear the events by writing ones
    reg_write(A_EVENTS, 32'hFFFF_FFFF);
    reg_check(A_EVENTS, 32'h0, "EVENTS after write 1 to clear");
    u_phy.viol_expected = 0;
    u_phy.short_expected = 0;
    double_hits();
  endtask

  // PREab to an acknowledged pair in two consecutive slots, on channel 0
  // alone and then on channel 8 with a RD to each bank of the other pair
  task automatic double_hits();
    cfg_bursts = 32;
    configure();
    set_probe(1, 4);
    double_hit(0, 0, 4);
    double_hit(8, 1, 6);
    stop_and_drain();
    check_counts('1, 1);
    check_events();
  endtask

  task automatic double_hit(input int c, input bit reads, input int planned);
    logic [31:0] events_before;
    logic [31:0] events_after;
    int hits;
    int start;
    string with_reads;
    with_reads = "";
    if (reads) with_reads = " with a RD to each bank of the other pair";
    reg_read(A_EVENTS, events_before);
    hits = u_phy.viol_by_channel[c];
    u_phy.want_bank_state[c] = 1;
    u_ctl.double_hit_reads[c] = reads;
    u_ctl.double_hit_req[c] = 1;
    start = u_phy.cycle;
    while (u_ctl.double_hit_req[c] && u_phy.cycle - start < 4000) @(posedge phy_clk);
    phy_cycles(20);
    hits = u_phy.viol_by_channel[c] - hits;
    reg_read(A_EVENTS, events_after);
    if (u_ctl.double_hit_req[c]) begin
      fail($sformatf("channel %0d: both lease pairs never held long enough for the PREab case", c));
      u_ctl.double_hit_req[c] = 0;
    end else if (hits != planned) begin
      fail($sformatf("channel %0d: the PREab case hit %0d entries, planned %0d", c, hits, planned));
    end else if (events_after[15:0] - events_before[15:0] != 16'(hits)) begin
      fail($sformatf("channel %0d: EVENTS.VIOLATIONS rose by %0d after PREabs to an acknowledged pair in slots t and t + 1%s, expected %0d, one per entry hit",
                     c, events_after[15:0] - events_before[15:0],
                     with_reads, hits));
    end
    $display("[%0d] channel %0d: EVENTS.VIOLATIONS rose by %0d, %0d entries hit", u_phy.cycle, c,
             events_after[15:0] - events_before[15:0], hits);
  endtask

  task automatic run_gate_open();
    int start;
    int done;
    int first;
    cfg_open_wait = DEF_OPEN_WAIT;
    controllers(1, 5);
    power_on();
    configure();

    // Start well after the gate has closed at the end of the first wait
    u_phy.quiet_lease = 1;
    wait_phy_until(u_phy.reset_rise + cfg_open_wait + 300);
    u_phy.quiet_lease = 0;
    start = u_phy.cycle;
    set_probe(1, 4);
    done = u_phy.cycle;
    while (u_phy.requests.sum() == 0 && u_phy.cycle - start < 2000) @(posedge phy_clk);
    first = u_phy.cycle;
    $display("[%0d] first lease request %0d cycles after the CTRL write started, %0d after it completed",
             u_phy.cycle, first - start, first - done);
    if (first - start < cfg_open_wait) fail($sformatf("lease requested %0d cycles after the gate opened",
                                                      first - start));
    if (first - done > cfg_open_wait + 40)
      fail($sformatf("first lease request %0d cycles after the gate opened, bound %0d", first - done,
                     cfg_open_wait + 40));
    wait_sweeps(2, 8000);
    stop_and_drain();

    // Start again once the gates have closed, so every channel waits anew
    phy_cycles(200);
    restart_wait();
    stop_and_drain();
    check_counts('1, 1);
    check_events();
    joining_sets();
  endtask

  // LOAD 1 with points that time out after 100 cycles. A channel that joins
  // the probing set at a set change has leased ahead, so it checks a burst
  // in every cycle of its first sweep and loses none. The first sweep after
  // the start is left out, since its channels wait OPEN_WAIT.
  task automatic joining_sets();
    int first;
    cfg_bursts = 32;
    cfg_timeout = 100;
    controllers(1, 0);
    configure();
    set_probe(1, 1);
    first = u_phy.sweeps_seen;
    wait_sweeps(first + 1, 6000);
    u_phy.every_cycle = 1;
    $display("[%0d] LOAD 1, DWELL.TIMEOUT 100: bursts checked in every cycle from the next sweep on", u_phy.cycle);
    wait_sweeps(first + 4, 6000);
    u_phy.every_cycle = 0;
    stop_and_drain();
    $display("%0d sweeps of a channel checked for a burst in every cycle", u_phy.spans_checked);
    if (u_phy.spans_checked < 12) fail($sformatf("only %0d sweeps of a channel checked for a burst in every cycle",
                                                 u_phy.spans_checked));
    check_counts('1, 1);
    check_events();
  endtask

  // First lease request of every channel after a start with load 4
  task automatic restart_wait();
    int at_start [CHANNELS];
    int first [CHANNELS];
    int start;
    int waiting;
    /*verilator unroll_disable*/ for (int c = 0; c < CHANNELS; c++) begin
      at_start[c] = u_phy.requests[c];
      first[c] = -1;
    end
    start = u_phy.cycle;
    set_probe(1, 4);
    waiting = CHANNELS;
    while (waiting > 0 && u_phy.cycle - start < cfg_open_wait + 1000) begin
      @(posedge phy_clk);
      /*verilator unroll_disable*/ for (int c = 0; c < CHANNELS; c++) begin
        if (first[c] < 0 && u_phy.requests[c] != at_start[c]) begin
          first[c] = u_phy.cycle;
          waiting--;
          if (first[c] - start < cfg_open_wait)
            fail($sformatf("channel %0d: lease requested %0d cycles after a restart, OPEN_WAIT %0d", c,
                           first[c] - start, cfg_open_wait));
        end
      end
    end
    if (waiting > 0) fail($sformatf("%0d channels requested no lease after a restart", waiting));
    $display("[%0d] every channel requested a lease after the restart", u_phy.cycle);
  endtask

  task automatic run_window();
    logic [31:0] data;
    int id;
    int kind;
    // Only channel 14 moves, on pseudo-channel 1, so its frames are compared alone
    cfg_bursts = 4;
    /*verilator unroll_disable*/ for (int c = 0; c < CHANNELS; c++) begin
      centre_eyes(c, 0);
      if (c != 14) centre_eyes(c, 1);
    end
    votes_toward_centre(14, 1);
    controllers(1, 0);
    power_on();
    configure();
    init_records(14, 1);
    ahb_drain();
    set_probe(1, 4);
    wait_sweeps(4, 6000);
    stop_and_drain();
    if (u_phy.code_frames_checked == 0) fail("channel 14 sent no code frame");
    check_records();
    check_counts('1, 3);
    // Every channel's counts after a PHY reset, first access in the first cycle
    pulse_phy_reset(6, A_COUNTS + 16'h0800 * 3, {u_phy.exp_mem[3][0][3], u_phy.exp_mem[3][0][2],
                    u_phy.exp_mem[3][0][1], u_phy.exp_mem[3][0][0]}, u_phy.exp_known[3][0]);
    check_counts('1, 1);
    // AHB reset, then a window read in the first cycle
    @(negedge ahb_clk);
    ahb_rst_n <= 1'b0;
    repeat (3) @(negedge ahb_clk);
    ahb_rst_n <= 1'b1;
    repeat (4) @(posedge ahb_clk);
    ahb_post(0, A_COUNTS + 16'h0800 * 9 + 16'h20 * 7 + 4 * 2, '0, 3'd2, 0, id);
    ahb_wait(id, kind, data);
    if (kind == RESP_RESET) fail("window read after AHB reset got no response");
    if (kind == RESP_OKAY && u_phy.exp_known[9][7] &&
        data !== {u_phy.exp_mem[9][7][11], u_phy.exp_mem[9][7][10], u_phy.exp_mem[9][7][9], u_phy.exp_mem[9][7][8]})
      fail($sformatf("window read after AHB reset: %h", data));
    $display("[%0d] window read after AHB reset: %s", u_phy.cycle, kind == RESP_OKAY ? "OKAY" : "ERROR");
    wait_phy_ready();
    reset_meets_access();
    check_counts('1, 1);
  endtask

  // Start a PHY-domain read at every PHY cycle of lead after the PHY reset
  // port falls, so PHY_READY falls at each point of the access, and expect
  // ERROR every time
  task automatic reset_meets_access();
    int kind;
    int id;
    logic [31:0] rdata;
    /*verilator unroll_disable*/ for (int lead = 0; lead < 13; lead++) begin
      @(negedge phy_clk);
      phy_rst_n <= 1'b0;
      u_phy.reset_fall = u_phy.cycle;
      phy_cycles(lead);
      @(posedge ahb_clk);
      ahb_post(0, A_DWELL, '0, 3'd2, 0, id);
      ahb_wait(id, kind, rdata);
      if (kind != RESP_ERROR)
        fail($sformatf("PHY-domain read %0d PHY cycles after the PHY reset fell: %s response, expected ERROR", lead,
                       kind == RESP_OKAY ? "OKAY" : "no"));
      phy_cycles(8);
      @(negedge phy_clk);
      phy_rst_n <= 1'b1;
      u_phy.reset_rise = u_phy.cycle;
      wait_phy_ready();
    end
    $display("[%0d] PHY-domain reads at 13 leads after the PHY reset fell answered with ERROR", u_phy.cycle);
  endtask

  task automatic run_load_change();
    controllers(1, 0);
    power_on();
    set_probe(1, 4);
    configure();
    wait_first_return(2000);
    phy_cycles(300);
    set_probe(1, 2);
    wait_sweeps(3, 9000);
    stop_and_drain();
    check_counts('1, 1);
    check_events();
    late_frames(CHANNELS'(1) << 14, 0, 0);
    late_frames(CHANNELS'(1) << 6, 0, 0);
    late_frames(CHANNELS'(1) << 0, 0, 0);
    late_frames(CHANNELS'(1) << 1, 8, 1);
    latency_stopped();
    latency_running();
    latency_cut();
    latency_spacing();
    latency_lag();
    latency_stress();
  endtask

  // Every lane of word 0 in one channel of each partition, and one lane of
  // every channel
  task automatic check_latency_counts(input string note);
    count_note = note;
    check_word_lanes(16'h1111, point_word(0, 0, 0));
    check_counts('1, 1);
    count_note = "";
  endtask

  // DRAM.MON_LAT written 5 to 10 cycles after SWEEPS shows that the stop has
  // taken effect. The error counts of later sweeps must belong to their
  // points.
  task automatic latency_stopped();
    logic [31:0] sweeps;
    int in_flight;
    int tries;
    cfg_bursts = 8;
    cfg_timeout = 200;
    cfg_thresh = 16;
    cfg_base = 4;
    cfg_mon_lat = 20;
    cfg_open_wait = 30;
    cfg_lease_max = 3000;
    // Leave the records out, since counts of the wrong point would move them
    /*verilator unroll_disable*/ for (int c = 0; c < CHANNELS; c++) begin
      centre_eyes(c, 1);
      offset_eyes(c, 0, 3);
      u_phy.tracked[c] = '{0, 0};
    end
    configure();
    set_probe(1, 4);
    wait_sweeps(u_phy.sweeps_seen + 2, 6000);
    set_probe(0, 0);

    // Read SWEEPS until it counts the sweep in force
    tries = 0;
    do begin
      reg_read(A_SWEEPS, sweeps);
      tries++;
    end while (!(u_phy.probe_last_idx == 31 && sweeps == u_phy.sweeps_seen) && tries < 400);
    phy_cycles(5 + $urandom % 6);
    in_flight = 0;
    /*verilator unroll_disable*/ for (int c = 0; c < CHANNELS; c++) begin
      /*verilator unroll_disable*/ for (int slot = 0; slot < 64; slot++) in_flight += u_phy.rt_valid[c][slot];
    end
    cfg_mon_lat = 50;
    u_phy.cfg_mon_lat = cfg_mon_lat;
    reg_write(A_DRAM, {10'h0, cfg_mon_lat[5:0], DEF_RSV_ROW});
    $display("[%0d] DRAM.MON_LAT 50 written once SWEEPS read %0d, %0d reads in flight", u_phy.cycle, sweeps,
             in_flight);

    // Start again once the leases have ended
    while (ctl_lease != '0) @(posedge phy_clk);
    set_probe(1, 4);
    wait_sweeps(u_phy.sweeps_seen + 3, 6000);
    stop_and_drain();
    check_latency_counts(", after DRAM.MON_LAT was written with probing stopped");
    check_events();
  endtask

  // DRAM.MON_LAT written while a sweep runs. Only the reads sent from the old
  // latency before the write up to its OKAY are in flight: their returns,
  // and the points that they can reach up to the old latency and 8 cycles
  // after the OKAY, are left out of the model. Every read sent after the OKAY must return after the probe
  // byte of its own point, while the monitor samples its pseudo-channel, and
  // every point that begins after that window must have its own counts.
  task automatic latency_write(input int new_lat);
    u_phy.lat_fuzzy_from = u_phy.cycle - cfg_mon_lat;
    u_phy.lat_fuzzy_until = u_phy.cycle + 10000;
    u_phy.lat_fuzzy_tail = cfg_mon_lat + 8;
    u_phy.cfg_changed = u_phy.cycle + 10000;
    u_phy.cfg_mon_lat = new_lat;
    reg_write(A_DRAM, {10'h0, 6'(new_lat), DEF_RSV_ROW});
    u_phy.lat_fuzzy_until = u_phy.cycle;
    u_phy.cfg_changed = u_phy.lat_fuzzy_until + u_phy.lat_fuzzy_tail;
    $display("[%0d] DRAM.MON_LAT %0d written at point %0d of pc %0d, MON_LAT was %0d", u_phy.cycle, new_lat,
             u_phy.probe_last_idx, u_phy.mon_pc[0], cfg_mon_lat);
    cfg_mon_lat = new_lat;
  endtask

  // DRAM.MON_LAT written at point 6 of a sweep, first shorter and then
  // longer. The points and sweeps that the reads in flight can reach are
  // left out, and the later sweeps must have the right counts.
  task automatic latency_running();
    int start;
    int new_lat;
    cfg_mon_lat = 40;
    configure();
    /*verilator unroll_disable*/ for (int round = 0; round < 2; round++) begin
      while (ctl_lease != '0) @(posedge phy_clk);
      set_probe(1, 4);
      start = u_phy.cycle;
      while (!(u_phy.probe_last_idx == 6 && u_phy.probe_last > start) && u_phy.cycle - start < 4000)
        @(posedge phy_clk);
      // A cut past the gap between points, then a longer latency
      new_lat = (round == 0) ? 8 + $urandom % 12 : cfg_mon_lat + 1 + $urandom % (63 - cfg_mon_lat);
      latency_write(new_lat);
      wait_sweeps(u_phy.sweeps_seen + 3, 6000);
      stop_and_drain();
      check_latency_counts($sformatf(", in a sweep after DRAM.MON_LAT was written in mid-sweep (now %0d)", new_lat));
    end
    check_events();
  endtask

  // DRAM.MON_LAT lowered in the eleventh point of a pseudo-channel 1 sweep,
  // with points of BURSTS reads, 17 cycles apart. The probe frames queued
  // under the old latency and the first ones under the new must still go
  // out 8 cycles apart at least (the probe byte check of the PHY model).
  task automatic latency_cut();
    int start;
    int lat_from [5] = '{33, 63, 45, 30, 20};
    int lat_to [5] = '{12, 40, 21, 21, 8};
    cfg_bursts = 8;
    cfg_timeout = 200;
    cfg_thresh = 16;
    cfg_base = 4;
    cfg_open_wait = 30;
    cfg_lease_max = 3000;
    /*verilator unroll_disable*/ for (int round = 0; round < 5; round++) begin
      while (ctl_lease != '0) @(posedge phy_clk);
      cfg_mon_lat = lat_from[round];
      configure();
      set_probe(1, 4);
      start = u_phy.cycle;
      while (!(u_phy.probe_last_idx == 10 && u_phy.probe_last > start && u_phy.mon_pc[0] == 1) &&
             u_phy.cycle - start < 6000)
        @(posedge phy_clk);
      if (u_phy.cycle - start >= 6000) fail("no pseudo-channel 1 sweep reached its eleventh point");
      latency_write(lat_to[round]);
      wait_sweeps(u_phy.sweeps_seen + 2, 6000);
      stop_and_drain();
    end
    check_latency_counts(", in a sweep after DRAM.MON_LAT was lowered in mid-sweep");
    check_events();
  endtask

  // DRAM.MON_LAT lowered from 30 to 8 with points of exactly 20 cycles
  // (DWELL.TIMEOUT 20, BURSTS 32), the write posted so that it applies a few
  // cycles after the probe byte of point 7. Point 8's frame is then behind
  // its cycle with no frame queued after it, and must still wait until 8
  // cycles after the probe byte before it.
  task automatic latency_spacing();
    int start;
    int on_time_gap;
    int late_gap;
    cfg_bursts = 32;
    cfg_timeout = 20;
    cfg_thresh = 16;
    cfg_base = 4;
    cfg_mon_lat = 30;
    cfg_open_wait = 30;
    cfg_lease_max = 3000;
    while (ctl_lease != '0) @(posedge phy_clk);
    configure();
    set_probe(1, 4);
    start = u_phy.cycle;
    while (!(u_phy.probe_last_idx == 6 && u_phy.probe_last > start) && u_phy.cycle - start < 4000)
      @(posedge phy_clk);
    if (u_phy.cycle - start >= 4000) fail("no sweep reached its seventh point");

    // Post the write 6 cycles ahead of point 7's probe byte. The crossing
    // applies it 8 to 10 cycles later, on an AHB clock edge, which puts it
    // 2 to 4 cycles after that byte.
    phy_cycles(14);
    latency_write(8);
    while (u_phy.probe_last_idx < 8 && u_phy.cycle - start < 6000) @(posedge phy_clk);
    on_time_gap = u_phy.probe_at[7] - u_phy.probe_at[6];
    late_gap = u_phy.probe_at[8] - u_phy.probe_at[7];
    $display("[%0d] probe bytes of points 6, 7 and 8 went out %0d and %0d cycles apart", u_phy.cycle, on_time_gap,
             late_gap);
    if (on_time_gap != 20 || late_gap > 8)
      fail($sformatf("DRAM.MON_LAT write not applied within 7 cycles after point 7's probe byte (gaps %0d and %0d)",
                     on_time_gap, late_gap));
    wait_sweeps(u_phy.sweeps_seen + 2, 6000);
    stop_and_drain();
    check_events();
  endtask

  // DRAM.MON_LAT lowered to 8 from far above it: once after the probe byte
  // of edge 1, k 7 of a pseudo-channel 1 sweep with points of BURSTS reads,
  // 17 cycles apart, and once in a pseudo-channel 0 sweep whose points all
  // last 8 cycles (DWELL.TIMEOUT 8, BURSTS 32). The reads sent after the
  // write must return after the probe byte of their point and within their
  // own sweep, and the later sweeps must have the right counts.
  task automatic latency_lag();
    int start;
    int lat_from [2] = '{58, 59};
    int bursts [2] = '{8, 32};
    int timeout [2] = '{200, 8};
    int at_pc [2] = '{1, 0};
    int at_point [2] = '{23, 12};
    cfg_thresh = 16;
    cfg_base = 4;
    cfg_open_wait = 30;
    cfg_lease_max = 3000;
    /*verilator unroll_disable*/ for (int round = 0; round < 2; round++) begin
      while (ctl_lease != '0) @(posedge phy_clk);
      cfg_bursts = bursts[round];
      cfg_timeout = timeout[round];
      cfg_mon_lat = lat_from[round];
      configure();
      set_probe(1, 4);
      start = u_phy.cycle;
      while (!(u_phy.probe_last_idx == at_point[round] && u_phy.probe_last > start &&
               u_phy.mon_pc[0] == at_pc[round]) && u_phy.cycle - start < 8000)
        @(posedge phy_clk);
      if (u_phy.cycle - start >= 8000)
        fail($sformatf("no pseudo-channel %0d sweep reached point %0d", at_pc[round], at_point[round]));
      phy_cycles(4);
      latency_write(8);
      wait_sweeps(u_phy.sweeps_seen + 3, 8000);
      stop_and_drain();
      check_latency_counts($sformatf(", in a sweep after DRAM.MON_LAT was lowered from %0d to 8 (round %0d)",
                                     lat_from[round], round));
    end
    check_events();
  endtask

  // Random DRAM.MON_LAT writes in mid-sweep, with +latency_stress=N rounds
  // (none by default). Each round draws the latencies, the point length and
  // the write's moment, and checks the later sweeps' counts.
  task automatic latency_stress();
    int rounds;
    int bursts [3] = '{8, 16, 32};
    int timeout [5] = '{8, 12, 17, 30, 200};
    if (!$value$plusargs("latency_stress=%d", rounds)) rounds = 0;
    /*verilator unroll_disable*/ for (int round = 0; round < rounds; round++) begin
      int new_lat;
      while (ctl_lease != '0) @(posedge phy_clk);
      cfg_bursts = bursts[$urandom % 3];
      cfg_timeout = timeout[$urandom % 5];
      cfg_mon_lat = 8 + $urandom % 56;
      new_lat = 8 + $urandom % 56;
      configure();
      set_probe(1, 4);
      wait_first_return(4000);
      phy_cycles($urandom % 1500);
      $display("[%0d] stress round %0d: BURSTS %0d, TIMEOUT %0d", u_phy.cycle, round, cfg_bursts, cfg_timeout);
      latency_write(new_lat);
      wait_sweeps(u_phy.sweeps_seen + 4, 16000);
      stop_and_drain();
      check_latency_counts($sformatf(", after stress round %0d", round));
    end
    if (rounds > 0) check_events();
  endtask

  // Withhold the column parts of some channels for a while
  task automatic starve(input bit [CHANNELS-1:0] channels, input int length);
    /*verilator unroll_disable*/ for (int c = 0; c < CHANNELS; c++) begin
      if (!channels[c]) continue;
      u_ctl.col_block_from[c] = u_phy.cycle;
      u_ctl.col_block_until[c] = u_phy.cycle + length;
    end
  endtask

  // Shape three sweeps as they begin: a pc 1 sweep that every channel
  // loses, a pc 0 sweep that follows it without a gap, and a pc 1 sweep in
  // which the given channels are starved. With both set, they are starved
  // in the pc 0 sweep too.
  task automatic shape_sweeps(input bit [CHANNELS-1:0] last_starved, input bit both, output int sweep_start);
    int step;
    int start;
    step = 0;
    sweep_start = -1;
    start = u_phy.cycle;
    while (step < 3 && u_phy.cycle - start < 6000) begin
      @(posedge phy_clk);
      if (u_phy.probe_last_idx != 0 || u_phy.probe_last == sweep_start) continue;
      sweep_start = u_phy.probe_last;
      if (u_phy.mon_pc[14] == 0) begin
        if (step == 1) begin
          if (both) starve(last_starved, 30);
          step = 2;
        end
      end else if (step == 2) begin
        starve(last_starved, 30);
        step = 3;
        $display("[%0d] pc 1 sweep starved in channels %h", u_phy.cycle, last_starved);
      end else begin
        starve('1, 30);
        step = 1;
        $display("[%0d] pc 1 sweep starved in every channel", u_phy.cycle);
      end
    end
    if (step < 3) fail("the sweeps of 8-cycle points never took the planned order");
  endtask

  // Points of 8 cycles leave no room for a code frame between probe frames,
  // so a code frame waits for the gap before the next sweep of its
  // pseudo-channel, which must wait for it. The sweeps are shaped so that
  // the movers' pc 1 frames are the last thing that sweep waits for: pc 1
  // lost everywhere, pc 0 measured everywhere with moves only in the movers,
  // then pc 1 measured by the movers alone, which move. The pc 0 frames go
  // out while the pc 1 sweep is still owed. PROBE_BASE changes in mid-sweep.
  // With alone set the pc 0 sweep is measured by the movers alone, so that
  // the next pc 0 sweep waits for their frames and nothing else.
  task automatic late_frames(input bit [CHANNELS-1:0] movers, input int lat, input bit alone);
    int start;
    int sweep_start;
    int new_base;
    int waited;
    int compared;
    cfg_bursts = 1;
    cfg_timeout = 8;
    cfg_thresh = 4;
    if (lat != 0) cfg_mon_lat = lat;
    /*verilator unroll_disable*/ for (int c = 0; c < CHANNELS; c++) begin
      if (movers[c]) continue;
      centre_eyes(c, 0);
      centre_eyes(c, 1);
    end
    /*verilator unroll_disable*/ for (int c = 0; c < CHANNELS; c++) begin
      if (!movers[c]) continue;
      offset_eyes(c, 0, 3);
      offset_eyes(c, 1, 3);
      votes_toward_centre(c, 0);
      votes_toward_centre(c, 1);
    end
    configure();
    /*verilator unroll_disable*/ for (int c = 0; c < CHANNELS; c++) begin
      if (!movers[c]) continue;
      init_records(c, 0);
      init_records(c, 1);
    end
    ahb_drain();
    waited = u_phy.sweeps_after_frames;
    compared = u_phy.code_frames_checked;
    set_probe(1, 4);
    $display("[%0d] points of 8 cycles, MON_LAT %0d, channels %h move on both pseudo-channels", u_phy.cycle, cfg_mon_lat,
             movers);

    start = u_phy.cycle;
    shape_sweeps(~movers, alone, sweep_start);

    // Change PROBE_BASE at point 4 of the next sweep
    while (!(u_phy.probe_last_idx == 4 && u_phy.probe_last > sweep_start) && u_phy.cycle - start < 6000)
      @(posedge phy_clk);
    new_base = (cfg_base == 9) ? 6 : 9;
    u_phy.base_previous = cfg_base;
    u_phy.base_changing = 1;
    reg_write(A_EDGE, {20'h0, new_base[3:0], cfg_thresh[7:0]});
    cfg_base = new_base;
    u_phy.base_expected = new_base;
    u_phy.cfg_probe_base = new_base;
    u_phy.base_changing = 0;
    $display("[%0d] PROBE_BASE %0d written at point %0d", u_phy.cycle, new_base, u_phy.probe_last_idx);

    wait_sweeps(u_phy.sweeps_seen + 3, 6000);
    stop_and_drain();
    waited = u_phy.sweeps_after_frames - waited;
    compared = u_phy.code_frames_checked - compared;
    $display("%0d sweeps began after code frames filled the gap before them, %0d code frames compared", waited,
             compared);
    if (waited == 0) fail("no sweep waited for the code frames of an earlier sweep");
    if (compared < 2 * $countones(movers))
      fail($sformatf("channels %h sent %0d code frames, expected one each for each pseudo-channel", movers, compared));
    check_records();
    check_counts('1, 1);
    check_events();
  endtask

  // Eyes at the ends of the code range on channel 2, pseudo-channel 0
  task automatic run_limits();
    cfg_bursts = 32;
    cfg_base = 15;
    controllers(1, 0);
    u_phy.set_eye(2, 0, 0, 0, 0, 20, 0);
    u_phy.init_vote[2][0][0] = -1;
    u_phy.set_eye(2, 0, 1, 255, 235, 255, 0);
    u_phy.init_vote[2][0][1] = 1;
    u_phy.set_eye(2, 0, 2, 1, 0, 18, 0);
    u_phy.init_vote[2][0][2] = -1;
    u_phy.set_eye(2, 0, 3, 254, 237, 255, 0);
    u_phy.init_vote[2][0][3] = 1;
    u_phy.set_eye(2, 0, 4, 128, 200, 100, 0);
    u_phy.set_eye(2, 0, 5, 3, 0, 60, 1);
    u_phy.set_eye(2, 0, 6, 252, 190, 255, 1);
    u_phy.set_eye(2, 0, 7, 20, 30, 240, 0);
    // Ages at and next to saturation, on a refused move and on plain votes
    u_phy.init_age[2][0][0] = 4095;
    u_phy.init_age[2][0][8] = 4095;
    u_phy.init_age[2][0][9] = 4094;
    power_on();
    configure();
    init_records(2, 0);
    ahb_drain();
    set_probe(1, 4);
    wait_first_return(2000);
    set_probe(0, 4);
    wait_sweeps(1, 4000);
    stop_and_drain();
    check_records();
    check_count_word(2, 0, 1);
    check_count_word(2, 31, 1);
    if (u_phy.exp_mem[2][0][4] != 8'd255) fail("closed eye did not saturate in the model");
    check_counts('1, 1);
    check_events();
  endtask

  task automatic run_short();
    int least;
    cfg_timeout = 64;
    controllers(1, 0);
    power_on();
    configure();
    init_records(5, 0);
    init_records(6, 0);
    ahb_drain();
    set_probe(1, 4);
    wait_first_return(2000);
    wait_sweeps(1, 4000);
    phy_cycles(150);
    u_ctl.col_block_from[5] = u_phy.cycle + 20;
    u_ctl.col_block_until[5] = u_phy.cycle + 420;
    phy_cycles(40);
    measure_rate(360, 16'hFFDF, least);
    if (least < 90) fail($sformatf("other channels fell to %0d bursts per 100 cycles while one was short", least));

    // Starve channels 0 and 6 partly: a few reads per point, fewer than DWELL.BURSTS
    /*verilator unroll_disable*/ for (int c = 0; c < CHANNELS; c += 6) begin
      u_ctl.col_every[c] = 11;
      u_ctl.col_every_until[c] = u_phy.cycle + 700;
    end
    wait_sweeps(3, 8000);
    stop_and_drain();
    if (u_phy.sweeps_short[5] <= u_phy.sweeps_short[4]) fail("the blocked channel had no sweep of its own discarded");
    if (u_phy.sweeps_short[0] <= u_phy.sweeps_short[4] || u_phy.sweeps_short[6] <= u_phy.sweeps_short[4])
      fail("the partly starved channels had no sweep of their own discarded");
    if (u_phy.sweeps_valid[4][0] + u_phy.sweeps_valid[4][1] < 1) fail("the other channels kept no sweep");
    if (u_phy.timed_out_points == 0) fail("no point timed out while a channel was blocked");
    check_records();
    check_point_bounds(5, u_phy.mon_pc[5]);
    check_counts('1, 1);
    check_events();
    short_after_moves();
  endtask

  // Points of 8 cycles hold every code frame until the gap before the next
  // sweep of its pseudo-channel. Channels 3, 4, 12 and 14 move on pc 0, and
  // every channel loses the pc 1 sweep that follows. The frames go out
  // lowest channel first, so the short pulses of channels 4, 12 and 14
  // arrive while both of their sweeps are owed, and must settle the
  // discarded one.
  task automatic short_after_moves();
    int moving [4] = '{3, 4, 12, 14};
    int first_sweep;
    int start;
    int sweep_start;
    cfg_bursts = 1;
    cfg_timeout = 8;
    cfg_thresh = 4;
    /*verilator unroll_disable*/ for (int c = 0; c < CHANNELS; c++) begin
      centre_eyes(c, 0);
      centre_eyes(c, 1);
    end
    configure();
    foreach (moving[i]) begin
      offset_eyes(moving[i], 0, 3);
      votes_toward_centre(moving[i], 0);
      init_records(moving[i], 0);
    end
    ahb_drain();
    set_probe(1, 4);
    $display("[%0d] points of 8 cycles, channels 3, 4, 12 and 14 move on pseudo-channel 0", u_phy.cycle);

    start = u_phy.cycle;
    shape_sweeps('1, 0, sweep_start);

    // Lengthen the points from the last point on, so the sweeps that follow
    // a wait are measured again and every owed flag must clear by itself
    while (u_phy.probe_last_idx != 31 && u_phy.cycle - start < 6000) @(posedge phy_clk);
    cfg_timeout = 64;
    reg_write(A_DWELL, {8'h0, cfg_timeout[15:0], cfg_bursts[7:0]});
    u_phy.cfg_timeout = cfg_timeout;
    u_phy.cfg_changed = u_phy.cycle;
    first_sweep = u_phy.sweeps_seen;

    // Expect the sweeps to go on
    start = u_phy.cycle;
    while (u_phy.sweeps_seen < first_sweep + 4 && u_phy.cycle - start < 4000) @(posedge phy_clk);
    if (u_phy.sweeps_seen < first_sweep + 4)
      fail($sformatf("probing stalled after the discarded pc 1 sweep: %0d sweeps in %0d cycles, last probe frame in cycle %0d",
                     u_phy.sweeps_seen - first_sweep, u_phy.cycle - start, u_phy.probe_last));
    stop_and_drain();
    if (u_phy.sweeps_short[14] == 0) fail("channel 14 had no sweep discarded");
    check_records();
    check_counts('1, 1);
    check_events();
  endtask

  // ---------------------------------------------------------------------
  // Watchdog
  initial begin
    int limit;
    if (!$value$plusargs("watchdog=%d", limit)) limit = ($test$plusargs("test=workload") || $test$plusargs("test=load_change")) ? 90000 : watchdog_cycles;
    #(phy_period * limit);
    $display("BENCH FAIL watchdog: run did not end within %0d cycles", limit);
    $finish;
  end

  // Stop early once failures pile up
  always @(posedge phy_clk) begin
    if (total_errors() > 40 && !$test$plusargs("keep_going")) begin
      $display("BENCH FAIL stopped after %0d failures", total_errors());
      $finish;
    end
  end

  // ---------------------------------------------------------------------
  // Sequence
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if ($test$plusargs("spoil_model")) u_phy.cfg_thresh_offset = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    split_test();
    u_phy.setup_eyes(0);

    // The power loads hold mon_data between returns and drive zeros in the
    // empty slot parts, as a PHY and an idle controller do, so that their
    // activity has no toggling on either bus that a real one would not cause.
    // The partial run does so in its power phase alone.
    u_phy.hold_monitor = test_parts[0] == "workload" || test_parts[0] == "idle" || test_parts[0] == "partial";
    u_ctl.zero_payload = u_phy.hold_monitor;

    $display("run %s, PHY clock %0.3f ns, AHB clock %0.3f ns, mon_data %0s between returns, empty slot parts %0s",
             test_name, phy_period, ahb_period, u_phy.hold_monitor ? "held" : "random",
             u_ctl.zero_payload ? "zero" : "random");
    case (test_parts[0])
      "workload": run_workload();
      "idle": run_idle();
      "partial": run_partial();
      "phy_reset": run_phy_reset();
      "ahb_reset": run_ahb_reset();
      "refresh": run_refresh();
      "contract": run_contract();
      "gate_open": run_gate_open();
      "window": run_window();
      "load_change": run_load_change();
      "limits": run_limits();
      "short": run_short();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    phy_cycles(20);
    $display("summary: %0d cycles, %0d AHB accesses (%0d wait cycles), %0d probe frames, %0d mask frames, %0d code frames (%0d compared), %0d moves",
             u_phy.cycle, ahb_accesses, ahb_wait_total, u_phy.probe_frames, u_phy.mask_frames, u_phy.code_frames,
             u_phy.code_frames_checked, u_phy.moves_seen);
    $display("summary: %0d through-bus words checked, longest lease %0d cycles, contract violations %0d",
             u_wdb.checked, u_phy.lease_max_seen, u_phy.viol_expected);
    $display("summary: %0d probe byte spacings checked, %0d point lengths checked (%0d timed out), %0d channel points left out after DRAM.MON_LAT writes, %0d acknowledgements checked, %0d withdrawals",
             u_phy.probe_spacings_checked, u_phy.probe_gaps_checked, u_phy.timed_out_points, u_phy.dropped_points,
             u_phy.ack_checks, u_phy.withdrawals);
    $display("summary: %0d lease requests checked against the acknowledgement rest, %0d entries cleared at the bound",
             u_phy.rerequests_checked, u_phy.bound_clears);
    if (total_errors() == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", total_errors());
    $finish;
  end

endmodule
