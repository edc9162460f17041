// Masonry-SNB top signals

  // clocks and resets
  logic         clk_core;
  logic         clk_link;
  logic         clk_apb;
  logic         rst_core_n;
  logic         rst_link_n;
  logic         rst_apb_n;

  // link
  logic         link_rx_valid;
  logic         link_rx_ready;
  logic [31:0]  link_rx_data;
  logic         link_rx_sof;
  logic         link_rx_eof;
  logic         link_rx_err;
  logic         link_tx_valid;
  logic         link_tx_ready;
  logic [31:0]  link_tx_data;
  logic         link_tx_sof;
  logic         link_tx_eof;
  logic         link_tx_done;
  logic         link_tx_err;

  // AXI
  logic [3:0]   s_axi_awid;
  logic [39:0]  s_axi_awaddr;
  logic [7:0]   s_axi_awlen;
  logic [2:0]   s_axi_awsize;
  logic [1:0]   s_axi_awburst;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [127:0] s_axi_wdata;
  logic [15:0]  s_axi_wstrb;
  logic         s_axi_wlast;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [3:0]   s_axi_bid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [3:0]   s_axi_arid;
  logic [39:0]  s_axi_araddr;
  logic [7:0]   s_axi_arlen;
  logic [2:0]   s_axi_arsize;
  logic [1:0]   s_axi_arburst;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [3:0]   s_axi_rid;
  logic [127:0] s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rlast;
  logic         s_axi_rvalid;
  logic         s_axi_rready;

  // doorbell
  logic         db_valid;
  logic         db_ready;
  logic         db_queue;
  logic [5:0]   db_value;

  // APB
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;

  // test
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  // Drive every input of the top to rest, with no transfer offered
  task automatic rest_inputs();
    {link_rx_valid, link_rx_data, link_rx_sof, link_rx_eof, link_rx_err} = '0;
    {link_tx_ready, link_tx_done, link_tx_err} = '0;
    {s_axi_awid, s_axi_awaddr, s_axi_awlen, s_axi_awsize, s_axi_awburst, s_axi_awvalid} = '0;
    {s_axi_wdata, s_axi_wstrb, s_axi_wlast, s_axi_wvalid, s_axi_bready} = '0;
    {s_axi_arid, s_axi_araddr, s_axi_arlen, s_axi_arsize, s_axi_arburst, s_axi_arvalid, s_axi_rready} = '0;
    db_ready = 1'b0;
    {apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata} = '0;
    {scan_en, scan_mode, scan_in} = '0;
  endtask
