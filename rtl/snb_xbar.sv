// Staging bank crossbar
module snb_xbar
  import snb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // FIS side
  input  logic              fis_wr_valid,
  input  logic [PAGE_W-1:0] fis_wr_page,
  input  logic [7:0]        fis_wr_addr,
  input  logic [127:0]      fis_wr_data,
  input  logic              fis_rd_valid,
  input  logic [PAGE_W-1:0] fis_rd_page,
  input  logic [7:0]        fis_rd_addr,
  output logic              fis_rd_rvalid,
  output logic [127:0]      fis_rd_rdata,

  // AXI side
  input  logic              axi_req_valid,
  input  logic              axi_req_write,
  input  logic [PAGE_W-1:0] axi_req_page,
  input  logic [7:0]        axi_req_addr,
  input  logic [127:0]      axi_req_wdata,
  output logic              axi_rsp_valid,
  output logic [127:0]      axi_rsp_rdata
);

  // FIS hub, west end
  logic              fis_hub_wr_valid;
  logic [PAGE_W-1:0] fis_hub_wr_page;
  logic [7:0]        fis_hub_wr_addr;
  logic [127:0]      fis_hub_wr_data;
  logic              fis_hub_rd_valid;
  logic [PAGE_W-1:0] fis_hub_rd_page;
  logic [7:0]        fis_hub_rd_addr;

  // AXI hub, east end
  logic              axi_hub_valid;
  logic              axi_hub_write;
  logic [PAGE_W-1:0] axi_hub_page;
  logic [7:0]        axi_hub_addr;
  logic [127:0]      axi_hub_wdata;

  // trunk, towards the banks
  logic              fis_trunk_wr_valid;
  logic [PAGE_W-1:0] fis_trunk_wr_page;
  logic [7:0]        fis_trunk_wr_addr;
  logic [127:0]      fis_trunk_wr_data;
  logic              fis_trunk_rd_valid;
  logic [PAGE_W-1:0] fis_trunk_rd_page;
  logic [7:0]        fis_trunk_rd_addr;
  logic              axi_trunk_valid;
  logic              axi_trunk_write;
  logic [PAGE_W-1:0] axi_trunk_page;
  logic [7:0]        axi_trunk_addr;
  logic [127:0]      axi_trunk_wdata;

  // bank returns
  logic [NUM_PAGES-1:0] bank_fis_rvalid;
  logic [NUM_PAGES-1:0] bank_axi_rvalid;
  logic [127:0]         bank_rdata [NUM_PAGES];
  logic [127:0]         fis_gather;
  logic [127:0]         axi_gather;

  // trunk, towards the hubs
  logic         fis_ret_valid;
  logic [127:0] fis_ret_data;
  logic         axi_ret_valid;
  logic [127:0] axi_ret_data;

  // register the requests at the hubs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fis_hub_wr_valid <= 1'b0;
      fis_hub_rd_valid <= 1'b0;
      axi_hub_valid <= 1'b0;
    end else begin
      fis_hub_wr_valid <= fis_wr_valid;
      fis_hub_rd_valid <= fis_rd_valid;
      axi_hub_valid <= axi_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    fis_hub_wr_page <= fis_wr_page;
    fis_hub_wr_addr <= fis_wr_addr;
    fis_hub_wr_data <= fis_wr_data;
    fis_hub_rd_page <= fis_rd_page;
    fis_hub_rd_addr <= fis_rd_addr;
    axi_hub_write <= axi_req_write;
    axi_hub_page <= axi_req_page;
    axi_hub_addr <= axi_req_addr;
    axi_hub_wdata <= axi_req_wdata;
  end

  // carry them through the trunk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fis_trunk_wr_valid <= 1'b0;
      fis_trunk_rd_valid <= 1'b0;
      axi_trunk_valid <= 1'b0;
    end else begin
      fis_trunk_wr_valid <= fis_hub_wr_valid;
      fis_trunk_rd_valid <= fis_hub_rd_valid;
      axi_trunk_valid <= axi_hub_valid;
    end
  end

  always_ff @(posedge clk) begin
    fis_trunk_wr_page <= fis_hub_wr_page;
    fis_trunk_wr_addr <= fis_hub_wr_addr;
    fis_trunk_wr_data <= fis_hub_wr_data;
    fis_trunk_rd_page <= fis_hub_rd_page;
    fis_trunk_rd_addr <= fis_hub_rd_addr;
    axi_trunk_write <= axi_hub_write;
    axi_trunk_page <= axi_hub_page;
    axi_trunk_addr <= axi_hub_addr;
    axi_trunk_wdata <= axi_hub_wdata;
  end

  // banks
  for (genvar b = 0; b < NUM_PAGES; b++) begin : g_bank
    snb_stage_bank #(.BANK(b)) u_bank (
      .clk          (clk),
      .rst_n        (rst_n),
      .fis_wr_valid (fis_trunk_wr_valid),
      .fis_wr_page  (fis_trunk_wr_page),
      .fis_wr_addr  (fis_trunk_wr_addr),
      .fis_wr_data  (fis_trunk_wr_data),
      .fis_rd_valid (fis_trunk_rd_valid),
      .fis_rd_page  (fis_trunk_rd_page),
      .fis_rd_addr  (fis_trunk_rd_addr),
      .axi_valid    (axi_trunk_valid),
      .axi_write    (axi_trunk_write),
      .axi_page     (axi_trunk_page),
      .axi_addr     (axi_trunk_addr),
      .axi_wdata    (axi_trunk_wdata),
      .fis_rvalid   (bank_fis_rvalid[b]),
      .axi_rvalid   (bank_axi_rvalid[b]),
      .rdata        (bank_rdata[b])
    );
  end

  // gather the returning word of each side
  always_comb begin
    fis_gather = '0;
    axi_gather = '0;
    for (int b = 0; b < NUM_PAGES; b++) begin
      fis_gather = fis_gather | (bank_rdata[b] & {128{bank_fis_rvalid[b]}});
      axi_gather = axi_gather | (bank_rdata[b] & {128{bank_axi_rvalid[b]}});
    end
  end

  // carry the returns through the trunk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fis_ret_valid <= 1'b0;
      axi_ret_valid <= 1'b0;
    end else begin
      fis_ret_valid <= |bank_fis_rvalid;
      axi_ret_valid <= |bank_axi_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    fis_ret_data <= fis_gather;
    axi_ret_data <= axi_gather;
  end

  // register the returns at the hubs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fis_rd_rvalid <= 1'b0;
      axi_rsp_valid <= 1'b0;
    end else begin
      fis_rd_rvalid <= fis_ret_valid;
      axi_rsp_valid <= axi_ret_valid;
    end
  end

  always_ff @(posedge clk) begin
    fis_rd_rdata <= fis_ret_data;
    axi_rsp_rdata <= axi_ret_data;
  end

endmodule
