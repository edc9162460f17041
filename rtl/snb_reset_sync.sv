// Reset synchronizer
module snb_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic [1:0] stage;
  logic       scan_mode_n;

  // Assert at once, release on the second edge. These are the only
  // asynchronous-reset flops of the block.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Bypass in scan mode with library cells. A behavioural mux was synthesized
  // with a consensus term that left the raw reset on every flop in functional mode.
  INVx1_ASAP7_75t_R u_scan_mode_inv (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (scan_mode),
    .A2 (rst_n_in),
    .B1 (scan_mode_n),
    .B2 (stage[1]),
    .Y  (rst_n_out)
  );

endmodule
