// Masonry-SNB package
package snb_pkg;

  // some sizes are named for the documents and not read by the RTL
  /* verilator lint_off UNUSEDPARAM */

  // staging pages
  parameter int NUM_PAGES = 12;
  parameter int PAGE_W = 4;

  // tags and rings
  parameter int NUM_TAGS = 32;
  parameter int TAG_W = 5;
  parameter int SQ_DEPTH = 64;
  parameter int CQ_DEPTH = 64;

  // host-memory image
  parameter int ADDR_W = 40;
  parameter int CHUNK_BYTES = 4096;
  parameter int WORDS_PER_CHUNK = 256;
  parameter int MAX_PART_CHUNKS = 16;

  /* verilator lint_on UNUSEDPARAM */

  // crossbar read latency, request to data
  parameter int XBAR_RD_LAT = 6;

  // link FIFO word: data, sof, eof, err
  parameter int LINK_W = 35;
  parameter int LINK_SOF = 32;
  parameter int LINK_EOF = 33;
  parameter int LINK_ERR = 34;

  // FIS types
  parameter logic [7:0] FIS_REG_H2D = 8'h27;
  parameter logic [7:0] FIS_REG_D2H = 8'h34;
  parameter logic [7:0] FIS_DMA_ACT = 8'h39;
  parameter logic [7:0] FIS_DMA_SETUP = 8'h41;
  parameter logic [7:0] FIS_DATA = 8'h46;
  parameter logic [7:0] FIS_SDB = 8'hA1;

  // queued commands
  parameter logic [7:0] CMD_FPDMA_READ = 8'h60;
  parameter logic [7:0] CMD_FPDMA_WRITE = 8'h61;

  // NVMe opcodes and the software flush identifier
  parameter logic [7:0] NVME_FLUSH = 8'h00;
  parameter logic [7:0] NVME_WRITE = 8'h01;
  parameter logic [7:0] NVME_READ = 8'h02;
  parameter logic [15:0] FLUSH_CID = 16'd32;

  // error causes (ERR_INFO)
  parameter logic [3:0] CAUSE_CQE = 4'd1;
  parameter logic [3:0] CAUSE_RX_CRC = 4'd2;
  parameter logic [3:0] CAUSE_TX_DATA = 4'd3;
  parameter logic [3:0] CAUSE_RETRY = 4'd4;
  parameter logic [3:0] CAUSE_BUSY_TAG = 4'd5;
  parameter logic [3:0] CAUSE_MALFORMED = 4'd6;

  // page states
  parameter logic [2:0] PG_FREE = 3'd0;
  parameter logic [2:0] PG_W_LINK = 3'd1;
  parameter logic [2:0] PG_W_DRIVE = 3'd2;
  parameter logic [2:0] PG_R_DRIVE = 3'd3;
  parameter logic [2:0] PG_R_LINK = 3'd4;
  parameter logic [2:0] PG_LENT = 3'd5;
  parameter logic [2:0] PG_HOLD = 3'd6;
  parameter logic [2:0] PG_RECYCLE = 3'd7;

  // link requests from the scheduler to the transmitter
  parameter logic [1:0] LREQ_SETUP = 2'd0;
  parameter logic [1:0] LREQ_ACT = 2'd1;
  parameter logic [1:0] LREQ_DATA = 2'd2;

  // APB to core operations
  parameter logic [2:0] OP_CONFIG = 3'd0;
  parameter logic [2:0] OP_ERR_CLEAR = 3'd1;
  parameter logic [2:0] OP_FLUSH = 3'd2;
  parameter logic [2:0] OP_MBX_RELEASE = 3'd3;
  parameter logic [2:0] OP_MBX_GO = 3'd4;
  parameter logic [2:0] OP_PAGE_CTRL = 3'd5;
  parameter logic [2:0] OP_PAGE_WRITE = 3'd6;
  parameter logic [2:0] OP_PAGE_READ = 3'd7;

  // core to APB events
  parameter int EV_ERROR = 0;
  parameter int EV_MBX_RX = 1;
  parameter int EV_MBX_TX_DONE = 2;
  parameter int EV_FLUSH_DONE = 3;
  parameter int EV_DRAIN_DONE = 4;
  parameter int EV_LINK_RESET = 5;
  parameter int EV_PAGE_LENT = 6;
  parameter int EV_CFG_WANTED = 7;
  parameter int EV_MBX_FULL = 8;
  parameter int NUM_EVENTS = 9;

  // core to APB status word
  parameter int STATUS_W = 10;

endpackage
