// Reset synchroniser with one plain stage, which the reset check must reject
module brt_rst_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_enable,
  input  logic test_mode,
  output logic rst_n
);

  logic [1:0] release_stage;
  logic assert_stage;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      release_stage <= 2'b00;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    assert_stage <= release_stage[1];
  end

  assign rst_n = test_mode ? rst_async_n : assert_stage;

endmodule
