// AXI slave and ring memories
module snb_axi_slave (
  input  logic                      clk,
  input  logic                      rst_n,

  // AXI write address
  input  logic [3:0]                s_axi_awid,
  input  logic [39:0]               s_axi_awaddr,
  input  logic [7:0]                s_axi_awlen,
  input  logic [2:0]                s_axi_awsize,
  input  logic [1:0]                s_axi_awburst,
  input  logic                      s_axi_awvalid,
  output logic                      s_axi_awready,

  // AXI write data
  input  logic [127:0]              s_axi_wdata,
  input  logic [15:0]               s_axi_wstrb,
  input  logic                      s_axi_wlast,
  input  logic                      s_axi_wvalid,
  output logic                      s_axi_wready,

  // AXI write response
  output logic [3:0]                s_axi_bid,
  output logic [1:0]                s_axi_bresp,
  output logic                      s_axi_bvalid,
  input  logic                      s_axi_bready,

  // AXI read address
  input  logic [3:0]                s_axi_arid,
  input  logic [39:0]               s_axi_araddr,
  input  logic [7:0]                s_axi_arlen,
  input  logic [2:0]                s_axi_arsize,
  input  logic [1:0]                s_axi_arburst,
  input  logic                      s_axi_arvalid,
  output logic                      s_axi_arready,

  // AXI read data
  output logic [3:0]                s_axi_rid,
  output logic [127:0]              s_axi_rdata,
  output logic [1:0]                s_axi_rresp,
  output logic                      s_axi_rlast,
  output logic                      s_axi_rvalid,
  input  logic                      s_axi_rready,

  // configuration
  input  logic                      cfg_valid,
  input  logic                      cfg_enable,
  input  logic [39:0]               cfg_sq_base,
  input  logic [39:0]               cfg_cq_base,
  input  logic [39:0]               cfg_prp_base,
  input  logic [39:0]               cfg_data_base,

  // chunk ownership
  output logic                      own_req_valid,
  output logic [4:0]                own_req_tag,
  output logic [3:0]                own_req_chunk,
  output logic                      own_req_write,
  output logic [12:0]               own_req_bytes,
  input  logic                      own_resp_valid,
  input  logic                      own_resp_err,
  input  logic                      own_resp_retry,
  input  logic [snb_pkg::PAGE_W-1:0] own_resp_page,
  output logic                      xfer_done_valid,
  output logic [4:0]                xfer_done_tag,
  output logic [3:0]                xfer_done_chunk,
  output logic                      xfer_done_write,
  output logic [12:0]               xfer_done_bytes,

  // SQ ring writes
  input  logic                      sq_wr_valid,
  output logic                      sq_wr_ready,
  input  logic [5:0]                sq_wr_slot,
  input  logic [511:0]              sq_wr_data,

  // PRP list writes
  input  logic                      prp_wr_valid,
  output logic                      prp_wr_ready,
  input  logic [7:0]                prp_wr_addr,
  input  logic [127:0]              prp_wr_data,

  // CQ entries
  output logic                      cqe_valid,
  input  logic                      cqe_ready,
  output logic [5:0]                cqe_slot,
  output logic [127:0]              cqe_data,

  // crossbar, AXI side
  output logic                      xbar_req_valid,
  output logic                      xbar_req_write,
  output logic [snb_pkg::PAGE_W-1:0] xbar_req_page,
  output logic [7:0]                xbar_req_addr,
  output logic [127:0]              xbar_req_wdata,
  input  logic                      xbar_rsp_valid,
  input  logic [127:0]              xbar_rsp_rdata
);

  localparam int PAGE_W = snb_pkg::PAGE_W;
  localparam int R_DEPTH = 3;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef enum logic [2:0] {
    KIND_DROP,
    KIND_DATA,
    KIND_SQ,
    KIND_CQ,
    KIND_PRP
  } kind_t;

  typedef enum logic [1:0] {
    OWN_NEED,
    OWN_ASKED,
    OWN_GRANTED
  } own_t;

  typedef enum logic [1:0] {
    DONE_NONE,
    DONE_ARMED,
    DONE_PENDING
  } done_t;

  // The interface fixes bursts to INCR of 16-byte beats and does not check
  // them, so these pins are not read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_pins;
  assign unused_pins = ^{s_axi_awsize, s_axi_awburst, s_axi_arsize, s_axi_arburst,
                         s_axi_awaddr[3:0], s_axi_araddr[3:0], cfg_sq_base[11:0], cfg_cq_base[9:0],
                         cfg_prp_base[11:0], cfg_data_base[20:0]};
  /* verilator lint_on UNUSEDSIGNAL */

  // configuration

  logic cfg_held;
  logic windows_on;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_held <= 1'b0;
    end else if (cfg_valid) begin
      cfg_held <= 1'b1;
    end
  end

  assign windows_on = cfg_held && cfg_enable;

  // address copies and write data buffer

  logic        aw_fire;
  logic        w_last_fire;
  logic [1:0]  w_bursts;
  logic [1:0]  w_bursts_next;

  logic        aw_open;
  logic        aw_valid;
  logic        aw_pop;
  logic [3:0]  aw_id;
  logic [35:0] aw_addr;
  logic [7:0]  aw_len;

  logic         w_valid;
  logic         w_pop;
  logic [127:0] w_data;
  logic [15:0]  w_strb;
  logic         w_full_strobe;

  logic        ar_fire;
  logic        ar_open;
  logic        ar_valid;
  logic        ar_pop;
  logic [3:0]  ar_id;
  logic [35:0] ar_addr;
  logic [7:0]  ar_len;

  // Copy each address while it waits at the port, and take it only once its
  // burst is decided. A data address that waits for the link side then keeps
  // its ready low, and the master holds it unchanged meanwhile.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_open <= 1'b0;
      aw_valid <= 1'b0;
    end else begin
      if (aw_fire) begin
        aw_open <= 1'b0;
      end else if (s_axi_awvalid && !aw_open) begin
        aw_open <= 1'b1;
      end
      if (s_axi_awvalid && !aw_open) begin
        aw_valid <= 1'b1;
      end else if (aw_pop) begin
        aw_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s_axi_awvalid && !aw_open) begin
      aw_id <= s_axi_awid;
      aw_addr <= s_axi_awaddr[39:4];
      aw_len <= s_axi_awlen;
    end
  end

  // Take W beats only for addresses already taken. Count bursts by wlast
  // rather than beats by awlen, to keep an adder off the input pins.
  assign aw_fire = s_axi_awvalid && s_axi_awready;
  assign w_last_fire = s_axi_wvalid && s_axi_wready && s_axi_wlast;
  assign w_bursts_next = w_bursts + {1'b0, aw_fire} - {1'b0, w_last_fire};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_bursts <= '0;
    end else begin
      w_bursts <= w_bursts_next;
    end
  end

  // Store whether every strobe is set with the beat, off the beat's path.
  snb_input_buffer #(.WIDTH(145)) u_w_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (s_axi_wvalid),
    .in_ready  (s_axi_wready),
    .in_data   ({s_axi_wdata, s_axi_wstrb, &s_axi_wstrb}),
    .in_allow  (w_bursts_next != '0),
    .out_valid (w_valid),
    .out_ready (w_pop),
    .out_data  ({w_data, w_strb, w_full_strobe})
  );

  // copy the read address the same way
  assign ar_fire = s_axi_arvalid && s_axi_arready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_open <= 1'b0;
      ar_valid <= 1'b0;
    end else begin
      if (ar_fire) begin
        ar_open <= 1'b0;
      end else if (s_axi_arvalid && !ar_open) begin
        ar_open <= 1'b1;
      end
      if (s_axi_arvalid && !ar_open) begin
        ar_valid <= 1'b1;
      end else if (ar_pop) begin
        ar_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s_axi_arvalid && !ar_open) begin
      ar_id <= s_axi_arid;
      ar_addr <= s_axi_araddr[39:4];
      ar_len <= s_axi_arlen;
    end
  end

  // window decode, first match in SQ, CQ, PRP, data order

  kind_t aw_kind;
  kind_t ar_kind;

  always_comb begin
    aw_kind = KIND_DROP;
    if (windows_on) begin
      if (aw_addr[35:8] == cfg_sq_base[39:12]) begin
        aw_kind = KIND_DROP;
      end else if (aw_addr[35:6] == cfg_cq_base[39:10]) begin
        aw_kind = KIND_CQ;
      end else if (aw_addr[35:8] == cfg_prp_base[39:12]) begin
        aw_kind = KIND_DROP;
      end else if (aw_addr[35:17] == cfg_data_base[39:21]) begin
        aw_kind = KIND_DATA;
      end
    end
  end

  always_comb begin
    ar_kind = KIND_DROP;
    if (windows_on) begin
      if (ar_addr[35:8] == cfg_sq_base[39:12]) begin
        ar_kind = KIND_SQ;
      end else if (ar_addr[35:6] == cfg_cq_base[39:10]) begin
        ar_kind = KIND_CQ;
      end else if (ar_addr[35:8] == cfg_prp_base[39:12]) begin
        ar_kind = KIND_PRP;
      end else if (ar_addr[35:17] == cfg_data_base[39:21]) begin
        ar_kind = KIND_DATA;
      end
    end
  end

  // write burst state

  logic wr_own_want;
  logic rd_own_want;
  logic own_pick_write;
  logic own_pick_read;
  logic own_turn_read;
  logic stream_read;

  logic              wb_active;
  kind_t             wb_kind;
  logic [3:0]        wb_id;
  logic [7:0]        wb_word;
  logic [7:0]        wb_left;
  logic [7:0]        wb_len;
  logic [4:0]        wb_tag;
  logic [3:0]        wb_chunk;
  logic              wb_err;
  own_t              wb_own;
  logic [PAGE_W-1:0] wb_page;

  logic        wb_last;
  logic        wr_done_pending;
  logic [1:0]  b_level;
  logic        w_beat_want;
  logic        w_beat;
  logic        wr_xbar_want;
  logic        wr_xbar_grant;
  logic        aw_load;
  logic        b_push;
  logic [1:0]  b_resp;
  logic        cq_wen;
  logic        cq_post;

  assign wb_last = wb_left == 8'd0;

  // Hold the last beat while its response or done report has nowhere to go.
  assign w_beat_want = wb_active && w_valid && (wb_kind != KIND_DATA || wb_own == OWN_GRANTED)
                       && !(wb_last && (b_level == 2'd2 || wr_done_pending));
  assign wr_xbar_want = w_beat_want && wb_kind == KIND_DATA;
  assign w_beat = w_beat_want && (wb_kind != KIND_DATA || wr_xbar_grant);
  assign w_pop = w_beat;
  assign aw_load = aw_valid && (!wb_active || (w_beat && wb_last));
  assign aw_pop = aw_load;

  assign cq_wen = w_beat && wb_kind == KIND_CQ;
  assign cq_post = cq_wen && w_full_strobe;

  assign b_push = w_beat && wb_last;
  assign b_resp = (wb_err || (wb_kind == KIND_DATA && !w_full_strobe)) ? SLVERR : OKAY;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_active <= 1'b0;
    end else if (aw_load) begin
      wb_active <= 1'b1;
    end else if (w_beat && wb_last) begin
      wb_active <= 1'b0;
    end
  end

  // Take the address when its burst is loaded, or for the data window when
  // ownership is granted or refused. W beats are taken only after that.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axi_awready <= 1'b0;
    end else begin
      s_axi_awready <= (aw_load && aw_kind != KIND_DATA)
                       || (own_resp_valid && own_req_write && !own_resp_retry);
    end
  end

  // load a burst, then step it beat by beat
  always_ff @(posedge clk) begin
    if (aw_load) begin
      wb_kind <= aw_kind;
      wb_id <= aw_id;
      wb_word <= aw_addr[7:0];
      wb_left <= aw_len;
      wb_len <= aw_len;
      wb_tag <= aw_addr[16:12];
      wb_chunk <= aw_addr[11:8];
      wb_err <= aw_kind == KIND_DROP;
      wb_own <= OWN_NEED;
    end else begin
      if (w_beat) begin
        wb_word <= wb_word + 8'd1;
        wb_left <= wb_left - 8'd1;
        if (wb_kind == KIND_DATA && !w_full_strobe) begin
          wb_err <= 1'b1;
        end
      end
      if (own_resp_valid && own_req_write) begin
        if (own_resp_err) begin
          wb_kind <= KIND_DROP;
          wb_err <= 1'b1;
        end else if (own_resp_retry) begin
          wb_own <= OWN_NEED;
        end else begin
          wb_own <= OWN_GRANTED;
          wb_page <= own_resp_page;
        end
      end else if (own_pick_write) begin
        wb_own <= OWN_ASKED;
      end
    end
  end

  // write responses
  logic [5:0] b_out;

  snb_output_buffer #(.WIDTH(6), .DEPTH(2), .RESET_LOW(2)) u_b_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (b_push),
    .in_data   ({wb_id, b_resp}),
    .level     (b_level),
    .out_valid (s_axi_bvalid),
    .out_ready (s_axi_bready),
    .out_data  (b_out)
  );

  assign s_axi_bid = b_out[5:2];
  assign s_axi_bresp = b_out[1:0];

  // read burst state

  logic              rb_active;
  kind_t             rb_kind;
  logic [3:0]        rb_id;
  logic [7:0]        rb_word;
  logic [7:0]        rb_left;
  logic [7:0]        rb_len;
  logic [4:0]        rb_tag;
  logic [3:0]        rb_chunk;
  own_t              rb_own;
  logic [PAGE_W-1:0] rb_page;

  logic        rb_last;
  logic [2:0]  inflight;
  kind_t       inflight_kind;
  logic [2:0]  r_level;
  done_t       rd_done;
  logic        rd_slot_free;
  logic        rd_xbar_want;
  logic        rd_xbar_grant;
  logic        rd_issue;
  logic        ar_load;

  assign rb_last = rb_left == 8'd0;

  // Mix no sources of different latency in flight, so returns stay in order.
  // Keep the crossbar request free of the ring terms, as it gates the W path.
  assign rd_slot_free = rb_active && inflight + r_level < 3'(R_DEPTH)
                        && (inflight == '0 || inflight_kind == rb_kind);
  assign rd_xbar_want = rd_slot_free && rb_kind == KIND_DATA && rb_own == OWN_GRANTED
                        && !(rb_last && rd_done != DONE_NONE);
  assign rd_issue = rb_kind == KIND_DATA ? rd_xbar_want && rd_xbar_grant
                                         : rd_slot_free && !(rb_kind == KIND_CQ && stream_read);
  assign ar_load = ar_valid && (!rb_active || (rd_issue && rb_last));
  assign ar_pop = ar_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_active <= 1'b0;
    end else if (ar_load) begin
      rb_active <= 1'b1;
    end else if (rd_issue && rb_last) begin
      rb_active <= 1'b0;
    end
  end

  // Take the address as the write side does. Its first beat returns later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axi_arready <= 1'b0;
    end else begin
      s_axi_arready <= (ar_load && ar_kind != KIND_DATA)
                       || (own_resp_valid && !own_req_write && !own_resp_retry);
    end
  end

  always_ff @(posedge clk) begin
    if (ar_load) begin
      rb_kind <= ar_kind;
      rb_id <= ar_id;
      rb_word <= ar_addr[7:0];
      rb_left <= ar_len;
      rb_len <= ar_len;
      rb_tag <= ar_addr[16:12];
      rb_chunk <= ar_addr[11:8];
      rb_own <= OWN_NEED;
    end else begin
      if (rd_issue) begin
        rb_word <= rb_word + 8'd1;
        rb_left <= rb_left - 8'd1;
      end
      if (own_resp_valid && !own_req_write) begin
        if (own_resp_err) begin
          rb_kind <= KIND_DROP;
        end else if (own_resp_retry) begin
          rb_own <= OWN_NEED;
        end else begin
          rb_own <= OWN_GRANTED;
          rb_page <= own_resp_page;
        end
      end else if (own_pick_read) begin
        rb_own <= OWN_ASKED;
      end
    end
  end

  // ownership requests, one at a time, turns alternating

  assign wr_own_want = wb_active && wb_kind == KIND_DATA && wb_own == OWN_NEED;
  assign rd_own_want = rb_active && rb_kind == KIND_DATA && rb_own == OWN_NEED;

  // Leave own_req_valid low for a cycle after each answer.
  assign own_pick_write = !own_req_valid && !own_resp_valid && wr_own_want
                          && (!rd_own_want || !own_turn_read);
  assign own_pick_read = !own_req_valid && !own_resp_valid && rd_own_want && !own_pick_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_req_valid <= 1'b0;
      own_turn_read <= 1'b0;
    end else begin
      if (own_resp_valid) begin
        own_req_valid <= 1'b0;
        own_turn_read <= own_req_write;
      end else if (own_pick_write || own_pick_read) begin
        own_req_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (own_pick_write) begin
      own_req_tag <= wb_tag;
      own_req_chunk <= wb_chunk;
      own_req_write <= 1'b1;
      own_req_bytes <= {wb_len + 9'd1, 4'd0};
    end else if (own_pick_read) begin
      own_req_tag <= rb_tag;
      own_req_chunk <= rb_chunk;
      own_req_write <= 1'b0;
      own_req_bytes <= {rb_len + 9'd1, 4'd0};
    end
  end

  // crossbar port

  logic xbar_turn_read;
  logic wr_data_phase;
  logic rd_data_phase;

  // Grant the port from flops alone, so neither side's beat logic waits on
  // the other's. Each side owns every cycle while the other has no granted
  // data burst, and every other cycle while both have one.
  assign wr_data_phase = wb_active && wb_kind == KIND_DATA && wb_own == OWN_GRANTED;
  assign rd_data_phase = rb_active && rb_kind == KIND_DATA && rb_own == OWN_GRANTED;
  assign wr_xbar_grant = !rd_data_phase || !xbar_turn_read;
  assign rd_xbar_grant = !wr_data_phase || xbar_turn_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbar_turn_read <= 1'b0;
    end else if (wr_data_phase && rd_data_phase) begin
      xbar_turn_read <= !xbar_turn_read;
    end
  end

  assign xbar_req_valid = (wr_xbar_want && wr_xbar_grant && w_full_strobe) || (rd_xbar_want && rd_xbar_grant);
  assign xbar_req_write = wr_xbar_want && wr_xbar_grant;
  assign xbar_req_page = xbar_req_write ? wb_page : rb_page;
  assign xbar_req_addr = xbar_req_write ? wb_word : rb_word;
  assign xbar_req_wdata = w_data;

  // SQ and PRP rings, AXI reads ahead of builder writes

  logic         sq_read;
  logic [5:0]   sq_read_slot;
  logic [1:0]   sq_read_lane;
  logic [127:0] sq_rdata;
  logic         sq_rvalid;
  logic         prp_read;
  logic [7:0]   prp_read_addr;
  logic [127:0] prp_rdata;
  logic         prp_rvalid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sq_read <= 1'b0;
      prp_read <= 1'b0;
      sq_wr_ready <= 1'b0;
      prp_wr_ready <= 1'b0;
    end else begin
      sq_read <= rd_issue && rb_kind == KIND_SQ;
      prp_read <= rd_issue && rb_kind == KIND_PRP;
      sq_wr_ready <= !(rd_issue && rb_kind == KIND_SQ);
      prp_wr_ready <= !(rd_issue && rb_kind == KIND_PRP);
    end
  end

  always_ff @(posedge clk) begin
    sq_read_slot <= rb_word[7:2];
    sq_read_lane <= rb_word[1:0];
    prp_read_addr <= rb_word;
  end

  snb_sram_sq u_sq_ram (
    .clk    (clk),
    .req    (sq_read || (sq_wr_valid && sq_wr_ready)),
    .we     (!sq_read),
    .addr   (sq_read ? sq_read_slot : sq_wr_slot),
    .lane   (sq_read_lane),
    .wdata  (sq_wr_data),
    .rdata  (sq_rdata),
    .rvalid (sq_rvalid)
  );

  snb_sram_prp u_prp_ram (
    .clk    (clk),
    .req    (prp_read || (prp_wr_valid && prp_wr_ready)),
    .we     (!prp_read),
    .addr   (prp_read ? prp_read_addr : prp_wr_addr),
    .wdata  (prp_wr_data),
    .rdata  (prp_rdata),
    .rvalid (prp_rvalid)
  );

  // CQ ring and CQE stream

  logic [63:0]  cq_written;
  logic [5:0]   cq_head;
  logic         cqe_free;
  logic         cq_bypass;
  logic         cq_advance;
  logic [5:0]   head_next;
  logic         head_written;
  logic         head_written_next;
  logic         stream_busy;
  logic         cq_read;
  logic         cq_read_stream;
  logic [5:0]   cq_read_slot;
  logic [1:0]   cq_stream_pipe;
  logic [127:0] cq_rdata;
  logic         cq_rvalid;
  logic         axi_cq_read;

  assign cqe_free = !cqe_valid || cqe_ready;

  // Hand a CQE for the head slot straight to the stream while the ring has
  // nothing older, so the completion skips the ring read.
  assign cq_bypass = cq_post && wb_word[5:0] == cq_head && !head_written && !stream_busy && cqe_free;
  assign stream_read = !stream_busy && head_written && cqe_free;
  assign axi_cq_read = rd_issue && rb_kind == KIND_CQ;
  assign cq_advance = cq_bypass || stream_read;

  // Track whether the head slot holds a CQE in a flop of its own, so the
  // 64-way lookup stays off the beat path.
  assign head_next = cq_head + 6'd1;
  assign head_written_next = cq_advance ? cq_written[head_next] || (cq_post && wb_word[5:0] == head_next)
                                        : head_written || (cq_post && !cq_bypass && wb_word[5:0] == cq_head);

  snb_sram_cq u_cq_ram (
    .clk     (clk),
    .wr_req  (cq_wen),
    .wr_addr (wb_word[5:0]),
    .wr_mask (w_strb),
    .wr_data (w_data),
    .rd_req  (cq_read),
    .rd_addr (cq_read_slot),
    .rdata   (cq_rdata),
    .rvalid  (cq_rvalid)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cq_read <= 1'b0;
      cq_read_stream <= 1'b0;
      cq_stream_pipe <= '0;
    end else begin
      cq_read <= stream_read || axi_cq_read;
      cq_read_stream <= stream_read;
      cq_stream_pipe <= {cq_stream_pipe[0], cq_read && cq_read_stream};
    end
  end

  always_ff @(posedge clk) begin
    cq_read_slot <= stream_read ? cq_head : rb_word[5:0];
  end

  // track slots written and not yet streamed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cq_written <= '0;
      cq_head <= '0;
      head_written <= 1'b0;
      stream_busy <= 1'b0;
    end else begin
      if (stream_read) begin
        cq_written[cq_head] <= 1'b0;
      end
      if (cq_post && !cq_bypass) begin
        cq_written[wb_word[5:0]] <= 1'b1;
      end
      if (cq_advance) begin
        cq_head <= head_next;
      end
      head_written <= head_written_next;
      if (stream_read) begin
        stream_busy <= 1'b1;
      end else if (cq_stream_pipe[1]) begin
        stream_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cqe_valid <= 1'b0;
    end else if (cq_bypass || cq_stream_pipe[1]) begin
      cqe_valid <= 1'b1;
    end else if (cqe_ready) begin
      cqe_valid <= 1'b0;
    end
  end

  // Load the W beat whenever the output is free during a CQ burst, and let
  // cqe_valid alone say whether it is a CQE. This keeps the bypass decision
  // off the enables of the 134 output flops.
  always_ff @(posedge clk) begin
    if (cq_stream_pipe[1]) begin
      cqe_slot <= cq_head - 6'd1;
      cqe_data <= cq_rdata;
    end else if (cqe_free && wb_active && wb_kind == KIND_CQ) begin
      cqe_slot <= cq_head;
      cqe_data <= w_data;
    end
  end

  // read returns

  logic [6:0]   meta [4];
  logic [1:0]   meta_wr;
  logic [1:0]   meta_rd;
  logic [3:0]   meta_id;
  logic         meta_last;
  logic         meta_err;
  logic         meta_done;
  logic         drop_return;
  logic         ret_valid;
  logic [127:0] ret_data;
  logic [135:0] r_out;
  logic         r_pop;

  always_ff @(posedge clk) begin
    if (rd_issue) begin
      meta[meta_wr] <= {rb_id, rb_last, rb_kind == KIND_DROP, rb_kind == KIND_DATA && rb_last};
    end
  end

  assign {meta_id, meta_last, meta_err, meta_done} = meta[meta_rd];

  always_comb begin
    case (inflight_kind)
      KIND_DATA: begin
        ret_valid = xbar_rsp_valid;
        ret_data = xbar_rsp_rdata;
      end
      KIND_SQ: begin
        ret_valid = sq_rvalid;
        ret_data = sq_rdata;
      end
      KIND_PRP: begin
        ret_valid = prp_rvalid;
        ret_data = prp_rdata;
      end
      KIND_CQ: begin
        ret_valid = cq_rvalid && !cq_stream_pipe[1];
        ret_data = cq_rdata;
      end
      default: begin
        ret_valid = drop_return;
        ret_data = '0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_wr <= '0;
      meta_rd <= '0;
      inflight <= '0;
      inflight_kind <= KIND_DROP;
      drop_return <= 1'b0;
    end else begin
      meta_wr <= meta_wr + 2'(rd_issue);
      meta_rd <= meta_rd + 2'(ret_valid);
      inflight <= inflight + 3'(rd_issue) - 3'(ret_valid);
      if (rd_issue) begin
        inflight_kind <= rb_kind;
      end
      drop_return <= rd_issue && rb_kind == KIND_DROP;
    end
  end

  snb_output_buffer #(.WIDTH(136), .DEPTH(R_DEPTH), .RESET_LOW(4)) u_r_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (ret_valid),
    .in_data   ({meta_id, ret_data, meta_err ? SLVERR : OKAY, meta_last, meta_done}),
    .level     (r_level),
    .out_valid (s_axi_rvalid),
    .out_ready (s_axi_rready),
    .out_data  (r_out)
  );

  assign s_axi_rid = r_out[135:132];
  assign s_axi_rdata = r_out[131:4];
  assign s_axi_rresp = r_out[3:2];
  assign s_axi_rlast = r_out[1];
  assign r_pop = s_axi_rvalid && s_axi_rready;

  // transfer done reports

  logic [4:0]  wr_done_tag;
  logic [3:0]  wr_done_chunk;
  logic [12:0] wr_done_bytes;
  logic [4:0]  rd_done_tag;
  logic [3:0]  rd_done_chunk;
  logic [12:0] rd_done_bytes;

  // A write burst has moved its data once its last beat enters the crossbar.
  // A beat with a strobe clear is not written but counts as moved, so that
  // its chunk still passes to the link and its page is freed. The drive ends
  // the command with an error CQE after the SLVERR.
  always_ff @(posedge clk) begin
    if (b_push && wb_kind == KIND_DATA) begin
      wr_done_tag <= wb_tag;
      wr_done_chunk <= wb_chunk;
      wr_done_bytes <= {wb_len + 9'd1, 4'd0};
    end
    if (rd_issue && rb_kind == KIND_DATA && rb_last) begin
      rd_done_tag <= rb_tag;
      rd_done_chunk <= rb_chunk;
      rd_done_bytes <= {rb_len + 9'd1, 4'd0};
    end
  end

  // A read burst has moved its data once the master takes its last beat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_done_pending <= 1'b0;
      rd_done <= DONE_NONE;
      xfer_done_valid <= 1'b0;
    end else begin
      xfer_done_valid <= wr_done_pending || rd_done == DONE_PENDING;
      if (b_push && wb_kind == KIND_DATA) begin
        wr_done_pending <= 1'b1;
      end else if (wr_done_pending) begin
        wr_done_pending <= 1'b0;
      end
      if (rd_issue && rb_kind == KIND_DATA && rb_last) begin
        rd_done <= DONE_ARMED;
      end else if (rd_done == DONE_ARMED && r_pop && r_out[0]) begin
        rd_done <= DONE_PENDING;
      end else if (rd_done == DONE_PENDING && !wr_done_pending) begin
        rd_done <= DONE_NONE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wr_done_pending) begin
      xfer_done_tag <= wr_done_tag;
      xfer_done_chunk <= wr_done_chunk;
      xfer_done_write <= 1'b1;
      xfer_done_bytes <= wr_done_bytes;
    end else begin
      xfer_done_tag <= rd_done_tag;
      xfer_done_chunk <= rd_done_chunk;
      xfer_done_write <= 1'b0;
      xfer_done_bytes <= rd_done_bytes;
    end
  end

endmodule
