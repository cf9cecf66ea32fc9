// Pattern row generator
module brt_patgen
  import brt_pkg::*;
(
  input  logic [5:0]   column,
  output logic [255:0] pattern
);

  // Every burst bit is a fixed linear function of the column. Bits [5:0] of
  // an entry select the column bits and bit 6 is the constant term.
  function automatic logic [7*MON_BITS-1:0] burst_terms();
    logic [6:0] state [15];
    logic [6:0] bit_term;
    logic [7*MON_BITS-1:0] terms;
    for (int j = 0; j < 9; j++) begin
      state[j] = {PRBS_SEED_LOW[j], 6'd0};
    end
    for (int j = 0; j < 6; j++) begin
      state[9 + j] = 7'(1 << j);
    end
    for (int i = 0; i < MON_BITS; i++) begin
      bit_term = state[14] ^ state[13];
      terms[7*i +: 7] = bit_term;
      for (int j = 14; j > 0; j--) begin
        state[j] = state[j - 1];
      end
      state[0] = bit_term;
    end
    return terms;
  endfunction

  localparam logic [7*MON_BITS-1:0] TERMS = burst_terms();

  // Build the parity of every subset of each column half
  logic [7:0] low_parity;
  logic [7:0] high_parity;

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      low_parity[m] = ^(column[2:0] & 3'(m));
      high_parity[m] = ^(column[5:3] & 3'(m));
    end
  end

  // Combine the halves per burst bit
  for (genvar i = 0; i < MON_BITS; i++) begin : g_bit
    localparam logic [6:0] TERM = TERMS[7*i +: 7];
    assign pattern[i] = low_parity[TERM[2:0]] ^ high_parity[TERM[5:3]] ^ TERM[6];
  end

endmodule
