// Masonry-SNB top
module masonry_snb (
  // clocks and resets
  input  logic         clk_core,
  input  logic         clk_link,
  input  logic         clk_apb,
  input  logic         rst_core_n,
  input  logic         rst_link_n,
  input  logic         rst_apb_n,

  // link receive
  input  logic         link_rx_valid,
  output logic         link_rx_ready,
  input  logic [31:0]  link_rx_data,
  input  logic         link_rx_sof,
  input  logic         link_rx_eof,
  input  logic         link_rx_err,

  // link transmit
  output logic         link_tx_valid,
  input  logic         link_tx_ready,
  output logic [31:0]  link_tx_data,
  output logic         link_tx_sof,
  output logic         link_tx_eof,
  input  logic         link_tx_done,
  input  logic         link_tx_err,

  // AXI4 slave: write address
  input  logic [3:0]   s_axi_awid,
  input  logic [39:0]  s_axi_awaddr,
  input  logic [7:0]   s_axi_awlen,
  input  logic [2:0]   s_axi_awsize,
  input  logic [1:0]   s_axi_awburst,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,

  // AXI4 slave: write data
  input  logic [127:0] s_axi_wdata,
  input  logic [15:0]  s_axi_wstrb,
  input  logic         s_axi_wlast,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,

  // AXI4 slave: write response
  output logic [3:0]   s_axi_bid,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,

  // AXI4 slave: read address
  input  logic [3:0]   s_axi_arid,
  input  logic [39:0]  s_axi_araddr,
  input  logic [7:0]   s_axi_arlen,
  input  logic [2:0]   s_axi_arsize,
  input  logic [1:0]   s_axi_arburst,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,

  // AXI4 slave: read data
  output logic [3:0]   s_axi_rid,
  output logic [127:0] s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rlast,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  // doorbell
  output logic         db_valid,
  input  logic         db_ready,
  output logic         db_queue,
  output logic [5:0]   db_value,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,

  // test
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

endmodule
