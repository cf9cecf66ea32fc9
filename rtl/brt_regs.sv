// PHY-domain registers and windows
module brt_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // Access from the crossing
  input  logic         access,
  input  logic [13:0]  addr,
  input  logic         write,
  input  logic [31:0]  wdata,
  output logic         done,
  output logic [31:0]  rdata,

  // Configuration
  output logic         enable,
  output logic [2:0]   load,
  output logic [15:0]  timeout,
  output logic [3:0]   probe_base,
  output logic [7:0]   cfg_bursts,
  output logic [7:0]   cfg_thresh,
  output logic [15:0]  cfg_rsv_row,
  output logic [5:0]   cfg_mon_lat,
  output logic [11:0]  cfg_lease_max,
  output logic [11:0]  cfg_open_wait,
  output logic         cfg_write,

  // Event counters
  input  logic [15:0]  viol,
  input  logic [15:0]  short_count,
  input  logic [31:0]  sweeps,
  output logic         short_clear,

  // DQ state window
  output logic         dq_req,
  output logic         dq_write,
  output logic [9:0]   dq_index,
  output logic [31:0]  dq_wdata,
  input  logic         dq_ack,
  input  logic [31:0]  dq_rdata,

  // Error-count window
  output logic [3:0]   win_req,
  output logic [10:0]  win_addr,
  input  logic [3:0]   win_ack,
  input  logic [127:0] win_rdata
);

  localparam logic [3:0] REG_CTRL = 4'd4;
  localparam logic [3:0] REG_DWELL = 4'd5;
  localparam logic [3:0] REG_EDGE = 4'd6;
  localparam logic [3:0] REG_DRAM = 4'd7;
  localparam logic [3:0] REG_LEASE = 4'd8;
  localparam logic [3:0] REG_EVENTS = 4'd9;
  localparam logic [3:0] REG_SWEEPS = 4'd10;

  logic reg_clock;
  logic update_clock;
  logic update;

  logic [7:0]  bursts;
  logic [5:0]  mon_lat;
  logic [15:0] violations;
  logic [4:0]  viol_sum;
  logic [4:0]  viol_count;
  logic [16:0] violations_next;

  logic is_count_window;
  logic is_dq_window;
  logic is_register;
  logic events_write;
  logic [31:0] register_value;
  logic [31:0] window_value;
  logic window_ack;

  brt_clkgate u_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (test_enable),
    .gated_clock (reg_clock)
  );

  // Decode the word address
  assign is_count_window = addr[13];
  assign is_dq_window = (addr[13:10] == 4'b0001);
  assign is_register = ~is_count_window & ~is_dq_window;
  assign events_write = access & write & is_register & (addr[3:0] == REG_EVENTS);
  assign short_clear = events_write & (|wdata[31:16]);
  assign cfg_write = access & write & is_register;

  // Clock the registers, the read data and the counter only for an access
  // or a violation on its way
  assign update = access | dq_req | (|win_req) | (|viol) | (viol_sum != 5'd0);

  brt_clkgate u_update_gate (
    .clk         (clk),
    .enable      (update | ~rst_n),
    .test_enable (test_enable),
    .gated_clock (update_clock)
  );

  // Configuration registers
  always_ff @(posedge update_clock) begin
    if (!rst_n) begin
      enable <= 1'b0;
      load <= 3'd0;
      bursts <= brt_pkg::DEF_BURSTS;
      timeout <= brt_pkg::DEF_TIMEOUT;
      cfg_thresh <= brt_pkg::DEF_THRESH;
      probe_base <= brt_pkg::DEF_PROBE_BASE;
      cfg_rsv_row <= brt_pkg::DEF_RSV_ROW;
      mon_lat <= brt_pkg::DEF_MON_LAT;
      cfg_lease_max <= brt_pkg::DEF_LEASE_MAX;
      cfg_open_wait <= brt_pkg::DEF_OPEN_WAIT;
    end else if (access && write && is_register) begin
      case (addr[3:0])
        REG_CTRL: begin
          enable <= wdata[0];
          load <= wdata[3:1];
        end
        REG_DWELL: begin
          bursts <= wdata[7:0];
          timeout <= wdata[23:8];
        end
        REG_EDGE: begin
          cfg_thresh <= wdata[7:0];
          probe_base <= wdata[11:8];
        end
        REG_DRAM: begin
          cfg_rsv_row <= wdata[15:0];
          mon_lat <= wdata[21:16];
        end
        REG_LEASE: begin
          cfg_lease_max <= wdata[11:0];
          cfg_open_wait <= wdata[27:16];
        end
        default: begin
        end
      endcase
    end
  end

  // Apply the lower limits of BURSTS and MON_LAT
  assign cfg_bursts = (bursts == 8'd0) ? 8'd1 : bursts;
  assign cfg_mon_lat = (mon_lat < brt_pkg::MIN_MON_LAT) ? brt_pkg::MIN_MON_LAT : mon_lat;

  // Count contract violations, saturating
  always_comb begin
    viol_count = 5'd0;
    for (int c = 0; c < 16; c++) begin
      viol_count = viol_count + 5'(viol[c]);
    end
  end

  assign violations_next = {1'b0, violations} + {12'd0, viol_sum};

  always_ff @(posedge update_clock) begin
    if (!rst_n) begin
      viol_sum <= 5'd0;
      violations <= 16'd0;
    end else begin
      viol_sum <= viol_count;
      if (events_write && (|wdata[15:0])) begin
        violations <= 16'd0;
      end else if (violations_next[16]) begin
        violations <= 16'hFFFF;
      end else begin
        violations <= violations_next[15:0];
      end
    end
  end

  // Read back a register
  always_comb begin
    case (addr[3:0])
      REG_CTRL: register_value = {28'd0, load, enable};
      REG_DWELL: register_value = {8'd0, timeout, bursts};
      REG_EDGE: register_value = {20'd0, probe_base, cfg_thresh};
      REG_DRAM: register_value = {10'd0, mon_lat, cfg_rsv_row};
      REG_LEASE: register_value = {4'd0, cfg_open_wait, 4'd0, cfg_lease_max};
      REG_EVENTS: register_value = {short_count, violations};
      REG_SWEEPS: register_value = sweeps;
      default: register_value = 32'd0;
    endcase
  end

  // Pick the answering partition
  always_comb begin
    window_ack = 1'b0;
    window_value = win_rdata[31:0];
    for (int p = 0; p < 4; p++) begin
      if (win_req[p] && win_ack[p]) begin
        window_ack = 1'b1;
        window_value = win_rdata[32*p +: 32];
      end
    end
  end

  // Window addresses follow the held crossing data
  assign dq_write = write;
  assign dq_index = addr[9:0];
  assign dq_wdata = wdata;
  assign win_addr = addr[10:0];

  // Run one access at a time
  always_ff @(posedge reg_clock) begin
    if (!rst_n) begin
      done <= 1'b0;
      dq_req <= 1'b0;
      win_req <= 4'd0;
    end else begin
      done <= 1'b0;
      if (access && is_register) begin
        done <= 1'b1;
      end
      if (access && is_dq_window) begin
        dq_req <= 1'b1;
      end else if (dq_req && dq_ack) begin
        dq_req <= 1'b0;
        done <= 1'b1;
      end
      if (access && is_count_window) begin
        win_req[addr[12:11]] <= 1'b1;
      end else if (window_ack) begin
        win_req <= 4'd0;
        done <= 1'b1;
      end
    end
  end

  always_ff @(posedge update_clock) begin
    if (access && is_register) begin
      rdata <= register_value;
    end else if (dq_req && dq_ack) begin
      rdata <= dq_rdata;
    end else if (window_ack) begin
      rdata <= window_value;
    end
  end

endmodule
