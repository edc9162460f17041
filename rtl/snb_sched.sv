// Page and chunk scheduler
module snb_sched
  import snb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    cfg_auto_act,
  input  logic                    cfg_buf_offset,
  input  logic                    abort,
  input  logic                    link_reset,
  input  logic [NUM_TAGS-1:0]     tag_drain,

  // part start
  input  logic                    ps_valid,
  input  logic [4:0]              ps_tag,
  input  logic                    ps_write,
  input  logic [7:0]              ps_sectors,
  input  logic                    ps_first,
  input  logic                    ps_last,
  input  logic [NUM_TAGS*17-1:0]  tag_total,
  input  logic [NUM_TAGS*9-1:0]   tag_part,

  // submission and part progress
  output logic                    sub_valid,
  output logic [4:0]              sub_tag,
  input  logic                    sub_ready,
  output logic                    pld_valid,
  output logic [4:0]              pld_tag,

  // chunk ownership for the AXI slave
  input  logic                    own_req_valid,
  input  logic [4:0]              own_req_tag,
  input  logic [3:0]              own_req_chunk,
  input  logic                    own_req_write,
  input  logic [12:0]             own_req_bytes,
  output logic                    own_resp_valid,
  output logic                    own_resp_err,
  output logic                    own_resp_retry,
  output logic [PAGE_W-1:0]       own_resp_page,
  input  logic                    xfer_done_valid,
  input  logic [4:0]              xfer_done_tag,
  input  logic [3:0]              xfer_done_chunk,
  /* verilator lint_off UNUSEDSIGNAL */
  // the direction is implied by the tag's command
  input  logic                    xfer_done_write,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [12:0]             xfer_done_bytes,

  // link requests to the transmitter
  output logic                    lreq_valid,
  input  logic                    lreq_ready,
  output logic [1:0]              lreq_kind,
  output logic [4:0]              lreq_tag,
  output logic                    lreq_write,
  output logic [31:0]             lreq_offset,
  output logic [31:0]             lreq_count,
  output logic                    lreq_auto,
  output logic [PAGE_W-1:0]       lreq_page,
  output logic [10:0]             lreq_dwords,
  output logic                    lreq_last,
  input  logic                    data_sent,
  output logic                    phase_open,
  input  logic                    tx_page_busy,

  // host data into pages
  output logic                    wph_open,
  output logic                    wph_valid,
  output logic [4:0]              wph_tag,
  output logic [PAGE_W-1:0]       wph_page,
  output logic [8:0]              wph_words,
  input  logic                    wchunk_done,
  input  logic                    wfis_end,
  input  logic                    rx_page_busy,

  // page lent to the mailbox
  input  logic                    lend_req,
  output logic                    lent,
  output logic [PAGE_W-1:0]       lent_page,
  output logic [4:0]              free_pages
);

  localparam int P = NUM_PAGES;
  localparam int T = NUM_TAGS;

  // page table
  logic [2:0]  pg_state [P];
  logic [4:0]  pg_tag [P];
  logic [3:0]  pg_chunk [P];
  logic [3:0]  pg_sect [P];
  logic [12:0] pg_req [P];
  logic [12:0] pg_moved [P];
  logic [8:0]  pg_bursts [P];

  // per-tag chunk state
  logic [T-1:0] t_run;
  logic [T-1:0] t_write;
  logic [T-1:0] t_last;
  logic [T-1:0] t_first;
  logic [T-1:0] t_big;
  logic [T-1:0] t_sub;
  logic [T-1:0] t_drs;
  logic [T-1:0] t_in_fifo;
  logic [2:0]   t_tail [T];
  logic [4:0]   t_chunks [T];
  logic [4:0]   t_al [T];
  logic [4:0]   t_held [T];
  logic [4:0]   t_lk [T];
  logic [4:0]   t_filled [T];
  logic [3:0]   t_dr [T];

  // sectors of chunk c: eight, or the rest in the part's last chunk
  function automatic logic [3:0] chunk_sectors(input logic [2:0] sectors_low, input logic [4:0] chunks,
                                               input logic [4:0] c);
    if (c == chunks - 5'd1 && sectors_low != 3'd0) begin
      return {1'b0, sectors_low};
    end
    return 4'd8;
  endfunction

  // free pages
  logic [P-1:0]      pg_free;
  logic              any_free;
  logic [PAGE_W-1:0] first_free;
  logic [4:0]        free_count;

  function automatic logic [4:0] popcount(input logic [P-1:0] bits);
    logic [4:0] count;
    count = '0;
    for (int p = 0; p < P; p++) begin
      count = count + {4'd0, bits[p]};
    end
    return count;
  endfunction

  for (genvar p = 0; p < P; p++) begin : g_free
    assign pg_free[p] = pg_state[p] == PG_FREE;
  end

  assign any_free = |pg_free;

  always_comb begin
    first_free = '0;
    for (int p = P - 1; p >= 0; p--) begin
      if (pg_free[p]) begin
        first_free = PAGE_W'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= '0;
    end else begin
      free_count <= popcount(pg_free);
    end
  end

  assign free_pages = free_count;

  // wait FIFO of tags, in arrival order
  logic [4:0] fifo_mem [T];
  logic [5:0] fifo_head;
  logic [5:0] fifo_tail;
  logic       fifo_empty;
  logic [4:0] fifo_top;
  logic       fifo_push;
  logic [4:0] fifo_push_tag;
  logic       fifo_pop;

  assign fifo_empty = fifo_head == fifo_tail;
  assign fifo_top = fifo_mem[fifo_head[4:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      for (int i = 0; i < T; i++) begin
        fifo_mem[i] <= '0;
      end
    end else if (abort || link_reset) begin
      fifo_head <= '0;
      fifo_tail <= '0;
    end else begin
      if (fifo_push) begin
        fifo_mem[fifo_tail[4:0]] <= fifo_push_tag;
        fifo_tail <= fifo_tail + 6'd1;
      end
      if (fifo_pop) begin
        fifo_head <= fifo_head + 6'd1;
      end
    end
  end

  // scan over tags for re-entry and second pages
  logic [4:0] scan_tag;
  logic       scan_reenter;
  logic       scan_second;
  logic [4:0] scan_hit_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_tag <= '0;
      scan_reenter <= 1'b0;
      scan_second <= 1'b0;
      scan_hit_tag <= '0;
    end else begin
      scan_tag <= scan_tag + 5'd1;
      scan_hit_tag <= scan_tag;
      scan_reenter <= t_run[scan_tag] && t_sub[scan_tag] && !t_big[scan_tag] && !t_in_fifo[scan_tag]
                      && (t_held[scan_tag] == 5'd0) && (t_al[scan_tag] < t_chunks[scan_tag]);
      scan_second <= t_run[scan_tag] && t_sub[scan_tag] && !t_big[scan_tag] && !t_in_fifo[scan_tag]
                     && (t_held[scan_tag] == 5'd1) && (t_al[scan_tag] < t_chunks[scan_tag]);
    end
  end

  // push new parts first, re-entries when the port is free
  logic ps_continues_big;
  logic big_active;
  logic [4:0] big_tag;

  assign ps_continues_big = big_active && (big_tag == ps_tag);
  assign fifo_push = (ps_valid && !ps_continues_big)
                     || (scan_reenter && !ps_valid && !t_in_fifo[scan_hit_tag] && t_run[scan_hit_tag]);
  assign fifo_push_tag = ps_valid ? ps_tag : scan_hit_tag;

  // allocation
  typedef enum logic [1:0] {
    AL_IDLE,
    AL_MULTI,
    AL_SUB
  } al_state_t;

  al_state_t  al_state;
  logic       al_cool;
  logic [4:0] al_tag;
  logic [4:0] al_count;
  logic       al_do;
  logic       al_lend;
  logic [4:0] al_do_tag;

  // Without buffer offsets a write is submitted only once its data phase opens. Submitted earlier,
  // the drive's read of its first chunk would hold the read channel while another command owns the
  // link, and that command may need the same channel to free its pages.
  logic       late_sub;
  logic [4:0] late_sub_tag;
  logic       defer_sub;

  // ownership wait, set by the ownership engine below
  logic       own_waiting;
  logic [4:0] own_wait_tag;
  logic [3:0] own_wait_chunk;

  // pages the head of the FIFO needs
  logic [4:0] head_need;
  logic [4:0] head_left;
  logic [4:0] head_reserve;
  logic       head_blocked;

  assign head_left = t_chunks[fifo_top] - t_al[fifo_top];

  always_comb begin
    if (!cfg_buf_offset && !t_big[fifo_top]) begin
      head_need = head_left;
    end else if (!cfg_buf_offset) begin
      head_need = (head_left > 5'd2) ? 5'd2 : head_left;
    end else begin
      head_need = (head_left != 5'd0) ? 5'd1 : 5'd0;
    end
  end

  // keep two pages for the one long command while it runs without offsets
  assign head_reserve = (big_active && big_tag != fifo_top) ? 5'd2 : 5'd0;
  assign head_blocked = t_big[fifo_top] && big_active && (big_tag != fifo_top);

  // the long command takes its pages outside the FIFO
  logic       big_wants;
  logic [4:0] big_need;
  logic [4:0] big_left;

  assign big_left = t_chunks[big_tag] - t_al[big_tag];
  assign big_need = (t_held[big_tag] == 5'd0 && big_left > 5'd1) ? 5'd2 : 5'd1;
  assign big_wants = big_active && t_run[big_tag] && (t_held[big_tag] < 5'd2) && (big_left != 5'd0);

  logic own_wants;
  logic second_ok;
  logic [4:0] second_margin;

  assign own_wants = own_waiting && t_run[own_wait_tag] && (t_al[own_wait_tag] == {1'b0, own_wait_chunk});
  assign second_margin = (fifo_empty ? 5'd0 : head_need) + head_reserve;
  assign second_ok = scan_second && t_run[scan_hit_tag] && (t_held[scan_hit_tag] == 5'd1)
                     && (t_al[scan_hit_tag] < t_chunks[scan_hit_tag]) && (free_count > second_margin);

  always_comb begin
    al_do = 1'b0;
    al_lend = 1'b0;
    al_do_tag = al_tag;
    fifo_pop = 1'b0;
    if (recycle_any) begin
      al_do = 1'b0;
    end else if (al_state == AL_MULTI) begin
      al_do = any_free;
    end else if (al_state == AL_IDLE && !al_cool && !abort && !link_reset && !late_sub) begin
      if (own_wants && any_free) begin
        al_do = 1'b1;
        al_do_tag = own_wait_tag;
      end else if (lend_req && !lent && any_free) begin
        al_lend = 1'b1;
      end else if (big_wants && any_free && free_count >= big_need) begin
        al_do = 1'b1;
        al_do_tag = big_tag;
      end else if (!fifo_empty && head_need == 5'd0) begin
        fifo_pop = 1'b1;
      end else if (!fifo_empty && !head_blocked && any_free && free_count >= head_need + head_reserve) begin
        al_do = 1'b1;
        al_do_tag = fifo_top;
        fifo_pop = 1'b1;
      end else if (second_ok && any_free) begin
        al_do = 1'b1;
        al_do_tag = scan_hit_tag;
      end
    end
  end

  assign defer_sub = !cfg_buf_offset && t_write[(al_state == AL_MULTI) ? al_tag : al_do_tag]
                     && !(phase_open && ph_tag == ((al_state == AL_MULTI) ? al_tag : al_do_tag));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      al_state <= AL_IDLE;
      al_cool <= 1'b0;
      al_tag <= '0;
      al_count <= '0;
      sub_valid <= 1'b0;
      sub_tag <= '0;
      big_active <= 1'b0;
      big_tag <= '0;
    end else if (abort || link_reset) begin
      al_state <= AL_IDLE;
      al_cool <= 1'b0;
      sub_valid <= 1'b0;
      big_active <= 1'b0;
    end else begin
      // free_count lags one cycle, so wait a cycle after each decision
      al_cool <= al_do || al_lend;

      case (al_state)
        AL_IDLE: begin
          if (late_sub) begin
            al_tag <= late_sub_tag;
            al_state <= t_sub[late_sub_tag] ? AL_IDLE : AL_SUB;
          end else if (al_do) begin
            al_tag <= al_do_tag;
            if (fifo_pop && head_need > 5'd1) begin
              al_count <= head_need - 5'd1;
              al_state <= AL_MULTI;
            end else if (al_do_tag == big_tag && big_active && !fifo_pop && big_need > 5'd1) begin
              al_count <= big_need - 5'd1;
              al_state <= AL_MULTI;
            end else if (!t_sub[al_do_tag] && !defer_sub) begin
              al_state <= AL_SUB;
            end
            if (fifo_pop && t_big[fifo_top]) begin
              big_active <= 1'b1;
              big_tag <= fifo_top;
            end
          end
        end

        AL_MULTI: begin
          if (al_do) begin
            al_count <= al_count - 5'd1;
            if (al_count == 5'd1) begin
              al_state <= (t_sub[al_tag] || defer_sub) ? AL_IDLE : AL_SUB;
            end
          end
        end

        AL_SUB: begin
          sub_valid <= 1'b1;
          sub_tag <= al_tag;
          if (sub_valid && sub_ready) begin
            sub_valid <= 1'b0;
            al_state <= AL_IDLE;
          end
        end

        default: begin
          al_state <= AL_IDLE;
        end
      endcase

      // the long command ends with its last part
      if (big_active && !t_run[big_tag] && t_last[big_tag] && !(ps_valid && ps_tag == big_tag)
          && !(fifo_pop && fifo_top == big_tag)) begin
        big_active <= 1'b0;
      end
    end
  end

  // mailbox page
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lent <= 1'b0;
      lent_page <= '0;
    end else if (al_lend) begin
      lent <= 1'b1;
      lent_page <= first_free;
    end else if (!lend_req && lent) begin
      lent <= 1'b0;
    end
  end

  // page lookup by tag and chunk, among pages that belong to a command
  function automatic logic [P-1:0] lookup(input logic [4:0] tag, input logic [3:0] chunk,
                                          input logic [2:0] states [P], input logic [4:0] tags [P],
                                          input logic [3:0] chunks [P]);
    logic [P-1:0] hit;
    for (int p = 0; p < P; p++) begin
      hit[p] = (states[p] != PG_FREE) && (states[p] != PG_LENT) && (states[p] != PG_HOLD)
               && (tags[p] == tag) && (chunks[p] == chunk);
    end
    return hit;
  endfunction

  function automatic logic [PAGE_W-1:0] encode(input logic [P-1:0] hit);
    logic [PAGE_W-1:0] page;
    page = '0;
    for (int p = 0; p < P; p++) begin
      if (hit[p]) begin
        page = page | PAGE_W'(p);
      end
    end
    return page;
  endfunction

  // state changes, for lookups that span a cycle
  logic [P-1:0] pg_changed;

  // ownership answers
  typedef enum logic [2:0] {
    OW_IDLE,
    OW_LOOK,
    OW_DECIDE,
    OW_RESP,
    OW_LOW
  } ow_state_t;

  ow_state_t    ow_state;
  logic         req_valid_q;
  logic [4:0]   req_tag_q;
  logic [3:0]   req_chunk_q;
  logic         req_write_q;
  logic [12:0]  req_bytes_q;
  logic [4:0]   o_tag;
  logic [3:0]   o_chunk;
  logic         o_write;
  logic [12:0]  o_bytes;
  logic [P-1:0] o_cur;
  logic [P-1:0] o_prev;
  logic [P-1:0] own_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid_q <= 1'b0;
      req_tag_q <= '0;
      req_chunk_q <= '0;
      req_write_q <= 1'b0;
      req_bytes_q <= '0;
    end else begin
      req_valid_q <= own_req_valid;
      req_tag_q <= own_req_tag;
      req_chunk_q <= own_req_chunk;
      req_write_q <= own_req_write;
      req_bytes_q <= own_req_bytes;
    end
  end

  // decide from the looked-up pages
  logic              cur_found;
  logic [2:0]        cur_state;
  logic [12:0]       cur_req;
  logic [3:0]        cur_sect;
  logic              prev_full;
  logic              cur_owned;
  logic              req_bad;
  logic              same_chunk;
  logic              next_chunk;
  logic              stale;
  logic [13:0]       cur_after;

  always_comb begin
    cur_state = '0;
    cur_req = '0;
    cur_sect = '0;
    prev_full = 1'b1;
    for (int p = 0; p < P; p++) begin
      if (o_cur[p]) begin
        cur_state = cur_state | pg_state[p];
        cur_req = cur_req | pg_req[p];
        cur_sect = cur_sect | pg_sect[p];
      end
      if (o_prev[p] && pg_req[p] != {pg_sect[p], 9'd0}) begin
        prev_full = 1'b0;
      end
    end
  end

  assign cur_found = |o_cur;
  assign cur_owned = cur_found && (t_write[o_tag] ? (cur_state == PG_W_DRIVE) : (cur_state == PG_R_DRIVE));
  assign cur_after = {1'b0, cur_req} + {1'b0, o_bytes};
  assign req_bad = !t_run[o_tag] || ({1'b0, o_chunk} >= t_chunks[o_tag]) || (o_write == t_write[o_tag])
                   || (o_bytes == 13'd0);
  assign same_chunk = t_drs[o_tag] && (o_chunk == t_dr[o_tag]);
  assign next_chunk = (!t_drs[o_tag] && o_chunk == 4'd0)
                      || (t_drs[o_tag] && (o_chunk == t_dr[o_tag] + 4'd1) && prev_full && (t_dr[o_tag] != 4'd15));
  assign stale = |((o_cur | o_prev) & pg_changed);

  logic own_grant_now;
  logic own_err_now;
  logic own_wait_now;

  always_comb begin
    own_grant_now = 1'b0;
    own_err_now = 1'b0;
    own_wait_now = 1'b0;
    if (ow_state == OW_DECIDE && !stale) begin
      if (req_bad) begin
        own_err_now = 1'b1;
      end else if (same_chunk) begin
        if (cur_owned && cur_after <= {1'b0, cur_sect, 9'd0}) begin
          own_grant_now = 1'b1;
        end else begin
          own_err_now = 1'b1;
        end
      end else if (next_chunk) begin
        if (cur_found && cur_after > {1'b0, cur_sect, 9'd0}) begin
          own_err_now = 1'b1;
        end else if (cur_owned) begin
          own_grant_now = 1'b1;
        end else begin
          own_wait_now = 1'b1;
        end
      end else begin
        own_err_now = 1'b1;
      end
    end
  end

  assign own_grant = own_grant_now ? o_cur : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ow_state <= OW_IDLE;
      o_tag <= '0;
      o_chunk <= '0;
      o_write <= 1'b0;
      o_bytes <= '0;
      o_cur <= '0;
      o_prev <= '0;
      own_resp_valid <= 1'b0;
      own_resp_err <= 1'b0;
      own_resp_retry <= 1'b0;
      own_resp_page <= '0;
      own_waiting <= 1'b0;
      own_wait_tag <= '0;
      own_wait_chunk <= '0;
    end else begin
      own_resp_valid <= 1'b0;

      case (ow_state)
        OW_IDLE: begin
          if (req_valid_q) begin
            o_tag <= req_tag_q;
            o_chunk <= req_chunk_q;
            o_write <= req_write_q;
            o_bytes <= req_bytes_q;
            ow_state <= OW_LOOK;
          end
        end

        OW_LOOK: begin
          o_cur <= lookup(o_tag, o_chunk, pg_state, pg_tag, pg_chunk);
          o_prev <= (o_chunk == 4'd0) ? '0 : lookup(o_tag, o_chunk - 4'd1, pg_state, pg_tag, pg_chunk);
          ow_state <= OW_DECIDE;
        end

        // a waiting request is sent back to be asked again, so the slave can alternate
        OW_DECIDE: begin
          if (own_grant_now || own_err_now || own_wait_now) begin
            own_resp_valid <= 1'b1;
            own_resp_err <= own_err_now;
            own_resp_retry <= own_wait_now;
            own_resp_page <= encode(o_cur);
            ow_state <= OW_LOW;
          end else begin
            ow_state <= OW_LOOK;
          end
          if (own_wait_now) begin
            own_waiting <= 1'b1;
            own_wait_tag <= o_tag;
            own_wait_chunk <= o_chunk;
          end else if ((own_grant_now || own_err_now) && o_tag == own_wait_tag && o_chunk == own_wait_chunk) begin
            own_waiting <= 1'b0;
          end
        end

        // the slave drops its request after the answer
        OW_LOW: begin
          if (!req_valid_q) begin
            ow_state <= OW_IDLE;
          end
        end

        default: begin
          ow_state <= OW_IDLE;
        end
      endcase
    end
  end

  // drive transfers done
  logic         xd_valid;
  logic [4:0]   xd_tag;
  logic [3:0]   xd_chunk;
  logic [12:0]  xd_bytes;
  logic         xm_valid;
  logic [12:0]  xm_bytes;
  logic [P-1:0] xm_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xd_valid <= 1'b0;
      xd_tag <= '0;
      xd_chunk <= '0;
      xd_bytes <= '0;
      xm_valid <= 1'b0;
      xm_bytes <= '0;
      xm_hit <= '0;
    end else begin
      xd_valid <= xfer_done_valid;
      xd_tag <= xfer_done_tag;
      xd_chunk <= xfer_done_chunk;
      xd_bytes <= xfer_done_bytes;
      xm_valid <= xd_valid;
      xm_bytes <= xd_bytes;
      xm_hit <= xd_valid ? lookup_any(xd_tag, xd_chunk, pg_state, pg_tag, pg_chunk) : '0;
    end
  end

  // aborted pages still count their bursts
  function automatic logic [P-1:0] lookup_any(input logic [4:0] tag, input logic [3:0] chunk,
                                              input logic [2:0] states [P], input logic [4:0] tags [P],
                                              input logic [3:0] chunks [P]);
    logic [P-1:0] hit;
    for (int p = 0; p < P; p++) begin
      hit[p] = (states[p] != PG_FREE) && (states[p] != PG_LENT) && (tags[p] == tag) && (chunks[p] == chunk);
    end
    return hit;
  endfunction

  // link phases
  typedef enum logic [2:0] {
    LK_IDLE,
    LK_SETUP,
    LK_ACT,
    LK_DATA,
    LK_RD_WAIT,
    LK_WR_WAIT,
    LK_WR_ROOM
  } lk_state_t;

  lk_state_t   lk_state;
  logic [4:0]  ph_tag;
  logic        ph_write;
  logic [16:0] ph_left;
  logic [PAGE_W-1:0] ph_page;

  // candidate from a scan over the pages
  logic [PAGE_W-1:0] cand_scan;
  logic              cand_valid;
  logic [PAGE_W-1:0] cand_page;
  logic [4:0]        cand_tag;
  logic              cand_ok;
  logic [4:0]        cand_scan_tag;

  assign cand_scan_tag = pg_tag[cand_scan];

  always_comb begin
    cand_ok = t_run[cand_scan_tag] && (t_sub[cand_scan_tag] || (!cfg_buf_offset && t_write[cand_scan_tag]))
              && ({1'b0, pg_chunk[cand_scan]} == t_lk[cand_scan_tag]);
    if (pg_state[cand_scan] == PG_R_LINK) begin
      if (!cfg_buf_offset) begin
        cand_ok = cand_ok && t_first[cand_scan_tag] && (t_lk[cand_scan_tag] == 5'd0)
                  && (t_big[cand_scan_tag] || t_filled[cand_scan_tag] == t_chunks[cand_scan_tag]);
      end
    end else if (pg_state[cand_scan] == PG_W_LINK) begin
      if (!cfg_buf_offset) begin
        cand_ok = cand_ok && t_first[cand_scan_tag] && (t_lk[cand_scan_tag] == 5'd0)
                  && ((t_al[cand_scan_tag] == t_chunks[cand_scan_tag])
                      || (t_big[cand_scan_tag] && t_held[cand_scan_tag] >= 5'd2));
      end
    end else begin
      cand_ok = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_scan <= '0;
      cand_valid <= 1'b0;
      cand_page <= '0;
      cand_tag <= '0;
    end else begin
      cand_scan <= (cand_scan == PAGE_W'(P - 1)) ? '0 : cand_scan + PAGE_W'(1);
      cand_valid <= cand_ok && (lk_state == LK_IDLE) && !pg_changed[cand_scan];
      cand_page <= cand_scan;
      cand_tag <= cand_scan_tag;
    end
  end

  // lookups of the phase's current and next chunk
  logic [4:0]        ph_lk;
  logic [P-1:0]      lk0_hit;
  logic [P-1:0]      lk1_hit;
  logic [9:0]        lk_key;
  logic              lk0_found;
  logic [2:0]        lk0_state;
  logic [PAGE_W-1:0] lk0_page;
  logic [3:0]        lk0_sect;
  logic              lk1_found;
  logic [2:0]        lk1_state;
  logic              lk_fresh;

  assign ph_lk = t_lk[ph_tag];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk0_hit <= '0;
      lk1_hit <= '0;
      lk_key <= '0;
    end else begin
      lk0_hit <= lookup(ph_tag, ph_lk[3:0], pg_state, pg_tag, pg_chunk);
      lk1_hit <= lookup(ph_tag, ph_lk[3:0] + 4'd1, pg_state, pg_tag, pg_chunk);
      lk_key <= {ph_tag, ph_lk};
    end
  end

  always_comb begin
    lk0_state = '0;
    lk0_sect = '0;
    lk1_state = '0;
    for (int p = 0; p < P; p++) begin
      if (lk0_hit[p]) begin
        lk0_state = lk0_state | pg_state[p];
        lk0_sect = lk0_sect | pg_sect[p];
      end
      if (lk1_hit[p]) begin
        lk1_state = lk1_state | pg_state[p];
      end
    end
  end

  assign lk_fresh = (lk_key == {ph_tag, ph_lk}) && !(|((lk0_hit | lk1_hit) & pg_changed));
  assign lk0_found = lk_fresh && (|lk0_hit);
  assign lk1_found = lk_fresh && (|lk1_hit) && (ph_lk + 5'd1 < t_chunks[ph_tag]);
  assign lk0_page = encode(lk0_hit);

  // room for the host's next Data FIS: two chunks, or the one left in the part
  logic wr_room;

  assign wr_room = lk0_found && (lk0_state == PG_W_LINK)
                   && ((ph_lk + 5'd1 >= t_chunks[ph_tag]) || (lk1_found && lk1_state == PG_W_LINK)
                       || cfg_buf_offset);

  // DMA Setup fields of the candidate
  logic [16:0] cand_total;
  logic [8:0]  cand_part;
  logic [3:0]  cand_sect;

  assign cand_total = tag_total[cand_tag*17 +: 17];
  assign cand_part = tag_part[cand_tag*9 +: 9];
  assign cand_sect = pg_sect[cand_page];

  // link events this cycle
  logic chunk_in;
  logic chunk_out;
  logic part_end;

  assign chunk_in = (lk_state == LK_WR_WAIT || lk_state == LK_WR_ROOM) && wchunk_done;
  assign chunk_out = (lk_state == LK_RD_WAIT) && data_sent;
  assign part_end = (chunk_in || chunk_out) && (ph_lk + 5'd1 == t_chunks[ph_tag]);

  logic [16:0] left_after;

  assign left_after = chunk_in ? ph_left - {13'd0, lk0_sect} : ph_left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_state <= LK_IDLE;
      ph_tag <= '0;
      ph_write <= 1'b0;
      ph_left <= '0;
      ph_page <= '0;
      lreq_valid <= 1'b0;
      lreq_kind <= LREQ_SETUP;
      lreq_tag <= '0;
      lreq_write <= 1'b0;
      lreq_offset <= '0;
      lreq_count <= '0;
      lreq_auto <= 1'b0;
      lreq_page <= '0;
      lreq_dwords <= '0;
      lreq_last <= 1'b0;
      pld_valid <= 1'b0;
      pld_tag <= '0;
      late_sub <= 1'b0;
      late_sub_tag <= '0;
    end else if (abort || link_reset) begin
      lk_state <= LK_IDLE;
      lreq_valid <= 1'b0;
      pld_valid <= 1'b0;
      late_sub <= 1'b0;
    end else begin
      pld_valid <= part_end;
      pld_tag <= ph_tag;
      if (late_sub && al_state == AL_IDLE) begin
        late_sub <= 1'b0;
      end

      case (lk_state)
        // open a phase with its DMA Setup
        LK_IDLE: begin
          if (cand_valid) begin
            if (!t_sub[cand_tag]) begin
              late_sub <= 1'b1;
              late_sub_tag <= cand_tag;
            end
            ph_tag <= cand_tag;
            ph_write <= t_write[cand_tag];
            ph_page <= cand_page;
            ph_left <= cfg_buf_offset ? {13'd0, cand_sect} : cand_total;
            lreq_valid <= 1'b1;
            lreq_kind <= LREQ_SETUP;
            lreq_tag <= cand_tag;
            lreq_write <= t_write[cand_tag];
            lreq_auto <= t_write[cand_tag] && cfg_auto_act;
            if (cfg_buf_offset) begin
              lreq_offset <= {7'd0, cand_part, pg_chunk[cand_page], 12'd0};
              lreq_count <= {19'd0, cand_sect, 9'd0};
            end else begin
              lreq_offset <= '0;
              lreq_count <= {6'd0, cand_total, 9'd0};
            end
            lk_state <= LK_SETUP;
          end
        end

        LK_SETUP: begin
          if (lreq_ready) begin
            lreq_valid <= 1'b0;
            if (!ph_write) begin
              lk_state <= LK_DATA;
            end else if (cfg_auto_act) begin
              lk_state <= LK_WR_WAIT;
            end else begin
              lk_state <= LK_WR_ROOM;
            end
          end
        end

        // DMA Activate once the pages for the host's next Data FIS are there
        LK_WR_ROOM: begin
          if (chunk_in) begin
            ph_left <= ph_left - {13'd0, lk0_sect};
          end
          if (wr_room && !chunk_in && !lreq_valid) begin
            lreq_valid <= 1'b1;
            lreq_kind <= LREQ_ACT;
            lk_state <= LK_ACT;
          end
        end

        LK_ACT: begin
          if (lreq_ready) begin
            lreq_valid <= 1'b0;
            lk_state <= LK_WR_WAIT;
          end
        end

        // a chunk and the end of the Data FIS can come in one cycle
        LK_WR_WAIT: begin
          ph_left <= left_after;
          if (left_after == 17'd0) begin
            lk_state <= LK_IDLE;
          end else if (wfis_end) begin
            lk_state <= LK_WR_ROOM;
          end
        end

        // Data FIS from the chunk's page
        LK_DATA: begin
          if (!lreq_valid) begin
            if (lk0_found && lk0_state == PG_R_LINK) begin
              lreq_valid <= 1'b1;
              lreq_kind <= LREQ_DATA;
              lreq_page <= lk0_page;
              lreq_dwords <= {lk0_sect, 7'd0};
              lreq_last <= t_last[ph_tag] && (ph_lk + 5'd1 == t_chunks[ph_tag]);
              ph_page <= lk0_page;
            end
          end else if (lreq_ready) begin
            lreq_valid <= 1'b0;
            lk_state <= LK_RD_WAIT;
          end
        end

        LK_RD_WAIT: begin
          if (data_sent) begin
            if (cfg_buf_offset || (part_end && t_last[ph_tag])) begin
              lk_state <= LK_IDLE;
            end else begin
              lk_state <= LK_DATA;
            end
          end
        end

        default: begin
          lk_state <= LK_IDLE;
        end
      endcase
    end
  end

  assign phase_open = lk_state != LK_IDLE;
  assign wph_open = ph_write && (lk_state == LK_WR_WAIT || lk_state == LK_WR_ROOM || lk_state == LK_ACT);
  assign wph_valid = wph_open && lk0_found && (lk0_state == PG_W_LINK);
  assign wph_tag = ph_tag;
  assign wph_page = lk0_page;
  assign wph_words = {lk0_sect, 5'd0};

  // A freed page stays with its tag for the tag's next chunk, so a tag at the drive never waits for
  // the pool. Otherwise new tags could take every page while the drive's channel is held by an
  // address that waits for a page, and neither side would move.
  logic [P-1:0]      drive_free;
  logic              drive_recycle;
  logic [PAGE_W-1:0] drive_page;
  logic [4:0]        drive_tag;
  logic [4:0]        drive_chunk;
  logic              sent_recycle;
  logic [4:0]        sent_tag;
  logic [4:0]        sent_chunk;
  logic              recycle_any;

  for (genvar p = 0; p < P; p++) begin : g_drive_free
    assign drive_free[p] = drive_done[p] && pg_state[p] == PG_W_DRIVE;
  end

  assign drive_page = encode(drive_free);
  assign drive_tag = pg_tag[drive_page];
  assign drive_chunk = t_al[drive_tag];
  assign drive_recycle = (|drive_free) && t_run[drive_tag] && (drive_chunk < t_chunks[drive_tag])
                         && !abort && !link_reset;
  assign sent_tag = pg_tag[ph_page];
  assign sent_chunk = t_al[sent_tag] + ((drive_recycle && drive_tag == sent_tag) ? 5'd1 : 5'd0);
  assign sent_recycle = chunk_out && t_run[sent_tag] && (sent_chunk < t_chunks[sent_tag]) && !abort && !link_reset;
  assign recycle_any = drive_recycle || sent_recycle;

  // page table updates
  logic [P-1:0] alloc_hit;
  logic [P-1:0] lend_hit;
  logic [P-1:0] link_filled;
  logic [P-1:0] link_sent;
  logic [P-1:0] drive_done;
  logic [P-1:0] release_hit;
  logic [3:0]   alloc_sect;
  logic [4:0]   alloc_chunk;

  assign alloc_chunk = t_al[al_do_tag];
  assign alloc_sect = chunk_sectors(t_tail[al_do_tag], t_chunks[al_do_tag], alloc_chunk);

  for (genvar p = 0; p < P; p++) begin : g_page
    logic [13:0] moved_after;

    assign alloc_hit[p] = al_do && pg_free[p] && (first_free == PAGE_W'(p));
    assign lend_hit[p] = al_lend && pg_free[p] && (first_free == PAGE_W'(p));
    assign link_filled[p] = chunk_in && lk0_found && lk0_hit[p];
    assign link_sent[p] = chunk_out && (ph_page == PAGE_W'(p));
    assign moved_after = {1'b0, pg_moved[p]} + {1'b0, xm_bytes};
    assign drive_done[p] = xm_valid && xm_hit[p] && (moved_after == {1'b0, pg_sect[p], 9'd0});
    assign release_hit[p] = (pg_state[p] == PG_HOLD) && (pg_bursts[p] == 9'd0) && !tag_drain[pg_tag[p]]
                            && !tx_page_busy && !rx_page_busy;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pg_state[p] <= PG_FREE;
        pg_tag[p] <= '0;
        pg_chunk[p] <= '0;
        pg_sect[p] <= '0;
        pg_req[p] <= '0;
        pg_moved[p] <= '0;
        pg_bursts[p] <= '0;
        pg_changed[p] <= 1'b0;
      end else begin
        pg_changed[p] <= 1'b0;

        // count bursts in every state
        pg_bursts[p] <= pg_bursts[p] + (own_grant[p] ? 9'd1 : 9'd0) - ((xm_valid && xm_hit[p]) ? 9'd1 : 9'd0);
        if (own_grant[p]) begin
          pg_req[p] <= pg_req[p] + o_bytes;
        end
        if (xm_valid && xm_hit[p]) begin
          pg_moved[p] <= moved_after[12:0];
        end

        if (link_reset || abort) begin
          if (pg_state[p] != PG_FREE && pg_state[p] != PG_LENT) begin
            pg_state[p] <= PG_HOLD;
            pg_changed[p] <= 1'b1;
          end
        end else if (alloc_hit[p]) begin
          pg_state[p] <= t_write[al_do_tag] ? PG_W_LINK : PG_R_DRIVE;
          pg_tag[p] <= al_do_tag;
          pg_chunk[p] <= alloc_chunk[3:0];
          pg_sect[p] <= alloc_sect;
          pg_req[p] <= '0;
          pg_moved[p] <= '0;
          pg_bursts[p] <= '0;
          pg_changed[p] <= 1'b1;
        end else if (lend_hit[p]) begin
          pg_state[p] <= PG_LENT;
          pg_changed[p] <= 1'b1;
        end else if (pg_state[p] == PG_LENT && !lend_req && lent && lent_page == PAGE_W'(p)) begin
          pg_state[p] <= PG_FREE;
          pg_changed[p] <= 1'b1;
        end else if (release_hit[p]) begin
          pg_state[p] <= PG_FREE;
          pg_changed[p] <= 1'b1;
        end else if (link_filled[p]) begin
          pg_state[p] <= PG_W_DRIVE;
          pg_changed[p] <= 1'b1;
        end else if (link_sent[p]) begin
          pg_state[p] <= sent_recycle ? (t_write[sent_tag] ? PG_W_LINK : PG_R_DRIVE) : PG_FREE;
          pg_chunk[p] <= sent_chunk[3:0];
          pg_sect[p] <= chunk_sectors(t_tail[sent_tag], t_chunks[sent_tag], sent_chunk);
          pg_req[p] <= '0;
          pg_moved[p] <= '0;
          pg_changed[p] <= 1'b1;
        end else if (drive_free[p]) begin
          pg_state[p] <= drive_recycle ? PG_W_LINK : PG_FREE;
          pg_chunk[p] <= drive_chunk[3:0];
          pg_sect[p] <= chunk_sectors(t_tail[drive_tag], t_chunks[drive_tag], drive_chunk);
          pg_req[p] <= '0;
          pg_moved[p] <= '0;
          pg_changed[p] <= 1'b1;
        end else if (drive_done[p] && pg_state[p] == PG_R_DRIVE) begin
          pg_state[p] <= PG_R_LINK;
          pg_changed[p] <= 1'b1;
        end
      end
    end
  end

  // per-tag updates
  for (genvar t = 0; t < T; t++) begin : g_tag
    logic       start;
    logic       take;
    logic [1:0] freed;
    logic [1:0] kept;
    logic       filled;
    logic       advance;
    logic       grant;
    logic       finished;

    assign start = ps_valid && (ps_tag == 5'(t));
    assign take = al_do && (al_do_tag == 5'(t));
    assign advance = (chunk_in || chunk_out) && (ph_tag == 5'(t));
    assign grant = own_grant_now && (o_tag == 5'(t));
    assign finished = t_run[t] && t_sub[t] && (t_held[t] == 5'd0) && (t_al[t] == t_chunks[t])
                      && (t_lk[t] == t_chunks[t]);

    assign kept = {1'b0, drive_recycle && drive_tag == 5'(t)} + {1'b0, sent_recycle && sent_tag == 5'(t)};

    always_comb begin
      freed = '0;
      filled = 1'b0;
      for (int p = 0; p < P; p++) begin
        if (pg_tag[p] == 5'(t)) begin
          if ((drive_done[p] && pg_state[p] == PG_W_DRIVE) || link_sent[p]) begin
            freed = freed + 2'd1;
          end
          if (drive_done[p] && pg_state[p] == PG_R_DRIVE) begin
            filled = 1'b1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        t_run[t] <= 1'b0;
        t_write[t] <= 1'b0;
        t_last[t] <= 1'b0;
        t_first[t] <= 1'b0;
        t_big[t] <= 1'b0;
        t_sub[t] <= 1'b0;
        t_drs[t] <= 1'b0;
        t_in_fifo[t] <= 1'b0;
        t_tail[t] <= '0;
        t_chunks[t] <= '0;
        t_al[t] <= '0;
        t_held[t] <= '0;
        t_lk[t] <= '0;
        t_filled[t] <= '0;
        t_dr[t] <= '0;
      end else if (abort || link_reset) begin
        t_run[t] <= 1'b0;
        t_sub[t] <= 1'b0;
        t_in_fifo[t] <= 1'b0;
        t_held[t] <= '0;
      end else if (start) begin
        t_run[t] <= 1'b1;
        t_write[t] <= ps_write;
        t_last[t] <= ps_last;
        t_first[t] <= ps_first;
        t_big[t] <= !cfg_buf_offset && (!(ps_first && ps_last) || ((9'(ps_sectors) + 9'd7) >> 3) > 9'(P));
        t_sub[t] <= 1'b0;
        t_drs[t] <= 1'b0;
        t_in_fifo[t] <= !ps_continues_big;
        t_tail[t] <= ps_sectors[2:0];
        t_chunks[t] <= 5'((9'(ps_sectors) + 9'd7) >> 3);
        t_al[t] <= '0;
        t_held[t] <= '0;
        t_lk[t] <= '0;
        t_filled[t] <= '0;
        t_dr[t] <= '0;
      end else begin
        t_al[t] <= t_al[t] + (take ? 5'd1 : 5'd0) + {3'd0, kept};
        t_held[t] <= t_held[t] + (take ? 5'd1 : 5'd0) + {3'd0, kept} - {3'd0, freed};
        if (filled) begin
          t_filled[t] <= t_filled[t] + 5'd1;
        end
        if (advance) begin
          t_lk[t] <= t_lk[t] + 5'd1;
        end
        if (grant) begin
          t_dr[t] <= o_chunk;
          t_drs[t] <= 1'b1;
        end
        if (al_state == AL_SUB && sub_valid && sub_ready && sub_tag == 5'(t)) begin
          t_sub[t] <= 1'b1;
        end
        if (fifo_push && !ps_valid && fifo_push_tag == 5'(t)) begin
          t_in_fifo[t] <= 1'b1;
        end else if (fifo_pop && fifo_top == 5'(t)) begin
          t_in_fifo[t] <= 1'b0;
        end
        if (finished) begin
          t_run[t] <= 1'b0;
        end
      end
    end
  end

endmodule
