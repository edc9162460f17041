// APB master tasks

  // Run one APB transfer and return its read data
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    int unsigned waits;

    @(posedge clk_apb);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge clk_apb);
    #1;
    apb_penable = 1'b1;

    // Wait for PREADY, with a limit
    waits = 0;
    forever begin
      @(posedge clk_apb);
      if (apb_pready === 1'b1) begin
        break;
      end
      waits++;
      if (waits > 1000) begin
        $fatal(1, "APB: no PREADY for address 0x%03h after 1000 cycles", address);
      end
    end
    read_data = apb_prdata;
    if (apb_pslverr !== 1'b0) begin
      $error("APB: PSLVERR %b at address 0x%03h", apb_pslverr, address);
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    apb_transfer(1'b1, address, data, unused);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_transfer(1'b0, address, '0, data);
  endtask

  // Write the bases and CTRL, commit them and wait for the core to hold them
  task automatic apb_configure(input logic [31:0] control);
    logic [31:0] value;
    int unsigned polls;

    apb_write(12'h010, SQ_BASE[31:0]);
    apb_write(12'h014, 32'(SQ_BASE[39:32]));
    apb_write(12'h018, CQ_BASE[31:0]);
    apb_write(12'h01C, 32'(CQ_BASE[39:32]));
    apb_write(12'h020, PRP_BASE[31:0]);
    apb_write(12'h024, 32'(PRP_BASE[39:32]));
    apb_write(12'h028, DATA_BASE[31:0]);
    apb_write(12'h02C, 32'(DATA_BASE[39:32]));
    apb_write(12'h004, control);
    apb_write(12'h008, 32'h1);

    polls = 0;
    do begin
      apb_read(12'h008, value);
      polls++;
      if (polls > 200) begin
        $fatal(1, "APB: COMMIT still busy after 200 reads");
      end
    end while (value[0] !== 1'b0);
    apb_read(12'h030, value);
    if (value[0] !== 1'b1) begin
      $fatal(1, "APB: CORE_READY clear after the commit, STATUS 0x%08h", value);
    end
  endtask
