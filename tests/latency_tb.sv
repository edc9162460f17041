// Completion latency bench
`timescale 1ns/1ps

module latency_tb;

  localparam int LIMIT_CYCLES = 8;
  localparam logic [39:0] SQ_BASE = 40'h00_1000_0000;
  localparam logic [39:0] CQ_BASE = 40'h00_1001_0000;
  localparam logic [39:0] PRP_BASE = 40'h00_1002_0000;
  localparam logic [39:0] DATA_BASE = 40'h00_2000_0000;
  localparam logic [4:0] WRITE_TAG = 5'd5;
  localparam logic [4:0] READ_TAG = 5'd6;
  localparam int SECTORS = 1;
  localparam int PAYLOAD_DWORDS = SECTORS * 128;
  localparam int IDLE_LINK_CYCLES = 40;

  `include "top_signals.svh"
  `include "apb_tasks.svh"

  masonry_snb dut (.*);

  // functional clocks
  initial begin
    {clk_core, clk_link, clk_apb} = '0;
  end
  always #0.5555 clk_core = ~clk_core;
  always #3.3335 clk_link = ~clk_link;
  always #5.0 clk_apb = ~clk_apb;

  // core cycle count
  longint unsigned core_cycle = 0;
  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
  end

  // host frames received on the link
  logic [31:0] frame [$];
  logic [31:0] frames [$][$];
  int unsigned acknowledged = 0;
  longint unsigned last_link_activity = 0;
  longint unsigned link_cycle = 0;

  always @(posedge clk_link) begin
    link_cycle <= link_cycle + 1;
  end

  // Take every transmitted DWORD and answer each frame with R_OK two cycles after its end
  initial begin
    link_tx_done = 1'b0;
    link_tx_err = 1'b0;
    forever begin
      @(posedge clk_link);
      if (link_tx_valid === 1'b1 && link_tx_ready === 1'b1) begin
        last_link_activity = link_cycle;
        frame.push_back(link_tx_data);
        if (link_tx_eof === 1'b1) begin
          frames.push_back(frame);
          $display("latency: host got a frame of %0d DWORDs, DW0 0x%08h, at %t", frame.size(), frame[0], $realtime);
          frame.delete();
          fork
            begin
              repeat (2) @(posedge clk_link);
              #0.2;
              link_tx_done = 1'b1;
              acknowledged++;
              @(posedge clk_link);
              #0.2;
              link_tx_done = 1'b0;
            end
          join_none
        end
      end
    end
  end

  // doorbells taken by the drive
  int unsigned sq_doorbells = 0;

  always @(posedge clk_core) begin
    if (db_valid === 1'b1 && db_ready === 1'b1) begin
      $display("latency: %s doorbell %0d at %t", db_queue ? "CQ head" : "SQ tail", db_value, $realtime);
      if (db_queue === 1'b0) begin
        sq_doorbells++;
      end
    end
  end

  // Send one frame from the host
  task automatic host_send(logic [31:0] dwords [$]);
    for (int i = 0; i < dwords.size(); i++) begin
      @(negedge clk_link);
      link_rx_valid = 1'b1;
      link_rx_data = dwords[i];
      link_rx_sof = (i == 0);
      link_rx_eof = (i == dwords.size() - 1);
      do begin
        @(posedge clk_link);
      end while (link_rx_ready !== 1'b1);
      last_link_activity = link_cycle;
    end
    @(negedge clk_link);
    link_rx_valid = 1'b0;
    link_rx_sof = 1'b0;
    link_rx_eof = 1'b0;
  endtask

  // Take the next frame that the host received
  int unsigned frames_taken = 0;

  task automatic next_frame(string what, logic [7:0] fis_type, output logic [31:0] dwords [$]);
    wait (frames.size() > frames_taken);
    dwords = frames[frames_taken];
    frames_taken++;
    if (dwords[0][7:0] !== fis_type) begin
      $fatal(1, "LATENCY FAIL: expected a %s, got a frame with DW0 0x%08h", what, dwords[0]);
    end
  endtask

  // Read a burst from the AXI port
  task automatic axi_read(logic [39:0] address, int beats, output logic [127:0] data [$], output logic [1:0] response);
    @(negedge clk_core);
    s_axi_arid = 4'd1;
    s_axi_araddr = address;
    s_axi_arlen = 8'(beats - 1);
    s_axi_arsize = 3'd4;
    s_axi_arburst = 2'd1;
    s_axi_arvalid = 1'b1;
    do begin
      @(posedge clk_core);
    end while (s_axi_arready !== 1'b1);
    @(negedge clk_core);
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    data.delete();
    response = 2'd0;
    while (data.size() < beats) begin
      @(posedge clk_core);
      if (s_axi_rvalid === 1'b1) begin
        data.push_back(s_axi_rdata);
        response |= s_axi_rresp;
        if ((s_axi_rlast === 1'b1) != (data.size() == beats)) begin
          $fatal(1, "LATENCY FAIL: RLAST wrong on beat %0d of %0d", data.size(), beats);
        end
      end
    end
    @(negedge clk_core);
    s_axi_rready = 1'b0;
  endtask

  // Write a burst into the AXI port, address and first beat in one cycle
  task automatic axi_write(logic [39:0] address, logic [127:0] data [$], output logic [1:0] response);
    @(negedge clk_core);
    s_axi_awid = 4'd2;
    s_axi_awaddr = address;
    s_axi_awlen = 8'(data.size() - 1);
    s_axi_awsize = 3'd4;
    s_axi_awburst = 2'd1;
    s_axi_awvalid = 1'b1;
    s_axi_bready = 1'b1;
    fork
      begin
        do @(posedge clk_core); while (s_axi_awready !== 1'b1);
        @(negedge clk_core);
        s_axi_awvalid = 1'b0;
      end
      begin
        for (int i = 0; i < data.size(); i++) begin
          s_axi_wdata = data[i];
          s_axi_wstrb = '1;
          s_axi_wlast = (i == data.size() - 1);
          s_axi_wvalid = 1'b1;
          do @(posedge clk_core); while (s_axi_wready !== 1'b1);
          @(negedge clk_core);
        end
        s_axi_wvalid = 1'b0;
        s_axi_wlast = 1'b0;
      end
    join
    do @(posedge clk_core); while (s_axi_bvalid !== 1'b1);
    response = s_axi_bresp;
    @(negedge clk_core);
    s_axi_bready = 1'b0;
  endtask

  // last DWORD of the next SDB written into the transmit FIFO
  bit              sdb_armed = 1'b0;
  logic [7:0]      frame_type = '0;
  longint unsigned sdb_cycle = 0;
  bit              sdb_written = 1'b0;

  always @(posedge clk_core) begin
    if (dut.u_tx_fifo.wr_valid === 1'b1 && dut.u_tx_fifo.wr_ready === 1'b1) begin
      if (dut.u_tx_fifo.wr_data[32]) begin
        frame_type = dut.u_tx_fifo.wr_data[7:0];
      end
      if (sdb_armed && dut.u_tx_fifo.wr_data[33] && frame_type == 8'hA1) begin
        sdb_cycle = core_cycle;
        sdb_armed = 1'b0;
        sdb_written = 1'b1;
      end
    end
  end

  // W beat of the CQE, taken once armed
  bit              cqe_armed = 1'b0;
  longint unsigned cqe_cycle = 0;

  always @(posedge clk_core) begin
    if (cqe_armed && s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1) begin
      cqe_cycle = core_cycle;
      cqe_armed = 1'b0;
      sdb_armed = 1'b1;
    end
  end

  // Send a one-sector queued command and check that it is accepted
  task automatic send_command(logic [7:0] opcode, logic [4:0] tag);
    logic [31:0] dwords [$];

    dwords = '{{8'(SECTORS), opcode, 16'h8027}, 32'h4000_0100, 32'h0000_0000, 32'(tag) << 3, 32'h0000_0000};
    host_send(dwords);
    $display("latency: command 0x%02h sent for tag %0d at %t", opcode, tag, $realtime);
    next_frame("Register D2H", 8'h34, dwords);
    if (dwords[0] !== 32'h0040_0034) begin
      $fatal(1, "LATENCY FAIL: command refused, Register D2H DW0 0x%08h", dwords[0]);
    end
  endtask

  // Read the SQE of a slot after its doorbell
  task automatic read_sqe(int slot, logic [7:0] opcode, logic [4:0] tag);
    logic [127:0] beats [$];
    logic [1:0]   response;

    wait (sq_doorbells > slot);
    axi_read(SQ_BASE + 40'(slot) * 40'd64, 4, beats, response);
    if (response !== 2'd0 || beats[0][7:0] !== opcode || beats[0][31:16] !== 16'(tag)) begin
      $fatal(1, "LATENCY FAIL: SQE in slot %0d read 0x%08h, response %0d", slot, beats[0][31:0], response);
    end
  endtask

  // Write the CQE once the link is idle, and count the cycles to the SDB
  task automatic complete(int slot, logic [4:0] tag, output int unsigned latency);
    logic [127:0] cqe [$];
    logic [31:0]  sdb [$];
    logic [1:0]   response;

    wait (acknowledged == frames.size() && link_tx_valid === 1'b0 && link_cycle > last_link_activity + IDLE_LINK_CYCLES);
    $display("latency: link idle with %0d frames answered at %t", frames.size(), $realtime);

    cqe = '{{15'd0, 1'b1, 16'(tag), 32'(slot + 1), 32'd0, 32'd0}};
    sdb_written = 1'b0;
    cqe_armed = 1'b1;
    axi_write(CQ_BASE + 40'(slot) * 40'd16, cqe, response);
    if (response !== 2'd0) begin
      $fatal(1, "LATENCY FAIL: CQE write answered %0d", response);
    end
    $display("latency: CQE W beat for tag %0d taken in core cycle %0d", tag, cqe_cycle);

    wait (sdb_written);
    $display("latency: SDB's last DWORD written into the transmit FIFO in core cycle %0d", sdb_cycle);
    next_frame("SDB", 8'hA1, sdb);
    if (sdb[0] !== 32'h0040_40A1 || sdb[1] !== 32'(1) << tag) begin
      $fatal(1, "LATENCY FAIL: not the good SDB for tag %0d: 0x%08h 0x%08h", tag, sdb[0], sdb[1]);
    end
    latency = sdb_cycle - cqe_cycle;
  endtask

  initial begin
    logic [31:0]  setup [$];
    logic [31:0]  data_fis [$];
    logic [127:0] beats [$];
    logic [1:0]   response;
    int unsigned  write_latency;
    int unsigned  read_latency;
    int unsigned  latency;

    $timeformat(-9, 3, " ns", 0);

    // Reset all domains past their minimum lengths
    rest_inputs();
    db_ready = 1'b1;
    link_tx_ready = 1'b1;
    {rst_core_n, rst_link_n, rst_apb_n} = '0;
    #100;
    {rst_core_n, rst_link_n, rst_apb_n} = '1;
    $display("latency: resets released at %t", $realtime);

    // Configure with both feature bits on
    apb_configure(32'h7);
    $display("latency: configuration committed at %t", $realtime);

    // Write command: the host's data follows the DMA Setup
    send_command(8'h61, WRITE_TAG);
    next_frame("DMA Setup", 8'h41, setup);
    if (setup[1][4:0] !== WRITE_TAG || setup[5] !== 32'(PAYLOAD_DWORDS * 4)) begin
      $fatal(1, "LATENCY FAIL: DMA Setup for tag %0d of %0d bytes", setup[1][4:0], setup[5]);
    end
    data_fis = '{32'h0000_0046};
    for (int i = 0; i < PAYLOAD_DWORDS; i++) begin
      data_fis.push_back(32'hC0DE_0000 + i);
    end
    host_send(data_fis);
    $display("latency: Data FIS of %0d DWORDs sent at %t", PAYLOAD_DWORDS, $realtime);

    // Read the SQE and the written sector as the drive
    read_sqe(0, 8'h01, WRITE_TAG);
    axi_read(DATA_BASE + 40'(WRITE_TAG) * 40'h1_0000, PAYLOAD_DWORDS / 4, beats, response);
    if (response !== 2'd0) begin
      $fatal(1, "LATENCY FAIL: data read answered %0d", response);
    end
    for (int i = 0; i < PAYLOAD_DWORDS; i++) begin
      if (beats[i / 4][32 * (i % 4) +: 32] !== 32'hC0DE_0000 + i) begin
        $fatal(1, "LATENCY FAIL: data DWORD %0d read 0x%08h", i, beats[i / 4][32 * (i % 4) +: 32]);
      end
    end
    $display("latency: %0d data beats read back at %t", PAYLOAD_DWORDS / 4, $realtime);
    complete(0, WRITE_TAG, write_latency);
    $display("latency: write completion took %0d core cycles", write_latency);

    // Read command: the drive writes the sector, the host acknowledges its Data FIS
    send_command(8'h60, READ_TAG);
    read_sqe(1, 8'h02, READ_TAG);
    beats.delete();
    for (int i = 0; i < PAYLOAD_DWORDS / 4; i++) begin
      beats.push_back({32'hFEED_0000 + 4 * i + 3, 32'hFEED_0000 + 4 * i + 2, 32'hFEED_0000 + 4 * i + 1, 32'hFEED_0000 + 4 * i});
    end
    axi_write(DATA_BASE + 40'(READ_TAG) * 40'h1_0000, beats, response);
    if (response !== 2'd0) begin
      $fatal(1, "LATENCY FAIL: data write answered %0d", response);
    end
    next_frame("DMA Setup", 8'h41, setup);
    next_frame("Data FIS", 8'h46, data_fis);
    if (data_fis.size() != PAYLOAD_DWORDS + 1 || data_fis[1] !== 32'hFEED_0000 || data_fis[PAYLOAD_DWORDS] !== 32'hFEED_0000 + PAYLOAD_DWORDS - 1) begin
      $fatal(1, "LATENCY FAIL: read Data FIS of %0d DWORDs with wrong payload", data_fis.size());
    end
    $display("latency: read Data FIS of %0d DWORDs received at %t", PAYLOAD_DWORDS, $realtime);
    complete(1, READ_TAG, read_latency);
    $display("latency: read completion took %0d core cycles", read_latency);

    // Report the worse figure and hold it to its limit
    latency = write_latency > read_latency ? write_latency : read_latency;
    $display("FIGURE completion_latency_cycles %0d", latency);
    if (latency > LIMIT_CYCLES) begin
      $error("LATENCY FAIL: %0d core cycles from the CQE's W beat to the SDB in the transmit FIFO, limit %0d", latency, LIMIT_CYCLES);
    end else begin
      $display("LATENCY PASS: %0d core cycles, limit %0d", latency, LIMIT_CYCLES);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #100us;
    $fatal(1, "LATENCY FAIL: watchdog at %t", $realtime);
  end

endmodule
