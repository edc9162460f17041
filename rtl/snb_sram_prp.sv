// PRP list RAM
module snb_sram_prp (
  input  logic         clk,
  input  logic         req,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  output logic         rvalid
);

  logic [127:0] macro_rdata;
  logic         read_pending;

  // even entries
  fakeram_256x64 u_macro_lo (
    .clk     (clk),
    .ce_in   (req),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata[63:0]),
    .rd_out  (macro_rdata[63:0])
  );

  // odd entries
  fakeram_256x64 u_macro_hi (
    .clk     (clk),
    .ce_in   (req),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata[127:64]),
    .rd_out  (macro_rdata[127:64])
  );

  // capture beside the macros
  always_ff @(posedge clk) begin
    read_pending <= req && !we;
    rvalid <= read_pending;
    if (read_pending) begin
      rdata <= macro_rdata;
    end
  end

endmodule
