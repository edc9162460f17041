// Tag context RAM
module snb_sram_ctx (
  input  logic        clk,
  input  logic        req,
  input  logic        we,
  input  logic [4:0]  addr,
  input  logic [91:0] wdata,
  output logic [91:0] rdata,
  output logic        rvalid
);

  logic [91:0] macro_rdata;
  logic        read_pending;

  // low half
  fakeram_32x46 u_macro_lo (
    .clk     (clk),
    .ce_in   (req),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata[45:0]),
    .rd_out  (macro_rdata[45:0])
  );

  // high half
  fakeram_32x46 u_macro_hi (
    .clk     (clk),
    .ce_in   (req),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata[91:46]),
    .rd_out  (macro_rdata[91:46])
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
