// Delay-code bus serialiser
module brt_dcb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // Activity of the probe path, and this block's share of it
  input  logic        active,
  output logic        busy,

  // A queued probe frame is past its cycle: the sequencer holds the next
  // point until it has gone out
  output logic        late,

  // Announcements from the sequencer
  input  logic        announce,
  input  logic [5:0]  next_point,
  input  logic [3:0]  next_probe,
  input  logic [5:0]  mon_lat,
  input  logic [3:0]  probe_base,

  // Code frames waiting in the DQ state memory
  input  logic [15:0] frame_ready,
  input  logic [15:0] frame_pc,
  input  logic [7:0]  frame_byte,
  output logic [3:0]  code_channel,
  output logic [2:0]  code_index,
  output logic        code_sent,

  output logic        dcb_valid,
  output logic [7:0]  dcb_data
);

  localparam int DEPTH = 16;
  localparam logic [6:0] LEAD = 7'(brt_pkg::APPLY_LEAD);
  localparam logic [6:0] CODE_ROOM = 7'd9;
  localparam logic [6:0] MASK_ROOM = 7'd12;
  localparam logic [6:0] MASK_LEAD = 7'd3;
  // Cycles after a probe byte in which no other may start: consecutive
  // probe bytes are at least 8 cycles apart
  localparam logic [2:0] PROBE_SPACE_LEFT = 3'd7;

  logic bus_clock;

  // Announced probe frames, in order, by announcement cycle
  logic [6:0] when [DEPTH];
  logic [5:0] point [DEPTH];
  logic       mask [DEPTH];
  logic [3:0] probe [DEPTH];
  logic [3:0] write_ptr;
  logic [3:0] read_ptr;
  logic [6:0] now;

  logic       mask_active;
  logic [1:0] mask_left;
  logic       code_active;

  logic       head_valid;
  logic [6:0] head_until;
  logic       head_late;
  logic       head_held;
  logic [3:0] second_ptr;
  logic       second_valid;
  logic [6:0] second_until;
  logic       second_late;
  logic [6:0] head_room;
  logic       head_drop;
  logic [2:0] space_left;
  logic       probe_spaced;
  logic       mask_spaced;
  logic       mask_done;
  logic       probe_now;
  logic       mask_now;
  logic       code_fits;
  logic       code_start;
  logic [3:0] first_ready;

  brt_clkgate u_gate (
    .clk         (clk),
    .enable      (active | ~rst_n),
    .test_enable (test_enable),
    .gated_clock (bus_clock)
  );

  // Queue a probe frame for its announcement. The first point of every sweep
  // also takes a mask frame.
  always_ff @(posedge bus_clock) begin
    if (head_drop) begin
      mask[second_ptr] <= mask[second_ptr] | mask[read_ptr];
    end
    if (announce && (next_probe != 4'd0)) begin
      when[write_ptr] <= now;
      point[write_ptr] <= next_point;
      mask[write_ptr] <= (next_point[4:0] == 5'd0);
      probe[write_ptr] <= next_probe;
    end
  end

  // A frame's cycle is MON_LAT + 4 cycles after the partitions see its
  // announcement, which is one cycle after this block does, with the MON_LAT
  // in force, so that the reads sent after a DRAM.MON_LAT write meet their
  // probe byte. A cycle more than 63 + LEAD ahead has passed.
  assign head_valid = (write_ptr != read_ptr);
  assign head_until = when[read_ptr] + 7'(mon_lat) + LEAD - now;
  assign head_late = head_until > 7'd63 + LEAD;
  assign second_ptr = read_ptr + 4'd1;
  assign second_valid = head_valid & (write_ptr != second_ptr);
  assign second_until = when[second_ptr] + 7'(mon_lat) + LEAD - now;
  assign second_late = second_until > 7'd63 + LEAD;
  assign late = head_valid & head_late;

  // A shorter MON_LAT leaves queued frames behind their cycle. Such a frame
  // goes out once the bus is free and the probe byte before it is 8 cycles
  // back. It is dropped, unsent, where its probe byte would then come less
  // than 8 cycles before the next frame's cycle: every read of its point was
  // sent before the write, and the next frame must keep its own cycle. A
  // dropped frame hands its mask frame on to the next. A frame whose mask
  // frame has gone out is never dropped, and its probe byte follows the mask
  // frame at once.
  assign head_room = (mask[read_ptr] & ~mask_done) ? (7'(PROBE_SPACE_LEFT) + 7'd1 + MASK_LEAD) :
                                                     (7'(PROBE_SPACE_LEFT) + 7'd1);
  assign head_drop = head_late & second_valid & (second_late | (second_until < head_room)) & ~mask_done & ~mask_active;
  assign head_held = code_active | mask_active;
  assign probe_spaced = (space_left == 3'd0);
  assign mask_spaced = (space_left <= 3'(MASK_LEAD));
  assign probe_now = head_valid & ~head_drop & ~head_held & probe_spaced &
                     (mask[read_ptr] ? mask_done : ((head_until == 7'd0) | head_late));
  assign mask_now = head_valid & ~head_drop & mask[read_ptr] & ~mask_done & ((head_until <= MASK_LEAD) | head_late) &
                    ~head_held & mask_spaced;

  // Start a code frame only where it ends before the next probe or mask frame
  assign code_fits = ~head_valid | (~head_late & ~mask_done & (head_until >= (mask[read_ptr] ? MASK_ROOM : CODE_ROOM)));
  assign code_start = (frame_ready != 16'd0) & ~code_active & ~mask_active & ~probe_now & ~mask_now & code_fits;
  assign code_sent = code_active & (code_index == 3'd7);
  assign busy = head_valid | mask_active | code_active | dcb_valid;

  always_comb begin
    first_ready = 4'd0;
    for (int c = brt_pkg::CHANNELS - 1; c >= 0; c--) begin
      if (frame_ready[c]) begin
        first_ready = 4'(c);
      end
    end
  end

  // Send one byte per cycle
  always_ff @(posedge bus_clock) begin
    if (!rst_n) begin
      write_ptr <= 4'd0;
      read_ptr <= 4'd0;
      now <= 7'd0;
      mask_active <= 1'b0;
      mask_left <= 2'd0;
      code_active <= 1'b0;
      mask_done <= 1'b0;
      space_left <= 3'd0;
      code_channel <= 4'd0;
      code_index <= 3'd0;
      dcb_valid <= 1'b0;
      dcb_data <= 8'd0;
    end else begin
      now <= now + 7'd1;
      if (probe_now) begin
        space_left <= PROBE_SPACE_LEFT;
      end else if (space_left != 3'd0) begin
        space_left <= space_left - 3'd1;
      end
      if (announce && (next_probe != 4'd0)) begin
        write_ptr <= write_ptr + 4'd1;
      end
      if (head_drop) begin
        read_ptr <= read_ptr + 4'd1;
      end
      dcb_valid <= 1'b1;
      if (probe_now) begin
        read_ptr <= read_ptr + 4'd1;
        mask_done <= 1'b0;
        dcb_data <= {brt_pkg::FRAME_PROBE, point[read_ptr]};
      end else if (mask_active) begin
        dcb_data <= {probe[read_ptr], probe[read_ptr]};
        mask_left <= mask_left - 2'd1;
        mask_active <= (mask_left != 2'd1);
      end else if (mask_now) begin
        dcb_data <= {brt_pkg::FRAME_MASK[7:4], probe_base};
        mask_done <= 1'b1;
        mask_active <= 1'b1;
        mask_left <= 2'd2;
      end else if (code_active) begin
        dcb_data <= frame_byte;
        code_index <= code_index + 3'd1;
        code_active <= ~code_sent;
      end else if (code_start) begin
        dcb_data <= {brt_pkg::FRAME_CODE, frame_pc[first_ready], 1'b0, first_ready};
        code_channel <= first_ready;
        code_index <= 3'd0;
        code_active <= 1'b1;
      end else begin
        dcb_valid <= 1'b0;
      end
    end
  end

endmodule
