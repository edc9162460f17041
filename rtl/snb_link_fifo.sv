// Link clock-crossing FIFO
module snb_link_fifo #(
  parameter int WIDTH = 35,
  parameter int DEPTH = 32,
  parameter bit CLEAR_OUTPUT = 1'b0
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  localparam int AW = $clog2(DEPTH);

  logic [WIDTH-1:0] storage [DEPTH];

  logic [AW:0] wr_bin;
  logic [AW:0] wr_gray;
  logic [AW:0] wr_bin_next;
  logic [AW:0] wr_gray_next;
  logic [AW:0] rd_gray_at_wr;
  logic        wr_push;
  logic        wr_live;
  logic        wr_live_at_rd;

  logic [AW:0] rd_bin;
  logic [AW:0] rd_gray;
  logic [AW:0] rd_bin_next;
  logic [AW:0] rd_gray_next;
  logic [AW:0] wr_gray_at_rd;
  logic        rd_fetch;
  logic        rd_empty;

  // write side
  assign wr_push = wr_valid && wr_ready;
  assign wr_bin_next = wr_bin + (AW+1)'(wr_push);
  assign wr_gray_next = wr_bin_next ^ (wr_bin_next >> 1);

  always_ff @(posedge wr_clk) begin
    if (wr_push) begin
      storage[wr_bin[AW-1:0]] <= wr_data;
    end
  end

  // Clear the write pointer from the second cycle of reset on. The read side
  // sees wr_live fall a whole write cycle before the pointer moves back, so it
  // never takes a word from a pointer that went backwards. Compute full from
  // the pointer after this push, so ready is a flop.
  always_ff @(posedge wr_clk) begin
    wr_live <= wr_rst_n;
    if (!wr_rst_n && !wr_live) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_gray_next;
    end
    wr_ready <= wr_rst_n && wr_gray_next != {~rd_gray_at_wr[AW:AW-1], rd_gray_at_wr[AW-2:0]};
  end

  snb_sync #(.WIDTH(AW+1)) u_rd_ptr_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_at_wr)
  );

  // read side
  snb_sync #(.WIDTH(AW+1)) u_wr_ptr_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_at_rd)
  );

  snb_sync u_wr_live_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_live),
    .q     (wr_live_at_rd)
  );

  assign rd_empty = rd_gray == wr_gray_at_rd || !wr_live_at_rd;
  assign rd_fetch = !rd_empty && (!rd_valid || rd_ready);
  assign rd_bin_next = rd_bin + (AW+1)'(rd_fetch);
  assign rd_gray_next = rd_bin_next ^ (rd_bin_next >> 1);

  // Move the oldest word into the output register. A word is read only
  // after its pointer has passed the synchronizer, so it is stable.
  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
      rd_valid <= 1'b0;
    end else begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_gray_next;
      if (rd_fetch) begin
        rd_valid <= 1'b1;
      end else if (rd_ready) begin
        rd_valid <= 1'b0;
      end
    end
  end

  // Clear the output word at reset where it drives ports, so sof and eof are
  // never unknown. A core-side half leaves it out, because its reset has a
  // wide fanout and the clear would sit on the read path.
  always_ff @(posedge rd_clk) begin
    if (CLEAR_OUTPUT && !rd_rst_n) begin
      rd_data <= '0;
    end else if (rd_fetch) begin
      rd_data <= storage[rd_bin[AW-1:0]];
    end
  end

endmodule
