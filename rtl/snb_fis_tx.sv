// FIS transmitter
module snb_fis_tx
  import snb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 link_reset,

  // transmit FIFO and its status
  output logic                 tx_valid,
  input  logic                 tx_ready,
  output logic [LINK_W-1:0]    tx_data,
  input  logic                 st_valid,
  output logic                 st_ready,
  input  logic                 st_err,

  // Register D2H
  input  logic                 d2h_valid,
  input  logic                 d2h_err,
  output logic                 d2h_ready,

  // Set Device Bits
  input  logic                 sdb_req,
  input  logic                 sdb_err,
  input  logic [NUM_TAGS-1:0]  sdb_bits,
  output logic                 sdb_taken,
  output logic                 sdb_taken_err,
  output logic [NUM_TAGS-1:0]  sdb_taken_bits,
  output logic                 sdb_status_valid,
  output logic                 sdb_status_err,

  // link phases from the scheduler
  input  logic                 phase_open,
  input  logic                 lreq_valid,
  output logic                 lreq_ready,
  input  logic [1:0]           lreq_kind,
  input  logic [4:0]           lreq_tag,
  input  logic                 lreq_write,
  input  logic [31:0]          lreq_offset,
  input  logic [31:0]          lreq_count,
  input  logic                 lreq_auto,
  input  logic [PAGE_W-1:0]    lreq_page,
  input  logic [10:0]          lreq_dwords,
  input  logic                 lreq_last,
  output logic                 setup_ok,
  output logic                 data_sent,
  output logic                 tx_page_busy,

  // mailbox FIS
  input  logic                 mbx_go,
  input  logic [2:0]           mbx_len,
  input  logic [223:0]         mbx_fis,
  input  logic                 mbx_data,
  input  logic [10:0]          mbx_dwords,
  input  logic [PAGE_W-1:0]    mbx_page,
  output logic                 mbx_busy,
  output logic                 mbx_done,

  // page reads
  output logic                 rd_valid,
  output logic [PAGE_W-1:0]    rd_page,
  output logic [7:0]           rd_addr,
  input  logic                 rd_rvalid,
  input  logic [127:0]         rd_rdata,

  // results
  output logic                 data_done_valid,
  output logic [4:0]           data_done_tag,
  output logic                 tx_err_valid,
  output logic [4:0]           tx_err_tag,
  output logic [3:0]           tx_err_cause
);

  typedef enum logic [1:0] {
    S_IDLE,
    S_HEADER,
    S_DATA,
    S_STATUS
  } state_t;

  // frames waiting for their status
  localparam logic [1:0] Q_RETRY = 2'd0;
  localparam logic [1:0] Q_SDB = 2'd1;
  localparam logic [1:0] Q_DATA = 2'd2;

  state_t      state;
  logic [31:0] frame [7];
  logic [2:0]  frame_len;
  logic [2:0]  frame_index;
  logic        frame_data;
  logic        frame_retry;
  logic        frame_mbx;
  logic        frame_setup;
  logic [4:0]  frame_tag;
  logic [1:0]  retry_count;
  logic        advance;

  assign advance = !tx_valid || tx_ready;
  assign st_ready = 1'b1;

  // status queue
  logic [7:0] queue_mem [8];
  logic [3:0] queue_head;
  logic [3:0] queue_tail;
  logic       queue_full;
  logic       queue_push;
  logic [7:0] queue_push_entry;
  logic [7:0] queue_top;

  assign queue_full = ((queue_tail - queue_head) + {3'd0, queue_push}) >= 4'd8;
  assign queue_top = queue_mem[queue_head[2:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      for (int i = 0; i < 8; i++) begin
        queue_mem[i] <= '0;
      end
    end else if (link_reset) begin
      queue_head <= '0;
      queue_tail <= '0;
    end else begin
      if (queue_push) begin
        queue_mem[queue_tail[2:0]] <= queue_push_entry;
        queue_tail <= queue_tail + 4'd1;
      end
      if (st_valid && queue_head != queue_tail) begin
        queue_head <= queue_head + 4'd1;
      end
    end
  end

  // statuses of SDB and Data FIS go out at once
  logic status_retry;

  assign status_retry = st_valid && (queue_head != queue_tail) && (queue_top[7:6] == Q_RETRY);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sdb_status_valid <= 1'b0;
      sdb_status_err <= 1'b0;
      data_done_valid <= 1'b0;
      data_done_tag <= '0;
    end else begin
      sdb_status_valid <= !link_reset && st_valid && (queue_head != queue_tail) && (queue_top[7:6] == Q_SDB);
      sdb_status_err <= st_err;
      data_done_valid <= !link_reset && st_valid && (queue_head != queue_tail) && (queue_top[7:6] == Q_DATA)
                         && queue_top[5] && !st_err;
      data_done_tag <= queue_top[4:0];
    end
  end

  // grant the next frame
  logic grant_sdb;
  logic grant_d2h;
  logic grant_link;
  logic grant_mbx;
  logic can_grant;
  logic sdb_outstanding;
  logic mbx_started;

  assign can_grant = (state == S_IDLE) && advance && !queue_full && !link_reset;
  assign grant_sdb = can_grant && sdb_req && !sdb_outstanding && !phase_open;
  assign grant_d2h = can_grant && !grant_sdb && d2h_valid;
  assign grant_link = can_grant && !grant_sdb && !grant_d2h && lreq_valid;
  assign grant_mbx = can_grant && !grant_sdb && !grant_d2h && !grant_link && mbx_busy && !mbx_started
                     && !phase_open;

  assign d2h_ready = grant_d2h;
  assign lreq_ready = grant_link;

  // first DWORD of each frame
  logic [31:0] sdb_dw0;
  logic [31:0] d2h_dw0;
  logic [31:0] setup_dw0;

  assign sdb_dw0 = {sdb_err ? 8'h04 : 8'h00, 1'b0, 3'd4, 1'b0, 2'b00, sdb_err, 1'b0, 1'b1, 6'd0, FIS_SDB};
  assign d2h_dw0 = {d2h_err ? 8'h04 : 8'h00, d2h_err ? 8'h41 : 8'h40, 1'b0, d2h_err, 6'd0, FIS_REG_D2H};
  assign setup_dw0 = {16'd0, lreq_write && lreq_auto, 1'b0, !lreq_write, 5'd0, FIS_DMA_SETUP};

  // page reads for Data FIS
  logic [PAGE_W-1:0] data_page;
  logic [10:0]       data_dwords;
  logic [10:0]       data_left;
  logic [8:0]        read_left;
  logic [7:0]        read_addr;
  logic [1:0]        in_flight;
  logic [127:0]      word_queue [2];
  logic              word_head;
  logic [1:0]        word_count;
  logic [1:0]        word_lane;
  logic              read_issue;
  logic              word_pop;
  logic              data_ncq;
  logic              start_data;
  logic [PAGE_W-1:0] start_page;
  logic [10:0]       start_dwords;

  assign read_issue = (state == S_DATA) && (read_left != 9'd0) && !rd_valid
                      && ({1'b0, in_flight} + {1'b0, word_count}) < 3'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_page <= '0;
      rd_addr <= '0;
      read_left <= '0;
      read_addr <= '0;
      in_flight <= '0;
      word_head <= 1'b0;
      word_count <= '0;
      word_queue[0] <= '0;
      word_queue[1] <= '0;
      data_sent <= 1'b0;
    end else if (link_reset) begin
      rd_valid <= 1'b0;
      read_left <= '0;
      in_flight <= '0;
      word_count <= '0;
      data_sent <= 1'b0;
    end else begin
      data_sent <= 1'b0;
      if (start_data) begin
        read_left <= 9'((start_dwords + 11'd3) >> 2);
        read_addr <= '0;
        rd_page <= start_page;
      end else if (read_issue) begin
        read_left <= read_left - 9'd1;
        read_addr <= read_addr + 8'd1;
      end
      rd_valid <= read_issue;
      rd_addr <= read_addr;
      in_flight <= in_flight + {1'b0, rd_valid} - {1'b0, rd_rvalid && in_flight != 2'd0};
      if (rd_rvalid && in_flight != 2'd0) begin
        word_queue[word_head ^ word_count[0]] <= rd_rdata;
        if (read_left == 9'd0 && in_flight == 2'd1 && !rd_valid && data_ncq) begin
          data_sent <= 1'b1;
        end
      end
      word_count <= word_count + {1'b0, rd_rvalid && in_flight != 2'd0} - {1'b0, word_pop};
      if (word_pop) begin
        word_head <= !word_head;
      end
    end
  end

  assign tx_page_busy = frame_data && (state != S_IDLE) && data_ncq;

  // frame engine
  logic last_dword;

  assign last_dword = data_left == 11'd1;
  assign word_pop = (state == S_DATA) && advance && (word_count != 2'd0) && (word_lane == 2'd3 || last_dword);
  logic resend_data;

  assign resend_data = (state == S_STATUS) && status_retry && st_err && (retry_count != 2'd3) && frame_data;
  assign start_data = (grant_link && lreq_kind == LREQ_DATA) || (grant_mbx && mbx_data) || resend_data;

  always_comb begin
    if (resend_data) begin
      start_page = data_page;
      start_dwords = data_dwords;
    end else if (grant_link) begin
      start_page = lreq_page;
      start_dwords = lreq_dwords;
    end else begin
      start_page = mbx_page;
      start_dwords = mbx_dwords;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      for (int i = 0; i < 7; i++) begin
        frame[i] <= '0;
      end
      frame_len <= '0;
      frame_index <= '0;
      frame_data <= 1'b0;
      frame_retry <= 1'b0;
      frame_mbx <= 1'b0;
      frame_setup <= 1'b0;
      frame_tag <= '0;
      retry_count <= '0;
      data_page <= '0;
      data_dwords <= '0;
      data_left <= '0;
      data_ncq <= 1'b0;
      word_lane <= '0;
      tx_valid <= 1'b0;
      tx_data <= '0;
      sdb_taken <= 1'b0;
      sdb_taken_err <= 1'b0;
      sdb_taken_bits <= '0;
      sdb_outstanding <= 1'b0;
      queue_push <= 1'b0;
      queue_push_entry <= '0;
      mbx_busy <= 1'b0;
      mbx_started <= 1'b0;
      mbx_done <= 1'b0;
      tx_err_valid <= 1'b0;
      tx_err_tag <= '0;
      tx_err_cause <= '0;
      setup_ok <= 1'b0;
    end else if (link_reset) begin
      state <= S_IDLE;
      tx_valid <= 1'b0;
      sdb_taken <= 1'b0;
      sdb_outstanding <= 1'b0;
      queue_push <= 1'b0;
      mbx_busy <= 1'b0;
      mbx_started <= 1'b0;
      mbx_done <= 1'b0;
      tx_err_valid <= 1'b0;
      setup_ok <= 1'b0;
    end else begin
      sdb_taken <= 1'b0;
      mbx_done <= 1'b0;
      tx_err_valid <= 1'b0;
      setup_ok <= 1'b0;
      queue_push <= 1'b0;

      if (tx_ready) begin
        tx_valid <= 1'b0;
      end

      if (mbx_go) begin
        mbx_busy <= 1'b1;
      end

      // SDB status returns to the aggregator
      if (st_valid && (queue_head != queue_tail) && queue_top[7:6] == Q_SDB) begin
        sdb_outstanding <= 1'b0;
      end

      // R_ERR on a Data FIS ends its tag
      if (st_valid && (queue_head != queue_tail) && queue_top[7:6] == Q_DATA && st_err) begin
        tx_err_valid <= 1'b1;
        tx_err_tag <= queue_top[4:0];
        tx_err_cause <= CAUSE_TX_DATA;
      end

      case (state)
        S_IDLE: begin
          frame_index <= 3'd1;
          retry_count <= '0;
          frame_setup <= grant_link && lreq_kind == LREQ_SETUP;
          if (grant_sdb) begin
            tx_valid <= 1'b1;
            tx_data <= {3'b001, sdb_dw0};
            frame[0] <= sdb_dw0;
            frame[1] <= sdb_bits;
            frame_len <= 3'd2;
            frame_data <= 1'b0;
            frame_retry <= 1'b0;
            frame_mbx <= 1'b0;
            sdb_taken <= 1'b1;
            sdb_taken_err <= sdb_err;
            sdb_taken_bits <= sdb_bits;
            sdb_outstanding <= 1'b1;
            queue_push <= 1'b1;
            queue_push_entry <= {Q_SDB, 6'd0};
            state <= S_HEADER;
          end else if (grant_d2h) begin
            tx_valid <= 1'b1;
            tx_data <= {3'b001, d2h_dw0};
            frame[0] <= d2h_dw0;
            for (int i = 1; i < 7; i++) begin
              frame[i] <= '0;
            end
            frame_len <= 3'd5;
            frame_data <= 1'b0;
            frame_retry <= 1'b1;
            frame_mbx <= 1'b0;
            frame_tag <= '0;
            queue_push <= 1'b1;
            queue_push_entry <= {Q_RETRY, 6'd0};
            state <= S_HEADER;
          end else if (grant_link) begin
            frame_mbx <= 1'b0;
            frame_tag <= lreq_tag;
            queue_push <= 1'b1;
            case (lreq_kind)
              LREQ_SETUP: begin
                tx_valid <= 1'b1;
                tx_data <= {3'b001, setup_dw0};
                frame[0] <= setup_dw0;
                frame[1] <= {27'd0, lreq_tag};
                frame[2] <= '0;
                frame[3] <= '0;
                frame[4] <= lreq_offset;
                frame[5] <= lreq_count;
                frame[6] <= '0;
                frame_len <= 3'd7;
                frame_data <= 1'b0;
                frame_retry <= 1'b1;
                queue_push_entry <= {Q_RETRY, 6'd0};
                state <= S_HEADER;
              end
              LREQ_ACT: begin
                tx_valid <= 1'b1;
                tx_data <= {3'b011, 24'd0, FIS_DMA_ACT};
                frame[0] <= {24'd0, FIS_DMA_ACT};
                frame_len <= 3'd1;
                frame_data <= 1'b0;
                frame_retry <= 1'b1;
                queue_push_entry <= {Q_RETRY, 6'd0};
                state <= S_STATUS;
              end
              default: begin
                tx_valid <= 1'b1;
                tx_data <= {3'b001, 24'd0, FIS_DATA};
                frame[0] <= {24'd0, FIS_DATA};
                frame_len <= 3'd1;
                frame_data <= 1'b1;
                frame_retry <= 1'b0;
                data_page <= lreq_page;
                data_dwords <= lreq_dwords;
                data_left <= lreq_dwords;
                data_ncq <= 1'b1;
                word_lane <= '0;
                queue_push_entry <= {Q_DATA, lreq_last, lreq_tag};
                state <= S_DATA;
              end
            endcase
          end else if (grant_mbx) begin
            mbx_started <= 1'b1;
            frame_mbx <= 1'b1;
            frame_tag <= '0;
            frame_retry <= 1'b1;
            queue_push <= 1'b1;
            queue_push_entry <= {Q_RETRY, 6'd0};
            tx_valid <= 1'b1;
            if (mbx_data) begin
              tx_data <= {3'b001, 24'd0, FIS_DATA};
              frame[0] <= {24'd0, FIS_DATA};
              frame_len <= 3'd1;
              frame_data <= 1'b1;
              data_page <= mbx_page;
              data_dwords <= mbx_dwords;
              data_left <= mbx_dwords;
              data_ncq <= 1'b0;
                      word_lane <= '0;
              state <= S_DATA;
            end else begin
              tx_data <= {1'b0, mbx_len == 3'd1, 1'b1, mbx_fis[31:0]};
              for (int i = 0; i < 7; i++) begin
                frame[i] <= mbx_fis[i*32 +: 32];
              end
              frame_len <= mbx_len;
              frame_data <= 1'b0;
              state <= (mbx_len == 3'd1) ? S_STATUS : S_HEADER;
            end
          end
        end

        // the rest of a short frame
        S_HEADER: begin
          if (advance) begin
            tx_valid <= 1'b1;
            tx_data <= {1'b0, frame_index == frame_len - 3'd1, 1'b0, frame[frame_index]};
            frame_index <= frame_index + 3'd1;
            if (frame_index == frame_len - 3'd1) begin
              state <= frame_retry ? S_STATUS : S_IDLE;
            end
          end
        end

        // narrow page words to DWORDs
        S_DATA: begin
          if (advance && word_count != 2'd0) begin
            tx_valid <= 1'b1;
            tx_data <= {1'b0, last_dword, 1'b0, word_queue[word_head][word_lane*32 +: 32]};
            word_lane <= word_lane + 2'd1;
            data_left <= data_left - 11'd1;
            if (last_dword) begin
              state <= frame_retry ? S_STATUS : S_IDLE;
            end
          end
        end

        // resend a non-data frame, or a mailbox frame, on R_ERR
        S_STATUS: begin
          if (status_retry) begin
            if (!st_err || retry_count == 2'd3) begin
              if (st_err) begin
                tx_err_valid <= 1'b1;
                tx_err_tag <= frame_tag;
                tx_err_cause <= CAUSE_RETRY;
              end

              // Tell the scheduler that its DMA Setup got R_OK. One that failed
              // for good never opens the phase, and the abort that follows ends it.
              setup_ok <= !st_err && frame_setup;
              if (frame_mbx) begin
                mbx_busy <= 1'b0;
                mbx_started <= 1'b0;
                mbx_done <= 1'b1;
              end
              state <= S_IDLE;
            end else begin
              retry_count <= retry_count + 2'd1;
              frame_index <= 3'd1;
              queue_push <= 1'b1;
              queue_push_entry <= {Q_RETRY, 6'd0};
              tx_valid <= 1'b1;
              tx_data <= {1'b0, frame_len == 3'd1 && !frame_data, 1'b1, frame[0]};
              if (frame_data) begin
                data_left <= data_dwords;
                word_lane <= '0;
                state <= S_DATA;
              end else begin
                state <= (frame_len == 3'd1) ? S_STATUS : S_HEADER;
              end
            end
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

endmodule
