// Masonry-SNB reference model
package snb_ref_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int NUM_TAGS = 32;
  localparam int SECTOR_BYTES = 512;
  localparam int CHUNK_BYTES = 4096;
  localparam int PART_SECTORS = 128;
  localparam int PART_BYTES = PART_SECTORS * SECTOR_BYTES;
  localparam int FLUSH_CID = 32;

  // FIS types
  localparam logic [7:0] FIS_REG_H2D = 8'h27;
  localparam logic [7:0] FIS_REG_D2H = 8'h34;
  localparam logic [7:0] FIS_DMA_ACTIVATE = 8'h39;
  localparam logic [7:0] FIS_DMA_SETUP = 8'h41;
  localparam logic [7:0] FIS_DATA = 8'h46;
  localparam logic [7:0] FIS_PIO_SETUP = 8'h5F;
  localparam logic [7:0] FIS_SDB = 8'hA1;

  // ATA commands
  localparam logic [7:0] ATA_READ_FPDMA = 8'h60;
  localparam logic [7:0] ATA_WRITE_FPDMA = 8'h61;
  localparam logic [7:0] ATA_IDENTIFY = 8'hEC;
  localparam logic [7:0] ATA_SET_FEATURES = 8'hEF;
  localparam logic [7:0] ATA_READ_LOG_EXT = 8'h2F;
  localparam logic [7:0] ATA_FLUSH_CACHE = 8'hE7;

  // NVMe opcodes
  localparam logic [7:0] NVME_FLUSH = 8'h00;
  localparam logic [7:0] NVME_WRITE = 8'h01;
  localparam logic [7:0] NVME_READ = 8'h02;

  // APB register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_COMMIT = 12'h008;
  localparam logic [11:0] REG_SQ_BASE_LO = 12'h010;
  localparam logic [11:0] REG_SQ_BASE_HI = 12'h014;
  localparam logic [11:0] REG_CQ_BASE_LO = 12'h018;
  localparam logic [11:0] REG_CQ_BASE_HI = 12'h01C;
  localparam logic [11:0] REG_PRP_BASE_LO = 12'h020;
  localparam logic [11:0] REG_PRP_BASE_HI = 12'h024;
  localparam logic [11:0] REG_DATA_BASE_LO = 12'h028;
  localparam logic [11:0] REG_DATA_BASE_HI = 12'h02C;
  localparam logic [11:0] REG_STATUS = 12'h030;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h034;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h038;
  localparam logic [11:0] REG_ERR_INFO = 12'h040;
  localparam logic [11:0] REG_ERR_CLEAR = 12'h044;
  localparam logic [11:0] REG_FLUSH = 12'h048;
  localparam logic [11:0] REG_FLUSH_STATUS = 12'h04C;
  localparam logic [11:0] REG_MBX_RX_FIS0 = 12'h050;
  localparam logic [11:0] REG_MBX_RX_CTRL = 12'h064;
  localparam logic [11:0] REG_MBX_TX_FIS0 = 12'h080;
  localparam logic [11:0] REG_MBX_TX_CTRL = 12'h09C;
  localparam logic [11:0] REG_MBX_PAGE_CTRL = 12'h0A0;
  localparam logic [11:0] REG_MBX_PAGE_ADDR = 12'h0A4;
  localparam logic [11:0] REG_MBX_PAGE_DATA = 12'h0A8;

  localparam logic [31:0] ID_VALUE = 32'h534E_4201;

  // STATUS and IRQ bits
  localparam int ST_CORE_READY = 0;
  localparam int ST_DRAIN = 1;
  localparam int ST_ERROR = 2;
  localparam int ST_PAGE_LENT = 3;
  localparam int ST_MBX_RX_FULL = 4;
  localparam int ST_MBX_TX_BUSY = 5;
  localparam int ST_FLUSH_BUSY = 6;
  localparam int IRQ_ERROR = 0;
  localparam int IRQ_MBX_RX = 1;
  localparam int IRQ_MBX_TX_DONE = 2;
  localparam int IRQ_FLUSH_DONE = 3;
  localparam int IRQ_DRAIN_DONE = 4;
  localparam int IRQ_LINK_RESET = 5;
  localparam int IRQ_PAGE_LENT = 6;

  // error causes in ERR_INFO
  localparam int CAUSE_CQE_STATUS = 1;
  localparam int CAUSE_DATA_CRC = 2;
  localparam int CAUSE_DATA_RERR = 3;
  localparam int CAUSE_RETRIES = 4;
  localparam int CAUSE_BUSY_TAG = 5;
  localparam int CAUSE_MALFORMED = 6;

  // drive model: expected responses and injected faults
  localparam int EXPECT_OKAY = 0;
  localparam int EXPECT_SLVERR = 1;
  localparam int EXPECT_ANY = 2;
  localparam int INJECT_NONE = 0;
  localparam int INJECT_CQE_STATUS = 1;
  localparam int INJECT_CQE_EARLY = 2;
  localparam int INJECT_PARTIAL_STROBE = 3;
  localparam int INJECT_BEYOND_PART = 4;
  localparam int INJECT_NEXT_CHUNK_EARLY = 5;
  localparam int INJECT_CHUNK_TOO_FAR = 6;
  localparam int INJECT_CHUNK_AGAIN = 7;
  localparam int INJECT_DIRECTION = 8;
  localparam int INJECT_LOST_BEAT = 9;

  // Data transfer error, which the drive reports after an access got SLVERR
  localparam logic [14:0] STATUS_TRANSFER_ERROR = 15'h0004;

  typedef struct {
    int unsigned tag;
    bit write;
    longint unsigned lba;
    int unsigned sectors;
    bit fua;
    bit [1:0] prio;
    int unsigned version;
  } host_cmd_t;

  typedef struct {
    logic [7:0] opcode;
    int unsigned cid;
    logic [31:0] nsid;
    logic [63:0] prp1;
    logic [63:0] prp2;
    longint unsigned slba;
    int unsigned nlb;
    bit fua;
    bit other_nonzero;
  } sqe_t;

  // bench-wide verdict
  int unsigned error_count = 0;
  int unsigned check_count = 0;

  function automatic void fail(string message);
    error_count++;
    $display("[%t] ERROR %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("[%t] %s", $realtime, message);
  endfunction

  function automatic void check(bit condition, string message);
    check_count++;
    if (!condition)
      fail(message);
  endfunction

  // Count a check and return whether it failed, so that a check made in every cycle or beat builds its message only then
  function automatic bit check_failed(bit condition);
    check_count++;
    return !condition;
  endfunction

  // Mix the address, word index and version so that a misplaced or stale word never matches.
  function automatic logic [31:0] sector_word(longint unsigned lba, int unsigned index, int unsigned version);
    logic [31:0] x;
    x = lba[31:0] * 32'h9E37_79B1;
    x = x ^ {lba[47:32], 16'h5A5A};
    x = x ^ (version * 32'h85EB_CA77);
    x = x ^ (index * 32'hC2B2_AE3D);
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    x = x ^ (x >> 12);
    return x;
  endfunction

  function automatic int unsigned chunks_of(int unsigned bytes);
    return (bytes + CHUNK_BYTES - 1) / CHUNK_BYTES;
  endfunction

  function automatic int unsigned parts_of(int unsigned sectors);
    return (sectors + PART_SECTORS - 1) / PART_SECTORS;
  endfunction

  function automatic int unsigned part_sectors(int unsigned sectors, int unsigned part);
    int unsigned rest;
    rest = sectors - part * PART_SECTORS;
    return (rest > PART_SECTORS) ? PART_SECTORS : rest;
  endfunction

  function automatic sqe_t decode_sqe(logic [511:0] raw);
    sqe_t s;
    s.opcode = raw[7:0];
    s.cid = raw[31:16];
    s.nsid = raw[63:32];
    s.prp1 = raw[255:192];
    s.prp2 = raw[319:256];
    s.slba = raw[383:320];
    s.nlb = raw[399:384];
    s.fua = raw[414];
    s.other_nonzero = (raw[15:8] != 0) || (raw[191:64] != 0) || (raw[413:400] != 0) || raw[415] || (raw[511:416] != 0);
    return s;
  endfunction

  // Build a command FIS
  function automatic void command_fis(output logic [31:0] fis[5], input logic [7:0] command, input logic [15:0] features,
                                      input longint unsigned lba, input logic [15:0] count, input logic [7:0] device);
    fis[0] = {features[7:0], command, 8'h80, FIS_REG_H2D};
    fis[1] = {device, lba[23:0]};
    fis[2] = {features[15:8], lba[47:24]};
    fis[3] = {8'h00, 8'h00, count};
    fis[4] = 32'h0;
  endfunction

  function automatic void queued_fis(output logic [31:0] fis[5], input host_cmd_t c);
    logic [15:0] count;
    logic [15:0] features;
    count = {c.prio, 6'b0, c.tag[4:0], 3'b0};
    features = c.sectors[15:0];
    command_fis(fis, c.write ? ATA_WRITE_FPDMA : ATA_READ_FPDMA, features, c.lba, count, {c.fua, 7'h40});
  endfunction

  class snb_ref_model;

    // configuration held by the core
    logic [39:0] sq_base;
    logic [39:0] cq_base;
    logic [39:0] prp_base;
    logic [39:0] data_base;
    bit auto_activate;
    bit buffer_offsets;

    // media contents by sector
    int unsigned media_version[longint unsigned];
    int unsigned next_version;

    // host commands by tag
    host_cmd_t command[NUM_TAGS];
    bit live[NUM_TAGS];
    int unsigned parts_submitted[NUM_TAGS];
    int unsigned parts_completed[NUM_TAGS];
    bit part_open[NUM_TAGS];
    bit aborted[NUM_TAGS];
    bit drive_failed[NUM_TAGS];
    longint unsigned host_sent[NUM_TAGS];
    bit drive_done[NUM_TAGS];

    // read data the drive has written into the part at the drive, in bytes
    longint unsigned drive_staged[NUM_TAGS];

    // staging pages of the block, set by the testbench
    int unsigned staging_pages = 16;

    // tags whose first part has not been submitted, oldest first
    int unsigned issue_order[$];

    // drive writes seen but not yet committed, by tag
    bit write_seen[NUM_TAGS][int unsigned];

    // two base sets, either of which the core may hold after a cut commit
    bit either_pending;
    bit either_matched;
    logic [39:0] either_prp[2];
    logic [39:0] either_data[2];

    function new();
      next_version = 1;
      either_pending = 0;
      either_matched = 0;
      reset_tags();
    endfunction

    function void reset_tags();
      for (int t = 0; t < NUM_TAGS; t++) begin
        live[t] = 0;
        parts_submitted[t] = 0;
        parts_completed[t] = 0;
        part_open[t] = 0;
        aborted[t] = 0;
        host_sent[t] = 0;
        drive_failed[t] = 0;
        drive_done[t] = 0;
        write_seen[t].delete();
      end
      issue_order.delete();
    endfunction

    function void set_config(logic [39:0] sq, logic [39:0] cq, logic [39:0] prp, logic [39:0] data, bit auto_act, bit offsets);
      sq_base = sq;
      cq_base = cq;
      prp_base = prp;
      data_base = data;
      auto_activate = auto_act;
      buffer_offsets = offsets;
    endfunction

    function void accept_either(logic [39:0] prp_a, logic [39:0] data_a, logic [39:0] prp_b, logic [39:0] data_b);
      either_prp[0] = prp_a;
      either_data[0] = data_a;
      either_prp[1] = prp_b;
      either_data[1] = data_b;
      either_pending = 1;
      either_matched = 0;
    endfunction

    // Register a host command
    function host_cmd_t issue(int unsigned tag, bit write, longint unsigned lba, int unsigned sectors, bit fua, bit [1:0] prio);
      host_cmd_t c;
      c.tag = tag;
      c.write = write;
      c.lba = lba;
      c.sectors = sectors;
      c.fua = fua;
      c.prio = prio;
      c.version = 0;
      if (write) begin
        c.version = next_version;
        next_version++;
      end
      if (live[tag])
        fail($sformatf("bench issued tag %0d while it is still live", tag));
      if (part_open[tag])
        fail($sformatf("bench issued tag %0d while a part of its previous command is at the drive", tag));
      command[tag] = c;
      live[tag] = 1;
      parts_submitted[tag] = 0;
      parts_completed[tag] = 0;
      part_open[tag] = 0;
      aborted[tag] = 0;
      host_sent[tag] = 0;
      drive_failed[tag] = 0;
      drive_done[tag] = 0;
      drive_staged[tag] = 0;
      write_seen[tag].delete();
      issue_order.push_back(tag);
      return c;
    endfunction

    // Retire a tag
    function void retire(int unsigned tag, bit abort = 0);
      live[tag] = 0;
      aborted[tag] = abort;
      foreach (issue_order[i])
        if (issue_order[i] == tag) begin
          issue_order.delete(i);
          break;
        end
    endfunction


    function bit range_busy(longint unsigned lba, int unsigned sectors);
      for (int t = 0; t < NUM_TAGS; t++)
        if (live[t] && lba < command[t].lba + command[t].sectors && command[t].lba < lba + sectors)
          return 1;
      return 0;
    endfunction

    function int unsigned version_of(longint unsigned lba);
      return media_version.exists(lba) ? media_version[lba] : 0;
    endfunction

    // Data of a command by byte offset into its whole transfer
    function logic [31:0] command_word(int unsigned tag, longint unsigned byte_offset);
      host_cmd_t c;
      longint unsigned lba;
      c = command[tag];
      lba = c.lba + byte_offset / SECTOR_BYTES;
      return sector_word(lba, (byte_offset % SECTOR_BYTES) / 4, c.write ? c.version : version_of(lba));
    endfunction

    // Data of the media as the drive holds it
    function logic [127:0] media_beat(longint unsigned lba, int unsigned byte_in_sector);
      logic [127:0] beat;
      for (int i = 0; i < 4; i++)
        beat[32*i +: 32] = sector_word(lba, byte_in_sector / 4 + i, version_of(lba));
      return beat;
    endfunction

    // Check an SQE
    function void check_sqe(sqe_t s, int unsigned slot);
      host_cmd_t c;
      int unsigned part;
      int unsigned sectors;
      int unsigned chunks;
      logic [63:0] prp1;
      logic [63:0] prp2;
      string where;
      where = $sformatf("SQE slot %0d cid %0d", slot, s.cid);
      check(s.nsid == 1, $sformatf("%s: NSID %0d, expected 1", where, s.nsid));
      check(!s.other_nonzero, $sformatf("%s: reserved fields not zero", where));
      if (s.cid == FLUSH_CID) begin
        check(s.opcode == NVME_FLUSH, $sformatf("%s: opcode %02h for the flush identifier", where, s.opcode));
        return;
      end
      if (s.cid >= NUM_TAGS || !(live[s.cid] || aborted[s.cid])) begin
        fail($sformatf("%s: no live command for this identifier", where));
        return;
      end
      c = command[s.cid];
      part = parts_submitted[s.cid];
      if (either_pending) begin
        either_pending = 0;
        for (int i = 0; i < 2; i++)
          if (s.prp1 == 64'(either_data[i]) + 64'(s.cid) * 65536) begin
            data_base = either_data[i];
            prp_base = either_prp[i];
            either_matched = 1;
          end
      end
      if (part_open[s.cid])
        fail($sformatf("%s: submitted while part %0d of the tag is still at the drive", where, part - 1));
      if (part >= parts_of(c.sectors)) begin
        fail($sformatf("%s: part %0d beyond the command's %0d parts", where, part, parts_of(c.sectors)));
        return;
      end
      // With buffer offsets on, tags get their first page, and so their first SQE, in arrival order.
      if (part == 0) begin
        if (buffer_offsets && issue_order.size() > 0 && issue_order[0] != s.cid)
          fail($sformatf("%s: first part submitted before that of tag %0d, which arrived earlier", where, issue_order[0]));
        foreach (issue_order[i])
          if (issue_order[i] == s.cid) begin
            issue_order.delete(i);
            break;
          end
      end
      sectors = part_sectors(c.sectors, part);
      chunks = chunks_of(sectors * SECTOR_BYTES);
      prp1 = 64'(data_base) + 64'(s.cid) * 65536;
      prp2 = (chunks == 1) ? 64'h0 : (chunks == 2) ? prp1 + CHUNK_BYTES : 64'(prp_base) + 64'(s.cid) * 128;
      check(s.opcode == (c.write ? NVME_WRITE : NVME_READ), $sformatf("%s: opcode %02h for a %s", where, s.opcode, c.write ? "write" : "read"));
      check(s.slba == c.lba + part * PART_SECTORS, $sformatf("%s: SLBA %0h, expected %0h", where, s.slba, c.lba + part * PART_SECTORS));
      check(s.nlb == sectors - 1, $sformatf("%s: NLB %0d, expected %0d", where, s.nlb, sectors - 1));
      check(s.fua == c.fua, $sformatf("%s: FUA %0b, expected %0b", where, s.fua, c.fua));
      check(s.prp1 == prp1, $sformatf("%s: PRP1 %0h, expected %0h", where, s.prp1, prp1));
      check(s.prp2 == prp2, $sformatf("%s: PRP2 %0h, expected %0h", where, s.prp2, prp2));
      parts_submitted[s.cid] = part + 1;
      part_open[s.cid] = 1;
      drive_staged[s.cid] = 0;
      write_seen[s.cid].delete();
    endfunction

    function logic [63:0] prp_entry(int unsigned tag, int unsigned index);
      return 64'(data_base) + 64'(tag) * 65536 + 64'(index + 1) * CHUNK_BYTES;
    endfunction

    // Byte offset of a part's data within the whole command
    function longint unsigned part_offset(int unsigned tag);
      return longint'(parts_submitted[tag] - 1) * PART_BYTES;
    endfunction

    // A drive read of a write chunk is accepted only after the host's Data FIS for it has ended.
    function void check_read_accept(int unsigned tag, int unsigned byte_in_part, int unsigned bytes);
      longint unsigned chunk_end;
      longint unsigned part_bytes;
      if (!live[tag] || aborted[tag])
        return;
      part_bytes = longint'(part_sectors(command[tag].sectors, parts_submitted[tag] - 1)) * SECTOR_BYTES;
      chunk_end = (byte_in_part / CHUNK_BYTES + 1) * CHUNK_BYTES;
      if (chunk_end > part_bytes)
        chunk_end = part_bytes;
      chunk_end += part_offset(tag);
      check(host_sent[tag] >= chunk_end, $sformatf("drive read of tag %0d byte %0d accepted with %0d bytes of the command sent by the host, %0d needed",
                                                  tag, part_offset(tag) + byte_in_part, host_sent[tag], chunk_end));
    endfunction

    // Check write data
    function void check_write_beat(int unsigned tag, int unsigned byte_in_part, logic [127:0] beat);
      longint unsigned offset;
      logic [31:0] expected;
      offset = part_offset(tag) + byte_in_part;
      for (int i = 0; i < 4; i++) begin
        expected = command_word(tag, offset + 4 * i);
        if (beat[32*i +: 32] !== expected) begin
          fail($sformatf("write data tag %0d byte %0d of the command: %08h, expected %08h", tag, offset + 4 * i, beat[32*i +: 32], expected));
          return;
        end
      end
      check_count++;
      write_seen[tag][byte_in_part / 16] = 1;
    endfunction

    // Record a part's completion
    function void drive_complete(int unsigned tag, bit good);
      host_cmd_t c;
      longint unsigned first;
      int unsigned sectors;
      if (tag >= NUM_TAGS)
        return;
      if (!part_open[tag]) begin
        fail($sformatf("drive completed tag %0d with no part at the drive", tag));
        return;
      end
      c = command[tag];
      part_open[tag] = 0;
      parts_completed[tag] = parts_submitted[tag];
      sectors = part_sectors(c.sectors, parts_submitted[tag] - 1);
      if (!good) begin
        drive_failed[tag] = 1;
        return;
      end
      first = c.lba + longint'(parts_submitted[tag] - 1) * PART_SECTORS;
      if (c.write) begin
        if (write_seen[tag].num() != sectors * SECTOR_BYTES / 16)
          fail($sformatf("drive completed write tag %0d part %0d having read %0d of %0d beats", tag,
                         parts_submitted[tag] - 1, write_seen[tag].num(), sectors * SECTOR_BYTES / 16));
        for (int unsigned s = 0; s < sectors; s++)
          media_version[first + s] = c.version;
      end
      if (parts_completed[tag] == parts_of(c.sectors))
        drive_done[tag] = 1;
    endfunction

    // Check an SDB bit
    function void check_sdb_bit(int unsigned tag);
      check(live[tag], $sformatf("SDB reports tag %0d, which is not live", tag));
      check(drive_done[tag], $sformatf("SDB reports tag %0d before the drive completed all %0d parts (%0d done)",
                                       tag, parts_of(command[tag].sectors), parts_completed[tag]));
      check(!drive_failed[tag], $sformatf("SDB reports tag %0d as good after a failed part", tag));
    endfunction

    // A command whose bytes fit in the staging pages
    function bit fits_pages(int unsigned tag);
      return longint'(command[tag].sectors) * SECTOR_BYTES <= longint'(staging_pages) * CHUNK_BYTES;
    endfunction

    // Predict a DMA Setup
    function void expected_setup(int unsigned tag, longint unsigned done_bytes, output longint unsigned offset,
                                 output longint unsigned count, output bit auto_bit);
      host_cmd_t c;
      longint unsigned total;
      longint unsigned part_end;
      c = command[tag];
      total = longint'(c.sectors) * SECTOR_BYTES;
      offset = done_bytes;
      if (buffer_offsets) begin
        part_end = (done_bytes / PART_BYTES + 1) * PART_BYTES;
        if (part_end > total)
          part_end = total;
        count = part_end - done_bytes;
        if (count > CHUNK_BYTES)
          count = CHUNK_BYTES;
      end else
        count = total - done_bytes;
      auto_bit = c.write && auto_activate;
    endfunction

  endclass

  snb_ref_model model;

endpackage
