// Error accumulators
module brt_accum
  import brt_pkg::*;
(
  input  logic                clock,
  input  logic [DQS*4-1:0]    errors,
  input  logic                errors_valid,
  input  logic                restart,
  output logic [MON_BITS-1:0] counts,
  output logic [7:0]          bursts
);

  // Restart with the first burst of the next point, otherwise add and saturate.
  // The counts of the ended point are written to memory in the restart cycle,
  // so they need no second register.
  for (genvar d = 0; d < DQS; d++) begin : g_dq
    logic [8:0] sum;

    assign sum = {1'b0, counts[8*d +: 8]} + {5'd0, errors[4*d +: 4]};

    always_ff @(posedge clock) begin
      if (restart) begin
        counts[8*d +: 8] <= {4'd0, errors[4*d +: 4]};
      end else begin
        counts[8*d +: 8] <= sum[8] ? 8'hFF : sum[7:0];
      end
    end
  end

  // Count checked bursts
  logic [8:0] burst_sum;

  assign burst_sum = {1'b0, bursts} + {8'd0, errors_valid};

  always_ff @(posedge clock) begin
    if (restart) begin
      bursts <= {7'd0, errors_valid};
    end else begin
      bursts <= burst_sum[8] ? 8'hFF : burst_sum[7:0];
    end
  end

endmodule
