// Read-eye retrainer top level
module brt_top (
  input  logic          phy_clk,
  input  logic          phy_rst_n,
  input  logic          ahb_clk,
  input  logic          ahb_rst_n,
  input  logic [767:0]  ctl_cmd,
  output logic [383:0]  ctl_lease,
  output logic [767:0]  phy_cmd,
  input  logic [4095:0] mon_data,
  output logic          dcb_valid,
  output logic [7:0]    dcb_data,
  input  logic          ahb_hsel,
  input  logic [15:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  output logic [31:0]   ahb_hrdata,
  input  logic [511:0]  wdb_in,
  output logic [511:0]  wdb_out,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [17:0]   scan_in,
  output logic [17:0]   scan_out
);

  localparam int PARTS = brt_pkg::PARTS;

  logic phy_reset_n;
  logic ahb_reset_n;
  logic link_clock;
  logic result_clock;
  logic window_clock;

  // Crossing
  logic        ahb_start;
  logic [13:0] ahb_addr;
  logic        ahb_write;
  logic [31:0] ahb_wdata;
  logic        ahb_idle;
  logic        ahb_done;
  logic        ahb_abort;
  logic [31:0] ahb_rdata;
  logic        phy_ready;
  logic        access;
  logic [13:0] access_addr;
  logic        access_write;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;

  // Configuration
  logic        enable;
  logic [2:0]  load;
  logic [15:0] timeout;
  logic [3:0]  probe_base;
  logic [7:0]  cfg_bursts;
  logic [7:0]  cfg_thresh;
  logic [15:0] cfg_rsv_row;
  logic [5:0]  cfg_mon_lat;
  logic [11:0] cfg_lease_max;
  logic [11:0] cfg_open_wait;
  logic        cfg_write;

  // Sequencer
  logic        active;
  logic        seq_busy;
  logic        state_busy;
  logic        bus_busy;
  logic        announce;
  logic        frames_late;
  logic [5:0]  next_point;
  logic [3:0]  next_probe;
  logic [3:0]  sweep_probe;
  logic        sweep_pc;
  logic        short_clear;
  logic [15:0] short_count;
  logic [31:0] sweeps;
  logic [31:0] resolved;

  // DQ state memory and delay-code bus
  logic        dq_req;
  logic        dq_write;
  logic [9:0]  dq_index;
  logic [31:0] dq_wdata;
  logic        dq_ack;
  logic [31:0] dq_rdata;
  logic [15:0] frame_ready;
  logic [15:0] frame_pc;
  logic [7:0]  frame_byte;
  logic [3:0]  code_channel;
  logic [2:0]  code_index;
  logic        code_sent;
  logic [3:0]  res_request;
  logic [3:0]  win_request;
  logic [10:0] win_address;

  // Link registers towards the partitions
  logic [3:0]  seq_end_q;
  logic [PARTS-1:0][5:0] seq_next_point_q;
  logic [PARTS-1:0][3:0] seq_next_probe_q;
  logic [PARTS-1:0][3:0] seq_sweep_probe_q;
  logic [3:0]  seq_sweep_pc_q;
  logic [3:0]  res_ready_q;
  logic [3:0]  win_req_q;
  logic [PARTS-1:0][10:0] win_addr_q;
  logic [PARTS-1:0][7:0] cfg_bursts_q;
  logic [PARTS-1:0][7:0] cfg_thresh_q;
  logic [PARTS-1:0][15:0] cfg_rsv_row_q;
  logic [PARTS-1:0][5:0] cfg_mon_lat_q;
  logic [PARTS-1:0][11:0] cfg_lease_max_q;
  logic [PARTS-1:0][11:0] cfg_open_wait_q;

  // Partition pins
  logic [3:0]   part_done [PARTS];
  logic [3:0]   part_short [PARTS];
  logic [3:0]   part_viol [PARTS];
  logic [3:0]   part_res_valid;
  logic [1:0]   part_res_channel [PARTS];
  logic [3:0]   part_res_pc;
  logic [3:0]   part_res_pair [PARTS];
  logic [19:0]  part_res_edges [PARTS];
  logic [3:0]   part_win_ack;
  logic [31:0]  part_win_rdata [PARTS];

  // Link registers from the partitions
  logic [15:0]  done_q;
  logic [15:0]  short_q;
  logic [15:0]  viol_q;
  logic [3:0]   res_valid_q;
  logic [7:0]   res_channel_q;
  logic [3:0]   res_pc_q;
  logic [15:0]  res_pair_q;
  logic [79:0]  res_edges_q;
  logic [3:0]   win_ack_q;
  logic [127:0] win_rdata_q;

  // Reset synchronisers
  brt_rst_sync u_phy_rst_sync (
    .clk         (phy_clk),
    .rst_async_n (phy_rst_n),
    .test_enable (scan_en),
    .test_mode   (test_mode),
    .rst_n       (phy_reset_n)
  );

  brt_rst_sync u_ahb_rst_sync (
    .clk         (ahb_clk),
    .rst_async_n (ahb_rst_n),
    .test_enable (scan_en),
    .test_mode   (test_mode),
    .rst_n       (ahb_reset_n)
  );

  // Register interface
  brt_ahb u_ahb (
    .clk         (ahb_clk),
    .rst_n       (ahb_reset_n),
    .test_enable (scan_en),
    .hsel        (ahb_hsel),
    .haddr       (ahb_haddr),
    .htrans      (ahb_htrans),
    .hwrite      (ahb_hwrite),
    .hsize       (ahb_hsize),
    .hwdata      (ahb_hwdata),
    .hready      (ahb_hready),
    .hreadyout   (ahb_hreadyout),
    .hresp       (ahb_hresp),
    .hrdata      (ahb_hrdata),
    .cdc_start   (ahb_start),
    .cdc_addr    (ahb_addr),
    .cdc_write   (ahb_write),
    .cdc_wdata   (ahb_wdata),
    .cdc_idle    (ahb_idle),
    .cdc_done    (ahb_done),
    .cdc_abort   (ahb_abort),
    .cdc_rdata   (ahb_rdata),
    .phy_ready   (phy_ready)
  );

  brt_cdc u_cdc (
    .ahb_clk       (ahb_clk),
    .phy_clk       (phy_clk),
    .phy_rst_n     (phy_reset_n),
    .test_enable   (scan_en),
    .ahb_start     (ahb_start),
    .ahb_addr      (ahb_addr),
    .ahb_write     (ahb_write),
    .ahb_wdata     (ahb_wdata),
    .ahb_idle      (ahb_idle),
    .ahb_done      (ahb_done),
    .ahb_abort     (ahb_abort),
    .ahb_rdata     (ahb_rdata),
    .ahb_phy_ready (phy_ready),
    .phy_access    (access),
    .phy_addr      (access_addr),
    .phy_write     (access_write),
    .phy_wdata     (access_wdata),
    .phy_done      (access_done),
    .phy_rdata     (access_rdata)
  );

  brt_regs u_regs (
    .clk           (phy_clk),
    .rst_n         (phy_reset_n),
    .test_enable   (scan_en),
    .access        (access),
    .addr          (access_addr),
    .write         (access_write),
    .wdata         (access_wdata),
    .done          (access_done),
    .rdata         (access_rdata),
    .enable        (enable),
    .load          (load),
    .timeout       (timeout),
    .probe_base    (probe_base),
    .cfg_bursts    (cfg_bursts),
    .cfg_thresh    (cfg_thresh),
    .cfg_rsv_row   (cfg_rsv_row),
    .cfg_mon_lat   (cfg_mon_lat),
    .cfg_lease_max (cfg_lease_max),
    .cfg_open_wait (cfg_open_wait),
    .cfg_write     (cfg_write),
    .viol          (viol_q),
    .short_count   (short_count),
    .sweeps        (sweeps),
    .short_clear   (short_clear),
    .dq_req        (dq_req),
    .dq_write      (dq_write),
    .dq_index      (dq_index),
    .dq_wdata      (dq_wdata),
    .dq_ack        (dq_ack),
    .dq_rdata      (dq_rdata),
    .win_req       (win_request),
    .win_addr      (win_address),
    .win_ack       (win_ack_q),
    .win_rdata     (win_rdata_q)
  );

  // Open the probe path while any of its blocks has work
  assign active = seq_busy | state_busy | bus_busy;

  // Probing
  brt_seq u_seq (
    .clk         (phy_clk),
    .rst_n       (phy_reset_n),
    .test_enable (scan_en),
    .enable      (enable),
    .load        (load),
    .timeout     (timeout),
    .active      (active),
    .busy        (seq_busy),
    .done        (done_q),
    .short       (short_q),
    .resolved    (resolved),
    .frames_late (frames_late),
    .announce    (announce),
    .next_point  (next_point),
    .next_probe  (next_probe),
    .sweep_probe (sweep_probe),
    .sweep_pc    (sweep_pc),
    .short_clear (short_clear),
    .short_count (short_count),
    .sweeps      (sweeps)
  );

  brt_dqstate u_dqstate (
    .clk           (phy_clk),
    .rst_n         (phy_reset_n),
    .test_enable   (scan_en),
    .active        (active),
    .busy          (state_busy),
    .res_valid     (res_valid_q),
    .res_channel   (res_channel_q),
    .res_pc        (res_pc_q),
    .res_pair      (res_pair_q),
    .res_edges     (res_edges_q),
    .res_ready_pin (res_ready_q),
    .res_ready     (res_request),
    .dq_req        (dq_req),
    .dq_write      (dq_write),
    .dq_index      (dq_index),
    .dq_wdata      (dq_wdata),
    .dq_ack        (dq_ack),
    .dq_rdata      (dq_rdata),
    .frame_ready   (frame_ready),
    .frame_pc      (frame_pc),
    .code_channel  (code_channel),
    .code_index    (code_index),
    .code_sent     (code_sent),
    .frame_byte    (frame_byte),
    .resolved      (resolved)
  );

  brt_dcb u_dcb (
    .clk          (phy_clk),
    .rst_n        (phy_reset_n),
    .test_enable  (scan_en),
    .active       (active),
    .busy         (bus_busy),
    .late         (frames_late),
    .announce     (announce),
    .next_point   (next_point),
    .next_probe   (next_probe),
    .mon_lat      (cfg_mon_lat),
    .probe_base   (probe_base),
    .frame_ready  (frame_ready),
    .frame_pc     (frame_pc),
    .frame_byte   (frame_byte),
    .code_channel (code_channel),
    .code_index   (code_index),
    .code_sent    (code_sent),
    .dcb_valid    (dcb_valid),
    .dcb_data     (dcb_data)
  );

  brt_wdb u_wdb (
    .clk         (phy_clk),
    .test_enable (scan_en),
    .wdb_in      (wdb_in),
    .wdb_out     (wdb_out)
  );

  // Link registers from the partitions
  brt_clkgate u_link_gate (
    .clk         (phy_clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clock (link_clock)
  );

  always_ff @(posedge link_clock) begin
    if (!phy_reset_n) begin
      done_q <= '0;
      short_q <= '0;
      viol_q <= '0;
      res_valid_q <= '0;
      win_ack_q <= '0;
    end else begin
      for (int p = 0; p < PARTS; p++) begin
        done_q[4*p +: 4] <= part_done[p];
        short_q[4*p +: 4] <= part_short[p];
        viol_q[4*p +: 4] <= part_viol[p];
      end
      res_valid_q <= part_res_valid;
      win_ack_q <= part_win_ack;
    end
  end

  // Result beats are read only where a beat is asked for, and the probe
  // path runs then
  brt_clkgate u_result_gate (
    .clk         (phy_clk),
    .enable      (active | ~phy_reset_n),
    .test_enable (scan_en),
    .gated_clock (result_clock)
  );

  always_ff @(posedge result_clock) begin
    for (int p = 0; p < PARTS; p++) begin
      res_channel_q[2*p +: 2] <= part_res_channel[p];
      res_pair_q[4*p +: 4] <= part_res_pair[p];
      res_edges_q[20*p +: 20] <= part_res_edges[p];
    end
    res_pc_q <= part_res_pc;
  end

  // Window data return while the window request is held
  brt_clkgate u_window_gate (
    .clk         (phy_clk),
    .enable      ((|win_request) | ~phy_reset_n),
    .test_enable (scan_en),
    .gated_clock (window_clock)
  );

  always_ff @(posedge window_clock) begin
    for (int p = 0; p < PARTS; p++) begin
      win_rdata_q[32*p +: 32] <= part_win_rdata[p];
    end
  end

  // Link registers towards the partitions, one set per partition beside
  // its pins. Each set has gates of its own, because synthesis would
  // otherwise merge the four sets into one in the top region. The
  // configuration copies are clocked only in the cycle after a register
  // write, when the registers have taken it.
  for (genvar p = 0; p < PARTS; p++) begin : g_link
    logic part_clock;
    logic config_clock;
    logic config_load;

    brt_clkgate u_gate (
      .clk         (phy_clk),
      .enable      (1'b1),
      .test_enable (scan_en),
      .gated_clock (part_clock)
    );

    // Mark the cycle after a register write, in which the copies take it,
    // and every cycle of a reset and the one after it. The mark is kept
    // beside the set's gate, since a gate's enable must settle ahead of the
    // clock's edge at the gate, and the reset and the write decode reach the
    // far channels too late for that from the top region.
    always_ff @(posedge part_clock) begin
      config_load <= cfg_write | ~phy_reset_n;
    end

    brt_clkgate u_config_gate (
      .clk         (phy_clk),
      .enable      (config_load),
      .test_enable (scan_en),
      .gated_clock (config_clock)
    );

    always_ff @(posedge part_clock) begin
      if (!phy_reset_n) begin
        seq_end_q[p] <= 1'b0;
        res_ready_q[p] <= 1'b0;
        win_req_q[p] <= 1'b0;
      end else begin
        seq_end_q[p] <= announce;
        res_ready_q[p] <= res_request[p];
        win_req_q[p] <= win_request[p];
      end
    end

    always_ff @(posedge part_clock) begin
      seq_next_point_q[p] <= next_point;
      seq_next_probe_q[p] <= next_probe;
      seq_sweep_probe_q[p] <= sweep_probe;
      seq_sweep_pc_q[p] <= sweep_pc;
      win_addr_q[p] <= win_address;
    end

    always_ff @(posedge config_clock) begin
      cfg_bursts_q[p] <= cfg_bursts;
      cfg_thresh_q[p] <= cfg_thresh;
      cfg_rsv_row_q[p] <= cfg_rsv_row;
      cfg_mon_lat_q[p] <= cfg_mon_lat;
      cfg_lease_max_q[p] <= cfg_lease_max;
      cfg_open_wait_q[p] <= cfg_open_wait;
    end
  end

  // Partitions
  brt_part u_part0 (
    .clk             (phy_clk),
    .rst_n           (phy_reset_n),
    .ctl_cmd         (ctl_cmd[0 +: 192]),
    .phy_cmd         (phy_cmd[0 +: 192]),
    .ctl_lease       (ctl_lease[0 +: 96]),
    .mon_data        (mon_data[0 +: 1024]),
    .cfg_bursts      (cfg_bursts_q[0]),
    .cfg_thresh      (cfg_thresh_q[0]),
    .cfg_rsv_row     (cfg_rsv_row_q[0]),
    .cfg_mon_lat     (cfg_mon_lat_q[0]),
    .cfg_lease_max   (cfg_lease_max_q[0]),
    .cfg_open_wait   (cfg_open_wait_q[0]),
    .seq_end         (seq_end_q[0]),
    .seq_next_point  (seq_next_point_q[0]),
    .seq_next_probe  (seq_next_probe_q[0]),
    .seq_sweep_probe (seq_sweep_probe_q[0]),
    .seq_sweep_pc    (seq_sweep_pc_q[0]),
    .part_done       (part_done[0]),
    .part_short      (part_short[0]),
    .part_viol       (part_viol[0]),
    .res_valid       (part_res_valid[0]),
    .res_channel     (part_res_channel[0]),
    .res_pc          (part_res_pc[0]),
    .res_pair        (part_res_pair[0]),
    .res_edges       (part_res_edges[0]),
    .res_ready       (res_ready_q[0]),
    .win_req         (win_req_q[0]),
    .win_addr        (win_addr_q[0]),
    .win_ack         (part_win_ack[0]),
    .win_rdata       (part_win_rdata[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[0 +: 4]),
    .scan_out        (scan_out[0 +: 4])
  );

  brt_part u_part1 (
    .clk             (phy_clk),
    .rst_n           (phy_reset_n),
    .ctl_cmd         (ctl_cmd[192 +: 192]),
    .phy_cmd         (phy_cmd[192 +: 192]),
    .ctl_lease       (ctl_lease[96 +: 96]),
    .mon_data        (mon_data[1024 +: 1024]),
    .cfg_bursts      (cfg_bursts_q[1]),
    .cfg_thresh      (cfg_thresh_q[1]),
    .cfg_rsv_row     (cfg_rsv_row_q[1]),
    .cfg_mon_lat     (cfg_mon_lat_q[1]),
    .cfg_lease_max   (cfg_lease_max_q[1]),
    .cfg_open_wait   (cfg_open_wait_q[1]),
    .seq_end         (seq_end_q[1]),
    .seq_next_point  (seq_next_point_q[1]),
    .seq_next_probe  (seq_next_probe_q[1]),
    .seq_sweep_probe (seq_sweep_probe_q[1]),
    .seq_sweep_pc    (seq_sweep_pc_q[1]),
    .part_done       (part_done[1]),
    .part_short      (part_short[1]),
    .part_viol       (part_viol[1]),
    .res_valid       (part_res_valid[1]),
    .res_channel     (part_res_channel[1]),
    .res_pc          (part_res_pc[1]),
    .res_pair        (part_res_pair[1]),
    .res_edges       (part_res_edges[1]),
    .res_ready       (res_ready_q[1]),
    .win_req         (win_req_q[1]),
    .win_addr        (win_addr_q[1]),
    .win_ack         (part_win_ack[1]),
    .win_rdata       (part_win_rdata[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[4 +: 4]),
    .scan_out        (scan_out[4 +: 4])
  );

  brt_part u_part2 (
    .clk             (phy_clk),
    .rst_n           (phy_reset_n),
    .ctl_cmd         (ctl_cmd[384 +: 192]),
    .phy_cmd         (phy_cmd[384 +: 192]),
    .ctl_lease       (ctl_lease[192 +: 96]),
    .mon_data        (mon_data[2048 +: 1024]),
    .cfg_bursts      (cfg_bursts_q[2]),
    .cfg_thresh      (cfg_thresh_q[2]),
    .cfg_rsv_row     (cfg_rsv_row_q[2]),
    .cfg_mon_lat     (cfg_mon_lat_q[2]),
    .cfg_lease_max   (cfg_lease_max_q[2]),
    .cfg_open_wait   (cfg_open_wait_q[2]),
    .seq_end         (seq_end_q[2]),
    .seq_next_point  (seq_next_point_q[2]),
    .seq_next_probe  (seq_next_probe_q[2]),
    .seq_sweep_probe (seq_sweep_probe_q[2]),
    .seq_sweep_pc    (seq_sweep_pc_q[2]),
    .part_done       (part_done[2]),
    .part_short      (part_short[2]),
    .part_viol       (part_viol[2]),
    .res_valid       (part_res_valid[2]),
    .res_channel     (part_res_channel[2]),
    .res_pc          (part_res_pc[2]),
    .res_pair        (part_res_pair[2]),
    .res_edges       (part_res_edges[2]),
    .res_ready       (res_ready_q[2]),
    .win_req         (win_req_q[2]),
    .win_addr        (win_addr_q[2]),
    .win_ack         (part_win_ack[2]),
    .win_rdata       (part_win_rdata[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[8 +: 4]),
    .scan_out        (scan_out[8 +: 4])
  );

  brt_part u_part3 (
    .clk             (phy_clk),
    .rst_n           (phy_reset_n),
    .ctl_cmd         (ctl_cmd[576 +: 192]),
    .phy_cmd         (phy_cmd[576 +: 192]),
    .ctl_lease       (ctl_lease[288 +: 96]),
    .mon_data        (mon_data[3072 +: 1024]),
    .cfg_bursts      (cfg_bursts_q[3]),
    .cfg_thresh      (cfg_thresh_q[3]),
    .cfg_rsv_row     (cfg_rsv_row_q[3]),
    .cfg_mon_lat     (cfg_mon_lat_q[3]),
    .cfg_lease_max   (cfg_lease_max_q[3]),
    .cfg_open_wait   (cfg_open_wait_q[3]),
    .seq_end         (seq_end_q[3]),
    .seq_next_point  (seq_next_point_q[3]),
    .seq_next_probe  (seq_next_probe_q[3]),
    .seq_sweep_probe (seq_sweep_probe_q[3]),
    .seq_sweep_pc    (seq_sweep_pc_q[3]),
    .part_done       (part_done[3]),
    .part_short      (part_short[3]),
    .part_viol       (part_viol[3]),
    .res_valid       (part_res_valid[3]),
    .res_channel     (part_res_channel[3]),
    .res_pc          (part_res_pc[3]),
    .res_pair        (part_res_pair[3]),
    .res_edges       (part_res_edges[3]),
    .res_ready       (res_ready_q[3]),
    .win_req         (win_req_q[3]),
    .win_addr        (win_addr_q[3]),
    .win_ack         (part_win_ack[3]),
    .win_rdata       (part_win_rdata[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[12 +: 4]),
    .scan_out        (scan_out[12 +: 4])
  );

  // Top chains are stitched by the flow
  assign scan_out[17:16] = 2'b00;

endmodule
