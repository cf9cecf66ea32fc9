// AHB slave whose hreadyout has no reset
// Expected X: ahb_hreadyout

module brt_ahb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  output logic        cdc_start,
  output logic [13:0] cdc_addr,
  output logic        cdc_write,
  output logic [31:0] cdc_wdata,
  input  logic        cdc_idle,
  input  logic        cdc_done,
  input  logic        cdc_abort,
  input  logic [31:0] cdc_rdata,
  input  logic        phy_ready
);

  typedef enum logic [1:0] {
    IDLE,
    ERROR,
    PENDING,
    WAITING
  } state_t;

  logic ahb_clock;
  state_t state;
  logic [13:0] addr_hold;
  logic write_hold;

  logic accept;
  logic [13:0] word;
  logic word_access;
  logic is_id;
  logic is_status;
  logic is_config;
  logic is_events;
  logic is_sweeps;
  logic is_dq_window;
  logic is_count_window;
  logic phy_space;
  logic writable;
  logic legal;

  brt_clkgate u_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (test_enable),
    .gated_clock (ahb_clock)
  );

  // Decode the address phase
  assign accept = hsel & htrans[1] & hready;
  assign word = haddr[15:2];
  assign word_access = (hsize == 3'd2) & (haddr[1:0] == 2'b00);
  assign is_id = (word == 14'd0);
  assign is_status = (word == 14'd1);
  assign is_config = (word >= 14'd4) & (word <= 14'd8);
  assign is_events = (word == 14'd9);
  assign is_sweeps = (word == 14'd10);
  assign is_dq_window = (haddr[15:12] == 4'h1);
  assign is_count_window = haddr[15];
  assign phy_space = is_config | is_events | is_sweeps | is_dq_window | is_count_window;
  assign writable = is_config | is_events | is_dq_window;
  assign legal = word_access & (is_id | is_status | phy_space) & (~hwrite | writable) & (~phy_space | phy_ready);

  // Start the crossing once it is free; HWDATA is held during wait states
  assign cdc_start = (state == PENDING) & cdc_idle & phy_ready;
  assign cdc_addr = addr_hold;
  assign cdc_write = write_hold;
  assign cdc_wdata = hwdata;

  always_ff @(posedge ahb_clock) begin
    if (accept && hreadyout) begin
      addr_hold <= word;
      write_hold <= hwrite;
    end
  end

  // Sequence the data phase
  always_ff @(posedge ahb_clock) begin
    if (!rst_n) begin
      state <= IDLE;
      hresp <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          hresp <= 1'b0;
          if (accept && hreadyout) begin
            if (!legal) begin
              state <= ERROR;
              hreadyout <= 1'b0;
              hresp <= 1'b1;
            end else if (phy_space) begin
              state <= PENDING;
              hreadyout <= 1'b0;
            end
          end
        end
        ERROR: begin
          state <= IDLE;
          hreadyout <= 1'b1;
        end
        PENDING: begin
          if (!phy_ready) begin
            state <= ERROR;
            hresp <= 1'b1;
          end else if (cdc_idle) begin
            state <= WAITING;
          end
        end
        WAITING: begin
          if (cdc_abort) begin
            state <= ERROR;
            hresp <= 1'b1;
          end else if (cdc_done) begin
            state <= IDLE;
            hreadyout <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Register the read data
  always_ff @(posedge ahb_clock) begin
    if (state == IDLE && accept && hreadyout && legal && is_id) begin
      hrdata <= brt_pkg::ID_VALUE;
    end else if (state == IDLE && accept && hreadyout && legal && is_status) begin
      hrdata <= {31'd0, phy_ready};
    end else if (state == WAITING && cdc_done) begin
      hrdata <= cdc_rdata;
    end
  end

endmodule
