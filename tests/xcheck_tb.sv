// Four-state reset bench
`timescale 1ns/1ps

module xcheck_tb;

  localparam int CHECK_CYCLES = 400;
  localparam logic [39:0] SQ_BASE = 40'h00_1000_0000;
  localparam logic [39:0] CQ_BASE = 40'h00_1001_0000;
  localparam logic [39:0] PRP_BASE = 40'h00_1002_0000;
  localparam logic [39:0] DATA_BASE = 40'h00_2000_0000;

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

  // checking windows, open from the first edge after each release
  bit          core_watch = 1'b0;
  bit          link_watch = 1'b0;
  bit          apb_watch = 1'b0;
  int unsigned core_cycles = 0;
  int unsigned link_cycles = 0;
  int unsigned apb_cycles = 0;
  int unsigned unknowns = 0;

  // Count an output that is X or Z, and report its first cycle
  int unsigned unknown_samples [string];

  task automatic report_unknown(string name, string value, string domain, int unsigned cycle);
    unknowns++;
    if (!unknown_samples.exists(name)) begin
      unknown_samples[name] = 0;
      $error("XCHECK FAIL: %s = %s is unknown in %s cycle %0d after reset, at %t", name, value, domain, cycle, $realtime);
    end
    unknown_samples[name]++;
  endtask

  `define CHECK_KNOWN(signal, domain, cycle) \
    if ($isunknown(signal)) report_unknown(`"signal`", $sformatf("%b", signal), domain, cycle);

  // core outputs
  always @(negedge clk_core) begin
    if (core_watch) begin
      core_cycles++;
      `CHECK_KNOWN(s_axi_awready, "core", core_cycles)
      `CHECK_KNOWN(s_axi_wready, "core", core_cycles)
      `CHECK_KNOWN(s_axi_bvalid, "core", core_cycles)
      `CHECK_KNOWN(s_axi_bresp, "core", core_cycles)
      `CHECK_KNOWN(s_axi_arready, "core", core_cycles)
      `CHECK_KNOWN(s_axi_rvalid, "core", core_cycles)
      `CHECK_KNOWN(s_axi_rresp, "core", core_cycles)
      `CHECK_KNOWN(s_axi_rlast, "core", core_cycles)
      `CHECK_KNOWN(db_valid, "core", core_cycles)
      `CHECK_KNOWN(db_queue, "core", core_cycles)
      `CHECK_KNOWN(db_value, "core", core_cycles)
    end
  end

  // link outputs
  always @(negedge clk_link) begin
    if (link_watch) begin
      link_cycles++;
      `CHECK_KNOWN(link_rx_ready, "link", link_cycles)
      `CHECK_KNOWN(link_tx_valid, "link", link_cycles)
      `CHECK_KNOWN(link_tx_data, "link", link_cycles)
      `CHECK_KNOWN(link_tx_sof, "link", link_cycles)
      `CHECK_KNOWN(link_tx_eof, "link", link_cycles)
    end
  end

  // APB outputs
  always @(negedge clk_apb) begin
    if (apb_watch) begin
      apb_cycles++;
      `CHECK_KNOWN(apb_pready, "apb", apb_cycles)
      `CHECK_KNOWN(apb_pslverr, "apb", apb_cycles)
      `CHECK_KNOWN(apb_irq, "apb", apb_cycles)
    end
  end

  // Release one reset after its minimum length and open its domain's window
  task automatic release_core();
    #50;
    rst_core_n = 1'b1;
    @(posedge clk_core);
    core_watch = 1'b1;
    $display("xcheck: core reset released at %t", $realtime);
  endtask

  task automatic release_link();
    #53;
    rst_link_n = 1'b1;
    @(posedge clk_link);
    link_watch = 1'b1;
    $display("xcheck: link reset released at %t", $realtime);
  endtask

  task automatic release_apb();
    #75;
    rst_apb_n = 1'b1;
    @(posedge clk_apb);
    apb_watch = 1'b1;
    $display("xcheck: APB reset released at %t", $realtime);
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // Assert all three resets, with every register and other input unknown
    {rst_core_n, rst_link_n, rst_apb_n} = '0;
    $display("xcheck: resets asserted, other inputs unknown");
    #2;

    // Bring the inputs to rest
    rest_inputs();
    {link_tx_ready, s_axi_bready, s_axi_rready, db_ready} = '1;
    $display("xcheck: inputs at rest from %t", $realtime);

    // Release each reset after its minimum length
    fork
      release_core();
      release_link();
      release_apb();
    join

    // Commit a configuration across the APB and core handshake
    apb_configure(32'h7);
    $display("xcheck: configuration committed at %t", $realtime);

    // Go on until every domain has its cycles checked
    wait (core_cycles >= CHECK_CYCLES && link_cycles >= CHECK_CYCLES && apb_cycles >= CHECK_CYCLES);
    $display("xcheck: checked %0d core, %0d link and %0d APB cycles", core_cycles, link_cycles, apb_cycles);
    if (unknowns == 0) begin
      $display("XCHECK PASS: no control output unknown after reset");
    end else begin
      foreach (unknown_samples[name]) begin
        $display("xcheck: %s unknown in %0d sampled cycles", name, unknown_samples[name]);
      end
      $display("XCHECK FAIL: %0d unknown samples on %0d control outputs", unknowns, unknown_samples.num());
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #200us;
    $fatal(1, "XCHECK FAIL: watchdog at %t", $realtime);
  end

endmodule
