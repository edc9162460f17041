// PRP list writer
module snb_prp_builder
  import snb_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  input  logic [39:21]  cfg_data_base,

  input  logic          job_valid,
  output logic          job_ready,
  input  logic [4:0]    job_tag,
  input  logic [4:0]    job_chunks,
  output logic          job_done,

  output logic          prp_wr_valid,
  input  logic          prp_wr_ready,
  output logic [7:0]    prp_wr_addr,
  output logic [127:0]  prp_wr_data
);

  logic       busy;
  logic [4:0] tag;
  logic [2:0] pair;
  logic [2:0] last_pair;
  logic [4:0] first_chunk;
  logic [4:0] second_chunk;
  logic [4:0] chunks;

  assign job_ready = !busy;

  // name chunk 2p+1 and 2p+2 in pair p; entries past the part read zero
  assign first_chunk = {1'b0, pair, 1'b0} + 5'd1;
  assign second_chunk = {1'b0, pair, 1'b0} + 5'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      tag <= '0;
      pair <= '0;
      last_pair <= '0;
      chunks <= '0;
      job_done <= 1'b0;
      prp_wr_valid <= 1'b0;
      prp_wr_addr <= '0;
      prp_wr_data <= '0;
    end else begin
      job_done <= 1'b0;

      // take a job; a list exists only for three chunks or more
      if (job_valid && !busy) begin
        if (job_chunks > 5'd2) begin
          busy <= 1'b1;
          tag <= job_tag;
          chunks <= job_chunks;
          pair <= '0;
          last_pair <= 3'((job_chunks - 5'd2) >> 1);
        end else begin
          job_done <= 1'b1;
        end
      end

      // load the next pair when the write port is free
      if (busy && (!prp_wr_valid || prp_wr_ready)) begin
        prp_wr_valid <= 1'b1;
        prp_wr_addr <= {tag, pair};
        prp_wr_data[63:0] <= (first_chunk < chunks) ? {24'd0, cfg_data_base, tag, first_chunk[3:0], 12'd0} : 64'd0;
        prp_wr_data[127:64] <= (second_chunk < chunks) ? {24'd0, cfg_data_base, tag, second_chunk[3:0], 12'd0} : 64'd0;
        pair <= pair + 3'd1;
        if (pair == last_pair) begin
          busy <= 1'b0;
        end
      end else if (prp_wr_ready) begin
        prp_wr_valid <= 1'b0;
      end

      // report the job once its last pair is taken
      if (prp_wr_valid && prp_wr_ready && !busy) begin
        job_done <= 1'b1;
      end
    end
  end

endmodule
