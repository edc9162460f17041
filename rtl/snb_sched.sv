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
  input  logic                    cqe_ev_valid,
  input  logic [4:0]              cqe_ev_tag,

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
  input  logic                    setup_ok,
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
  input  logic                    wfis_err,
  input  logic                    rx_page_busy,

  // page lent to the mailbox, and its users on the link and APB sides
  input  logic                    lend_req,
  input  logic                    tx_mbx_busy,
  input  logic                    rx_mbx_busy,
  input  logic                    apb_page_busy,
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
  logic [12:0] pg_req_left [P];
  logic [12:0] pg_move_left [P];
  logic [8:0]  pg_bursts [P];
  logic [P-1:0] pg_changed;
  logic [P-1:0] pg_fis_wait;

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

  // events shared between the engines below
  logic              halt;
  logic              al_do;
  logic [4:0]        al_do_tag;
  logic [3:0]        al_do_chunk;
  logic [3:0]        al_do_sect;
  logic              al_lend;
  logic [P-1:0]      own_grant;
  logic              own_grant_now;
  logic [4:0]        o_tag;
  logic [3:0]        o_chunk;
  logic [12:0]       o_bytes;
  logic              xm_valid;
  logic [P-1:0]      xm_hit;
  logic [4:0]        xm_tag;
  logic [12:0]       xm_bytes;
  logic              chunk_in;
  logic              chunk_out;
  logic [4:0]        ph_tag;
  logic [PAGE_W-1:0] ph_page;
  logic              rc_valid;
  logic [PAGE_W-1:0] rc_page;
  logic [4:0]        rc_tag;
  logic              rc_keep;
  logic [3:0]        rc_chunk;
  logic [3:0]        rc_sect;

  assign halt = abort || link_reset;

  // sectors of chunk c: eight, or the rest in the part's last chunk
  function automatic logic [3:0] chunk_sectors(input logic [2:0] tail, input logic [4:0] chunks,
                                               input logic [4:0] c);
    if (c == chunks - 5'd1 && tail != 3'd0) begin
      return {1'b0, tail};
    end
    return 4'd8;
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

  function automatic logic [PAGE_W-1:0] first_set(input logic [P-1:0] bits);
    logic [PAGE_W-1:0] page;
    page = '0;
    for (int p = P - 1; p >= 0; p--) begin
      if (bits[p]) begin
        page = PAGE_W'(p);
      end
    end
    return page;
  endfunction

  // count in a tree of adders, not a chain
  function automatic logic [4:0] popcount(input logic [P-1:0] bits);
    logic [4:0] level [2*P];
    for (int i = 0; i < P; i++) begin
      level[P + i] = {4'd0, bits[i]};
    end
    for (int i = P - 1; i >= 1; i--) begin
      level[i] = level[2*i] + level[2*i + 1];
    end
    return level[1];
  endfunction

  // pages of a command with the given tag and chunk
  function automatic logic [P-1:0] lookup(input logic [4:0] tag, input logic [3:0] chunk, input logic held,
                                          input logic [2:0] states [P], input logic [4:0] tags [P],
                                          input logic [3:0] chunks [P]);
    logic [P-1:0] hit;
    for (int p = 0; p < P; p++) begin
      hit[p] = (states[p] != PG_FREE) && (states[p] != PG_LENT) && (held || states[p] != PG_HOLD)
               && (tags[p] == tag) && (chunks[p] == chunk);
    end
    return hit;
  endfunction

  // free pages
  logic [P-1:0]      pg_free;
  logic [P-1:0]      pg_recycle;
  logic              any_free;
  logic [PAGE_W-1:0] first_free;
  logic [4:0]        free_count;

  for (genvar p = 0; p < P; p++) begin : g_free
    assign pg_free[p] = pg_state[p] == PG_FREE;
    assign pg_recycle[p] = pg_state[p] == PG_RECYCLE;
  end

  assign any_free = |pg_free;
  assign first_free = first_set(pg_free);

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
    end else if (halt) begin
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
  logic       ps_continues_big;
  logic       big_active;
  logic [4:0] big_tag;
  logic       big_cqe;

  assign ps_continues_big = big_active && (big_tag == ps_tag);
  assign fifo_push = (ps_valid && !ps_continues_big)
                     || (scan_reenter && !ps_valid && !t_in_fifo[scan_hit_tag] && t_run[scan_hit_tag]);
  assign fifo_push_tag = ps_valid ? ps_tag : scan_hit_tag;

  // allocation candidates, registered so that a decision needs only flops
  logic       own_waiting;
  logic [4:0] own_wait_tag;
  logic [3:0] own_wait_chunk;

  logic       c_own;
  logic       c_own_first;
  logic [4:0] c_own_tag;
  logic [3:0] c_own_chunk;
  logic [3:0] c_own_sect;
  logic       c_own_sub;
  logic       c_big;
  logic       c_big_fits;
  logic [4:0] c_big_need;
  logic [3:0] c_big_chunk;
  logic [3:0] c_big_sect;
  logic       c_big_sub;
  logic       c_head;
  logic       c_head_fits;
  logic       c_head_zero;
  logic       c_head_blocked;
  logic [4:0] c_head_tag;
  logic [4:0] c_head_need;
  logic [3:0] c_head_chunk;
  logic [3:0] c_head_sect;
  logic       c_head_big;
  logic       c_head_sub;
  logic       c_second;
  logic       c_second_fits;
  logic [4:0] c_second_tag;
  logic [3:0] c_second_chunk;
  logic [3:0] c_second_sect;
  logic       c_second_sub;

  logic [4:0] head_left;
  logic [4:0] head_need;
  logic [4:0] big_left;
  logic [4:0] big_need;

  // the FIFO head and the page counts it needs, one register stage each before the comparison
  logic       h_valid;
  logic [4:0] h_tag;
  logic       h2_valid;
  logic [4:0] h2_tag;
  logic [4:0] h2_need;
  logic [4:0] h2_reserve;
  logic [4:0] b2_need;

  assign head_left = t_chunks[h_tag] - t_al[h_tag];
  assign big_left = t_chunks[big_tag] - t_al[big_tag];
  assign big_need = (t_held[big_tag] == 5'd0 && big_left > 5'd1) ? 5'd2 : 5'd1;

  always_comb begin
    if (!cfg_buf_offset && !t_big[h_tag]) begin
      head_need = head_left;
    end else if (!cfg_buf_offset) begin
      head_need = (head_left > 5'd2) ? 5'd2 : head_left;
    end else begin
      head_need = (head_left != 5'd0) ? 5'd1 : 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_own <= 1'b0;
      c_own_first <= 1'b0;
      c_own_tag <= '0;
      c_own_chunk <= '0;
      c_own_sect <= '0;
      c_own_sub <= 1'b0;
      c_big <= 1'b0;
      c_big_fits <= 1'b0;
      c_big_need <= '0;
      c_big_chunk <= '0;
      c_big_sect <= '0;
      c_big_sub <= 1'b0;
      h_valid <= 1'b0;
      h_tag <= '0;
      h2_valid <= 1'b0;
      h2_tag <= '0;
      h2_need <= '0;
      h2_reserve <= '0;
      b2_need <= '0;
      c_head <= 1'b0;
      c_head_fits <= 1'b0;
      c_head_zero <= 1'b0;
      c_head_blocked <= 1'b0;
      c_head_tag <= '0;
      c_head_need <= '0;
      c_head_chunk <= '0;
      c_head_sect <= '0;
      c_head_big <= 1'b0;
      c_head_sub <= 1'b0;
      c_second <= 1'b0;
      c_second_fits <= 1'b0;
      c_second_tag <= '0;
      c_second_chunk <= '0;
      c_second_sect <= '0;
      c_second_sub <= 1'b0;
    end else begin
      // A waiting address takes its tag's first page at once, and a second only from pages to
      // spare. Otherwise the tag's oldest page, freed by the link or by a burst already granted,
      // comes back to it.
      c_own <= own_waiting && t_run[own_wait_tag] && (t_al[own_wait_tag] == {1'b0, own_wait_chunk})
               && (t_held[own_wait_tag] < 5'd2);
      c_own_first <= t_held[own_wait_tag] == 5'd0;
      c_own_tag <= own_wait_tag;
      c_own_chunk <= own_wait_chunk;
      c_own_sect <= chunk_sectors(t_tail[own_wait_tag], t_chunks[own_wait_tag], {1'b0, own_wait_chunk});
      c_own_sub <= t_sub[own_wait_tag];

      // the long command without buffer offsets
      c_big <= big_active && t_run[big_tag] && (t_held[big_tag] < 5'd2) && (big_left != 5'd0);
      b2_need <= big_need;
      c_big_need <= big_need;
      c_big_fits <= free_count >= b2_need;
      c_big_chunk <= t_al[big_tag][3:0];
      c_big_sect <= chunk_sectors(t_tail[big_tag], t_chunks[big_tag], t_al[big_tag]);
      c_big_sub <= t_sub[big_tag];

      // the oldest waiting tag
      h_valid <= !fifo_empty;
      h_tag <= fifo_top;
      h2_valid <= h_valid;
      h2_tag <= h_tag;
      h2_need <= head_need;
      h2_reserve <= (big_active && big_tag != h_tag) ? 5'd2 : 5'd0;
      c_head <= h_valid && h2_valid && (h2_tag == h_tag);
      c_head_fits <= free_count >= h2_need + h2_reserve;
      c_head_zero <= h_valid && head_need == 5'd0;
      c_head_blocked <= t_big[h_tag] && big_active && (big_tag != h_tag);
      c_head_tag <= h_tag;
      c_head_need <= head_need;
      c_head_chunk <= t_al[h_tag][3:0];
      c_head_sect <= chunk_sectors(t_tail[h_tag], t_chunks[h_tag], t_al[h_tag]);
      c_head_big <= t_big[h_tag];
      c_head_sub <= t_sub[h_tag];

      // a second page for a tag with one
      c_second <= scan_second && t_run[scan_hit_tag] && (t_held[scan_hit_tag] == 5'd1)
                  && (t_al[scan_hit_tag] < t_chunks[scan_hit_tag]);
      c_second_fits <= free_count > (h2_valid ? h2_need : 5'd0) + h2_reserve;
      c_second_tag <= scan_hit_tag;
      c_second_chunk <= t_al[scan_hit_tag][3:0];
      c_second_sect <= chunk_sectors(t_tail[scan_hit_tag], t_chunks[scan_hit_tag], t_al[scan_hit_tag]);
      c_second_sub <= t_sub[scan_hit_tag];
    end
  end

  // allocation
  typedef enum logic [1:0] {
    AL_IDLE,
    AL_MULTI,
    AL_SUB
  } al_state_t;

  // Without buffer offsets a write is submitted only once its data phase opens. Submitted earlier,
  // the drive's read of its first chunk would hold the read channel while another command owns the
  // link, and that command may need the same channel to free its own pages.
  logic       late_sub;
  logic [4:0] late_sub_tag;

  al_state_t  al_state;
  logic [1:0] al_cool;
  logic [4:0] al_tag;
  logic [4:0] al_count;
  logic [4:0] al_chunk;
  logic [2:0] al_tail;
  logic [4:0] al_chunks;
  logic       al_start_big;
  logic       al_start_multi;
  logic [4:0] al_start_count;
  logic       al_start_sub;
  logic       al_decide;
  logic       head_fits;
  logic       phase_is;
  logic       defer_sub;

  // The candidates pass two register stages and compare against free_count, which lags one cycle
  // itself, so three cycles pass after any change before the next decision.
  assign al_decide = (al_state == AL_IDLE) && (al_cool == 2'd0) && !halt && !late_sub && !rc_valid;
  assign head_fits = c_head && !c_head_zero && !c_head_blocked && any_free && c_head_fits;

  always_comb begin
    al_do = 1'b0;
    al_lend = 1'b0;
    al_do_tag = al_tag;
    al_do_chunk = al_chunk[3:0];
    al_do_sect = chunk_sectors(al_tail, al_chunks, al_chunk);
    al_start_big = 1'b0;
    al_start_multi = 1'b0;
    al_start_count = '0;
    al_start_sub = 1'b0;
    fifo_pop = 1'b0;
    if (al_state == AL_MULTI) begin
      al_do = any_free && !rc_valid && !halt;
    end else if (al_decide) begin
      if (c_own && any_free && (c_own_first || c_second_fits)) begin
        al_do = 1'b1;
        al_do_tag = c_own_tag;
        al_do_chunk = c_own_chunk;
        al_do_sect = c_own_sect;
        al_start_sub = !c_own_sub;
      end else if (lend_req && !lent && any_free) begin
        al_lend = 1'b1;
      end else if (c_big && any_free && c_big_fits) begin
        al_do = 1'b1;
        al_do_tag = big_tag;
        al_do_chunk = c_big_chunk;
        al_do_sect = c_big_sect;
        al_start_multi = c_big_need > 5'd1;
        al_start_count = c_big_need - 5'd1;
        al_start_sub = !c_big_sub;
      end else if (c_head && c_head_zero) begin
        fifo_pop = 1'b1;
      end else if (head_fits) begin
        al_do = 1'b1;
        al_do_tag = c_head_tag;
        al_do_chunk = c_head_chunk;
        al_do_sect = c_head_sect;
        al_start_multi = c_head_need > 5'd1;
        al_start_count = c_head_need - 5'd1;
        al_start_sub = !c_head_sub;
        al_start_big = c_head_big;
        fifo_pop = 1'b1;
      end else if (c_second && any_free && c_second_fits) begin
        al_do = 1'b1;
        al_do_tag = c_second_tag;
        al_do_chunk = c_second_chunk;
        al_do_sect = c_second_sect;
        al_start_sub = !c_second_sub;
      end
    end
  end

  assign phase_is = phase_open && (ph_tag == al_tag);
  assign defer_sub = !cfg_buf_offset && t_write[al_tag] && !phase_is;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      al_state <= AL_IDLE;
      al_cool <= '0;
      al_tag <= '0;
      al_count <= '0;
      al_chunk <= '0;
      al_tail <= '0;
      al_chunks <= '0;
      sub_valid <= 1'b0;
      sub_tag <= '0;
      big_active <= 1'b0;
      big_tag <= '0;
      big_cqe <= 1'b0;
    end else if (halt) begin
      al_state <= AL_IDLE;
      al_cool <= 2'd3;
      sub_valid <= 1'b0;
      big_active <= 1'b0;
      big_cqe <= 1'b0;
    end else begin
      if (al_do || al_lend || rc_valid) begin
        al_cool <= 2'd3;
      end else if (al_cool != 2'd0) begin
        al_cool <= al_cool - 2'd1;
      end

      case (al_state)
        // a multi-page step keeps its own chunk count, so it needs no lookup per page
        AL_IDLE: begin
          if (late_sub) begin
            al_tag <= late_sub_tag;
            al_state <= t_sub[late_sub_tag] ? AL_IDLE : AL_SUB;
          end else if (al_do) begin
            al_tag <= al_do_tag;
            al_chunk <= {1'b0, al_do_chunk} + 5'd1;
            al_count <= al_start_count;
            al_tail <= t_tail[al_do_tag];
            al_chunks <= t_chunks[al_do_tag];
            if (al_start_multi) begin
              al_state <= AL_MULTI;
            end else if (al_start_sub) begin
              al_state <= AL_SUB;
            end
            if (al_start_big) begin
              big_active <= 1'b1;
              big_tag <= al_do_tag;
              big_cqe <= 1'b0;
            end
          end
        end

        AL_MULTI: begin
          if (al_do) begin
            al_chunk <= al_chunk + 5'd1;
            al_count <= al_count - 5'd1;
            if (al_count == 5'd1) begin
              al_state <= t_sub[al_tag] ? AL_IDLE : AL_SUB;
            end
          end
        end

        AL_SUB: begin
          if (defer_sub && !sub_valid) begin
            al_state <= AL_IDLE;
          end else begin
            sub_valid <= 1'b1;
            sub_tag <= al_tag;
            if (sub_valid && sub_ready) begin
              sub_valid <= 1'b0;
              al_state <= AL_IDLE;
            end
          end
        end

        default: begin
          al_state <= AL_IDLE;
        end
      endcase

      // The long command ends with its last part's CQE, not with its data, so that the next one
      // is submitted only after the drive has finished this one.
      if (big_active && cqe_ev_valid && cqe_ev_tag == big_tag && t_last[big_tag]) begin
        big_cqe <= 1'b1;
      end
      if (big_active && !t_run[big_tag] && t_last[big_tag] && big_cqe && !(ps_valid && ps_tag == big_tag)
          && !al_start_big) begin
        big_active <= 1'b0;
      end
    end
  end

  // Return the mailbox page only when it was idle and not asked for in the
  // cycle before, and is still not asked for. A mailbox FIS, a host Data FIS
  // or an APB access that starts on the page shows as busy at least a cycle
  // before the return could take effect. Any mailbox FIS counts, because a
  // GO ignored while busy still reloads the transmit registers.
  logic lend_return;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lend_return <= 1'b0;
    end else begin
      lend_return <= lent && !lend_req && !tx_mbx_busy && !rx_mbx_busy && !apb_page_busy;
    end
  end

  // mailbox page, returned outside a halt as the page table does
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lent <= 1'b0;
      lent_page <= '0;
    end else if (al_lend) begin
      lent <= 1'b1;
      lent_page <= first_free;
    end else if (lend_return && !lend_req && !halt) begin
      lent <= 1'b0;
    end
  end

  // ownership answers
  typedef enum logic [2:0] {
    OW_IDLE,
    OW_LOOK,
    OW_DECIDE,
    OW_LOW
  } ow_state_t;

  ow_state_t    ow_state;
  logic         req_valid_q;
  logic [4:0]   req_tag_q;
  logic [3:0]   req_chunk_q;
  logic         req_write_q;
  logic [12:0]  req_bytes_q;
  logic         o_write;
  logic [P-1:0] o_cur;
  logic [P-1:0] o_prev;
  logic         o_run;
  logic         o_tag_write;
  logic [4:0]   o_chunks;
  logic [3:0]   o_dr;
  logic         o_drs;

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

  // Page flags for the decision, registered in every cycle and so read in
  // OW_DECIDE as they stood in OW_LOOK, which takes the page multiplexers and
  // the byte compare out of the decision's cycle. They equal the live values
  // whenever the decision is used: a change of a page's state or allocation
  // at the edge into OW_DECIDE raises its pg_changed and makes the decision
  // stale, and a grant's decrement of pg_req_left lands before the next
  // OW_LOOK. The assertion below checks it against the live values.
  logic [P-1:0] pf_fit;     // o_bytes fits in the page's bytes left to request
  logic [P-1:0] pf_left;    // the page has bytes left to request
  logic [P-1:0] pf_wdrive;  // the page is in PG_W_DRIVE
  logic [P-1:0] pf_rdrive;  // the page is in PG_R_DRIVE

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pf_fit <= '0;
      pf_left <= '0;
      pf_wdrive <= '0;
      pf_rdrive <= '0;
    end else begin
      for (int p = 0; p < P; p++) begin
        pf_fit[p] <= o_bytes <= pg_req_left[p];
        pf_left[p] <= pg_req_left[p] != 13'd0;
        pf_wdrive[p] <= pg_state[p] == PG_W_DRIVE;
        pf_rdrive[p] <= pg_state[p] == PG_R_DRIVE;
      end
    end
  end

  // decide from the looked-up pages and the tag's registered state
  logic        cur_found;
  logic        prev_full;
  logic        cur_owned;
  logic        fits_left;
  logic        req_bad;
  logic        same_chunk;
  logic        next_chunk;
  logic        stale;
  logic        own_err_now;
  logic        own_wait_now;

  assign cur_found = |o_cur;
  assign cur_owned = |(o_cur & (o_tag_write ? pf_wdrive : pf_rdrive));
  assign fits_left = |(o_cur & pf_fit);
  assign prev_full = !(|(o_prev & pf_left));
  assign req_bad = !o_run || ({1'b0, o_chunk} >= o_chunks) || (o_write == o_tag_write) || (o_bytes == 13'd0);
  assign same_chunk = o_drs && (o_chunk == o_dr);
  assign next_chunk = (!o_drs && o_chunk == 4'd0) || (o_drs && (o_chunk == o_dr + 4'd1) && prev_full && (o_dr != 4'd15));
  assign stale = |((o_cur | o_prev) & pg_changed);

  // A used decision reads what the live page registers hold: at most one
  // page for the tag's chunk and one for the chunk before it, and each flag
  // of those pages equal to its live value.
  assert property (@(posedge clk) disable iff (!rst_n)
    (ow_state == OW_DECIDE && !stale) |-> $onehot0(o_cur) && $onehot0(o_prev))
    else $error("scheduler: more than one page for a chunk in a decision");

  for (genvar p = 0; p < P; p++) begin : g_flag_check
    assert property (@(posedge clk) disable iff (!rst_n)
      (ow_state == OW_DECIDE && !stale && (o_cur[p] || o_prev[p])) |->
        (pf_fit[p] == (o_bytes <= pg_req_left[p])) && (pf_left[p] == (pg_req_left[p] != 13'd0))
        && (pf_wdrive[p] == (pg_state[p] == PG_W_DRIVE)) && (pf_rdrive[p] == (pg_state[p] == PG_R_DRIVE)))
      else $error("scheduler: page %0d flags differ from the live page in a decision", p);
  end

  always_comb begin
    own_grant_now = 1'b0;
    own_err_now = 1'b0;
    own_wait_now = 1'b0;
    if (ow_state == OW_DECIDE && !stale) begin
      if (req_bad) begin
        own_err_now = 1'b1;
      end else if (same_chunk) begin
        own_grant_now = cur_owned && fits_left;
        own_err_now = !(cur_owned && fits_left);
      end else if (next_chunk) begin
        if (cur_found && cur_owned && fits_left) begin
          own_grant_now = 1'b1;
        end else if (cur_owned) begin
          own_err_now = 1'b1;
        end else begin
          own_wait_now = 1'b1;
        end
      end else begin
        own_err_now = 1'b1;
      end
    end
  end

  // apply a grant to its page one cycle later; the next decision comes three cycles after it
  logic [4:0]  grant_tag;
  logic [3:0]  grant_chunk;
  logic [12:0] grant_bytes;
  logic        grant_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_grant <= '0;
      grant_valid <= 1'b0;
      grant_tag <= '0;
      grant_chunk <= '0;
      grant_bytes <= '0;
    end else begin
      own_grant <= own_grant_now ? o_cur : '0;
      grant_valid <= own_grant_now;
      grant_tag <= o_tag;
      grant_chunk <= o_chunk;
      grant_bytes <= o_bytes;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ow_state <= OW_IDLE;
      o_tag <= '0;
      o_chunk <= '0;
      o_write <= 1'b0;
      o_bytes <= '0;
      o_cur <= '0;
      o_prev <= '0;
      o_run <= 1'b0;
      o_tag_write <= 1'b0;
      o_chunks <= '0;
      o_dr <= '0;
      o_drs <= 1'b0;
      own_resp_valid <= 1'b0;
      own_resp_err <= 1'b0;
      own_resp_retry <= 1'b0;
      own_resp_page <= '0;
      own_waiting <= 1'b0;
      own_wait_tag <= '0;
      own_wait_chunk <= '0;
    end else begin
      own_resp_valid <= 1'b0;
      if (halt) begin
        own_waiting <= 1'b0;
      end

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
          o_cur <= lookup(o_tag, o_chunk, 1'b0, pg_state, pg_tag, pg_chunk);
          o_prev <= (o_chunk == 4'd0) ? '0 : lookup(o_tag, o_chunk - 4'd1, 1'b0, pg_state, pg_tag, pg_chunk);
          o_run <= t_run[o_tag];
          o_tag_write <= t_write[o_tag];
          o_chunks <= t_chunks[o_tag];
          o_dr <= t_dr[o_tag];
          o_drs <= t_drs[o_tag];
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
  logic       xd_valid;
  logic [4:0] xd_tag;
  logic [3:0] xd_chunk;
  logic [12:0] xd_bytes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xd_valid <= 1'b0;
      xd_tag <= '0;
      xd_chunk <= '0;
      xd_bytes <= '0;
      xm_valid <= 1'b0;
      xm_tag <= '0;
      xm_bytes <= '0;
      xm_hit <= '0;
    end else begin
      xd_valid <= xfer_done_valid;
      xd_tag <= xfer_done_tag;
      xd_chunk <= xfer_done_chunk;
      xd_bytes <= xfer_done_bytes;
      xm_valid <= xd_valid;
      xm_tag <= xd_tag;
      xm_bytes <= xd_bytes;
      xm_hit <= xd_valid ? lookup(xd_tag, xd_chunk, 1'b1, pg_state, pg_tag, pg_chunk) : '0;
    end
  end

  // link phases
  typedef enum logic [2:0] {
    LK_IDLE,
    LK_SETUP,
    LK_SETUP_WAIT,
    LK_ACT,
    LK_DATA,
    LK_RD_WAIT,
    LK_WR_WAIT,
    LK_WR_ROOM
  } lk_state_t;

  lk_state_t   lk_state;
  logic        ph_write;
  logic [16:0] ph_left;

  // candidate from a scan over the pages, in two steps
  logic [PAGE_W-1:0] scan_page;
  logic [P-1:0]      fill_hit;
  logic              fill_first;
  logic [PAGE_W-1:0] fill_page;
  logic              fill_turn;

  // A drive address that waits for a write chunk holds the whole read channel, SQE fetches
  // included, so the scan visits that chunk's page every other cycle and the host fills it first.
  for (genvar p = 0; p < P; p++) begin : g_fill
    assign fill_hit[p] = (pg_state[p] == PG_W_LINK) && (pg_tag[p] == own_wait_tag) && (pg_chunk[p] == own_wait_chunk);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_first <= 1'b0;
      fill_page <= '0;
      fill_turn <= 1'b0;
    end else begin
      fill_first <= own_waiting && (|fill_hit);
      fill_page <= encode(fill_hit);
      fill_turn <= !fill_turn;
    end
  end
  logic              s1_valid;
  logic [PAGE_W-1:0] s1_page;
  logic [2:0]        s1_state;
  logic [4:0]        s1_tag;
  logic [3:0]        s1_chunk;
  logic [3:0]        s1_sect;
  logic              s1_ok;
  logic              cand_valid;
  logic [PAGE_W-1:0] cand_page;
  logic [4:0]        cand_tag;
  logic [3:0]        cand_chunk;
  logic [3:0]        cand_sect;

  always_comb begin
    s1_ok = s1_valid && t_run[s1_tag] && (t_sub[s1_tag] || (!cfg_buf_offset && t_write[s1_tag]))
            && ({1'b0, s1_chunk} == t_lk[s1_tag]) && !pg_changed[s1_page];
    if (s1_state == PG_R_LINK) begin
      if (!cfg_buf_offset) begin
        s1_ok = s1_ok && t_first[s1_tag] && (t_lk[s1_tag] == 5'd0)
                && (t_big[s1_tag] || t_filled[s1_tag] == t_chunks[s1_tag]);
      end
    end else if (s1_state == PG_W_LINK) begin
      if (!cfg_buf_offset) begin
        s1_ok = s1_ok && t_first[s1_tag] && (t_lk[s1_tag] == 5'd0)
                && ((t_al[s1_tag] == t_chunks[s1_tag]) || (t_big[s1_tag] && t_held[s1_tag] >= 5'd2));
      end
    end else begin
      s1_ok = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_page <= '0;
      s1_valid <= 1'b0;
      s1_page <= '0;
      s1_state <= '0;
      s1_tag <= '0;
      s1_chunk <= '0;
      s1_sect <= '0;
      cand_valid <= 1'b0;
      cand_page <= '0;
      cand_tag <= '0;
      cand_chunk <= '0;
      cand_sect <= '0;
    end else begin
      if (fill_first && fill_turn) begin
        scan_page <= fill_page;
      end else begin
        scan_page <= (scan_page == PAGE_W'(P - 1)) ? '0 : scan_page + PAGE_W'(1);
      end
      s1_valid <= !pg_changed[scan_page];
      s1_page <= scan_page;
      s1_state <= pg_state[scan_page];
      s1_tag <= pg_tag[scan_page];
      s1_chunk <= pg_chunk[scan_page];
      s1_sect <= pg_sect[scan_page];
      cand_valid <= s1_ok && (lk_state == LK_IDLE);
      cand_page <= s1_page;
      cand_tag <= s1_tag;
      cand_chunk <= s1_chunk;
      cand_sect <= s1_sect;
    end
  end

  // lookups of the phase's current and next chunk
  logic [4:0]        ph_lk;
  logic [P-1:0]      lk0_hit;
  logic [P-1:0]      lk1_hit;
  logic [9:0]        lk_key;
  logic              lk_fresh;
  logic              lk0_found;
  logic [2:0]        lk0_state;
  logic [PAGE_W-1:0] lk0_page;
  logic [3:0]        lk0_sect;
  logic              lk1_found;
  logic [2:0]        lk1_state;
  logic              lk_last;
  logic              lk_next_last;

  // the phase keeps its own copy of the tag's link chunk, so the lookups start from flops
  logic [4:0] ph_lk1;
  logic [4:0] ph_chunks;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ph_lk <= '0;
      ph_lk1 <= 5'd1;
      ph_chunks <= '0;
    end else if (lk_state == LK_IDLE && cand_valid) begin
      ph_lk <= {1'b0, cand_chunk};
      ph_lk1 <= {1'b0, cand_chunk} + 5'd1;
      ph_chunks <= t_chunks[cand_tag];
    end else if (ps_valid && ps_tag == ph_tag) begin
      ph_lk <= '0;
      ph_lk1 <= 5'd1;
      ph_chunks <= 5'((9'(ps_sectors) + 9'd7) >> 3);
    end else if (chunk_in || chunk_out) begin
      ph_lk <= ph_lk1;
      ph_lk1 <= ph_lk1 + 5'd1;
    end
  end

  logic [P-1:0] lk0_next;
  logic [P-1:0] lk1_next;

  assign lk0_next = lookup(ph_tag, ph_lk[3:0], 1'b0, pg_state, pg_tag, pg_chunk);
  assign lk1_next = lookup(ph_tag, ph_lk1[3:0], 1'b0, pg_state, pg_tag, pg_chunk);

  // register the looked-up state and size too; a change to either page clears lk_fresh
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk0_hit <= '0;
      lk1_hit <= '0;
      lk_key <= '0;
      lk_last <= 1'b0;
      lk_next_last <= 1'b0;
      lk0_state <= '0;
      lk0_sect <= '0;
      lk1_state <= '0;
    end else begin
      lk0_hit <= lk0_next;
      lk1_hit <= lk1_next;
      lk_key <= {ph_tag, ph_lk};
      lk_last <= ph_lk1 == ph_chunks;
      lk_next_last <= ph_lk1 >= ph_chunks;
      lk0_state <= '0;
      lk0_sect <= '0;
      lk1_state <= '0;
      for (int p = 0; p < P; p++) begin
        if (lk0_next[p]) begin
          lk0_state <= pg_state[p];
          lk0_sect <= pg_sect[p];
        end
        if (lk1_next[p]) begin
          lk1_state <= pg_state[p];
        end
      end
    end
  end

  assign lk_fresh = (lk_key == {ph_tag, ph_lk}) && !(|((lk0_hit | lk1_hit) & pg_changed));
  assign lk0_found = lk_fresh && (|lk0_hit);
  assign lk1_found = lk_fresh && (|lk1_hit);
  assign lk0_page = encode(lk0_hit);

  // room for the host's next Data FIS: two chunks, or the one left in the part
  logic wr_room;

  assign wr_room = lk0_found && (lk0_state == PG_W_LINK)
                   && (lk_next_last || (lk1_found && lk1_state == PG_W_LINK) || cfg_buf_offset);

  // DMA Setup fields of the candidate
  logic [16:0] cand_total;
  logic [8:0]  cand_part;

  assign cand_total = tag_total[cand_tag*17 +: 17];
  assign cand_part = tag_part[cand_tag*9 +: 9];

  // link events this cycle
  logic        part_end;
  logic [16:0] left_after;
  logic        left_done;

  assign chunk_in = (lk_state == LK_WR_WAIT || lk_state == LK_WR_ROOM) && wchunk_done;
  assign chunk_out = (lk_state == LK_RD_WAIT) && data_sent;
  assign part_end = (chunk_in || chunk_out) && (ph_lk1 == ph_chunks);
  assign left_after = chunk_in ? ph_left - {13'd0, lk0_sect} : ph_left;
  assign left_done = chunk_in && (ph_left == {13'd0, lk0_sect});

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
    end else if (halt) begin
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
          if (cand_valid && !pg_changed[cand_page]) begin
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
              lreq_offset <= {7'd0, cand_part, cand_chunk, 12'd0};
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
            lk_state <= LK_SETUP_WAIT;
          end
        end

        // Move on only once the DMA Setup has got R_OK, so that neither a read's
        // Data FIS nor a DMA Activate can follow a DMA Setup that failed for good.
        LK_SETUP_WAIT: begin
          if (setup_ok) begin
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
          ph_left <= left_after;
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
          if (left_done) begin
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
              lreq_last <= t_last[ph_tag] && lk_last;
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

  // host data pages, registered toward the receiver
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wph_open <= 1'b0;
      wph_valid <= 1'b0;
      wph_tag <= '0;
      wph_page <= '0;
      wph_words <= '0;
    end else begin
      wph_open <= !halt && ph_write && (lk_state == LK_WR_WAIT || lk_state == LK_WR_ROOM || lk_state == LK_ACT
                                        || lk_state == LK_SETUP_WAIT || (lk_state == LK_SETUP && lreq_ready));
      wph_valid <= !halt && ph_write && !chunk_in && lk0_found && (lk0_state == PG_W_LINK)
                   && (lk_state == LK_WR_WAIT || lk_state == LK_WR_ROOM || lk_state == LK_ACT);
      wph_tag <= ph_tag;
      wph_page <= lk0_page;
      wph_words <= {lk0_sect, 5'd0};
    end
  end

  // recycle engine: a page its tag gave back goes to the tag's next chunk, or to the pool
  logic rc_pick;

  assign rc_pick = !rc_valid && (|pg_recycle) && (al_state != AL_MULTI) && !halt;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rc_valid <= 1'b0;
      rc_page <= '0;
      rc_tag <= '0;
    end else begin
      rc_valid <= rc_pick;
      if (rc_pick) begin
        rc_page <= first_set(pg_recycle);
        rc_tag <= pg_tag[first_set(pg_recycle)];
      end
    end
  end

  // A freed page stays with its tag for the tag's next chunk, so a tag at the drive never waits
  // for the pool. Otherwise new tags could take every page while the drive's channel is held by an
  // address that waits for a page, and neither side would move.
  assign rc_keep = rc_valid && !halt && t_run[rc_tag] && (t_al[rc_tag] < t_chunks[rc_tag]);
  assign rc_chunk = t_al[rc_tag][3:0];
  assign rc_sect = chunk_sectors(t_tail[rc_tag], t_chunks[rc_tag], t_al[rc_tag]);

  // page table updates
  for (genvar p = 0; p < P; p++) begin : g_page
    logic alloc_hit;
    logic lend_hit;
    logic filled_in;
    logic filled_early;
    logic fis_good;
    logic sent_out;
    logic moved_all;
    logic release_hit;
    logic recycle_hit;

    assign alloc_hit = al_do && pg_free[p] && (first_free == PAGE_W'(p));
    assign lend_hit = al_lend && pg_free[p] && (first_free == PAGE_W'(p));
    assign filled_in = chunk_in && lk0_found && lk0_hit[p] && wfis_end && !wfis_err;
    assign filled_early = chunk_in && lk0_found && lk0_hit[p] && !wfis_end;
    assign fis_good = pg_fis_wait[p] && wfis_end && !wfis_err;
    assign sent_out = chunk_out && (ph_page == PAGE_W'(p));
    assign moved_all = xm_valid && xm_hit[p] && (pg_move_left[p] == xm_bytes);
    assign release_hit = (pg_state[p] == PG_HOLD) && (pg_bursts[p] == 9'd0) && !tag_drain[pg_tag[p]]
                         && !tx_page_busy && !rx_page_busy;
    assign recycle_hit = rc_valid && (rc_page == PAGE_W'(p));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pg_state[p] <= PG_FREE;
        pg_tag[p] <= '0;
        pg_chunk[p] <= '0;
        pg_sect[p] <= '0;
        pg_req_left[p] <= '0;
        pg_move_left[p] <= '0;
        pg_bursts[p] <= '0;
        pg_changed[p] <= 1'b0;
        pg_fis_wait[p] <= 1'b0;
      end else begin
        pg_changed[p] <= 1'b0;

        // Release a chunk that a host Data FIS filled only when that FIS ends
        // without error, since a CRC error at its end keeps every chunk it wrote.
        if (halt || wfis_end) begin
          pg_fis_wait[p] <= 1'b0;
        end else if (filled_early) begin
          pg_fis_wait[p] <= 1'b1;
        end

        // count bytes and bursts in every state
        if (own_grant[p] && !(xm_valid && xm_hit[p])) begin
          pg_bursts[p] <= pg_bursts[p] + 9'd1;
        end else if (!own_grant[p] && xm_valid && xm_hit[p]) begin
          pg_bursts[p] <= pg_bursts[p] - 9'd1;
        end
        if (own_grant[p]) begin
          pg_req_left[p] <= pg_req_left[p] - grant_bytes;
        end
        if (xm_valid && xm_hit[p]) begin
          pg_move_left[p] <= pg_move_left[p] - xm_bytes;
        end

        if (halt) begin
          if (pg_state[p] != PG_FREE && pg_state[p] != PG_LENT) begin
            pg_state[p] <= PG_HOLD;
            pg_changed[p] <= 1'b1;
          end
        end else if (alloc_hit || (recycle_hit && rc_keep)) begin
          pg_state[p] <= t_write[alloc_hit ? al_do_tag : rc_tag] ? PG_W_LINK : PG_R_DRIVE;
          pg_tag[p] <= alloc_hit ? al_do_tag : rc_tag;
          pg_chunk[p] <= alloc_hit ? al_do_chunk : rc_chunk;
          pg_sect[p] <= alloc_hit ? al_do_sect : rc_sect;
          pg_req_left[p] <= {alloc_hit ? al_do_sect : rc_sect, 9'd0};
          pg_move_left[p] <= {alloc_hit ? al_do_sect : rc_sect, 9'd0};
          pg_bursts[p] <= '0;
          pg_changed[p] <= 1'b1;
        end else if (recycle_hit) begin
          pg_state[p] <= PG_FREE;
          pg_changed[p] <= 1'b1;
        end else if (lend_hit) begin
          pg_state[p] <= PG_LENT;
          pg_changed[p] <= 1'b1;
        end else if (pg_state[p] == PG_LENT && lend_return && !lend_req && lent_page == PAGE_W'(p)) begin
          pg_state[p] <= PG_FREE;
          pg_changed[p] <= 1'b1;
        end else if (release_hit) begin
          pg_state[p] <= PG_FREE;
          pg_changed[p] <= 1'b1;
        end else if (filled_in || fis_good) begin
          pg_state[p] <= PG_W_DRIVE;
          pg_changed[p] <= 1'b1;
        end else if (sent_out) begin
          pg_state[p] <= PG_RECYCLE;
          pg_changed[p] <= 1'b1;
        end else if (moved_all && pg_state[p] == PG_W_DRIVE) begin
          pg_state[p] <= PG_RECYCLE;
          pg_changed[p] <= 1'b1;
        end else if (moved_all && pg_state[p] == PG_R_DRIVE) begin
          pg_state[p] <= PG_R_LINK;
          pg_changed[p] <= 1'b1;
        end
      end
    end
  end

  // a read chunk fully written by the drive
  logic [P-1:0] drive_filled;

  for (genvar p = 0; p < P; p++) begin : g_filled
    assign drive_filled[p] = xm_hit[p] && (pg_move_left[p] == xm_bytes) && (pg_state[p] == PG_R_DRIVE);
  end

  // per-tag updates
  for (genvar t = 0; t < T; t++) begin : g_tag
    logic start;
    logic take;
    logic keep;
    logic give;
    logic advance;
    logic grant;
    logic finished;

    assign start = ps_valid && (ps_tag == 5'(t));
    assign take = al_do && (al_do_tag == 5'(t));
    assign keep = rc_keep && (rc_tag == 5'(t));
    assign give = rc_valid && !rc_keep && (rc_tag == 5'(t));
    assign advance = (chunk_in || chunk_out) && (ph_tag == 5'(t));
    assign grant = grant_valid && (grant_tag == 5'(t));
    assign finished = t_run[t] && t_sub[t] && (t_held[t] == 5'd0) && (t_al[t] == t_chunks[t])
                      && (t_lk[t] == t_chunks[t]);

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
      end else if (halt) begin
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
        if (take || keep) begin
          t_al[t] <= t_al[t] + 5'd1;
        end
        if (take) begin
          t_held[t] <= t_held[t] + 5'd1;
        end else if (give) begin
          t_held[t] <= t_held[t] - 5'd1;
        end
        if (xm_valid && (|drive_filled) && xm_tag == 5'(t)) begin
          t_filled[t] <= t_filled[t] + 5'd1;
        end
        if (advance) begin
          t_lk[t] <= t_lk[t] + 5'd1;
        end
        if (grant) begin
          t_dr[t] <= grant_chunk;
          t_drs[t] <= 1'b1;
        end
        if (al_state == AL_SUB && sub_valid && sub_ready && sub_tag == 5'(t)) begin
          t_sub[t] <= 1'b1;
        end
        if (fifo_push && !ps_valid && fifo_push_tag == 5'(t)) begin
          t_in_fifo[t] <= 1'b1;
        end else if (fifo_pop && c_head_tag == 5'(t)) begin
          t_in_fifo[t] <= 1'b0;
        end
        if (finished) begin
          t_run[t] <= 1'b0;
        end
      end
    end
  end

endmodule
