// Retrainer constants
package brt_pkg;

  // Sizes
  localparam int CHANNELS = 16;
  localparam int PARTS = 4;
  localparam int PART_CHANNELS = 4;
  localparam int SLOT_BITS = 48;
  localparam int MON_BITS = 256;
  localparam int DQS = 32;
  localparam int UIS = 8;
  localparam int LEASE_ENTRIES = 4;
  localparam int LEASE_BITS = 6;
  localparam int BANKS = 16;
  localparam int COLUMNS = 64;
  localparam int POINTS = 16;
  localparam int WDB_BITS = 512;
  localparam int PART_CHAINS = 4;
  localparam int TOP_CHAINS = 18;

  // Row part of a slot
  localparam int ROW_LSB = 0;
  localparam int ROW_BANK_LSB = 16;
  localparam int ROW_PC = 20;
  localparam int ROW_OP_LSB = 21;
  localparam int ROW_VALID = 23;

  // Column part of a slot
  localparam int COL_LSB = 27;
  localparam int COL_BANK_LSB = 33;
  localparam int COL_PC = 37;
  localparam int COL_OP = 38;
  localparam int COL_VALID = 39;

  // Lease field of a slot
  localparam int LEASE_ACK_LSB = 41;
  localparam int RELEASE = 45;
  localparam int COL_GRANT = 46;
  localparam int ROW_GRANT = 47;

  // Row and column operations
  localparam logic [1:0] OP_ACT = 2'd0;
  localparam logic [1:0] OP_PRE = 2'd1;
  localparam logic [1:0] OP_PREAB = 2'd2;
  localparam logic [1:0] OP_REFAB = 2'd3;
  localparam logic OP_RD = 1'b0;
  localparam logic OP_WR = 1'b1;

  // DRAM timing set in phy_clk cycles
  localparam int T_RCD = 14;
  localparam int T_RAS = 33;
  localparam int T_RP = 14;
  localparam int T_RC = 47;
  localparam int T_RTP = 4;
  localparam int T_CCDL = 2;
  localparam int T_CCDS = 1;
  localparam int T_RRD = 2;
  localparam int T_FAW = 16;
  localparam int T_RFC = 350;
  localparam int T_REFI = 3900;

  // Lease ends this many cycles before its bound
  localparam int LEASE_MARGIN = 48;

  // Probe frame leads the partitions' announcement by MON_LAT plus this
  localparam int APPLY_LEAD = 4;

  // Pattern row generator start
  localparam logic [8:0] PRBS_SEED_LOW = 9'h1A5;

  // Register reset values
  localparam logic [7:0] DEF_BURSTS = 8'd32;
  localparam logic [15:0] DEF_TIMEOUT = 16'd512;
  localparam logic [7:0] DEF_THRESH = 8'd16;
  localparam logic [3:0] DEF_PROBE_BASE = 4'd4;
  localparam logic [15:0] DEF_RSV_ROW = 16'hFFFF;
  localparam logic [5:0] DEF_MON_LAT = 6'd24;
  localparam logic [5:0] MIN_MON_LAT = 6'd8;
  localparam logic [11:0] DEF_LEASE_MAX = 12'd3000;
  localparam logic [11:0] DEF_OPEN_WAIT = 12'd400;
  localparam logic [31:0] ID_VALUE = 32'h4252_5401;

  // Delay-code bus frame headers
  localparam logic [7:0] FRAME_MASK = 8'hC0;
  localparam logic [1:0] FRAME_PROBE = 2'b10;
  localparam logic [1:0] FRAME_CODE = 2'b01;

endpackage
