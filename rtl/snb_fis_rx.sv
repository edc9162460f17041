// FIS receiver
module snb_fis_rx
  import snb_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               link_reset,
  input  logic               cfg_enable,

  // receive FIFO
  input  logic               rx_valid,
  output logic               rx_ready,
  input  logic [LINK_W-1:0]  rx_data,

  // queued command
  output logic               cmd_valid,
  output logic [4:0]         cmd_tag,
  output logic               cmd_write,
  output logic [16:0]        cmd_sectors,
  output logic [47:0]        cmd_lba,
  output logic               cmd_fua,
  output logic [1:0]         cmd_prio,
  output logic               cmd_bad,

  // mailbox
  input  logic               mbx_full,
  output logic               mbx_valid,
  output logic [159:0]       mbx_fis,
  input  logic               mbx_rx_armed,
  input  logic               mbx_lent,
  input  logic [PAGE_W-1:0]  mbx_page,
  output logic               mbx_data_done,
  output logic               mbx_page_busy,

  // host data phase
  input  logic               wph_open,
  input  logic               wph_valid,
  input  logic [4:0]         wph_tag,
  input  logic [PAGE_W-1:0]  wph_page,
  input  logic [8:0]         wph_words,
  output logic               wchunk_done,
  output logic               wfis_end,
  output logic               rx_err_valid,
  output logic [4:0]         rx_err_tag,
  output logic               rx_page_busy,

  // page writes
  output logic               wr_valid,
  output logic [PAGE_W-1:0]  wr_page,
  output logic [7:0]         wr_addr,
  output logic [127:0]       wr_data
);

  typedef enum logic [2:0] {
    IDLE,
    HEADER,
    DATA_NCQ,
    DATA_MBX,
    DROP
  } state_t;

  state_t      state;
  logic [31:0] dword;
  logic        sof;
  logic        eof;
  logic        err;
  logic        take;

  assign dword = rx_data[31:0];
  assign sof = rx_data[LINK_SOF];
  assign eof = rx_data[LINK_EOF];
  assign err = rx_data[LINK_ERR];

  // Register H2D words
  logic [31:0] header [5];
  logic [2:0]  header_count;

  // data words
  logic [95:0] lanes;
  logic [1:0]  lane;
  logic [7:0]  word;
  logic [4:0]  data_tag;
  logic        word_end;
  logic        stall;
  logic [2:0]  page_settle;
  logic        wr_mbx;

  logic [127:0] assembled;

  assign word_end = (lane == 2'd3) || eof;

  // place the last DWORD in its lane; lanes above it stay zero
  always_comb begin
    assembled = {32'd0, lanes};
    case (lane)
      2'd0: assembled[31:0] = dword;
      2'd1: assembled[63:32] = dword;
      2'd2: assembled[95:64] = dword;
      default: assembled[127:96] = dword;
    endcase
  end

  // hold the data until the scheduler shows the chunk's page
  assign stall = (state == DATA_NCQ) && wph_open && word_end && (!wph_valid || page_settle != 3'd0);
  assign rx_ready = !stall && !link_reset;
  assign take = rx_valid && rx_ready;
  assign rx_page_busy = (state == DATA_NCQ) || (state == DATA_MBX) || wr_valid;
  assign mbx_page_busy = (state == DATA_MBX) || wr_mbx;

  // the lent page stays lent until its last write has left
  assert property (@(posedge clk) disable iff (!rst_n) mbx_page_busy |-> mbx_lent)
    else $error("receiver: host data written into a returned mailbox page");

  // command check at the end of a Register H2D
  logic [31:0] fis_dw [5];
  logic [2:0]  fis_count;
  logic        fis_queued;

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      fis_dw[i] = header[i];
    end
    if (state == HEADER && header_count < 3'd5) begin
      fis_dw[header_count] = dword;
    end
    fis_count = (state == HEADER) ? header_count + 3'd1 : 3'd1;
    if (state != HEADER) begin
      fis_dw[0] = dword;
    end
    fis_queued = (fis_dw[0][23:16] == CMD_FPDMA_READ) || (fis_dw[0][23:16] == CMD_FPDMA_WRITE);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      header_count <= '0;
      for (int i = 0; i < 5; i++) begin
        header[i] <= '0;
      end
      lanes <= '0;
      lane <= '0;
      word <= '0;
      data_tag <= '0;
      page_settle <= '0;
      cmd_valid <= 1'b0;
      cmd_tag <= '0;
      cmd_write <= 1'b0;
      cmd_sectors <= '0;
      cmd_lba <= '0;
      cmd_fua <= 1'b0;
      cmd_prio <= '0;
      cmd_bad <= 1'b0;
      mbx_valid <= 1'b0;
      mbx_fis <= '0;
      mbx_data_done <= 1'b0;
      wchunk_done <= 1'b0;
      wfis_end <= 1'b0;
      rx_err_valid <= 1'b0;
      rx_err_tag <= '0;
      wr_valid <= 1'b0;
      wr_mbx <= 1'b0;
      wr_page <= '0;
      wr_addr <= '0;
      wr_data <= '0;
    end else if (link_reset) begin
      state <= IDLE;
      cmd_valid <= 1'b0;
      mbx_valid <= 1'b0;
      mbx_data_done <= 1'b0;
      wchunk_done <= 1'b0;
      wfis_end <= 1'b0;
      rx_err_valid <= 1'b0;
      wr_valid <= 1'b0;
      wr_mbx <= 1'b0;
    end else begin
      cmd_valid <= 1'b0;
      mbx_valid <= 1'b0;
      mbx_data_done <= 1'b0;
      wchunk_done <= 1'b0;
      wfis_end <= 1'b0;
      rx_err_valid <= 1'b0;
      wr_valid <= 1'b0;
      wr_mbx <= 1'b0;
      if (page_settle != 3'd0) begin
        page_settle <= page_settle - 3'd1;
      end

      // route a finished Register H2D
      if (take && eof && (state == HEADER || (state == IDLE && sof && dword[7:0] == FIS_REG_H2D))) begin
        if (!err && fis_dw[0][15]) begin
          if (fis_queued && cfg_enable) begin
            cmd_valid <= 1'b1;
            cmd_bad <= fis_count != 3'd5;
            cmd_tag <= fis_dw[3][7:3];
            cmd_write <= fis_dw[0][23:16] == CMD_FPDMA_WRITE;
            cmd_sectors <= {fis_dw[2][31:24] == 8'd0 && fis_dw[0][31:24] == 8'd0, fis_dw[2][31:24], fis_dw[0][31:24]};
            cmd_lba <= {fis_dw[2][23:0], fis_dw[1][23:0]};
            cmd_fua <= fis_dw[1][31];
            cmd_prio <= fis_dw[3][15:14];
          end else if (!mbx_full && fis_count == 3'd5) begin
            mbx_valid <= 1'b1;
            mbx_fis <= {fis_dw[4], fis_dw[3], fis_dw[2], fis_dw[1], fis_dw[0]};
          end
        end
      end

      case (state)
        IDLE: begin
          if (take && sof && !eof) begin
            // a frame abandoned by a link reset or a closed data phase leaves lanes partly filled
            lane <= '0;
            lanes <= '0;
            word <= '0;
            if (dword[7:0] == FIS_REG_H2D) begin
              header[0] <= dword;
              header_count <= 3'd1;
              state <= HEADER;
            end else if (dword[7:0] == FIS_DATA && wph_open) begin
              data_tag <= wph_tag;
              state <= DATA_NCQ;
            end else if (dword[7:0] == FIS_DATA && mbx_rx_armed && mbx_lent) begin
              state <= DATA_MBX;
            end else begin
              state <= DROP;
            end
          end
        end

        HEADER: begin
          if (take) begin
            if (header_count < 3'd5) begin
              header[header_count] <= dword;
              header_count <= header_count + 3'd1;
            end
            if (eof) begin
              state <= IDLE;
            end
          end
        end

        // widen host data into the chunk's page
        DATA_NCQ, DATA_MBX: begin
          if (state == DATA_NCQ && !wph_open) begin
            state <= DROP;
          end else if (take) begin
            if (!word_end) begin
              case (lane)
                2'd0: lanes[31:0] <= dword;
                2'd1: lanes[63:32] <= dword;
                default: lanes[95:64] <= dword;
              endcase
              lane <= lane + 2'd1;
            end else begin
              lane <= '0;
              lanes <= '0;
              wr_valid <= (state == DATA_MBX) || wph_valid;
              wr_mbx <= state == DATA_MBX;
              wr_page <= (state == DATA_MBX) ? mbx_page : wph_page;
              wr_addr <= word;
              wr_data <= assembled;
              word <= word + 8'd1;
              if (state == DATA_NCQ && {1'b0, word} == wph_words - 9'd1) begin
                wchunk_done <= 1'b1;
                word <= '0;
                page_settle <= 3'd4;
              end
            end
            if (eof) begin
              if (state == DATA_NCQ) begin
                wfis_end <= 1'b1;
                rx_err_valid <= err;
                rx_err_tag <= data_tag;
              end else begin
                mbx_data_done <= !err;
              end
              state <= IDLE;
            end
          end
        end

        DROP: begin
          if (take && eof) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
