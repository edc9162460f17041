// Completion aggregator
module snb_cpl_agg
  import snb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 link_reset,

  // CQ entries in ring order
  input  logic                 cqe_valid,
  output logic                 cqe_ready,
  input  logic [5:0]           cqe_slot,
  /* verilator lint_off UNUSEDSIGNAL */
  // DW0, DW1 and the phase bit are not needed
  input  logic [127:0]         cqe_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // tag set-up and state
  input  logic                 ps_valid,
  input  logic [4:0]           ps_tag,
  input  logic                 ps_write,
  input  logic                 ps_last,
  input  logic [NUM_TAGS-1:0]  tag_drain,
  input  logic [NUM_TAGS-1:0]  tag_at_drive,
  input  logic                 abort,
  input  logic                 abort_error,

  // last Data FIS of a read acknowledged
  input  logic                 data_done_valid,
  input  logic [4:0]           data_done_tag,

  // Set Device Bits
  output logic                 sdb_req,
  output logic                 sdb_err,
  output logic [NUM_TAGS-1:0]  sdb_bits,
  input  logic                 sdb_taken,
  input  logic                 sdb_taken_err,
  input  logic [NUM_TAGS-1:0]  sdb_taken_bits,
  input  logic                 sdb_status_valid,
  input  logic                 sdb_status_err,

  // to the tag contexts
  output logic                 cqe_ev_valid,
  output logic [4:0]           cqe_ev_tag,
  output logic                 cqe_ev_err,
  output logic [14:0]          cqe_ev_status,
  output logic [NUM_TAGS-1:0]  tag_finished,
  output logic                 sdb_fail,

  // software flush
  input  logic                 flush_sub,
  output logic                 flush_done,
  output logic [14:0]          flush_status,

  // ring heads
  output logic [5:0]           sq_head,
  output logic                 cq_head_valid,
  output logic [5:0]           cq_head
);

  // register the entry on this side of the die
  logic        entry_valid;
  logic [5:0]  entry_slot;
  logic [4:0]  entry_tag;
  logic [14:0] entry_status;
  logic [5:0]  entry_sq_head;
  logic        entry_good;
  logic [NUM_TAGS-1:0] entry_onehot;
  logic [NUM_TAGS-1:0] event_onehot;
  logic [NUM_TAGS-1:0] tag_open;
  logic        entry_flush;
  logic        flush_open;

  // A tag takes a CQE only while its part is at the drive. The tag context
  // clears at_drive two cycles after an entry is registered here, so the
  // entry and event stages stand in for it meanwhile. The event stage keeps
  // its own one-hot copy to leave cqe_ev_tag's fan-out as it was.
  assign tag_open = tag_at_drive & ~entry_onehot & ~event_onehot;

  // The flush is at the drive from its submission until its CQE is taken.
  // A second identifier 32 right behind that CQE finds flush_open still set
  // and is refused by entry_flush.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_open <= 1'b0;
    end else if (flush_sub) begin
      flush_open <= 1'b1;
    end else if (entry_flush) begin
      flush_open <= 1'b0;
    end
  end

  // Decode the tag and the status into the entry register. The bitmap set
  // below is a single-cycle loop, and a decode in front of it missed the
  // clock by 158 ps at placement. Any other identifier, or a tag or flush
  // with nothing at the drive, decodes to no match and only moves the head.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cqe_ready <= 1'b0;
      entry_valid <= 1'b0;
      entry_slot <= '0;
      entry_tag <= '0;
      entry_status <= '0;
      entry_sq_head <= '0;
      entry_good <= 1'b0;
      entry_onehot <= '0;
      event_onehot <= '0;
      entry_flush <= 1'b0;
    end else begin
      cqe_ready <= 1'b1;
      entry_valid <= cqe_valid && cqe_ready;
      entry_slot <= cqe_slot;
      entry_tag <= cqe_data[100:96];
      entry_status <= cqe_data[127:113];
      entry_sq_head <= cqe_data[69:64];
      entry_good <= cqe_data[127:113] == 15'd0;
      for (int t = 0; t < NUM_TAGS; t++) begin
        entry_onehot[t] <= cqe_valid && cqe_ready && (cqe_data[111:96] == 16'(t)) && tag_open[t];
      end
      event_onehot <= entry_onehot;
      entry_flush <= cqe_valid && cqe_ready && (cqe_data[111:96] == FLUSH_CID) && flush_open && !entry_flush;
    end
  end

  // per-tag direction, last part and the two halves of a read's completion
  logic [NUM_TAGS-1:0] tag_write;
  logic [NUM_TAGS-1:0] tag_last;
  logic [NUM_TAGS-1:0] cqe_done;
  logic [NUM_TAGS-1:0] data_done;
  logic [NUM_TAGS-1:0] set_from_cqe;
  logic [NUM_TAGS-1:0] set_from_data;
  logic [NUM_TAGS-1:0] data_onehot;

  for (genvar t = 0; t < NUM_TAGS; t++) begin : g_set
    assign data_onehot[t] = data_done_valid && (data_done_tag == 5'(t));
    // the last Data FIS's R_OK in the same cycle as the completion counts too
    assign set_from_cqe[t] = entry_onehot[t] && entry_good && !tag_drain[t] && tag_last[t]
                             && (tag_write[t] || data_done[t] || data_onehot[t]);
    assign set_from_data[t] = data_onehot[t] && cqe_done[t];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_write <= '0;
      tag_last <= '0;
      cqe_done <= '0;
      data_done <= '0;
    end else begin
      for (int t = 0; t < NUM_TAGS; t++) begin
        if (abort || link_reset || set_from_cqe[t] || set_from_data[t]) begin
          cqe_done[t] <= 1'b0;
          data_done[t] <= 1'b0;
        end else if (ps_valid && ps_tag == 5'(t)) begin
          tag_write[t] <= ps_write;
          tag_last[t] <= ps_last;
          cqe_done[t] <= 1'b0;
          data_done[t] <= 1'b0;
        end else begin
          if (entry_onehot[t] && entry_good && !tag_drain[t] && tag_last[t]) begin
            cqe_done[t] <= 1'b1;
          end
          if (data_onehot[t]) begin
            data_done[t] <= 1'b1;
          end
        end
      end
    end
  end

  // pending bitmap and the SDB in flight, updated in one cycle
  logic [NUM_TAGS-1:0] pending;
  logic                err_pending;
  logic                inflight;
  logic                inflight_err;
  logic [NUM_TAGS-1:0] inflight_bits;
  logic [1:0]          resend_count;
  logic                merge_back;
  logic                give_up;

  assign merge_back = sdb_status_valid && sdb_status_err && inflight && (resend_count != 2'd2);
  assign give_up = sdb_status_valid && sdb_status_err && inflight && (resend_count == 2'd2);

  assign sdb_req = ((|pending) || err_pending) && !inflight && !link_reset;
  assign sdb_err = err_pending;
  assign sdb_bits = pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      err_pending <= 1'b0;
      inflight <= 1'b0;
      inflight_err <= 1'b0;
      inflight_bits <= '0;
      resend_count <= '0;
      sdb_fail <= 1'b0;
      tag_finished <= '0;
    end else if (link_reset) begin
      pending <= '0;
      err_pending <= 1'b0;
      inflight <= 1'b0;
      inflight_err <= 1'b0;
      inflight_bits <= '0;
      resend_count <= '0;
      sdb_fail <= 1'b0;
      tag_finished <= '0;
    end else begin
      pending <= (pending & ~(sdb_taken ? sdb_taken_bits : '0))
                 | set_from_cqe | set_from_data
                 | (merge_back ? inflight_bits : '0);
      tag_finished <= set_from_cqe | set_from_data;
      sdb_fail <= give_up;

      if (abort_error || (merge_back && inflight_err)) begin
        err_pending <= 1'b1;
      end else if (sdb_taken && sdb_taken_err) begin
        err_pending <= 1'b0;
      end

      if (sdb_taken) begin
        inflight <= 1'b1;
        inflight_err <= sdb_taken_err;
        inflight_bits <= sdb_taken_bits;
      end else if (sdb_status_valid && inflight) begin
        inflight <= 1'b0;
      end

      // three R_ERR in a row drop the bits and report an error
      if (sdb_status_valid && inflight) begin
        if (!sdb_status_err || give_up) begin
          resend_count <= '0;
        end else begin
          resend_count <= resend_count + 2'd1;
        end
      end
    end
  end

  // entry events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cqe_ev_valid <= 1'b0;
      cqe_ev_tag <= '0;
      cqe_ev_err <= 1'b0;
      cqe_ev_status <= '0;
      flush_done <= 1'b0;
      flush_status <= '0;
      sq_head <= '0;
      cq_head_valid <= 1'b0;
      cq_head <= '0;
    end else begin
      cqe_ev_valid <= |entry_onehot;
      cqe_ev_tag <= entry_tag;
      cqe_ev_err <= !entry_good;
      cqe_ev_status <= entry_status;
      flush_done <= entry_flush;
      if (entry_flush) begin
        flush_status <= entry_status;
      end
      cq_head_valid <= entry_valid;
      if (entry_valid) begin
        cq_head <= entry_slot + 6'd1;
      end
      if ((|entry_onehot) || entry_flush) begin
        sq_head <= entry_sq_head;
      end
    end
  end

endmodule
