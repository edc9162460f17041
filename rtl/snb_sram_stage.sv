// Staging page RAM
module snb_sram_stage (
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

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (req),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_rdata)
  );

  // capture beside the macro
  always_ff @(posedge clk) begin
    read_pending <= req && !we;
    rvalid <= read_pending;
    if (read_pending) begin
      rdata <= macro_rdata;
    end
  end

endmodule
