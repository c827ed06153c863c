`timescale 1ns / 1ps

module scan_tb;

  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam int CHAINS = 8;
  localparam int EXTRA_BITS = 96;
  localparam int MAX_LENGTH = 4096;

  logic clk;
  logic rst_n;
  logic hresetn;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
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

  // the tester drives both clock ports from one shift clock
  capon dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(clk),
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

  int length [CHAINS];
  bit inverted [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH + EXTRA_BITS + 1];
  int checked [CHAINS];
  int wrong [CHAINS];

  initial clk = 1'b0;
  always #(SHIFT_PERIOD_NS / 2.0) clk = ~clk;

  task automatic read_chains();
    string path;
    int file;
    int chain;
    int bits;
    int flip;
    string latches;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    for (int k = 0; k < CHAINS; k++) begin
      if ($fscanf(file, "%d %d %d %s", chain, bits, flip, latches) != 4 || chain != k)
        $fatal(1, "%s: no line for chain %0d", path, k);
      if (bits < 1 || bits > MAX_LENGTH) $fatal(1, "chain %0d: length %0d out of range", k, bits);
      length[k] = bits;
      inverted[k] = flip[0];
    end
    $fclose(file);
  endtask

  // a different xorshift sequence for each chain
  task automatic make_patterns();
    bit [31:0] state;
    for (int k = 0; k < CHAINS; k++) begin
      state = 32'h9e37_79b9 * (k + 1);
      for (int n = 1; n <= MAX_LENGTH + EXTRA_BITS; n++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[k][n] = state[0];
      end
    end
  endtask

  int longest;
  int failed_chains;

  initial begin
    read_chains();
    make_patterns();
    longest = 0;
    for (int k = 0; k < CHAINS; k++) longest = (length[k] > longest) ? length[k] : longest;

    rst_n = 1'b1;
    hresetn = 1'b1;
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
    snap_data = '0;
    snap_valid = 1'b0;
    snap_sop = 1'b0;
    pix_ready = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    ahb_hready = 1'b1;

    // bit n enters before rising edge n and must leave after exactly length edges
    for (int n = 1; n <= longest + EXTRA_BITS; n++) begin
      @(negedge clk);
      if (n > 1) begin
        for (int k = 0; k < CHAINS; k++) begin
          if (n - 1 >= length[k] && n - 1 < length[k] + EXTRA_BITS) begin
            checked[k]++;
            if (scan_out[k] !== (pattern[k][n - length[k]] ^ inverted[k])) begin
              if (wrong[k] < 3)
                $display("chain %0d: after %0d shifts scan_out is %b, expected bit %0d (%b)",
                         k, n - 1, scan_out[k], n - length[k], pattern[k][n - length[k]] ^ inverted[k]);
              wrong[k]++;
            end
          end
        end
      end
      for (int k = 0; k < CHAINS; k++) scan_in[k] = pattern[k][n];
    end

    failed_chains = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", k, length[k], checked[k], wrong[k]);
      if (wrong[k] != 0 || checked[k] != EXTRA_BITS) failed_chains++;
    end
    if (failed_chains != 0) begin
      $error("SCAN FAIL: %0d chains do not shift", failed_chains);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
