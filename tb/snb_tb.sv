// Masonry-SNB testbench
module snb_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import snb_ref_pkg::*;

  localparam int NUM_PAGES = snb_pkg::NUM_PAGES;

  typedef struct {
    logic [39:0] sq;
    logic [39:0] cq;
    logic [39:0] prp;
    logic [39:0] data;
  } bases_t;

  localparam bases_t BASES_A = '{40'h12_3456_7000, 40'h12_3456_8C00, 40'h12_3457_A000, 40'h8A_0060_0000};
  localparam bases_t BASES_B = '{40'h12_3456_7000, 40'h12_3456_8C00, 40'h3C_0001_3000, 40'h55_1E00_0000};

  localparam logic [2:0] CTRL_ENABLE = 3'b001;
  localparam logic [2:0] CTRL_AUTO_ACT = 3'b010;
  localparam logic [2:0] CTRL_BUF_OFFSET = 3'b100;

  // Commands whose size no check depends on stay within one chunk and take little link time.
  localparam int unsigned SHORT_SECTORS = 4;

  // A read's page is free once the transmitter has read the chunk's last word out of it. Up to 42
  // DWORDs of the chunk can then still be in the block: 8 in the transmitter's two-word buffer, 1 in
  // its output register, 32 in the transmit FIFO and 1 in the FIFO's output register
  // (Masonry-SNB specification, section Chunk ownership).
  localparam int unsigned CHUNK_DWORDS = 1024;
  localparam int unsigned TX_PATH_DWORDS = 42;

  // clocks and resets
  logic clk_core = 0;
  logic clk_link = 0;
  logic clk_apb = 0;
  logic rst_core_n = 1;
  logic rst_link_n = 1;
  logic rst_apb_n = 1;
  realtime core_reset_fall = -1.0;
  realtime link_reset_fall = -1.0;
  realtime apb_reset_fall = -1.0;
  real core_period = 1.111;
  real link_period = 6.667;
  real apb_period = 10.0;
  real link_spread = 0.0;

  // dut ports
  logic link_rx_valid;
  logic link_rx_ready;
  logic [31:0] link_rx_data;
  logic link_rx_sof;
  logic link_rx_eof;
  logic link_rx_err;
  logic link_tx_valid;
  logic link_tx_ready;
  logic [31:0] link_tx_data;
  logic link_tx_sof;
  logic link_tx_eof;
  logic link_tx_done;
  logic link_tx_err;
  logic [3:0] s_axi_awid;
  logic [39:0] s_axi_awaddr;
  logic [7:0] s_axi_awlen;
  logic [2:0] s_axi_awsize;
  logic [1:0] s_axi_awburst;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [127:0] s_axi_wdata;
  logic [15:0] s_axi_wstrb;
  logic s_axi_wlast;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [3:0] s_axi_bid;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [3:0] s_axi_arid;
  logic [39:0] s_axi_araddr;
  logic [7:0] s_axi_arlen;
  logic [2:0] s_axi_arsize;
  logic [1:0] s_axi_arburst;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [3:0] s_axi_rid;
  logic [127:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rlast;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic db_valid;
  logic db_ready;
  logic db_queue;
  logic [5:0] db_value;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;
  logic [7:0] scan_out;

  // Generate the clocks
  function automatic real half_period(real period, bit high);
    longint unsigned picoseconds;
    picoseconds = longint'(period * 1000.0);
    return (high ? picoseconds / 2 : picoseconds - picoseconds / 2) / 1000.0;
  endfunction

  initial begin
    real high;
    real low;
    void'($value$plusargs("period_ns=%f", core_period));
    high = half_period(core_period, 1);
    low = half_period(core_period, 0);
    #0.137;
    forever begin
      clk_core = 1;
      #(high);
      clk_core = 0;
      #(low);
    end
  end

  // The link clock is spread down only, by up to link_spread of its period.
  initial begin
    longint unsigned count;
    real period;
    real high;
    real low;
    count = 0;
    #2.903;
    forever begin
      period = link_period * (1.0 + link_spread * ((count % 64) < 32 ? (count % 32) : 31 - (count % 32)) / 31.0);
      high = half_period(period, 1);
      low = half_period(period, 0);
      clk_link = 1;
      #(high);
      clk_link = 0;
      #(low);
      count++;
    end
  end

  initial begin
    real high;
    real low;
    high = half_period(apb_period, 1);
    low = half_period(apb_period, 0);
    #4.417;
    forever begin
      clk_apb = 1;
      #(high);
      clk_apb = 0;
      #(low);
    end
  end

  masonry_snb dut (
    .clk_core      (clk_core),
    .clk_link      (clk_link),
    .clk_apb       (clk_apb),
    .rst_core_n    (rst_core_n),
    .rst_link_n    (rst_link_n),
    .rst_apb_n     (rst_apb_n),
    .link_rx_valid (link_rx_valid),
    .link_rx_ready (link_rx_ready),
    .link_rx_data  (link_rx_data),
    .link_rx_sof   (link_rx_sof),
    .link_rx_eof   (link_rx_eof),
    .link_rx_err   (link_rx_err),
    .link_tx_valid (link_tx_valid),
    .link_tx_ready (link_tx_ready),
    .link_tx_data  (link_tx_data),
    .link_tx_sof   (link_tx_sof),
    .link_tx_eof   (link_tx_eof),
    .link_tx_done  (link_tx_done),
    .link_tx_err   (link_tx_err),
    .s_axi_awid    (s_axi_awid),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awlen   (s_axi_awlen),
    .s_axi_awsize  (s_axi_awsize),
    .s_axi_awburst (s_axi_awburst),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wlast   (s_axi_wlast),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bid     (s_axi_bid),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_arid    (s_axi_arid),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arlen   (s_axi_arlen),
    .s_axi_arsize  (s_axi_arsize),
    .s_axi_arburst (s_axi_arburst),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rid     (s_axi_rid),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rlast   (s_axi_rlast),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .db_valid      (db_valid),
    .db_ready      (db_ready),
    .db_queue      (db_queue),
    .db_value      (db_value),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .apb_irq       (apb_irq),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  snb_host u_host (
    .clk      (clk_link),
    .rst_n    (rst_link_n),
    .rx_valid (link_rx_valid),
    .rx_ready (link_rx_ready),
    .rx_data  (link_rx_data),
    .rx_sof   (link_rx_sof),
    .rx_eof   (link_rx_eof),
    .rx_err   (link_rx_err),
    .tx_valid (link_tx_valid),
    .tx_ready (link_tx_ready),
    .tx_data  (link_tx_data),
    .tx_sof   (link_tx_sof),
    .tx_eof   (link_tx_eof),
    .tx_done  (link_tx_done),
    .tx_err   (link_tx_err)
  );

  snb_drive u_drive (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .awid     (s_axi_awid),
    .awaddr   (s_axi_awaddr),
    .awlen    (s_axi_awlen),
    .awsize   (s_axi_awsize),
    .awburst  (s_axi_awburst),
    .awvalid  (s_axi_awvalid),
    .awready  (s_axi_awready),
    .wdata    (s_axi_wdata),
    .wstrb    (s_axi_wstrb),
    .wlast    (s_axi_wlast),
    .wvalid   (s_axi_wvalid),
    .wready   (s_axi_wready),
    .bid      (s_axi_bid),
    .bresp    (s_axi_bresp),
    .bvalid   (s_axi_bvalid),
    .bready   (s_axi_bready),
    .arid     (s_axi_arid),
    .araddr   (s_axi_araddr),
    .arlen    (s_axi_arlen),
    .arsize   (s_axi_arsize),
    .arburst  (s_axi_arburst),
    .arvalid  (s_axi_arvalid),
    .arready  (s_axi_arready),
    .rid      (s_axi_rid),
    .rdata    (s_axi_rdata),
    .rresp    (s_axi_rresp),
    .rlast    (s_axi_rlast),
    .rvalid   (s_axi_rvalid),
    .rready   (s_axi_rready),
    .db_valid (db_valid),
    .db_ready (db_ready),
    .db_queue (db_queue),
    .db_value (db_value)
  );

  snb_apb_master u_apb (
    .clk     (clk_apb),
    .rst_n   (rst_apb_n),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // Check handshakes in reset
  always @(posedge clk_core)
    if (!rst_core_n && $realtime != core_reset_fall
        && check_failed(!(s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid || db_valid)))
      fail("core reset: an AXI or doorbell handshake output is high");

  always @(posedge clk_link)
    if (!rst_link_n && $realtime != link_reset_fall && check_failed(!(link_rx_ready || link_tx_valid)))
      fail("link reset: a link handshake output is high");

  always @(posedge clk_apb)
    if (!rst_apb_n && $realtime != apb_reset_fall && check_failed(!apb_pready))
      fail("APB reset: PREADY is high");

  // PSLVERR is low in every cycle without PREADY, from the second APB edge in the first reset on, since the first
  // edge in reset is the one that clears it.
  int unsigned pslverr_edges_in_reset = 0;
  bit pslverr_checked = 0;
  always @(posedge clk_apb) begin
    if (rst_apb_n)
      pslverr_edges_in_reset = 0;
    else if ($realtime != apb_reset_fall)
      pslverr_edges_in_reset++;
    if (pslverr_edges_in_reset > 1)
      pslverr_checked = 1;
    if (pslverr_checked && !(!rst_apb_n && pslverr_edges_in_reset <= 1)
        && check_failed(!(apb_pslverr && !apb_pready)))
      fail("APB: PSLVERR is high without PREADY");
  end

  // A core reset clears the ring positions, so db_value stays zero from the reset to the first doorbell. A doorbell
  // raised at the last core edge before a reset falls is cut before any edge samples it, so rises are counted apart.
  int unsigned core_edges_in_reset = 0;
  bit doorbell_since_reset = 1;
  int unsigned doorbells_raised = 0;
  int unsigned doorbells_counted = 0;
  always @(posedge db_valid)
    if (rst_core_n)
      doorbells_raised++;
  always @(posedge clk_core) begin
    if (doorbells_raised != doorbells_counted) begin
      doorbells_counted = doorbells_raised;
      doorbell_since_reset = 1;
    end
    if (!rst_core_n) begin
      if ($realtime != core_reset_fall)
        core_edges_in_reset++;
      if (core_edges_in_reset == 9)
        doorbell_since_reset = 0;
    end else begin
      core_edges_in_reset = 0;
      if (db_valid)
        doorbell_since_reset = 1;
    end

    // Report a wrong value once for each reset, not in every cycle after it
    if (!doorbell_since_reset) begin
      if (check_failed(db_value == 6'd0))
        fail($sformatf("doorbell: db_value %0d before the first doorbell after a core reset", db_value));
      doorbell_since_reset = db_value != 6'd0;
    end
  end

  // The link halves of the FIFOs follow a core reset within three link cycles.
  int unsigned link_edges_in_core_reset = 0;
  always @(posedge clk_link) begin
    if (rst_core_n)
      link_edges_in_core_reset = 0;
    else if ($realtime != core_reset_fall) begin
      link_edges_in_core_reset++;
      if (link_edges_in_core_reset > 3 && check_failed(!(link_rx_ready || link_tx_valid)))
        fail("core reset: the link side still handshakes after three link cycles");
    end
  end

  // A registered interrupt is low from the first APB edge in reset.
  int unsigned apb_edges_in_reset = 0;
  always @(posedge clk_apb) begin
    if (rst_apb_n)
      apb_edges_in_reset = 0;
    else if ($realtime != apb_reset_fall) begin
      apb_edges_in_reset++;
      if (apb_edges_in_reset > 1 && check_failed(!apb_irq))
        fail("APB reset: apb_irq is high");
    end
  end

  // Check response stability
  logic [127:0] r_data_held;
  logic [5:0] r_control_held;
  logic r_waiting = 0;
  logic [5:0] b_held;
  logic b_waiting = 0;
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      r_waiting <= 0;
      b_waiting <= 0;
    end else begin
      if (r_waiting && check_failed(s_axi_rvalid && s_axi_rdata == r_data_held && {s_axi_rid, s_axi_rresp} == r_control_held))
        fail("AXI: R beat changed or withdrawn before RREADY");
      r_waiting <= s_axi_rvalid && !s_axi_rready;
      r_data_held <= s_axi_rdata;
      r_control_held <= {s_axi_rid, s_axi_rresp};
      if (b_waiting && check_failed(s_axi_bvalid && {s_axi_bid, s_axi_bresp} == b_held))
        fail("AXI: B response changed or withdrawn before BREADY");
      b_waiting <= s_axi_bvalid && !s_axi_bready;
      b_held <= {s_axi_bid, s_axi_bresp};
    end
  end

  // ---------------------------------------------------------------------------
  // Software state

  bases_t bases_now;
  logic [2:0] ctrl_now = 0;
  bit software_on = 0;
  int unsigned irq_seen[7];
  int unsigned errors_expected = 0;
  logic [31:0] err_info_seen = 0;
  int unsigned mailbox_waiting = 0;
  int unsigned mailbox_served = 0;
  int unsigned signature_owed = 0;
  bit signature_any = 0;
  int unsigned link_resets_served = 0;
  bit error_cleared = 0;
  logic [31:0] identify_data[$];
  logic [31:0] pio_out_data[$];
  logic [31:0] pio_out_seen[$];
  logic [14:0] flush_status_seen = 0;

  // traffic shape
  int unsigned lba_space = 16384;
  int unsigned small_percent = 0;
  int unsigned write_percent = 50;
  int unsigned fua_percent = 10;

  realtime progress_limit = 200us;

  // The host's read arrival count at the first address handshake of a watched chunk
  int watch_tag = -1;
  int unsigned watch_chunk = 0;
  bit watch_taken = 0;
  longint unsigned watch_dwords = 0;
  realtime watch_time = 0;
  always @(posedge clk_core)
    if (rst_core_n && watch_tag >= 0 && !watch_taken && s_axi_awvalid && s_axi_awready
        && s_axi_awaddr[39:21] == bases_now.data[39:21] && s_axi_awaddr[20:16] == 5'(watch_tag)
        && s_axi_awaddr[15:12] == 4'(watch_chunk)) begin
      watch_taken = 1;
      watch_dwords = u_host.arrived_dwords[watch_tag];
      watch_time = $realtime;
    end

  // Check the read data rate. While RREADY has been held high, beat n + 3 of a burst must follow beat n within
  // the window's limit. A data write burst shares the crossbar with a data read in alternate cycles, from the
  // write's address to its last beat, and the read's next three beats can then come up to three cycles later.
  localparam int unsigned RATE_SETTLE_CYCLES = 16;
  localparam int unsigned DATA_READ_CYCLES = 8;
  localparam int unsigned SHARED_READ_CYCLES = 11;
  localparam int unsigned RING_READ_CYCLES = 5;
  localparam int unsigned CQ_READ_CYCLES = 6;
  longint unsigned core_edges = 0;
  longint unsigned rready_low_edge = 0;
  longint unsigned data_write_edge = 0;
  bit data_write_busy = 0;
  bit read_is_data[$];
  bit read_is_ring[$];
  bit read_is_cq[$];
  longint unsigned beat_edges[$];
  int unsigned rate_checks = 0;
  int unsigned cq_rate_checks = 0;
  longint unsigned rate_slowest[4] = '{0, 0, 0, 0};
  longint unsigned rate_gap = 0;
  longint unsigned rate_limit = 0;
  int unsigned rate_kind = 0;
  bit read_sq = 0;
  bit read_cq = 0;
  bit read_prp = 0;

  function automatic string window_name(int unsigned kind);
    return kind == 3 ? "CQ" : kind == 2 ? "SQ or PRP" : "data window";
  endfunction

  always @(posedge clk_core) begin
    core_edges++;
    if (!rst_core_n) begin
      read_is_data.delete();
      read_is_ring.delete();
      read_is_cq.delete();
      beat_edges.delete();
      data_write_busy = 0;
      rready_low_edge = core_edges;
    end else begin
      if (!s_axi_rready)
        rready_low_edge = core_edges;
      if (data_write_busy)
        data_write_edge = core_edges;

      // check each beat against the beat three before it
      if (s_axi_rvalid && s_axi_rready && read_is_data.size() > 0) begin
        beat_edges.push_back(core_edges);
        if (beat_edges.size() > 4)
          void'(beat_edges.pop_front());
        if (beat_edges.size() == 4 && (read_is_data[0] || read_is_ring[0] || read_is_cq[0])
            && beat_edges[0] > rready_low_edge + RATE_SETTLE_CYCLES) begin
          rate_gap = beat_edges[3] - beat_edges[0];
          if (read_is_cq[0]) begin
            rate_kind = 3;
            rate_limit = CQ_READ_CYCLES;
            cq_rate_checks++;
          end else if (read_is_ring[0]) begin
            rate_kind = 2;
            rate_limit = RING_READ_CYCLES;
          end else if (beat_edges[0] >= data_write_edge) begin
            rate_kind = 0;
            rate_limit = DATA_READ_CYCLES;
          end else begin
            rate_kind = 1;
            rate_limit = SHARED_READ_CYCLES;
          end
          rate_checks++;
          if (rate_gap > rate_slowest[rate_kind])
            rate_slowest[rate_kind] = rate_gap;
          if (check_failed(rate_gap <= rate_limit))
            fail($sformatf("AXI: %s read beat %0d core cycles after the third beat before it, with RREADY held high (limit %0d)",
                           window_name(rate_kind), rate_gap, rate_limit));
        end
        if (s_axi_rlast) begin
          void'(read_is_data.pop_front());
          void'(read_is_ring.pop_front());
          void'(read_is_cq.pop_front());
          beat_edges.delete();
        end
      end

      // classify each read by its window, in the order that decides an overlap
      if (s_axi_arvalid && s_axi_arready) begin
        read_sq = s_axi_araddr[39:12] == bases_now.sq[39:12];
        read_cq = s_axi_araddr[39:10] == bases_now.cq[39:10];
        read_prp = s_axi_araddr[39:12] == bases_now.prp[39:12];
        read_is_ring.push_back(read_sq || (!read_cq && read_prp));
        read_is_cq.push_back(!read_sq && read_cq);
        read_is_data.push_back(!read_sq && !read_cq && !read_prp && s_axi_araddr[39:21] == bases_now.data[39:21]);
      end

      // track data write bursts from the address offered to the last beat
      if (s_axi_wvalid && s_axi_wready && s_axi_wlast)
        data_write_busy = 0;
      if (s_axi_awvalid && s_axi_awaddr[39:21] == bases_now.data[39:21])
        data_write_busy = 1;
    end
  end

  // Check the submission latency. With offsets on and no other command in the block, a queued command's SQ tail
  // doorbell must be raised within SUBMIT_CYCLES core edges of the link edge that takes its last DWORD. A command of
  // three chunks or more first has its PRP list written, which adds a cycle and one for each pair of entries.
  localparam int unsigned SUBMIT_CYCLES = 22;
  logic [31:0] rx_frame[$];
  bit submit_armed = 0;
  realtime submit_time = 0;
  int unsigned submit_tag = 0;
  int unsigned submit_limit = 0;
  int unsigned submit_edges = 0;
  int unsigned submit_checks = 0;
  int unsigned submit_slowest = 0;
  int submit_margin = 1000;
  int unsigned submit_sectors = 0;
  int unsigned submit_chunks = 0;

  always @(posedge clk_link) begin
    if (!rst_link_n)
      rx_frame.delete();
    else if (link_rx_valid && link_rx_ready) begin
      if (link_rx_sof)
        rx_frame.delete();
      rx_frame.push_back(link_rx_data);
      if (link_rx_eof && !link_rx_err && rx_frame.size() == 5 && rx_frame[0][7:0] == FIS_REG_H2D && rx_frame[0][15]
          && (rx_frame[0][23:16] == ATA_READ_FPDMA || rx_frame[0][23:16] == ATA_WRITE_FPDMA)) begin
        submit_tag = rx_frame[3][7:3];
        submit_sectors = {rx_frame[2][31:24], rx_frame[0][31:24]};
        submit_chunks = (submit_sectors == 0 || submit_sectors > PART_SECTORS) ? PART_SECTORS / 8 : (submit_sectors + 7) / 8;
        submit_armed = (ctrl_now & (CTRL_ENABLE | CTRL_BUF_OFFSET)) == (CTRL_ENABLE | CTRL_BUF_OFFSET) && rst_core_n && !db_valid
                       && (u_host.sactive & ~(32'd1 << submit_tag)) == 0 && u_drive.idle() && !u_host.error_state
                       && !u_host.current.refused;
        submit_time = $realtime;
        submit_limit = (submit_chunks <= 2) ? SUBMIT_CYCLES : SUBMIT_CYCLES + 1 + submit_chunks / 2;
        submit_edges = 0;
      end
    end
  end

  // A doorbell sampled high at one core edge was raised at the edge before, and that edge is the one counted.
  always @(posedge clk_core) begin
    if (!rst_core_n || !rst_link_n)
      submit_armed = 0;
    else if (submit_armed && $realtime > submit_time) begin
      if (db_valid && db_queue == 0) begin
        submit_checks++;
        if (submit_edges > submit_slowest)
          submit_slowest = submit_edges;
        if (int'(submit_limit) - int'(submit_edges) < submit_margin)
          submit_margin = int'(submit_limit) - int'(submit_edges);
        if (check_failed(submit_edges <= submit_limit))
          fail($sformatf("doorbell: SQ tail doorbell for the lone command on tag %0d raised %0d core cycles after its last DWORD, limit %0d",
                         submit_tag, submit_edges, submit_limit));
        submit_armed = 0;
      end else if (submit_edges == 4 * SUBMIT_CYCLES) begin
        fail($sformatf("doorbell: no SQ tail doorbell within %0d core cycles of the last DWORD of the lone command on tag %0d",
                       submit_edges, submit_tag));
        submit_armed = 0;
      end
      submit_edges++;
    end
  end

  // commands drawn ahead of a run
  int unsigned planned_sectors[$];
  bit planned_write[$];
  bit planned_fua[$];

  // run control
  string test_name = "workload";
  int unsigned seed = 1;
  realtime time_limit = 2ms;

  // Software and host-side steps, kept in a class so that each task stays out of line
  class bench_steps;

    function logic [31:0] identify_word(int unsigned index);
      logic [15:0] low;
      logic [15:0] high;
      low = 16'(index * 2) ^ 16'h4D53;
      high = 16'(index * 2 + 1) ^ 16'h4E42;
      if (index == 37)
        return {16'h0000, 16'h001F};
      if (index == 38)
        return {16'h0000, 16'h0100};
      return {high, low};
    endfunction

    // Build the NCQ error log
    function void error_log(int unsigned tag, output logic [31:0] words[$]);
      logic [7:0] sum;
      words.delete();
      for (int i = 0; i < 128; i++)
        words.push_back(32'h0);
      words[0] = {8'h04, 8'h41, 8'h00, 3'b000, tag[4:0]};
      sum = 0;
      for (int i = 0; i < 127; i++)
        sum = sum + words[i][7:0] + words[i][15:8] + words[i][23:16] + words[i][31:24];
      sum = sum + words[127][7:0] + words[127][15:8] + words[127][23:16];
      words[127][31:24] = 8'h00 - sum;
    endfunction

    task apb_write(logic [11:0] address, logic [31:0] data);
      u_apb.write(address, data);
    endtask

    task apb_read(logic [11:0] address, output logic [31:0] data);
      u_apb.read(address, data);
    endtask

    task write_bases(bases_t b);
      u_apb.write_posted(REG_SQ_BASE_LO, b.sq[31:0]);
      u_apb.write_posted(REG_SQ_BASE_HI, {24'h0, b.sq[39:32]});
      u_apb.write_posted(REG_CQ_BASE_LO, b.cq[31:0]);
      u_apb.write_posted(REG_CQ_BASE_HI, {24'h0, b.cq[39:32]});
      u_apb.write_posted(REG_PRP_BASE_LO, b.prp[31:0]);
      u_apb.write_posted(REG_PRP_BASE_HI, {24'h0, b.prp[39:32]});
      u_apb.write_posted(REG_DATA_BASE_LO, b.data[31:0]);
      u_apb.write_posted(REG_DATA_BASE_HI, {24'h0, b.data[39:32]});
    endtask

    task wait_commit();
      u_apb.poll(REG_COMMIT, 32'h1, 32'h0, 200, "COMMIT done");
      u_apb.poll(REG_STATUS, 32'h1, 32'h1, 200, "CORE_READY");
    endtask

    // Commit a configuration
    task configure(bases_t b, logic [2:0] ctrl);
      write_bases(b);
      apb_write(REG_CTRL, {29'h0, ctrl});
      apb_write(REG_COMMIT, 32'h1);
      wait_commit();
      bases_now = b;
      ctrl_now = ctrl;
      model.set_config(b.sq, b.cq, b.prp, b.data, ctrl[1], ctrl[2]);
    endtask

    task check_registers(bases_t b, logic [2:0] ctrl);
      u_apb.read_expect(REG_ID, ID_VALUE);
      u_apb.read_expect(REG_CTRL, {29'h0, ctrl});
      u_apb.read_expect(REG_SQ_BASE_LO, {b.sq[31:12], 12'h0});
      u_apb.read_expect(REG_SQ_BASE_HI, {24'h0, b.sq[39:32]});
      u_apb.read_expect(REG_CQ_BASE_LO, {b.cq[31:10], 10'h0});
      u_apb.read_expect(REG_CQ_BASE_HI, {24'h0, b.cq[39:32]});
      u_apb.read_expect(REG_PRP_BASE_LO, {b.prp[31:12], 12'h0});
      u_apb.read_expect(REG_PRP_BASE_HI, {24'h0, b.prp[39:32]});
      u_apb.read_expect(REG_DATA_BASE_LO, {b.data[31:21], 21'h0});
      u_apb.read_expect(REG_DATA_BASE_HI, {24'h0, b.data[39:32]});
    endtask

    // Send a mailbox FIS
    task mailbox_send(logic [31:0] words[], bit data, int unsigned data_words = 0);
      int unsigned done_before;
      logic [31:0] value;
      int unsigned polls;
      done_before = irq_seen[IRQ_MBX_TX_DONE];
      for (int i = 0; i < words.size(); i++)
        u_apb.write_posted(REG_MBX_TX_FIS0 + 12'(4 * i), words[i]);
      if (data)
        apb_write(REG_MBX_TX_CTRL, {1'b1, 3'b0, 12'(data_words), 7'h0, 1'b1, 5'h0, 3'h0});
      else
        apb_write(REG_MBX_TX_CTRL, {1'b1, 3'b0, 12'h0, 7'h0, 1'b0, 5'h0, 3'(words.size())});
      polls = 0;
      do begin
        apb_read(REG_MBX_TX_CTRL, value);
        polls++;
      end while (value[31] && polls < 2000);
      check(!value[31], "software: mailbox FIS still busy");
      polls = 0;
      while (irq_seen[IRQ_MBX_TX_DONE] == done_before && polls < 200) begin
        @(posedge clk_apb);
        polls++;
      end
      check(irq_seen[IRQ_MBX_TX_DONE] != done_before, "software: no MBX_TX_DONE interrupt after a mailbox FIS");
    endtask

    task send_d2h(logic [7:0] status, logic [7:0] error, logic [15:0] count = 0, logic [23:0] lba = 0);
      logic [31:0] fis[];
      fis = new[5];
      fis[0] = {error, status, 8'h40, FIS_REG_D2H};
      fis[1] = {8'h00, lba};
      fis[2] = 0;
      fis[3] = {16'h0, count};
      fis[4] = 0;
      mailbox_send(fis, 0);
    endtask

    task lend_page();
      int unsigned polls;
      logic [31:0] value;
      apb_write(REG_MBX_PAGE_CTRL, 32'h1);
      polls = 0;
      do begin
        apb_read(REG_STATUS, value);
        polls++;
      end while (!value[ST_PAGE_LENT] && polls < 5000);
      check(value[ST_PAGE_LENT], "software: no page lent");
    endtask

    // Queue the page writes back to back; later transfers wait behind them
    task page_write(int unsigned index, logic [31:0] words[$]);
      u_apb.write_posted(REG_MBX_PAGE_ADDR, index);
      foreach (words[i])
        u_apb.write_posted(REG_MBX_PAGE_DATA, words[i]);
    endtask

    task page_read(int unsigned index, int unsigned count, output logic [31:0] words[$]);
      logic [31:0] value;
      words.delete();
      apb_write(REG_MBX_PAGE_ADDR, index);
      for (int unsigned i = 0; i < count; i++) begin
        apb_read(REG_MBX_PAGE_DATA, value);
        words.push_back(value);
      end
    endtask

    // Answer PIO data-in
    task pio_data_in(logic [31:0] words[$]);
      logic [31:0] fis[];
      lend_page();
      page_write(0, words);
      fis = new[5];
      fis[0] = {8'h00, 8'h58, 8'h60, FIS_PIO_SETUP};
      fis[1] = 0;
      fis[2] = 0;
      fis[3] = {8'h50, 24'h0};
      fis[4] = 32'(words.size() * 4);
      mailbox_send(fis, 0);
      mailbox_send(fis, 1, words.size());
      apb_write(REG_MBX_PAGE_CTRL, 32'h0);
    endtask

    task pio_data_out(int unsigned bytes);
      logic [31:0] fis[];
      logic [31:0] value;
      int unsigned polls;
      apb_write(REG_MBX_PAGE_CTRL, 32'h3);
      polls = 0;
      do begin
        apb_read(REG_STATUS, value);
        polls++;
      end while (!value[ST_PAGE_LENT] && polls < 5000);
      check(value[ST_PAGE_LENT], "software: no page lent for PIO data-out");
      fis = new[5];
      fis[0] = {8'h00, 8'h58, 8'h40, FIS_PIO_SETUP};
      fis[1] = 0;
      fis[2] = 0;
      fis[3] = {8'h50, 24'h0};
      fis[4] = bytes;
      mailbox_send(fis, 0);
      polls = 0;
      do begin
        apb_read(REG_MBX_PAGE_CTRL, value);
        polls++;
      end while (value[1] && polls < 5000);
      check(!value[1], "software: RX_DATA did not clear after the host's Data FIS");
      page_read(0, bytes / 4, pio_out_seen);
      apb_write(REG_MBX_PAGE_CTRL, 32'h0);
      send_d2h(8'h50, 8'h00);
    endtask

    task wait_status_clear(int bit_index, string what);
      u_apb.poll(REG_STATUS, 32'h1 << bit_index, 32'h0, 20000, what);
    endtask

    // Serve the receive mailbox
    task serve_mailbox();
      logic [31:0] fis[5];
      logic [7:0] command;
      logic [15:0] features;
      logic [15:0] count;
      logic [31:0] info;
      logic [31:0] words[$];
      logic [2:0] ctrl;
      for (int i = 0; i < 5; i++)
        apb_read(REG_MBX_RX_FIS0 + 12'(4 * i), fis[i]);
      apb_write(REG_MBX_RX_CTRL, 32'h1);
      command = fis[0][23:16];
      features = {fis[2][31:24], fis[0][31:24]};
      count = fis[3][15:0];
      note($sformatf("software: mailbox command %02h features %04h count %04h", command, features, count));
      case (command)
        ATA_SET_FEATURES: begin
          ctrl = ctrl_now;
          if (features[6:0] == 7'h10 && count[7:0] == 8'h02)
            ctrl[1] = !features[7];
          if (features[6:0] == 7'h10 && count[7:0] == 8'h01)
            ctrl[2] = !features[7];
          apb_write(REG_CTRL, {29'h0, ctrl});
          apb_write(REG_COMMIT, 32'h1);
          wait_commit();
          ctrl_now = ctrl;
          model.set_config(bases_now.sq, bases_now.cq, bases_now.prp, bases_now.data, ctrl[1], ctrl[2]);
          send_d2h(8'h50, 8'h00);
        end
        ATA_IDENTIFY:
          pio_data_in(identify_data);
        ATA_READ_LOG_EXT: begin
          apb_read(REG_ERR_INFO, info);
          err_info_seen = info;
          error_log(info[4:0], words);
          pio_data_in(words);
          wait_status_clear(ST_DRAIN, "DRAIN clear before ERR_CLEAR");
          apb_write(REG_ERR_CLEAR, 32'h1);
          error_cleared = 1;
        end
        ATA_FLUSH_CACHE: begin
          int unsigned previous;
          previous = irq_seen[IRQ_FLUSH_DONE];
          apb_write(REG_FLUSH, 32'h1);
          while (irq_seen[IRQ_FLUSH_DONE] == previous)
            @(posedge clk_apb);
          apb_read(REG_FLUSH_STATUS, info);
          flush_status_seen = info[14:0];
          if (info[14:0] == 0)
            send_d2h(8'h50, 8'h00);
          else
            send_d2h(8'h51, 8'h04);
        end
        8'h3F:
          pio_data_out(pio_out_data.size() * 4);
        8'hE5:
          send_d2h(8'h50, 8'h00, 16'h00FF);
        default:
          send_d2h(8'h51, 8'h04);
      endcase
    endtask

    // Service one interrupt
    task isr();
      logic [31:0] status;
      apb_read(REG_IRQ_STATUS, status);
      if (status != 0)
        apb_write(REG_IRQ_STATUS, status);
      for (int i = 0; i < 7; i++)
        if (status[i])
          irq_seen[i]++;
      if (status[IRQ_ERROR]) begin
        apb_read(REG_ERR_INFO, err_info_seen);
        note($sformatf("software: error interrupt, ERR_INFO %08h", err_info_seen));
        check(irq_seen[IRQ_ERROR] <= errors_expected, $sformatf("software: unexpected error, ERR_INFO %08h", err_info_seen));
      end
      if (status[IRQ_MBX_RX]) begin
        logic [31:0] mailbox;
        apb_read(REG_MBX_RX_CTRL, mailbox);
        if (mailbox[0])
          mailbox_waiting++;
      end
    endtask

    function int pick_free_tag();
      int unsigned start;
      start = $urandom_range(0, NUM_TAGS - 1);
      for (int unsigned i = 0; i < NUM_TAGS; i++)
        if (!model.live[(start + i) % NUM_TAGS] && !model.part_open[(start + i) % NUM_TAGS])
          return (start + i) % NUM_TAGS;
      return -1;
    endfunction

    function int unsigned live_count();
      int unsigned n;
      n = 0;
      for (int t = 0; t < NUM_TAGS; t++)
        n += model.live[t];
      return n;
    endfunction

    function longint unsigned pick_lba(int unsigned sectors);
      longint unsigned lba;
      for (int tries = 0; tries < 64; tries++) begin
        lba = 8 * $urandom_range(0, (lba_space - sectors) / 8);
        if (!model.range_busy(lba, sectors))
          return lba;
      end
      return longint'(lba_space) + 8 * $urandom_range(0, 65535);
    endfunction

    task issue(int unsigned tag, bit write, longint unsigned lba, int unsigned sectors, bit fua = 0, bit crc_error = 0);
      host_cmd_t c;
      c = model.issue(tag, write, lba, sectors, fua, 2'($urandom_range(0, 3)));
      u_host.queue_command(c, crc_error);
    endtask

    task issue_random(int unsigned min_sectors, int unsigned max_sectors);
      int tag;
      int unsigned sectors;
      bit write;
      bit fua;
      tag = pick_free_tag();

      // Take a planned command, else draw one: sizes under 8 sectors by the sector, larger ones by the 4 KB chunk
      if (planned_sectors.size() > 0) begin
        sectors = planned_sectors.pop_front();
        write = planned_write.pop_front();
        fua = planned_fua.pop_front();
      end else begin
        if (min_sectors < 8)
          sectors = $urandom_range(min_sectors, max_sectors);
        else
          sectors = 8 * $urandom_range(min_sectors / 8, max_sectors / 8);
        if ($urandom_range(0, 99) < small_percent)
          sectors = min_sectors;
        write = $urandom_range(0, 99) < write_percent;
        fua = $urandom_range(0, 99) < fua_percent;
      end
      issue(tag, write, pick_lba(sectors), sectors, fua);
    endtask

    // Draw commands ahead, before any other process uses the random generator, so that timing cannot change them
    function void plan_commands(int unsigned count, int unsigned min_sectors, int unsigned max_sectors);
      int unsigned sectors;
      for (int unsigned i = 0; i < count; i++) begin
        sectors = 8 * $urandom_range(min_sectors / 8, max_sectors / 8);
        if ($urandom_range(0, 99) < small_percent)
          sectors = min_sectors;
        planned_sectors.push_back(sectors);
        planned_write.push_back($urandom_range(0, 99) < write_percent);
        planned_fua.push_back($urandom_range(0, 99) < fua_percent);
      end
    endfunction

    // Run a non-queued command
    task nonqueued(logic [7:0] command, logic [15:0] features, logic [15:0] count, longint unsigned lba, int response,
                             logic [7:0] status, logic [7:0] error = 0);
      logic [31:0] fis[5];
      int unsigned previous;
      realtime start;
      command_fis(fis, command, features, lba, count, 8'h40);
      previous = u_host.nonqueued_done;
      u_host.queue_nonqueued(fis, response, status, error);
      start = $realtime;
      while (u_host.nonqueued_done == previous && $realtime - start < progress_limit)
        @(posedge clk_link);
      check(u_host.nonqueued_done != previous, $sformatf("host: no answer to command %02h", command));
      while (mailbox_served < mailbox_waiting && $realtime - start < progress_limit)
        @(posedge clk_apb);
    endtask

    task set_features(bit auto_activate, bit buffer_offsets);
      note($sformatf("host: SET FEATURES auto-activate %0b, buffer offsets %0b", auto_activate, buffer_offsets));
      nonqueued(ATA_SET_FEATURES, auto_activate ? 16'h0010 : 16'h0090, 16'h0002, 0, 0, 8'h50);
      nonqueued(ATA_SET_FEATURES, buffer_offsets ? 16'h0010 : 16'h0090, 16'h0001, 0, 0, 8'h50);
      check(model.auto_activate == auto_activate && model.buffer_offsets == buffer_offsets, "software: features not applied");
    endtask

    // Recover from an NCQ error
    task recover(int unsigned tag, int cause, logic [14:0] status, string what);
      logic [31:0] log_words[$];
      realtime start;
      start = $realtime;
      while (!u_host.error_state && $realtime - start < progress_limit)
        @(posedge clk_link);
      check(u_host.error_state, $sformatf("%s: the host saw no error SDB or refused command", what));
      start = $realtime;
      while (irq_seen[IRQ_ERROR] < errors_expected && $realtime - start < progress_limit)
        @(posedge clk_apb);
      apb_read(REG_ERR_INFO, err_info_seen);
      check(err_info_seen[4:0] == tag && err_info_seen[11:8] == cause && err_info_seen[30:16] == status,
            $sformatf("%s: ERR_INFO %08h, expected tag %0d cause %0d status %0h", what, err_info_seen, tag, cause, status));
      error_log(tag, log_words);
      u_host.expect_pio_data(log_words);
      error_cleared = 0;
      nonqueued(ATA_READ_LOG_EXT, 16'h0000, 16'h0001, 64'h10, 1, 8'h50);
      u_host.abort_outstanding();
      start = $realtime;
      while (!error_cleared && $realtime - start < progress_limit)
        @(posedge clk_apb);
      check(error_cleared, $sformatf("%s: software did not clear the error", what));
      check(u_drive.outstanding() == 0, $sformatf("%s: error cleared after DRAIN fell with %0d commands still at the drive", what,
                                                  u_drive.outstanding()));
      u_drive.abort_window = 0;
      note($sformatf("%s: recovered", what));
    endtask

    // ---------------------------------------------------------------------------
    // Resets

    // Assert resets; a fall on a clock edge of its own domain is not judged at that edge.
    function void fall(bit core, bit link, bit apb);
      if (core) begin
        core_reset_fall = $realtime;
        rst_core_n = 0;
      end
      if (link) begin
        link_reset_fall = $realtime;
        rst_link_n = 0;
      end
      if (apb) begin
        apb_reset_fall = $realtime;
        rst_apb_n = 0;
      end
    endfunction

    task assert_resets(bit core, bit link, bit apb, real length);
      if (core) begin
        u_host.drop_state(0);
        model.reset_tags();
      end
      if (link)
        u_host.drop_state(1);
      fall(core, link, apb);
      #(length);
      if (core)
        rst_core_n = 1;
      if (link)
        rst_link_n = 1;
      if (apb)
        rst_apb_n = 1;
    endtask

    task power_up(real length);
      #0.05;
      fall(1, 1, 1);
      #(length);
      rst_core_n = 1;
      rst_link_n = 1;
      rst_apb_n = 1;
      repeat (4)
        @(posedge clk_apb);
      u_apb.read_expect(REG_ID, ID_VALUE);
      apb_write(REG_IRQ_ENABLE, 32'h7F);
      software_on = 1;
    endtask

    task bring_up(bit auto_activate, bit buffer_offsets);
      power_up(70.0);
      configure(BASES_A, CTRL_ENABLE);
      set_features(auto_activate, buffer_offsets);
    endtask

    task dump_state();
      logic [31:0] status;
      u_host.dump();
      u_drive.dump();
      note($sformatf("ports: AR %0b/%0b at %0h, AW %0b/%0b at %0h, W %0b/%0b, R %0b/%0b, B %0b/%0b, rx %0b/%0b, tx %0b/%0b",
                     s_axi_arvalid, s_axi_arready, s_axi_araddr, s_axi_awvalid, s_axi_awready, s_axi_awaddr, s_axi_wvalid, s_axi_wready,
                     s_axi_rvalid, s_axi_rready, s_axi_bvalid, s_axi_bready, link_rx_valid, link_rx_ready, link_tx_valid, link_tx_ready));
      if (!u_apb.busy && rst_apb_n) begin
        logic [31:0] pending;
        logic [31:0] enabled;
        apb_read(REG_STATUS, status);
        apb_read(REG_IRQ_STATUS, pending);
        apb_read(REG_IRQ_ENABLE, enabled);
        note($sformatf("STATUS %08h, IRQ_STATUS %08h, IRQ_ENABLE %08h, apb_irq %0b, software %0b, mailbox %0d of %0d served",
                       status, pending, enabled, apb_irq, software_on, mailbox_served, mailbox_waiting));
      end
    endtask

    task finish_run();
      note($sformatf("port timing: %0d read beats checked for rate, slowest beat n + 3 after %0d core cycles in the data window alone, %0d beside a data write, %0d in the SQ and PRP windows, %0d in the CQ window; %0d lone submissions, slowest doorbell after %0d core cycles, least margin %0d",
                     rate_checks, rate_slowest[0], rate_slowest[1], rate_slowest[2], rate_slowest[3], submit_checks, submit_slowest,
                     submit_checks > 0 ? submit_margin : 0));
      note($sformatf("summary: %0d checks, %0d errors, %0d commands done, %0d SQEs, %0d CQEs (%0d with error), %0d SDBs",
                     check_count, error_count, u_host.completed, u_drive.sqes, u_drive.completions, u_drive.error_completions,
                     u_host.sdb_count));
      note($sformatf("interrupts: error %0d, mailbox %0d, transmit done %0d, flush %0d, drain done %0d, link reset %0d, page lent %0d",
                     irq_seen[IRQ_ERROR], irq_seen[IRQ_MBX_RX], irq_seen[IRQ_MBX_TX_DONE], irq_seen[IRQ_FLUSH_DONE], irq_seen[IRQ_DRAIN_DONE],
                     irq_seen[IRQ_LINK_RESET], irq_seen[IRQ_PAGE_LENT]));
      if (error_count == 0 && check_count > 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    endtask

    task watchdog();
      forever begin
        #1us;
        if ($realtime > time_limit) begin
          fail($sformatf("watchdog: run %s passed its limit of %0t", test_name, time_limit));
          dump_state();
          finish_run();
        end
        if (error_count > 0 && $realtime - u_host.last_progress > 100us && $realtime - u_drive.last_progress > 100us) begin
          note("watchdog: no progress for 100 us after an error");
          dump_state();
          finish_run();
        end
      end
    endtask

    task report_throughput();
      realtime window;
      real mbps;
      window = u_host.last_data_time - u_host.first_data_time + link_period * 1ns;
      mbps = (window > 0) ? u_host.payload_bytes / (window / 1us) : 0.0;
      note($sformatf("workload: %0d payload bytes from %0t to %0t", u_host.payload_bytes, u_host.first_data_time, u_host.last_data_time));
      check(u_host.payload_bytes > 0, "workload: no Data FIS moved");
      note($sformatf("workload: %0d idle link cycles up to the last Data FIS, %0d of them inside data phases",
                     u_host.idle_pending, u_host.idle_in_phase));
      note($sformatf("workload: the drive's read address waited %0d core cycles with ready low; SQE reads waited %0d cycles on average, %0d at most, from the doorbell's fetch time",
                     u_drive.ar_stall_cycles, u_drive.sqes > 0 ? u_drive.sqe_wait_cycles / u_drive.sqes : 0, u_drive.sqe_wait_max));
      if (mbps < 585.0)
        note($sformatf("workload: %0.1f MB/s is below the 585 MB/s goal", mbps));
      $display("FIGURE link_mbps %0.1f", mbps);
    endtask

    function int unsigned count_of(string name);
      case (name)
        "probes": return u_drive.probes_done;
        "sqes": return u_drive.sqes;
        "completions": return u_drive.completions;
        "slverr": return u_drive.slverr_bursts;
        "answers": return u_host.nonqueued_done;
        "refused": return u_host.refused_count;
        "sdbs": return u_host.sdb_count;
        "signatures": return u_host.signatures;
        "errors": return irq_seen[IRQ_ERROR];
        default: return 0;
      endcase
    endfunction

    task wait_for(string name, int unsigned target, string what);
      realtime start;
      start = $realtime;
      while (count_of(name) < target && $realtime - start < progress_limit)
        @(posedge clk_link);
      check(count_of(name) >= target, $sformatf("%s: %s still %0d, expected %0d", what, name, count_of(name), target));
    endtask

    // Start background commands
    task background(int unsigned count, int unsigned min_sectors, int unsigned max_sectors);
      for (int unsigned i = 0; i < count; i++)
        if (pick_free_tag() >= 0)
          issue_random(min_sectors, max_sectors);
    endtask

    task check_free_pages(int unsigned expected, string what);
      logic [31:0] status;
      repeat (8)
        @(posedge clk_apb);
      apb_read(REG_STATUS, status);
      check(status[12:8] == expected, $sformatf("%s: FREE_PAGES %0d, expected %0d", what, status[12:8], expected));
    endtask

    // Poll FREE_PAGES until it reaches a count
    task wait_free_pages(int unsigned expected, string what);
      logic [31:0] status;
      realtime start;
      start = $realtime;
      do begin
        repeat (8)
          @(posedge clk_apb);
        apb_read(REG_STATUS, status);
      end while (status[12:8] != expected && $realtime - start < progress_limit);
      check(status[12:8] == expected, $sformatf("%s: FREE_PAGES %0d after %0t, expected %0d", what, status[12:8], progress_limit,
                                                expected));
    endtask

    // Inject a drive failure
    task drive_error(int kind, bit write, int unsigned sectors, logic [14:0] status, int unsigned others, string what);
      int tag;
      errors_expected++;
      u_drive.abort_window = 1;
      background(others, 1, SHORT_SECTORS);
      tag = pick_free_tag();
      u_drive.inject(tag, kind, status);
      issue(tag, write, pick_lba(sectors), sectors);
      recover(tag, CAUSE_CQE_STATUS, (kind == INJECT_CQE_STATUS || kind == INJECT_CQE_EARLY) ? status : STATUS_TRANSFER_ERROR, what);
    endtask

    // Start traffic before a reset
    task traffic_then_wait(int unsigned count, int unsigned min_us, int unsigned max_us);
      background(count, 8, 16);
      #($urandom_range(min_us * 1000, max_us * 1000) * 1ns);
    endtask

    task wait_signature(int unsigned previous, string what);
      realtime start;
      start = $realtime;
      while (u_host.signatures == previous && $realtime - start < progress_limit)
        @(posedge clk_link);
      check(u_host.signatures > previous, $sformatf("%s: no signature FIS", what));
      note($sformatf("%s: signature received", what));

      // Software sent the signature once DRAIN fell, so no part may be left at the drive.
      check(u_drive.outstanding() == 0, $sformatf("%s: signature sent with %0d commands still at the drive", what, u_drive.outstanding()));
    endtask

    task core_reset(real length, string what);
      int unsigned irqs;
      irqs = irq_seen[IRQ_ERROR] + irq_seen[IRQ_MBX_RX] + irq_seen[IRQ_DRAIN_DONE] + irq_seen[IRQ_LINK_RESET];
      note($sformatf("%s: core reset for %0.1f ns", what, length));
      u_drive.first_access = 1;
      assert_resets(1, 0, 0, length);
      wait_commit();
      check(u_drive.first_access_response == 2'b10, $sformatf("%s: first AXI access after the reset got response %0d, expected SLVERR",
                                                             what, u_drive.first_access_response));
      check_registers(bases_now, ctrl_now);
      check(irq_seen[IRQ_ERROR] + irq_seen[IRQ_MBX_RX] + irq_seen[IRQ_DRAIN_DONE] + irq_seen[IRQ_LINK_RESET] == irqs,
            $sformatf("%s: the core reset raised an interrupt", what));
    endtask

    task link_reset(real length, string what, bit first_command = 1);
      logic [31:0] fis[5];
      int unsigned signatures;
      int unsigned answered;
      int unsigned resets;
      note($sformatf("%s: link reset for %0.1f ns", what, length));
      signatures = u_host.signatures;
      answered = u_host.nonqueued_done;
      resets = irq_seen[IRQ_LINK_RESET];
      u_drive.abort_window = 1;
      signature_owed++;
      u_host.drop_state(1);
      fall(0, 1, 0);
      if (first_command) begin
        command_fis(fis, 8'hE5, 0, 0, 0, 8'h40);
        u_host.first_after_reset(fis, 8'h50);
      end
      #(length);
      rst_link_n = 1;
      wait_signature(signatures, what);
      check(irq_seen[IRQ_LINK_RESET] > resets, $sformatf("%s: no LINK_RESET interrupt", what));
      if (first_command)
        wait_for("answers", answered + 1, $sformatf("%s: answer to the first command", what));
    endtask

    task apb_reset(real length, string what);
      note($sformatf("%s: APB reset for %0.1f ns", what, length));
      software_on = 0;
      while (u_apb.busy)
        @(posedge clk_apb);
      fall(0, 0, 1);
      #(length);
      rst_apb_n = 1;

      // access in the first cycle after the reset ends
      u_apb.read_expect(REG_CTRL, 32'h0);
      u_apb.read_expect(REG_IRQ_ENABLE, 32'h0);
      u_apb.read_expect(REG_IRQ_STATUS, 32'h0);
      u_apb.read_expect(REG_SQ_BASE_LO, 32'h0);
      u_apb.read_expect(REG_DATA_BASE_HI, 32'h0);
      u_apb.read_expect(REG_MBX_PAGE_CTRL, 32'h0);
      u_apb.read_expect(REG_MBX_TX_CTRL, 32'h1);
      for (int i = 0; i < 7; i++)
        u_apb.read_expect(REG_MBX_TX_FIS0 + 12'(4 * i), 32'h0);
      check(!apb_irq, $sformatf("%s: apb_irq high after the reset", what));
      u_apb.poll(REG_STATUS, 32'h1, 32'h1, 20, "CORE_READY a few cycles after the APB reset");
      apb_write(REG_MBX_RX_CTRL, 32'h1);
    endtask

    task restore_software();
      configure(bases_now, ctrl_now);
      apb_write(REG_IRQ_STATUS, 32'h7F);
      apb_write(REG_IRQ_ENABLE, 32'h7F);
      software_on = 1;
    endtask

    // Identify the held base set
    task check_whole_configuration(string what);
      model.accept_either(BASES_A.prp, BASES_A.data, BASES_B.prp, BASES_B.data);
      check_bases(what);
      check(model.either_matched, $sformatf("%s: the SQE's PRPs mix two configurations", what));
    endtask

    // Read the core's bases from a 17-sector read's SQE and PRP list, then end the read with a core reset.
    task check_bases(string what);
      int tag;
      realtime start;
      tag = pick_free_tag();
      issue(tag, 0, pick_lba(17), 17);
      start = $realtime;
      while (!u_drive.listed(tag) && $realtime - start < progress_limit)
        @(posedge clk_core);
      check(u_drive.listed(tag), $sformatf("%s: the read's SQE and PRP list were not fetched", what));
      assert_resets(1, 0, 0, 47.0);
    endtask

  endclass

  bench_steps steps;

  // ---------------------------------------------------------------------------
  // Runs

  // The runs, the software loops and the steps that wait longest are module tasks, because the simulator wakes a
  // process that waits inside a class method in every evaluation pass of every time step, and a module process only
  // on its own clock edge.

  // Wait for completions
  task automatic wait_until_done(int unsigned completions, string what);
    realtime start;
    start = $realtime;
    while (u_host.completed < completions) begin
      @(posedge clk_link);
      if ($realtime - u_host.last_progress > progress_limit && $realtime - u_drive.last_progress > progress_limit
          && $realtime - start > progress_limit) begin
        fail($sformatf("%s: no progress for %0t, %0d of %0d commands done", what, progress_limit, u_host.completed, completions));
        steps.dump_state();
        steps.finish_run();
      end
    end
  endtask

  // Run mixed traffic
  task automatic traffic(int unsigned count, int unsigned depth, int unsigned min_sectors, int unsigned max_sectors, string what);
    int unsigned target;
    target = u_host.completed + count;
    note($sformatf("%s: %0d commands of %0d to %0d sectors, %0d outstanding", what, count, min_sectors, max_sectors, depth));
    for (int unsigned i = 0; i < count; i++) begin
      while (steps.live_count() >= depth || steps.pick_free_tag() < 0 || u_host.requests.size() > 1)
        @(posedge clk_link);
      steps.issue_random(min_sectors, max_sectors);
      if ((i + 1) % 16 == 0)
        note($sformatf("%s: %0d issued, %0d done", what, i + 1, u_host.completed - (target - count)));
    end
    wait_until_done(target, what);
    note($sformatf("%s: all %0d done", what, count));
  endtask

  task automatic wait_host_idle(string what);
    realtime start;
    start = $realtime;
    while (!u_host.idle() && $realtime - start < progress_limit)
      @(posedge clk_link);
    check(u_host.idle(), $sformatf("%s: host not idle (SActive %08h, requests %0d)", what, u_host.sactive, u_host.requests.size()));
  endtask

  task automatic wait_drive_idle(string what);
    realtime start;
    start = $realtime;
    while (!u_drive.idle() && $realtime - start < progress_limit)
      @(posedge clk_core);
    check(u_drive.idle(), $sformatf("%s: drive not idle (%0d commands, CQ head %0d tail %0d)", what, u_drive.active.num(),
                                    u_drive.cq_head, u_drive.cq_tail));
  endtask

  // Check the block is quiet
  task automatic check_quiet(string what);
    logic [31:0] status;
    wait_host_idle(what);
    wait_drive_idle(what);
    repeat (20)
      @(posedge clk_apb);
    steps.apb_read(REG_STATUS, status);
    check(status[12:8] == NUM_PAGES && !status[ST_DRAIN] && !status[ST_ERROR] && status[ST_CORE_READY],
          $sformatf("%s: STATUS %08h, expected all %0d pages free, no drain, no error", what, status, NUM_PAGES));
  endtask

  // Run one command
  task automatic one_command(bit write, int unsigned sectors, string what, bit fua = 0);
    int unsigned target;
    target = u_host.completed + 1;
    steps.issue(steps.pick_free_tag(), write, steps.pick_lba(sectors), sectors, fua);
    wait_until_done(target, what);
  endtask

  task automatic test_workload();
    int unsigned commands;
    commands = 40;
    void'($value$plusargs("commands=%d", commands));
    time_limit = 20ms;
    small_percent = 75;
    void'($value$plusargs("small_percent=%d", small_percent));
    steps.plan_commands(commands, 8, 128);
    steps.bring_up(1, 1);
    lba_space = 65536;
    traffic(commands, 32, 8, 128, "workload");
    check_quiet("workload");
    steps.report_throughput();

    // check that the drive presented a chunk's address while an earlier chunk's W beats still flowed
    note($sformatf("workload: %0d chunk addresses presented on AW while an earlier chunk's W beats still flowed", u_drive.addresses_ahead));
    check(u_drive.addresses_ahead > 0, "workload: no chunk address presented on AW while an earlier chunk's W beats still flowed");
  endtask

  task automatic test_features();
    int unsigned mixed;
    int unsigned target;
    int unsigned setups;
    int unsigned activates;
    int unsigned big;
    int unsigned lowest;
    int unsigned samples;
    int unsigned lone_tags[3] = '{30, 17, 22};
    int unsigned lone_sectors[3] = '{1, 49, 16};
    int unsigned lone_burst_bytes[3] = '{256, 2048, 256};
    int unsigned burst_sizes[$];
    int unsigned chunks;
    int unsigned bursts;
    int unsigned expected;
    realtime start;
    time_limit = 10ms;
    mixed = 2;

    // auto-activate off: a DMA Activate before each host Data FIS
    steps.bring_up(0, 1);
    activates = u_host.activate_count;
    one_command(1, 9, "9-sector write, auto-activate off");
    check(u_host.activate_count - activates == 2, $sformatf("9-sector write, auto-activate off: %0d DMA Activates, expected 2",
                                                           u_host.activate_count - activates));
    traffic(2, 32, 1, SHORT_SECTORS, "auto-activate off");

    // offsets off: a 33-sector write with auto-activate needs an activate for each Data FIS after its first 8 KB
    steps.set_features(1, 0);
    activates = u_host.activate_count;
    one_command(1, 33, "33-sector write, offsets off");
    check(u_host.activate_count - activates == 2, $sformatf("33-sector write, auto-activate on, offsets off: %0d DMA Activates, expected 2",
                                                           u_host.activate_count - activates));

    // two reads and two writes of two chunks each at once
    target = u_host.completed + 4;
    for (int i = 0; i < 4; i++)
      steps.issue(steps.pick_free_tag(), i % 2, steps.pick_lba(9), 9);
    wait_until_done(target, "two 9-sector reads and writes, offsets off");
    void'($value$plusargs("offsets_off_commands=%d", mixed));
    traffic(mixed, 32, 8, 16, "offsets off");

    // both off: a two-page write for each page at once, twice what the pages hold
    steps.set_features(0, 0);
    target = u_host.completed + NUM_PAGES;
    for (int i = 0; i < NUM_PAGES; i++)
      steps.issue(i, 1, steps.pick_lba(9), 9);
    wait_until_done(target, "a 9-sector write for each page, both off");
    traffic(2, 32, 1, SHORT_SECTORS, "both off");

    // both off: a lone read opens its data phase only once the drive has written all of it
    // Split each chunk of these reads into two or more drive bursts, because only the last burst of a chunk may count
    // it as staged.
    burst_sizes = u_drive.burst_sizes;
    foreach (lone_tags[i]) begin
      u_drive.burst_sizes = '{lone_burst_bytes[i]};
      chunks = (lone_sectors[i] + 7) / 8;
      expected = (lone_sectors[i] * SECTOR_BYTES + lone_burst_bytes[i] - 1) / lone_burst_bytes[i];
      bursts = u_drive.read_data_bursts;
      target = u_host.completed + 1;
      steps.issue(lone_tags[i], 0, steps.pick_lba(lone_sectors[i]), lone_sectors[i]);
      wait_until_done(target, $sformatf("lone read on tag %0d, offsets off", lone_tags[i]));
      bursts = u_drive.read_data_bursts - bursts;
      note($sformatf("lone read on tag %0d, offsets off: %0d %s written by the drive in %0d bursts of %0d bytes", lone_tags[i],
                     chunks, string'(chunks == 1 ? "chunk" : "chunks"), bursts, lone_burst_bytes[i]));
      check(bursts == expected && bursts > chunks, $sformatf("lone read on tag %0d, offsets off: %0d drive bursts for %0d chunks, expected %0d",
                                                             lone_tags[i], bursts, chunks, expected));
    end
    u_drive.burst_sizes = burst_sizes;

    // Three commands larger than the pages: a write, a 136-sector read across the part boundary, and a read that
    // COMRESET ends. The drive answers at once but holds each CQE for 8,000 core cycles, longer than a 4 KB Data
    // FIS takes on the link, so that the next one would be fetched early after a read as well as after a write.
    big = 8 * NUM_PAGES + 1;
    u_drive.sqe_delay_max = 0;
    u_drive.address_delay_max = 0;
    u_drive.doorbell_delay_max = 0;
    u_drive.cqe_delay_max = 0;
    u_drive.cqe_delay_min = 8000;
    setups = u_host.setups_of[5];
    target = u_host.completed + 2;
    steps.issue(3, 1, steps.pick_lba(big), big);
    steps.issue(5, 0, steps.pick_lba(136), 136);
    steps.issue(7, 0, steps.pick_lba(big), big);

    // check that one larger read alone holds at most two pages
    watch_free_pages(5, lowest, samples);
    note($sformatf("136-sector read, offsets off: FREE_PAGES at least %0d in %0d samples of its data phase", lowest, samples));
    check(samples > 0, "136-sector read, offsets off: FREE_PAGES not sampled in its data phase");
    check(lowest >= NUM_PAGES - 2, $sformatf("136-sector read, offsets off: FREE_PAGES fell to %0d, so it held %0d pages, at most 2 allowed",
                                             lowest, NUM_PAGES - lowest));
    wait_until_done(target, "larger write and read, offsets off");
    check(u_host.setups_of[5] - setups == 1, $sformatf("136-sector read, offsets off: %0d DMA Setups, expected 1",
                                                       u_host.setups_of[5] - setups));

    u_drive.cqe_delay_min = 0;
    start = $realtime;
    while (u_host.link_bytes[7] < 4096 && $realtime - start < progress_limit)
      @(posedge clk_link);
    check(u_host.link_bytes[7] >= 4096, "third larger command: no chunk moved");
    steps.link_reset(47.0, "third larger command");
    check_quiet("features");
    u_drive.abort_window = 0;
  endtask

  // Sample FREE_PAGES through a read's data phase
  task automatic watch_free_pages(int unsigned tag, output int unsigned lowest, output int unsigned samples);
    logic [31:0] status;
    realtime start;
    lowest = NUM_PAGES;
    samples = 0;
    start = $realtime;
    while (!(u_host.phase_open && u_host.phase_tag == tag) && $realtime - start < progress_limit)
      @(posedge clk_apb);
    while (u_host.phase_open && u_host.phase_tag == tag) begin
      steps.apb_read(REG_STATUS, status);
      samples++;
      if (status[12:8] < lowest)
        lowest = status[12:8];
      repeat (40)
        @(posedge clk_apb);
    end
  endtask

  task automatic test_long();
    int unsigned target;
    int unsigned parts;
    int unsigned setups;
    time_limit = 10ms;
    steps.bring_up(1, 1);

    // 129 and 256 sectors with offsets on, among short commands
    target = u_host.completed + 2;
    // Start both across a 65,536-sector boundary, so that a later part's SLBA carries into bit 16 and beyond.
    steps.issue(steps.pick_free_tag(), 0, 64'h1_FF80, 129, 1);
    steps.issue(steps.pick_free_tag(), 1, 64'h0_FF80, 256);
    traffic(2, 32, 1, SHORT_SECTORS, "short commands beside long ones");
    wait_until_done(target, "129-sector read and 256-sector write");
    check_quiet("long commands");

    // count 0 is 65,536 sectors: check its single DMA Setup into the second part, then end it with COMRESET
    steps.set_features(1, 0);
    setups = u_host.setup_count;
    parts = u_drive.completions;
    u_drive.abort_window = 1;
    steps.issue(13, 1, 64'h10_0000, 65536, 1);
    while (u_drive.completions < parts + 1 || u_host.link_bytes[13] < 64'd69632)
      @(posedge clk_link);
    check(u_host.setup_count == setups + 1, "65,536-sector write: one DMA Setup expected so far");
    check(model.parts_completed[13] == 1, $sformatf("65,536-sector write: %0d parts done at the drive, expected 1", model.parts_completed[13]));
    steps.link_reset(47.0, "65,536-sector write cut short");
    check_quiet("65,536-sector write cut short");
    u_drive.abort_window = 0;
    target = u_host.completed + 1;
    steps.issue(2, 0, 64'h10_0000, 8);
    wait_until_done(target, "read back the long write's first part");
  endtask

  // Run by make huge, not among the listed runs: 32 MB at the line rate is 56 ms of simulated time.
  task automatic test_huge();
    int unsigned target;
    int unsigned version;
    time_limit = 100ms;
    progress_limit = 400us;
    steps.bring_up(1, 1);
    note("huge: one write of 65,536 sectors (count 0), alone on the link");
    target = u_host.completed + 1;
    steps.issue(13, 1, 64'h10_0000, 65536, 1);
    version = model.command[13].version;

    // report the parts done every 5 ms
    fork
      repeat (12) begin
        #5ms;
        note($sformatf("huge: %0d of 512 parts done at the drive", model.parts_completed[13]));
      end
    join_none
    wait_until_done(target, "65,536-sector write");
    check(model.parts_completed[13] == 512, $sformatf("huge: %0d parts completed, expected 512", model.parts_completed[13]));

    // check that both ends hold the write's own data, which the reads below then compare
    check(model.version_of(64'h10_0000) == version && model.version_of(64'h10_0000 + 65535) == version,
          $sformatf("huge: sectors 0 and 65,535 hold versions %0d and %0d, expected %0d of the write",
                    model.version_of(64'h10_0000), model.version_of(64'h10_0000 + 65535), version));
    target = u_host.completed + 2;
    steps.issue(2, 0, 64'h10_0000, 16);
    steps.issue(3, 0, 64'h10_0000 + 65536 - 16, 16);
    wait_until_done(target, "read back the ends of the long write");
    check_quiet("huge");
  endtask

  task automatic test_errors_link();
    int unsigned target;
    int unsigned errors;
    logic [31:0] info;
    host_cmd_t c;
    time_limit = 10ms;
    steps.bring_up(1, 1);

    // CRC on a command FIS: the host sends it again and the block acts once
    target = u_host.completed + 1;
    steps.issue(steps.pick_free_tag(), 1, steps.pick_lba(8), 8, 0, 1);
    wait_until_done(target, "command FIS with a CRC error");

    // R_ERR on a Register D2H, on a read's DMA Setup (M1) and on an SDB: each is sent again
    u_host.rerr_count[FIS_REG_D2H] = 1;
    one_command(0, 1, "R_ERR on a Register D2H");
    u_host.rerr_count[FIS_DMA_SETUP] = 1;
    one_command(0, 1, "R_ERR on a read's DMA Setup");
    u_host.rerr_count[FIS_SDB] = 1;
    target = u_host.completed + 3;
    steps.background(3, 1, SHORT_SECTORS);
    wait_until_done(target, "R_ERR on an SDB");
    check(u_host.rerr_count[FIS_SDB] == 0, "R_ERR on an SDB: no SDB was answered with R_ERR");

    // R_ERR on a DMA Activate, with auto-activate off
    steps.set_features(0, 1);
    u_host.rerr_count[FIS_DMA_ACTIVATE] = 1;
    one_command(1, 1, "R_ERR on a DMA Activate");
    steps.set_features(1, 1);

    // CRC on a received Data FIS ends its tag with cause 2; a queued command in the error state is refused
    errors_expected++;
    u_drive.abort_window = 1;
    steps.background(3, 1, SHORT_SECTORS);
    u_host.crc_next_data = 1;
    steps.issue(steps.pick_free_tag(), 1, steps.pick_lba(16), 16);
    while (u_host.crc_next_data)
      @(posedge clk_link);
    steps.wait_for("errors", errors_expected, "CRC on a Data FIS");
    errors = irq_seen[IRQ_ERROR];
    steps.apb_read(REG_ERR_INFO, info);
    c = model.issue(steps.pick_free_tag(), 0, steps.pick_lba(8), 8, 0, 0);
    u_host.queue_command(c, 0, 1);
    steps.wait_for("refused", u_host.refused_count + 1, "queued command in the error state");
    u_apb.read_expect(REG_ERR_INFO, info);
    check(irq_seen[IRQ_ERROR] == errors, "queued command in the error state raised another error");
    steps.recover(u_host.crc_tag, CAUSE_DATA_CRC, 0, "CRC on a Data FIS");
    traffic(3, 32, 1, SHORT_SECTORS, "tags reused after the CRC error");

    // R_ERR on a Data FIS ends its tag with cause 3
    errors_expected++;
    u_drive.abort_window = 1;
    write_percent = 0;
    steps.background(3, 1, SHORT_SECTORS);
    write_percent = 50;
    u_host.rerr_count[FIS_DATA] = 1;
    while (u_host.rerr_count[FIS_DATA] != 0)
      @(posedge clk_link);
    steps.recover(u_host.rerr_tag[FIS_DATA], CAUSE_DATA_RERR, 0, "R_ERR on a Data FIS");

    // a command frame of six DWORDs is refused with cause 6
    errors_expected++;
    u_drive.abort_window = 1;
    steps.background(2, 1, SHORT_SECTORS);
    c = model.issue(steps.pick_free_tag(), 1, steps.pick_lba(8), 8, 0, 0);
    u_host.queue_command(c, 0, 1, 1);
    steps.recover(c.tag, CAUSE_MALFORMED, 0, "command frame of six DWORDs");

    // three SDBs in a row with R_ERR: cause 4, tag 0, and their bits dropped
    errors_expected++;
    u_drive.abort_window = 1;
    u_host.rerr_count[FIS_SDB] = 3;
    steps.background(4, 1, SHORT_SECTORS);
    while (u_host.rerr_count[FIS_SDB] != 0)
      @(posedge clk_link);
    steps.recover(0, CAUSE_RETRIES, 0, "three SDBs with R_ERR");

    // a read's and then a write's DMA Setup with R_ERR on every try: cause 4 with its tag
    for (int direction = 0; direction < 2; direction++) begin
      errors_expected++;
      u_drive.abort_window = 1;
      u_host.rerr_count[FIS_DMA_SETUP] = 4;
      write_percent = direction * 100;
      steps.background(3, 1, SHORT_SECTORS);
      write_percent = 50;
      while (u_host.rerr_count[FIS_DMA_SETUP] != 0)
        @(posedge clk_link);
      steps.recover(u_host.rerr_tag[FIS_DMA_SETUP], CAUSE_RETRIES, 0, direction ? "write's DMA Setup with R_ERR on every try"
                                                                                : "read's DMA Setup with R_ERR on every try");
    end
    traffic(2, 32, 1, SHORT_SECTORS, "tags reused after the errors");
    check_quiet("link errors");
  endtask

  task automatic test_errors_drive();
    logic [127:0] nothing[$];
    int unsigned sqes;
    int unsigned probes;
    logic [39:0] outside;
    logic [31:0] pattern[$];
    logic [31:0] words[$];
    int unsigned target;
    int unsigned tag;
    time_limit = 10ms;
    u_drive.r_stall_percent = 10;
    u_drive.b_stall_percent = 10;
    u_drive.w_gap_percent = 10;
    u_drive.burst_sizes = '{256, 1024, 4096};
    u_host.rx_gap_percent = 5;
    u_host.tx_hold_percent = 5;
    steps.bring_up(1, 1);

    // accesses that no command owns
    probes = u_drive.probes_done;
    outside = bases_now.sq ^ 40'h80_0000_0000;
    u_drive.probe(0, outside, 4, EXPECT_SLVERR);
    u_drive.probe(1, outside + 40'h100, 2, EXPECT_SLVERR);
    u_drive.probe(1, bases_now.sq + 40'd320, 4, EXPECT_SLVERR);
    u_drive.probe(1, bases_now.prp + 40'd384, 2, EXPECT_SLVERR);
    u_drive.probe(0, bases_now.data + 40'h7_0000, 16, EXPECT_SLVERR);
    u_drive.probe(1, bases_now.data + 40'h7_1000, 16, EXPECT_SLVERR);
    u_drive.probe(0, bases_now.data + 40'h20_0000, 4, EXPECT_SLVERR);
    steps.wait_for("probes", probes + 7, "probes outside every command");

    // a write to the SQ window leaves the SQE, and the CQ window reads back
    one_command(0, 1, "command before the ring probes");
    u_drive.hold_new = 1;
    sqes = u_drive.sqes;
    steps.issue(steps.pick_free_tag(), 0, steps.pick_lba(1), 1);
    steps.wait_for("sqes", sqes + 1, "held SQE");
    probes = u_drive.probes_done;
    u_drive.probe(1, bases_now.sq + 40'(u_drive.last_slot * 64), 4, EXPECT_SLVERR);
    u_drive.probe(0, bases_now.sq + 40'(u_drive.last_slot * 64), 4, EXPECT_OKAY, u_drive.last_sqe_beats);
    u_drive.probe(0, bases_now.cq + 40'(((u_drive.cq_tail + 63) % 64) * 16), 1, EXPECT_OKAY, u_drive.last_cqe_beats);
    steps.wait_for("probes", probes + 3, "SQ and CQ window probes");
    target = u_host.completed + 1;
    u_drive.hold_new = 0;
    u_drive.release_held();
    wait_until_done(target, "held command");

    // a CQ beat with a partial strobe is not taken as a completion
    probes = u_drive.probes_done;
    nothing.delete();
    u_drive.probe(1, bases_now.cq + 40'(u_drive.cq_tail * 16), 1, EXPECT_OKAY, nothing, 16'h00FF);
    steps.wait_for("probes", probes + 1, "partial CQ beat");
    one_command(1, 1, "command after a partial CQ beat");

    // a CQE with an error status, and each SLVERR case that ends a command
    steps.drive_error(INJECT_CQE_STATUS, 0, 16, 15'h0281, 3, "error CQE on a read");
    traffic(2, 32, 1, SHORT_SECTORS, "tags reused after an error CQE");
    steps.drive_error(INJECT_CQE_STATUS, 1, 9, 15'h4002, 2, "error CQE on a write");
    steps.drive_error(INJECT_DIRECTION, 0, 16, 0, 1, "read of a read command's chunk");
    steps.drive_error(INJECT_DIRECTION, 1, 9, 0, 1, "write to a write command's chunk");
    steps.drive_error(INJECT_BEYOND_PART, 0, 9, 0, 1, "read command, bytes beyond the part");
    steps.drive_error(INJECT_BEYOND_PART, 1, 12, 0, 1, "write command, bytes beyond the part");
    steps.drive_error(INJECT_NEXT_CHUNK_EARLY, 0, 24, 0, 1, "next chunk before the chunk is requested");
    steps.drive_error(INJECT_CHUNK_TOO_FAR, 1, 17, 0, 1, "chunk beyond the next");
    steps.drive_error(INJECT_CHUNK_AGAIN, 0, 16, 0, 1, "a chunk requested twice");
    check_quiet("SLVERR cases");

    // a partial strobe leaves the page unchanged: hold all pages but one, mark that one through the mailbox
    u_drive.hold_new = 1;
    sqes = u_drive.sqes;
    for (int i = 0; i < NUM_PAGES - 1; i++)
      steps.issue(i, 0, steps.pick_lba(1), 1);
    steps.wait_for("sqes", sqes + NUM_PAGES - 1, "held commands");
    u_drive.hold_new = 0;
    steps.check_free_pages(1, "one page left");
    for (int i = 0; i < 64; i++)
      pattern.push_back(32'hC0DE_0000 + i);
    steps.lend_page();
    steps.page_write(0, pattern);
    steps.apb_write(REG_MBX_PAGE_CTRL, 32'h0);
    steps.check_free_pages(1, "page returned");
    errors_expected++;
    u_drive.abort_window = 1;
    u_drive.partial_beat = 5;
    tag = NUM_PAGES - 1;
    u_host.leave_unchecked(tag, 16 * u_drive.partial_beat, 16);
    u_drive.inject(tag, INJECT_PARTIAL_STROBE, 0);
    steps.issue(tag, 0, steps.pick_lba(8), 8);
    steps.wait_for("errors", errors_expected, "partial strobe");

    // The beat counts as moved, so the chunk can still be on its way to the host and its page not yet free
    steps.wait_free_pages(1, "page freed after the partial strobe");
    steps.lend_page();
    steps.page_read(0, 64, words);
    steps.apb_write(REG_MBX_PAGE_CTRL, 32'h0);
    for (int i = 0; i < 64; i++)
      if (i / 4 == 5)
        check(words[i] == pattern[i], $sformatf("partial strobe: page DWORD %0d is %08h, expected the old %08h", i, words[i], pattern[i]));
      else
        check(words[i] == model.media_beat(u_drive.partial_lba, (i / 4) * 16)[32 * (i % 4) +: 32],
              $sformatf("partial strobe: page DWORD %0d is %08h, expected the drive's data", i, words[i]));
    u_drive.release_held();
    steps.recover(tag, CAUSE_CQE_STATUS, STATUS_TRANSFER_ERROR, "partial strobe");

    // The error can close the data phase before the chunk is sent, so the host gets all of it or none
    note($sformatf("partial strobe: %0d DWORDs of the read checked at the host, %0d of the beat left out", u_host.compared_dwords,
                   u_host.skipped_dwords));
    check(u_host.compared_dwords + u_host.skipped_dwords == 0 || (u_host.compared_dwords == 1020 && u_host.skipped_dwords == 4),
          $sformatf("partial strobe: %0d DWORDs of the read checked at the host and %0d left out, expected none or 1020 and 4",
                    u_host.compared_dwords, u_host.skipped_dwords));
    u_host.leave_unchecked(0, 0, 0);
    check_quiet("partial strobe");

    // repeated errors free the failing tag's pages every time
    for (int i = 0; i < 2; i++) begin
      steps.drive_error(INJECT_CQE_EARLY, i % 2, 9, 15'h0002 + i, 0, $sformatf("repeated error %0d", i));
      check_quiet($sformatf("repeated error %0d", i));
    end
    lost_strobe_beat(24, 4096, 215);
    lost_strobe_beat(64, 1024, 40);
    traffic(2, 32, 1, SHORT_SECTORS, "traffic after repeated errors");
    check_quiet("drive errors");
  endtask

  // Lose part of one beat of a read's chunk 0 while the drive's addresses for chunks 1 and 2 are already out. The beat
  // counts as moved, so chunk 0 goes to the host with that beat's bytes unspecified, and the drive's CQE with status
  // 0004 ends the tag with cause 1 (interface, Responses and Chunk ownership).
  localparam realtime LOST_BEAT_LIMIT = 100us;
  task automatic lost_strobe_beat(int unsigned sectors, int unsigned burst_bytes, int unsigned beat);
    int unsigned tag;
    int unsigned checked;
    int unsigned error_cqes;
    int unsigned slverrs;
    int unsigned error_sdbs;
    int unsigned idle_pages;
    longint unsigned lost_byte;
    longint unsigned waited;
    longint unsigned longest;
    logic [39:0] longest_address;
    logic [31:0] status;
    bit taken;
    realtime start;
    string what;
    what = $sformatf("lost strobe beat in a %0d-sector read", sectors);
    checked = 0;
    note($sformatf("%s: chunk 0 in bursts of %0d bytes, beat %0d of its last burst with four strobes clear", what, burst_bytes,
                   beat));
    steps.apb_read(REG_STATUS, status);
    idle_pages = status[12:8];
    errors_expected++;
    u_drive.abort_window = 1;
    u_drive.lost_beat_burst = burst_bytes;
    u_drive.partial_beat = beat;
    u_drive.held_response_chunks = 0;
    u_drive.response_hold_cycles = 0;
    error_cqes = u_drive.error_completions;
    slverrs = u_drive.slverr_bursts;
    error_sdbs = u_host.error_sdb_count;
    tag = steps.pick_free_tag();

    // leave out of the host's data check exactly the 16 bytes of the lost beat
    lost_byte = (CHUNK_BYTES - 1) / burst_bytes * burst_bytes + 16 * beat;
    u_host.leave_unchecked(tag, lost_byte, 16);
    u_drive.inject(tag, INJECT_LOST_BEAT, 0);
    steps.issue(tag, 0, steps.pick_lba(sectors), sectors);

    // wait for the drive's error CQE to be taken, timing the longest write address wait
    start = $realtime;
    waited = 0;
    longest = 0;
    longest_address = 0;
    taken = 0;
    while (!taken && $realtime - start < LOST_BEAT_LIMIT) begin
      @(posedge clk_core);
      waited = (s_axi_awvalid && !s_axi_awready) ? waited + 1 : 0;
      if (waited > longest) begin
        longest = waited;
        longest_address = s_axi_awaddr;
      end
      taken = u_drive.error_completions > error_cqes && u_drive.cq_head == u_drive.cq_tail;
    end
    note($sformatf("%s: %0d chunks' addresses out before the lost beat's response, longest write address wait %0d core cycles",
                   what, u_drive.held_response_chunks, longest));
    checked += 2;
    check(u_drive.slverr_bursts > slverrs, $sformatf("%s: no SLVERR for the burst with the lost beat", what));
    check(u_drive.held_response_chunks >= u_drive.lost_beat_chunks,
          $sformatf("%s: the lost beat's response was taken with %0d chunks' addresses out, expected %0d", what,
                    u_drive.held_response_chunks, u_drive.lost_beat_chunks));
    if (check_failed(taken)) begin
      steps.apb_read(REG_STATUS, status);
      fail($sformatf("%s: the drive's CQE with status 0004 on tag %0d not taken within %0t; a write address at %0h waited %0d core cycles with AWREADY low; STATUS %08h",
                     what, tag, LOST_BEAT_LIMIT, longest_address, longest, status));
      steps.dump_state();
      steps.finish_run();
    end
    checked++;

    // the command ends with cause 1
    steps.recover(tag, CAUSE_CQE_STATUS, STATUS_TRANSFER_ERROR, what);
    checked += 3;
    check(u_host.error_sdb_count > error_sdbs, $sformatf("%s: no error SDB", what));
    check(irq_seen[IRQ_ERROR] == errors_expected, $sformatf("%s: %0d ERROR interrupts, expected %0d", what, irq_seen[IRQ_ERROR],
                                                            errors_expected));
    check(err_info_seen[4:0] == tag && err_info_seen[11:8] == CAUSE_CQE_STATUS && err_info_seen[30:16] == STATUS_TRANSFER_ERROR,
          $sformatf("%s: ERR_INFO %08h, expected tag %0d, cause 1, status 0004", what, err_info_seen, tag));

    // The CQE followed chunk 2's burst, which waited for the link to read chunk 0's page, so the host has all of chunk 0
    note($sformatf("%s: %0d DWORDs of the read checked at the host, %0d of the lost beat at byte %0d left out", what,
                   u_host.compared_dwords, u_host.skipped_dwords, lost_byte));
    checked += 2;
    check(u_host.skipped_dwords == 4, $sformatf("%s: %0d DWORDs of the lost beat reached the host, expected 4", what,
                                                u_host.skipped_dwords));
    check(u_host.compared_dwords >= CHUNK_BYTES / 4 - 4,
          $sformatf("%s: %0d DWORDs of the read checked at the host, expected chunk 0's other %0d", what, u_host.compared_dwords,
                    CHUNK_BYTES / 4 - 4));
    u_host.leave_unchecked(0, 0, 0);

    // the page is free again
    checked++;
    steps.wait_free_pages(idle_pages, $sformatf("%s: pages freed", what));
    check_quiet(what);
    note($sformatf("%s: %0d checks", what, checked));
  endtask

  task automatic test_mailbox();
    int unsigned previous;
    logic [31:0] fis[5];
    int unsigned flushes;
    int unsigned target;
    int unsigned sqes;
    time_limit = 10ms;
    steps.bring_up(1, 1);

    // Lend the page just above a held read on tag 0, for each page in turn. The lent page was last used by tag 0,
    // so a lookup that took lent pages in would find two pages for the read's data.
    for (int unsigned below = 0; below < NUM_PAGES - 1; below++) begin
      note($sformatf("tag 0 read held on page %0d, the page above it lent", below));
      u_drive.hold_new = 1;
      sqes = u_drive.sqes;
      target = u_host.completed + 1;
      for (int unsigned tag = 1; tag <= below; tag++)
        steps.issue(tag, 0, steps.pick_lba(1), 1);
      steps.issue(0, 0, steps.pick_lba(1), 1);
      steps.wait_for("sqes", sqes + below + 1, "held reads before the lend");
      u_drive.hold_new = 0;
      steps.lend_page();
      steps.check_free_pages(NUM_PAGES - below - 2, "reads held and a page lent");

      // Release tag 0's read alone and let the link reset drain the others, keeping the page lent, then return it
      u_drive.release_one(0);
      wait_until_done(target, "tag 0 read beside a lent page");
      u_drive.abort_window = 1;
      u_drive.release_held();
      steps.link_reset(47.0, $sformatf("page lent after %0d held reads", below + 1), 0);
      u_drive.abort_window = 0;
      steps.check_free_pages(NUM_PAGES - 1, "page kept lent across the link reset");
      steps.apb_write(REG_MBX_PAGE_CTRL, 32'h0);
      steps.check_free_pages(NUM_PAGES, "lent page returned");
    end

    // registers
    steps.check_registers(BASES_A, CTRL_ENABLE | CTRL_AUTO_ACT | CTRL_BUF_OFFSET);
    u_apb.expect_slverr(0, 12'h0FC);
    u_apb.expect_slverr(1, 12'h0FC);
    u_apb.expect_slverr(0, REG_MBX_PAGE_DATA);
    u_apb.expect_slverr(1, REG_MBX_PAGE_DATA);
    steps.apb_write(REG_ID, 32'h0);
    u_apb.read_expect(REG_ID, ID_VALUE);
    u_apb.read_expect(REG_ERR_CLEAR, 32'h0);
    u_apb.read_expect(REG_FLUSH, 32'h0);

    // IDENTIFY as PIO data-in through the lent page
    identify_data.delete();
    for (int i = 0; i < 128; i++)
      identify_data.push_back(steps.identify_word(i));
    u_host.expect_pio_data(identify_data);
    steps.nonqueued(ATA_IDENTIFY, 0, 0, 0, 1, 8'h50);
    steps.check_free_pages(NUM_PAGES, "page returned after IDENTIFY");

    // mailbox FIS registers hold what software writes
    for (int i = 0; i < 7; i++)
      steps.apb_write(REG_MBX_TX_FIS0 + 12'(4 * i), 32'hF150_0000 + i);
    for (int i = 0; i < 7; i++)
      u_apb.read_expect(REG_MBX_TX_FIS0 + 12'(4 * i), 32'hF150_0000 + i);

    // a mailbox PIO Setup and its Data FIS answered with R_ERR are sent again
    u_host.rerr_count[FIS_PIO_SETUP] = 1;
    u_host.rerr_count[FIS_DATA] = 1;
    u_host.expect_pio_data(identify_data);
    steps.nonqueued(ATA_IDENTIFY, 0, 0, 0, 1, 8'h50);
    check(u_host.rerr_count[FIS_PIO_SETUP] == 0 && u_host.rerr_count[FIS_DATA] == 0, "IDENTIFY: a mailbox FIS was not answered with R_ERR");

    // a FIS of another type is dropped
    previous = u_host.frames_received;
    u_host.queue_frame('{32'h0000_0058, 32'h0, 32'h0});
    repeat (300)
      @(posedge clk_link);
    check(u_host.frames_received == previous, "a BIST Activate FIS was answered");
    one_command(0, 1, "command after a dropped FIS");

    // FLUSH CACHE, good and failing
    flushes = u_drive.flushes;
    steps.nonqueued(ATA_FLUSH_CACHE, 0, 0, 0, 0, 8'h50);
    check(u_drive.flushes == flushes + 1 && flush_status_seen == 0, "flush: not seen by the drive, or bad status");
    u_drive.inject(FLUSH_CID, INJECT_CQE_STATUS, 15'h0006);
    steps.nonqueued(ATA_FLUSH_CACHE, 0, 0, 0, 0, 8'h51, 8'h04);
    check(flush_status_seen == 15'h0006 && u_drive.last_flush_status == 15'h0006,
          $sformatf("flush: FLUSH_STATUS %0h, drive's CQE status %0h, expected 6", flush_status_seen, u_drive.last_flush_status));

    // PIO data-out into the lent page
    pio_out_data.delete();
    for (int i = 0; i < 128; i++)
      pio_out_data.push_back(32'h5A00_0000 ^ (i * 32'h0101_0101));
    u_host.supply_pio_data(pio_out_data);
    steps.nonqueued(8'h3F, 0, 1, 64'h80, 2, 8'h50);
    check(pio_out_seen == pio_out_data, "PIO data-out: the lent page does not hold the host's data");

    // the lent page shared with the link
    mailbox_page_races();
    mailbox_rx_crc_error();

    // an unknown command is aborted, and a device control FIS is dropped
    steps.nonqueued(8'hB0, 16'h00D0, 0, 0, 0, 8'h51, 8'h04);
    command_fis(fis, 8'h00, 0, 0, 0, 0);
    fis[0][15] = 0;
    u_host.queue_nonqueued(fis, 0, 0, 0);
    repeat (200)
      @(posedge clk_link);
    check(u_host.awaiting_response, "device control FIS: the block answered it");
    u_host.awaiting_response = 0;
    one_command(0, 1, "command after a device control FIS");

    // a non-queued command and a flush among queued traffic
    u_host.allow_mixed = 1;
    target = u_host.completed + 4;
    steps.background(4, 1, SHORT_SECTORS);
    u_host.expect_pio_data(identify_data);
    steps.nonqueued(ATA_IDENTIFY, 0, 0, 0, 1, 8'h50);
    steps.nonqueued(ATA_FLUSH_CACHE, 0, 0, 0, 0, 8'h50);
    wait_until_done(target, "queued traffic around mailbox commands");
    u_host.allow_mixed = 0;

    // READ LOG EXT after an NCQ error
    steps.drive_error(INJECT_CQE_STATUS, 1, 16, 15'h0285, 2, "error for READ LOG EXT");
    u_apb.poll(REG_STATUS, 32'h1 << ST_ERROR, 32'h0, 20, "error state cleared after READ LOG EXT");

    // short host Data FISes into the lent page after cut ones
    short_frame_after_link_reset();
    short_frame_after_phase_cut();

    // SET FEATURES off and on again
    steps.set_features(0, 0);
    traffic(2, 32, 1, SHORT_SECTORS, "features off");
    steps.set_features(1, 1);
    traffic(2, 32, 1, SHORT_SECTORS, "features on");
    check_quiet("mailbox");
  endtask

  // ---------------------------------------------------------------------------
  // Lent page shared with the link

  // Give each pass over the lent page its own DWORD values: the pass in the top byte, the index in the low bits
  function automatic logic [31:0] page_value(int unsigned pass, int unsigned index);
    return {8'(pass), 8'hC3, 6'h15, 10'(index)} ^ {16'h0, 6'(pass * 7), 10'h0};
  endfunction

  logic [31:0] lent_page_model[CHUNK_DWORDS];

  // Report the first few wrong DWORDs of a check one by one, then only their count
  localparam int unsigned REPORT_LIMIT = 8;

  // Queue a host Data FIS that carries pass's values for the page's first DWORDs
  function automatic void host_page_frame(int unsigned pass, int unsigned dwords, bit crc_error = 0);
    logic [31:0] words[$];
    words.push_back({24'h0, FIS_DATA});
    for (int unsigned i = 0; i < dwords; i++)
      words.push_back(page_value(pass, i));
    u_host.queue_frame(words, crc_error);
  endfunction

  // Arm RX_DATA on the lent page and wait until it reads 1
  task automatic arm_rx_data(string what);
    steps.apb_write(REG_MBX_PAGE_CTRL, 32'h3);
    u_apb.poll(REG_MBX_PAGE_CTRL, 32'h2, 32'h2, 50, $sformatf("%s: RX_DATA set", what));
  endtask

  task automatic wait_host_frame_start(string what);
    realtime start;
    start = $realtime;
    while (u_host.sending_payload() < 0 && $realtime - start < progress_limit)
      @(posedge clk_link);
    check(u_host.sending_payload() >= 0, $sformatf("%s: the host's Data FIS did not start", what));
  endtask

  // Wait for logged reads, bounded in case a read is lost
  task automatic wait_read_log(int unsigned count, string what);
    int unsigned cycles;
    cycles = 0;
    while (u_apb.read_log.size() < count && cycles < 100 * count + 100) begin
      @(posedge clk_apb);
      cycles++;
    end
    check(u_apb.read_log.size() >= count, $sformatf("%s: %0d of %0d page reads returned", what, u_apb.read_log.size(), count));
  endtask

  // Send the lent page's 1,024 DWORDs to the host, which keeps them in u_host.captured
  task automatic start_page_send();
    u_host.capture_data = 1;
    steps.apb_write(REG_MBX_TX_CTRL, {1'b1, 3'b0, 12'(CHUNK_DWORDS), 7'h0, 1'b1, 8'h0});
  endtask

  task automatic finish_page_send(int unsigned frames, string what);
    realtime start;
    start = $realtime;
    while (u_host.captured_frames == frames && $realtime - start < progress_limit)
      @(posedge clk_link);
    u_host.capture_data = 0;
    check(u_host.captured_frames == frames + 1 && u_host.captured.size() == CHUNK_DWORDS,
          $sformatf("%s: host got %0d mailbox Data FISes, the last of %0d DWORDs", what, u_host.captured_frames - frames,
                    u_host.captured.size()));
    u_apb.poll(REG_MBX_TX_CTRL, 32'h8000_0000, 32'h0, 200, $sformatf("%s: GO clear", what));
  endtask

  // Software writes MBX_PAGE_DATA a few DWORDs around the one the host is sending. Each write either precedes the
  // host's DWORD or follows it, and the other three DWORDs of the 16-byte word written must keep the host's values.
  task automatic page_writes_beside_host_data(int unsigned pass, int unsigned soft_pass);
    int lead;
    int unsigned pause;
    int unsigned index;
    int unsigned writes;
    int unsigned software_kept;
    int unsigned wrong;
    int unsigned frames;
    bit written[int unsigned];
    logic [31:0] value;
    note($sformatf("mailbox page writes beside a host Data FIS of %0d DWORDs", CHUNK_DWORDS));
    arm_rx_data("page writes beside a host Data FIS");
    host_page_frame(pass, CHUNK_DWORDS);
    wait_host_frame_start("page writes beside a host Data FIS");

    // Sweep the write's lead on the host over the receive path's latency, and aim every other write at the 16-byte
    // word that the receiver writes next. The aimed data write waits two APB cycles, so each pair of writes spans 39
    // DWORDs and the aimed write's phase against the receiver's word writes steps on each time. Some aimed writes then
    // meet the receiver's write of their own word in the cycle they would write it back.
    writes = 0;
    while (u_host.sending_payload() >= 0) begin
      if (writes % 2 == 0) begin
        lead = int'((writes / 2) % 24) - 4;
        pause = 0;
      end else begin
        lead = 11 + int'((writes / 2) % 4);
        pause = 2;
      end
      index = unsigned'(u_host.sending_payload() + lead) % CHUNK_DWORDS;
      steps.apb_write(REG_MBX_PAGE_ADDR, index);

      // post on a falling edge, so that the data write starts exactly pause cycles late
      repeat (pause + 1)
        @(negedge clk_apb);
      steps.apb_write(REG_MBX_PAGE_DATA, page_value(soft_pass, index));
      written[index] = 1;
      writes++;
    end
    u_apb.poll(REG_MBX_PAGE_CTRL, 32'h2, 32'h0, 200, "page writes beside a host Data FIS: RX_DATA clear");
    note($sformatf("page writes beside a host Data FIS: %0d writes, sending the page to the host", writes));

    // send the page back with no access beside it and check every DWORD
    frames = u_host.captured_frames;
    start_page_send();
    finish_page_send(frames, "page writes beside a host Data FIS");
    software_kept = 0;
    wrong = 0;
    foreach (u_host.captured[index]) begin
      value = u_host.captured[index];
      if (written.exists(index) && value == page_value(soft_pass, index))
        software_kept++;
      else if (check_failed(value == page_value(pass, index))) begin
        wrong++;
        if (wrong <= REPORT_LIMIT)
          fail($sformatf("page writes beside a host Data FIS: DWORD %0d reads %08h, host's %08h%s", index, value,
                         page_value(pass, index), written.exists(index) ? $sformatf(", software's %08h", page_value(soft_pass, index))
                                                                        : ", not written by software"));
      end
      lent_page_model[index] = value;
    end
    check(wrong == 0, $sformatf("page writes beside a host Data FIS: %0d DWORDs wrong", wrong));
    check(software_kept > 0, "page writes beside a host Data FIS: no write landed behind the host");
    note($sformatf("page writes beside a host Data FIS: %0d DWORDs checked, %0d hold software's value", u_host.captured.size(),
                   software_kept));
  endtask

  // Software reads MBX_PAGE_DATA while a host Data FIS fills the page, and each DWORD read is the old or the new value.
  // Each read is of another 16-byte word than the one before, so a read that returns the bank's previous word is seen.
  task automatic page_reads_beside_host_data(int unsigned pass);
    int unsigned reads;
    int unsigned index;
    int unsigned fresh;
    int unsigned wrong;
    int unsigned indices[$];
    logic [31:0] value;
    note($sformatf("mailbox page reads beside a host Data FIS of %0d DWORDs", CHUNK_DWORDS));
    arm_rx_data("page reads beside a host Data FIS");
    host_page_frame(pass, CHUNK_DWORDS);
    wait_host_frame_start("page reads beside a host Data FIS");
    u_apb.read_log.delete();
    reads = 0;
    while (u_host.sending_payload() >= 0) begin
      for (int i = 0; i < 8; i++) begin
        index = (reads * 117) % CHUNK_DWORDS;
        indices.push_back(index);
        u_apb.write_posted(REG_MBX_PAGE_ADDR, index);
        u_apb.read_posted(REG_MBX_PAGE_DATA);
        reads++;
      end
      wait_read_log(reads, "page reads beside a host Data FIS");
    end
    fresh = 0;
    wrong = 0;
    foreach (u_apb.read_log[j]) begin
      index = indices[j];
      value = u_apb.read_log[j];
      if (value == page_value(pass, index))
        fresh++;
      else if (check_failed(value == lent_page_model[index])) begin
        wrong++;
        if (wrong <= REPORT_LIMIT)
          fail($sformatf("page reads beside a host Data FIS: DWORD %0d read %08h, old %08h, new %08h", index, value,
                         lent_page_model[index], page_value(pass, index)));
      end
    end
    u_apb.poll(REG_MBX_PAGE_CTRL, 32'h2, 32'h0, 200, "page reads beside a host Data FIS: RX_DATA clear");
    foreach (lent_page_model[i])
      lent_page_model[i] = page_value(pass, i);
    check(wrong == 0, $sformatf("page reads beside a host Data FIS: %0d reads wrong", wrong));
    check(fresh > 0 && fresh < reads, "page reads beside a host Data FIS: the reads did not overlap the host's FIS");
    note($sformatf("page reads beside a host Data FIS: %0d reads checked, %0d of them new", reads, fresh));
  endtask

  // Software writes MBX_PAGE_DATA while a mailbox Data FIS sends the page, and each DWORD sent is the old or the new
  // value.
  task automatic page_writes_beside_mailbox_data(int unsigned soft_pass);
    int unsigned frames;
    int unsigned start;
    int unsigned writes;
    int unsigned fresh;
    int unsigned wrong;
    int unsigned index;
    realtime begun;
    bit written[int unsigned];
    note($sformatf("mailbox page writes beside a mailbox Data FIS of %0d DWORDs", CHUNK_DWORDS));
    frames = u_host.captured_frames;
    start_page_send();
    start = 256;
    steps.apb_write(REG_MBX_PAGE_ADDR, start);
    writes = 0;
    begun = $realtime;
    while (u_host.captured_frames == frames && $realtime - begun < progress_limit) begin
      for (int i = 0; i < 8; i++) begin
        index = (start + writes) % CHUNK_DWORDS;
        u_apb.write_posted(REG_MBX_PAGE_DATA, page_value(soft_pass, index));
        written[index] = 1;
        writes++;
      end
      while (u_apb.busy)
        @(posedge clk_apb);
    end
    finish_page_send(frames, "page writes beside a mailbox Data FIS");
    fresh = 0;
    wrong = 0;
    foreach (u_host.captured[i]) begin
      if (written.exists(i) && u_host.captured[i] == page_value(soft_pass, i))
        fresh++;
      else if (check_failed(u_host.captured[i] == lent_page_model[i])) begin
        wrong++;
        if (wrong <= REPORT_LIMIT)
          fail($sformatf("page writes beside a mailbox Data FIS: DWORD %0d sent as %08h, old %08h%s", i, u_host.captured[i],
                         lent_page_model[i], written.exists(i) ? $sformatf(", new %08h", page_value(soft_pass, i)) : ", not written"));
      end
    end
    check(wrong == 0, $sformatf("page writes beside a mailbox Data FIS: %0d DWORDs wrong", wrong));
    check(fresh > 0, "page writes beside a mailbox Data FIS: no write landed ahead of the transmitter");
    note($sformatf("page writes beside a mailbox Data FIS: %0d writes, %0d DWORDs checked, %0d of them new", writes,
                   u_host.captured.size(), fresh));
  endtask

  // Share the lent page with the link: page writes during a host Data FIS, page reads during two more, then page
  // writes during a mailbox Data FIS
  task automatic mailbox_page_races();
    real spread;

    // Spread the link clock, as the link may, because the APB and link periods are near multiples of the core period
    // and without it the two sides' accesses keep one phase for microseconds.
    spread = link_spread;
    link_spread = 0.005;
    steps.lend_page();
    page_writes_beside_host_data(8'hA1, 8'h5E);
    page_reads_beside_host_data(8'hB2);
    page_reads_beside_host_data(8'hB3);
    page_writes_beside_mailbox_data(8'h6F);
    steps.apb_write(REG_MBX_PAGE_CTRL, 32'h0);
    link_spread = spread;
    steps.check_free_pages(NUM_PAGES, "page returned after the page races");
  endtask

  // A host Data FIS into the lent page that ends with link_rx_err is dropped, so RX_DATA stays set and MBX_RX is not
  // raised. The host then sends the data again, and that FIS is taken.
  task automatic mailbox_rx_crc_error();
    int unsigned raised;
    logic [31:0] value;
    logic [31:0] words[$];
    note("mailbox host Data FIS of 128 DWORDs ending with link_rx_err");
    steps.lend_page();
    arm_rx_data("host Data FIS with a CRC error");
    raised = irq_seen[IRQ_MBX_RX];
    host_page_frame(8'hC4, 128, 1);
    wait_host_frame_start("host Data FIS with a CRC error");
    while (u_host.sending_payload() >= 0)
      @(posedge clk_link);
    repeat (100)
      @(posedge clk_apb);
    steps.apb_read(REG_MBX_PAGE_CTRL, value);
    check(value[1], $sformatf("host Data FIS with a CRC error: RX_DATA cleared (MBX_PAGE_CTRL %08h)", value));
    check(irq_seen[IRQ_MBX_RX] == raised, "host Data FIS with a CRC error: MBX_RX raised");

    // Send the data again without the error, unless RX_DATA has cleared and the block would drop it
    if (value[1]) begin
      host_page_frame(8'hD5, 128);
      u_apb.poll(REG_MBX_PAGE_CTRL, 32'h2, 32'h0, 500, "host Data FIS sent again: RX_DATA clear");
      repeat (20)
        @(posedge clk_apb);
      check(irq_seen[IRQ_MBX_RX] == raised + 1, "host Data FIS sent again: no MBX_RX");
      for (int unsigned first = 0; first < 128; first += 124) begin
        steps.page_read(first, 4, words);
        foreach (words[i])
          check(words[i] == page_value(8'hD5, first + i), $sformatf("host Data FIS sent again: DWORD %0d reads %08h, expected %08h",
                                                                    first + i, words[i], page_value(8'hD5, first + i)));
      end
    end
    steps.apb_write(REG_MBX_PAGE_CTRL, 32'h0);
    steps.check_free_pages(NUM_PAGES, "page returned after the CRC error");
    note("host Data FIS with a CRC error: done");
  endtask

  // ---------------------------------------------------------------------------
  // Short host Data FIS after a cut one

  // Fill the lent page's first two 16-byte words, then take a host Data FIS of 1 to 3 DWORDs with RX_DATA set. The
  // DWORDs after its end in word 0 read 0, and word 1 keeps the fill (interface, Mailbox).
  task automatic short_host_frame(int unsigned pass, int unsigned dwords, string what);
    logic [31:0] fill[$];
    logic [31:0] words[$];
    logic [31:0] expected;
    int unsigned raised;
    for (int unsigned i = 0; i < 8; i++)
      fill.push_back(page_value(pass + 1, i));
    steps.page_write(0, fill);
    arm_rx_data(what);
    raised = irq_seen[IRQ_MBX_RX];
    host_page_frame(pass, dwords);
    u_apb.poll(REG_MBX_PAGE_CTRL, 32'h2, 32'h0, 200, $sformatf("%s: RX_DATA clear", what));
    for (int i = 0; i < 50 && irq_seen[IRQ_MBX_RX] == raised; i++)
      @(posedge clk_apb);
    check(irq_seen[IRQ_MBX_RX] > raised, $sformatf("%s: no MBX_RX", what));

    // read both words back
    steps.page_read(0, 8, words);
    foreach (words[i]) begin
      expected = (i < dwords) ? page_value(pass, i) : (i < 4) ? 32'h0 : fill[i];
      check(words[i] == expected, $sformatf("%s: DWORD %0d reads %08h, expected %08h", what, i, words[i], expected));
    end
  endtask

  // Cut a host Data FIS into the lent page with a link reset after 17 to 28 payload DWORDs, which leaves each number of
  // DWORDs in a partly filled 16-byte word, and follow it with a short one of 1, 2 or 3 DWORDs in each combination.
  task automatic short_frame_after_link_reset();
    string what;
    int unsigned cut;
    int unsigned dwords;
    realtime start;
    steps.lend_page();
    for (int unsigned i = 0; i < 12; i++) begin
      cut = 17 + i;
      dwords = 1 + i % 3;
      what = $sformatf("%0d-DWORD host Data FIS after one cut by a link reset at DWORD %0d", dwords, cut);
      note(what);

      // cut the frame
      arm_rx_data(what);
      host_page_frame(8'h30 + i, 64);
      start = $realtime;
      while (u_host.sending_payload() < int'(cut) && $realtime - start < progress_limit)
        @(negedge clk_link);
      check(u_host.sending_payload() == int'(cut), $sformatf("%s: the host is at DWORD %0d", what, u_host.sending_payload()));
      steps.link_reset(47.0, what, 0);
      u_drive.abort_window = 0;

      // RX_DATA cleared, page kept
      u_apb.read_expect(REG_MBX_PAGE_CTRL, 32'h1);

      short_host_frame(8'h50 + 2 * i, dwords, what);
    end
    steps.apb_write(REG_MBX_PAGE_CTRL, 32'h0);
    steps.check_free_pages(NUM_PAGES, "page returned after the frames cut by link resets");
  endtask

  // Close a queued write's data phase while the host sends its Data FIS. Another tag's CQE, held with an error status,
  // is released after 29 to 32 payload DWORDs. These four points leave each number of DWORDs in the partly filled word
  // whatever the abort's delay. The abort discards the rest of the frame, and a short host Data FIS into the lent page
  // follows while the block is still in the error state.
  task automatic short_frame_after_phase_cut();
    string what;
    int unsigned cut;
    int unsigned dwords;
    int unsigned failing;
    int unsigned tag;
    logic [14:0] status;
    realtime start;
    for (int unsigned i = 0; i < 4; i++) begin
      cut = 29 + i;
      dwords = (i == 3) ? 3 : 1 + i % 2;
      status = 15'h0281 + 15'(i);
      what = $sformatf("%0d-DWORD host Data FIS after a queued one cut by an abort near DWORD %0d", dwords, cut);
      note(what);
      steps.lend_page();

      // hold the failing tag's CQE
      errors_expected++;
      u_drive.abort_window = 1;
      failing = steps.pick_free_tag();
      u_drive.inject(failing, INJECT_CQE_STATUS, status);
      u_drive.hold_cqe[failing] = 1;
      steps.issue(failing, 1, steps.pick_lba(1), 1);
      start = $realtime;
      while (!u_drive.cqe_waiting(failing) && $realtime - start < progress_limit)
        @(posedge clk_core);
      check(u_drive.cqe_waiting(failing), $sformatf("%s: the CQE of tag %0d is not held", what, failing));

      // release it in the middle of the next write's Data FIS
      tag = steps.pick_free_tag();
      steps.issue(tag, 1, steps.pick_lba(1), 1);
      start = $realtime;
      while (!(u_host.phase_open && u_host.phase_write && u_host.phase_tag == tag && u_host.sending_payload() >= int'(cut))
             && $realtime - start < progress_limit)
        @(negedge clk_link);
      check(u_host.sending_payload() == int'(cut), $sformatf("%s: the host is at DWORD %0d", what, u_host.sending_payload()));
      u_drive.release_cqe(failing);
      while (u_host.sending_payload() >= 0)
        @(posedge clk_link);
      start = $realtime;
      while (!u_host.error_state && $realtime - start < progress_limit)
        @(posedge clk_link);
      check(u_host.error_state, $sformatf("%s: no error SDB", what));

      short_host_frame(8'h90 + 2 * i, dwords, what);

      // end the error state once the aborted write has drained
      start = $realtime;
      while (irq_seen[IRQ_ERROR] < errors_expected && $realtime - start < progress_limit)
        @(posedge clk_apb);
      steps.apb_read(REG_ERR_INFO, err_info_seen);
      check(err_info_seen[4:0] == failing && err_info_seen[11:8] == CAUSE_CQE_STATUS && err_info_seen[30:16] == status,
            $sformatf("%s: ERR_INFO %08h, expected tag %0d cause 1 status %0h", what, err_info_seen, failing, status));
      steps.wait_status_clear(ST_DRAIN, "DRAIN clear before ERR_CLEAR");
      steps.apb_write(REG_ERR_CLEAR, 32'h1);
      u_host.abort_outstanding();
      u_drive.abort_window = 0;
      steps.apb_write(REG_MBX_PAGE_CTRL, 32'h0);
    end
    steps.check_free_pages(NUM_PAGES, "page returned after the frames cut by aborts");
  endtask

  // Read the whole CQ window in 64-beat bursts, at most two at a time, until told to stop
  bit cq_reads_on = 0;
  bit cq_reads_idle = 1;
  task automatic cq_window_reader();
    int unsigned issued = 0;
    int unsigned first_done;
    realtime start;
    cq_reads_idle = 0;
    first_done = u_drive.probes_done;
    while (cq_reads_on) begin
      if (issued < u_drive.probes_done - first_done + 2) begin
        u_drive.probe(0, bases_now.cq, 64, EXPECT_OKAY);
        issued++;
      end
      @(posedge clk_core);
    end
    start = $realtime;
    while (u_drive.probes_done - first_done < issued && $realtime - start < progress_limit)
      @(posedge clk_core);
    check(u_drive.probes_done - first_done == issued,
          $sformatf("CQ window reads: %0d of %0d done", u_drive.probes_done - first_done, issued));
    note($sformatf("CQ window reads: %0d bursts of 64 beats", issued));
    cq_reads_idle = 1;
  endtask

  task automatic test_completions();
    int unsigned target;
    int unsigned tag;
    int unsigned held[$];
    int unsigned cqes;
    int unsigned checked;
    realtime start;
    time_limit = 10ms;
    steps.bring_up(1, 1);

    // B1: a read's CQE taken around the R_OK of its last Data FIS, swept over core cycles
    u_host.answer_delay_fixed = 4;
    for (int k = 0; k < 40; k += 4) begin
      tag = steps.pick_free_tag();
      u_drive.hold_cqe[tag] = 1;
      target = u_host.completed + 1;
      steps.issue(tag, 0, steps.pick_lba(1), 1);
      while (u_host.link_bytes[tag] < 512 || !u_drive.cqe_waiting(tag))
        @(posedge clk_core);
      repeat (k)
        @(posedge clk_core);
      u_drive.release_cqe(tag);
      wait_until_done(target, $sformatf("read CQE %0d core cycles after its last Data FIS", k));
    end

    // M4 and M5: a tag reused as soon as its SDB arrives, while that SDB's status is still on its way
    u_host.sdb_answer_delay = 150;
    u_host.hold_until_answer = 0;
    for (int i = 0; i < 3; i++) begin
      tag = steps.pick_free_tag();
      target = u_host.completed + 1;
      steps.issue(tag, i % 2, steps.pick_lba(1), 1);
      wait_until_done(target, "command before the reuse");
      target = u_host.completed + 1;
      steps.issue(tag, 0, steps.pick_lba(1), 1);
      wait_until_done(target, $sformatf("tag %0d reused before its SDB's status", tag));
    end

    // Send each write's data while its DMA Setup still waits for R_OK, so the receive FIFO fills behind a stalled reader.
    u_host.sdb_answer_delay = 0;
    u_host.answer_delay_fixed = 100;
    for (int i = 0; i < 3; i++)
      one_command(1, 1, $sformatf("write %0d with its DMA Setup's R_OK late", i));
    u_host.answer_delay_fixed = 0;
    u_host.hold_until_answer = 1;

    // delayed answers with all tags busy reuse each tag at once
    u_host.answer_delay_max = 8;
    traffic(4, 32, 1, SHORT_SECTORS, "delayed answers, tags reused at once");
    u_host.answer_delay_max = 0;

    // The CQEs of 12 reads written in the reverse of their slot order, while the drive reads the whole CQ
    // window back, so that the block's own reads of the CQEs written ahead of its head take turns with the
    // drive's reads of the ring
    checked = cq_rate_checks;
    for (int round = 0; round < 2; round++) begin
      held.delete();
      target = u_host.completed + 12;
      for (int i = 0; i < 12; i++) begin
        while (u_host.requests.size() > 1)
          @(posedge clk_link);
        tag = steps.pick_free_tag();
        u_drive.hold_cqe[tag] = 1;
        held.push_back(tag);
        steps.issue(tag, 0, steps.pick_lba(1), 1);
      end
      foreach (held[i])
        while (!u_drive.cqe_waiting(held[i]))
          @(posedge clk_core);
      cq_reads_on = 1;
      fork
        cq_window_reader();
      join_none
      repeat (40 + 60 * round)
        @(posedge clk_core);
      u_drive.cqe_reverse = 12;
      cqes = u_drive.completions;
      foreach (held[i])
        u_drive.release_cqe(held[i]);
      start = $realtime;
      while (u_drive.completions < cqes + 12 && $realtime - start < progress_limit)
        @(posedge clk_core);
      repeat (200)
        @(posedge clk_core);
      cq_reads_on = 0;
      wait (cq_reads_idle);
      wait_until_done(target, "12 CQEs written in reverse during CQ window reads");
    end
    check(cq_rate_checks > checked, "CQ window reads: no beat was checked for rate");
    second_page_wait();
    stray_completions();
    check_quiet("completions");
  endtask

  // Make a read's second address wait while pages are short, then run a read alone with pages to spare
  task automatic second_page_wait();
    int unsigned sqes;
    int unsigned target;
    int unsigned lowest;
    int unsigned samples;
    int unsigned reader = 1;
    int unsigned waiter = 2;
    int unsigned alone = 3;
    int unsigned first_holder = 20;
    realtime start;
    u_drive.sqe_delay_max = 0;
    u_drive.address_delay_max = 0;
    u_drive.doorbell_delay_max = 0;
    u_drive.cqe_delay_max = 0;

    // hold all pages but one with one-sector writes that the drive keeps back
    note("second page: writes hold all pages but one");
    sqes = u_drive.sqes;
    target = u_host.completed + NUM_PAGES + 1;
    u_drive.hold_new = 1;
    for (int i = 0; i < NUM_PAGES - 1; i++)
      steps.issue(first_holder + i, 1, steps.pick_lba(1), 1);
    steps.wait_for("sqes", sqes + NUM_PAGES - 1, "second page: held writes");
    u_drive.hold_new = 0;

    // A 9-sector read takes the last page, and a one-sector read waits behind it for a page. Once the read's
    // phase is open, one held write frees its page: that page must go to the waiting read, not to the
    // second address of the 9-sector read.
    steps.issue(reader, 0, steps.pick_lba(9), 9);
    steps.wait_for("sqes", sqes + NUM_PAGES, "second page: 9-sector read");
    watch_tag = reader;
    watch_chunk = 1;
    watch_taken = 0;
    u_host.mark_arrival(reader, CHUNK_DWORDS - TX_PATH_DWORDS);
    steps.issue(waiter, 0, steps.pick_lba(1), 1);
    start = $realtime;
    while (!(u_host.phase_open && u_host.phase_tag == reader) && $realtime - start < progress_limit)
      @(posedge clk_core);
    check(u_host.phase_open && u_host.phase_tag == reader, "second page: 9-sector read's phase not open");
    check(u_drive.address_cycles[reader].size() == 1,
          $sformatf("second page: 9-sector read has %0d addresses taken before a page was freed, expected 1",
                    u_drive.address_cycles[reader].size()));
    u_drive.release_one(first_holder);
    steps.wait_for("sqes", sqes + NUM_PAGES + 1, "second page: waiting read");
    note($sformatf("second page: waiting read's SQE fetched with %0d of the 9-sector read's addresses taken",
                   u_drive.address_cycles[reader].size()));
    check(u_drive.address_cycles[reader].size() == 1,
          $sformatf("second page: 9-sector read's second address taken before the waiting read's page (%0d addresses)",
                    u_drive.address_cycles[reader].size()));
    check(u_drive.aw_current != null && u_drive.aw_current.cmd.cid == reader,
          "second page: 9-sector read's second address not waiting when the freed page went to the other read");

    // wait for the second address, which follows once the link has sent the first chunk
    start = $realtime;
    while (u_drive.address_cycles[reader].size() < 2 && $realtime - start < progress_limit)
      @(posedge clk_core);
    check(u_drive.address_cycles[reader].size() >= 2, "second page: 9-sector read's second address never taken");

    // check that the first chunk had left its page when the second address was taken
    check(watch_taken, "second page: second address's handshake not seen on the AXI port");
    note($sformatf("second page: host had received %0d of the first chunk's %0d DWORDs when the second address was taken",
                   watch_dwords, CHUNK_DWORDS));
    check(watch_dwords + TX_PATH_DWORDS >= CHUNK_DWORDS,
          $sformatf("second page: second address taken with %0d of the first chunk's DWORDs received, so %0d were still in the page or behind it, more than the %0d that the transmit path holds",
                    watch_dwords, CHUNK_DWORDS - watch_dwords, TX_PATH_DWORDS));
    check(u_host.arrived_mark_time[reader] >= 0.0 && u_host.arrived_mark_time[reader] <= watch_time,
          $sformatf("second page: second address taken at %0.1f ns, before the host had received %0d DWORDs of the first chunk (%s)",
                    watch_time, CHUNK_DWORDS - TX_PATH_DWORDS, u_host.arrived_mark_time[reader] < 0.0 ? "not yet reached"
                    : $sformatf("reached at %0.1f ns", u_host.arrived_mark_time[reader])));
    watch_tag = -1;
    note($sformatf("second page: second address taken %0d core cycles after the waiting read's SQE",
                   longint'(u_drive.address_cycles[reader][1]) - longint'(u_drive.sqe_cycle_of[waiter])));
    u_drive.release_held();
    wait_until_done(target, "second page: reads and held writes");

    // check that a three-chunk read alone holds at most two pages
    target = u_host.completed + 1;
    steps.issue(alone, 0, steps.pick_lba(17), 17);
    watch_free_pages(alone, lowest, samples);
    note($sformatf("second page: 17-sector read alone, FREE_PAGES at least %0d in %0d samples of its data phase", lowest, samples));
    check(samples > 0, "second page: FREE_PAGES not sampled in the lone read's data phase");
    check(lowest >= NUM_PAGES - 2, $sformatf("second page: FREE_PAGES fell to %0d in the lone read's phase, so it held %0d pages, at most 2 allowed",
                                             lowest, NUM_PAGES - lowest));
    wait_until_done(target, "second page: lone read");
    check(u_drive.address_cycles[alone].size() == 3,
          $sformatf("second page: lone read took %0d addresses, expected 3", u_drive.address_cycles[alone].size()));
  endtask

  // Write a CQE that no command at the drive asked for, and check that the block takes it and does nothing else
  localparam realtime STRAY_SETTLE = 2us;
  task automatic take_stray_cqe(int unsigned cid, logic [14:0] status, string what, inout int unsigned checked);
    int unsigned strays;
    int unsigned sdbs;
    int unsigned sqes;
    int unsigned flushes;
    int unsigned errors;
    realtime start;
    strays = u_drive.stray_cqes;
    sdbs = u_host.sdb_count;
    sqes = u_drive.sqes;
    flushes = irq_seen[IRQ_FLUSH_DONE];
    errors = irq_seen[IRQ_ERROR];
    note($sformatf("%s: CQE with identifier %0d and status %0h in CQ slot %0d", what, cid, status, u_drive.cq_tail));
    u_drive.stray_cqe(cid, status);

    // wait for the CQ head doorbell past it, then long enough for an SDB or an interrupt to follow
    start = $realtime;
    while ((u_drive.stray_cqes == strays || u_drive.cq_head != u_drive.cq_tail) && $realtime - start < progress_limit)
      @(posedge clk_core);
    checked++;
    check(u_drive.stray_cqes > strays && u_drive.cq_head == u_drive.cq_tail,
          $sformatf("%s: CQ head %0d not rung past the CQE (tail %0d)", what, u_drive.cq_head, u_drive.cq_tail));
    #(STRAY_SETTLE);
    checked += 4;
    check(u_host.sdb_count == sdbs, $sformatf("%s: %0d SDBs sent after it", what, u_host.sdb_count - sdbs));
    check(irq_seen[IRQ_FLUSH_DONE] == flushes, $sformatf("%s: FLUSH_DONE raised", what));
    check(irq_seen[IRQ_ERROR] == errors, $sformatf("%s: ERROR raised", what));
    check(u_drive.sqes == sqes, $sformatf("%s: %0d SQEs submitted after it", what, u_drive.sqes - sqes));
  endtask

  // CQEs for a finished tag, for the flush with no flush asked for, and for a tag whose command waits unsubmitted
  // (interface, Completion ring)
  task automatic stray_completions();
    int unsigned checked;
    int unsigned strays;
    int unsigned tag;
    int unsigned reader;
    int unsigned target;
    int unsigned sqes;
    int unsigned flushes;
    logic [31:0] status_before;
    logic [31:0] status_after;
    realtime start;
    checked = 0;
    strays = u_drive.stray_cqes;

    // repeat a finished write's CQE, then reuse its tag
    tag = steps.pick_free_tag();
    note($sformatf("stray CQEs: one-sector write on tag %0d, then its CQE again", tag));
    target = u_host.completed + 1;
    steps.issue(tag, 1, steps.pick_lba(1), 1);
    wait_until_done(target, "stray CQEs: write");
    wait_drive_idle("stray CQEs: write's CQE taken");
    take_stray_cqe(tag, 0, $sformatf("stray CQEs: tag %0d after its write ended", tag), checked);
    target = u_host.completed + 1;
    steps.issue(tag, 0, steps.pick_lba(1), 1);
    wait_until_done(target, $sformatf("stray CQEs: read reusing tag %0d", tag));

    // flush identifier with no flush asked for, then a flush that software asks for
    steps.apb_read(REG_FLUSH_STATUS, status_before);
    take_stray_cqe(FLUSH_CID, 15'h0285, "stray CQEs: flush identifier with no flush", checked);
    steps.apb_read(REG_FLUSH_STATUS, status_after);
    checked++;
    check(status_after == status_before, $sformatf("stray CQEs: FLUSH_STATUS %08h after the flush identifier's CQE, was %08h",
                                                 status_after, status_before));
    flushes = u_drive.flushes;
    steps.nonqueued(ATA_FLUSH_CACHE, 0, 0, 0, 0, 8'h50);
    checked++;
    check(u_drive.flushes == flushes + 1 && flush_status_seen == 0,
          $sformatf("stray CQEs: flush after the stray one seen %0d times by the drive, FLUSH_STATUS %0h", u_drive.flushes - flushes,
                    flush_status_seen));

    // Offsets off: a held 96-sector read holds every page, so a write on another tag waits unsubmitted
    steps.set_features(1, 0);
    note("stray CQEs: 96-sector read held at the drive, a write waiting for pages");
    u_drive.hold_new = 1;
    sqes = u_drive.sqes;
    reader = steps.pick_free_tag();
    steps.issue(reader, 0, steps.pick_lba(96), 96);
    steps.wait_for("sqes", sqes + 1, "stray CQEs: held 96-sector read");
    u_drive.hold_new = 0;
    checked++;
    steps.check_free_pages(0, "stray CQEs: 96-sector read held");
    tag = steps.pick_free_tag();
    steps.issue(tag, 1, steps.pick_lba(1), 1);
    start = $realtime;
    while (!(u_host.sactive[tag] && !u_host.awaiting_response) && $realtime - start < progress_limit)
      @(posedge clk_link);

    // Give the block time to submit the write, were a page free
    repeat (100)
      @(posedge clk_core);
    checked++;
    check(u_host.sactive[tag] && u_drive.sqes == sqes + 1,
          $sformatf("stray CQEs: write on tag %0d not waiting (accepted %0b, %0d SQEs)", tag, u_host.sactive[tag], u_drive.sqes - sqes));
    take_stray_cqe(tag, 0, $sformatf("stray CQEs: tag %0d waiting for pages", tag), checked);

    // End both with COMRESET rather than send 48 KB, then run a write and a read on the tag
    u_drive.abort_window = 1;
    u_drive.release_held();
    steps.link_reset(47.0, "stray CQEs: held read and waiting write", 0);
    u_drive.abort_window = 0;
    check_quiet("stray CQEs: after the link reset");
    target = u_host.completed + 1;
    steps.issue(tag, 1, steps.pick_lba(1), 1);
    wait_until_done(target, $sformatf("stray CQEs: write on tag %0d after the link reset", tag));
    target = u_host.completed + 1;
    steps.issue(tag, 0, steps.pick_lba(1), 1);
    wait_until_done(target, $sformatf("stray CQEs: read on tag %0d after the link reset", tag));

    note($sformatf("stray CQEs: %0d taken, %0d checks", u_drive.stray_cqes - strays, checked));
    check(u_drive.stray_cqes - strays == 3, $sformatf("stray CQEs: %0d of 3 taken", u_drive.stray_cqes - strays));
  endtask

  task automatic test_reset_core();
    time_limit = 10ms;
    u_drive.interleave = 1;
    u_drive.burst_sizes = '{512, 2048, 4096};
    steps.bring_up(1, 1);
    for (int i = 0; i < 3; i++) begin
      steps.traffic_then_wait(6, 3, 15);
      steps.core_reset(47.0 + $urandom_range(0, 40), $sformatf("core reset %0d", i));
      check_quiet($sformatf("core reset %0d", i));
      traffic(3, 32, 1, SHORT_SECTORS, "tags reused after the core reset");
    end
    check_quiet("core resets");
  endtask

  task automatic test_reset_link();
    int unsigned sqes;
    int unsigned drains;
    int unsigned slverrs;
    int unsigned completions;
    int unsigned sdbs;
    int unsigned held_cycles;
    int unsigned refusals;
    int unsigned signatures;
    int unsigned tag_a;
    int unsigned tag_b;
    host_cmd_t c;
    time_limit = 10ms;
    u_host.answer_delay_max = 3;
    steps.bring_up(1, 1);
    for (int i = 0; i < 2; i++) begin
      steps.traffic_then_wait(6, 3, 15);
      steps.link_reset(47.0 + $urandom_range(0, 30), $sformatf("link reset %0d", i));
      check_quiet($sformatf("link reset %0d", i));
      u_drive.abort_window = 0;
      traffic(3, 32, 1, SHORT_SECTORS, "tags reused after the link reset");
    end
    u_host.answer_delay_max = 0;

    // M2: COMRESET while the drive's read address waits for host data that will not come
    u_host.hold_write_data = 1;
    slverrs = u_drive.slverr_bursts;
    tag_a = steps.pick_free_tag();
    steps.issue(tag_a, 1, steps.pick_lba(16), 16);
    held_cycles = 0;
    while (held_cycles < 64 && $realtime < time_limit) begin
      @(posedge clk_core);
      held_cycles = (u_drive.reading(tag_a) && u_host.phase_open) ? held_cycles + 1 : 0;
    end
    check(held_cycles >= 64, "held read address: the drive never issued its read");
    u_host.hold_write_data = 0;
    steps.link_reset(47.0, "link reset with a read address held");
    check(u_drive.slverr_bursts > slverrs, "held read address: no SLVERR after the link reset");
    check_quiet("held read address");
    u_drive.abort_window = 0;

    // M3: COMRESET right after a write's CQE, while an SDB waits for its status
    tag_a = steps.pick_free_tag();
    steps.issue(tag_a, 1, steps.pick_lba(1), 1);
    tag_b = steps.pick_free_tag();
    u_drive.hold_cqe[tag_b] = 1;
    steps.issue(tag_b, 1, steps.pick_lba(1), 1);
    u_host.answer_delay_fixed = 40;
    sdbs = u_host.sdb_count;
    steps.wait_for("sdbs", sdbs + 1, "SDB before the pending completion");
    while (!u_drive.cqe_waiting(tag_b))
      @(posedge clk_core);
    completions = u_drive.completions;
    u_drive.release_cqe(tag_b);
    while (u_drive.completions == completions)
      @(posedge clk_core);
    u_host.answer_delay_fixed = 0;
    steps.link_reset(47.0, "link reset after a completion");
    check_quiet("link reset after a completion");
    u_drive.abort_window = 0;
    traffic(2, 32, 1, SHORT_SECTORS, "tags reused after the completion reset");

    // a queued command for a tag that still drains is refused with cause 5
    u_drive.hold_new = 1;
    sqes = u_drive.sqes;
    steps.issue(9, 0, steps.pick_lba(16), 16);
    steps.wait_for("sqes", sqes + 1, "held command before the link reset");
    u_drive.hold_new = 0;
    errors_expected++;
    c.tag = 9;
    c.write = 0;
    c.lba = steps.pick_lba(8);
    c.sectors = 8;
    c.fua = 0;
    c.prio = 0;
    c.version = 0;
    note("link reset with tag 9 held at the drive");
    u_drive.abort_window = 1;
    signature_owed++;
    drains = irq_seen[IRQ_DRAIN_DONE];
    refusals = u_host.refused_count;
    signatures = u_host.signatures;
    u_host.drop_state(1);
    steps.fall(0, 1, 0);
    u_host.first_queued_after_reset(c, 1);
    #47;
    rst_link_n = 1;
    steps.wait_for("refused", refusals + 1, "refused command for a draining tag");
    u_drive.release_held();
    steps.wait_signature(signatures, "signature after the drain");
    for (int i = 0; i < 400 && irq_seen[IRQ_DRAIN_DONE] == drains; i++)
      @(posedge clk_apb);
    check(irq_seen[IRQ_DRAIN_DONE] > drains, $sformatf("no DRAIN_DONE interrupt after the drain (%0d seen, %0d before the reset)",
                                                      irq_seen[IRQ_DRAIN_DONE], drains));
    steps.recover(9, CAUSE_BUSY_TAG, 0, "command for a draining tag");
    traffic(3, 32, 1, SHORT_SECTORS, "tags reused after the refusal");
    check_quiet("link resets");
  endtask

  // Lend the last free page and reset the APB domain while the link uses it, either sending it in a mailbox Data
  // FIS or filling it from a host Data FIS. A one-chunk read on the given tag waits for a page meanwhile and takes
  // the lent one when it comes back. The host compares each DWORD of the read with the drive's media.
  task automatic apb_reset_beside_lent_page(bit receive, int unsigned tag);
    string what;
    int unsigned sqes;
    int unsigned target;
    int unsigned frames;
    logic [31:0] value;
    realtime start;
    what = receive ? "APB reset during a host Data FIS into the lent page" : "APB reset during a mailbox Data FIS";
    note($sformatf("%s, with every other page held by a read", what));
    steps.lend_page();
    if (receive)
      arm_rx_data(what);
    steps.check_free_pages(0, $sformatf("%s: reads held and a page lent", what));

    // queue the one-chunk read, which must wait for a page
    sqes = u_drive.sqes;
    target = u_host.completed + 1;
    steps.issue(tag, 0, steps.pick_lba(8), 8);
    start = $realtime;
    while ((u_host.requests.size() > 0 || u_host.awaiting_response) && $realtime - start < progress_limit)
      @(posedge clk_link);
    repeat (20)
      @(posedge clk_apb);
    check(u_drive.sqes == sqes, $sformatf("%s: tag %0d read submitted with no page free", what, tag));

    // start the link's use of the page, and reset the APB domain 1 us into it
    frames = u_host.captured_frames;
    if (receive) begin
      host_page_frame(8'hE7, CHUNK_DWORDS);
      wait_host_frame_start(what);
    end else
      start_page_send();
    #1us;
    if (receive)
      check(u_host.sending_payload() >= 0, $sformatf("%s: the host's Data FIS ended within 1 us", what));
    else begin
      steps.apb_read(REG_MBX_TX_CTRL, value);
      check(value[31], $sformatf("%s: GO clear 1 us into the mailbox Data FIS", what));
    end
    steps.apb_reset(80.0, what);
    steps.restore_software();

    // let the link finish with the page, then the read
    start = $realtime;
    while ((receive ? u_host.sending_payload() >= 0 : u_host.captured_frames == frames) && $realtime - start < progress_limit)
      @(posedge clk_link);
    u_host.capture_data = 0;
    check(receive || u_host.captured_frames == frames + 1, $sformatf("%s: the mailbox Data FIS did not end", what));
    note($sformatf("%s: Data FIS done, waiting for the tag %0d read", what, tag));
    wait_until_done(target, what);
    check(u_host.arrived_dwords[tag] == CHUNK_DWORDS, $sformatf("%s: %0d of the tag %0d read's %0d DWORDs reached the host", what,
                                                                u_host.arrived_dwords[tag], tag, CHUNK_DWORDS));
    note($sformatf("%s: tag %0d read's %0d DWORDs compared at the host", what, tag, u_host.arrived_dwords[tag]));
  endtask

  // Lend the last free page and write LEND = 0 while the link uses it, either sending it in a mailbox Data FIS or
  // filling it from a host Data FIS. The page must stay lent, and the one-chunk read waiting on the given tag must
  // stay unsubmitted, until the link has stopped using the page. A page access after LEND = 0 gets PSLVERR.
  task automatic lend_clear_beside_lent_page(bit receive, int unsigned tag, int unsigned pass, inout int unsigned checked);
    string what;
    int unsigned sqes;
    int unsigned target;
    int unsigned frames;
    int unsigned submitted;
    int unsigned wrong;
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] control;
    bit in_use;
    bit slverr;
    bit lost;
    realtime start;
    what = receive ? "LEND 0 during a host Data FIS into the lent page" : "LEND 0 during a mailbox Data FIS";
    note($sformatf("%s, with every other page held by a read", what));
    steps.lend_page();
    arm_rx_data(what);

    // fill the page from the host for the mailbox Data FIS to carry
    if (!receive) begin
      host_page_frame(pass, CHUNK_DWORDS);
      u_apb.poll(REG_MBX_PAGE_CTRL, 32'h2, 32'h0, 1000, $sformatf("%s: page filled, RX_DATA clear", what));
    end
    checked++;
    steps.check_free_pages(0, $sformatf("%s: reads held and a page lent", what));

    // queue the one-chunk read, which must wait for a page
    sqes = u_drive.sqes;
    target = u_host.completed + 1;
    steps.issue(tag, 0, steps.pick_lba(8), 8);
    start = $realtime;
    while ((u_host.requests.size() > 0 || u_host.awaiting_response) && $realtime - start < progress_limit)
      @(posedge clk_link);
    repeat (20)
      @(posedge clk_apb);
    checked++;
    check(u_drive.sqes == sqes, $sformatf("%s: tag %0d read submitted with no page free", what, tag));

    // start the link's use of the page, and write LEND = 0 1 us into it
    frames = u_host.captured_frames;
    if (receive) begin
      host_page_frame(pass, CHUNK_DWORDS);
      wait_host_frame_start(what);
    end else
      start_page_send();
    #1us;
    steps.apb_write(REG_MBX_PAGE_CTRL, 32'h0);

    // Write a DWORD that the transmitter has yet to send, so that a write let through shows in the mailbox Data FIS
    steps.apb_write(REG_MBX_PAGE_ADDR, 32'd900);
    u_apb.transfer(1, REG_MBX_PAGE_DATA, ~page_value(pass, 900), value, slverr, lost);
    checked++;
    check(slverr && !lost, $sformatf("%s: MBX_PAGE_DATA write served after LEND = 0", what));
    u_apb.transfer(0, REG_MBX_PAGE_DATA, 32'h0, value, slverr, lost);
    checked++;
    check(slverr && !lost, $sformatf("%s: MBX_PAGE_DATA read served after LEND = 0 (%08h)", what, value));

    // see the page still lent and the read still waiting, then that the link was using the page all along
    submitted = u_drive.sqes - sqes;
    steps.apb_read(REG_STATUS, status);
    if (receive)
      in_use = u_host.sending_payload() >= 0;
    else begin
      steps.apb_read(REG_MBX_TX_CTRL, control);
      in_use = control[31];
    end
    checked++;
    check(in_use, $sformatf("%s: %s before the page checks ended", what, receive ? "the host's Data FIS ended" : "GO cleared"));
    checked++;
    check(status[ST_PAGE_LENT] && submitted == 0,
          $sformatf("%s: page returned while the link uses it (PAGE_LENT %0b, tag %0d read submitted %0d times)", what,
                    status[ST_PAGE_LENT], tag, submitted));

    // let the link finish with the page
    start = $realtime;
    while ((receive ? u_host.sending_payload() >= 0 : u_host.captured_frames == frames) && $realtime - start < progress_limit)
      @(posedge clk_link);
    u_host.capture_data = 0;
    if (!receive) begin
      checked++;
      check(u_host.captured_frames == frames + 1 && u_host.captured.size() == CHUNK_DWORDS,
            $sformatf("%s: host got %0d mailbox Data FISes, the last of %0d DWORDs", what, u_host.captured_frames - frames,
                      u_host.captured.size()));
      wrong = 0;
      foreach (u_host.captured[i])
        if (check_failed(u_host.captured[i] === page_value(pass, i))) begin
          wrong++;
          if (wrong <= REPORT_LIMIT)
            fail($sformatf("%s: DWORD %0d sent as %08h, page held %08h", what, i, u_host.captured[i], page_value(pass, i)));
        end
      checked++;
      check(wrong == 0, $sformatf("%s: %0d of the mailbox Data FIS's DWORDs wrong", what, wrong));
      u_apb.poll(REG_MBX_TX_CTRL, 32'h8000_0000, 32'h0, 200, $sformatf("%s: GO clear", what));
    end

    // the read takes the returned page, and its page is free once it ends
    note($sformatf("%s: link done with the page, waiting for the tag %0d read", what, tag));
    wait_until_done(target, what);
    checked++;
    check(u_host.arrived_dwords[tag] == CHUNK_DWORDS, $sformatf("%s: %0d of the tag %0d read's %0d DWORDs reached the host", what,
                                                                u_host.arrived_dwords[tag], tag, CHUNK_DWORDS));
    repeat (8)
      @(posedge clk_apb);
    steps.apb_read(REG_STATUS, status);
    checked++;
    check(status[12:8] == 1 && !status[ST_PAGE_LENT],
          $sformatf("%s: FREE_PAGES %0d and PAGE_LENT %0b after the read, expected 1 and 0", what, status[12:8],
                    status[ST_PAGE_LENT]));
    note($sformatf("%s: tag %0d read's %0d DWORDs compared at the host", what, tag, u_host.arrived_dwords[tag]));
  endtask

  // An APB reset or LEND = 0 returns the lent page, but only once the link has stopped using it. A one-sector read
  // held at the drive keeps each other page, so that the returned page is the only one free.
  task automatic page_return_during_use();
    int unsigned sqes;
    int unsigned target;
    int unsigned checked;
    note($sformatf("page returns beside the lent page: holding %0d one-sector reads", NUM_PAGES - 1));
    u_drive.hold_new = 1;
    sqes = u_drive.sqes;
    target = u_host.completed + NUM_PAGES - 1;
    for (int unsigned tag = 1; tag < NUM_PAGES; tag++)
      steps.issue(tag, 0, steps.pick_lba(1), 1);
    steps.wait_for("sqes", sqes + NUM_PAGES - 1, "reads held before the APB resets");
    u_drive.hold_new = 0;
    apb_reset_beside_lent_page(0, 0);
    apb_reset_beside_lent_page(1, NUM_PAGES);
    checked = 0;
    lend_clear_beside_lent_page(0, NUM_PAGES + 1, 8'hB4, checked);
    lend_clear_beside_lent_page(1, NUM_PAGES + 2, 8'hB5, checked);
    note($sformatf("LEND 0 beside the lent page: %0d checks", checked));
    check(checked > 0, "LEND 0 beside the lent page: nothing checked");
    u_drive.release_held();
    wait_until_done(target, "held reads after the page returns");
    steps.check_free_pages(NUM_PAGES, "pages free after the page returns beside the link");
  endtask

  task automatic test_reset_apb();
    int unsigned target;
    logic [31:0] status;
    time_limit = 10ms;
    u_drive.r_stall_percent = 5;
    u_drive.b_stall_percent = 5;
    u_host.rx_gap_percent = 10;
    u_host.tx_hold_percent = 10;
    u_host.answer_delay_max = 2;
    steps.bring_up(1, 1);

    // Reset after an odd and then an even number of commits: bring-up commits three times (the configuration and
    // two SET FEATURES), the restore once, and the second pass twice more.
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 2 * i; j++) begin
        steps.apb_write(REG_COMMIT, 32'h1);
        steps.wait_commit();
      end
      target = u_host.completed + 6;
      steps.background(6, 1, SHORT_SECTORS);
      #($urandom_range(1000, 4000) * 1ns);
      steps.apb_reset(70.0 + $urandom_range(0, 50), $sformatf("APB reset after %0d commits", 3 + 3 * i));
      wait_until_done(target, "traffic across the APB reset");
      steps.restore_software();
      traffic(2, 32, 1, SHORT_SECTORS, "traffic after the APB reset");
    end

    // APB resets and LEND = 0 while the link uses the lent page
    page_return_during_use();

    // each request to the core as the first access after an APB reset
    first_requests_after_apb_reset();

    // a lent page goes back when the APB domain resets
    steps.lend_page();
    steps.check_free_pages(NUM_PAGES - 1, "page lent");
    steps.apb_reset(70.0, "APB reset with a page lent");
    steps.check_free_pages(NUM_PAGES, "page returned by the APB reset");

    // A COMMIT write with bit 0 clear commits nothing, so a core reset after it leaves the core unconfigured.
    steps.apb_write(REG_COMMIT, 32'h0);
    steps.assert_resets(1, 0, 0, 47.0);
    repeat (100)
      @(posedge clk_apb);
    steps.apb_read(REG_STATUS, status);
    check(!status[0], "core reset after a COMMIT write of 0: CORE_READY set with no commit since the APB reset");
    steps.apb_read(REG_COMMIT, status);
    check(!status[0], "core reset after a COMMIT write of 0: COMMIT reads busy with no commit since the APB reset");
    steps.restore_software();
    steps.wait_commit();
    traffic(3, 32, 1, SHORT_SECTORS, "traffic after the last APB reset");
    check_quiet("APB resets");
  endtask

  // ---------------------------------------------------------------------------
  // Core reset beside an APB request on its way to the core

  localparam int REQUEST_GO = 0;
  localparam int REQUEST_FLUSH = 1;
  localparam int REQUEST_COMMIT = 2;
  localparam int REQUEST_PAGE_READ = 3;
  localparam int REQUEST_PAGE_WRITE = 4;
  localparam logic [31:0] PIO_SETUP_WORDS[5] = '{32'hA8A3_965F, 32'h0000_0001, 32'h0000_0000, 32'h5000_0000, 32'h0000_0200};

  // first core edge with a doorbell offered from doorbell_watch on, and last PREADY rise
  realtime doorbell_watch = 0;
  realtime doorbell_first = -1.0;
  realtime pready_time = -1.0;
  always @(posedge clk_core)
    if (db_valid && $realtime >= doorbell_watch && doorbell_first < doorbell_watch)
      doorbell_first = $realtime;
  always @(posedge apb_pready)
    pready_time = $realtime;

  // outcome of a page access that may get PSLVERR
  bit page_access_ended = 0;
  bit page_access_slverr = 0;
  bit page_access_lost = 0;
  realtime page_access_time = 0;

  function automatic string request_name(int request);
    case (request)
      REQUEST_GO: return "mailbox GO";
      REQUEST_FLUSH: return "FLUSH";
      REQUEST_COMMIT: return "COMMIT";
      REQUEST_PAGE_READ: return "MBX_PAGE_DATA read";
      default: return "MBX_PAGE_DATA write";
    endcase
  endfunction

  task automatic page_access(bit write);
    logic [31:0] data;
    page_access_ended = 0;
    u_apb.transfer(write, REG_MBX_PAGE_DATA, 32'h5A5A_0F0F, data, page_access_slverr, page_access_lost);
    page_access_ended = 1;
    page_access_time = $realtime;
  endtask

  // Check the block after a core reset beside a request. A mailbox FIS sent whole before the reset is known by its
  // first DWORD.
  task automatic check_after_request_reset(string what, int unsigned kept, int unsigned sqes, bit flushed_before,
                                           realtime rise_time, logic [31:0] first_word);
    bit sent_before;
    logic [31:0] allowed;
    logic [31:0] pending;
    logic [31:0] value;
    wait_drive_idle(what);
    repeat (10)
      @(posedge clk_apb);

    // GO and FLUSH_BUSY clear, and no event but one for a request carried out before the reset
    steps.apb_read(REG_MBX_TX_CTRL, value);
    check(!value[31], $sformatf("%s: GO reads 1 after the reset (MBX_TX_CTRL %08h)", what, value));
    steps.apb_read(REG_STATUS, value);
    check(!value[ST_MBX_TX_BUSY] && !value[ST_FLUSH_BUSY], $sformatf("%s: STATUS %08h after the reset, busy", what, value));
    steps.apb_read(REG_IRQ_STATUS, pending);

    // no mailbox FIS after the reset
    sent_before = 0;
    for (int unsigned i = kept; i < u_host.kept_first.size(); i++) begin
      if (u_host.kept_end[i] < core_reset_fall && u_host.kept_first[i] == first_word)
        sent_before = 1;
      else if (u_host.kept_end[i] >= rise_time)
        fail($sformatf("%s: FIS %08h reached the host %0t after rst_core_n rose", what, u_host.kept_first[i],
                       u_host.kept_end[i] - rise_time));
      else
        note($sformatf("%s: FIS %08h ended while rst_core_n was low", what, u_host.kept_first[i]));
    end
    u_host.keep_frames = 0;
    if (sent_before)
      note($sformatf("%s: the mailbox FIS went out whole before the reset", what));
    allowed = 0;
    allowed[IRQ_MBX_TX_DONE] = sent_before;
    allowed[IRQ_FLUSH_DONE] = flushed_before;
    check((pending & ~allowed) == 0, $sformatf("%s: IRQ_STATUS %08h after the reset", what, pending));

    // no doorbell or SQE after the reset
    check(doorbell_first < rise_time, $sformatf("%s: doorbell offered %0t after rst_core_n rose", what, doorbell_first - rise_time));
    check(u_drive.sqes == sqes, $sformatf("%s: the drive read %0d SQEs after the reset", what, u_drive.sqes - sqes));
  endtask

  // Start an APB request with the bus idle and assert the core reset for its minimum length, offset ns after the
  // first edge of the access phase. A GO or FLUSH written then took effect at that edge, so it must be carried out
  // whole before the reset or dropped by it (interface, APB registers and Resets).
  task automatic request_then_core_reset(int request, real offset);
    string what;
    string outcome;
    bases_t next;
    realtime edge_time;
    realtime rise_time;
    int unsigned kept;
    int unsigned sqes;
    int unsigned flushes;
    bit page;
    bit flushed_before;
    page = request == REQUEST_PAGE_READ || request == REQUEST_PAGE_WRITE;
    what = $sformatf("core reset %0.1f ns into a %s", offset, request_name(request));
    note(what);
    software_on = 0;
    while (u_apb.busy)
      @(posedge clk_apb);

    // set up the request
    if (request == REQUEST_COMMIT) begin
      next = (bases_now.prp == BASES_A.prp) ? BASES_B : BASES_A;
      steps.write_bases(next);
    end
    if (page)
      steps.lend_page();
    steps.apb_write(REG_IRQ_STATUS, 32'h7F);
    u_host.keep_frames = 1;
    kept = u_host.kept_first.size();
    flushes = u_drive.flushes;

    // post it and find the first edge of its access phase
    case (request)
      REQUEST_GO: u_apb.write_posted(REG_MBX_TX_CTRL, 32'h8000_0005);
      REQUEST_FLUSH: u_apb.write_posted(REG_FLUSH, 32'h1);
      REQUEST_COMMIT: u_apb.write_posted(REG_COMMIT, 32'h1);
      default:
        fork
          page_access(request == REQUEST_PAGE_WRITE);
        join_none
    endcase
    @(posedge apb_penable);
    @(posedge clk_apb);
    edge_time = $realtime;

    // reset the core
    #(offset);
    sqes = u_drive.sqes;
    flushed_before = u_drive.flushes != flushes;
    steps.assert_resets(1, 0, 0, 47.0);
    rise_time = $realtime;
    doorbell_watch = rise_time;

    // A write that waits for no earlier operation has one wait state, so it took effect at the edge the sweep counts from.
    if (!page)
      check(pready_time == edge_time, $sformatf("%s: PREADY rose at %0t, not at the first edge of the access phase (%0t)", what,
                                                pready_time, edge_time));

    // The page access must end, with PSLVERR or served, even though the core was reset while it waited.
    if (page) begin
      while (!page_access_ended)
        @(posedge clk_apb);
      check(!page_access_lost, $sformatf("%s: the access was lost", what));
    end

    // wait for the configuration and for the drive to settle
    steps.wait_commit();
    if (request == REQUEST_COMMIT) begin
      bases_now = next;
      model.set_config(next.sq, next.cq, next.prp, next.data, ctrl_now[1], ctrl_now[2]);
    end
    check_after_request_reset(what, kept, sqes, flushed_before, rise_time, PIO_SETUP_WORDS[0]);

    // return the page, and read the bases a commit sent again
    if (page) begin
      outcome = page_access_slverr ? "with PSLVERR" : "served";
      if (page_access_time < core_reset_fall)
        note($sformatf("%s: the access ended %s before rst_core_n fell", what, outcome));
      else
        note($sformatf("%s: the access ended %s %0t after rst_core_n fell", what, outcome, page_access_time - core_reset_fall));
      steps.apb_write(REG_MBX_PAGE_CTRL, 32'h0);
    end
    if (request == REQUEST_COMMIT) begin
      steps.check_bases(what);
      steps.wait_commit();
    end
  endtask

  // Sweep the core reset over about five APB cycles after GO and FLUSH take effect, in 1.7 ns steps, which meet every
  // phase of the core clock too. Page accesses take every fifth step and commits every tenth.
  task automatic request_core_reset_sweep();
    real offset;
    software_on = 0;
    while (u_apb.busy)
      @(posedge clk_apb);
    for (int i = 0; i < 5; i++)
      u_apb.write_posted(REG_MBX_TX_FIS0 + 12'(4 * i), PIO_SETUP_WORDS[i]);
    for (int k = 0; k < 32; k++) begin
      offset = 0.3 + 1.7 * k;
      request_then_core_reset(REQUEST_GO, offset);
      request_then_core_reset(REQUEST_FLUSH, offset);
      if (k % 5 == 0)
        request_then_core_reset((k % 10 == 0) ? REQUEST_PAGE_READ : REQUEST_PAGE_WRITE, offset);
      if (k % 10 == 0)
        request_then_core_reset(REQUEST_COMMIT, offset);
    end
    note("core resets beside APB requests: done");
    steps.restore_software();
    steps.check_free_pages(NUM_PAGES, "lent pages returned after the core resets");
  endtask

  // ---------------------------------------------------------------------------
  // Request to the core as the first access after an APB reset

  bit first_access_ended = 0;
  bit first_access_slverr = 0;
  bit first_access_lost = 0;

  task automatic first_access(bit write, logic [11:0] address, logic [31:0] data);
    logic [31:0] value;
    u_apb.transfer(write, address, data, value, first_access_slverr, first_access_lost);
    first_access_ended = 1;
  endtask

  // Reset the APB domain for its minimum length, ending phase ns after an APB edge, and post one access as the reset
  // ends. The master then drives its setup phase in the first cycle after the reset.
  task automatic apb_reset_then_access(bit write, logic [11:0] address, logic [31:0] data, real phase, bit slverr,
                                       string what);
    string outcome;
    software_on = 0;
    while (u_apb.busy)
      @(posedge clk_apb);
    @(posedge clk_apb);
    #(phase);
    steps.fall(0, 0, 1);
    #70;
    rst_apb_n = 1;
    first_access_ended = 0;
    fork
      first_access(write, address, data);
    join_none
    @(posedge clk_apb);
    #1;
    check(apb_psel && !apb_penable && apb_paddr == address,
          $sformatf("%s: no setup phase in the first cycle after the APB reset", what));
    while (!first_access_ended)
      @(posedge clk_apb);
    if (first_access_lost)
      outcome = "was lost";
    else if (first_access_slverr)
      outcome = "ended with PSLVERR";
    else
      outcome = "was served";
    check(!first_access_lost && first_access_slverr == slverr, $sformatf("%s: the access %s", what, outcome));
  endtask

  // Offer each request to the core as the first access after an APB reset, with the block idle. An APB reset alone
  // drops no request, so each must be carried out.
  task automatic first_requests_after_apb_reset();
    string what;
    logic [31:0] fis[5];
    logic [31:0] words[$];
    logic [31:0] seen[$];
    logic [31:0] value;
    int unsigned flushes;
    int unsigned sqes;
    int unsigned kept;
    bit lent;
    realtime start;
    wait_drive_idle("first requests after APB resets");

    // FLUSH
    what = "FLUSH first after an APB reset";
    note(what);
    flushes = u_drive.flushes;
    sqes = u_drive.sqes;
    apb_reset_then_access(1, REG_FLUSH, 32'h1, 3.0, 0, what);
    start = $realtime;
    while (u_drive.flushes == flushes && $realtime - start < 20us)
      @(posedge clk_apb);
    check(u_drive.sqes == sqes + 1 && u_drive.flushes == flushes + 1,
          $sformatf("%s: the drive read %0d SQEs and completed %0d flushes in %0t, expected one each", what,
                    u_drive.sqes - sqes, u_drive.flushes - flushes, $realtime - start));
    u_apb.poll(REG_STATUS, 32'h1 << ST_FLUSH_BUSY, 32'h0, 20, $sformatf("%s: FLUSH_BUSY clear", what));
    steps.apb_read(REG_IRQ_STATUS, value);
    check(value[IRQ_FLUSH_DONE], $sformatf("%s: no FLUSH_DONE (IRQ_STATUS %08h)", what, value));
    steps.restore_software();

    // mailbox release beside a waiting IDENTIFY
    what = "mailbox release first after an APB reset";
    note(what);
    software_on = 0;
    while (u_apb.busy)
      @(posedge clk_apb);
    command_fis(fis, ATA_IDENTIFY, 0, 0, 0, 8'h40);
    words.delete();
    foreach (fis[i])
      words.push_back(fis[i]);
    u_host.queue_frame(words);
    u_apb.poll(REG_MBX_RX_CTRL, 32'h1, 32'h1, 100, $sformatf("%s: IDENTIFY in the mailbox", what));
    apb_reset_then_access(1, REG_MBX_RX_CTRL, 32'h1, 3.0, 0, what);
    u_apb.read_expect(REG_MBX_RX_CTRL, 32'h0);
    command_fis(fis, ATA_READ_LOG_EXT, 0, 64'h10, 16'h1, 8'h40);
    words.delete();
    foreach (fis[i])
      words.push_back(fis[i]);
    u_host.queue_frame(words);
    u_apb.poll(REG_MBX_RX_CTRL, 32'h1, 32'h1, 50, $sformatf("%s: READ LOG EXT in the mailbox", what));
    seen.delete();
    for (int i = 0; i < 5; i++) begin
      steps.apb_read(REG_MBX_RX_FIS0 + 12'(4 * i), value);
      seen.push_back(value);
    end
    check(seen == words, $sformatf("%s: MBX_RX_FIS0 to 4 read %p, expected READ LOG EXT %p", what, seen, words));
    steps.apb_write(REG_MBX_RX_CTRL, 32'h1);
    steps.restore_software();

    // COMMIT of the reset values
    what = "COMMIT first after an APB reset";
    note(what);
    apb_reset_then_access(1, REG_COMMIT, 32'h1, 3.0, 0, what);
    u_apb.poll(REG_COMMIT, 32'h1, 32'h0, 20, $sformatf("%s: COMMIT clear", what));
    steps.restore_software();

    // GO with the reset values, which send one DWORD of zero
    what = "GO first after an APB reset";
    note(what);
    kept = u_host.kept_first.size();
    u_host.keep_frames = 1;
    apb_reset_then_access(1, REG_MBX_TX_CTRL, 32'h8000_0001, 3.0, 0, what);
    u_apb.poll(REG_MBX_TX_CTRL, 32'h8000_0000, 32'h0, 50, $sformatf("%s: GO clear", what));
    check(u_host.kept_first.size() == kept + 1 && u_host.kept_first[u_host.kept_first.size() - 1] == 32'h0,
          $sformatf("%s: %0d mailbox FISes reached the host, expected one DWORD of zero", what, u_host.kept_first.size() - kept));
    steps.apb_read(REG_IRQ_STATUS, value);
    check(value[IRQ_MBX_TX_DONE], $sformatf("%s: no MBX_TX_DONE (IRQ_STATUS %08h)", what, value));
    u_host.keep_frames = 0;
    steps.restore_software();

    // LEND and page accesses
    what = "LEND first after an APB reset";
    note(what);
    apb_reset_then_access(1, REG_MBX_PAGE_CTRL, 32'h1, 3.0, 0, what);
    u_apb.poll(REG_STATUS, 32'h1 << ST_PAGE_LENT, 32'h1 << ST_PAGE_LENT, 50, $sformatf("%s: PAGE_LENT", what));
    steps.apb_read(REG_IRQ_STATUS, value);
    check(value[IRQ_PAGE_LENT], $sformatf("%s: no PAGE_LENT interrupt (IRQ_STATUS %08h)", what, value));
    steps.apb_read(REG_STATUS, value);
    lent = value[ST_PAGE_LENT];
    if (lent) begin
      words.delete();
      for (int i = 0; i < 4; i++)
        words.push_back(page_value(8'hC1, i));
      steps.page_write(0, words);
      steps.page_read(0, 4, seen);
      check(seen == words, $sformatf("%s: the lent page read back %p, written %p", what, seen, words));
    end
    steps.apb_write(REG_MBX_PAGE_CTRL, 32'h0);
    steps.restore_software();
    steps.check_free_pages(NUM_PAGES, $sformatf("%s: page returned", what));

    // An APB reset sets LEND to 0, so a page access then gets PSLVERR and changes nothing.
    what = "MBX_PAGE_DATA first after an APB reset";
    note(what);
    steps.lend_page();
    apb_reset_then_access(1, REG_MBX_PAGE_DATA, 32'h5A5A_0F0F, 3.0, 1, what);
    u_apb.read_expect(REG_MBX_PAGE_ADDR, 32'h0);
    steps.restore_software();
    steps.check_free_pages(NUM_PAGES, $sformatf("%s: page returned", what));
  endtask

  // A core reset that overlaps an APB reset, or falls in the first APB cycles after it, can clear the core's
  // synchronizer of the first request after the APB reset, which must then be carried out whole before the core reset
  // or dropped. The core reset starts offset ns from the end of the APB reset and lasts its minimum, or longer so that
  // it is still asserted 30 ns after that end, past the edge at which the request takes effect.
  task automatic first_request_then_core_reset(int request, real offset, real phase);
    string what;
    realtime rise_time;
    real length;
    int unsigned kept;
    int unsigned sqes;
    int unsigned flushes;
    bit flushed_before;
    what = $sformatf("core reset %0.1f ns from the end of an APB reset, %s first", offset, request_name(request));
    note(what);
    software_on = 0;
    while (u_apb.busy)
      @(posedge clk_apb);
    u_host.keep_frames = 1;
    kept = u_host.kept_first.size();
    flushes = u_drive.flushes;
    sqes = u_drive.sqes;
    flushed_before = 0;
    rise_time = 0;
    length = (offset < -17.0) ? 30.0 - offset : 47.0;
    fork
      begin
        if (request == REQUEST_GO)
          apb_reset_then_access(1, REG_MBX_TX_CTRL, 32'h8000_0001, phase, 0, what);
        else
          apb_reset_then_access(1, REG_FLUSH, 32'h1, phase, 0, what);
      end
      begin
        wait (!rst_apb_n);
        #(70.0 + offset);
        sqes = u_drive.sqes;
        flushed_before = u_drive.flushes != flushes;
        steps.assert_resets(1, 0, 0, length);
        rise_time = $realtime;
        doorbell_watch = rise_time;
      end
    join

    // The APB reset cleared the commit that the APB side would send again, so commit before the checks, which lets a
    // flush carried out late reach the drive.
    steps.configure(bases_now, ctrl_now);
    check_after_request_reset(what, kept, sqes, flushed_before, rise_time, 32'h0);
  endtask

  // Sweep the core reset from 40 ns before to 39 ns after the end of the APB reset in 3.3 ns steps, with the APB
  // reset ending at two phases of its clock
  task automatic first_request_core_reset_sweep();
    real offset;
    for (int k = 0; k < 25; k++) begin
      offset = -40.0 + 3.3 * k;
      first_request_then_core_reset(REQUEST_GO, offset, (k % 2 == 0) ? 3.0 : 8.0);
      first_request_then_core_reset(REQUEST_FLUSH, offset, (k % 2 == 0) ? 8.0 : 3.0);
    end
    note("core resets beside the first request after an APB reset: done");
    steps.restore_software();
  endtask

  task automatic test_reset_sweep();
    bases_t next;
    int unsigned signatures;
    logic [31:0] fis[5];
    int unsigned previous;
    logic [31:0] value;
    realtime start;
    time_limit = 20ms;
    link_spread = 0.005;

    // power-up from a random state with all resets at the APB minimum, then each alone at its minimum
    steps.bring_up(1, 1);
    traffic(2, 32, 1, SHORT_SECTORS, "after power-up");
    steps.traffic_then_wait(4, 2, 5);
    steps.core_reset(47.0, "core reset at its minimum");
    traffic(2, 32, 1, SHORT_SECTORS, "after the minimum core reset");
    steps.traffic_then_wait(4, 2, 5);
    steps.link_reset(47.0, "link reset at its minimum");
    u_drive.abort_window = 0;
    traffic(2, 32, 1, SHORT_SECTORS, "after the minimum link reset");
    steps.apb_reset(70.0, "APB reset at its minimum");
    steps.restore_software();
    traffic(2, 32, 1, SHORT_SECTORS, "after the minimum APB reset");

    // core and link together, then all three together
    steps.traffic_then_wait(4, 2, 5);
    note("core and link resets together at their minimum");
    signature_owed++;
    signature_any = 1;
    u_drive.abort_window = 1;
    u_drive.first_access = 1;
    signatures = u_host.signatures;
    steps.assert_resets(1, 1, 0, 47.0);
    u_apb.poll(REG_STATUS, 32'h1, 32'h1, 400, "CORE_READY after core and link resets");
    steps.wait_signature(signatures, "core and link resets");
    link_resets_served = irq_seen[IRQ_LINK_RESET];
    u_drive.abort_window = 0;
    traffic(2, 32, 1, SHORT_SECTORS, "after core and link resets");
    steps.traffic_then_wait(4, 2, 5);
    note("all three resets together at the APB minimum");
    software_on = 0;
    while (u_apb.busy)
      @(posedge clk_apb);
    signatures = u_host.signatures;
    u_drive.abort_window = 1;
    steps.assert_resets(1, 1, 1, 70.0);
    signature_owed++;
    signature_any = 1;
    steps.restore_software();
    steps.wait_signature(signatures, "all resets together");
    link_resets_served = irq_seen[IRQ_LINK_RESET];
    u_drive.abort_window = 0;
    traffic(2, 32, 1, SHORT_SECTORS, "after all resets together");
    check_quiet("resets at their minimum");

    // APB reset in each APB cycle of a commit: the core takes all of it or none
    for (int k = 0; k < 8; k++) begin
      next = (k % 2 == 0) ? BASES_B : BASES_A;
      steps.write_bases(next);
      software_on = 0;
      while (u_apb.busy)
        @(posedge clk_apb);
      fork
        steps.apb_write(REG_COMMIT, 32'h1);
      join_none
      repeat (k + 1)
        @(posedge clk_apb);
      steps.fall(0, 0, 1);
      #70;
      rst_apb_n = 1;
      #1;
      steps.check_whole_configuration($sformatf("APB reset %0d cycles into a commit", k));
      bases_now = next;
      steps.restore_software();
    end

    // core reset in each core cycle of a commit crossing
    for (int k = 0; k < 24; k += 3) begin
      next = (k % 2 == 0) ? BASES_B : BASES_A;
      steps.write_bases(next);
      steps.apb_write(REG_COMMIT, 32'h1);
      repeat (k)
        @(posedge clk_core);
      steps.assert_resets(1, 0, 0, 47.0);
      steps.wait_commit();
      bases_now = next;
      model.set_config(next.sq, next.cq, next.prp, next.data, ctrl_now[1], ctrl_now[2]);
      steps.check_bases($sformatf("core reset %0d cycles into a commit", k));
      steps.wait_commit();
    end

    // core reset in each phase of a request taking effect
    request_core_reset_sweep();

    // core reset across the end of an APB reset, with GO or FLUSH the first access after it
    first_request_core_reset_sweep();

    // link reset in each link cycle of a command crossing into the core
    for (int k = 0; k < 10; k++) begin
      steps.issue(steps.pick_free_tag(), k % 2 == 0, steps.pick_lba(8), 8);
      while (!(link_rx_valid && link_rx_sof))
        @(posedge clk_link);
      repeat (k)
        @(posedge clk_link);
      steps.link_reset(47.0, $sformatf("link reset %0d cycles into a command", k), 0);
      check_quiet($sformatf("link reset %0d cycles into a command", k));
      u_drive.abort_window = 0;
      one_command(k % 2 != 0, 1, "command after the crossing reset");
    end

    // core reset in each core cycle of a command crossing in and its answer crossing out
    for (int k = 0; k < 48; k += 5) begin
      steps.issue(steps.pick_free_tag(), 0, steps.pick_lba(8), 8);
      while (!(link_rx_valid && link_rx_sof))
        @(posedge clk_link);
      repeat (k)
        @(posedge clk_core);
      steps.core_reset(47.0, $sformatf("core reset %0d core cycles into a command", k));
      check_quiet($sformatf("core reset %0d core cycles into a command", k));
      one_command(1, 1, "command after the crossing reset");
    end

    // APB reset in each APB cycle of a mailbox event crossing
    for (int k = 0; k < 8; k++) begin
      software_on = 0;
      while (u_apb.busy)
        @(posedge clk_apb);
      command_fis(fis, 8'hE5, 0, 0, 0, 8'h40);
      previous = u_host.nonqueued_done;
      u_host.queue_nonqueued(fis, 0, 8'h50, 0);
      while (!(link_rx_valid && link_rx_eof && link_rx_ready))
        @(posedge clk_link);
      repeat (k)
        @(posedge clk_apb);
      steps.fall(0, 0, 1);
      #70;
      rst_apb_n = 1;

      // Poll for the command for 500 ns, many times the few APB cycles that a report already on its way needs
      start = $realtime;
      do
        steps.apb_read(REG_MBX_RX_CTRL, value);
      while (!value[0] && $realtime - start < 500ns);
      if (value[0]) begin
        for (int i = 0; i < 5; i++)
          u_apb.read_expect(REG_MBX_RX_FIS0 + 12'(4 * i), fis[i]);
        steps.apb_write(REG_MBX_RX_CTRL, 32'h1);
        steps.send_d2h(8'h50, 8'h00, 16'h00FF);
        steps.wait_for("answers", previous + 1, "answer after the APB reset");
      end else begin
        note($sformatf("APB reset %0d cycles after a mailbox command: the command was dropped", k));
        steps.apb_write(REG_MBX_RX_CTRL, 32'h1);
        u_host.awaiting_response = 0;
      end
      steps.restore_software();
    end
    traffic(3, 32, 1, SHORT_SECTORS, "after the sweeps");
    check_quiet("reset sweeps");
  endtask

  // Service interrupts
  task automatic service_interrupts();
    foreach (irq_seen[i])
      irq_seen[i] = 0;
    forever begin
      while (!(software_on && apb_irq === 1'b1 && rst_apb_n === 1'b1))
        @(posedge clk_apb);
      steps.isr();
      repeat (2)
        @(posedge clk_apb);
    end
  endtask

  // Run the firmware
  task automatic firmware();
    forever begin
      while (!(software_on && rst_apb_n === 1'b1 && (signature_owed > 0 || mailbox_waiting > mailbox_served)))
        @(posedge clk_apb);
      if (signature_owed > 0) begin
        while (irq_seen[IRQ_LINK_RESET] <= link_resets_served && !signature_any)
          @(posedge clk_apb);
        if (irq_seen[IRQ_LINK_RESET] > link_resets_served)
          link_resets_served++;
        signature_any = 0;
        steps.wait_status_clear(ST_DRAIN, "DRAIN clear before the signature");
        steps.send_d2h(8'h50, 8'h01, 16'h0001, 24'h000001);
        signature_owed--;
      end else begin
        steps.serve_mailbox();
        mailbox_served++;
      end
    end
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model = new;
    model.staging_pages = NUM_PAGES;
    steps = new;
    fork
      service_interrupts();
      firmware();
      steps.watchdog();
    join_none
    note($sformatf("run %s, seed %0d, core period %0.3f ns, %0d staging pages", test_name, seed, core_period, NUM_PAGES));

    // Run each test in a process of its own, which the simulator compiles as a function of its own. Inlined into this
    // process, the tests made one function that took most of the build time.
    case (test_name)
      "workload": fork test_workload(); join
      "features": fork test_features(); join
      "long": fork test_long(); join
      "huge": fork test_huge(); join
      "errors_link": fork test_errors_link(); join
      "errors_drive": fork test_errors_drive(); join
      "mailbox": fork test_mailbox(); join
      "reset_core": fork test_reset_core(); join
      "reset_link": fork test_reset_link(); join
      "reset_apb": fork test_reset_apb(); join
      "reset_sweep": fork test_reset_sweep(); join
      "completions": fork test_completions(); join
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    steps.finish_run();
  end

endmodule
