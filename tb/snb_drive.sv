// NVMe drive model
module snb_drive
  import snb_ref_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  output logic [3:0]   awid,
  output logic [39:0]  awaddr,
  output logic [7:0]   awlen,
  output logic [2:0]   awsize,
  output logic [1:0]   awburst,
  output logic         awvalid,
  input  logic         awready,
  output logic [127:0] wdata,
  output logic [15:0]  wstrb,
  output logic         wlast,
  output logic         wvalid,
  input  logic         wready,
  input  logic [3:0]   bid,
  input  logic [1:0]   bresp,
  input  logic         bvalid,
  output logic         bready,

  output logic [3:0]   arid,
  output logic [39:0]  araddr,
  output logic [7:0]   arlen,
  output logic [2:0]   arsize,
  output logic [1:0]   arburst,
  output logic         arvalid,
  input  logic         arready,
  input  logic [3:0]   rid,
  input  logic [127:0] rdata,
  input  logic [1:0]   rresp,
  input  logic         rlast,
  input  logic         rvalid,
  output logic         rready,

  input  logic         db_valid,
  output logic         db_ready,
  input  logic         db_queue,
  input  logic [5:0]   db_value
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int KIND_SQE = 0;
  localparam int KIND_PRP = 1;
  localparam int KIND_DATA = 2;
  localparam int KIND_CQE = 3;
  localparam int KIND_PROBE = 4;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef class burst;

  class command;
    sqe_t sqe;
    int unsigned slot;
    int unsigned cid;
    bit write;
    bit flush;
    int unsigned bytes;
    int unsigned chunks;
    logic [63:0] chunk_address[16];
    burst plan[$];
    int unsigned bursts_open;
    bit addressing;
    bit addressing_done;
    bit failed;
    bit held;
    bit cqe_held;
    bit completing;
    bit scheduled;
    longint unsigned start_cycle;
    longint unsigned cqe_cycle;
    int inject;
    logic [14:0] inject_status;
    int unsigned chunks_presented;
  endclass

  class burst;
    int kind;
    command cmd;
    bit write;
    logic [39:0] address;
    int unsigned beats;
    logic [3:0] id;
    int unsigned byte_in_part;
    int unsigned slot;
    int expect_response;
    logic [15:0] strobe_beat_mask;
    int unsigned strobe_beat;
    logic [127:0] wbeats[$];
    logic [127:0] rbeats[$];
    logic [127:0] compare[$];
    logic [1:0] response;
    bit done;
    bit first;
    bit hold_response;
    longint unsigned queued_cycle;
  endclass

  // knobs set by the test
  int unsigned sqe_delay_max = 256;
  int unsigned address_delay_max = 256;
  int unsigned cqe_delay_max = 256;
  int unsigned cqe_delay_min = 0;
  int unsigned doorbell_delay_max = 16;
  int unsigned burst_sizes[$] = '{4096};
  bit interleave = 0;
  int unsigned w_gap_percent = 0;
  int unsigned r_stall_percent = 0;
  int unsigned b_stall_percent = 0;
  bit abort_window = 0;
  bit hold_new = 0;
  int unsigned partial_beat = 5;
  bit first_access = 0;
  logic [1:0] first_access_response = 2'b11;

  // lost strobe beat: burst size, chunks addressed before its response, longest hold of that response
  int unsigned lost_beat_burst = 4096;
  int unsigned lost_beat_chunks = 3;
  int unsigned response_hold_limit = 4096;

  // CQEs held for the test until it releases them, by tag
  bit hold_cqe[int unsigned];
  // When set, the next cqe_reverse CQEs are written in the reverse of their slot order, so that the block holds
  // all but the last written one as slots written ahead of its head
  int unsigned cqe_reverse = 0;

  // injections by tag, taken when the tag's next SQE arrives
  int inject_kind[int unsigned];
  logic [14:0] inject_status_of[int unsigned];

  // queue state
  longint unsigned cycle = 0;
  int unsigned sq_tail = 0;
  int unsigned sq_fetch = 0;
  int unsigned sq_head = 0;
  int unsigned sq_reported = 0;
  int unsigned cq_tail = 0;
  int unsigned cq_head = 0;
  bit cq_phase = 1;
  int unsigned fetch_slot[$];
  longint unsigned fetch_due[$];
  command active[int unsigned];
  command ar_commands[$];
  command aw_commands[$];
  burst ar_ring[$];
  burst aw_ring[$];
  burst cqe_stash[$];
  burst ar_current = null;
  burst aw_current = null;
  burst r_pending[$];
  burst w_pending[$];
  burst b_pending[$];
  int unsigned w_index = 0;
  int unsigned r_index = 0;
  int unsigned db_wait = 0;
  bit db_seen = 0;
  logic db_queue_seen = 0;
  logic [5:0] db_value_seen = 0;

  // Scan the commands only after an event that can change one, or at the next start or CQE cycle
  bit scan_due = 1;
  longint unsigned scan_cycle = 0;

  // counters
  int unsigned sqes = 0;
  int unsigned completions = 0;
  int unsigned error_completions = 0;
  int unsigned flushes = 0;
  int unsigned slverr_bursts = 0;
  int unsigned read_data_bursts = 0;
  int unsigned probes_done = 0;
  int unsigned stray_cqes = 0;
  int unsigned held_response_chunks = 0;
  int unsigned response_hold_cycles = 0;
  longint unsigned data_beats = 0;
  logic [14:0] last_flush_status = 0;
  longint unsigned ar_stall_cycles = 0;
  int unsigned addresses_ahead = 0;
  longint unsigned sqe_wait_cycles = 0;
  longint unsigned sqe_wait_max = 0;
  int unsigned last_slot = 0;
  logic [127:0] last_sqe_beats[$];
  logic [127:0] last_cqe_beats[$];
  longint unsigned partial_lba = 0;
  realtime last_progress = 0;

  // larger command at the drive, when its last CQE was taken, doorbell cycle by slot
  int larger_tag = -1;
  longint unsigned larger_end = 0;
  longint unsigned rung[64];

  // SQE fetch and data address cycles by identifier, for the page allocation checks
  longint unsigned sqe_cycle_of[int unsigned];
  longint unsigned address_cycles[int unsigned][$];

  initial begin
    awvalid = 0;
    awid = 0;
    awaddr = 0;
    awlen = 0;
    awsize = 3'd4;
    awburst = 2'd1;
    wvalid = 0;
    wdata = 0;
    wstrb = 0;
    wlast = 0;
    bready = 0;
    arvalid = 0;
    arid = 0;
    araddr = 0;
    arlen = 0;
    arsize = 3'd4;
    arburst = 2'd1;
    rready = 0;
    db_ready = 0;
  end

  function automatic int unsigned pick_delay(int unsigned limit);
    return (limit == 0) ? 0 : $urandom_range(0, limit);
  endfunction

  function automatic bit idle();
    return active.num() == 0 && fetch_slot.size() == 0 && ar_current == null && aw_current == null && r_pending.size() == 0
           && b_pending.size() == 0 && ar_ring.size() == 0 && aw_ring.size() == 0 && cq_head == cq_tail;
  endfunction

  function automatic void inject(int unsigned tag, int kind, logic [14:0] status = 15'h0281);
    inject_kind[tag] = kind;
    inject_status_of[tag] = status;
  endfunction

  function automatic void dump();
    note($sformatf("drive: SQ tail %0d fetch %0d head %0d, CQ tail %0d head %0d, %0d commands, AR %s, AW %s, R pending %0d, B pending %0d",
                   sq_tail, sq_fetch, sq_head, cq_tail, cq_head, active.num(),
                   ar_current == null ? "idle" : $sformatf("%0h kind %0d", ar_current.address, ar_current.kind),
                   aw_current == null ? "idle" : $sformatf("%0h kind %0d", aw_current.address, aw_current.kind),
                   r_pending.size(), b_pending.size()));
    foreach (active[cid])
      note($sformatf("drive:   cid %0d %s %0d chunks, plan %0d, open %0d, addressing %0b done %0b, held %0b cqe held %0b, failed %0b, cqe cycle %0d",
                     cid, active[cid].write ? "write" : "read", active[cid].chunks, active[cid].plan.size(), active[cid].bursts_open,
                     active[cid].addressing, active[cid].addressing_done, active[cid].held, active[cid].cqe_held, active[cid].failed,
                     active[cid].cqe_cycle));
  endfunction

  // Release held commands
  function automatic void release_held();
    scan_due = 1;
    foreach (active[cid])
      if (active[cid].held) begin
        active[cid].held = 0;
      end
    hold_new = 0;
  endfunction

  // Release one held command
  function automatic void release_one(int unsigned cid);
    scan_due = 1;
    if (active.exists(cid))
      active[cid].held = 0;
  endfunction

  // Release a held CQE
  function automatic void release_cqe(int unsigned cid);
    scan_due = 1;
    if (active.exists(cid)) begin
      active[cid].cqe_held = 0;
      if (active[cid].cqe_cycle != 0)
        active[cid].cqe_cycle = cycle + 1;
    end
  endfunction

  // Keep a lost beat's response back until the later chunks' addresses are out, or the hold has lasted its limit
  function automatic bit response_held();
    burst b;
    if (b_pending.size() == 0)
      return 0;
    b = b_pending[0];
    if (!b.hold_response)
      return 0;
    if ((w_pending.size() > 0 && w_pending[0] == b) || b.cmd.chunks_presented >= lost_beat_chunks
        || response_hold_cycles >= response_hold_limit)
      return 0;
    response_hold_cycles++;
    return 1;
  endfunction

  // Find a pending data read
  function automatic bit reading(int unsigned cid);
    if (ar_current != null && ar_current.kind == KIND_DATA && ar_current.cmd.cid == cid)
      return 1;
    foreach (r_pending[i])
      if (r_pending[i].kind == KIND_DATA && r_pending[i].cmd.cid == cid)
        return 1;
    return 0;
  endfunction

  // Count the commands at the drive, with doorbelled SQEs not yet fetched.
  function automatic int unsigned outstanding();
    int unsigned count;
    count = active.num() + fetch_slot.size();
    foreach (ar_ring[i])
      if (ar_ring[i].kind == KIND_SQE)
        count++;
    if (ar_current != null && ar_current.kind == KIND_SQE)
      count++;
    foreach (r_pending[i])
      if (r_pending[i].kind == KIND_SQE)
        count++;
    return count;
  endfunction

  // A larger command is at the drive until the CQE of its last part is taken.
  function automatic bit larger_busy(int unsigned tag);
    return model.part_open[tag] || (model.live[tag] && model.parts_submitted[tag] > 0 && !model.drive_done[tag] && !model.drive_failed[tag]);
  endfunction

  // The command's SQE and PRP list have been read
  function automatic bit listed(int unsigned cid);
    return active.exists(cid) && active[cid].scheduled;
  endfunction

  function automatic bit cqe_waiting(int unsigned cid);
    return active.exists(cid) && active[cid].cqe_held && active[cid].addressing_done && active[cid].bursts_open == 0;
  endfunction

  function automatic burst new_burst(int kind, bit write, logic [39:0] address, int unsigned beats, logic [3:0] id);
    burst b;
    b = new;
    b.kind = kind;
    b.write = write;
    b.address = address;
    b.beats = beats;
    b.id = id;
    b.expect_response = EXPECT_OKAY;
    b.strobe_beat_mask = '1;
    b.strobe_beat = 0;
    b.done = 0;
    b.first = 0;
    b.hold_response = 0;
    b.response = 2'b00;
    b.queued_cycle = cycle;
    return b;
  endfunction

  // Queue a probe access
  function automatic void probe(bit write, logic [39:0] address, int unsigned beats, int expect_response,
                                logic [127:0] compare[$] = {}, logic [15:0] strobe = '1);
    burst b;
    b = new_burst(KIND_PROBE, write, address, beats, 4'hF);
    b.expect_response = expect_response;
    b.compare = compare;
    b.strobe_beat_mask = strobe;
    for (int unsigned i = 0; i < beats; i++)
      b.wbeats.push_back({$urandom, $urandom, $urandom, $urandom});
    if (write)
      aw_ring.push_back(b);
    else
      ar_ring.push_back(b);
  endfunction

  // Write a CQE that no command asked for into the next CQ slot
  function automatic void stray_cqe(int unsigned cid, logic [14:0] status);
    burst b;
    if (((cq_tail - cq_head) & 63) == 63)
      fail("drive: CQ ring full; the block has not rung the CQ head");
    b = new_burst(KIND_CQE, 1, model.cq_base + 40'(cq_tail * 16), 1, 4'hC);
    b.cmd = null;
    b.slot = cq_tail;
    b.wbeats.push_back({status, cq_phase, 16'(cid), 16'h0, 16'(sq_head), 32'h0, 32'h0});
    last_cqe_beats = b.wbeats;
    aw_ring.push_back(b);
    sq_reported = sq_head;
    cq_tail = (cq_tail + 1) % 64;
    if (cq_tail == 0)
      cq_phase = !cq_phase;
    scan_due = 1;
  endfunction

  function automatic void reset_state();
    scan_due = 1;
    active.delete();
    ar_commands.delete();
    aw_commands.delete();
    ar_ring.delete();
    aw_ring.delete();
    cqe_stash.delete();
    cqe_reverse = 0;
    ar_current = null;
    aw_current = null;
    r_pending.delete();
    w_pending.delete();
    b_pending.delete();
    fetch_slot.delete();
    fetch_due.delete();
    w_index = 0;
    r_index = 0;
    sq_tail = 0;
    sq_fetch = 0;
    sq_head = 0;
    sq_reported = 0;
    cq_tail = 0;
    cq_head = 0;
    cq_phase = 1;
    larger_tag = -1;
    db_wait = 0;
    db_seen = 0;
  endfunction

  // Pick the next data burst
  function automatic burst next_data_burst(bit write_channel);
    int index;
    command c;
    burst b;
    index = -1;
    if (write_channel) begin
      for (int i = 0; i < aw_commands.size(); i++)
        if (!aw_commands[i].held) begin
          index = i;
          if (!interleave || $urandom_range(0, 1) == 0)
            break;
        end
      if (index < 0)
        return null;
      c = aw_commands[index];
    end else begin
      for (int i = 0; i < ar_commands.size(); i++)
        if (!ar_commands[i].held) begin
          index = i;
          if (!interleave || $urandom_range(0, 1) == 0)
            break;
        end
      if (index < 0)
        return null;
      c = ar_commands[index];
    end

    // Rescan the commands only when one of them changes
    scan_due = 1;
    b = (c.plan.size() > 0) ? c.plan.pop_front() : null;
    if (b != null)
      c.bursts_open++;
    if (c.plan.size() == 0) begin
      if (write_channel)
        aw_commands.delete(index);
      else
        ar_commands.delete(index);
      c.addressing_done = 1;
    end
    return b;
  endfunction

  // Work on an SQE, a finished burst, a doorbell or a CQE, kept in a class so that the channel process calls it out of
  // line. Inlined into that process, these functions set up all of their locals in every cycle.
  class handlers;

    // Allow one larger command at a time with offsets off, from the doorbell that submits its SQE
    static function void check_larger(command c);
      string state;
      if (c.flush || c.cid >= NUM_TAGS || model.buffer_offsets)
        return;
      if (model.fits_pages(c.cid)) begin
        if (larger_tag == int'(c.cid))
          larger_tag = -1;
        return;
      end
      if (larger_tag >= 0 && larger_tag != int'(c.cid)) begin
        if (larger_busy(larger_tag) && model.part_open[larger_tag])
          state = "its CQE not yet taken";
        else if (larger_busy(larger_tag))
          state = "parts still to submit";
        else if (larger_end >= rung[c.slot])
          state = $sformatf("its last CQE taken %0d cycles after the doorbell", larger_end - rung[c.slot]);
        else
          state = "";
        if (state != "")
          fail($sformatf("drive: SQE slot %0d of the larger command on tag %0d fetched while the larger command on tag %0d was at the drive (%s)",
                         c.slot, c.cid, larger_tag, state));
      end
      larger_tag = c.cid;
      larger_end = 0;
    endfunction

    static function void data_burst(command c, int unsigned chunk, int unsigned offset, int unsigned bytes, bit write_channel,
                                    int expect_response = EXPECT_OKAY);
      burst b;
      b = new_burst(KIND_DATA, write_channel, c.chunk_address[chunk][39:0] + offset, (bytes + 15) / 16, c.cid[3:0]);
      b.cmd = c;
      b.byte_in_part = chunk * CHUNK_BYTES + offset;
      b.expect_response = expect_response;
      c.plan.push_back(b);
    endfunction

    // Plan a command's bursts
    static function void plan_command(command c);
      int unsigned size;
      int unsigned chunk_bytes;
      bit channel;
      size = burst_sizes[$urandom_range(0, burst_sizes.size() - 1)];
      channel = !c.write;
      for (int unsigned k = 0; k < c.chunks; k++) begin
        chunk_bytes = (c.bytes - k * CHUNK_BYTES > CHUNK_BYTES) ? CHUNK_BYTES : c.bytes - k * CHUNK_BYTES;
        for (int unsigned offset = 0; offset < chunk_bytes; offset += size)
          data_burst(c, k, offset, (chunk_bytes - offset > size) ? size : chunk_bytes - offset, channel);
      end
      case (c.inject)
        INJECT_CQE_EARLY: begin
          while (c.plan.size() > 0 && c.plan[c.plan.size() - 1].byte_in_part >= CHUNK_BYTES)
            void'(c.plan.pop_back());
        end
        INJECT_PARTIAL_STROBE: begin
          c.plan.delete();
          data_burst(c, 0, 0, (c.bytes > CHUNK_BYTES) ? CHUNK_BYTES : c.bytes, channel, EXPECT_SLVERR);
          c.plan[0].strobe_beat = partial_beat;
          c.plan[0].strobe_beat_mask = 16'hFFF7;
          partial_lba = c.sqe.slba;
        end
        INJECT_BEYOND_PART: begin
          c.plan.delete();
          for (int unsigned k = 0; k + 1 < c.chunks; k++)
            data_burst(c, k, 0, CHUNK_BYTES, channel);
          data_burst(c, c.chunks - 1, 0, CHUNK_BYTES, channel, EXPECT_SLVERR);
        end
        INJECT_NEXT_CHUNK_EARLY: begin
          c.plan.delete();
          data_burst(c, 0, 0, 1024, channel);
          data_burst(c, 1, 0, 1024, channel, EXPECT_SLVERR);
        end
        INJECT_CHUNK_TOO_FAR: begin
          c.plan.delete();
          data_burst(c, 0, 0, CHUNK_BYTES, channel);
          data_burst(c, 2, 0, CHUNK_BYTES, channel, EXPECT_SLVERR);
        end
        INJECT_CHUNK_AGAIN: begin
          c.plan.delete();
          data_burst(c, 0, 0, CHUNK_BYTES, channel);
          data_burst(c, 0, 0, 256, channel, EXPECT_SLVERR);
        end
        INJECT_DIRECTION: begin
          c.plan.delete();
          data_burst(c, 0, 0, 1024, !channel, EXPECT_SLVERR);
        end
        INJECT_LOST_BEAT: begin
          burst lost;
          c.plan.delete();
          chunk_bytes = (c.bytes > CHUNK_BYTES) ? CHUNK_BYTES : c.bytes;
          for (int unsigned offset = 0; offset < chunk_bytes; offset += lost_beat_burst)
            data_burst(c, 0, offset, (chunk_bytes - offset > lost_beat_burst) ? lost_beat_burst : chunk_bytes - offset, channel,
                       (offset + lost_beat_burst >= chunk_bytes) ? EXPECT_SLVERR : EXPECT_OKAY);

          // Clear four strobes of one beat in chunk 0's last burst, and keep its response back
          lost = c.plan[c.plan.size() - 1];
          lost.strobe_beat = (partial_beat < lost.beats) ? partial_beat : lost.beats - 1;
          lost.strobe_beat_mask = 16'h0FFF;
          lost.hold_response = 1;

          // Write each later chunk in one burst, so that chunk 2's address follows chunk 1's at once
          for (int unsigned k = 1; k < c.chunks; k++)
            data_burst(c, k, 0, (c.bytes - k * CHUNK_BYTES > CHUNK_BYTES) ? CHUNK_BYTES : c.bytes - k * CHUNK_BYTES, channel);
        end
        default: ;
      endcase
    endfunction

    static function void start_command(command c);
      plan_command(c);
      c.addressing = 1;
      if (c.write)
        ar_commands.push_back(c);
      else
        aw_commands.push_back(c);
    endfunction

    static function void schedule_start(command c);
      c.start_cycle = cycle + pick_delay(address_delay_max);
      c.scheduled = 1;
    endfunction

    // Take and check an SQE
    static function void take_sqe(burst b);
      logic [511:0] raw;
      command c;
      for (int i = 0; i < 4; i++)
        raw[128*i +: 128] = b.rbeats[i];
      c = new;
      c.sqe = decode_sqe(raw);
      c.slot = b.slot;
      c.cid = c.sqe.cid;
      sqes++;
      sqe_cycle_of[c.cid] = cycle;
      address_cycles[c.cid].delete();
      last_slot = b.slot;
      last_sqe_beats = b.rbeats;
      sq_head = (b.slot + 1) % 64;
      model.check_sqe(c.sqe, b.slot);
      if (active.exists(c.cid)) begin
        fail($sformatf("drive: SQE slot %0d reuses identifier %0d, which is still at the drive", b.slot, c.cid));
        return;
      end
      check_larger(c);
      c.flush = (c.sqe.opcode == NVME_FLUSH);
      c.write = (c.sqe.opcode == NVME_WRITE);
      c.bytes = (c.sqe.nlb + 1) * SECTOR_BYTES;
      c.chunks = c.flush ? 0 : chunks_of(c.bytes);
      c.held = hold_new;
      c.cqe_held = hold_cqe.exists(c.cid);
      hold_cqe.delete(c.cid);
      c.failed = 0;
      c.completing = 0;
      c.addressing = 0;
      c.addressing_done = 0;
      c.bursts_open = 0;
      c.chunks_presented = 0;
      c.scheduled = 0;
      c.cqe_cycle = 0;
      c.start_cycle = 0;
      c.inject = inject_kind.exists(c.cid) ? inject_kind[c.cid] : INJECT_NONE;
      c.inject_status = inject_status_of.exists(c.cid) ? inject_status_of[c.cid] : 0;
      inject_kind.delete(c.cid);
      active[c.cid] = c;
      if (c.flush) begin
        c.addressing_done = 1;
        return;
      end
      if (c.chunks > 16) begin
        fail($sformatf("drive: SQE slot %0d moves %0d bytes, more than one part", b.slot, c.bytes));
        c.chunks = 16;
      end
      c.chunk_address[0] = c.sqe.prp1;
      if (c.chunks == 2)
        c.chunk_address[1] = c.sqe.prp2;
      if (c.chunks > 2) begin
        burst list;
        list = new_burst(KIND_PRP, 0, c.sqe.prp2[39:0], (c.chunks - 1 + 1) / 2, 4'hD);
        list.cmd = c;
        ar_ring.push_back(list);
      end else
        schedule_start(c);
    endfunction

    static function void take_prp_list(burst b);
      command c;
      logic [63:0] entry;
      c = b.cmd;
      for (int unsigned i = 0; i + 1 < c.chunks; i++) begin
        entry = b.rbeats[i / 2][64 * (i % 2) +: 64];
        check(entry == model.prp_entry(c.cid, i), $sformatf("drive: PRP list of tag %0d entry %0d is %0h, expected %0h", c.cid, i,
                                                             entry, model.prp_entry(c.cid, i)));
        c.chunk_address[i + 1] = entry;
      end
      schedule_start(c);
    endfunction

    // Finish a data burst
    static function void data_burst_done(burst b, logic [1:0] response);
      command c;
      c = b.cmd;
      c.bursts_open--;
      if (b.expect_response == EXPECT_SLVERR)
        check(response == RESP_SLVERR, $sformatf("drive: injected access of tag %0d at %0h got response %0d, expected SLVERR", c.cid,
                                                 b.address, response));
      else if (response != RESP_OKAY && !abort_window)
        fail($sformatf("drive: %s burst of tag %0d at %0h (%0d beats) got response %0d", b.write ? "write" : "read", c.cid, b.address,
                       b.beats, response));
      if (response != RESP_OKAY) begin
        slverr_bursts++;
        c.failed = 1;
        c.plan.delete();
      end
    endfunction

    static function void finish_read_burst(burst b, logic [1:0] response);
      scan_due = 1;
      b.done = 1;
      case (b.kind)
        KIND_SQE: begin
          check(response == RESP_OKAY, $sformatf("drive: SQE read of slot %0d got response %0d", b.slot, response));
          if (response == RESP_OKAY)
            take_sqe(b);
        end
        KIND_PRP: begin
          check(response == RESP_OKAY, $sformatf("drive: PRP list read of tag %0d got response %0d", b.cmd.cid, response));
          if (response == RESP_OKAY)
            take_prp_list(b);
          else begin
            b.cmd.failed = 1;
            b.cmd.addressing_done = 1;
          end
        end
        KIND_DATA: begin
          if (response == RESP_OKAY && b.expect_response != EXPECT_SLVERR)
            for (int unsigned i = 0; i < b.beats; i++)
              model.check_write_beat(b.cmd.cid, b.byte_in_part + 16 * i, b.rbeats[i]);
          data_burst_done(b, response);
        end
        KIND_PROBE: begin
          probes_done++;
          if (b.first)
            first_access_response = response;
          if (b.expect_response != EXPECT_ANY)
            check(response == (b.expect_response == EXPECT_SLVERR ? RESP_SLVERR : RESP_OKAY),
                  $sformatf("drive: probe read at %0h got response %0d, expected %s", b.address, response,
                            b.expect_response == EXPECT_SLVERR ? "SLVERR" : "OKAY"));
          for (int unsigned i = 0; i < b.compare.size() && i < b.rbeats.size(); i++)
            check(b.rbeats[i] == b.compare[i], $sformatf("drive: probe read at %0h beat %0d is %032h, expected %032h", b.address, i,
                                                         b.rbeats[i], b.compare[i]));
        end
        default: ;
      endcase
    endfunction

    static function void finish_write_burst(burst b, logic [1:0] response);
      scan_due = 1;
      b.done = 1;
      case (b.kind)
        KIND_CQE:
          check(response == RESP_OKAY, $sformatf("drive: CQE write to slot %0d got response %0d", b.slot, response));
        KIND_DATA: begin
          if (!b.cmd.write && response == RESP_OKAY)
            read_data_bursts++;
          data_burst_done(b, response);
        end
        KIND_PROBE: begin
          probes_done++;
          if (b.expect_response != EXPECT_ANY)
            check(response == (b.expect_response == EXPECT_SLVERR ? RESP_SLVERR : RESP_OKAY),
                  $sformatf("drive: probe write at %0h got response %0d, expected %s", b.address, response,
                            b.expect_response == EXPECT_SLVERR ? "SLVERR" : "OKAY"));
        end
        default: ;
      endcase
    endfunction

    // Post a CQE
    static function void post_cqe(command c);
      burst b;
      logic [14:0] status;
      logic [127:0] entry;
      if (((cq_tail - cq_head) & 63) == 63)
        fail("drive: CQ ring full; the block has not rung the CQ head");
      if (c.failed)
        status = STATUS_TRANSFER_ERROR;
      else if (c.inject != INJECT_NONE)
        status = c.inject_status;
      else
        status = 0;
      entry = {status, cq_phase, 16'(c.cid), 16'h0, 16'(sq_head), 32'h0, 32'h0};
      b = new_burst(KIND_CQE, 1, model.cq_base + 40'(cq_tail * 16), 1, 4'hC);
      b.cmd = c;
      b.slot = cq_tail;
      b.wbeats.push_back(entry);
      last_cqe_beats = b.wbeats;
      if (cqe_reverse > 0) begin
        cqe_stash.push_front(b);
        if (cqe_stash.size() == cqe_reverse) begin
          foreach (cqe_stash[i])
            aw_ring.push_back(cqe_stash[i]);
          cqe_stash.delete();
          cqe_reverse = 0;
        end
      end else begin
        aw_ring.push_back(b);
      end
      sq_reported = sq_head;
      cq_tail = (cq_tail + 1) % 64;
      if (cq_tail == 0)
        cq_phase = !cq_phase;
      c.completing = 1;
    endfunction

    // Retire a written CQE
    static function void cqe_written(burst b);
      command c;
      logic [14:0] status;
      if (b.cmd == null) begin
        stray_cqes++;
        last_progress = $realtime;
        return;
      end
      c = b.cmd;
      status = b.wbeats[0][127:113];
      completions++;
      if (status != 0)
        error_completions++;
      if (c.flush) begin
        flushes++;
        last_flush_status = status;
      end else
        model.drive_complete(c.cid, status == 0);
      if (int'(c.cid) == larger_tag && !larger_busy(c.cid))
        larger_end = cycle;
      active.delete(c.cid);
      last_progress = $realtime;
    endfunction

    static function void take_doorbell(logic queue, logic [5:0] value);
      int unsigned added;
      if (queue == 0) begin
        added = (value - sq_tail) & 63;
        check(added > 0, $sformatf("drive: SQ tail doorbell %0d adds no entry", value));
        check(((value - sq_reported) & 63) <= 33, $sformatf("drive: SQ tail %0d leaves %0d slots in use past head %0d", value,
                                                             (value - sq_reported) & 63, sq_reported));
        for (int unsigned i = 0; i < added; i++) begin
          rung[(sq_tail + i) % 64] = cycle;
          fetch_slot.push_back((sq_tail + i) % 64);
          fetch_due.push_back(cycle + pick_delay(sqe_delay_max));
        end
        sq_tail = value;
      end else begin
        added = (value - cq_head) & 63;
        check(added > 0 && added <= ((cq_tail - cq_head) & 63), $sformatf("drive: CQ head doorbell %0d with head %0d and tail %0d", value,
                                                                         cq_head, cq_tail));
        cq_head = value;
      end
      last_progress = $realtime;
    endfunction

    // Fill write beats from the media
    static function void fill_from_media(burst b);
      longint unsigned lba;
      int unsigned offset;
      b.wbeats.delete();
      for (int unsigned i = 0; i < b.beats; i++) begin
        offset = b.byte_in_part + 16 * i;
        lba = b.cmd.sqe.slba + offset / SECTOR_BYTES;
        if (b.expect_response == EXPECT_SLVERR && i == b.strobe_beat && b.strobe_beat_mask != '1)
          b.wbeats.push_back(128'hDEAD_BEEF_0BAD_F00D_DEAD_BEEF_0BAD_F00D);
        else
          b.wbeats.push_back(model.media_beat(lba, offset % SECTOR_BYTES));
      end
    endfunction
  endclass

  // Channels and doorbell, one beat per cycle
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_state();
      awvalid <= 0;
      wvalid <= 0;
      wlast <= 0;
      bready <= 0;
      arvalid <= 0;
      rready <= 0;
      db_ready <= 0;
    end else begin
      cycle++;

      // offer an access in the first cycle after the reset ends
      if (first_access) begin
        burst b;
        first_access = 0;
        first_access_response = 2'b11;
        b = new_burst(KIND_PROBE, 0, model.sq_base, 4, 4'hF);
        b.expect_response = EXPECT_SLVERR;
        b.first = 1;
        ar_ring.push_front(b);
      end

      // address handshakes
      if (arvalid && !arready)
        ar_stall_cycles++;
      if (arvalid && arready) begin
        if (ar_current.kind == KIND_SQE) begin
          sqe_wait_cycles += cycle - ar_current.queued_cycle;
          if (cycle - ar_current.queued_cycle > sqe_wait_max)
            sqe_wait_max = cycle - ar_current.queued_cycle;
        end
        if (ar_current.kind == KIND_DATA && ar_current.cmd.write && ar_current.expect_response == EXPECT_OKAY && !abort_window)
          model.check_read_accept(ar_current.cmd.cid, ar_current.byte_in_part, ar_current.beats * 16);
        r_pending.push_back(ar_current);
        ar_current = null;
      end
      if (awvalid && awready) begin
        if (aw_current.kind == KIND_DATA)
          address_cycles[aw_current.cmd.cid].push_back(cycle);
        w_pending.push_back(aw_current);
        b_pending.push_back(aw_current);
        aw_current = null;
      end

      // write data
      if (wvalid && wready) begin
        burst b;
        b = w_pending[0];
        if (b.kind == KIND_DATA)
          data_beats++;
        if (b.kind == KIND_DATA && !b.cmd.write && wstrb == '1)
          model.drive_staged[b.cmd.cid] += 16;
        w_index++;
        if (w_index == b.beats) begin
          void'(w_pending.pop_front());
          w_index = 0;
          if (b.kind == KIND_CQE)
            handlers::cqe_written(b);
        end
      end

      // read data
      if (rvalid && rready) begin
        if (r_pending.size() == 0)
          fail("drive: R beat with no read outstanding");
        else begin
          burst b;
          b = r_pending[0];
          if (check_failed(rid == b.id))
            fail($sformatf("drive: RID %0h for a burst with ID %0h", rid, b.id));
          if (r_index == 0)
            b.response = rresp;
          else if (check_failed(rresp == b.response))
            fail($sformatf("drive: RRESP changes within the burst at %0h", b.address));
          b.rbeats.push_back(rdata);
          if (b.kind == KIND_DATA)
            data_beats++;
          if (check_failed(rlast == (r_index == b.beats - 1)))
            fail($sformatf("drive: RLAST %0b on beat %0d of %0d at %0h", rlast, r_index, b.beats, b.address));
          r_index++;
          if (r_index == b.beats) begin
            void'(r_pending.pop_front());
            r_index = 0;
            handlers::finish_read_burst(b, b.response);
            last_progress = $realtime;
          end
        end
      end

      // write responses
      if (bvalid && bready) begin
        if (b_pending.size() == 0)
          fail("drive: B response with no write outstanding");
        else if (b_pending[0] === w_pending[0])
          fail($sformatf("drive: B response for the burst at %0h before its last W beat", b_pending[0].address));
        else begin
          burst b;
          b = b_pending.pop_front();
          if (check_failed(bid == b.id))
            fail($sformatf("drive: BID %0h for a burst with ID %0h", bid, b.id));
          if (b.hold_response) begin
            held_response_chunks = b.cmd.chunks_presented;
            response_hold_cycles = 0;
          end
          handlers::finish_write_burst(b, bresp);
          last_progress = $realtime;
        end
      end

      // doorbells
      if (db_valid && db_ready) begin
        handlers::take_doorbell(db_queue, db_value);
        db_seen = 0;
      end else if (db_valid && db_seen && check_failed(db_queue == db_queue_seen && db_value == db_value_seen))
        fail("drive: doorbell changed while waiting");
      if (db_valid && !db_seen && !(db_ready)) begin
        db_seen = 1;
        db_queue_seen = db_queue;
        db_value_seen = db_value;
        db_wait = pick_delay(doorbell_delay_max);
      end

      // fetch SQEs that are due, in ring order
      while (fetch_slot.size() > 0 && fetch_due[0] <= cycle) begin
        burst b;
        b = new_burst(KIND_SQE, 0, model.sq_base + 40'(fetch_slot[0] * 64), 4, 4'hE);
        b.slot = fetch_slot[0];
        ar_ring.push_back(b);
        void'(fetch_slot.pop_front());
        void'(fetch_due.pop_front());
      end

      // start data, and complete commands whose data has moved
      if (scan_due || cycle >= scan_cycle) begin
        scan_due = 0;
        scan_cycle = '1;
        foreach (active[cid]) begin
          command c;
          c = active[cid];
          if (c.completing || c.held)
            continue;
          if (c.scheduled && !c.addressing && !c.addressing_done && c.start_cycle <= cycle) begin
            handlers::start_command(c);
            scan_due = 1;
          end
          if (c.addressing_done && c.bursts_open == 0 && c.cqe_cycle == 0)
            c.cqe_cycle = cycle + 1 + cqe_delay_min + pick_delay(cqe_delay_max);
          if (c.cqe_cycle != 0 && c.cqe_cycle <= cycle && !c.cqe_held) begin
            handlers::post_cqe(c);
            scan_due = 1;
          end
          if (c.scheduled && !c.addressing && !c.addressing_done && c.start_cycle < scan_cycle)
            scan_cycle = c.start_cycle;
          if (c.cqe_cycle != 0 && !c.completing && !c.cqe_held && c.cqe_cycle < scan_cycle)
            scan_cycle = c.cqe_cycle;
        end
      end

      // present the next addresses: ring accesses first, then data in command order
      if (ar_current == null) begin
        if (ar_ring.size() > 0)
          ar_current = ar_ring.pop_front();
        else
          ar_current = next_data_burst(0);
        if (ar_current != null && ar_current.write) begin
          aw_ring.push_front(ar_current);
          ar_current = null;
        end
      end
      if (aw_current == null) begin
        if (aw_ring.size() > 0)
          aw_current = aw_ring.pop_front();
        else
          aw_current = next_data_burst(1);
        if (aw_current != null && !aw_current.write) begin
          ar_ring.push_front(aw_current);
          aw_current = null;
        end
        if (aw_current != null && aw_current.kind == KIND_DATA) begin
          handlers::fill_from_media(aw_current);
          if (aw_current.byte_in_part / CHUNK_BYTES + 1 > aw_current.cmd.chunks_presented)
            aw_current.cmd.chunks_presented = aw_current.byte_in_part / CHUNK_BYTES + 1;
        end

        // count a chunk's address presented while an earlier chunk's W beats still flow
        if (aw_current != null && aw_current.kind == KIND_DATA)
          foreach (w_pending[i])
            if (w_pending[i].kind == KIND_DATA && w_pending[i].cmd == aw_current.cmd
                && w_pending[i].byte_in_part / CHUNK_BYTES < aw_current.byte_in_part / CHUNK_BYTES) begin
              addresses_ahead++;
              break;
            end
      end
      arvalid <= (ar_current != null);
      if (ar_current != null) begin
        arid <= ar_current.id;
        araddr <= ar_current.address;
        arlen <= 8'(ar_current.beats - 1);
      end
      awvalid <= (aw_current != null);
      if (aw_current != null) begin
        awid <= aw_current.id;
        awaddr <= aw_current.address;
        awlen <= 8'(aw_current.beats - 1);
      end

      // present the next write beat
      if (w_pending.size() > 0 && !(w_gap_percent > 0 && $urandom_range(0, 99) < w_gap_percent)) begin
        burst b;
        b = w_pending[0];
        wvalid <= 1;
        wdata <= b.wbeats[w_index];
        wstrb <= (w_index == b.strobe_beat) ? b.strobe_beat_mask : 16'hFFFF;
        wlast <= (w_index == b.beats - 1);
      end else begin
        wvalid <= 0;
        wlast <= 0;
      end

      // accept responses, with stalls where the test asks
      rready <= !(r_stall_percent > 0 && $urandom_range(0, 99) < r_stall_percent);
      bready <= !(b_stall_percent > 0 && $urandom_range(0, 99) < b_stall_percent) && !response_held();
      if (db_seen && db_wait > 0)
        db_wait--;
      db_ready <= db_seen && db_wait == 0 && !(db_valid && db_ready);
    end
  end

endmodule
