// Two-entry input buffer
module snb_input_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_allow,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] spare;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             push;
  logic             pop;

  assign push = in_valid && in_ready;
  assign pop = out_valid && out_ready;
  assign count_next = count + {1'b0, push} - {1'b0, pop};
  assign out_valid = count != 2'd0;

  // Keep the oldest word in out_data, so the logic behind the buffer starts
  // at a flop. The second word waits in the spare entry.
  always_ff @(posedge clk) begin
    if (push && (count == 2'd0 || (count == 2'd1 && pop))) begin
      out_data <= in_data;
    end else if (pop && count == 2'd2) begin
      out_data <= spare;
    end
    if (push && count == 2'd1 && !pop) begin
      spare <= in_data;
    end
  end

  // Register ready from the count after this cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      in_ready <= count_next != 2'd2 && in_allow;
    end
  end

endmodule
