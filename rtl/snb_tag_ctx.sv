// Tag contexts
module snb_tag_ctx
  import snb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    link_reset,

  // queued command from the receiver
  input  logic                    cmd_valid,
  input  logic [4:0]              cmd_tag,
  input  logic                    cmd_write,
  input  logic [16:0]             cmd_sectors,
  input  logic [47:0]             cmd_lba,
  input  logic                    cmd_fua,
  input  logic [1:0]              cmd_prio,
  input  logic                    cmd_bad,

  // Register D2H answer
  output logic                    d2h_valid,
  output logic                    d2h_err,
  input  logic                    d2h_ready,

  // part start
  output logic                    ps_valid,
  output logic [4:0]              ps_tag,
  output logic                    ps_write,
  output logic [7:0]              ps_sectors,
  output logic                    ps_first,
  output logic                    ps_last,

  // submission
  input  logic                    sub_valid,
  input  logic [4:0]              sub_tag,
  output logic                    sub_ready,
  output logic                    job_valid,
  input  logic                    job_ready,
  output logic [4:0]              job_tag,
  output logic                    job_write,
  output logic [47:0]             job_lba,
  output logic [7:0]              job_sectors,
  output logic                    job_fua,

  // completions and link progress
  input  logic                    cqe_ev_valid,
  input  logic [4:0]              cqe_ev_tag,
  input  logic                    cqe_ev_err,
  input  logic [14:0]             cqe_ev_status,
  input  logic [NUM_TAGS-1:0]     tag_finished,
  input  logic                    pld_valid,
  input  logic [4:0]              pld_tag,

  // errors
  input  logic                    rx_err_valid,
  input  logic [4:0]              rx_err_tag,
  input  logic                    tx_err_valid,
  input  logic [4:0]              tx_err_tag,
  input  logic [3:0]              tx_err_cause,
  input  logic                    sdb_fail,
  input  logic                    err_clear,

  // block state
  output logic                    abort,
  output logic                    abort_error,
  output logic                    error_state,
  output logic                    err_event,
  output logic [4:0]              err_tag,
  output logic [3:0]              err_cause,
  output logic [14:0]             err_status,
  output logic                    draining,
  output logic                    drain_done,
  output logic [NUM_TAGS-1:0]     tag_drain,
  output logic [NUM_TAGS-1:0]     tag_at_drive,
  output logic [NUM_TAGS*17-1:0]  tag_total,
  output logic [NUM_TAGS*9-1:0]   tag_part
);

  // per-tag state
  logic [NUM_TAGS-1:0] busy;
  logic [NUM_TAGS-1:0] at_drive;
  logic [NUM_TAGS-1:0] part_cqe;
  logic [NUM_TAGS-1:0] part_link;
  logic [NUM_TAGS-1:0] dir;
  logic [16:0]         total [NUM_TAGS];
  logic [8:0]          part [NUM_TAGS];

  // command check
  logic       accept;
  logic       reject;
  logic       reject_error;
  logic [3:0] reject_cause;
  logic       first_last;

  assign first_last = cmd_sectors <= 17'd128;
  assign accept = cmd_valid && !link_reset && !cmd_bad && !error_state && !busy[cmd_tag] && !tag_drain[cmd_tag];
  assign reject = cmd_valid && !link_reset && !accept;
  assign reject_error = reject && !error_state;
  assign reject_cause = cmd_bad ? CAUSE_MALFORMED : CAUSE_BUSY_TAG;

  // context memory
  logic        ctx_req;
  logic        ctx_we;
  logic [4:0]  ctx_addr;
  logic [91:0] ctx_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  // count and priority are kept for the context but read back from flops
  logic [91:0] ctx_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        ctx_rvalid;

  snb_sram_ctx u_ctx_ram (
    .clk    (clk),
    .req    (ctx_req),
    .we     (ctx_we),
    .addr   (ctx_addr),
    .wdata  (ctx_wdata),
    .rdata  (ctx_rdata),
    .rvalid (ctx_rvalid)
  );

  // submission read
  typedef enum logic [2:0] {
    SUB_IDLE,
    SUB_READ,
    SUB_DATA,
    SUB_SUM,
    SUB_CARRY,
    SUB_JOB
  } sub_state_t;

  sub_state_t  sub_state;
  logic [4:0]  sub_t;
  logic [47:0] sub_base;
  logic [8:0]  sub_part;
  logic [16:0] sub_total;
  logic        sub_carry;
  logic [2:0]  sub_ones;
  logic [16:0] sub_total_m1;

  assign sub_total_m1 = sub_total - 17'd1;

  assign sub_ready = (sub_state == SUB_IDLE) && !accept;
  assign ctx_req = accept || (sub_valid && sub_ready);
  assign ctx_we = accept;
  assign ctx_addr = accept ? cmd_tag : sub_tag;
  assign ctx_wdata = {23'd0, cmd_sectors, cmd_write, cmd_prio, cmd_fua, cmd_lba};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sub_state <= SUB_IDLE;
      sub_t <= '0;
      sub_base <= '0;
      sub_carry <= 1'b0;
      sub_ones <= '0;
      sub_part <= '0;
      sub_total <= '0;
      job_valid <= 1'b0;
      job_tag <= '0;
      job_write <= 1'b0;
      job_lba <= '0;
      job_sectors <= '0;
      job_fua <= 1'b0;
    end else begin
      case (sub_state)
        SUB_IDLE: begin
          if (sub_valid && sub_ready) begin
            sub_t <= sub_tag;
            sub_state <= SUB_READ;
          end
        end

        SUB_READ: begin
          sub_part <= part[sub_t];
          sub_total <= total[sub_t];
          sub_state <= SUB_DATA;
        end

        SUB_DATA: begin
          if (ctx_rvalid) begin
            sub_base <= ctx_rdata[47:0];
            job_fua <= ctx_rdata[48];
            job_write <= ctx_rdata[51];
            sub_state <= SUB_SUM;
          end
        end

        // Add the part offset in two cycles. Each byte of the upper 32 bits
        // is incremented on its own beside the low add, and the carry step
        // then keeps a byte's increment only where the carry reaches it, so
        // neither cycle holds a carry chain longer than 16 bits.
        SUB_SUM: begin
          {sub_carry, job_lba[15:0]} <= {1'b0, sub_base[15:0]} + {1'b0, sub_part, 7'd0};
          for (int b = 0; b < 4; b++) begin
            job_lba[16 + 8*b +: 8] <= sub_base[16 + 8*b +: 8] + 8'd1;
          end
          for (int b = 0; b < 3; b++) begin
            sub_ones[b] <= &sub_base[16 + 8*b +: 8];
          end
          sub_state <= SUB_CARRY;
        end

        // restore the bytes that the carry does not reach
        SUB_CARRY: begin
          if (!sub_carry) begin
            job_lba[23:16] <= sub_base[23:16];
          end
          if (!(sub_carry && sub_ones[0])) begin
            job_lba[31:24] <= sub_base[31:24];
          end
          if (!(sub_carry && (&sub_ones[1:0]))) begin
            job_lba[39:32] <= sub_base[39:32];
          end
          if (!(sub_carry && (&sub_ones))) begin
            job_lba[47:40] <= sub_base[47:40];
          end
          job_tag <= sub_t;
          if (sub_part == 9'(sub_total_m1 >> 7)) begin
            job_sectors <= {1'b0, sub_total_m1[6:0]} + 8'd1;
          end else begin
            job_sectors <= 8'd128;
          end
          job_valid <= 1'b1;
          sub_state <= SUB_JOB;
        end

        SUB_JOB: begin
          if (job_ready) begin
            job_valid <= 1'b0;
            sub_state <= SUB_IDLE;
          end
        end

        default: begin
          sub_state <= SUB_IDLE;
        end
      endcase

      if (abort) begin
        job_valid <= 1'b0;
        sub_state <= SUB_IDLE;
      end
    end
  end

  // errors, first one kept until cleared
  logic        error_hit;
  logic [4:0]  error_hit_tag;
  logic [3:0]  error_hit_cause;
  logic [14:0] error_hit_status;
  logic        cqe_error;
  logic        link_reset_d;
  logic        link_abort;

  assign cqe_error = cqe_ev_valid && cqe_ev_err && busy[cqe_ev_tag] && at_drive[cqe_ev_tag];
  assign link_abort = link_reset && !link_reset_d;

  always_comb begin
    error_hit = 1'b1;
    error_hit_tag = '0;
    error_hit_cause = '0;
    error_hit_status = '0;
    if (cqe_error) begin
      error_hit_tag = cqe_ev_tag;
      error_hit_cause = CAUSE_CQE;
      error_hit_status = cqe_ev_status;
    end else if (rx_err_valid) begin
      error_hit_tag = rx_err_tag;
      error_hit_cause = CAUSE_RX_CRC;
    end else if (tx_err_valid) begin
      error_hit_tag = tx_err_tag;
      error_hit_cause = tx_err_cause;
    end else if (sdb_fail) begin
      error_hit_cause = CAUSE_RETRY;
    end else if (reject_error) begin
      error_hit_tag = cmd_tag;
      error_hit_cause = reject_cause;
    end else begin
      error_hit = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_state <= 1'b0;
      err_event <= 1'b0;
      err_tag <= '0;
      err_cause <= '0;
      err_status <= '0;
      abort <= 1'b0;
      abort_error <= 1'b0;
      link_reset_d <= 1'b0;
    end else begin
      link_reset_d <= link_reset;
      err_event <= 1'b0;
      abort <= link_abort;
      abort_error <= 1'b0;
      if (link_reset) begin
        error_state <= 1'b0;
      end else if (error_hit && !error_state) begin
        error_state <= 1'b1;
        err_event <= 1'b1;
        err_tag <= error_hit_tag;
        err_cause <= error_hit_cause;
        err_status <= error_hit_status;
        abort <= 1'b1;
        abort_error <= 1'b1;
      end else if (err_clear) begin
        error_state <= 1'b0;
      end
    end
  end

  // Register D2H for every queued command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d2h_valid <= 1'b0;
      d2h_err <= 1'b0;
    end else if (link_reset) begin
      d2h_valid <= 1'b0;
    end else if (cmd_valid) begin
      d2h_valid <= 1'b1;
      d2h_err <= reject;
    end else if (d2h_ready) begin
      d2h_valid <= 1'b0;
    end
  end

  // advance scan over the tags
  logic [4:0]  scan_tag;
  logic        adv_valid;
  logic [4:0]  adv_tag;
  logic        adv_write;
  logic [8:0]  adv_part;
  logic [16:0] adv_total;
  logic        adv_take;
  logic        adv_last;
  logic [8:0]  adv_last_part;

  logic [16:0] adv_total_m1;

  assign adv_total_m1 = adv_total - 17'd1;
  assign adv_last_part = 9'(adv_total_m1 >> 7);
  assign adv_last = adv_part == adv_last_part;
  assign adv_take = adv_valid && !accept && !abort && busy[adv_tag] && part_cqe[adv_tag] && part_link[adv_tag];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_tag <= '0;
      adv_valid <= 1'b0;
      adv_tag <= '0;
      adv_write <= 1'b0;
      adv_part <= '0;
      adv_total <= '0;
    end else begin
      scan_tag <= scan_tag + 5'd1;
      adv_valid <= busy[scan_tag] && part_cqe[scan_tag] && part_link[scan_tag]
                   && (part[scan_tag] != 9'((total[scan_tag] - 17'd1) >> 7));
      adv_tag <= scan_tag;
      adv_write <= dir[scan_tag];
      adv_part <= part[scan_tag] + 9'd1;
      adv_total <= total[scan_tag];
    end
  end

  // part start, from a new command or the next part
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ps_valid <= 1'b0;
      ps_tag <= '0;
      ps_write <= 1'b0;
      ps_sectors <= '0;
      ps_first <= 1'b0;
      ps_last <= 1'b0;
    end else begin
      ps_valid <= accept || adv_take;
      if (accept) begin
        ps_tag <= cmd_tag;
        ps_write <= cmd_write;
        ps_sectors <= first_last ? cmd_sectors[7:0] : 8'd128;
        ps_first <= 1'b1;
        ps_last <= first_last;
      end else if (adv_take) begin
        ps_tag <= adv_tag;
        ps_write <= adv_write;
        ps_sectors <= adv_last ? {1'b0, adv_total_m1[6:0]} + 8'd1 : 8'd128;
        ps_first <= 1'b0;
        ps_last <= adv_last;
      end
    end
  end

  // per-tag flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      at_drive <= '0;
      part_cqe <= '0;
      part_link <= '0;
      tag_drain <= '0;
    end else begin
      for (int t = 0; t < NUM_TAGS; t++) begin
        logic cqe_hit;
        logic job_take;
        cqe_hit = cqe_ev_valid && (cqe_ev_tag == 5'(t)) && at_drive[t];
        job_take = job_valid && job_ready && (job_tag == 5'(t));

        // a tag whose entry reached the ring drains until its completion
        if (abort) begin
          busy[t] <= 1'b0;
          part_cqe[t] <= 1'b0;
          part_link[t] <= 1'b0;
          tag_drain[t] <= (at_drive[t] || job_take) && !cqe_hit;
          at_drive[t] <= (at_drive[t] || job_take) && !cqe_hit;
        end else begin
          if (accept && cmd_tag == 5'(t)) begin
            busy[t] <= 1'b1;
            part_cqe[t] <= 1'b0;
            part_link[t] <= 1'b0;
          end else if (adv_take && adv_tag == 5'(t)) begin
            part_cqe[t] <= 1'b0;
            part_link[t] <= 1'b0;
          end else begin
            if (cqe_hit) begin
              part_cqe[t] <= 1'b1;
            end
            if (pld_valid && pld_tag == 5'(t)) begin
              part_link[t] <= 1'b1;
            end
          end
          if (tag_finished[t]) begin
            busy[t] <= 1'b0;
          end
          if (job_take) begin
            at_drive[t] <= 1'b1;
          end else if (cqe_hit) begin
            at_drive[t] <= 1'b0;
          end
          if (cqe_hit) begin
            tag_drain[t] <= 1'b0;
          end
        end
      end
    end
  end

  assign tag_at_drive = at_drive;

  // only a tag with a part at the drive takes a completion
  assert property (@(posedge clk) disable iff (!rst_n) cqe_ev_valid |-> at_drive[cqe_ev_tag])
    else $error("tag context: completion for tag %0d, which has no part at the drive", cqe_ev_tag);

  // command fields kept in flops for the scheduler; they load only on a new command or part
  logic gclk_cmd;

  snb_clock_gate u_cmd_gate (
    .clk     (clk),
    .en      (accept || adv_take || !rst_n),
    .test_en (scan_en),
    .gclk    (gclk_cmd)
  );

  always_ff @(posedge gclk_cmd) begin
    if (!rst_n) begin
      dir <= '0;
      for (int t = 0; t < NUM_TAGS; t++) begin
        total[t] <= '0;
        part[t] <= '0;
      end
    end else begin
      for (int t = 0; t < NUM_TAGS; t++) begin
        if (accept && cmd_tag == 5'(t)) begin
          dir[t] <= cmd_write;
          total[t] <= cmd_sectors;
          part[t] <= '0;
        end else if (adv_take && adv_tag == 5'(t)) begin
          part[t] <= adv_part;
        end
      end
    end
  end

  for (genvar t = 0; t < NUM_TAGS; t++) begin : g_flat
    assign tag_total[t*17 +: 17] = total[t];
    assign tag_part[t*9 +: 9] = part[t];
  end

  // drain status
  logic draining_d;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining <= 1'b0;
      draining_d <= 1'b0;
      drain_done <= 1'b0;
    end else begin
      draining <= |tag_drain;
      draining_d <= draining;
      drain_done <= draining_d && !draining;
    end
  end

endmodule
