// Submission queue entry writer
module snb_sqe_builder
  import snb_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  input  logic [39:21]  cfg_data_base,
  input  logic [39:12]  cfg_prp_base,

  // part to submit
  input  logic          job_valid,
  output logic          job_ready,
  input  logic [4:0]    job_tag,
  input  logic          job_write,
  input  logic [47:0]   job_lba,
  input  logic [7:0]    job_sectors,
  input  logic          job_fua,

  // software flush
  input  logic          flush_valid,
  output logic          flush_ready,

  // list writer
  output logic          prp_job_valid,
  input  logic          prp_job_ready,
  output logic [4:0]    prp_job_tag,
  output logic [4:0]    prp_job_chunks,
  input  logic          prp_job_done,

  // ring head from the completions
  input  logic [5:0]    sq_head,

  // ring write port
  output logic          sq_wr_valid,
  input  logic          sq_wr_ready,
  output logic [5:0]    sq_wr_slot,
  output logic [511:0]  sq_wr_data,

  // tail doorbell
  output logic          sq_tail_valid,
  output logic [5:0]    sq_tail
);

  typedef enum logic [1:0] {
    IDLE,
    LIST,
    WRITE
  } state_t;

  state_t       state;
  logic [5:0]   tail;
  logic         ring_full;
  logic [4:0]   tag;
  logic         write;
  logic [47:0]  lba;
  logic [7:0]   sectors;
  logic         fua;
  logic [4:0]   chunks;
  logic [63:0]  prp1;
  logic [63:0]  prp2;

  assign ring_full = (tail + 6'd1) == sq_head;
  assign chunks = 5'((9'(sectors) + 9'd7) >> 3);
  assign prp1 = {24'd0, cfg_data_base, tag, 16'd0};
  assign sq_tail = tail;

  // name the second chunk directly, or the tag's list
  always_comb begin
    if (chunks == 5'd1) begin
      prp2 = 64'd0;
    end else if (chunks == 5'd2) begin
      prp2 = {24'd0, cfg_data_base, tag, 4'd1, 12'd0};
    end else begin
      prp2 = {24'd0, cfg_prp_base, tag, 7'd0};
    end
  end

  assign job_ready = (state == IDLE) && !flush_valid && !ring_full && !sq_wr_valid;
  assign flush_ready = (state == IDLE) && !ring_full && !sq_wr_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      tail <= '0;
      tag <= '0;
      write <= 1'b0;
      lba <= '0;
      sectors <= '0;
      fua <= 1'b0;
      prp_job_valid <= 1'b0;
      sq_wr_valid <= 1'b0;
      sq_wr_slot <= '0;
      sq_wr_data <= '0;
      sq_tail_valid <= 1'b0;
    end else begin
      sq_tail_valid <= 1'b0;

      case (state)
        IDLE: begin
          // build the flush entry at once
          if (flush_valid && flush_ready) begin
            sq_wr_valid <= 1'b1;
            sq_wr_slot <= tail;
            sq_wr_data <= '0;
            sq_wr_data[7:0] <= NVME_FLUSH;
            sq_wr_data[31:16] <= FLUSH_CID;
            sq_wr_data[63:32] <= 32'd1;
            state <= WRITE;
          end else if (job_valid && job_ready) begin
            tag <= job_tag;
            write <= job_write;
            lba <= job_lba;
            sectors <= job_sectors;
            fua <= job_fua;
            prp_job_valid <= 1'b1;
            state <= LIST;
          end
        end

        // write the list before the entry that names it
        LIST: begin
          if (prp_job_valid && prp_job_ready) begin
            prp_job_valid <= 1'b0;
          end
          if (prp_job_done) begin
            sq_wr_valid <= 1'b1;
            sq_wr_slot <= tail;
            sq_wr_data <= '0;
            sq_wr_data[7:0] <= write ? NVME_WRITE : NVME_READ;
            sq_wr_data[31:16] <= {11'd0, tag};
            sq_wr_data[63:32] <= 32'd1;
            sq_wr_data[255:192] <= prp1;
            sq_wr_data[319:256] <= prp2;
            sq_wr_data[383:320] <= {16'd0, lba};
            sq_wr_data[391:384] <= sectors - 8'd1;
            sq_wr_data[414] <= fua;
            state <= WRITE;
          end
        end

        // ring the tail once the ring has the entry
        WRITE: begin
          if (sq_wr_ready) begin
            sq_wr_valid <= 1'b0;
            tail <= tail + 6'd1;
            sq_tail_valid <= 1'b1;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign prp_job_tag = tag;
  assign prp_job_chunks = chunks;

endmodule
