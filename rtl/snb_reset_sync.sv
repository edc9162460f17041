// Reset synchronizer
module snb_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic [1:0] stage;

  // Assert at once, release on the second edge. These are the only
  // asynchronous-reset flops of the block.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  assign rst_n_out = stage[1];

endmodule
