// Reset synchroniser
module brt_rst_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_enable,
  input  logic test_mode,
  output logic rst_n
);

  logic sync_clock;
  logic [1:0] release_stage;
  logic [1:0] assert_stage;

  brt_clkgate u_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (test_enable),
    .gated_clock (sync_clock)
  );

  // Clear at once, release on the clock
  always_ff @(posedge sync_clock or negedge rst_async_n) begin
    if (!rst_async_n) begin
      release_stage <= 2'b00;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  // Delay the assertion onto the clock as well
  always_ff @(posedge sync_clock) begin
    assert_stage <= {assert_stage[0], release_stage[1]};
  end

  // Take the port directly in test mode
  assign rst_n = test_mode ? rst_async_n : assert_stage[1];

endmodule
