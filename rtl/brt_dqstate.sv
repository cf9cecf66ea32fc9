// DQ state memory and result updates
module brt_dqstate (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // Activity of the probe path, and this block's share of it
  input  logic         active,
  output logic         busy,

  // Result beats, registered at the top
  input  logic [3:0]   res_valid,
  input  logic [7:0]   res_channel,
  input  logic [3:0]   res_pc,
  input  logic [15:0]  res_pair,
  input  logic [79:0]  res_edges,
  input  logic [3:0]   res_ready_pin,
  output logic [3:0]   res_ready,

  // Window access
  input  logic         dq_req,
  input  logic         dq_write,
  input  logic [9:0]   dq_index,
  input  logic [31:0]  dq_wdata,
  output logic         dq_ack,
  output logic [31:0]  dq_rdata,

  // Code frames
  output logic [15:0]  frame_ready,
  output logic [15:0]  frame_pc,
  input  logic [3:0]   code_channel,
  input  logic [2:0]   code_index,
  input  logic         code_sent,
  output logic [7:0]   frame_byte,

  // Sweeps done with, {pc 1, pc 0} by channel
  output logic [31:0]  resolved
);

  localparam int PARTS = brt_pkg::PARTS;
  localparam int CH = brt_pkg::CHANNELS;
  localparam int PAIRS = brt_pkg::DQS / 2;

  // Record fields
  function automatic logic [1:0] direction(input logic [4:0] left, input logic [4:0] right);
    logic up;
    logic down;
    up = ({1'b0, right} >= {1'b0, left} + 6'd2);
    down = ({1'b0, left} >= {1'b0, right} + 6'd2);
    return {down, up | down};
  endfunction

  // Apply one edge result to a record; the step goes in the top two bits
  function automatic logic [33:0] update(input logic [31:0] record, input logic [1:0] dir,
                                         input logic [4:0] left, input logic [4:0] right);
    logic [7:0]  code;
    logic [1:0]  vote;
    logic [11:0] age;
    logic        agree;
    logic        bound;
    logic        move;
    logic [7:0]  new_code;
    logic [11:0] new_age;
    code = record[7:0];
    vote = record[19:18];
    age = record[31:20];
    agree = (dir != 2'b00) & (dir == vote);
    bound = dir[1] ? (code == 8'd0) : (code == 8'hFF);
    move = agree & ~bound;
    new_code = dir[1] ? code - 8'd1 : code + 8'd1;
    new_age = (age == 12'hFFF) ? age : age + 12'd1;
    return {move ? dir : 2'b00,
            move ? 12'd0 : new_age,
            agree ? 2'b00 : dir,
            right,
            left,
            move ? new_code : code};
  endfunction

  // Take a step back out of a record's main code
  function automatic logic [31:0] restore(input logic [31:0] record, input logic [1:0] step);
    return {record[31:8], record[7:0] - {{6{step[1]}}, step}};
  endfunction

  logic state_clock;

  // Beat buffer per partition
  logic [PARTS-1:0] ready_seen;
  logic [PARTS-1:0] buffer_valid;
  logic [1:0]       buffer_channel [PARTS];
  logic             buffer_pc [PARTS];
  logic [3:0]       buffer_pair [PARTS];
  logic [19:0]      buffer_edges [PARTS];
  logic [3:0]       buffer_dir [PARTS];
  logic [PARTS-1:0] eligible;
  logic [PARTS-1:0] taken;

  // Window request
  logic ahb_busy;
  logic ahb_taken;

  // Read-modify-write pipeline per RAM
  logic [1:0]  issue;
  logic [1:0]  issue_ahb;
  logic [1:0]  issue_restore;
  logic [7:0]  issue_addr [2];
  logic [3:0]  issue_channel [2];
  logic [1:0]  issue_part [2];

  logic [1:0]  read_valid;
  logic [1:0]  read_ahb;
  logic [1:0]  read_restore;
  logic [1:0]  read_owed;
  logic [7:0]  read_addr [2];
  logic [3:0]  read_channel [2];
  logic        read_pc [2];
  logic [3:0]  read_pair [2];
  logic [19:0] read_edges [2];
  logic [3:0]  read_dir [2];

  logic [1:0]  write_valid;
  logic [1:0]  write_beat;
  logic [1:0]  write_restore;
  logic [1:0]  write_owed;
  logic [7:0]  write_addr [2];
  logic [63:0] write_word [2];
  logic [3:0]  write_channel [2];
  logic        write_pc [2];
  logic [3:0]  write_pair [2];
  logic [3:0]  write_steps [2];

  logic [63:0] ram_rdata [2];
  logic [63:0] ram_wdata_next [2];
  logic [3:0]  steps_next [2];

  // Code frame collection
  logic [15:0] moved;
  logic [63:0] step_store [CH];
  logic [3:0]  byte_channel;
  logic [2:0]  byte_index;

  // Steps written to the records that the PHY has not received
  logic [15:0] unsent;
  logic [3:0]  unsent_pair [CH];

  // Restore scan after a reset, one cursor per RAM
  logic [1:0]  restoring;
  logic [2:0]  scan_channel [2];
  logic [3:0]  scan_pair [2];
  logic [1:0]  scan_issue;
  logic        scan_half;
  logic [1:0]  scan_owed;
  logic [3:0]  scan_steps;

  brt_clkgate u_gate (
    .clk         (clk),
    .enable      (active | ~rst_n),
    .test_enable (test_enable),
    .gated_clock (state_clock)
  );

  // Keep the path clocked while beats, window accesses, frames or scans are open
  assign busy = (|res_valid) | (|res_ready_pin) | (|ready_seen) | (|buffer_valid) | (|read_valid) | (|write_valid)
              | dq_req | (|resolved) | (|frame_ready) | (|restoring);

  // Ask for a beat with an empty buffer. The request is one cycle long and
  // never repeated before its beat is seen, so a beat is never taken twice.
  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      res_ready[p] = res_valid[p] & ~buffer_valid[p] & ~res_ready_pin[p] & ~ready_seen[p];
    end
  end

  always_ff @(posedge state_clock) begin
    if (!rst_n) begin
      ready_seen <= '0;
      buffer_valid <= '0;
    end else begin
      ready_seen <= res_ready_pin;
      for (int p = 0; p < PARTS; p++) begin
        if (ready_seen[p] && res_valid[p]) begin
          buffer_valid[p] <= 1'b1;
        end else if (taken[p]) begin
          buffer_valid[p] <= 1'b0;
        end
      end
    end
  end

  // Capture the beat and work out both directions
  always_ff @(posedge state_clock) begin
    for (int p = 0; p < PARTS; p++) begin
      if (ready_seen[p] && res_valid[p]) begin
        buffer_channel[p] <= res_channel[2*p +: 2];
        buffer_pc[p] <= res_pc[p];
        buffer_pair[p] <= res_pair[4*p +: 4];
        buffer_edges[p] <= res_edges[20*p +: 20];
        buffer_dir[p] <= {direction(res_edges[20*p + 10 +: 5], res_edges[20*p + 15 +: 5]),
                          direction(res_edges[20*p +: 5], res_edges[20*p + 5 +: 5])};
      end
    end
  end

  // Hold a beat while its channel still has a code frame to send, and
  // every beat while the records are restored
  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      eligible[p] = buffer_valid[p] & ~frame_ready[{p[1:0], buffer_channel[p]}] & ~(|restoring);
    end
  end

  // Pick the RAM whose scan reads next. A scan reads while its previous word
  // waits for the update, since the two words differ, which keeps two words
  // in flight. The scans share the code byte select, so the second RAM waits
  // a cycle when both are ready.
  assign scan_issue[0] = restoring[0] & ~write_valid[0];
  assign scan_issue[1] = restoring[1] & ~write_valid[1] & ~scan_issue[0];
  assign scan_half = ~scan_issue[0];

  // Owe a pair back when the PHY lacks its steps
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic [3:0] channel;
      channel = {h[0], scan_channel[h]};
      scan_owed[h] = unsent[channel] & (scan_pair[h] <= unsent_pair[channel]);
    end
  end

  assign scan_steps = scan_pair[scan_half][0] ? frame_byte[7:4] : frame_byte[3:0];

  // Arbitrate each RAM: restore scan, first partition, second partition, window
  always_comb begin
    taken = '0;
    ahb_taken = 1'b0;
    for (int h = 0; h < 2; h++) begin
      logic free;
      free = ~read_valid[h] & ~write_valid[h];
      issue[h] = 1'b0;
      issue_ahb[h] = 1'b0;
      issue_restore[h] = 1'b0;
      issue_part[h] = 2'(2*h);
      issue_addr[h] = {1'b0, buffer_channel[2*h], buffer_pc[2*h], buffer_pair[2*h]};
      if (scan_issue[h]) begin
        issue[h] = 1'b1;
        issue_restore[h] = 1'b1;
        issue_addr[h] = {scan_channel[h], frame_pc[{h[0], scan_channel[h]}], scan_pair[h]};
      end else if (free && eligible[2*h]) begin
        issue[h] = 1'b1;
        taken[2*h] = 1'b1;
      end else if (free && eligible[2*h + 1]) begin
        issue[h] = 1'b1;
        taken[2*h + 1] = 1'b1;
        issue_part[h] = 2'(2*h + 1);
        issue_addr[h] = {1'b1, buffer_channel[2*h + 1], buffer_pc[2*h + 1], buffer_pair[2*h + 1]};
      end else if (free && dq_req && !ahb_busy && !restoring[h] && (dq_index[9] == h[0])) begin
        issue[h] = 1'b1;
        issue_ahb[h] = 1'b1;
        ahb_taken = 1'b1;
        issue_addr[h] = dq_index[8:1];
      end
      issue_channel[h] = issue_restore[h] ? {h[0], scan_channel[h]} : {issue_part[h], buffer_channel[issue_part[h]]};
    end
  end

  // Stage 1: the RAM reads
  always_ff @(posedge state_clock) begin
    if (!rst_n) begin
      read_valid <= '0;
      read_ahb <= '0;
      read_restore <= '0;
      ahb_busy <= 1'b0;
    end else begin
      read_valid <= issue;
      read_ahb <= issue_ahb;
      read_restore <= issue_restore;
      if (ahb_taken) begin
        ahb_busy <= 1'b1;
      end else if (dq_ack) begin
        ahb_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge state_clock) begin
    for (int h = 0; h < 2; h++) begin
      if (issue[h]) begin
        read_addr[h] <= issue_addr[h];
        read_channel[h] <= issue_channel[h];
        read_pc[h] <= buffer_pc[issue_part[h]];
        read_pair[h] <= issue_restore[h] ? scan_pair[h] : buffer_pair[issue_part[h]];
        read_edges[h] <= buffer_edges[issue_part[h]];
        read_dir[h] <= issue_restore[h] ? (scan_owed[h] ? scan_steps : 4'd0) : buffer_dir[issue_part[h]];
        read_owed[h] <= scan_owed[h];
      end
    end
  end

  // Stage 2: build the new word
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic [33:0] low;
      logic [33:0] high;
      low = update(ram_rdata[h][31:0], read_dir[h][1:0], read_edges[h][4:0], read_edges[h][9:5]);
      high = update(ram_rdata[h][63:32], read_dir[h][3:2], read_edges[h][14:10], read_edges[h][19:15]);
      steps_next[h] = {high[33:32], low[33:32]};
      if (read_ahb[h]) begin
        ram_wdata_next[h] = dq_index[0] ? {dq_wdata, ram_rdata[h][31:0]} : {ram_rdata[h][63:32], dq_wdata};
      end else if (read_restore[h]) begin
        ram_wdata_next[h] = {restore(ram_rdata[h][63:32], read_dir[h][3:2]), restore(ram_rdata[h][31:0], read_dir[h][1:0])};
      end else begin
        ram_wdata_next[h] = {high[31:0], low[31:0]};
      end
    end
  end

  always_ff @(posedge state_clock) begin
    if (!rst_n) begin
      write_valid <= '0;
      write_beat <= '0;
      write_restore <= '0;
      dq_ack <= 1'b0;
    end else begin
      write_valid <= read_valid & (~read_ahb | {2{dq_write}});
      write_beat <= read_valid & ~read_ahb & ~read_restore;
      write_restore <= read_valid & read_restore;
      dq_ack <= |(read_valid & read_ahb);
    end
  end

  always_ff @(posedge state_clock) begin
    for (int h = 0; h < 2; h++) begin
      if (read_valid[h]) begin
        write_addr[h] <= read_addr[h];
        write_word[h] <= ram_wdata_next[h];
        write_channel[h] <= read_channel[h];
        write_pc[h] <= read_pc[h];
        write_pair[h] <= read_pair[h];
        write_steps[h] <= steps_next[h];
        write_owed[h] <= read_owed[h];
      end
      if (read_valid[h] && read_ahb[h]) begin
        dq_rdata <= dq_index[0] ? ram_rdata[h][63:32] : ram_rdata[h][31:0];
      end
    end
  end

  // The two RAMs, channels 0 to 7 and 8 to 15
  for (genvar h = 0; h < 2; h++) begin : g_ram
    brt_ram256x64 u_ram (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .ce          (issue[h] | write_valid[h]),
      .we          (write_valid[h]),
      .addr        (write_valid[h] ? write_addr[h] : issue_addr[h]),
      .wdata       (write_word[h]),
      .rdata       (ram_rdata[h])
    );
  end

  // Stage 3: store the steps, one gate per channel and pair. The gates stay
  // shut in reset, because the steps of a lost code frame are needed after it.
  for (genvar c = 0; c < CH; c++) begin : g_channel
    for (genvar q = 0; q < PAIRS; q++) begin : g_pair
      logic step_clock;
      logic [3:0] steps;
      brt_clkgate u_gate (
        .clk         (clk),
        .enable      (write_beat[c / 8] & (write_channel[c / 8] == 4'(c)) & (write_pair[c / 8] == 4'(q))),
        .test_enable (test_enable),
        .gated_clock (step_clock)
      );
      always_ff @(posedge step_clock) begin
        steps <= write_steps[c / 8];
      end
      assign step_store[c][4*q +: 4] = steps;
    end
  end

  // Close a channel's sweep on its last pair
  always_ff @(posedge state_clock) begin
    if (!rst_n) begin
      moved <= '0;
      frame_ready <= '0;
      resolved <= '0;
    end else begin
      resolved <= '0;
      for (int c = 0; c < CH; c++) begin
        logic hit;
        logic any;
        hit = write_beat[c / 8] & (write_channel[c / 8] == 4'(c));
        any = (write_steps[c / 8] != 4'd0);
        if (hit) begin
          moved[c] <= any | (moved[c] & (write_pair[c / 8] != 4'd0));
        end
        if (hit && (write_pair[c / 8] == 4'd15)) begin
          if (any || moved[c]) begin
            frame_ready[c] <= 1'b1;
          end else begin
            resolved[16*write_pc[c / 8] + c] <= 1'b1;
          end
        end
        if (code_sent && (code_channel == 4'(c))) begin
          frame_ready[c] <= 1'b0;
          resolved[16*frame_pc[c] + c] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge state_clock) begin
    for (int c = 0; c < CH; c++) begin
      if (write_beat[c / 8] && (write_channel[c / 8] == 4'(c))) begin
        frame_pc[c] <= write_pc[c / 8];
      end
    end
  end

  // Track the unsent steps through a reset. A write that ends in the reset
  // cycle still reaches the RAM, so these registers follow every write and
  // have no reset. A frame cut by the reset never reached the PHY, so only a
  // last byte sent outside reset clears them.
  always_ff @(posedge state_clock) begin
    for (int c = 0; c < CH; c++) begin
      if (write_beat[c / 8] && (write_channel[c / 8] == 4'(c))) begin
        unsent[c] <= 1'b1;
        unsent_pair[c] <= write_pair[c / 8];
      end
      if (write_restore[c / 8] && write_owed[c / 8] && (write_channel[c / 8] == 4'(c))) begin
        unsent[c] <= (write_pair[c / 8] != 4'd0);
        unsent_pair[c] <= write_pair[c / 8] - 4'd1;
      end
      if (code_sent && rst_n && (code_channel == 4'(c))) begin
        unsent[c] <= 1'b0;
      end
    end
  end

  // Restore every record once after a reset, from pair 15 down in each
  // channel, so the unsent pairs of a channel are written back last first.
  // A reset in mid-scan starts the scan again, which is safe because a
  // written pair is no longer owed.
  always_ff @(posedge state_clock) begin
    if (!rst_n) begin
      restoring <= 2'b11;
      for (int h = 0; h < 2; h++) begin
        scan_channel[h] <= 3'd0;
        scan_pair[h] <= 4'd15;
      end
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (scan_issue[h]) begin
          scan_pair[h] <= scan_pair[h] - 4'd1;
          if (scan_pair[h] == 4'd0) begin
            scan_channel[h] <= scan_channel[h] + 3'd1;
            if (scan_channel[h] == 3'd7) begin
              restoring[h] <= 1'b0;
            end
          end
        end
      end
    end
  end

  // Read a code byte: DQ 4j + i of the frame in bits [2i +: 2] of byte j + 1.
  // The scan takes the select while it runs, when no code frame can be out.
  assign byte_channel = (|restoring) ? {scan_half, scan_channel[scan_half]} : code_channel;
  assign byte_index = (|restoring) ? scan_pair[scan_half][3:1] : code_index;
  assign frame_byte = step_store[byte_channel][8*byte_index +: 8];

endmodule
