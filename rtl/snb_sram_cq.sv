// Completion ring RAM
module snb_sram_cq (
  input  logic         clk,
  input  logic         wr_req,
  input  logic [5:0]   wr_addr,
  input  logic [15:0]  wr_mask,
  input  logic [127:0] wr_data,
  input  logic         rd_req,
  input  logic [5:0]   rd_addr,
  output logic [127:0] rdata,
  output logic         rvalid
);

  logic [127:0] macro_rdata;
  logic         read_pending;
  logic [127:0] bit_mask;

  // widen byte enables to bit enables
  for (genvar i = 0; i < 16; i++) begin : g_mask
    assign bit_mask[i*8 +: 8] = {8{wr_mask[i]}};
  end

  // bytes 0 to 7
  fakeregfile_64x64 u_macro_lo (
    .rclk      (clk),
    .wclk      (clk),
    .raddr_in  (rd_addr),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data[63:0]),
    .wmask_in  (bit_mask[63:0]),
    .wen_in    (wr_req),
    .ren_in    (rd_req),
    .rdata_out (macro_rdata[63:0])
  );

  // bytes 8 to 15
  fakeregfile_64x64 u_macro_hi (
    .rclk      (clk),
    .wclk      (clk),
    .raddr_in  (rd_addr),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data[127:64]),
    .wmask_in  (bit_mask[127:64]),
    .wen_in    (wr_req),
    .ren_in    (rd_req),
    .rdata_out (macro_rdata[127:64])
  );

  // capture beside the macros
  always_ff @(posedge clk) begin
    read_pending <= rd_req;
    rvalid <= read_pending;
    if (read_pending) begin
      rdata <= macro_rdata;
    end
  end

endmodule
