// Submission ring RAM
module snb_sram_sq (
  input  logic         clk,
  input  logic         req,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [1:0]   lane,
  input  logic [511:0] wdata,
  output logic [127:0] rdata,
  output logic         rvalid
);

  logic [511:0] macro_rdata;
  logic         read_pending;
  logic [1:0]   lane_pending;

  // Enable only the half that holds the lane on a read, to save power.
  logic ce_lo;
  logic ce_hi;

  assign ce_lo = req && (we || !lane[1]);
  assign ce_hi = req && (we || lane[1]);

  // SQE bytes 0 to 31
  fakeram7_64x256 u_macro_lo (
    .clk     (clk),
    .ce_in   (ce_lo),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata[255:0]),
    .rd_out  (macro_rdata[255:0])
  );

  // SQE bytes 32 to 63
  fakeram7_64x256 u_macro_hi (
    .clk     (clk),
    .ce_in   (ce_hi),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata[511:256]),
    .rd_out  (macro_rdata[511:256])
  );

  // capture the lane beside the macros
  always_ff @(posedge clk) begin
    read_pending <= req && !we;
    lane_pending <= lane;
    rvalid <= read_pending;
    if (read_pending) begin
      rdata <= macro_rdata[lane_pending*128 +: 128];
    end
  end

endmodule
