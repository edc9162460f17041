// APB master
module snb_apb_master
  import snb_ref_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int READY_TIMEOUT = 2000;

  bit busy = 0;
  int unsigned transfers = 0;
  int unsigned slverr_count = 0;

  // request posted by a software thread, carried out by the bus process
  bit request = 0;
  bit request_write = 0;
  logic [11:0] request_address = 0;
  logic [31:0] request_data = 0;
  bit response = 0;
  logic [31:0] response_data = 0;
  bit response_slverr = 0;
  bit response_lost = 0;
  int unsigned phase = 0;
  int unsigned waited = 0;

  initial begin
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = 0;
    pwdata = 0;
  end

  // Drive the bus
  always @(posedge clk) begin
    if (!rst_n) begin

      // A transfer that meets an APB reset is lost, posted or started, and the bench expects that.
      if (phase != 0 || request) begin
        response_lost = 1;
        response = 1;
        phase = 0;
        request = 0;
      end
      psel <= 0;
      penable <= 0;
    end else begin
      case (phase)
        1: begin
          penable <= 1;
          phase = 2;
          waited = 0;
        end
        2: begin
          waited++;
          if (pready || waited >= READY_TIMEOUT) begin
            if (!pready)
              fail($sformatf("apb: no PREADY for %s of %03h after %0d cycles", pwrite ? "write" : "read", paddr, waited));
            response_data = prdata;
            response_slverr = pslverr;
            response = 1;
            psel <= 0;
            penable <= 0;
            phase = 0;
          end
        end
        default: ;
      endcase
      if (phase == 0 && request) begin
        request = 0;
        psel <= 1;
        penable <= 0;
        pwrite <= request_write;
        paddr <= request_address;
        pwdata <= request_data;
        phase = 1;
      end
    end
  end

  // Run one transfer under the bus lock
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit slverr, output bit lost);
    while (busy)
      @(posedge clk);
    busy = 1;
    request_write = write;
    request_address = address;
    request_data = wdata;
    response = 0;
    response_lost = 0;
    request = 1;
    while (!response)
      @(posedge clk);
    rdata = response_data;
    slverr = response_slverr && !response_lost;
    lost = response_lost;
    transfers++;
    if (slverr)
      slverr_count++;
    busy = 0;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit slverr;
    bit lost;
    transfer(1, address, data, unused, slverr, lost);
    check(lost || !slverr, $sformatf("apb: PSLVERR on write of %03h", address));
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    bit slverr;
    bit lost;
    transfer(0, address, 0, data, slverr, lost);
    check(lost || !slverr, $sformatf("apb: PSLVERR on read of %03h", address));
  endtask

  task automatic expect_slverr(input bit write, input logic [11:0] address);
    logic [31:0] data;
    bit slverr;
    bit lost;
    transfer(write, address, 32'h0, data, slverr, lost);
    check(slverr, $sformatf("apb: %s of %03h completed without PSLVERR", write ? "write" : "read", address));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] data;
    read(address, data);
    check((data & mask) == (expected & mask), $sformatf("apb: read %03h gave %08h, expected %08h under mask %08h", address, data, expected, mask));
  endtask

  // Poll until a field matches
  task automatic poll(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value, input int unsigned limit,
                      input string what);
    logic [31:0] data;
    int unsigned tries;
    tries = 0;
    do begin
      read(address, data);
      tries++;
    end while ((data & mask) != value && tries < limit);
    check((data & mask) == value, $sformatf("apb: %s not seen after %0d reads (%03h = %08h)", what, tries, address, data));
  endtask

endmodule
