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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  import snb_pkg::*;

  // reset synchronizers; in scan mode the tester drives the resets directly
  logic core_rst_n;
  logic link_rst_n;
  logic apb_rst_n;

  snb_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  snb_reset_sync u_link_reset (
    .clk       (clk_link),
    .rst_n_in  (rst_link_n),
    .scan_mode (scan_mode),
    .rst_n_out (link_rst_n)
  );

  snb_reset_sync u_apb_reset (
    .clk       (clk_apb),
    .rst_n_in  (rst_apb_n),
    .scan_mode (scan_mode),
    .rst_n_out (apb_rst_n)
  );

  // each FIFO half also resets while the other domain is in reset, seen through a synchronizer
  logic core_up_in_link;
  logic link_up_in_core;
  logic link_fifo_rst_n;
  logic core_fifo_rst_n;
  logic link_reset;

  snb_sync u_core_up_sync (
    .clk   (clk_link),
    .rst_n (link_rst_n),
    .d     (core_rst_n),
    .q     (core_up_in_link)
  );

  snb_sync u_link_up_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (link_rst_n),
    .q     (link_up_in_core)
  );

  assign link_fifo_rst_n = link_rst_n && core_up_in_link;
  assign core_fifo_rst_n = core_rst_n && link_up_in_core;
  assign link_reset = !link_up_in_core;

  // link FIFOs
  logic              rx_fifo_ready;
  logic              rx_valid;
  logic              rx_ready;
  logic [LINK_W-1:0] rx_data;
  logic              tx_valid;
  logic              tx_ready;
  logic [LINK_W-1:0] tx_data;
  logic              tx_fifo_valid;
  logic [LINK_W-1:0] tx_fifo_data;
  logic              st_valid;
  logic              st_ready;
  logic              st_err;
  /* verilator lint_off UNUSEDSIGNAL */
  // the link sends one status per frame, far fewer than the FIFO holds
  logic              st_fifo_ready;
  /* verilator lint_on UNUSEDSIGNAL */

  snb_link_fifo #(.WIDTH(LINK_W), .DEPTH(32)) u_rx_fifo (
    .wr_clk   (clk_link),
    .wr_rst_n (link_fifo_rst_n),
    .wr_valid (link_rx_valid),
    .wr_ready (rx_fifo_ready),
    .wr_data  ({link_rx_err, link_rx_eof, link_rx_sof, link_rx_data}),
    .rd_clk   (clk_core),
    .rd_rst_n (core_fifo_rst_n),
    .rd_valid (rx_valid),
    .rd_ready (rx_ready),
    .rd_data  (rx_data)
  );

  snb_link_fifo #(.WIDTH(LINK_W), .DEPTH(32), .CLEAR_OUTPUT(1'b1)) u_tx_fifo (
    .wr_clk   (clk_core),
    .wr_rst_n (core_fifo_rst_n),
    .wr_valid (tx_valid),
    .wr_ready (tx_ready),
    .wr_data  (tx_data),
    .rd_clk   (clk_link),
    .rd_rst_n (link_fifo_rst_n),
    .rd_valid (tx_fifo_valid),
    .rd_ready (link_tx_ready && link_fifo_rst_n),
    .rd_data  (tx_fifo_data)
  );

  // one status for each frame sent, so the FIFO never fills
  snb_link_fifo #(.WIDTH(1), .DEPTH(32)) u_status_fifo (
    .wr_clk   (clk_link),
    .wr_rst_n (link_fifo_rst_n),
    .wr_valid (link_tx_done),
    .wr_ready (st_fifo_ready),
    .wr_data  (link_tx_err),
    .rd_clk   (clk_core),
    .rd_rst_n (core_fifo_rst_n),
    .rd_valid (st_valid),
    .rd_ready (st_ready),
    .rd_data  (st_err)
  );

  assign link_rx_ready = rx_fifo_ready && link_fifo_rst_n;
  assign link_tx_valid = tx_fifo_valid && link_fifo_rst_n;
  assign link_tx_data = tx_fifo_data[31:0];
  assign link_tx_sof = tx_fifo_data[LINK_SOF];
  assign link_tx_eof = tx_fifo_data[LINK_EOF];

  // APB register file and its core side
  logic                  a_req;
  logic [2:0]            a_op;
  logic [2:0]            a_ctrl;
  logic [39:12]          a_sq_base;
  logic [39:10]          a_cq_base;
  logic [39:12]          a_prp_base;
  logic [39:21]          a_data_base;
  logic [223:0]          a_tx_fis;
  logic [2:0]            a_tx_len;
  logic                  a_tx_data;
  logic [10:0]           a_tx_dwords;
  logic [1:0]            a_page_ctrl;
  logic [9:0]            a_page_addr;
  logic [31:0]           a_page_wdata;
  logic                  a_ack;
  logic [31:0]           a_rdata;
  logic                  a_err;
  logic                  b_req;
  logic [NUM_EVENTS-1:0] b_events;
  logic [STATUS_W-1:0]   b_status;
  logic [23:0]           b_err_info;
  logic [14:0]           b_flush_status;
  logic [159:0]          b_mbx_fis;
  logic                  b_ack;
  logic                  apb_ready;

  snb_apb_regs u_apb_regs (
    .clk            (clk_apb),
    .rst_n          (apb_rst_n),
    .psel           (apb_psel),
    .penable        (apb_penable),
    .pwrite         (apb_pwrite),
    .paddr          (apb_paddr),
    .pwdata         (apb_pwdata),
    .prdata         (apb_prdata),
    .pready         (apb_ready),
    .pslverr        (apb_pslverr),
    .irq            (apb_irq),
    .a_req          (a_req),
    .a_op           (a_op),
    .a_ctrl         (a_ctrl),
    .a_sq_base      (a_sq_base),
    .a_cq_base      (a_cq_base),
    .a_prp_base     (a_prp_base),
    .a_data_base    (a_data_base),
    .a_tx_fis       (a_tx_fis),
    .a_tx_len       (a_tx_len),
    .a_tx_data      (a_tx_data),
    .a_tx_dwords    (a_tx_dwords),
    .a_page_ctrl    (a_page_ctrl),
    .a_page_addr    (a_page_addr),
    .a_page_wdata   (a_page_wdata),
    .a_ack          (a_ack),
    .a_rdata        (a_rdata),
    .a_err          (a_err),
    .core_alive     (core_rst_n),
    .b_req          (b_req),
    .b_events       (b_events),
    .b_status       (b_status),
    .b_err_info     (b_err_info),
    .b_flush_status (b_flush_status),
    .b_mbx_fis      (b_mbx_fis),
    .b_ack          (b_ack)
  );

  assign apb_pready = apb_ready && apb_rst_n;

  // configuration
  logic        cfg_valid;
  logic        cfg_enable;
  logic        cfg_auto_act;
  logic        cfg_buf_offset;
  logic [39:0] cfg_sq_base;
  logic [39:0] cfg_cq_base;
  logic [39:0] cfg_prp_base;
  logic [39:0] cfg_data_base;

  // block state
  logic                 abort;
  logic                 abort_error;
  logic                 error_state;
  logic                 err_event;
  logic [4:0]           err_tag;
  logic [3:0]           err_cause;
  logic [14:0]          err_status;
  logic                 draining;
  logic                 drain_done;
  logic                 err_clear;
  logic [NUM_TAGS-1:0]  tag_drain;
  logic [NUM_TAGS-1:0]  tag_at_drive;
  logic [NUM_TAGS*17-1:0] tag_total;
  logic [NUM_TAGS*9-1:0]  tag_part;
  logic [4:0]           free_pages;

  // flush and mailboxes
  logic              flush_valid;
  logic              flush_ready;
  logic              flush_done;
  logic [14:0]       flush_status;
  logic              mbx_rx_valid;
  logic [159:0]      mbx_rx_fis;
  logic              mbx_rx_full;
  logic              mbx_rx_armed;
  logic              mbx_rx_data_done;
  logic              mbx_rx_page_busy;
  logic              mbx_go;
  logic [223:0]      mbx_tx_fis;
  logic [2:0]        mbx_tx_len;
  logic              mbx_tx_data;
  logic [10:0]       mbx_tx_dwords;
  logic              mbx_tx_busy;
  logic              mbx_tx_done;
  logic              lend_req;
  logic              lent;
  logic [PAGE_W-1:0] lent_page;
  logic              apb_page_busy;

  // FIS-side crossbar port
  logic              rx_wr_valid;
  logic [PAGE_W-1:0] rx_wr_page;
  logic [7:0]        rx_wr_addr;
  logic [127:0]      rx_wr_data;
  logic              tx_rd_valid;
  logic [PAGE_W-1:0] tx_rd_page;
  logic [7:0]        tx_rd_addr;
  logic              tx_rd_rvalid;
  logic [127:0]      tx_rd_rdata;
  logic              fis_wr_valid;
  logic [PAGE_W-1:0] fis_wr_page;
  logic [7:0]        fis_wr_addr;
  logic [127:0]      fis_wr_data;
  logic              fis_rd_valid;
  logic [PAGE_W-1:0] fis_rd_page;
  logic [7:0]        fis_rd_addr;
  logic              fis_rd_rvalid;
  logic [127:0]      fis_rd_rdata;

  snb_apb_core u_apb_core (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .a_req            (a_req),
    .a_op             (a_op),
    .a_ctrl           (a_ctrl),
    .a_sq_base        (a_sq_base),
    .a_cq_base        (a_cq_base),
    .a_prp_base       (a_prp_base),
    .a_data_base      (a_data_base),
    .a_tx_fis         (a_tx_fis),
    .a_tx_len         (a_tx_len),
    .a_tx_data        (a_tx_data),
    .a_tx_dwords      (a_tx_dwords),
    .a_page_ctrl      (a_page_ctrl),
    .a_page_addr      (a_page_addr),
    .a_page_wdata     (a_page_wdata),
    .a_ack            (a_ack),
    .a_rdata          (a_rdata),
    .a_err            (a_err),
    .apb_alive        (apb_rst_n),
    .b_req            (b_req),
    .b_events         (b_events),
    .b_status         (b_status),
    .b_err_info       (b_err_info),
    .b_flush_status   (b_flush_status),
    .b_mbx_fis        (b_mbx_fis),
    .b_ack            (b_ack),
    .cfg_valid        (cfg_valid),
    .cfg_enable       (cfg_enable),
    .cfg_auto_act     (cfg_auto_act),
    .cfg_buf_offset   (cfg_buf_offset),
    .cfg_sq_base      (cfg_sq_base),
    .cfg_cq_base      (cfg_cq_base),
    .cfg_prp_base     (cfg_prp_base),
    .cfg_data_base    (cfg_data_base),
    .link_reset       (link_reset),
    .error_state      (error_state),
    .err_event        (err_event),
    .err_tag          (err_tag),
    .err_cause        (err_cause),
    .err_status       (err_status),
    .draining         (draining),
    .drain_done       (drain_done),
    .free_pages       (free_pages),
    .err_clear        (err_clear),
    .flush_valid      (flush_valid),
    .flush_ready      (flush_ready),
    .flush_done       (flush_done),
    .flush_status     (flush_status),
    .mbx_rx_valid     (mbx_rx_valid),
    .mbx_rx_fis       (mbx_rx_fis),
    .mbx_rx_full      (mbx_rx_full),
    .mbx_rx_armed     (mbx_rx_armed),
    .mbx_rx_data_done (mbx_rx_data_done),
    .mbx_go           (mbx_go),
    .mbx_tx_fis       (mbx_tx_fis),
    .mbx_tx_len       (mbx_tx_len),
    .mbx_tx_data      (mbx_tx_data),
    .mbx_tx_dwords    (mbx_tx_dwords),
    .mbx_tx_busy      (mbx_tx_busy),
    .mbx_tx_done      (mbx_tx_done),
    .lend_req         (lend_req),
    .lent             (lent),
    .page_busy        (apb_page_busy),
    .lent_page        (lent_page),
    .rx_wr_valid      (rx_wr_valid),
    .rx_wr_page       (rx_wr_page),
    .rx_wr_addr       (rx_wr_addr),
    .rx_wr_data       (rx_wr_data),
    .tx_rd_valid      (tx_rd_valid),
    .tx_rd_page       (tx_rd_page),
    .tx_rd_addr       (tx_rd_addr),
    .tx_rd_rvalid     (tx_rd_rvalid),
    .tx_rd_rdata      (tx_rd_rdata),
    .fis_wr_valid     (fis_wr_valid),
    .fis_wr_page      (fis_wr_page),
    .fis_wr_addr      (fis_wr_addr),
    .fis_wr_data      (fis_wr_data),
    .fis_rd_valid     (fis_rd_valid),
    .fis_rd_page      (fis_rd_page),
    .fis_rd_addr      (fis_rd_addr),
    .fis_rd_rvalid    (fis_rd_rvalid),
    .fis_rd_rdata     (fis_rd_rdata)
  );

  // FIS receive and transmit
  logic              cmd_valid;
  logic [4:0]        cmd_tag;
  logic              cmd_write;
  logic [16:0]       cmd_sectors;
  logic [47:0]       cmd_lba;
  logic              cmd_fua;
  logic [1:0]        cmd_prio;
  logic              cmd_bad;
  logic              wph_open;
  logic              wph_valid;
  logic [4:0]        wph_tag;
  logic [PAGE_W-1:0] wph_page;
  logic [8:0]        wph_words;
  logic              wchunk_done;
  logic              wfis_end;
  logic              rx_err_valid;
  logic [4:0]        rx_err_tag;
  logic              rx_page_busy;

  snb_fis_rx u_fis_rx (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .link_reset    (link_reset),
    .cfg_enable    (cfg_enable),
    .rx_valid      (rx_valid),
    .rx_ready      (rx_ready),
    .rx_data       (rx_data),
    .cmd_valid     (cmd_valid),
    .cmd_tag       (cmd_tag),
    .cmd_write     (cmd_write),
    .cmd_sectors   (cmd_sectors),
    .cmd_lba       (cmd_lba),
    .cmd_fua       (cmd_fua),
    .cmd_prio      (cmd_prio),
    .cmd_bad       (cmd_bad),
    .mbx_full      (mbx_rx_full),
    .mbx_valid     (mbx_rx_valid),
    .mbx_fis       (mbx_rx_fis),
    .mbx_rx_armed  (mbx_rx_armed),
    .mbx_lent      (lent),
    .mbx_page      (lent_page),
    .mbx_data_done (mbx_rx_data_done),
    .mbx_page_busy (mbx_rx_page_busy),
    .wph_open      (wph_open),
    .wph_valid     (wph_valid),
    .wph_tag       (wph_tag),
    .wph_page      (wph_page),
    .wph_words     (wph_words),
    .wchunk_done   (wchunk_done),
    .wfis_end      (wfis_end),
    .rx_err_valid  (rx_err_valid),
    .rx_err_tag    (rx_err_tag),
    .rx_page_busy  (rx_page_busy),
    .wr_valid      (rx_wr_valid),
    .wr_page       (rx_wr_page),
    .wr_addr       (rx_wr_addr),
    .wr_data       (rx_wr_data)
  );

  logic                d2h_valid;
  logic                d2h_err;
  logic                d2h_ready;
  logic                sdb_req;
  logic                sdb_err;
  logic [NUM_TAGS-1:0] sdb_bits;
  logic                sdb_taken;
  logic                sdb_taken_err;
  logic [NUM_TAGS-1:0] sdb_taken_bits;
  logic                sdb_status_valid;
  logic                sdb_status_err;
  logic                phase_open;
  logic                lreq_valid;
  logic                lreq_ready;
  logic [1:0]          lreq_kind;
  logic [4:0]          lreq_tag;
  logic                lreq_write;
  logic [31:0]         lreq_offset;
  logic [31:0]         lreq_count;
  logic                lreq_auto;
  logic [PAGE_W-1:0]   lreq_page;
  logic [10:0]         lreq_dwords;
  logic                lreq_last;
  logic                setup_ok;
  logic                data_sent;
  logic                tx_page_busy;
  logic                data_done_valid;
  logic [4:0]          data_done_tag;
  logic                tx_err_valid;
  logic [4:0]          tx_err_tag;
  logic [3:0]          tx_err_cause;

  snb_fis_tx u_fis_tx (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .link_reset       (link_reset),
    .tx_valid         (tx_valid),
    .tx_ready         (tx_ready),
    .tx_data          (tx_data),
    .st_valid         (st_valid),
    .st_ready         (st_ready),
    .st_err           (st_err),
    .d2h_valid        (d2h_valid),
    .d2h_err          (d2h_err),
    .d2h_ready        (d2h_ready),
    .sdb_req          (sdb_req),
    .sdb_err          (sdb_err),
    .sdb_bits         (sdb_bits),
    .sdb_taken        (sdb_taken),
    .sdb_taken_err    (sdb_taken_err),
    .sdb_taken_bits   (sdb_taken_bits),
    .sdb_status_valid (sdb_status_valid),
    .sdb_status_err   (sdb_status_err),
    .phase_open       (phase_open),
    .lreq_valid       (lreq_valid),
    .lreq_ready       (lreq_ready),
    .lreq_kind        (lreq_kind),
    .lreq_tag         (lreq_tag),
    .lreq_write       (lreq_write),
    .lreq_offset      (lreq_offset),
    .lreq_count       (lreq_count),
    .lreq_auto        (lreq_auto),
    .lreq_page        (lreq_page),
    .lreq_dwords      (lreq_dwords),
    .lreq_last        (lreq_last),
    .setup_ok         (setup_ok),
    .data_sent        (data_sent),
    .tx_page_busy     (tx_page_busy),
    .mbx_go           (mbx_go),
    .mbx_len          (mbx_tx_len),
    .mbx_fis          (mbx_tx_fis),
    .mbx_data         (mbx_tx_data),
    .mbx_dwords       (mbx_tx_dwords),
    .mbx_page         (lent_page),
    .mbx_busy         (mbx_tx_busy),
    .mbx_done         (mbx_tx_done),
    .rd_valid         (tx_rd_valid),
    .rd_page          (tx_rd_page),
    .rd_addr          (tx_rd_addr),
    .rd_rvalid        (tx_rd_rvalid),
    .rd_rdata         (tx_rd_rdata),
    .data_done_valid  (data_done_valid),
    .data_done_tag    (data_done_tag),
    .tx_err_valid     (tx_err_valid),
    .tx_err_tag       (tx_err_tag),
    .tx_err_cause     (tx_err_cause)
  );

  // tag contexts, scheduler and completions
  logic        ps_valid;
  logic [4:0]  ps_tag;
  logic        ps_write;
  logic [7:0]  ps_sectors;
  logic        ps_first;
  logic        ps_last;
  logic        sub_valid;
  logic [4:0]  sub_tag;
  logic        sub_ready;
  logic        job_valid;
  logic        job_ready;
  logic [4:0]  job_tag;
  logic        job_write;
  logic [47:0] job_lba;
  logic [7:0]  job_sectors;
  logic        job_fua;
  logic        cqe_ev_valid;
  logic [4:0]  cqe_ev_tag;
  logic        cqe_ev_err;
  logic [14:0] cqe_ev_status;
  logic [NUM_TAGS-1:0] tag_finished;
  logic        pld_valid;
  logic [4:0]  pld_tag;
  logic        sdb_fail;

  snb_tag_ctx u_tag_ctx (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .link_reset    (link_reset),
    .cmd_valid     (cmd_valid),
    .cmd_tag       (cmd_tag),
    .cmd_write     (cmd_write),
    .cmd_sectors   (cmd_sectors),
    .cmd_lba       (cmd_lba),
    .cmd_fua       (cmd_fua),
    .cmd_prio      (cmd_prio),
    .cmd_bad       (cmd_bad),
    .d2h_valid     (d2h_valid),
    .d2h_err       (d2h_err),
    .d2h_ready     (d2h_ready),
    .ps_valid      (ps_valid),
    .ps_tag        (ps_tag),
    .ps_write      (ps_write),
    .ps_sectors    (ps_sectors),
    .ps_first      (ps_first),
    .ps_last       (ps_last),
    .sub_valid     (sub_valid),
    .sub_tag       (sub_tag),
    .sub_ready     (sub_ready),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
    .job_tag       (job_tag),
    .job_write     (job_write),
    .job_lba       (job_lba),
    .job_sectors   (job_sectors),
    .job_fua       (job_fua),
    .cqe_ev_valid  (cqe_ev_valid),
    .cqe_ev_tag    (cqe_ev_tag),
    .cqe_ev_err    (cqe_ev_err),
    .cqe_ev_status (cqe_ev_status),
    .tag_finished  (tag_finished),
    .pld_valid     (pld_valid),
    .pld_tag       (pld_tag),
    .rx_err_valid  (rx_err_valid),
    .rx_err_tag    (rx_err_tag),
    .tx_err_valid  (tx_err_valid),
    .tx_err_tag    (tx_err_tag),
    .tx_err_cause  (tx_err_cause),
    .sdb_fail      (sdb_fail),
    .err_clear     (err_clear),
    .abort         (abort),
    .abort_error   (abort_error),
    .error_state   (error_state),
    .err_event     (err_event),
    .err_tag       (err_tag),
    .err_cause     (err_cause),
    .err_status    (err_status),
    .draining      (draining),
    .drain_done    (drain_done),
    .tag_drain     (tag_drain),
    .tag_at_drive  (tag_at_drive),
    .tag_total     (tag_total),
    .tag_part      (tag_part)
  );

  logic              own_req_valid;
  logic [4:0]        own_req_tag;
  logic [3:0]        own_req_chunk;
  logic              own_req_write;
  logic [12:0]       own_req_bytes;
  logic              own_resp_valid;
  logic              own_resp_err;
  logic              own_resp_retry;
  logic [PAGE_W-1:0] own_resp_page;
  logic              xfer_done_valid;
  logic [4:0]        xfer_done_tag;
  logic [3:0]        xfer_done_chunk;
  logic              xfer_done_write;
  logic [12:0]       xfer_done_bytes;

  snb_sched u_sched (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .cfg_auto_act    (cfg_auto_act),
    .cfg_buf_offset  (cfg_buf_offset),
    .abort           (abort),
    .link_reset      (link_reset),
    .tag_drain       (tag_drain),
    .ps_valid        (ps_valid),
    .ps_tag          (ps_tag),
    .ps_write        (ps_write),
    .ps_sectors      (ps_sectors),
    .ps_first        (ps_first),
    .ps_last         (ps_last),
    .tag_total       (tag_total),
    .tag_part        (tag_part),
    .sub_valid       (sub_valid),
    .sub_tag         (sub_tag),
    .sub_ready       (sub_ready),
    .pld_valid       (pld_valid),
    .pld_tag         (pld_tag),
    .cqe_ev_valid    (cqe_ev_valid),
    .cqe_ev_tag      (cqe_ev_tag),
    .own_req_valid   (own_req_valid),
    .own_req_tag     (own_req_tag),
    .own_req_chunk   (own_req_chunk),
    .own_req_write   (own_req_write),
    .own_req_bytes   (own_req_bytes),
    .own_resp_valid  (own_resp_valid),
    .own_resp_err    (own_resp_err),
    .own_resp_retry  (own_resp_retry),
    .own_resp_page   (own_resp_page),
    .xfer_done_valid (xfer_done_valid),
    .xfer_done_tag   (xfer_done_tag),
    .xfer_done_chunk (xfer_done_chunk),
    .xfer_done_write (xfer_done_write),
    .xfer_done_bytes (xfer_done_bytes),
    .lreq_valid      (lreq_valid),
    .lreq_ready      (lreq_ready),
    .lreq_kind       (lreq_kind),
    .lreq_tag        (lreq_tag),
    .lreq_write      (lreq_write),
    .lreq_offset     (lreq_offset),
    .lreq_count      (lreq_count),
    .lreq_auto       (lreq_auto),
    .lreq_page       (lreq_page),
    .lreq_dwords     (lreq_dwords),
    .lreq_last       (lreq_last),
    .setup_ok        (setup_ok),
    .data_sent       (data_sent),
    .phase_open      (phase_open),
    .tx_page_busy    (tx_page_busy),
    .wph_open        (wph_open),
    .wph_valid       (wph_valid),
    .wph_tag         (wph_tag),
    .wph_page        (wph_page),
    .wph_words       (wph_words),
    .wchunk_done     (wchunk_done),
    .wfis_end        (wfis_end),
    .wfis_err        (rx_err_valid),
    .rx_page_busy    (rx_page_busy),
    .lend_req        (lend_req),
    .tx_mbx_busy     (mbx_go || mbx_tx_busy),
    .rx_mbx_busy     (mbx_rx_page_busy),
    .apb_page_busy   (apb_page_busy),
    .lent            (lent),
    .lent_page       (lent_page),
    .free_pages      (free_pages)
  );

  logic              cqe_valid;
  logic              cqe_ready;
  logic [5:0]        cqe_slot;
  logic [127:0]      cqe_data;
  logic [5:0]        sq_head;
  logic              cq_head_valid;
  logic [5:0]        cq_head;

  snb_cpl_agg u_cpl_agg (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .link_reset       (link_reset),
    .cqe_valid        (cqe_valid),
    .cqe_ready        (cqe_ready),
    .cqe_slot         (cqe_slot),
    .cqe_data         (cqe_data),
    .ps_valid         (ps_valid),
    .ps_tag           (ps_tag),
    .ps_write         (ps_write),
    .ps_last          (ps_last),
    .tag_drain        (tag_drain),
    .tag_at_drive     (tag_at_drive),
    .abort            (abort),
    .abort_error      (abort_error),
    .data_done_valid  (data_done_valid),
    .data_done_tag    (data_done_tag),
    .sdb_req          (sdb_req),
    .sdb_err          (sdb_err),
    .sdb_bits         (sdb_bits),
    .sdb_taken        (sdb_taken),
    .sdb_taken_err    (sdb_taken_err),
    .sdb_taken_bits   (sdb_taken_bits),
    .sdb_status_valid (sdb_status_valid),
    .sdb_status_err   (sdb_status_err),
    .cqe_ev_valid     (cqe_ev_valid),
    .cqe_ev_tag       (cqe_ev_tag),
    .cqe_ev_err       (cqe_ev_err),
    .cqe_ev_status    (cqe_ev_status),
    .tag_finished     (tag_finished),
    .sdb_fail         (sdb_fail),
    .flush_sub        (flush_valid && flush_ready),
    .flush_done       (flush_done),
    .flush_status     (flush_status),
    .sq_head          (sq_head),
    .cq_head_valid    (cq_head_valid),
    .cq_head          (cq_head)
  );

  // submission ring writers and doorbells
  logic         prp_job_valid;
  logic         prp_job_ready;
  logic [4:0]   prp_job_tag;
  logic [4:0]   prp_job_chunks;
  logic         prp_job_done;
  logic         sq_wr_valid;
  logic         sq_wr_ready;
  logic [5:0]   sq_wr_slot;
  logic [511:0] sq_wr_data;
  logic         prp_wr_valid;
  logic         prp_wr_ready;
  logic [7:0]   prp_wr_addr;
  logic [127:0] prp_wr_data;
  logic         sq_tail_valid;
  logic [5:0]   sq_tail;
  logic         doorbell_valid;

  snb_sqe_builder u_sqe_builder (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .cfg_data_base  (cfg_data_base[39:21]),
    .cfg_prp_base   (cfg_prp_base[39:12]),
    .job_valid      (job_valid),
    .job_ready      (job_ready),
    .job_tag        (job_tag),
    .job_write      (job_write),
    .job_lba        (job_lba),
    .job_sectors    (job_sectors),
    .job_fua        (job_fua),
    .flush_valid    (flush_valid),
    .flush_ready    (flush_ready),
    .prp_job_valid  (prp_job_valid),
    .prp_job_ready  (prp_job_ready),
    .prp_job_tag    (prp_job_tag),
    .prp_job_chunks (prp_job_chunks),
    .prp_job_done   (prp_job_done),
    .sq_head        (sq_head),
    .sq_wr_valid    (sq_wr_valid),
    .sq_wr_ready    (sq_wr_ready),
    .sq_wr_slot     (sq_wr_slot),
    .sq_wr_data     (sq_wr_data),
    .sq_tail_valid  (sq_tail_valid),
    .sq_tail        (sq_tail)
  );

  snb_prp_builder u_prp_builder (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .cfg_data_base (cfg_data_base[39:21]),
    .job_valid     (prp_job_valid),
    .job_ready     (prp_job_ready),
    .job_tag       (prp_job_tag),
    .job_chunks    (prp_job_chunks),
    .job_done      (prp_job_done),
    .prp_wr_valid  (prp_wr_valid),
    .prp_wr_ready  (prp_wr_ready),
    .prp_wr_addr   (prp_wr_addr),
    .prp_wr_data   (prp_wr_data)
  );

  snb_doorbell u_doorbell (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .sq_tail_valid (sq_tail_valid),
    .sq_tail       (sq_tail),
    .cq_head_valid (cq_head_valid),
    .cq_head       (cq_head),
    .db_valid      (doorbell_valid),
    .db_ready      (db_ready),
    .db_queue      (db_queue),
    .db_value      (db_value)
  );

  assign db_valid = doorbell_valid && core_rst_n;

  // AXI slave and the staging crossbar
  logic              axi_awready;
  logic              axi_wready;
  logic              axi_bvalid;
  logic              axi_arready;
  logic              axi_rvalid;
  logic              xbar_req_valid;
  logic              xbar_req_write;
  logic [PAGE_W-1:0] xbar_req_page;
  logic [7:0]        xbar_req_addr;
  logic [127:0]      xbar_req_wdata;
  logic              xbar_rsp_valid;
  logic [127:0]      xbar_rsp_rdata;

  snb_axi_slave u_axi_slave (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .s_axi_awid      (s_axi_awid),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awlen     (s_axi_awlen),
    .s_axi_awsize    (s_axi_awsize),
    .s_axi_awburst   (s_axi_awburst),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wlast     (s_axi_wlast),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (axi_wready),
    .s_axi_bid       (s_axi_bid),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_arid      (s_axi_arid),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arlen     (s_axi_arlen),
    .s_axi_arsize    (s_axi_arsize),
    .s_axi_arburst   (s_axi_arburst),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (axi_arready),
    .s_axi_rid       (s_axi_rid),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rlast     (s_axi_rlast),
    .s_axi_rvalid    (axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .cfg_valid       (cfg_valid),
    .cfg_enable      (cfg_enable),
    .cfg_sq_base     (cfg_sq_base),
    .cfg_cq_base     (cfg_cq_base),
    .cfg_prp_base    (cfg_prp_base),
    .cfg_data_base   (cfg_data_base),
    .own_req_valid   (own_req_valid),
    .own_req_tag     (own_req_tag),
    .own_req_chunk   (own_req_chunk),
    .own_req_write   (own_req_write),
    .own_req_bytes   (own_req_bytes),
    .own_resp_valid  (own_resp_valid),
    .own_resp_err    (own_resp_err),
    .own_resp_retry  (own_resp_retry),
    .own_resp_page   (own_resp_page),
    .xfer_done_valid (xfer_done_valid),
    .xfer_done_tag   (xfer_done_tag),
    .xfer_done_chunk (xfer_done_chunk),
    .xfer_done_write (xfer_done_write),
    .xfer_done_bytes (xfer_done_bytes),
    .sq_wr_valid     (sq_wr_valid),
    .sq_wr_ready     (sq_wr_ready),
    .sq_wr_slot      (sq_wr_slot),
    .sq_wr_data      (sq_wr_data),
    .prp_wr_valid    (prp_wr_valid),
    .prp_wr_ready    (prp_wr_ready),
    .prp_wr_addr     (prp_wr_addr),
    .prp_wr_data     (prp_wr_data),
    .cqe_valid       (cqe_valid),
    .cqe_ready       (cqe_ready),
    .cqe_slot        (cqe_slot),
    .cqe_data        (cqe_data),
    .xbar_req_valid  (xbar_req_valid),
    .xbar_req_write  (xbar_req_write),
    .xbar_req_page   (xbar_req_page),
    .xbar_req_addr   (xbar_req_addr),
    .xbar_req_wdata  (xbar_req_wdata),
    .xbar_rsp_valid  (xbar_rsp_valid),
    .xbar_rsp_rdata  (xbar_rsp_rdata)
  );

  // handshake outputs fall in the cycle the core reset is asserted
  assign s_axi_awready = axi_awready && core_rst_n;
  assign s_axi_wready = axi_wready && core_rst_n;
  assign s_axi_bvalid = axi_bvalid && core_rst_n;
  assign s_axi_arready = axi_arready && core_rst_n;
  assign s_axi_rvalid = axi_rvalid && core_rst_n;

  snb_xbar u_xbar (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .fis_wr_valid  (fis_wr_valid),
    .fis_wr_page   (fis_wr_page),
    .fis_wr_addr   (fis_wr_addr),
    .fis_wr_data   (fis_wr_data),
    .fis_rd_valid  (fis_rd_valid),
    .fis_rd_page   (fis_rd_page),
    .fis_rd_addr   (fis_rd_addr),
    .fis_rd_rvalid (fis_rd_rvalid),
    .fis_rd_rdata  (fis_rd_rdata),
    .axi_req_valid (xbar_req_valid),
    .axi_req_write (xbar_req_write),
    .axi_req_page  (xbar_req_page),
    .axi_req_addr  (xbar_req_addr),
    .axi_req_wdata (xbar_req_wdata),
    .axi_rsp_valid (xbar_rsp_valid),
    .axi_rsp_rdata (xbar_rsp_rdata)
  );

  // scan chains are inserted after synthesis
  assign scan_out = '0;

endmodule
