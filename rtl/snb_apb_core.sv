// APB register file, core side
module snb_apb_core
  import snb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // operations from the APB side, held while a_req is high
  input  logic                  a_req,
  input  logic [2:0]            a_op,
  input  logic [2:0]            a_ctrl,
  input  logic [39:12]          a_sq_base,
  input  logic [39:10]          a_cq_base,
  input  logic [39:12]          a_prp_base,
  input  logic [39:21]          a_data_base,
  input  logic [223:0]          a_tx_fis,
  input  logic [2:0]            a_tx_len,
  input  logic                  a_tx_data,
  input  logic [10:0]           a_tx_dwords,
  input  logic [1:0]            a_page_ctrl,
  input  logic [9:0]            a_page_addr,
  input  logic [31:0]           a_page_wdata,
  output logic                  a_ack,
  output logic [31:0]           a_rdata,
  output logic                  a_err,

  // status and events to the APB side; a transfer is a change of b_req, its data held until b_ack follows
  input  logic                  apb_alive,
  output logic                  b_req,
  output logic [NUM_EVENTS-1:0] b_events,
  output logic [STATUS_W-1:0]   b_status,
  output logic [23:0]           b_err_info,
  output logic [14:0]           b_flush_status,
  output logic [159:0]          b_mbx_fis,
  input  logic                  b_ack,

  // configuration
  output logic                  cfg_valid,
  output logic                  cfg_enable,
  output logic                  cfg_auto_act,
  output logic                  cfg_buf_offset,
  output logic [39:0]           cfg_sq_base,
  output logic [39:0]           cfg_cq_base,
  output logic [39:0]           cfg_prp_base,
  output logic [39:0]           cfg_data_base,

  // block state
  input  logic                  link_reset,
  input  logic                  error_state,
  input  logic                  err_event,
  input  logic [4:0]            err_tag,
  input  logic [3:0]            err_cause,
  input  logic [14:0]           err_status,
  input  logic                  draining,
  input  logic                  drain_done,
  input  logic [4:0]            free_pages,
  output logic                  err_clear,

  // software flush
  output logic                  flush_valid,
  input  logic                  flush_ready,
  input  logic                  flush_done,
  input  logic [14:0]           flush_status,

  // mailboxes
  input  logic                  mbx_rx_valid,
  input  logic [159:0]          mbx_rx_fis,
  output logic                  mbx_rx_full,
  output logic                  mbx_rx_armed,
  input  logic                  mbx_rx_data_done,
  output logic                  mbx_go,
  output logic [223:0]          mbx_tx_fis,
  output logic [2:0]            mbx_tx_len,
  output logic                  mbx_tx_data,
  output logic [10:0]           mbx_tx_dwords,
  input  logic                  mbx_tx_busy,
  input  logic                  mbx_tx_done,
  output logic                  lend_req,
  input  logic                  lent,
  output logic                  page_busy,
  input  logic [PAGE_W-1:0]     lent_page,

  // FIS-side crossbar port, shared with the receiver and transmitter
  input  logic                  rx_wr_valid,
  input  logic [PAGE_W-1:0]     rx_wr_page,
  input  logic [7:0]            rx_wr_addr,
  input  logic [127:0]          rx_wr_data,
  input  logic                  tx_rd_valid,
  input  logic [PAGE_W-1:0]     tx_rd_page,
  input  logic [7:0]            tx_rd_addr,
  output logic                  tx_rd_rvalid,
  output logic [127:0]          tx_rd_rdata,
  output logic                  fis_wr_valid,
  output logic [PAGE_W-1:0]     fis_wr_page,
  output logic [7:0]            fis_wr_addr,
  output logic [127:0]          fis_wr_data,
  output logic                  fis_rd_valid,
  output logic [PAGE_W-1:0]     fis_rd_page,
  output logic [7:0]            fis_rd_addr,
  input  logic                  fis_rd_rvalid,
  input  logic [127:0]          fis_rd_rdata
);

  // synchronize the handshakes
  logic a_req_sync;
  logic b_ack_sync;
  logic apb_up;
  logic [2:0] settle;

  snb_sync u_a_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (a_req),
    .q     (a_req_sync)
  );

  snb_sync u_apb_up_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (apb_alive),
    .q     (apb_up)
  );

  snb_sync u_b_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (b_ack),
    .q     (b_ack_sync)
  );

  // operations
  typedef enum logic [1:0] {
    A_IDLE,
    A_READ,
    A_WRITE,
    A_DONE
  } a_state_t;

  a_state_t    a_state;
  logic        a_start;
  logic        load_config;
  logic        core_ready;
  logic        page_write;
  logic [127:0] page_word;
  logic [1:0]   page_lane;
  logic [7:0]   page_index;
  logic         mbx_rd_valid;
  logic         mbx_wr_valid;
  logic         mbx_rd_issue;
  logic         mbx_wr_issue;
  logic         rx_same_word;
  logic         page_stale;
  logic [XBAR_RD_LAT-1:0] mbx_rd_pipe;
  logic         mbx_rd_back;

  assign a_start = a_req_sync && !a_ack && (a_state == A_IDLE);
  assign load_config = a_start && (a_op == OP_CONFIG);

  // Issue a page access only in a cycle with no link request on the port.
  // Both link requests can reach the lent page's bank, which serves one
  // requester per cycle.
  assign mbx_rd_issue = mbx_rd_valid && !tx_rd_valid && !rx_wr_valid;
  assign mbx_wr_issue = mbx_wr_valid && !tx_rd_valid && !rx_wr_valid;

  // a receiver write to the word being modified
  assign rx_same_word = rx_wr_valid && (rx_wr_page == lent_page) && (rx_wr_addr == page_index);

  // hold the lent page while a software access to it is under way
  assign page_busy = (a_state == A_READ) || (a_state == A_WRITE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_state <= A_IDLE;
      a_ack <= 1'b0;
      a_rdata <= '0;
      a_err <= 1'b0;
      cfg_valid <= 1'b0;
      core_ready <= 1'b0;
      err_clear <= 1'b0;
      flush_valid <= 1'b0;
      mbx_rx_full <= 1'b0;
      mbx_rx_armed <= 1'b0;
      mbx_go <= 1'b0;
      lend_req <= 1'b0;
      page_write <= 1'b0;
      page_word <= '0;
      page_lane <= '0;
      page_index <= '0;
      page_stale <= 1'b0;
      mbx_rd_valid <= 1'b0;
      mbx_wr_valid <= 1'b0;
    end else begin
      cfg_valid <= load_config;
      err_clear <= 1'b0;
      mbx_go <= 1'b0;

      if (!a_req_sync) begin
        a_ack <= 1'b0;
      end

      if (flush_valid && flush_ready) begin
        flush_valid <= 1'b0;
      end

      if (mbx_rx_valid) begin
        mbx_rx_full <= 1'b1;
      end

      if (mbx_rx_data_done || link_reset) begin
        mbx_rx_armed <= 1'b0;
      end

      // an APB reset returns the lent page
      if (!apb_up && settle == 3'd7) begin
        lend_req <= 1'b0;
        mbx_rx_armed <= 1'b0;
      end

      case (a_state)
        A_IDLE: begin
          if (a_start) begin
            case (a_op)
              OP_CONFIG: begin
                core_ready <= 1'b1;
                a_ack <= 1'b1;
              end
              OP_ERR_CLEAR: begin
                err_clear <= 1'b1;
                a_ack <= 1'b1;
              end
              OP_FLUSH: begin
                flush_valid <= 1'b1;
                a_ack <= 1'b1;
              end
              OP_MBX_RELEASE: begin
                mbx_rx_full <= 1'b0;
                a_ack <= 1'b1;
              end
              OP_MBX_GO: begin
                mbx_go <= !mbx_tx_busy;
                a_ack <= 1'b1;
              end
              OP_PAGE_CTRL: begin
                lend_req <= a_page_ctrl[0];
                mbx_rx_armed <= a_page_ctrl[1] && a_page_ctrl[0];
                a_ack <= 1'b1;
              end
              default: begin
                // read the word first, also for a write, as the page has no byte enables
                page_index <= a_page_addr[9:2];
                page_lane <= a_page_addr[1:0];
                page_write <= a_op == OP_PAGE_WRITE;

                // refuse an access once LEND is 0, as the page can then go back at any cycle
                a_err <= !(lent && lend_req);
                if (lent && lend_req) begin
                  mbx_rd_valid <= 1'b1;
                  a_state <= A_READ;
                end else begin
                  a_rdata <= '0;
                  a_ack <= 1'b1;
                end
              end
            endcase
          end
        end

        // A receiver write to the word after the read was issued makes the
        // read stale, and writing it back would undo the receiver's write.
        // Read the word again instead.
        A_READ: begin
          if (mbx_rd_issue) begin
            mbx_rd_valid <= 1'b0;
          end
          page_stale <= !mbx_rd_issue && (page_stale || rx_same_word);
          if (mbx_rd_back) begin
            a_rdata <= fis_rd_rdata[page_lane*32 +: 32];
            if (page_write && (page_stale || rx_same_word)) begin
              mbx_rd_valid <= 1'b1;
            end else if (page_write) begin
              page_word <= fis_rd_rdata;
              case (page_lane)
                2'd0: page_word[31:0] <= a_page_wdata;
                2'd1: page_word[63:32] <= a_page_wdata;
                2'd2: page_word[95:64] <= a_page_wdata;
                default: page_word[127:96] <= a_page_wdata;
              endcase
              mbx_wr_valid <= 1'b1;
              a_state <= A_WRITE;
            end else begin
              a_ack <= 1'b1;
              a_state <= A_DONE;
            end
          end
        end

        A_WRITE: begin
          if (rx_same_word) begin
            mbx_wr_valid <= 1'b0;
            mbx_rd_valid <= 1'b1;
            a_state <= A_READ;
          end else if (mbx_wr_issue) begin
            mbx_wr_valid <= 1'b0;
            page_write <= 1'b0;
            a_ack <= 1'b1;
            a_state <= A_DONE;
          end
        end

        A_DONE: begin
          if (!a_req_sync) begin
            a_state <= A_IDLE;
          end
        end

        default: begin
          a_state <= A_IDLE;
        end
      endcase
    end
  end

  // configuration registers load only on a commit
  logic gclk_config;

  snb_clock_gate u_config_gate (
    .clk     (clk),
    .en      (load_config || !rst_n),
    .test_en (scan_en),
    .gclk    (gclk_config)
  );

  always_ff @(posedge gclk_config) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
      cfg_auto_act <= 1'b0;
      cfg_buf_offset <= 1'b0;
      cfg_sq_base <= '0;
      cfg_cq_base <= '0;
      cfg_prp_base <= '0;
      cfg_data_base <= '0;
    end else begin
      cfg_enable <= a_ctrl[0];
      cfg_auto_act <= a_ctrl[1];
      cfg_buf_offset <= a_ctrl[2];
      cfg_sq_base <= {a_sq_base, 12'd0};
      cfg_cq_base <= {a_cq_base, 10'd0};
      cfg_prp_base <= {a_prp_base, 12'd0};
      cfg_data_base <= {a_data_base, 21'd0};
    end
  end

  // transmit mailbox registers load only on GO
  logic gclk_mbx;

  snb_clock_gate u_mbx_gate (
    .clk     (clk),
    .en      ((a_start && a_op == OP_MBX_GO) || !rst_n),
    .test_en (scan_en),
    .gclk    (gclk_mbx)
  );

  always_ff @(posedge gclk_mbx) begin
    if (!rst_n) begin
      mbx_tx_fis <= '0;
      mbx_tx_len <= '0;
      mbx_tx_data <= 1'b0;
      mbx_tx_dwords <= '0;
    end else begin
      mbx_tx_fis <= a_tx_fis;
      mbx_tx_len <= a_tx_len;
      mbx_tx_data <= a_tx_data;
      mbx_tx_dwords <= a_tx_dwords;
    end
  end

  // share the crossbar's FIS port; the receiver and transmitter go first
  assign fis_wr_valid = rx_wr_valid || mbx_wr_issue;
  assign fis_wr_page = rx_wr_valid ? rx_wr_page : lent_page;
  assign fis_wr_addr = rx_wr_valid ? rx_wr_addr : page_index;
  assign fis_wr_data = rx_wr_valid ? rx_wr_data : page_word;
  assign fis_rd_valid = tx_rd_valid || mbx_rd_issue;
  assign fis_rd_page = tx_rd_valid ? tx_rd_page : lent_page;
  assign fis_rd_addr = tx_rd_valid ? tx_rd_addr : page_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbx_rd_pipe <= '0;
    end else begin
      mbx_rd_pipe <= {mbx_rd_pipe[XBAR_RD_LAT-2:0], mbx_rd_issue};
    end
  end

  assign mbx_rd_back = mbx_rd_pipe[XBAR_RD_LAT-1] && fis_rd_rvalid;
  assign tx_rd_rvalid = fis_rd_rvalid && !mbx_rd_pipe[XBAR_RD_LAT-1];
  assign tx_rd_rdata = fis_rd_rdata;

  // events and status to the APB side
  logic [NUM_EVENTS-1:0] events_pending;
  logic [NUM_EVENTS-1:0] events_new;
  logic [STATUS_W-1:0]   status_now;
  logic [23:0]           err_info_now;
  logic                  bundle_changed;
  logic                  link_reset_d;
  logic                  lent_d;
  logic                  lend_req_d;
  logic [1:0]            error_delay;
  logic [1:0]            link_reset_delay;

  // edges are taken only after the synchronizers have settled
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= '0;
      link_reset_d <= 1'b0;
      lent_d <= 1'b0;
      lend_req_d <= 1'b0;
    end else begin
      if (settle != 3'd7) begin
        settle <= settle + 3'd1;
      end
      link_reset_d <= link_reset;
      lent_d <= lent;
      lend_req_d <= lend_req;
    end
  end

  // Hold an error or a link reset back two cycles, until DRAIN shows the
  // tags that its abort leaves at the drive. Software reads DRAIN after
  // the interrupt to know when the drain has ended.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_delay <= '0;
      link_reset_delay <= '0;
    end else begin
      error_delay <= {error_delay[0], err_event};
      link_reset_delay <= {link_reset_delay[0], link_reset && !link_reset_d && (settle == 3'd7)};
    end
  end

  always_comb begin
    events_new = '0;
    events_new[EV_ERROR] = error_delay[1];
    events_new[EV_MBX_RX] = mbx_rx_valid || mbx_rx_data_done;
    events_new[EV_MBX_TX_DONE] = mbx_tx_done;
    events_new[EV_FLUSH_DONE] = flush_done;
    events_new[EV_DRAIN_DONE] = drain_done;
    events_new[EV_LINK_RESET] = link_reset_delay[1];
    // a page asked for again before its return keeps its place and counts as lent anew
    events_new[EV_PAGE_LENT] = lent && (!lent_d || (lend_req && !lend_req_d));
    events_new[EV_MBX_FULL] = mbx_rx_valid;
  end

  assign status_now = {mbx_rx_armed, free_pages, lent, error_state, draining, core_ready};
  assign err_info_now = {err_status, err_cause, err_tag};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bundle_changed <= 1'b0;
    end else begin
      bundle_changed <= (status_now != b_status) || (err_info_now != b_err_info)
                        || (flush_status != b_flush_status) || (mbx_rx_fis != b_mbx_fis);
    end
  end

  // The first transfer after a core reset asks for the configuration. While the APB side is in reset,
  // both toggles are at their reset value 0 and pending events are dropped; when it comes back, the
  // whole status is sent again.
  logic b_busy;
  logic refresh;
  logic apb_up_d;

  assign b_busy = b_req != b_ack_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_req <= 1'b0;
      b_events <= '0;
      b_status <= '0;
      b_err_info <= '0;
      b_flush_status <= '0;
      b_mbx_fis <= '0;
      events_pending <= NUM_EVENTS'(1) << EV_CFG_WANTED;
      refresh <= 1'b1;
      apb_up_d <= 1'b0;
    end else begin
      apb_up_d <= apb_up;
      if (!apb_up && settle == 3'd7) begin
        b_req <= 1'b0;
        events_pending <= '0;
        refresh <= 1'b1;
      end else if (!b_busy && apb_up_d && ((|events_pending) || bundle_changed || refresh)) begin
        b_req <= !b_req;
        b_events <= events_pending;
        b_status <= status_now;
        b_err_info <= err_info_now;
        b_flush_status <= flush_status;
        b_mbx_fis <= mbx_rx_fis;
        events_pending <= events_new;
        refresh <= 1'b0;
      end else begin
        events_pending <= events_pending | events_new;
      end
    end
  end

endmodule
