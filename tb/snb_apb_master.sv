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

  initial begin
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = 0;
    pwdata = 0;
  end

  // Run one transfer; the lock keeps software threads from interleaving on the bus.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit slverr, output bit lost);
    int unsigned waited;
    while (busy)
      @(posedge clk);
    busy = 1;
    lost = 0;
    psel <= 1;
    penable <= 0;
    pwrite <= write;
    paddr <= address;
    pwdata <= wdata;
    @(posedge clk);
    penable <= 1;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!pready && waited < READY_TIMEOUT && rst_n);

    // A transfer that meets an APB reset is lost, and the bench expects that.
    if (!rst_n && !pready)
      lost = 1;
    else if (!pready)
      fail($sformatf("apb: no PREADY for %s of %03h after %0d cycles", write ? "write" : "read", address, waited));
    rdata = prdata;
    slverr = pslverr;
    psel <= 0;
    penable <= 0;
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

  // Wait until (register & mask) == value, polling.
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
