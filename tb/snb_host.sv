// SATA host and link model
module snb_host
  import snb_ref_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  output logic        rx_valid,
  input  logic        rx_ready,
  output logic [31:0] rx_data,
  output logic        rx_sof,
  output logic        rx_eof,
  output logic        rx_err,

  input  logic        tx_valid,
  output logic        tx_ready,
  input  logic [31:0] tx_data,
  input  logic        tx_sof,
  input  logic        tx_eof,
  output logic        tx_done,
  output logic        tx_err
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESPONSE_D2H = 0;
  localparam int RESPONSE_PIO_IN = 1;
  localparam int RESPONSE_PIO_OUT = 2;

  localparam logic [31:0] D2H_ACCEPTED = 32'h0040_0034;
  localparam logic [31:0] D2H_REFUSED = 32'h0441_4034;
  localparam logic [31:0] SDB_GOOD = 32'h0040_40A1;
  localparam logic [31:0] SDB_ERROR = 32'h0441_40A1;

  class frame;
    logic [31:0] dwords[$];
    bit crc_error;
    bit command;
    bit queued;
    bit data;
    int unsigned tag;
    longint unsigned bytes;
  endclass

  typedef struct {
    bit queued;
    host_cmd_t cmd;
    logic [31:0] fis[5];
    int response;
    logic [7:0] status;
    logic [7:0] error;
    bit crc_error;
    bit refused;
    bit long_frame;
  } request_t;

  typedef struct {
    int unsigned delay;
    bit rerr;
    bit read_data_end;
    int unsigned tag;
    bit blocking;
  } answer_t;

  // link knobs set by the test
  int unsigned answer_delay_max = 0;
  int unsigned answer_delay_fixed = 0;
  int unsigned sdb_answer_delay = 0;
  bit hold_until_answer = 1;
  bit half_duplex = 1;
  bit hold_write_data = 0;
  int unsigned rx_gap_percent = 0;
  int unsigned tx_hold_percent = 0;
  int unsigned rerr_count[int unsigned];
  int unsigned rerr_tag[int unsigned];
  bit crc_next_data = 0;
  int unsigned crc_tag = 0;

  // requests and frames
  request_t requests[$];
  frame send_queue[$];
  frame sending = null;
  int unsigned send_index = 0;
  bit awaiting_response = 0;
  request_t current;
  bit awaiting_signature = 0;
  bit error_state = 0;
  bit allow_mixed = 0;
  bit first_pending = 0;
  request_t first_request;

  // queue state
  logic [31:0] sactive = 0;
  longint unsigned link_bytes[NUM_TAGS];
  bit data_complete[NUM_TAGS];
  bit expect_error[NUM_TAGS];

  // Read data DWORDs counted as each arrives, with the time a count first reaches its mark
  longint unsigned arrived_dwords[NUM_TAGS];
  longint unsigned arrived_mark[NUM_TAGS];
  realtime arrived_mark_time[NUM_TAGS];

  // Read data of one tag left out of the check, with counts of its DWORDs
  int unsigned unchecked_tag = 0;
  longint unsigned unchecked_from = 0;
  longint unsigned unchecked_bytes = 0;
  longint unsigned compared_dwords = 0;
  longint unsigned skipped_dwords = 0;

  // data phase
  bit phase_open = 0;
  int unsigned phase_tag = 0;
  bit phase_write = 0;
  longint unsigned phase_remaining = 0;
  bit phase_activated = 0;
  bit phase_frame_queued = 0;

  // PIO data-in and data-out
  bit pio_expect_data = 0;
  int unsigned pio_bytes = 0;
  logic [31:0] pio_expected[$];
  logic [31:0] pio_out[$];

  // mailbox Data FISes kept for the test to check
  bit capture_data = 0;
  logic [31:0] captured[$];
  int unsigned captured_frames = 0;

  // whole frames kept undecoded for the test, with the time of each last DWORD
  bit keep_frames = 0;
  logic [31:0] kept_first[$];
  realtime kept_end[$];

  // received frame and answers
  bit resync = 0;
  logic [31:0] incoming[$];
  answer_t answers[$];
  bit holding = 0;
  longint unsigned link_cycle = 0;
  longint unsigned blocking_done_cycle = 0;
  bit blocking_unanswered = 0;
  bit host_owns = 0;

  // counters and throughput window
  int unsigned completed = 0;
  int unsigned d2h_count = 0;
  int unsigned sdb_count = 0;
  int unsigned error_sdb_count = 0;
  int unsigned setup_count = 0;
  int unsigned setups_of[NUM_TAGS];
  int unsigned activate_count = 0;
  int unsigned data_in_count = 0;
  int unsigned data_out_count = 0;
  int unsigned pio_setup_count = 0;
  int unsigned nonqueued_done = 0;
  int unsigned frames_received = 0;
  int unsigned signatures = 0;
  int unsigned refused_count = 0;
  longint unsigned payload_bytes = 0;
  realtime first_data_time = 0;
  realtime last_data_time = 0;
  bit data_seen = 0;
  realtime last_progress = 0;
  longint unsigned idle_in_phase = 0;
  longint unsigned idle_between = 0;
  longint unsigned idle_pending = 0;

  initial begin
    rx_valid = 0;
    rx_data = 0;
    rx_sof = 0;
    rx_eof = 0;
    rx_err = 0;
    tx_ready = 0;
    tx_done = 0;
    tx_err = 0;
    for (int t = 0; t < NUM_TAGS; t++) begin
      link_bytes[t] = 0;
      data_complete[t] = 0;
      expect_error[t] = 0;
      setups_of[t] = 0;
      clear_arrived(t);
    end
  end

  // Restart a tag's arrival count
  function automatic void clear_arrived(int unsigned tag);
    arrived_dwords[tag] = 0;
    arrived_mark[tag] = 0;
    arrived_mark_time[tag] = -1.0;
  endfunction

  // Time the tag's arrival count once it reaches dwords
  function automatic void mark_arrival(int unsigned tag, longint unsigned dwords);
    arrived_mark[tag] = dwords;
    arrived_mark_time[tag] = (arrived_dwords[tag] >= dwords) ? $realtime : -1.0;
  endfunction

  // Queue an NCQ command
  function automatic void queue_command(host_cmd_t c, bit crc_error = 0, bit refused = 0, bit long_frame = 0);
    request_t r;
    r.queued = 1;
    r.cmd = c;
    queued_fis(r.fis, c);
    r.response = RESPONSE_D2H;
    r.status = refused ? 8'h41 : 8'h40;
    r.error = refused ? 8'h04 : 8'h00;
    r.crc_error = crc_error;
    r.refused = refused;
    r.long_frame = long_frame;
    requests.push_back(r);
  endfunction

  // Queue a non-queued command
  function automatic void queue_nonqueued(logic [31:0] fis[5], int response, logic [7:0] status, logic [7:0] error,
                                          bit crc_error = 0);
    request_t r;
    r.queued = 0;
    r.fis = fis;
    r.response = response;
    r.status = status;
    r.error = error;
    r.crc_error = crc_error;
    r.refused = 0;
    r.long_frame = 0;
    requests.push_back(r);
  endfunction

  // Send a frame that no command answers
  function automatic void queue_frame(logic [31:0] words[$], bit crc_error = 0);
    frame f;
    f = new;
    f.dwords = words;
    f.crc_error = crc_error;
    send_queue.push_back(f);
  endfunction

  // Return the payload DWORD being offered, or -1 outside a frame's payload
  function automatic int sending_payload();
    return (sending != null && send_index > 0) ? int'(send_index) - 1 : -1;
  endfunction

  // Send a command right after reset
  function automatic void first_after_reset(logic [31:0] fis[5], logic [7:0] status);
    first_request.queued = 0;
    first_request.fis = fis;
    first_request.response = RESPONSE_D2H;
    first_request.status = status;
    first_request.error = 0;
    first_request.crc_error = 0;
    first_request.refused = 0;
    first_request.long_frame = 0;
    first_pending = 1;
  endfunction

  // Send an NCQ command right after reset
  function automatic void first_queued_after_reset(host_cmd_t c, bit refused);
    first_request.queued = 1;
    first_request.cmd = c;
    queued_fis(first_request.fis, c);
    first_request.response = RESPONSE_D2H;
    first_request.status = refused ? 8'h41 : 8'h40;
    first_request.error = refused ? 8'h04 : 8'h00;
    first_request.crc_error = 0;
    first_request.refused = refused;
    first_request.long_frame = 0;
    sactive[c.tag] = 1;
    first_pending = 1;
  endfunction

  function automatic void expect_pio_data(logic [31:0] words[$]);
    pio_expected = words;
  endfunction

  function automatic void supply_pio_data(logic [31:0] words[$]);
    pio_out = words;
  endfunction

  function automatic bit idle();
    return requests.size() == 0 && !awaiting_response && sactive == 0 && sending == null && send_queue.size() == 0
           && !phase_open && answers.size() == 0;
  endfunction

  function automatic int unsigned free_tag_count();
    return NUM_TAGS - $countones(sactive);
  endfunction

  // Abort all queued commands
  function automatic void abort_outstanding();
    for (int t = 0; t < NUM_TAGS; t++)
      if (sactive[t]) begin
        model.retire(t, 1);
        link_bytes[t] = 0;
        data_complete[t] = 0;
        expect_error[t] = 0;
        clear_arrived(t);
      end
    sactive = 0;
    phase_open = 0;
    phase_frame_queued = 0;
    error_state = 0;
  endfunction

  // Drop the queue state
  function automatic void drop_state(bit comreset);
    for (int t = 0; t < NUM_TAGS; t++)
      if (sactive[t])
        model.retire(t, 1);
    foreach (requests[i])
      if (requests[i].queued)
        model.retire(requests[i].cmd.tag, 1);
    sactive = 0;
    requests.delete();
    send_queue.delete();
    sending = null;
    send_index = 0;
    awaiting_response = 0;
    phase_open = 0;
    phase_frame_queued = 0;
    pio_expect_data = 0;
    incoming.delete();
    error_state = 0;
    awaiting_signature = comreset;
    resync = !comreset;
    for (int t = 0; t < NUM_TAGS; t++) begin
      link_bytes[t] = 0;
      data_complete[t] = 0;
      expect_error[t] = 0;
      clear_arrived(t);
    end
  endfunction

  function automatic void dump();
    note($sformatf("host: SActive %08h, requests %0d, awaiting response %0b, signature %0b, error state %0b, phase open %0b tag %0d %s remaining %0d activated %0b, answers %0d, sending %0b",
                   sactive, requests.size(), awaiting_response, awaiting_signature, error_state, phase_open, phase_tag,
                   phase_write ? "write" : "read", phase_remaining, phase_activated, answers.size(), sending != null));
    for (int t = 0; t < NUM_TAGS; t++)
      if (sactive[t])
        note($sformatf("host:   %s moved %0d bytes, data complete %0b", tag_text(t), link_bytes[t], data_complete[t]));
  endfunction

  // Drop queued commands not yet sent, as a host does once it sees an NCQ error.
  function automatic void drop_unsent();
    int unsigned i;
    i = 0;
    while (i < requests.size())
      if (requests[i].queued && !requests[i].refused) begin
        model.retire(requests[i].cmd.tag, 1);
        requests.delete(i);
      end else
        i++;
  endfunction

  function automatic string tag_text(int unsigned tag);
    return $sformatf("tag %0d (%s lba %0h, %0d sectors)", tag, model.command[tag].write ? "write" : "read",
                     model.command[tag].lba, model.command[tag].sectors);
  endfunction

  // Build a write Data FIS
  function automatic frame build_data_frame();
    frame f;
    longint unsigned bytes;
    f = new;
    bytes = (phase_remaining > 8192) ? 8192 : phase_remaining;
    f.dwords.push_back({24'h0, FIS_DATA});
    for (longint unsigned i = 0; i < bytes; i += 4)
      f.dwords.push_back(model.command_word(phase_tag, link_bytes[phase_tag] + i));
    f.data = 1;
    f.tag = phase_tag;
    f.bytes = bytes;
    f.crc_error = crc_next_data;
    if (crc_next_data)
      crc_tag = phase_tag;
    crc_next_data = 0;
    link_bytes[phase_tag] += bytes;
    phase_remaining -= bytes;
    return f;
  endfunction

  function automatic frame build_command_frame(request_t r);
    frame f;
    f = new;
    for (int i = 0; i < 5; i++)
      f.dwords.push_back(r.fis[i]);
    if (r.long_frame)
      f.dwords.push_back(32'h0);
    f.command = 1;
    f.queued = r.queued;
    f.tag = r.cmd.tag;
    f.crc_error = r.crc_error;
    return f;
  endfunction

  // Pick the next frame
  function automatic void schedule_frame();
    request_t r;
    if (sending != null || send_queue.size() > 0)
      return;
    if (first_pending) begin
      first_pending = 0;
      current = first_request;
      send_queue.push_back(build_command_frame(first_request));
      return;
    end
    if (phase_open && phase_write && phase_activated && !phase_frame_queued && !hold_write_data) begin
      send_queue.push_back(build_data_frame());
      phase_activated = 0;
      phase_frame_queued = 1;
      return;
    end
    if (awaiting_response || awaiting_signature || requests.size() == 0)
      return;
    if (phase_open)
      return;
    r = requests[0];
    if (r.queued) begin
      if ((error_state && !r.refused) || sactive[r.cmd.tag])
        return;
      sactive[r.cmd.tag] = 1;
      link_bytes[r.cmd.tag] = 0;
      data_complete[r.cmd.tag] = 0;
      expect_error[r.cmd.tag] = 0;
      clear_arrived(r.cmd.tag);
    end else if (sactive != 0 && !error_state && !allow_mixed)
      return;
    void'(requests.pop_front());
    current = r;
    send_queue.push_back(build_command_frame(r));
  endfunction

  // Finish a sent frame
  function automatic void frame_sent(frame f);
    if (f.command) begin
      if (f.crc_error) begin
        request_t again;
        again = current;
        again.crc_error = 0;
        send_queue.push_front(build_command_frame(again));
        note($sformatf("host: command FIS sent with a CRC error, sending it again"));
        return;
      end
      awaiting_response = 1;
      return;
    end
    if (f.data && f.bytes == 0)
      return;
    if (f.data) begin
      data_out_count++;
      phase_frame_queued = 0;
      if (f.crc_error) begin
        expect_error[f.tag] = 1;
        phase_open = 0;
        note($sformatf("host: Data FIS for %s sent with a CRC error", tag_text(f.tag)));
        return;
      end
      if (phase_remaining == 0)
        phase_open = 0;
      model.host_sent[f.tag] = link_bytes[f.tag];
      if (link_bytes[f.tag] == longint'(model.command[f.tag].sectors) * SECTOR_BYTES)
        data_complete[f.tag] = 1;
    end
  endfunction

  function automatic void on_d2h(const ref logic [31:0] f[$]);
    logic [7:0] status;
    logic [7:0] error;
    status = f[0][23:16];
    error = f[0][31:24];
    d2h_count++;
    if (awaiting_signature && !(awaiting_response && current.response == RESPONSE_D2H && current.refused)) begin
      check(status == 8'h50 && error == 8'h01 && f[1][23:0] == 24'h000001 && f[3][15:0] == 16'h0001,
            $sformatf("host: signature FIS status %02h error %02h lba %06h count %04h", status, error, f[1][23:0], f[3][15:0]));
      awaiting_signature = 0;
      signatures++;
      return;
    end
    if (!awaiting_response || current.response != RESPONSE_D2H) begin
      fail($sformatf("host: Register D2H (status %02h) with no command waiting for one", status));
      return;
    end
    if (current.queued && !current.refused && error_state && f[0] == D2H_REFUSED) begin
      note($sformatf("host: command for tag %0d refused, as it met the error state", current.cmd.tag));
      current.refused = 1;
      current.status = 8'h41;
      current.error = 8'h04;
    end
    check(status == current.status && error == current.error,
          $sformatf("host: Register D2H status %02h error %02h, expected %02h %02h", status, error, current.status, current.error));
    if (current.queued)
      check(f[0] == (current.refused ? D2H_REFUSED : D2H_ACCEPTED) && f[1] == 0 && f[2] == 0 && f[3] == 0 && f[4] == 0,
            $sformatf("host: Register D2H for tag %0d is %08h %08h %08h %08h %08h", current.cmd.tag, f[0], f[1], f[2], f[3], f[4]));
    awaiting_response = 0;
    if (!current.queued)
      nonqueued_done++;
    if (current.queued && current.refused) begin
      refused_count++;
      sactive[current.cmd.tag] = 0;
      model.retire(current.cmd.tag, 1);
      error_state = 1;
      phase_open = 0;
      drop_unsent();
    end
  endfunction

  function automatic void on_setup(const ref logic [31:0] f[$]);
    int unsigned tag;
    bit read;
    longint unsigned offset;
    longint unsigned count;
    bit auto_bit;
    tag = f[1][4:0];
    read = f[0][13];
    setup_count++;
    setups_of[tag]++;
    if (phase_open) begin
      fail($sformatf("host: DMA Setup for tag %0d while the data phase of tag %0d is open", tag, phase_tag));
      return;
    end
    if (!sactive[tag]) begin
      fail($sformatf("host: DMA Setup for tag %0d, which is not outstanding", tag));
      return;
    end
    if (read == model.command[tag].write) begin
      fail($sformatf("host: DMA Setup direction %s for %s", read ? "read" : "write", tag_text(tag)));
      return;
    end
    if (read && !model.buffer_offsets && model.fits_pages(tag))
      check(model.drive_staged[tag] == longint'(model.command[tag].sectors) * SECTOR_BYTES,
            $sformatf("host: DMA Setup for %s, offsets off, with %0d bytes written by the drive, before the whole command was staged",
                      tag_text(tag), model.drive_staged[tag]));
    model.expected_setup(tag, link_bytes[tag], offset, count, auto_bit);
    check(f[4] == offset[31:0], $sformatf("host: DMA Setup offset %0d for %s, expected %0d", f[4], tag_text(tag), offset));
    check(f[5] == count[31:0], $sformatf("host: DMA Setup count %0d for %s at offset %0d, expected %0d", f[5], tag_text(tag), offset, count));
    check(f[0][15] == auto_bit, $sformatf("host: DMA Setup A bit %0b for %s, expected %0b", f[0][15], tag_text(tag), auto_bit));
    check(f[0][31:16] == 0 && f[0][14] == 0 && f[0][12:8] == 0 && f[1][31:5] == 0 && f[2] == 0 && f[3] == 0 && f[6] == 0,
          $sformatf("host: DMA Setup for tag %0d has reserved bits set (%08h %08h)", tag, f[0], f[1]));
    phase_open = 1;
    phase_tag = tag;
    phase_write = !read;
    phase_remaining = f[5];
    phase_activated = !read && f[0][15];
    phase_frame_queued = 0;
  endfunction

  function automatic void on_activate(const ref logic [31:0] f[$]);
    activate_count++;
    check(f[0] == 32'h0000_0039, $sformatf("host: DMA Activate DWORD %08h", f[0]));
    if (!phase_open || !phase_write) begin
      fail("host: DMA Activate with no write data phase open");
      return;
    end
    if (phase_activated || phase_frame_queued) begin
      fail($sformatf("host: DMA Activate for tag %0d before its previous Data FIS went out", phase_tag));
      return;
    end
    if (phase_remaining == 0) begin
      fail($sformatf("host: DMA Activate for tag %0d with no data left", phase_tag));
      return;
    end
    phase_activated = 1;
  endfunction

  // Leave the given bytes of one tag's read data unchecked, and restart the counts of that tag's DWORDs
  function automatic void leave_unchecked(int unsigned tag, longint unsigned from, longint unsigned bytes);
    unchecked_tag = tag;
    unchecked_from = from;
    unchecked_bytes = bytes;
    compared_dwords = 0;
    skipped_dwords = 0;
  endfunction

  function automatic bit on_data(const ref logic [31:0] f[$]);
    int unsigned words;
    logic [31:0] expected;
    longint unsigned offset;
    words = f.size() - 1;
    data_in_count++;
    check(f[0] == 32'h0000_0046, $sformatf("host: Data FIS header %08h", f[0]));

    // keep a mailbox Data FIS for the test
    if (capture_data && !(phase_open && !phase_write)) begin
      captured.delete();
      for (int unsigned i = 0; i < words; i++)
        captured.push_back(f[i + 1]);
      captured_frames++;
      return 0;
    end
    if (pio_expect_data && !(phase_open && !phase_write)) begin
      check(words * 4 == pio_bytes, $sformatf("host: PIO Data FIS of %0d bytes, expected %0d", words * 4, pio_bytes));
      for (int unsigned i = 0; i < words && i < pio_expected.size(); i++)
        if (f[i + 1] !== pio_expected[i]) begin
          fail($sformatf("host: PIO data word %0d is %08h, expected %08h", i, f[i + 1], pio_expected[i]));
          break;
        end
      pio_expect_data = 0;
      awaiting_response = 0;
      nonqueued_done++;
      return 0;
    end
    if (!phase_open || phase_write) begin
      fail($sformatf("host: Data FIS of %0d DWORDs with no read data phase open", words));
      return 0;
    end
    if (words > 1024 || words * 4 > phase_remaining) begin
      fail($sformatf("host: Data FIS of %0d DWORDs for %s with %0d bytes left in the phase", words, tag_text(phase_tag), phase_remaining));
      phase_open = 0;
      return 0;
    end
    for (int unsigned i = 0; i < words; i++) begin
      offset = link_bytes[phase_tag] + 4 * i;
      if (unchecked_bytes > 0 && phase_tag == unchecked_tag) begin
        if (offset >= unchecked_from && offset < unchecked_from + unchecked_bytes) begin
          skipped_dwords++;
          continue;
        end
        compared_dwords++;
      end
      expected = model.command_word(phase_tag, offset);
      if (f[i + 1] !== expected) begin
        fail($sformatf("host: read data %s byte %0d is %08h, expected %08h", tag_text(phase_tag), offset, f[i + 1], expected));
        break;
      end
    end
    check_count++;
    link_bytes[phase_tag] += words * 4;
    phase_remaining -= words * 4;
    if (phase_remaining == 0)
      phase_open = 0;
    return link_bytes[phase_tag] == longint'(model.command[phase_tag].sectors) * SECTOR_BYTES;
  endfunction

  function automatic void on_sdb(const ref logic [31:0] f[$]);
    bit err;
    logic [31:0] bits;
    err = f[0][16];
    bits = f[1];
    sdb_count++;
    if (err) begin
      error_sdb_count++;
      check(f[0] == SDB_ERROR, $sformatf("host: error SDB DWORD 0 is %08h", f[0]));
      note($sformatf("host: error SDB, SActive field %08h, outstanding %08h", bits, sactive));
      error_state = 1;
      drop_unsent();
      phase_open = 0;
    end else
      check(f[0] == SDB_GOOD, $sformatf("host: SDB DWORD 0 is %08h", f[0]));
    for (int t = 0; t < NUM_TAGS; t++)
      if (bits[t]) begin
        if (!sactive[t]) begin
          fail($sformatf("host: SDB reports tag %0d, which is not outstanding", t));
          continue;
        end
        check(data_complete[t], $sformatf("host: SDB reports %s before its data phase ended (%0d bytes moved)", tag_text(t), link_bytes[t]));
        check(!expect_error[t], $sformatf("host: SDB reports %s as good after an injected error", tag_text(t)));
        model.check_sdb_bit(t);
        model.retire(t);
        sactive[t] = 0;
        completed++;
      end
  endfunction

  function automatic void on_pio_setup(const ref logic [31:0] f[$]);
    frame out;
    pio_setup_count++;
    if (awaiting_response && current.response == RESPONSE_PIO_OUT) begin
      check(f[0][13] == 0, "host: PIO Setup for data-out with the device-to-host bit");
      check(f[4][15:0] == pio_out.size() * 4, $sformatf("host: PIO Setup count %0d, expected %0d", f[4][15:0], pio_out.size() * 4));
      out = new;
      out.dwords.push_back({24'h0, FIS_DATA});
      foreach (pio_out[i])
        out.dwords.push_back(pio_out[i]);
      out.data = 1;
      out.tag = 0;
      out.bytes = 0;
      send_queue.push_back(out);
      current.response = RESPONSE_D2H;
      return;
    end
    if (!awaiting_response || current.response != RESPONSE_PIO_IN) begin
      fail("host: PIO Setup with no PIO command waiting");
      return;
    end
    check(f[0][13] == 1, "host: PIO Setup without the device-to-host bit");
    check(f[3][31:24] == current.status, $sformatf("host: PIO Setup ending status %02h, expected %02h", f[3][31:24], current.status));
    pio_bytes = f[4][15:0];
    check(pio_bytes == pio_expected.size() * 4, $sformatf("host: PIO Setup count %0d, expected %0d", pio_bytes, pio_expected.size() * 4));
    pio_expect_data = 1;
  endfunction

  // Decode a received frame
  function automatic int receive_frame(const ref logic [31:0] f[$]);
    int tag_done;
    int expected_length;
    tag_done = -1;
    frames_received++;
    case (f[0][7:0])
      FIS_REG_D2H: expected_length = 5;
      FIS_DMA_SETUP: expected_length = 7;
      FIS_DMA_ACTIVATE: expected_length = 1;
      FIS_SDB: expected_length = 2;
      FIS_PIO_SETUP: expected_length = 5;
      FIS_DATA: expected_length = -1;
      default: begin
        fail($sformatf("host: frame of unknown type %02h, %0d DWORDs", f[0][7:0], f.size()));
        return -1;
      end
    endcase
    if (expected_length > 0 && f.size() != expected_length) begin
      fail($sformatf("host: frame type %02h has %0d DWORDs, expected %0d", f[0][7:0], f.size(), expected_length));
      return -1;
    end
    if (phase_open && !(phase_write ? f[0][7:0] == FIS_DMA_ACTIVATE : f[0][7:0] == FIS_DATA)
        && !(f[0][7:0] == FIS_REG_D2H && awaiting_response) && f[0] != SDB_ERROR) begin
      fail($sformatf("host: frame type %02h inside the %s data phase of tag %0d", f[0][7:0], phase_write ? "write" : "read", phase_tag));
      return -1;
    end
    if (awaiting_signature && f[0][7:0] != FIS_REG_D2H && !(error_state && f[0] == SDB_ERROR)) begin
      fail($sformatf("host: frame type %02h after COMRESET before the signature", f[0][7:0]));
      return -1;
    end
    case (f[0][7:0])
      FIS_REG_D2H: on_d2h(f);
      FIS_DMA_SETUP: on_setup(f);
      FIS_DMA_ACTIVATE: on_activate(f);
      FIS_SDB: on_sdb(f);
      FIS_PIO_SETUP: on_pio_setup(f);
      FIS_DATA: begin
        int unsigned tag;
        tag = phase_tag;
        if (on_data(f))
          tag_done = tag;
      end
      default: ;
    endcase
    return tag_done;
  endfunction

  // Choose an R_ERR answer
  function automatic bit take_rerr(logic [7:0] kind);
    if (rerr_count.exists(kind) && rerr_count[kind] > 0) begin
      rerr_count[kind]--;
      return 1;
    end
    return 0;
  endfunction

  // Link side, one DWORD per cycle each way
  always @(posedge clk) begin
    if (!rst_n) begin
      rx_valid <= 0;
      rx_sof <= 0;
      rx_eof <= 0;
      rx_err <= 0;
      tx_ready <= 0;
      tx_done <= 0;
      tx_err <= 0;
      sending = null;
      send_index = 0;
      incoming.delete();
      answers.delete();
      holding = 0;
    end else begin
      link_cycle++;

      // count idle link cycles after the first Data FIS, in and between data phases
      if (data_seen && !(rx_valid && rx_ready) && !(tx_valid && tx_ready)) begin
        if (phase_open)
          idle_in_phase++;
        else
          idle_between++;
      end

      // advance the frame being sent
      if (rx_valid && rx_ready && sending != null) begin
        if (sending.data) begin
          if (send_index == 0 && !data_seen) begin
            data_seen = 1;
            first_data_time = $realtime;
          end
          if (send_index > 0)
            payload_bytes += 4;
          if (send_index == sending.dwords.size() - 1) begin
            last_data_time = $realtime;
            idle_pending = idle_in_phase + idle_between;
          end
        end
        send_index++;
        if (send_index == sending.dwords.size()) begin
          frame_sent(sending);
          sending = null;
          send_index = 0;
          last_progress = $realtime;
        end
      end

      // Collect the frame being received. After a core reset a frame can be cut anywhere, so until a whole
      // frame has arrived a new start of frame drops the partial one.
      if (tx_valid && tx_ready && !(resync && !tx_sof && incoming.size() == 0)) begin
        if (tx_sof && incoming.size() != 0) begin
          if (!resync)
            fail($sformatf("host: start of frame inside a frame of type %02h", incoming[0][7:0]));
          incoming.delete();
        end
        if (tx_sof) begin
          if (blocking_unanswered || link_cycle <= blocking_done_cycle)
            fail($sformatf("host: frame type %02h started before the status of the previous D2H, DMA Setup, Activate or mailbox FIS reached the block",
                           tx_data[7:0]));
          if (answers.size() >= 8)
            fail($sformatf("host: frame started with %0d frames waiting for their status", answers.size()));
        end
        if (!tx_sof && incoming.size() == 0)
          fail("host: DWORD outside a frame");
        else begin
          incoming.push_back(tx_data);
          if (incoming[0][7:0] == FIS_DATA) begin
            if (incoming.size() == 1 && !data_seen) begin
              data_seen = 1;
              first_data_time = $realtime;
            end
            if (incoming.size() > 1)
              payload_bytes += 4;

            // count a read's payload as it arrives
            if (incoming.size() > 1 && phase_open && !phase_write) begin
              arrived_dwords[phase_tag]++;
              if (arrived_mark[phase_tag] != 0 && arrived_dwords[phase_tag] == arrived_mark[phase_tag])
                arrived_mark_time[phase_tag] = $realtime;
            end
            if (tx_eof) begin
              last_data_time = $realtime;
              idle_pending = idle_in_phase + idle_between;
            end
          end
        end
        if (tx_eof && incoming.size() > 0) begin
          answer_t a;
          a.delay = (answer_delay_fixed != 0) ? answer_delay_fixed : (answer_delay_max == 0) ? 0 : $urandom_range(0, answer_delay_max);
          if (incoming[0][7:0] == FIS_SDB && sdb_answer_delay != 0)
            a.delay = sdb_answer_delay;
          a.rerr = take_rerr(incoming[0][7:0]);
          a.read_data_end = 0;
          a.tag = 0;
          a.blocking = incoming[0][7:0] != FIS_SDB && !(incoming[0][7:0] == FIS_DATA && (phase_open || !pio_expect_data));
          if (a.rerr) begin
            note($sformatf("host: answering frame type %02h with R_ERR", incoming[0][7:0]));
            case (incoming[0][7:0])
              FIS_SDB: begin
                rerr_tag[FIS_SDB] = 0;
                for (int t = NUM_TAGS - 1; t >= 0; t--)
                  if (incoming.size() > 1 && incoming[1][t])
                    rerr_tag[FIS_SDB] = t;
              end
              FIS_DMA_SETUP:
                rerr_tag[FIS_DMA_SETUP] = (incoming.size() > 1) ? incoming[1][4:0] : 0;
              FIS_DATA:
                rerr_tag[FIS_DATA] = phase_tag;
              default: ;
            endcase
            // The block sends on before this status reaches it, so keep the phase's count as it does.
            if (incoming[0][7:0] == FIS_DATA && phase_open && !phase_write) begin
              expect_error[phase_tag] = 1;
              link_bytes[phase_tag] += 4 * (incoming.size() - 1);
              phase_remaining -= (4 * (incoming.size() - 1) > phase_remaining) ? phase_remaining : 4 * (incoming.size() - 1);
              if (phase_remaining == 0)
                phase_open = 0;
            end
          end else if (keep_frames) begin
            kept_first.push_back(incoming[0]);
            kept_end.push_back($realtime);
          end else begin
            int tag_done;
            tag_done = receive_frame(incoming);
            if (tag_done >= 0) begin
              a.read_data_end = 1;
              a.tag = tag_done;
            end
          end
          answers.push_back(a);
          if (a.blocking)
            blocking_unanswered = 1;
          incoming.delete();
          resync = 0;
          last_progress = $realtime;
        end
      end

      // answer each received frame in order
      tx_done <= 0;
      tx_err <= 0;
      if (answers.size() > 0) begin
        if (answers[0].delay == 0) begin
          tx_done <= 1;
          tx_err <= answers[0].rerr;
          if (answers[0].blocking) begin
            blocking_unanswered = 0;
            blocking_done_cycle = link_cycle + 1;
          end
          if (answers[0].read_data_end)
            data_complete[answers[0].tag] = 1;
          void'(answers.pop_front());
        end else
          answers[0].delay--;
      end

      // Give the link to one frame at a time when half duplex; the block wins a tie, as a device does.
      schedule_frame();
      if (sending == null && send_queue.size() > 0
          && !(half_duplex && ((incoming.size() > 0 && !resync) || (tx_valid && !(tx_ready && tx_eof))))) begin
        sending = send_queue.pop_front();
        send_index = 0;
      end
      host_owns = half_duplex && sending != null;

      // hold the transmitter until each frame is answered, as a link layer does
      holding = hold_until_answer && answers.size() > 0;
      tx_ready <= !holding && !host_owns && !(tx_hold_percent > 0 && $urandom_range(0, 99) < tx_hold_percent);

      // present the next DWORD
      if (sending != null && !(rx_gap_percent > 0 && send_index > 0 && $urandom_range(0, 99) < rx_gap_percent)) begin
        rx_valid <= 1;
        rx_data <= sending.dwords[send_index];
        rx_sof <= (send_index == 0);
        rx_eof <= (send_index == sending.dwords.size() - 1);
        rx_err <= (send_index == sending.dwords.size() - 1) && sending.crc_error;
      end else begin
        rx_valid <= 0;
        rx_sof <= 0;
        rx_eof <= 0;
        rx_err <= 0;
      end
    end
  end

endmodule
