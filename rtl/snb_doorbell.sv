// SQ tail and CQ head doorbells
module snb_doorbell (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       sq_tail_valid,
  input  logic [5:0] sq_tail,
  input  logic       cq_head_valid,
  input  logic [5:0] cq_head,

  output logic       db_valid,
  input  logic       db_ready,
  output logic       db_queue,
  output logic [5:0] db_value
);

  logic       sq_pending;
  logic       cq_pending;
  logic [5:0] sq_value;
  logic [5:0] cq_value;
  logic       slot_free;
  logic       send_sq;
  logic       send_cq;

  // alternate between the queues when both wait
  assign slot_free = !db_valid || db_ready;
  assign send_sq = slot_free && sq_pending && (!cq_pending || db_queue);
  assign send_cq = slot_free && cq_pending && !send_sq;

  // keep the newest value of each queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sq_pending <= 1'b0;
      cq_pending <= 1'b0;
      sq_value <= '0;
      cq_value <= '0;
    end else begin
      if (sq_tail_valid) begin
        sq_value <= sq_tail;
      end
      if (cq_head_valid) begin
        cq_value <= cq_head;
      end
      sq_pending <= sq_tail_valid || (sq_pending && !send_sq);
      cq_pending <= cq_head_valid || (cq_pending && !send_cq);
    end
  end

  // drive the doorbell link
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      db_valid <= 1'b0;
      db_queue <= 1'b0;
      db_value <= '0;
    end else if (send_sq) begin
      db_valid <= 1'b1;
      db_queue <= 1'b0;
      db_value <= sq_value;
    end else if (send_cq) begin
      db_valid <= 1'b1;
      db_queue <= 1'b1;
      db_value <= cq_value;
    end else if (db_ready) begin
      db_valid <= 1'b0;
    end
  end

endmodule
