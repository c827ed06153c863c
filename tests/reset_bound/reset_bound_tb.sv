// Reset bound of the AHB-Lite port after a core reset, as the interface states it (interface
// description, section "Resets"): an access whose address phase lies less than 35 ns after rst_n
// rises gets ERROR, and one from 80 ns on gets OKAY. Written from the interface, not from the RTL.
//
// Each trial asserts rst_n, holds it low for at least 120 ns, and releases it so that a read of
// REG_ID has its address phase (the hclk edge that samples it) a given lead after the release.
// The core clock is stopped while rst_n is low and started again so that its first rising edge
// comes a given delay after the release: leads of 30.02 to 85.02 ns in 0.5 ns steps, at 70 delays
// from 0.05 to 6.95 ns (of a period of up to 7.692 ns), cover every position of the core clock.
// The bench prints each miss, the first OKAY and the last ERROR seen, and ends with
// RESET BOUND PASS or RESET BOUND FAIL.
//
// plusargs: +period_ns=P (core clock period, default 7.692)
`timescale 1ns/1ps
module reset_bound_tb;
  localparam real HCLK_NS = 20.0;
  localparam real SKEW_NS = 1.0;
  localparam real ERROR_BEFORE_NS = 35.0;
  localparam real OKAY_FROM_NS = 80.0;
  localparam logic [15:0] REG_ID = 16'h0000;

  real period_ns = 7.692;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic [47:0] snap_data = '0;
  logic snap_valid = 1'b0;
  logic snap_sop = 1'b0;
  logic snap_ready;
  logic [47:0] pix_data;
  logic pix_valid;
  logic pix_ready = 1'b1;
  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic irq;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  capon dut (
    .clk, .rst_n, .hclk, .hresetn,
    .snap_data, .snap_valid, .snap_sop, .snap_ready,
    .pix_data, .pix_valid, .pix_ready,
    .ahb_hsel, .ahb_haddr, .ahb_htrans, .ahb_hwrite, .ahb_hsize, .ahb_hwdata,
    .ahb_hready(ahb_hreadyout), .ahb_hreadyout, .ahb_hrdata, .ahb_hresp,
    .irq, .scan_en, .test_mode, .scan_in, .scan_out
  );

  // fabric clock, free running
  initial forever begin
    #(HCLK_NS / 2.0);
    hclk = ~hclk;
  end

  // core clock: runs while clk_go is high, its first rising edge first_delay after clk_go rises
  bit clk_go = 1'b0;
  real first_delay = 0.0;
  initial forever begin
    wait (clk_go);
    #(first_delay);
    while (clk_go) begin
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  int trials;
  int misses;
  real first_okay = 1.0e9;
  real last_error = -1.0;

  // one read of REG_ID with its address phase lead_ns after rst_n rises and the core clock's first
  // rising edge delay_ns after it; returns the response (1: ERROR)
  task automatic trial(input real lead_ns, input real delay_ns, output logic error);
    realtime release_at;
    realtime address_at;
    realtime now;
    int waits;
    // from the bus at rest, just after an hclk edge
    @(posedge hclk);
    #(SKEW_NS);
    rst_n = 1'b0;
    clk_go = 1'b0;
    now = $realtime;
    // the address phase: the first hclk edge that leaves rst_n low for at least 120 ns
    address_at = now - SKEW_NS + HCLK_NS;
    while (address_at - lead_ns < now + 120.0) address_at += HCLK_NS;
    release_at = address_at - lead_ns;
    // the core clock stops within one period, then restarts on the release
    #(period_ns + 1.0);
    first_delay = release_at + delay_ns - $realtime;
    clk_go = 1'b1;
    // the address phase is driven one hclk period ahead of its edge, the release comes in between
    fork
      begin
        #(release_at - $realtime);
        rst_n = 1'b1;
      end
      begin
        #(address_at - HCLK_NS + SKEW_NS - $realtime);
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = REG_ID;
        ahb_hwrite = 1'b0;
        ahb_hsize = 3'd2;
        @(posedge hclk);
        if ($realtime - address_at > 0.01 || address_at - $realtime > 0.01 || !ahb_hreadyout) begin
          $display("trial lead %.2f delay %.2f: the address phase did not close at %.2f ns (hreadyout %b)",
                   lead_ns, delay_ns, address_at, ahb_hreadyout);
          misses++;
        end
        #(SKEW_NS);
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
      end
    join
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (!ahb_hreadyout && waits < 100);
    if (waits >= 100) begin
      $display("trial lead %.2f delay %.2f: no response", lead_ns, delay_ns);
      misses++;
    end
    error = ahb_hresp;
    repeat (2) @(posedge hclk);
  endtask

  initial begin
    logic error;
    real lead;
    real delay;
    if ($value$plusargs("period_ns=%f", period_ns)) begin end
    // the fabric leaves reset first, released just after an hclk edge
    repeat (64) @(posedge hclk);
    #(SKEW_NS);
    hresetn = 1'b1;
    repeat (4) @(posedge hclk);
    for (int d = 0; d < 70; d++) begin
      delay = 0.05 + 0.1 * d;
      if (delay >= period_ns) continue;
      for (int l = 0; l <= 110; l++) begin
        lead = 30.02 + 0.5 * l;
        trial(lead, delay, error);
        trials++;
        if (!error && lead < first_okay) first_okay = lead;
        if (error && lead > last_error) last_error = lead;
        if (!error && lead < ERROR_BEFORE_NS) begin
          $display("MISS lead %.2f ns, first clk %.2f ns after rst_n: OKAY before %.0f ns", lead, delay,
                   ERROR_BEFORE_NS);
          misses++;
        end
        if (error && lead >= OKAY_FROM_NS) begin
          $display("MISS lead %.2f ns, first clk %.2f ns after rst_n: ERROR from %.0f ns on", lead, delay,
                   OKAY_FROM_NS);
          misses++;
        end
      end
    end
    $display("clk period %.3f ns: %0d reads, first OKAY at a lead of %.2f ns, last ERROR at %.2f ns",
             period_ns, trials, first_okay, last_error);
    if (misses == 0 && trials > 0) $display("RESET BOUND PASS");
    else $display("RESET BOUND FAIL (%0d misses)", misses);
    $finish;
  end
endmodule
