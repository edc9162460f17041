// Scan shift bench
`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA_BITS = 256;
  localparam int MAX_LENGTH = 4096;

  `include "top_signals.svh"

  masonry_snb dut (.*);

  // clocks: 10 ns from the tester in shift, functional periods after scan mode
  initial {clk_core, clk_link, clk_apb} = '0;
  real core_half = 5.0;
  real link_half = 5.0;
  real apb_half = 5.0;

  always #(core_half) clk_core = ~clk_core;
  always #(link_half) clk_link = ~clk_link;
  always #(apb_half) clk_apb = ~clk_apb;

  int unsigned chain_length [CHAINS];
  bit          shifted_in [CHAINS][MAX_LENGTH + EXTRA_BITS];
  logic        shifted_out [CHAINS][MAX_LENGTH + EXTRA_BITS];
  int unsigned errors = 0;

  // pattern bit of chain c at shift t
  function automatic bit pattern(int c, int t);
    int unsigned state;
    state = (c + 1) * 32'h9E37_79B9 ^ t * 32'h85EB_CA6B;
    state = state ^ (state >> 15);
    state = state * 32'h2C1B_3C6D;
    state = state ^ (state >> 12);
    return state[7];
  endfunction

  // handshake and interrupt outputs that must rest while no master acts
  function automatic logic [6:0] resting_outputs();
    return {link_tx_valid, s_axi_bvalid, s_axi_rvalid, db_valid, apb_pready, apb_pslverr, apb_irq};
  endfunction

  initial begin
    int unsigned longest;
    int unsigned shifts;
    int unsigned mismatches;
    int unsigned unknowns;
    int          first_bad;

    // Read the chain lengths that stitching reported
    $timeformat(-9, 1, " ns", 0);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", c), chain_length[c])) begin
        $fatal(1, "SCAN FAIL: no length given for chain %0d (+chain%0d=N)", c, c);
      end
      if (chain_length[c] == 0 || chain_length[c] > MAX_LENGTH) begin
        $fatal(1, "SCAN FAIL: chain %0d length %0d out of range", c, chain_length[c]);
      end
      if (chain_length[c] > longest) begin
        longest = chain_length[c];
      end
    end
    shifts = longest + EXTRA_BITS;

    // Enter shift mode with the resets released
    rest_inputs();
    {rst_core_n, rst_link_n, rst_apb_n} = '1;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    $display("scan: shift mode, %0d shifts, longest chain %0d", shifts, longest);

    // Shift the patterns through all chains at once
    for (int t = 0; t < shifts; t++) begin
      @(negedge clk_core);
      for (int c = 0; c < CHAINS; c++) begin
        shifted_out[c][t] = scan_out[c];
        shifted_in[c][t] = pattern(c, t);
        scan_in[c] = pattern(c, t);
      end
      if (t % 1000 == 0) begin
        $display("scan: %0d shifts at %t", t, $time);
      end
    end

    // Compare each chain's output with its input, delayed by its length and inverted once a flop
    for (int c = 0; c < CHAINS; c++) begin
      mismatches = 0;
      unknowns = 0;
      first_bad = -1;
      for (int t = chain_length[c]; t < shifts; t++) begin
        logic expected;
        expected = shifted_in[c][t - chain_length[c]] ^ chain_length[c][0];
        if ($isunknown(shifted_out[c][t])) begin
          unknowns++;
        end else if (shifted_out[c][t] !== expected) begin
          mismatches++;
        end
        if (shifted_out[c][t] !== expected && first_bad < 0) begin
          first_bad = t;
        end
      end
      if (mismatches + unknowns > 0) begin
        $error("SCAN FAIL: chain %0d (%0d flops): %0d of %0d bits wrong, %0d unknown, first at shift %0d",
               c, chain_length[c], mismatches, shifts - chain_length[c], unknowns, first_bad);
        errors++;
      end else begin
        $display("scan: chain %0d passes, %0d flops, %0d bits checked, inversion %0d",
                 c, chain_length[c], shifts - chain_length[c], chain_length[c][0]);
      end
    end

    // Leave scan mode with all three resets asserted
    @(negedge clk_core);
    scan_en = 1'b0;
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    rst_apb_n = 1'b0;
    #20;
    scan_mode = 1'b0;
    core_half = 0.5555;
    link_half = 3.3335;
    apb_half = 5.0;
    $display("scan: scan_mode falls at %t with all resets asserted", $time);

    // Hold each reset for its minimum length after scan_mode falls
    fork
      begin
        #47;
        rst_core_n = 1'b1;
        rst_link_n = 1'b1;
      end
      begin
        #70;
        rst_apb_n = 1'b1;
      end
    join
    $display("scan: resets released at %t", $time);

    // Check that the handshake outputs rest after the reset
    repeat (30) begin
      @(negedge clk_apb);
      if (resting_outputs() !== '0) begin
        $error("SCAN FAIL: outputs not at rest after the reset at %t: tx_valid bvalid rvalid db_valid pready pslverr irq = %b",
               $time, resting_outputs());
        errors++;
        break;
      end
    end

    if (errors == 0) begin
      $display("SCAN PASS: %0d chains shifted, reset sequence clean", CHAINS);
    end else begin
      $display("SCAN FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
