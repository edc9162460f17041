// Masonry-SNB package
package snb_pkg;

  // staging pages
  parameter int NUM_PAGES = 16;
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

  // crossbar read latency, request to data
  parameter int XBAR_RD_LAT = 4;

endpackage
