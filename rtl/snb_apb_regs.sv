// APB register file
module snb_apb_regs
  import snb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // APB
  input  logic                  psel,
  input  logic                  penable,
  input  logic                  pwrite,
  input  logic [11:0]           paddr,
  input  logic [31:0]           pwdata,
  output logic [31:0]           prdata,
  output logic                  pready,
  output logic                  pslverr,
  output logic                  irq,

  // operations to the core
  output logic                  a_req,
  output logic [2:0]            a_op,
  output logic [2:0]            a_ctrl,
  output logic [39:12]          a_sq_base,
  output logic [39:10]          a_cq_base,
  output logic [39:12]          a_prp_base,
  output logic [39:21]          a_data_base,
  output logic [223:0]          a_tx_fis,
  output logic [2:0]            a_tx_len,
  output logic                  a_tx_data,
  output logic [10:0]           a_tx_dwords,
  output logic [1:0]            a_page_ctrl,
  output logic [9:0]            a_page_addr,
  output logic [31:0]           a_page_wdata,
  input  logic                  a_ack,
  input  logic [31:0]           a_rdata,
  input  logic                  a_err,

  // status and events from the core
  input  logic                  core_alive,
  input  logic                  b_req,
  input  logic [NUM_EVENTS-1:0] b_events,
  input  logic [STATUS_W-1:0]   b_status,
  input  logic [23:0]           b_err_info,
  input  logic [14:0]           b_flush_status,
  input  logic [159:0]          b_mbx_fis,
  output logic                  b_ack
);

  localparam logic [31:0] ID_VALUE = 32'h534E_4201;

  // synchronize the handshakes
  logic a_ack_sync;
  logic b_req_sync;
  logic core_up;

  snb_sync u_a_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (a_ack),
    .q     (a_ack_sync)
  );

  // no APB reset, see the drop of a_req below
  snb_sync u_core_up_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_alive),
    .q     (core_up)
  );

  snb_sync u_b_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (b_req),
    .q     (b_req_sync)
  );

  // copies of the core's state
  logic [STATUS_W-1:0] status;
  logic [23:0]         err_info;
  logic [14:0]         flush_status;
  logic [31:0]         rx_fis [5];
  logic [6:0]          irq_status;
  logic [6:0]          irq_enable;
  logic                commit_busy;
  logic                committed;
  logic                config_wanted;
  logic                tx_busy;
  logic                flush_busy;
  logic                rx_full;
  logic [11:0]         tx_dwords_field;
  logic                b_take;
  logic                channel_free;

  // while the core is in reset both toggles sit at 0, so its reset never looks like a transfer
  assign b_take = core_up && (b_req_sync != b_ack);
  assign channel_free = !a_req && !a_ack_sync;

  // decode the address
  logic        known;
  logic        page_data;
  logic [31:0] read_value;

  assign page_data = paddr == 12'h0A8;

  always_comb begin
    known = 1'b1;
    read_value = '0;
    case (paddr)
      12'h000: read_value = ID_VALUE;
      12'h004: read_value = {29'd0, a_ctrl};
      12'h008: read_value = {31'd0, commit_busy};
      12'h010: read_value = {a_sq_base[31:12], 12'd0};
      12'h014: read_value = {24'd0, a_sq_base[39:32]};
      12'h018: read_value = {a_cq_base[31:10], 10'd0};
      12'h01C: read_value = {24'd0, a_cq_base[39:32]};
      12'h020: read_value = {a_prp_base[31:12], 12'd0};
      12'h024: read_value = {24'd0, a_prp_base[39:32]};
      12'h028: read_value = {a_data_base[31:21], 21'd0};
      12'h02C: read_value = {24'd0, a_data_base[39:32]};
      12'h030: read_value = {19'd0, status[8:4], 1'b0, flush_busy, tx_busy, rx_full, status[3:0]};
      12'h034: read_value = {25'd0, irq_status};
      12'h038: read_value = {25'd0, irq_enable};
      12'h040: read_value = {1'b0, err_info[23:9], 4'd0, err_info[8:5], 3'd0, err_info[4:0]};
      12'h044: read_value = '0;
      12'h048: read_value = '0;
      12'h04C: read_value = {17'd0, flush_status};
      12'h050: read_value = rx_fis[0];
      12'h054: read_value = rx_fis[1];
      12'h058: read_value = rx_fis[2];
      12'h05C: read_value = rx_fis[3];
      12'h060: read_value = rx_fis[4];
      12'h064: read_value = {31'd0, rx_full};
      12'h080: read_value = a_tx_fis[31:0];
      12'h084: read_value = a_tx_fis[63:32];
      12'h088: read_value = a_tx_fis[95:64];
      12'h08C: read_value = a_tx_fis[127:96];
      12'h090: read_value = a_tx_fis[159:128];
      12'h094: read_value = a_tx_fis[191:160];
      12'h098: read_value = a_tx_fis[223:192];
      12'h09C: read_value = {tx_busy, 3'd0, tx_dwords_field, 7'd0, a_tx_data, 5'd0, a_tx_len};
      12'h0A0: read_value = {30'd0, status[9], a_page_ctrl[0]};
      12'h0A4: read_value = {22'd0, a_page_addr};
      12'h0A8: read_value = '0;
      default: known = 1'b0;
    endcase
  end

  assign a_tx_dwords = tx_dwords_field[10:0];

  // APB transfers: one wait state, more while the core is busy
  typedef enum logic [1:0] {
    P_IDLE,
    P_CORE,
    P_DONE
  } p_state_t;

  p_state_t p_state;
  logic     access;
  logic     write_now;
  logic     auto_config;

  assign access = psel && penable && !pready && (p_state == P_IDLE);
  assign write_now = access && pwrite && channel_free && !page_data;
  assign auto_config = (p_state == P_IDLE) && !access && channel_free && config_wanted && committed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_state <= P_IDLE;
      prdata <= '0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      a_req <= 1'b0;
      a_op <= '0;
      a_ctrl <= '0;
      a_sq_base <= '0;
      a_cq_base <= '0;
      a_prp_base <= '0;
      a_data_base <= '0;
      a_tx_fis <= '0;
      a_tx_len <= 3'd1;
      a_tx_data <= 1'b0;
      tx_dwords_field <= '0;
      a_page_ctrl <= '0;
      a_page_addr <= '0;
      a_page_wdata <= '0;
      irq_enable <= '0;
      commit_busy <= 1'b0;
      committed <= 1'b0;
      tx_busy <= 1'b0;
      flush_busy <= 1'b0;
      rx_full <= 1'b0;
    end else begin
      if (a_req && a_ack_sync) begin
        a_req <= 1'b0;
        if (a_op == OP_CONFIG) begin
          commit_busy <= 1'b0;
        end
      end

      // resend the configuration to a core that left reset
      if (auto_config) begin
        a_req <= 1'b1;
        a_op <= OP_CONFIG;
        commit_busy <= 1'b1;
      end

      // a link reset drops the mailbox FIS, a core reset also the flush
      if (b_take && (b_events[EV_MBX_TX_DONE] || b_events[EV_LINK_RESET] || b_events[EV_CFG_WANTED])) begin
        tx_busy <= 1'b0;
      end
      if (b_take && (b_events[EV_FLUSH_DONE] || b_events[EV_CFG_WANTED])) begin
        flush_busy <= 1'b0;
      end
      if (b_take && b_events[EV_MBX_FULL]) begin
        rx_full <= 1'b1;
      end

      case (p_state)
        P_IDLE: begin
          if (access && page_data) begin
            if (channel_free) begin
              a_req <= 1'b1;
              a_op <= pwrite ? OP_PAGE_WRITE : OP_PAGE_READ;
              a_page_wdata <= pwdata;
              p_state <= P_CORE;
            end
          end else if (access && (!pwrite || channel_free)) begin
            pready <= 1'b1;
            prdata <= pwrite ? 32'd0 : read_value;
            pslverr <= !known;
            p_state <= P_DONE;
          end
        end

        // the core makes a page access; a core reset drops the request (below) and the
        // access ends with an error, as the reset takes the page back
        P_CORE: begin
          if (a_req && a_ack_sync) begin
            prdata <= a_err ? 32'd0 : a_rdata;
            pready <= 1'b1;
            pslverr <= a_err;
            if (!a_err) begin
              a_page_addr <= a_page_addr + 10'd1;
            end
            p_state <= P_DONE;
          end else if (!a_req || !core_up) begin
            prdata <= 32'd0;
            pready <= 1'b1;
            pslverr <= 1'b1;
            p_state <= P_DONE;
          end
        end

        P_DONE: begin
          pready <= 1'b0;
          pslverr <= 1'b0;
          p_state <= P_IDLE;
        end

        default: begin
          p_state <= P_IDLE;
        end
      endcase

      // register writes
      if (write_now) begin
        case (paddr)
          12'h004: a_ctrl <= pwdata[2:0];
          12'h008: begin
            if (pwdata[0]) begin
              a_req <= 1'b1;
              a_op <= OP_CONFIG;
              commit_busy <= 1'b1;
              committed <= 1'b1;
            end
          end
          12'h010: a_sq_base[31:12] <= pwdata[31:12];
          12'h014: a_sq_base[39:32] <= pwdata[7:0];
          12'h018: a_cq_base[31:10] <= pwdata[31:10];
          12'h01C: a_cq_base[39:32] <= pwdata[7:0];
          12'h020: a_prp_base[31:12] <= pwdata[31:12];
          12'h024: a_prp_base[39:32] <= pwdata[7:0];
          12'h028: a_data_base[31:21] <= pwdata[31:21];
          12'h02C: a_data_base[39:32] <= pwdata[7:0];
          12'h038: irq_enable <= pwdata[6:0];
          12'h044: begin
            if (pwdata[0]) begin
              a_req <= 1'b1;
              a_op <= OP_ERR_CLEAR;
            end
          end
          12'h048: begin
            if (pwdata[0]) begin
              a_req <= 1'b1;
              a_op <= OP_FLUSH;
              flush_busy <= 1'b1;
            end
          end
          12'h064: begin
            if (pwdata[0]) begin
              a_req <= 1'b1;
              a_op <= OP_MBX_RELEASE;
              rx_full <= 1'b0;
            end
          end
          12'h080: a_tx_fis[31:0] <= pwdata;
          12'h084: a_tx_fis[63:32] <= pwdata;
          12'h088: a_tx_fis[95:64] <= pwdata;
          12'h08C: a_tx_fis[127:96] <= pwdata;
          12'h090: a_tx_fis[159:128] <= pwdata;
          12'h094: a_tx_fis[191:160] <= pwdata;
          12'h098: a_tx_fis[223:192] <= pwdata;
          12'h09C: begin
            a_tx_len <= pwdata[2:0];
            a_tx_data <= pwdata[8];
            tx_dwords_field <= pwdata[27:16];
            if (pwdata[31] && !tx_busy) begin
              a_req <= 1'b1;
              a_op <= OP_MBX_GO;
              tx_busy <= 1'b1;
            end
          end
          12'h0A0: begin
            a_page_ctrl <= pwdata[1:0];
            a_req <= 1'b1;
            a_op <= OP_PAGE_CTRL;
          end
          12'h0A4: a_page_addr <= pwdata[9:0];
          default: begin
          end
        endcase
      end

      // A core reset drops the operation on its way. The reset clears the core's
      // synchronizer of a_req, so a request still held when the core leaves reset
      // would be carried out again, or for the first time after GO or FLUSH_BUSY
      // cleared. core_up falls within three APB cycles of the reset, and a_req a
      // cycle later, before the shortest core reset ends. The synchronizer
      // of core_up has no APB reset and follows the core through an APB reset,
      // which lasts seven cycles, so core_up reads 0 only around a core reset,
      // also in the first cycles after an APB reset.
      if (!core_up) begin
        a_req <= 1'b0;
      end
    end
  end

  // take status and events from the core
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_ack <= 1'b0;
      status <= '0;
      err_info <= '0;
      flush_status <= '0;
      for (int i = 0; i < 5; i++) begin
        rx_fis[i] <= '0;
      end
      irq_status <= '0;
      config_wanted <= 1'b0;
    end else begin
      if (!core_up) begin
        b_ack <= 1'b0;
      end else if (b_take) begin
        b_ack <= b_req_sync;
        status <= b_status;
        err_info <= b_err_info;
        flush_status <= b_flush_status;
        for (int i = 0; i < 5; i++) begin
          rx_fis[i] <= b_mbx_fis[i*32 +: 32];
        end
      end

      if (b_take && b_events[EV_CFG_WANTED]) begin
        config_wanted <= 1'b1;
      end else if (auto_config) begin
        config_wanted <= 1'b0;
      end

      // events win over a clear in the same cycle
      irq_status <= (irq_status & ~((write_now && paddr == 12'h034) ? pwdata[6:0] : 7'd0))
                    | (b_take ? b_events[6:0] : 7'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

endmodule
