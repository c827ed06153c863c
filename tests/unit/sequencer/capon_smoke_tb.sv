`timescale 1ns / 1ps

module capon_smoke_tb;

  localparam int GATES    = 16;
  localparam int PIXELS   = 256;
  localparam int ELEMENTS = 16;
  localparam int MAX_BEATS = 1024;

  localparam logic [15:0] REG_CTRL       = 16'h0004;
  localparam logic [15:0] REG_STATUS     = 16'h0008;
  localparam logic [15:0] REG_WIN_START  = 16'h000C;
  localparam logic [15:0] REG_PULSES     = 16'h0010;
  localparam logic [15:0] REG_LOAD       = 16'h0014;
  localparam logic [15:0] REG_GATE_FLAGS = 16'h0018;
  localparam logic [15:0] REG_FRAMES     = 16'h001C;
  localparam logic [15:0] STEER_BASE     = 16'h8000;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic [47:0] snap_data = 48'd0;
  logic        snap_valid = 1'b0;
  logic        snap_sop = 1'b0;
  logic        snap_ready;
  logic [47:0] pix_data;
  logic        pix_valid;
  logic        pix_ready = 1'b1;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = 16'd0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = 32'd0;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        irq;
  logic [7:0]  scan_out;

  capon dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .snap_data    (snap_data),
    .snap_valid   (snap_valid),
    .snap_sop     (snap_sop),
    .snap_ready   (snap_ready),
    .pix_data     (pix_data),
    .pix_valid    (pix_valid),
    .pix_ready    (pix_ready),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hresp    (ahb_hresp),
    .irq          (irq),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  always #3.846 clk = ~clk;
  initial begin
    #2.9;
    forever #10.0 hclk = ~hclk;
  end

  int errors = 0;
  int cycle = 0;
  logic [31:0] cfg [7];
  logic [31:0] steer [PIXELS * ELEMENTS];
  logic [48:0] stream [MAX_BEATS];
  logic [47:0] expected [GATES * PIXELS];

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors > 20) begin
      $display("BENCH FAIL (stopped)");
      $finish;
    end
  endtask

  initial begin
    #(20_000_000);
    fail($sformatf("watchdog, %0d of %0d beats sent, %0d pixels received", beat, beats, received));
    $display("BENCH FAIL");
    $finish;
  end

  // AHB-Lite master, one transfer at a time
  task automatic ahb_transfer(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
    @(posedge hclk);
    #1;
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = addr;
    ahb_hwrite = write;
    ahb_hsize  = 3'd2;
    @(posedge hclk);
    while (!ahb_hreadyout) @(posedge hclk);
    #1;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    @(posedge hclk);
    while (!ahb_hreadyout) @(posedge hclk);
    error = ahb_hresp;
    rdata = ahb_hrdata;
  endtask

  task automatic ahb_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    ahb_transfer(1'b1, addr, data, rdata, error);
    if (error) fail($sformatf("write of %04h got ERROR", addr));
  endtask

  task automatic ahb_read(input logic [15:0] addr, output logic [31:0] data);
    logic error;
    ahb_transfer(1'b0, addr, 32'd0, data, error);
    if (error) fail($sformatf("read of %04h got ERROR", addr));
  endtask

  // snapshot source
  int beats = 0;
  int beat = 0;
  bit sending = 1'b0;
  always @(posedge clk) begin
    if (snap_valid && snap_ready) beat = beat + 1;
    if (sending && beat < beats) begin
      snap_valid <= 1'b1;
      snap_data  <= stream[beat][47:0];
      snap_sop   <= stream[beat][48];
    end else begin
      snap_valid <= 1'b0;
      snap_sop   <= 1'b0;
    end
  end

  // pixel sink
  int received = 0;
  int last_pixel_cycle [GATES];
  int first_pixel_cycle = 0;
  always @(posedge clk) begin
    if (pix_valid && pix_ready) begin
      if (received >= GATES * PIXELS) begin
        fail($sformatf("extra pixel %012h", pix_data));
      end else begin
        if (pix_data[47:44] != 4'(received / PIXELS) || pix_data[43:36] != 8'(received % PIXELS)) begin
          fail($sformatf("pixel %0d arrives as gate %0d pixel %0d", received, pix_data[47:44], pix_data[43:36]));
        end else if (pix_data !== expected[received]) begin
          fail($sformatf("gate %0d pixel %0d: %012h, model %012h", pix_data[47:44], pix_data[43:36],
                         pix_data, expected[received]));
        end
        if (received == 0) first_pixel_cycle = cycle;
        if (received % PIXELS == PIXELS - 1) last_pixel_cycle[received / PIXELS] = cycle;
      end
      received++;
    end
  end

  initial begin
    string dir;
    logic [31:0] value;
    int start_cycle;
    int accumulate_end;
    int worst;

    if (!$value$plusargs("case=%s", dir)) dir = "build/sequencer/smoke";
    $readmemh({dir, "/cfg.hex"}, cfg);
    $readmemh({dir, "/steer.hex"}, steer);
    $readmemh({dir, "/stream.hex"}, stream);
    $readmemh({dir, "/pixels.hex"}, expected);
    beats = int'(cfg[3]);

    repeat (4) @(posedge hclk);
    rst_n = 1'b1;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    repeat (8) @(posedge hclk);

    for (int e = 0; e < PIXELS * ELEMENTS; e++) begin
      ahb_write(STEER_BASE + 16'(4 * e), steer[e]);
    end
    for (int e = 0; e < PIXELS * ELEMENTS; e += 97) begin
      ahb_read(STEER_BASE + 16'(4 * e), value);
      if (value != steer[e]) fail($sformatf("steering element %0d reads %08h, wrote %08h", e, value, steer[e]));
    end

    $display("cycle %0d: steering memory written and sampled", cycle);

    ahb_write(REG_WIN_START, cfg[0]);
    ahb_write(REG_PULSES, cfg[1]);
    ahb_write(REG_LOAD, cfg[2]);
    ahb_write(REG_CTRL, 32'h1);
    start_cycle = cycle;
    sending = 1'b1;

    wait (beat == int'(cfg[6]));
    accumulate_end = cycle;
    $display("cycle %0d: %0d beats taken", cycle, beat);
    value = 0;
    while (!value[2]) begin
      ahb_read(REG_STATUS, value);
    end

    if (beat != int'(cfg[6])) fail($sformatf("%0d beats taken, the model takes %0d", beat, cfg[6]));
    if (received != GATES * PIXELS) fail($sformatf("%0d pixels received, expected %0d", received, GATES * PIXELS));
    if ((value & 32'h7C) != (cfg[5] & 32'h7C)) fail($sformatf("STATUS %02h, model %02h", value, cfg[5]));
    ahb_read(REG_GATE_FLAGS, value);
    if (value != cfg[4]) fail($sformatf("GATE_FLAGS %04h, model %04h", value, cfg[4]));
    ahb_read(REG_FRAMES, value);
    if (value != 32'd1) fail($sformatf("FRAMES %0d, expected 1", value));
    ahb_read(REG_STATUS, value);
    if (value[0]) fail("still busy after the frame");

    worst = 0;
    for (int g = 1; g < GATES; g++) begin
      if (last_pixel_cycle[g] - last_pixel_cycle[g-1] > worst) worst = last_pixel_cycle[g] - last_pixel_cycle[g-1];
    end
    $display("frame: start to last beat %0d cycles, to first pixel %0d, to last pixel %0d",
             accumulate_end - start_cycle, first_pixel_cycle - start_cycle, last_pixel_cycle[GATES-1] - start_cycle);
    $display("FIGURE gate_cycles %0d", worst);
    if (worst > 6000) fail($sformatf("a gate took %0d cycles", worst));

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
