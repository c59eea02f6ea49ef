// Reset synchronizer: asserts at once, releases after two clock edges.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [1:0] stage;

  // ASAP7 scan flops have no asynchronous reset, so only this cell pair uses one
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Test mode hands reset to the pin so that scan controls it
  assign rst_out_n = test_mode ? rst_in_n : stage[1];

endmodule
