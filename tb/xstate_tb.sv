module xstate_tb;

  localparam real CLK_PERIOD_NS = 7.692;
  localparam real HCLK_PERIOD_NS = 20.0;
  localparam real SKEW_NS = 1.0;
  localparam real CORE_RESET_NS = 100.0;
  localparam int FABRIC_RESET_CYCLES = 60;

  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;
  logic [47:0] snap_data;
  logic snap_valid;
  logic snap_sop;
  logic snap_ready;
  logic [47:0] pix_data;
  logic pix_valid;
  logic pix_ready;
  logic ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic irq;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  capon dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .snap_data(snap_data),
    .snap_valid(snap_valid),
    .snap_sop(snap_sop),
    .snap_ready(snap_ready),
    .pix_data(pix_data),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .irq(irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  assign ahb_hready = ahb_hreadyout;

  bit core_checked;
  bit fabric_checked;
  int unknowns;

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #(2.9);
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  // control outputs, once each reset has had an edge to act on
  always @(posedge clk) begin
    if (core_checked) begin
      if ($isunknown(snap_ready)) report("snap_ready");
      if ($isunknown(pix_valid)) report("pix_valid");
    end
  end

  always @(posedge hclk) begin
    if (fabric_checked) begin
      if ($isunknown(ahb_hreadyout)) report("ahb_hreadyout");
      if ($isunknown(ahb_hresp)) report("ahb_hresp");
      if ($isunknown(irq)) report("irq");
    end
  end

  task automatic report(input string name);
    unknowns++;
    if (unknowns <= 10) $error("%s is unknown at %0.1f ns", name, $realtime);
  endtask

  task automatic ahb_access(input logic write, input logic [15:0] addr, input logic [31:0] data);
    @(posedge hclk);
    #(SKEW_NS);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    repeat (200) begin
      @(posedge hclk);
      if (ahb_hreadyout === 1'b1) break;
    end
    #(SKEW_NS);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    repeat (200) begin
      @(posedge hclk);
      if (ahb_hreadyout !== 1'b0) break;
    end
  endtask

  initial begin
    unknowns = 0;
    core_checked = 1'b0;
    fabric_checked = 1'b0;
    snap_data = 48'h0;
    snap_valid = 1'b0;
    snap_sop = 1'b0;
    pix_ready = 1'b1;
    ahb_hsel = 1'b0;
    ahb_haddr = 16'h0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = 32'h0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h0;

    // both resets from an unknown start; +no_reset leaves them off to show the check failing
    if ($test$plusargs("no_reset")) begin
      rst_n = 1'b1;
      hresetn = 1'b1;
    end else begin
      rst_n = 1'b0;
      hresetn = 1'b0;
    end
    fork
      begin
        repeat (2) @(posedge clk);
        #(SKEW_NS);
        core_checked = 1'b1;
      end
      begin
        #(CORE_RESET_NS);
        rst_n = 1'b1;
      end
      begin
        @(posedge hclk);
        #(SKEW_NS);
        fabric_checked = 1'b1;
        repeat (FABRIC_RESET_CYCLES - 1) @(posedge hclk);
        #(SKEW_NS);
        hresetn = 1'b1;
      end
    join

    // idle, then a few accesses and the start of a frame
    repeat (40) @(posedge hclk);
    ahb_access(1'b0, 16'h0000, 32'h0);
    ahb_access(1'b1, 16'h000C, 32'h0000_0003);
    ahb_access(1'b1, 16'h0010, 32'h0000_0001);
    ahb_access(1'b0, 16'h0100, 32'h0);
    ahb_access(1'b1, 16'h0004, 32'h0000_0005);
    @(posedge clk);
    #(SKEW_NS);
    snap_valid = 1'b1;
    snap_sop = 1'b1;
    repeat (200) @(posedge clk);
    ahb_access(1'b0, 16'h0008, 32'h0);

    if (unknowns == 0) begin
      $display("XSTATE PASS: control outputs known from reset for %0.1f ns", $realtime);
    end else begin
      $error("XSTATE FAIL: %0d unknown samples", unknowns);
    end
    $finish;
  end

endmodule
