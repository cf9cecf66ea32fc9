// Four-state reset testbench
`timescale 1ns / 1ps

module xcheck_tb;
  import brt_pkg::*;

  // Checked span after the PHY-domain reset ends, in phy_clk cycles
  localparam int IDLE_BEFORE = 100;
  localparam int IDLE_AFTER = 300;
  localparam int AHB_WAIT_LIMIT = 100;

  // Edges of the reset table in the interface document
  localparam int LEASE_EDGE = 5;
  localparam int SLOT_EDGE = 5;
  localparam int DCB_EDGE = 3;
  localparam int AHB_EDGE = 3;

  // Clock-gate enables are watched from here on
  localparam int GATE_PHY_EDGE = 5;
  localparam int GATE_AHB_EDGE = 4;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_DWELL = 16'h0014;
  localparam logic [15:0] ADDR_EDGE = 16'h0018;
  localparam logic [31:0] DWELL_RESET = {8'd0, DEF_TIMEOUT, DEF_BURSTS};
  localparam logic [31:0] EDGE_WRITTEN = 32'h0000_0A1C;

  // Clocks and resets
  logic phy_clk = 1'b0;
  logic ahb_clk = 1'b0;
  logic phy_rst_n = 1'b1;
  logic ahb_rst_n = 1'b1;

  always #0.5 phy_clk = ~phy_clk;
  always #1.25 ahb_clk = ~ahb_clk;

  // Design ports
  logic [CHANNELS*SLOT_BITS-1:0] ctl_cmd = '0;
  logic [CHANNELS*24-1:0]        ctl_lease;
  logic [CHANNELS*SLOT_BITS-1:0] phy_cmd;
  logic [CHANNELS*MON_BITS-1:0]  mon_data = '0;
  logic                          dcb_valid;
  logic [7:0]                    dcb_data;
  logic                          ahb_hsel = 1'b0;
  logic [15:0]                   ahb_haddr = '0;
  logic [1:0]                    ahb_htrans = 2'b00;
  logic                          ahb_hwrite = 1'b0;
  logic [2:0]                    ahb_hsize = 3'd2;
  logic [31:0]                   ahb_hwdata = '0;
  logic                          ahb_hready;
  logic                          ahb_hreadyout;
  logic                          ahb_hresp;
  logic [31:0]                   ahb_hrdata;
  logic [WDB_BITS-1:0]           wdb_in = '0;
  logic [WDB_BITS-1:0]           wdb_out;
  logic                          scan_en = 1'b0;
  logic                          test_mode = 1'b0;
  logic [TOP_CHAINS-1:0]         scan_in = '0;
  logic [TOP_CHAINS-1:0]         scan_out;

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

  // Start the reset pipeline in reset when asked. Icarus takes the else
  // branch of a reset test whose reset is X, so in the first edges of a
  // plain start a register without reset can pick up a known value. Reset
  // held in these flops is one of their power-up states, and it keeps such a
  // register at X.
  initial begin
    if ($test$plusargs("reset_flops_low")) begin
      dut.u_phy_rst_sync.assert_stage = 2'b00;
      dut.u_ahb_rst_sync.assert_stage = 2'b00;
      dut.u_part0.reset_early_n = 1'b0;
      dut.u_part1.reset_early_n = 1'b0;
      dut.u_part2.reset_early_n = 1'b0;
      dut.u_part3.reset_early_n = 1'b0;
      dut.u_part0.reset_n = 1'b0;
      dut.u_part1.reset_n = 1'b0;
      dut.u_part2.reset_n = 1'b0;
      dut.u_part3.reset_n = 1'b0;
    end
  end

  for (genvar c = 0; c < PART_CHANNELS; c++) begin : g_channel_reset
    initial begin
      if ($test$plusargs("reset_flops_low")) begin
        dut.u_part0.g_chan[c].u_chan.reset_n = 1'b0;
        dut.u_part1.g_chan[c].u_chan.reset_n = 1'b0;
        dut.u_part2.g_chan[c].u_chan.reset_n = 1'b0;
        dut.u_part3.g_chan[c].u_chan.reset_n = 1'b0;
      end
    end
  end

  // Findings
  int unknown_count = 0;
  int wrong_count = 0;
  int gate_unknown_count = 0;
  int samples = 0;
  bit watch_gates = 1'b0;

  task automatic report_unknown(input string port, input string where);
    unknown_count++;
    if (unknown_count <= 20) begin
      if (where == "") $display("xcheck: X on %s at %0.1f ns", port, $realtime);
      else $display("xcheck: X on %s %s at %0.1f ns", port, where, $realtime);
    end
  endtask

  task automatic report_wrong(input string text);
    wrong_count++;
    if (wrong_count <= 20) $display("xcheck: wrong value: %s at %0.1f ns", text, $realtime);
  endtask

  // Name the slot field of a phy_cmd bit
  function automatic string slot_field(input int index);
    int bit_index;
    bit_index = index % SLOT_BITS;
    if (bit_index < ROW_BANK_LSB) return "row";
    if (bit_index < ROW_PC) return "row_bank";
    if (bit_index == ROW_PC) return "row_pc";
    if (bit_index < ROW_VALID) return "row_op";
    if (bit_index == ROW_VALID) return "row_valid";
    if (bit_index < COL_LSB) return "reserved";
    if (bit_index < COL_BANK_LSB) return "column";
    if (bit_index < COL_PC) return "col_bank";
    if (bit_index == COL_PC) return "col_pc";
    if (bit_index == COL_OP) return "col_op";
    if (bit_index == COL_VALID) return "col_valid";
    if (bit_index < LEASE_ACK_LSB) return "reserved";
    if (bit_index < RELEASE) return "lease_ack";
    if (bit_index == RELEASE) return "release";
    if (bit_index == COL_GRANT) return "col_grant";
    return "row_grant";
  endfunction

  // Reset edges, counted while each port is low
  int phy_reset_edges = 0;
  int ahb_reset_edges = 0;
  bit phy_released = 1'b0;
  bit ahb_released = 1'b0;

  always @(posedge phy_clk) begin
    if (phy_rst_n === 1'b0) phy_reset_edges++;
  end

  always @(posedge ahb_clk) begin
    if (ahb_rst_n === 1'b0) ahb_reset_edges++;
  end

  always @(negedge phy_clk) begin
    if (phy_reset_edges >= GATE_PHY_EDGE && ahb_reset_edges >= GATE_AHB_EDGE) watch_gates = 1'b1;
  end

  // PHY-domain outputs, then the next slot
  logic [CHANNELS*SLOT_BITS-1:0] slot_sent = '0;
  int seed = 7;
  real wdb_known_from = -1.0;
  real dcb_data_known_from = -1.0;
  real scan_known_from = -1.0;

  always @(negedge phy_clk) begin
    bit lease_due;
    bit slot_due;
    bit dcb_due;
    lease_due = phy_released || phy_reset_edges >= LEASE_EDGE;
    slot_due = phy_released || phy_reset_edges >= SLOT_EDGE;
    dcb_due = phy_released || phy_reset_edges >= DCB_EDGE;

    if (slot_due) begin
      samples++;
      for (int i = 0; i < CHANNELS * SLOT_BITS; i++) begin
        if ($isunknown(phy_cmd[i])) begin
          report_unknown("phy_cmd", $sformatf("bit %0d (channel %0d, %s)", i, i / SLOT_BITS, slot_field(i)));
        end
      end
      if (!$isunknown(phy_cmd) && phy_cmd !== slot_sent) begin
        report_wrong("phy_cmd differs from the slot of the cycle before");
      end
    end

    if (lease_due) begin
      for (int i = 0; i < CHANNELS * 24; i++) begin
        if ($isunknown(ctl_lease[i])) begin
          report_unknown("ctl_lease", $sformatf("bit %0d (channel %0d, entry %0d)", i, i / 24, (i % 24) / 6));
        end
      end
      if (!$isunknown(ctl_lease) && ctl_lease !== '0) report_wrong("ctl_lease not 0 before probing is enabled");
    end

    if (dcb_due) begin
      if ($isunknown(dcb_valid)) report_unknown("dcb_valid", "");
      else if (dcb_valid !== 1'b0) report_wrong("dcb_valid high before probing is enabled");
    end

    // Note when the data outputs settle
    if ($isunknown(wdb_out)) wdb_known_from = -1.0;
    else if (wdb_known_from < 0.0) wdb_known_from = $realtime;
    if ($isunknown(dcb_data)) dcb_data_known_from = -1.0;
    else if (dcb_data_known_from < 0.0) dcb_data_known_from = $realtime;
    if ($isunknown(scan_out)) scan_known_from = -1.0;
    else if (scan_known_from < 0.0) scan_known_from = $realtime;

    // Offer every part at random, with no command, acknowledgement or release
    for (int c = 0; c < CHANNELS; c++) begin
      logic [SLOT_BITS-1:0] slot;
      slot = '0;
      slot[ROW_GRANT] = $random(seed);
      slot[COL_GRANT] = $random(seed);
      ctl_cmd[SLOT_BITS*c +: SLOT_BITS] = slot;
    end
    slot_sent = ctl_cmd;
    for (int w = 0; w < WDB_BITS / 32; w++) wdb_in[32*w +: 32] = $random(seed);
  end

  // AHB-domain outputs
  real hrdata_known_from = -1.0;

  always @(negedge ahb_clk) begin
    if (ahb_released || ahb_reset_edges >= AHB_EDGE) begin
      if ($isunknown(ahb_hreadyout)) report_unknown("ahb_hreadyout", "");
      if ($isunknown(ahb_hresp)) report_unknown("ahb_hresp", "");
      if (!ahb_released && ahb_hreadyout === 1'b0) report_wrong("ahb_hreadyout low in reset");
      if (!ahb_released && ahb_hresp === 1'b1) report_wrong("ahb_hresp ERROR in reset");
    end
    if ($isunknown(ahb_hrdata)) hrdata_known_from = -1.0;
    else if (hrdata_known_from < 0.0) hrdata_known_from = $realtime;
  end

  // AHB-Lite master, one transfer at a time, driven at the falling edge
  bit bus_stuck = 1'b0;

  task automatic ahb_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output logic error);
    int waited;
    string kind;
    kind = write ? "write" : "read";
    rdata = 'x;
    error = 1'bx;
    if (bus_stuck) return;

    @(negedge ahb_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;

    @(negedge ahb_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? data : '0;

    // Wait for the end of the data phase
    waited = 0;
    while (ahb_hreadyout !== 1'b1 && waited < AHB_WAIT_LIMIT) begin
      @(negedge ahb_clk);
      waited++;
    end
    if (ahb_hreadyout !== 1'b1) begin
      bus_stuck = 1'b1;
      report_wrong($sformatf("%s of 0x%04h did not finish in %0d AHB cycles, no further access", kind, address,
                             AHB_WAIT_LIMIT));
      return;
    end
    error = ahb_hresp;
    rdata = ahb_hrdata;
    if (!write && error === 1'b0 && $isunknown(ahb_hrdata)) begin
      report_unknown("ahb_hrdata", $sformatf("in the read of 0x%04h", address));
    end
  endtask

  task automatic access_checked(input bit write, input logic [15:0] address, input logic [31:0] data,
                                input logic [31:0] expected);
    logic [31:0] rdata;
    logic error;
    string kind;
    kind = write ? "write" : "read";
    ahb_access(write, address, data, rdata, error);
    if (bus_stuck) return;
    if (error !== 1'b0) begin
      report_wrong($sformatf("%s of 0x%04h answered hresp %b", kind, address, error));
    end else if (!write && rdata !== expected) begin
      report_wrong($sformatf("read of 0x%04h returned 0x%08h, expected 0x%08h", address, rdata, expected));
    end else begin
      $display("xcheck: %s of 0x%04h: 0x%08h at %0.1f ns", kind, address, write ? data : rdata, $realtime);
    end
  endtask

  // Sequence
  initial begin
    logic [31:0] status;
    logic error;
    int polls;

    // Assert both resets between clock edges, release the AHB domain first
    #0.2;
    phy_rst_n = 1'b0;
    ahb_rst_n = 1'b0;
    $display("xcheck: both resets asserted at %0.1f ns, phy_clk 1.0 ns, ahb_clk 2.5 ns", $realtime);
    if ($test$plusargs("reset_flops_low")) $display("xcheck: reset pipeline flops start at 0");
    else $display("xcheck: every flop starts at X");
    #20.8 ahb_rst_n = 1'b1;
    ahb_released = 1'b1;
    $display("xcheck: ahb_rst_n released at %0.1f ns after %0d edges", $realtime, ahb_reset_edges);
    #3.2 phy_rst_n = 1'b1;
    phy_released = 1'b1;
    $display("xcheck: phy_rst_n released at %0.1f ns after %0d edges", $realtime, phy_reset_edges);

    repeat (IDLE_BEFORE) @(posedge phy_clk);
    $display("xcheck: %0d idle cycles checked, starting AHB accesses", IDLE_BEFORE);

    access_checked(1'b0, ADDR_ID, '0, ID_VALUE);

    // Wait for the crossing
    polls = 0;
    status = '0;
    while (status[0] !== 1'b1 && polls < 50 && !bus_stuck) begin
      ahb_access(1'b0, ADDR_STATUS, '0, status, error);
      polls++;
    end
    if (status[0] !== 1'b1) report_wrong("STATUS.PHY_READY did not rise");
    else $display("xcheck: STATUS.PHY_READY is 1 at poll %0d", polls);

    access_checked(1'b0, ADDR_DWELL, '0, DWELL_RESET);
    access_checked(1'b1, ADDR_EDGE, EDGE_WRITTEN, '0);
    access_checked(1'b0, ADDR_EDGE, '0, EDGE_WRITTEN);

    repeat (IDLE_AFTER) @(posedge phy_clk);
    @(negedge phy_clk);

    // Summary
    $display("xcheck: %0d PHY cycles checked, last at %0.1f ns", samples, $realtime);
    $display("xcheck: data output wdb_out known from %0.1f ns", wdb_known_from);
    $display("xcheck: data output dcb_data known from %0.1f ns", dcb_data_known_from);
    $display("xcheck: data output ahb_hrdata known from %0.1f ns", hrdata_known_from);
    $display("xcheck: data output scan_out known from %0.1f ns", scan_known_from);
    $display("xcheck: %0d X on control outputs, %0d wrong values, %0d clock gates with an X enable",
             unknown_count, wrong_count, gate_unknown_count);
    if (unknown_count == 0 && wrong_count == 0 && gate_unknown_count == 0) $display("xcheck: bench PASS");
    else $display("xcheck: bench FAIL");
    $display("xcheck: end of simulation");
    $finish;
  end

endmodule

// Clock-gate cell for Icarus
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

  // An unknown enable lets the gated clock go X, which Icarus takes for a
  // rising edge, so such an edge is counted rather than trusted.
  always @(posedge CLK) begin
    if (xcheck_tb.watch_gates && $isunknown(enable_latch)) begin
      xcheck_tb.gate_unknown_count++;
      if (xcheck_tb.gate_unknown_count <= 10) $display("xcheck: X enable on clock gate %m at %0.1f ns", $realtime);
    end
  end

endmodule
