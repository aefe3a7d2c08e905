module reset_synchronizer (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;
  logic stage3;

  // asserted asynchronously, released through two stages
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // A further plain stage makes assertion synchronous too, so ready outputs,
  // clock-gate enables and synchronous resets change only on a clock edge.
  always_ff @(posedge clk) begin
    stage3 <= stage2;
  end

  // scan controls the reset from the port
  assign rst_n_out = test_mode ? rst_n_in : stage3;

endmodule
