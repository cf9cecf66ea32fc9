// Burst checker
module brt_check
  import brt_pkg::*;
#(
  parameter int CHECK_UIS = 8,
  localparam int COUNT_BITS = $clog2(CHECK_UIS + 1)
) (
  input  logic [MON_BITS-1:0]       data,
  input  logic [MON_BITS-1:0]       pattern,
  input  logic                      second,
  output logic [DQS*COUNT_BITS-1:0] errors
);

  // Compare UIs 0 to CHECK_UIS-1 first and the rest on the second pass
  for (genvar d = 0; d < DQS; d++) begin : g_dq
    logic [CHECK_UIS-1:0] mismatch;

    for (genvar u = 0; u < CHECK_UIS; u++) begin : g_ui
      localparam int FIRST = 8 * d + u;
      localparam int LATER = 8 * d + CHECK_UIS + u;
      if (CHECK_UIS == UIS) begin : g_whole
        assign mismatch[u] = data[FIRST] ^ pattern[FIRST];
      end else if (CHECK_UIS + u < UIS) begin : g_split
        assign mismatch[u] = second ? data[LATER] ^ pattern[LATER] : data[FIRST] ^ pattern[FIRST];
      end else begin : g_tail
        assign mismatch[u] = ~second & (data[FIRST] ^ pattern[FIRST]);
      end
    end

    // Count the mismatches of the DQ in a balanced tree
    logic [7:0]      padded;
    logic [3:0][1:0] pair_sum;
    logic [1:0][2:0] quad_sum;
    logic [3:0]      total;

    assign padded = 8'(mismatch);

    always_comb begin
      for (int i = 0; i < 4; i++) begin
        pair_sum[i] = {1'b0, padded[2*i]} + {1'b0, padded[2*i+1]};
      end
      for (int i = 0; i < 2; i++) begin
        quad_sum[i] = {1'b0, pair_sum[2*i]} + {1'b0, pair_sum[2*i+1]};
      end
      total = {1'b0, quad_sum[0]} + {1'b0, quad_sum[1]};
    end

    assign errors[d*COUNT_BITS +: COUNT_BITS] = total[COUNT_BITS-1:0];
  end

endmodule
