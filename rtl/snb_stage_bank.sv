// Staging bank controller
module snb_stage_bank
  import snb_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic              clk,
  input  logic              rst_n,

  // FIS side from the trunk
  input  logic              fis_wr_valid,
  input  logic [PAGE_W-1:0] fis_wr_page,
  input  logic [7:0]        fis_wr_addr,
  input  logic [127:0]      fis_wr_data,
  input  logic              fis_rd_valid,
  input  logic [PAGE_W-1:0] fis_rd_page,
  input  logic [7:0]        fis_rd_addr,

  // AXI side from the trunk
  input  logic              axi_valid,
  input  logic              axi_write,
  input  logic [PAGE_W-1:0] axi_page,
  input  logic [7:0]        axi_addr,
  input  logic [127:0]      axi_wdata,

  // read return
  output logic              fis_rvalid,
  output logic              axi_rvalid,
  output logic [127:0]      rdata
);

  localparam logic [PAGE_W-1:0] PAGE = PAGE_W'(BANK);

  logic fis_wr_hit;
  logic fis_rd_hit;
  logic axi_hit;

  logic         ram_req;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [127:0] ram_wdata;
  logic         fis_read_q;
  logic         axi_read_q;
  logic         ram_rvalid;

  // decode the page
  assign fis_wr_hit = fis_wr_valid && fis_wr_page == PAGE;
  assign fis_rd_hit = fis_rd_valid && fis_rd_page == PAGE;
  assign axi_hit = axi_valid && axi_page == PAGE;

  // Drive the macro straight from the trunk registers, FIS side first. The
  // macro's own input latch is the bank's request register.
  assign ram_req = fis_wr_hit || fis_rd_hit || axi_hit;
  assign ram_we = fis_wr_hit || (!fis_rd_hit && axi_write);
  assign ram_addr = fis_wr_hit ? fis_wr_addr : (fis_rd_hit ? fis_rd_addr : axi_addr);
  assign ram_wdata = fis_wr_hit ? fis_wr_data : axi_wdata;

  snb_sram_stage u_ram (
    .clk    (clk),
    .req    (ram_req),
    .we     (ram_we),
    .addr   (ram_addr),
    .wdata  (ram_wdata),
    .rdata  (rdata),
    .rvalid (ram_rvalid)
  );

  // Follow the macro read with each side's valid. A losing read still
  // returns on time, so neither side's pipeline loses its count.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fis_read_q <= 1'b0;
      axi_read_q <= 1'b0;
      fis_rvalid <= 1'b0;
      axi_rvalid <= 1'b0;
    end else begin
      fis_read_q <= fis_rd_hit;
      axi_read_q <= axi_hit && !axi_write;
      fis_rvalid <= fis_read_q;
      axi_rvalid <= axi_read_q;
    end
  end

  // one requester per bank and cycle
  assert property (@(posedge clk) disable iff (!rst_n)
    ({1'b0, fis_wr_hit} + {1'b0, fis_rd_hit} + {1'b0, axi_hit}) <= 2'd1)
    else $error("staging bank %0d: FIS and AXI sides met in one cycle", BANK);

  // macro read matches the side valids
  assert property (@(posedge clk) disable iff (!rst_n)
    ram_rvalid == (fis_rvalid || axi_rvalid));

endmodule
