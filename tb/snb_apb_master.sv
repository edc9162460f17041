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

  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    bit posted;
    bit logged;
  } request_t;

  bit busy = 0;
  int unsigned transfers = 0;
  int unsigned slverr_count = 0;

  // requests in bus order; software threads wait for their own by number
  request_t queue[$];
  longint unsigned queued = 0;
  longint unsigned finished = 0;
  logic [31:0] response_data = 0;
  bit response_slverr = 0;
  bit response_lost = 0;
  event response_done;
  request_t current;
  logic [31:0] read_log[$];
  int unsigned phase = 0;
  int unsigned waited = 0;

  initial begin
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = 0;
    pwdata = 0;
  end

  // Start the next queued transfer with its setup phase
  function automatic void start_next();
    current = queue.pop_front();
    psel <= 1;
    penable <= 0;
    pwrite <= current.write;
    paddr <= current.address;
    pwdata <= current.data;
    phase = 1;
  endfunction

  // Drive the bus, starting a queued transfer in the cycle that ends the previous one
  always @(posedge clk) begin
    if (!rst_n) begin

      // Every transfer that meets an APB reset is lost, queued or started, and the bench expects that.
      if (phase != 0 || queue.size() > 0) begin
        response_lost = 1;
        finished = queued;
        queue.delete();
        phase = 0;
        ->response_done;
      end
      psel <= 0;
      penable <= 0;
      busy = 0;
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
            transfers++;
            if (pslverr)
              slverr_count++;
            if (current.posted && check_failed(!pslverr))
              fail($sformatf("apb: PSLVERR on write of %03h", current.address));
            if (current.logged) begin
              if (check_failed(!pslverr))
                fail($sformatf("apb: PSLVERR on read of %03h", current.address));
              read_log.push_back(prdata);
            end
            response_data = prdata;
            response_slverr = pslverr;
            response_lost = 0;
            finished++;
            phase = 0;
            psel <= 0;
            penable <= 0;
            ->response_done;
          end
        end
        default: ;
      endcase
      if (phase == 0 && queue.size() > 0)
        start_next();
      busy = phase != 0 || queue.size() > 0;
    end
  end

  // Queue a transfer and return its number
  function automatic longint unsigned post(bit write, logic [11:0] address, logic [31:0] data, bit posted);
    request_t r;
    r.write = write;
    r.address = address;
    r.data = data;
    r.posted = posted;
    r.logged = 0;
    queue.push_back(r);
    busy = 1;
    queued++;
    return queued;
  endfunction

  // Run one transfer and wait for its end
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit slverr, output bit lost);
    longint unsigned number;
    number = post(write, address, wdata, 0);
    while (finished < number)
      @(response_done);
    rdata = response_data;
    lost = response_lost;
    slverr = response_slverr && !lost;
  endtask

  // Queue a write without waiting; its PSLVERR is checked when it ends
  function automatic void write_posted(input logic [11:0] address, input logic [31:0] data);
    void'(post(1, address, data, 1));
  endfunction

  // Queue a read without waiting; its data goes to read_log in bus order
  function automatic void read_posted(input logic [11:0] address);
    request_t r;
    r.write = 0;
    r.address = address;
    r.data = 0;
    r.posted = 0;
    r.logged = 1;
    queue.push_back(r);
    busy = 1;
    queued++;
  endfunction

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit slverr;
    bit lost;
    transfer(1, address, data, unused, slverr, lost);
    if (check_failed(lost || !slverr))
      fail($sformatf("apb: PSLVERR on write of %03h", address));
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    bit slverr;
    bit lost;
    transfer(0, address, 0, data, slverr, lost);
    if (check_failed(lost || !slverr))
      fail($sformatf("apb: PSLVERR on read of %03h", address));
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
    if (check_failed((data & mask) == (expected & mask)))
      fail($sformatf("apb: read %03h gave %08h, expected %08h under mask %08h", address, data, expected, mask));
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
