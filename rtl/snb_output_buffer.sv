// Registered output queue
module snb_output_buffer #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   in_valid,
  input  logic [WIDTH-1:0]       in_data,
  output logic [$clog2(DEPTH):0] level,

  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [WIDTH-1:0]       out_data
);

  localparam int BODY = DEPTH - 1;
  localparam int PW = BODY > 1 ? $clog2(BODY) : 1;
  localparam int CW = $clog2(DEPTH) + 1;

  logic [WIDTH-1:0] body [BODY];
  logic [PW-1:0]    wr_ptr;
  logic [PW-1:0]    rd_ptr;
  logic [CW-1:0]    body_count;
  logic             head_free;
  logic             from_body;
  logic             bypass;
  logic             to_body;

  assign head_free = !out_valid || out_ready;
  assign from_body = head_free && body_count != '0;
  assign bypass = head_free && body_count == '0 && in_valid;
  assign to_body = in_valid && !bypass;
  assign level = CW'(out_valid) + body_count;

  // advance a body pointer
  function automatic logic [PW-1:0] step(input logic [PW-1:0] ptr);
    if (32'(ptr) == BODY - 1) begin
      return '0;
    end
    return ptr + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (to_body) begin
      body[wr_ptr] <= in_data;
    end
  end

  // head register
  always_ff @(posedge clk) begin
    if (from_body) begin
      out_data <= body[rd_ptr];
    end else if (bypass) begin
      out_data <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      wr_ptr <= '0;
      rd_ptr <= '0;
      body_count <= '0;
    end else begin
      if (head_free) begin
        out_valid <= from_body || bypass;
      end
      if (to_body) begin
        wr_ptr <= step(wr_ptr);
      end
      if (from_body) begin
        rd_ptr <= step(rd_ptr);
      end
      body_count <= body_count + CW'(to_body) - CW'(from_body);
    end
  end

  // never push into a full queue
  assert property (@(posedge clk) disable iff (!rst_n)
    !(to_body && !from_body && 32'(body_count) == BODY));

endmodule
