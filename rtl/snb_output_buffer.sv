// Registered output queue
module snb_output_buffer #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2,
  parameter int RESET_LOW = 0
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
  logic [WIDTH-1:0] body_head;

  assign head_free = !out_valid || out_ready;
  assign from_body = head_free && body_count != '0;
  assign bypass = head_free && body_count == '0 && in_valid;
  assign to_body = in_valid && !bypass;
  assign level = CW'(out_valid) + body_count;

  // Keep the body a power of two, so a pointer never runs past its end.
  if ((BODY & (BODY - 1)) != 0) begin : g_body_check
    $error("snb_output_buffer: DEPTH - 1 must be a power of two");
  end

  if (BODY == 1) begin : g_one
    always_ff @(posedge clk) begin
      if (to_body) begin
        body[0] <= in_data;
      end
    end
    assign body_head = body[0];
  end else begin : g_many
    always_ff @(posedge clk) begin
      if (to_body) begin
        body[wr_ptr] <= in_data;
      end
    end
    assign body_head = body[rd_ptr];
  end


  // Clear the head's low RESET_LOW bits at reset, so the control fields
  // kept there are never unknown at the port while out_valid is low.
  localparam logic [WIDTH-1:0] RESET_MASK = (WIDTH'(1) << RESET_LOW) - WIDTH'(1);

  // head register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_data <= out_data & ~RESET_MASK;
    end else if (from_body) begin
      out_data <= body_head;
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
        wr_ptr <= wr_ptr + 1'b1;
      end
      if (from_body) begin
        rd_ptr <= rd_ptr + 1'b1;
      end
      body_count <= body_count + CW'(to_body) - CW'(from_body);
    end
  end

  // never push into a full queue
  assert property (@(posedge clk) disable iff (!rst_n)
    !(to_body && !from_body && 32'(body_count) == BODY));

endmodule
