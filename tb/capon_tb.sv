module capon_tb;

  localparam real HCLK_PERIOD_NS = 20.0;

  // inputs change this long after the edge that launches them, outputs are read at the edge
  localparam real SKEW_NS = 1.0;
  localparam int GATES = 16;
  localparam int PIXELS = 256;
  localparam int FRAME_PIXELS = GATES * PIXELS;
  localparam int STEER_WORDS = PIXELS * 16;
  localparam int LANES = 6;

  // minimum reset lengths, and the time after rst_n rises from which every access is performed
  localparam real CORE_RESET_NS = 100.0;
  localparam int FABRIC_RESET_CYCLES = 60;
  localparam real CORE_ALIVE_NS = 80.0;

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_WIN_START = 16'h000C;
  localparam logic [15:0] REG_PULSES = 16'h0010;
  localparam logic [15:0] REG_LOAD = 16'h0014;
  localparam logic [15:0] REG_GATE_FLAGS = 16'h0018;
  localparam logic [15:0] REG_FRAMES = 16'h001C;
  localparam logic [15:0] STEER_BASE = 16'h8000;
  localparam logic [31:0] ID_VALUE = {24'hCA9011, 8'(LANES)};

  localparam logic [31:0] CTRL_START = 32'h1;
  localparam logic [31:0] CTRL_CONT = 32'h2;
  localparam logic [31:0] CTRL_IRQ_EN = 32'h4;
  localparam logic [31:0] CTRL_ERR_IRQ_EN = 32'h8;
  localparam logic [31:0] ST_BUSY = 32'h01;
  localparam logic [31:0] ST_PROCESS = 32'h02;
  localparam logic [31:0] ST_DONE = 32'h04;
  localparam logic [31:0] ST_STREAM_ERR = 32'h08;
  localparam logic [31:0] ST_STICKY = 32'h7C;

  // cfg.hex layout
  localparam int CFG_BEATS = 0;
  localparam int CFG_FRAMES = 1;
  localparam int CFG_SEGMENTS = 8;
  localparam int CFG_FRAME_BASE = 16;
  localparam int CFG_FRAME_WORDS = 16;

  localparam int MAX_BEATS = 40000;
  localparam int MAX_PIXELS = 4 * FRAME_PIXELS;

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

  // one slave on the bus
  assign ahb_hready = ahb_hreadyout;

  string test_name;
  string case_dir;
  int errors;
  longint cycle;
  longint hcycle;
  real clk_period_ns;
  real hclk_phase_ns;
  real watchdog_us;

  logic [31:0] cfg [0:255];
  logic [63:0] stream [0:MAX_BEATS-1];
  logic [31:0] steer [0:STEER_WORDS-1];
  logic [47:0] expected [0:MAX_PIXELS-1];

  // verdict

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.1f ns [%s]: %s", $realtime, test_name, message);
    if (errors >= 12) begin
      $display("BENCH FAIL: %0d errors, stopped", errors);
      $finish;
    end
  endtask

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // clocks

  initial begin
    clk_period_ns = 7.692;
    if ($value$plusargs("period_ns=%f", clk_period_ns)) begin
      $display("clk period %.3f ns", clk_period_ns);
    end
    clk = 1'b0;
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    hclk_phase_ns = 2.9;
    if ($value$plusargs("hclk_phase_ns=%f", hclk_phase_ns)) begin
      $display("hclk phase %.3f ns", hclk_phase_ns);
    end
    hclk = 1'b0;
    #(hclk_phase_ns);
    forever begin
      #(HCLK_PERIOD_NS / 2.0);
      hclk = ~hclk;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge hclk) hcycle <= hcycle + 1;

  initial begin
    watchdog_us = 6000.0;
    if ($value$plusargs("watchdog_us=%f", watchdog_us)) begin
      $display("watchdog %.0f us", watchdog_us);
    end
    #(watchdog_us * 1000.0);
    $display("BENCH FAIL: watchdog after %.0f us in test %s", watchdog_us, test_name);
    $finish;
  end

  // resets

  realtime core_reset_time;
  realtime core_release_time;
  realtime fabric_reset_time;
  realtime fabric_release_time;
  bit fabric_first;

  // rst_n is asynchronous both ways; a release is kept clear of hclk edges so that
  // the first edge after it is not a tie
  task automatic core_reset(input real length_ns);
    real position;
    rst_n = 1'b0;
    core_reset_time = $realtime;
    #(length_ns);
    position = $realtime - hclk_phase_ns;
    position = position - HCLK_PERIOD_NS * $floor(position / HCLK_PERIOD_NS);
    if (position < 0.5 || position > HCLK_PERIOD_NS - 0.5) #(1.0);
    rst_n = 1'b1;
    core_release_time = $realtime;
  endtask

  // released just after an hclk edge, as AHB-Lite requires
  task automatic fabric_reset(input int cycles);
    hresetn = 1'b0;
    fabric_reset_time = $realtime;
    repeat (cycles) @(posedge hclk);
    #(SKEW_NS);
    hresetn = 1'b1;
    fabric_release_time = $realtime;
    fabric_first = 1'b1;
    ahb_drive_time = $realtime;
  endtask

  // a core reset makes every port refuse transfers, from the first edge after it is asserted
  bit ports_checked;
  always @(posedge clk) begin
    if (ports_checked && !rst_n && $realtime > core_reset_time) begin
      if (snap_ready) fail("snap_ready high while rst_n is asserted");
      if (pix_valid) fail("pix_valid high while rst_n is asserted");
    end
  end

  // the bus outputs during a fabric reset, and irq for 3 cycles after it
  int fabric_edges;
  always @(posedge hclk) begin
    if (ports_checked && !hresetn && $realtime > fabric_reset_time) begin
      if (!ahb_hreadyout || ahb_hresp || ahb_hrdata !== 32'h0 || irq) begin
        fail($sformatf("during hresetn: hreadyout %b hresp %b hrdata %08h irq %b", ahb_hreadyout, ahb_hresp, ahb_hrdata, irq));
      end
      fabric_edges = 0;
    end else if (ports_checked && hresetn && $realtime > fabric_release_time) begin
      if (fabric_edges < 3 && irq) fail($sformatf("irq high %0d hclk edges after hresetn rose", fabric_edges + 1));
      fabric_edges++;
    end
  end

  // AHB-Lite master

  logic ahb_error_first;
  bit ahb_trace;
  initial ahb_trace = $test$plusargs("trace");

  // ERROR takes two cycles, the first with hreadyout low
  always @(posedge hclk) begin
    if (!hresetn) begin
      ahb_error_first <= 1'b0;
    end else begin
      if (ahb_error_first && !(ahb_hresp && ahb_hreadyout)) begin
        fail("ERROR response not completed in its second cycle");
      end
      if (!ahb_error_first && ahb_hresp && ahb_hreadyout) begin
        fail("ERROR response without its first cycle");
      end
      ahb_error_first <= ahb_hresp && !ahb_hreadyout;
    end
  end

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
  endtask

  // a transfer starts at a drive point, just after an hclk edge
  realtime ahb_drive_time;
  realtime ahb_address_time;
  realtime ahb_done_time;
  int ahb_waits;

  task automatic ahb_align();
    if ($realtime != ahb_drive_time) begin
      @(posedge hclk);
      #(SKEW_NS);
      ahb_drive_time = $realtime;
    end
  endtask

  task automatic hclk_cycles(input int count);
    repeat (count) @(posedge hclk);
    #(SKEW_NS);
    ahb_drive_time = $realtime;
  endtask

  // the response and wait states that the interface gives a transfer away from any reset
  task automatic expected_response(input logic write, input logic [15:0] addr, input logic [2:0] size,
                                   input logic [31:0] wdata, output logic error, output int low, output int high);
    if (size != 3'd2 || addr[1:0] != 2'b00 || !(addr < 16'h0100 || (addr >= STEER_BASE && addr < 16'hC000))) begin
      error = 1'b1;
      low = 1;
      high = 1;
    end else if (addr >= STEER_BASE) begin
      error = 1'b0;
      low = 0;
      high = 64;
    end else if (addr > REG_FRAMES || (write && addr == REG_PULSES && wdata[7:0] == 8'h0)
                 || (write && addr == REG_LOAD && wdata[15:0] == 16'h0)) begin
      error = 1'b1;
      low = 5;
      high = 7;
    end else begin
      error = 1'b0;
      low = 4;
      high = 6;
    end
  endtask

  // one transfer from the next drive point; aborted if hresetn falls
  task automatic ahb_transfer(input logic write, input logic [15:0] addr, input logic [2:0] size,
                              input logic [31:0] wdata, output logic [31:0] rdata,
                              output logic error, output bit aborted);
    int waits;
    bit first;
    bit quiet;
    realtime started;
    logic want_error;
    int low;
    int high;
    aborted = 1'b0;
    error = 1'b0;
    rdata = 32'h0;
    ahb_align();
    first = fabric_first;
    fabric_first = 1'b0;
    started = $realtime;
    quiet = rst_n && hresetn && started >= core_release_time + CORE_ALIVE_NS;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = size;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (hresetn && !ahb_hreadyout && waits < 1000);
    ahb_address_time = $realtime;
    #(SKEW_NS);
    ahb_drive_time = $realtime;
    ahb_idle();
    if (!hresetn) begin
      aborted = 1'b1;
      return;
    end
    ahb_hwdata = write ? wdata : 32'($urandom);
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (hresetn && !ahb_hreadyout && waits < 2000);
    error = ahb_hresp;
    rdata = ahb_hrdata;
    ahb_done_time = $realtime;
    ahb_waits = waits - 1;
    #(SKEW_NS);
    ahb_drive_time = $realtime;
    if (!hresetn) begin
      aborted = 1'b1;
      return;
    end
    if (waits >= 2000) begin
      fail($sformatf("AHB transfer to %04h never completed", addr));
    end
    if (ahb_trace) $display("%0.1f ns: %s %04h size %0d %08h %s, %0d wait states", $realtime, write ? "write" : "read ",
                            addr, size, write ? wdata : rdata, error ? "ERROR" : "OKAY", ahb_waits);

    // away from resets every response and its wait states are fixed
    quiet = quiet && rst_n && core_reset_time < started;
    if (quiet) begin
      expected_response(write, addr, size, wdata, want_error, low, high);
      if (first && ahb_address_time - fabric_release_time < HCLK_PERIOD_NS) begin
        low++;
        high++;
      end else if (first) begin
        high++;
      end
      if (error !== want_error) begin
        fail($sformatf("%s of %04h size %0d got %s", write ? "write" : "read", addr, size, error ? "ERROR" : "OKAY"));
      end else if (ahb_waits < low || ahb_waits > high) begin
        fail($sformatf("%s of %04h took %0d wait states, not %0d to %0d", write ? "write" : "read", addr, ahb_waits, low, high));
      end
    end
  endtask

  task automatic ahb_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    bit aborted;
    ahb_transfer(1'b1, addr, 3'd2, data, rdata, error, aborted);
    if (error || aborted) fail($sformatf("write %08h to %04h got %s", data, addr, aborted ? "no response" : "ERROR"));
  endtask

  task automatic ahb_write_error(input logic [15:0] addr, input logic [31:0] data, input logic [2:0] size);
    logic [31:0] rdata;
    logic error;
    bit aborted;
    ahb_transfer(1'b1, addr, size, data, rdata, error, aborted);
    if (!error || aborted) fail($sformatf("write to %04h size %0d got OKAY, expected ERROR", addr, size));
  endtask

  task automatic ahb_read_error(input logic [15:0] addr, input logic [2:0] size);
    logic [31:0] rdata;
    logic error;
    bit aborted;
    ahb_transfer(1'b0, addr, size, 32'h0, rdata, error, aborted);
    if (!error || aborted) fail($sformatf("read of %04h size %0d got OKAY, expected ERROR", addr, size));
  endtask

  task automatic ahb_read(input logic [15:0] addr, output logic [31:0] data);
    logic error;
    bit aborted;
    ahb_transfer(1'b0, addr, 3'd2, 32'h0, data, error, aborted);
    if (error || aborted) fail($sformatf("read of %04h got %s", addr, aborted ? "no response" : "ERROR"));
  endtask

  task automatic ahb_check(input logic [15:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    ahb_read(addr, data);
    if (data !== value) begin
      fail($sformatf("%s: read %08h from %04h, expected %08h", what, data, addr, value));
    end
  endtask

  // a read whose address phase lies in the second cycle of an ERROR response
  task automatic ahb_error_then_read(input logic [15:0] bad, input logic [15:0] addr, input logic [31:0] value);
    int waits;
    ahb_align();
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = bad;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    @(posedge hclk);
    #(SKEW_NS);
    ahb_idle();
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (!(ahb_hresp && !ahb_hreadyout) && waits < 100);
    if (waits >= 100) fail($sformatf("no ERROR for %04h", bad));
    #(SKEW_NS);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    @(posedge hclk);
    if (!ahb_hreadyout || !ahb_hresp) fail("ERROR response without its second cycle");
    #(SKEW_NS);
    ahb_idle();
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (!ahb_hreadyout && waits < 100);
    if (ahb_hresp || ahb_hrdata !== value) begin
      fail($sformatf("read of %04h taken in an ERROR's second cycle gave %08h %s", addr, ahb_hrdata, ahb_hresp ? "ERROR" : "OKAY"));
    end
    #(SKEW_NS);
    ahb_drive_time = $realtime;
  endtask

  // back-to-back writes, each address phase in the data phase of the one before
  task automatic ahb_write_block(input int first, input int count);
    int waits;
    logic failed;
    ahb_align();
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    ahb_haddr = STEER_BASE + 16'(4 * first);
    for (int k = 0; k <= count; k++) begin
      waits = 0;
      do begin
        @(posedge hclk);
        waits++;
      end while (!ahb_hreadyout && waits < 2000);
      failed = !ahb_hreadyout || ahb_hresp;
      if (k > 0 && waits - 1 > 64) fail($sformatf("steering write %0d took %0d wait states", first + k - 1, waits - 1));
      #(SKEW_NS);
      ahb_drive_time = $realtime;
      if (failed) begin
        fail($sformatf("steering write %0d got %s", first + k - 1, ahb_hreadyout ? "ERROR" : "no response"));
        ahb_idle();
        return;
      end
      if (k < count) begin
        ahb_hwdata = steer[first + k];
      end
      if (k + 1 < count) begin
        ahb_haddr = STEER_BASE + 16'(4 * (first + k + 1));
      end else begin
        ahb_idle();
      end
    end
  endtask

  // every access with its address phase 80 ns or more after rst_n rises is performed
  task automatic core_ready();
    if ($realtime < core_release_time + CORE_ALIVE_NS) #(core_release_time + CORE_ALIVE_NS - $realtime);
    ahb_check(REG_ID, ID_VALUE, "ID 80 ns after rst_n rose");
  endtask

  // the first access after rst_n rises gets ERROR
  task automatic core_reset_probe(input real length_ns);
    logic [31:0] data;
    logic error;
    bit aborted;
    core_reset(length_ns);
    ahb_drive_time = $realtime;
    ahb_transfer(1'b0, REG_ID, 3'd2, 32'h0, data, error, aborted);
    if (!error) fail("an access at the first hclk edge after rst_n rose got OKAY");
  endtask

  // snapshot source

  int src_ptr;
  int src_stop;
  int src_count;
  int src_idle;
  int src_idle_for;
  int src_jump;
  longint beats_accepted;
  longint last_beat_cycle;
  realtime sop_time;

  initial begin
    snap_valid = 1'b0;
    snap_sop = 1'b0;
    snap_data = 48'h0;
    src_ptr = 0;
    src_stop = 0;
    src_count = 0;
    src_idle_for = -1;
    src_jump = -1;
    beats_accepted = 0;
    forever begin
      @(posedge clk);
      if (snap_valid && snap_ready) begin
        beats_accepted++;
        last_beat_cycle = cycle;
        if (snap_sop) sop_time = $realtime;
        src_ptr++;
      end
      #(SKEW_NS);
      if (src_jump >= 0) begin
        src_ptr = src_jump;
        src_jump = -1;
        src_idle_for = -1;
        snap_valid = 1'b0;
      end else if (!(snap_valid && !snap_ready)) begin
        if (src_ptr >= src_stop || src_ptr >= src_count) begin
          snap_valid = 1'b0;
          snap_sop = 1'($urandom);
          snap_data = {16'($urandom), 32'($urandom)};
        end else begin
          if (src_idle_for != src_ptr) begin
            src_idle_for = src_ptr;
            src_idle = int'(stream[src_ptr][52:49]);
          end
          if (src_idle > 0) begin
            src_idle--;
            snap_valid = 1'b0;
            snap_sop = 1'($urandom);
            snap_data = {16'($urandom), 32'($urandom)};
          end else begin
            snap_valid = 1'b1;
            snap_sop = stream[src_ptr][48];
            snap_data = stream[src_ptr][47:0];
          end
        end
      end
    end
  end

  // pixel sink

  int exp_frame;
  int exp_base;
  int exp_count;
  longint pixels_taken;
  longint last_pixel_cycle;
  longint gate_end_cycle [0:GATES-1];
  longint gate_cycles_max;
  int ready_mode;
  int ready_low;
  bit measure_gates;
  bit index_only;

  function automatic logic next_ready();
    case (ready_mode)
      0: return 1'b1;
      1: return 1'($urandom);
      2: return ($urandom % 8) == 0;
      default: return 1'b0;
    endcase
  endfunction

  initial begin
    pix_ready = 1'b0;
    exp_frame = -1;
    exp_count = 0;
    pixels_taken = 0;
    gate_cycles_max = 0;
    ready_mode = 0;
    ready_low = 0;
    forever begin
      @(posedge clk);
      if (pix_valid && pix_ready) take_pixel(pix_data);
      #(SKEW_NS);
      if (ready_low > 0) begin
        ready_low--;
        pix_ready = 1'b0;
      end else begin
        pix_ready = next_ready();
      end
    end
  end

  task automatic take_pixel(input logic [47:0] word);
    int gate;
    int pixel;
    logic [47:0] want;
    pixels_taken++;
    last_pixel_cycle = cycle;
    if (exp_frame < 0 || exp_count >= FRAME_PIXELS) begin
      fail($sformatf("pixel %012h arrived when none was expected", word));
      return;
    end
    gate = exp_count / PIXELS;
    pixel = exp_count % PIXELS;
    want = expected[exp_base + exp_count];
    if (int'(word[47:44]) != gate || int'(word[43:36]) != pixel) begin
      fail($sformatf("frame %0d pixel %0d: got gate %0d pixel %0d, expected gate %0d pixel %0d (word %012h)",
                     exp_frame, exp_count, word[47:44], word[43:36], gate, pixel, word));
    end else if (!index_only && word !== want) begin
      fail($sformatf("frame %0d gate %0d pixel %0d: got %012h, expected %012h (flags %b/%b, exponent %0d/%0d, mantissa %07h/%07h)",
                     exp_frame, gate, pixel, word, want, word[35:34], want[35:34],
                     int'(word[33:27]) - 64, int'(want[33:27]) - 64, word[26:0], want[26:0]));
    end
    if (pixel == PIXELS - 1) begin
      gate_end_cycle[gate] = cycle;
      if (gate > 0 && cycle - gate_end_cycle[gate - 1] > gate_cycles_max) begin
        gate_cycles_max = cycle - gate_end_cycle[gate - 1];
      end
    end
    exp_count++;
  endtask

  task automatic expect_frame(input int frame);
    exp_frame = frame;
    exp_base = int'(cfg[CFG_FRAME_BASE + CFG_FRAME_WORDS * frame + 7]);
    exp_count = 0;
  endtask

  task automatic wait_pixels(input int count, input longint limit);
    longint start;
    start = cycle;
    while (exp_count < count && cycle - start < limit) @(posedge clk);
    if (exp_count < count) begin
      fail($sformatf("frame %0d: %0d of %0d pixels after %0d cycles", exp_frame, exp_count, count, limit));
    end
  endtask

  task automatic wait_beats(input longint count, input longint limit);
    longint start;
    start = cycle;
    while (beats_accepted < count && cycle - start < limit) @(posedge clk);
    if (beats_accepted < count) fail($sformatf("%0d of %0d beats accepted", beats_accepted, count));
  endtask

  // case files

  task automatic load_case();
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases/bench";
    case_dir = {case_dir, "/", test_name};
    $readmemh({case_dir, "/cfg.hex"}, cfg);
    $readmemh({case_dir, "/stream.hex"}, stream);
    $readmemh({case_dir, "/steer.hex"}, steer);
    $readmemh({case_dir, "/pixels.hex"}, expected);
    src_count = int'(cfg[CFG_BEATS]);
    $display("case %s: %0d beats, %0d frames", test_name, src_count, cfg[CFG_FRAMES]);
  endtask

  function automatic logic [31:0] frame_cfg(input int frame, input int field);
    return cfg[CFG_FRAME_BASE + CFG_FRAME_WORDS * frame + field];
  endfunction

  function automatic int segment(input int index);
    return int'(cfg[CFG_SEGMENTS + index]);
  endfunction

  // sequences

  // both resets at their minimum length from power-on, whatever state the design starts in
  task automatic bring_up();
    rst_n = 1'b1;
    hresetn = 1'b1;
    ahb_idle();
    ahb_haddr = 16'h0;
    ahb_hwdata = 32'h0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h0;
    #1;
    fork
      core_reset(CORE_RESET_NS);
      fabric_reset(FABRIC_RESET_CYCLES);
      begin
        // from a random start a reset net can begin low, so a flop only sees it at its first edge
        repeat (2) @(posedge clk);
        #(SKEW_NS);
        ports_checked = 1'b1;
      end
    join
  endtask

  task automatic check_idle_registers();
    ahb_check(REG_ID, ID_VALUE, "ID");
    ahb_check(REG_CTRL, 32'h0, "CTRL after reset");
    ahb_check(REG_STATUS, 32'h0, "STATUS after reset");
    ahb_check(REG_WIN_START, 32'h0, "WIN_START after reset");
    ahb_check(REG_PULSES, 32'h1, "PULSES after reset");
    ahb_check(REG_LOAD, 32'h100, "LOAD after reset");
    ahb_check(REG_GATE_FLAGS, 32'h0, "GATE_FLAGS after reset");
    ahb_check(REG_FRAMES, 32'h0, "FRAMES after reset");
    if (irq) fail("irq high after reset");
  endtask

  task automatic load_steering();
    ahb_write_block(0, STEER_WORDS);
    for (int p = 0; p < PIXELS; p += 37) begin
      for (int i = 0; i < 16; i += 5) begin
        ahb_check(STEER_BASE + 16'(64 * p + 4 * i), steer[16 * p + i], "steering readback");
      end
    end
  endtask

  // the first and last pixel of each memory; the next frame's pixels check every vector
  task automatic check_steering_sample(input string what);
    int pixel;
    for (int s = 0; s < 4; s++) begin
      for (int e = 0; e < 2; e++) begin
        pixel = 64 * s + 63 * e;
        for (int i = 0; i < 16; i += 3) begin
          ahb_check(STEER_BASE + 16'(64 * pixel + 4 * i), steer[16 * pixel + i], what);
        end
      end
    end
  endtask

  task automatic configure(input int frame);
    ahb_write(REG_WIN_START, frame_cfg(frame, 0));
    ahb_write(REG_PULSES, frame_cfg(frame, 1));
    ahb_write(REG_LOAD, frame_cfg(frame, 2));
    ahb_check(REG_WIN_START, frame_cfg(frame, 0), "WIN_START");
    ahb_check(REG_PULSES, frame_cfg(frame, 1), "PULSES");
    ahb_check(REG_LOAD, frame_cfg(frame, 2), "LOAD");
  endtask

  task automatic start(input logic [31:0] mode);
    ahb_write(REG_CTRL, CTRL_START | mode);
    ahb_check(REG_CTRL, mode, "CTRL after START");
  endtask

  task automatic wait_irq(input longint limit);
    longint start_cycle;
    start_cycle = hcycle;
    while (!irq && hcycle - start_cycle < limit) @(posedge hclk);
    if (!irq) fail("irq did not rise at the end of the frame");
  endtask

  // the frame's own status, then clear its sticky bits; irq follows within 4 hclk cycles
  task automatic check_frame_status(input int frame, input int frames_done, input logic [31:0] busy);
    ahb_check(REG_STATUS, frame_cfg(frame, 3) | busy, $sformatf("STATUS after frame %0d", frame));
    ahb_check(REG_GATE_FLAGS, frame_cfg(frame, 4), $sformatf("GATE_FLAGS after frame %0d", frame));
    ahb_check(REG_FRAMES, 32'(frames_done), "FRAMES");
    ahb_write(REG_STATUS, ST_STICKY);
    ahb_check(REG_STATUS, busy, "STATUS after clearing");
    hclk_cycles(3);
    if (irq) fail("irq still high 4 hclk cycles after DONE was cleared");
  endtask

  // polls STATUS while a frame runs; every read shows BUSY, and PROCESS while pixels flow
  task automatic poll_busy(input int reads, input int gap);
    logic [31:0] data;
    for (int k = 0; k < reads; k++) begin
      hclk_cycles(gap);
      if (exp_count > 16 && exp_count < FRAME_PIXELS - 64) begin
        ahb_read(REG_STATUS, data);
        if (data[1:0] !== 2'b11) fail($sformatf("STATUS %08h while imaging", data));
      end else begin
        ahb_read(REG_STATUS, data);
        if (data[0] !== 1'b1) fail($sformatf("STATUS %08h while a frame runs", data));
      end
      if (data[31:7] !== 25'h0) fail($sformatf("STATUS %08h has reserved bits set", data));
    end
  endtask

  // one frame from START to its cleared status
  task automatic run_frame(input int frame, input int frames_done, input logic [31:0] mode);
    configure(frame);
    src_stop = src_count;
    expect_frame(frame);
    start(mode | CTRL_IRQ_EN);
    poll_busy(4, 500);
    wait_pixels(FRAME_PIXELS, 400000);
    wait_irq(2000);
    check_frame_status(frame, frames_done, 32'h0);
  endtask

  // tests

  task automatic test_workload();
    load_case();
    bring_up();
    check_idle_registers();
    load_steering();
    src_jump = segment(0);
    configure(0);
    src_stop = src_count;
    expect_frame(0);
    start(CTRL_IRQ_EN);
    poll_busy(4, 500);
    wait_pixels(FRAME_PIXELS, 400000);
    wait_irq(2000);

    // irq follows IRQ_EN within 4 hclk cycles
    ahb_write(REG_CTRL, 32'h0);
    hclk_cycles(4);
    if (irq) fail("irq high 4 hclk cycles after IRQ_EN was cleared");
    ahb_write(REG_CTRL, CTRL_IRQ_EN);
    hclk_cycles(4);
    if (!irq) fail("irq low 4 hclk cycles after IRQ_EN was set with DONE");
    check_frame_status(0, 1, 32'h0);

    $display("FIGURE gate_cycles %0d", gate_cycles_max);
    if (gate_cycles_max > 6000) fail($sformatf("gate_cycles %0d over the specification's 6000", gate_cycles_max));
  endtask

  task automatic test_full_scale();
    load_case();
    bring_up();
    check_idle_registers();
    load_steering();
    src_jump = segment(0);
    run_frame(0, 1, 32'h0);
  endtask

  // long back-pressure on the pixel port, with fabric resets during accumulation and imaging
  task automatic test_stall();
    logic [31:0] data;
    logic error;
    bit aborted;
    load_case();
    bring_up();
    check_idle_registers();
    load_steering();
    src_jump = segment(0);
    configure(0);
    src_stop = src_count;
    expect_frame(0);
    start(CTRL_IRQ_EN);

    // fabric reset in the middle of a read, then a write at the first hclk edge after it
    wait_beats(200, 20000);
    fork
      ahb_transfer(1'b0, REG_PULSES, 3'd2, 32'h0, data, error, aborted);
      begin
        hclk_cycles(2);
        fabric_reset(FABRIC_RESET_CYCLES);
      end
    join
    if (!aborted && (error || data !== frame_cfg(0, 1))) fail($sformatf("read across hresetn gave %08h", data));
    ahb_write(REG_WIN_START, 32'h0000_00A5);
    ahb_check(REG_WIN_START, 32'h0000_00A5, "write at the first edge after hresetn");
    ahb_check(REG_PULSES, frame_cfg(0, 1), "PULSES after hresetn");

    // START while the frame runs is ignored
    ahb_write(REG_CTRL, CTRL_START | CTRL_IRQ_EN);
    ahb_check(REG_CTRL, CTRL_IRQ_EN, "CTRL after START during a frame");

    // hold the port from the first pixel on, so the FIFO fills and generations are skipped
    ready_mode = 3;
    while (pix_valid !== 1'b1) @(posedge clk);
    repeat (8000) @(posedge clk);
    ready_mode = 2;
    wait_pixels(700, 200000);
    ready_mode = 1;
    wait_pixels(1500, 200000);

    // a fabric reset in a steering write while the port is held
    ready_low = 6000;
    ready_mode = 0;
    fork
      ahb_transfer(1'b1, STEER_BASE + 16'h0100, 3'd2, steer[64], data, error, aborted);
      begin
        hclk_cycles(3);
        fabric_reset(FABRIC_RESET_CYCLES);
      end
    join
    ahb_write(REG_LOAD, 32'h0000_0123);
    ahb_check(REG_LOAD, 32'h0000_0123, "write at the first edge after hresetn");
    ahb_check(STEER_BASE + 16'h0100, steer[64], "steering word after hresetn");
    wait_pixels(2600, 200000);
    poll_busy(3, 200);
    ready_mode = 2;
    wait_pixels(3000, 200000);
    ready_mode = 0;
    wait_pixels(FRAME_PIXELS, 400000);
    wait_irq(2000);
    check_frame_status(0, 1, 32'h0);

    // only one frame ran
    ahb_check(REG_WIN_START, 32'h0000_00A5, "WIN_START at the end");
    hclk_cycles(500);
    ahb_check(REG_STATUS, 32'h0, "STATUS after the frame");
    ahb_check(REG_FRAMES, 32'h1, "FRAMES after the frame");
  endtask

  // continuous frames; each new source segment waits until the frame before it is checked
  task automatic test_chain();
    int frames;
    load_case();
    bring_up();
    check_idle_registers();
    load_steering();
    frames = int'(cfg[CFG_FRAMES]);
    src_jump = segment(0);
    src_stop = segment(1);
    configure(0);
    expect_frame(0);
    start(CTRL_CONT | CTRL_IRQ_EN);
    for (int f = 0; f < frames; f++) begin
      // registers written during a frame read back at once and apply from the next one
      if (f + 1 < frames) begin
        wait_beats(beats_accepted + 20, 400000);
        ahb_write(REG_LOAD, frame_cfg(f + 1, 2));
        ahb_write(REG_PULSES, frame_cfg(f + 1, 1));
        ahb_write(REG_WIN_START, frame_cfg(f + 1, 0));
        ahb_check(REG_LOAD, frame_cfg(f + 1, 2), "LOAD written during a frame");
        ahb_check(REG_PULSES, frame_cfg(f + 1, 1), "PULSES written during a frame");
        ahb_check(REG_WIN_START, frame_cfg(f + 1, 0), "WIN_START written during a frame");
      end

      // clearing CONT lets the last frame finish and starts no other
      if (f + 1 == frames) ahb_write(REG_CTRL, CTRL_IRQ_EN);
      wait_pixels(FRAME_PIXELS, 400000);
      wait_irq(2000);
      check_frame_status(f, f + 1, f + 1 < frames ? ST_BUSY : 32'h0);
      if (f + 1 < frames) begin
        expect_frame(f + 1);
        src_stop = f + 2 < frames ? segment(f + 2) : src_count;
      end
    end
    hclk_cycles(500);
    ahb_check(REG_STATUS, 32'h0, "STATUS after the last frame");
    ahb_check(REG_FRAMES, 32'(frames), "FRAMES after the last frame");
  endtask

  task automatic test_rst_core();
    logic [31:0] data;
    logic error;
    bit aborted;
    load_case();
    bring_up();
    check_idle_registers();
    load_steering();

    // core reset during accumulation, with a beat offered; accesses taken in reset get ERROR after 2 wait states
    src_jump = segment(0);
    src_stop = segment(1);
    configure(0);
    start(CTRL_IRQ_EN);
    wait_beats(300, 20000);
    fork
      core_reset_probe(400.0);
      begin
        hclk_cycles(5);
        ahb_transfer(1'b0, REG_STATUS, 3'd2, 32'h0, data, error, aborted);
        if (!error || ahb_waits != 2) fail($sformatf("read in core reset: %s after %0d wait states", error ? "ERROR" : "OKAY", ahb_waits));
        ahb_transfer(1'b1, STEER_BASE + 16'h0040, 3'd2, 32'h1234_5678, data, error, aborted);
        if (!error || ahb_waits != 2) fail($sformatf("write in core reset: %s after %0d wait states", error ? "ERROR" : "OKAY", ahb_waits));
      end
    join
    core_ready();
    check_idle_registers();
    ahb_check(STEER_BASE + 16'h0040, steer[16], "steering word written while the core was in reset");
    repeat (50) begin
      @(posedge clk);
      if (snap_ready) fail("snap_ready high after a core reset without START");
    end

    // core reset of minimum length during imaging
    src_jump = segment(1);
    src_stop = src_count;
    configure(0);
    expect_frame(0);
    start(CTRL_IRQ_EN);
    wait_pixels(PIXELS + 50, 400000);
    core_reset(CORE_RESET_NS);
    exp_frame = -1;
    core_ready();
    check_idle_registers();
    check_steering_sample("steering after a core reset");

    // the next frame, with the smallest signal and load; then a core reset clears DONE, and irq falls
    src_jump = segment(2);
    configure(1);
    src_stop = src_count;
    expect_frame(1);
    start(CTRL_IRQ_EN);
    poll_busy(4, 500);
    wait_pixels(FRAME_PIXELS, 400000);
    wait_irq(2000);
    ahb_check(REG_STATUS, frame_cfg(1, 3), "STATUS after the frame");
    ahb_check(REG_GATE_FLAGS, frame_cfg(1, 4), "GATE_FLAGS after the frame");
    ahb_check(REG_FRAMES, 32'h1, "FRAMES after the frame");
    fork
      core_reset(CORE_RESET_NS);
      begin
        hclk_cycles(4);
        if (irq) fail("irq high 4 hclk cycles after rst_n fell with DONE set");
      end
    join
    core_ready();
    check_idle_registers();
  endtask

  task automatic test_ahb_errors();
    logic [15:0] bad [0:14];
    logic [15:0] target [0:4];
    logic [31:0] data;
    logic error;
    bit aborted;
    bring_up();
    check_idle_registers();

    // reserved bits ignore writes and read 0
    ahb_write(REG_WIN_START, 32'hFFFF_FF11);
    ahb_write(REG_PULSES, 32'h1234_5622);
    ahb_write(REG_LOAD, 32'hFFFF_3333);
    ahb_write(REG_CTRL, 32'hFFFF_FFF4);
    ahb_check(REG_WIN_START, 32'h0000_0011, "WIN_START");
    ahb_check(REG_PULSES, 32'h0000_0022, "PULSES");
    ahb_check(REG_LOAD, 32'h0000_3333, "LOAD");
    ahb_check(REG_CTRL, CTRL_IRQ_EN, "CTRL");
    ahb_write(REG_CTRL, 32'h0);
    ahb_write(STEER_BASE, 32'hCAFE_F00D);
    ahb_write(16'hBFFC, 32'h0BAD_BEEF);

    // every address, alignment and size the map refuses
    bad = '{16'h0020, 16'h0024, 16'h00FC, 16'h0100, 16'h1000, 16'h4000, 16'h7FFC, 16'hC000, 16'hE000, 16'hFFFC,
            16'h0002, 16'h000D, 16'h8001, 16'h8002, 16'hBFFF};
    foreach (bad[k]) begin
      ahb_read_error(bad[k], 3'd2);
      ahb_write_error(bad[k], 32'hFFFF_FFFF, 3'd2);
    end
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        ahb_read_error(REG_WIN_START, 3'(size));
        ahb_write_error(REG_WIN_START, 32'h0000_0077, 3'(size));
        ahb_read_error(STEER_BASE, 3'(size));
        ahb_write_error(STEER_BASE, 32'h0000_0000, 3'(size));
      end
    end
    ahb_write_error(REG_PULSES, 32'h0, 3'd2);
    ahb_write_error(REG_PULSES, 32'h0000_0100, 3'd2);
    ahb_write_error(REG_LOAD, 32'h0, 3'd2);
    ahb_write_error(REG_LOAD, 32'h0001_0000, 3'd2);
    ahb_check(REG_WIN_START, 32'h0000_0011, "WIN_START after refused writes");
    ahb_check(REG_PULSES, 32'h0000_0022, "PULSES after refused writes");
    ahb_check(REG_LOAD, 32'h0000_3333, "LOAD after refused writes");
    ahb_check(STEER_BASE, 32'hCAFE_F00D, "steering word after refused writes");
    ahb_check(16'hBFFC, 32'h0BAD_BEEF, "last steering word");

    // read-only registers and bits ignore writes
    ahb_write(REG_ID, 32'h0);
    ahb_write(REG_GATE_FLAGS, 32'hFFFF_FFFF);
    ahb_write(REG_FRAMES, 32'hFFFF_FFFF);
    ahb_write(REG_STATUS, 32'hFFFF_FFFF);
    ahb_check(REG_ID, ID_VALUE, "ID after a write");
    ahb_check(REG_GATE_FLAGS, 32'h0, "GATE_FLAGS after a write");
    ahb_check(REG_FRAMES, 32'h0, "FRAMES after a write");
    ahb_check(REG_STATUS, 32'h0, "STATUS after writing ones");

    // a transfer whose address phase is in the second cycle of an ERROR
    ahb_error_then_read(16'h0100, REG_WIN_START, 32'h0000_0011);
    ahb_error_then_read(16'h0020, REG_PULSES, 32'h0000_0022);

    // everything that needs the core gets ERROR after 2 wait states while it is in reset
    target = '{REG_ID, REG_STATUS, REG_WIN_START, STEER_BASE, STEER_BASE};
    fork
      core_reset(800.0);
      begin
        hclk_cycles(5);
        foreach (target[k]) begin
          ahb_transfer(k == 2 || k == 4 ? 1'b1 : 1'b0, target[k], 3'd2, 32'h0000_0055, data, error, aborted);
          if (!error || ahb_waits != 2) begin
            fail($sformatf("access to %04h in core reset: %s after %0d wait states", target[k], error ? "ERROR" : "OKAY", ahb_waits));
          end
        end
        if (rst_n !== 1'b0) fail("the accesses in core reset outlasted the reset");
      end
    join
    core_ready();
    ahb_check(STEER_BASE, 32'hCAFE_F00D, "steering word after a write refused in reset");
    check_idle_registers();
  endtask

  // resets swept across the cycles of one access between the clocks
  task automatic test_reset_sweep();
    int span;
    longint begun;
    logic [31:0] data;
    logic [31:0] old;
    logic [31:0] value;
    logic error;
    bit aborted;
    realtime address;
    bring_up();
    check_idle_registers();

    // the span of one access and its return to idle, in hclk cycles
    begun = hcycle;
    ahb_write(STEER_BASE, 32'h5555_0000);
    span = int'(hcycle - begun) + 6;
    $display("one access takes %0d hclk cycles", span - 6);
    for (int k = 0; k < 64; k++) begin
      ahb_write(STEER_BASE + 16'(4 * k), 32'hA000_0000 | 32'(k));
    end

    // core reset alone, from each core cycle of a steering write
    for (int k = 0; k < (span * 20) / 8 + 2; k++) begin
      old = 32'hA000_0000 | 32'(k % 64);
      value = 32'hB000_0000 | 32'(k);
      fork
        ahb_transfer(1'b1, STEER_BASE + 16'(4 * (k % 64)), 3'd2, value, data, error, aborted);
        begin
          repeat (k) @(posedge clk);
          #(clk_period_ns / 3.0);
          core_reset(CORE_RESET_NS);
        end
      join
      if (error && ahb_done_time > (ahb_address_time > core_reset_time ? ahb_address_time : core_reset_time) + 5 * HCLK_PERIOD_NS + 0.5) begin
        fail($sformatf("core reset at cycle %0d: ERROR came %.1f ns after rst_n fell", k, ahb_done_time - core_reset_time));
      end
      core_ready();
      ahb_read(STEER_BASE + 16'(4 * (k % 64)), data);
      if (!error && data !== value) fail($sformatf("core reset at cycle %0d: write got OKAY but the word is %08h", k, data));
      if (error && data !== value && data !== old) fail($sformatf("core reset at cycle %0d: write left %08h", k, data));
      ahb_check(STEER_BASE + 16'(4 * ((k + 1) % 64)), 32'hA000_0000 | 32'((k + 1) % 64),
                $sformatf("neighbour after core reset at cycle %0d", k));
      ahb_write(STEER_BASE + 16'(4 * (k % 64)), old);
      check_idle_registers();
    end

    // writes taken while the core is in reset are never performed after it
    for (int k = 0; k < 16; k++) begin
      old = 32'hA000_0000 | 32'(k);
      value = 32'hE000_0000 | 32'(k);
      fork
        core_reset(300.0);
        begin
          #(60.0 + 20.0 * k);
          ahb_transfer(1'b1, STEER_BASE + 16'(4 * k), 3'd2, value, data, error, aborted);
        end
      join
      address = ahb_address_time;
      core_ready();
      ahb_read(STEER_BASE + 16'(4 * k), data);
      if (address < core_release_time && !error) fail($sformatf("write taken in core reset (step %0d) got OKAY", k));
      if (address < core_release_time && data !== old) fail($sformatf("write taken in core reset (step %0d) was performed", k));
      if (address >= core_release_time + CORE_ALIVE_NS && error) fail($sformatf("write 80 ns after rst_n rose (step %0d) got ERROR", k));
      if (!error && data !== value) fail($sformatf("write after rst_n rose (step %0d) got OKAY but left %08h", k, data));
      if (error && data !== value && data !== old) fail($sformatf("write near rst_n rising (step %0d) left %08h", k, data));
      ahb_write(STEER_BASE + 16'(4 * k), old);
    end

    // reads less than 35 ns after rst_n rises get ERROR
    // rst_n rises 21 to 34.5 ns before the address phase, and the phase of clk drifts from one read to the next
    for (int k = 0; k < 28; k++) begin
      real lead;
      lead = 21.0 + 0.5 * k;
      rst_n = 1'b0;
      core_reset_time = $realtime;
      #(CORE_RESET_NS);
      @(posedge hclk);
      fork
        ahb_transfer(1'b0, REG_ID, 3'd2, 32'h0, data, error, aborted);
        begin
          #(2.0 * HCLK_PERIOD_NS - lead);
          rst_n = 1'b1;
          core_release_time = $realtime;
        end
      join
      if (ahb_address_time - core_release_time < lead - 0.01 || ahb_address_time - core_release_time > lead + 0.01) begin
        fail($sformatf("read meant for %.1f ns after rst_n rose came at %.1f ns", lead, ahb_address_time - core_release_time));
      end
      if (ahb_address_time - core_release_time < 35.0 && !error) begin
        fail($sformatf("read %.1f ns after rst_n rose got OKAY", ahb_address_time - core_release_time));
      end
      core_ready();
    end
    check_idle_registers();

    // fabric reset alone, from each hclk cycle of a read and of a write
    for (int k = 0; k < span; k++) begin
      fork
        ahb_transfer(1'b0, STEER_BASE + 16'(4 * (k % 64)), 3'd2, 32'h0, data, error, aborted);
        begin
          repeat (k) @(posedge hclk);
          #(HCLK_PERIOD_NS / 2.0);
          fabric_reset(FABRIC_RESET_CYCLES);
        end
      join
      if (!aborted && (error || data !== (32'hA000_0000 | 32'(k % 64)))) begin
        fail($sformatf("fabric reset at cycle %0d: read gave %08h", k, data));
      end
      ahb_check(STEER_BASE + 16'(4 * ((k + 7) % 64)), 32'hA000_0000 | 32'((k + 7) % 64),
                $sformatf("first read after fabric reset at cycle %0d", k));
      value = 32'hC000_0000 | 32'(k);
      fork
        ahb_transfer(1'b1, STEER_BASE + 16'(4 * (k % 64)), 3'd2, value, data, error, aborted);
        begin
          repeat (k) @(posedge hclk);
          #(HCLK_PERIOD_NS / 4.0);
          fabric_reset(FABRIC_RESET_CYCLES);
        end
      join
      ahb_write(REG_WIN_START, 32'(k));
      ahb_read(STEER_BASE + 16'(4 * (k % 64)), data);
      if (data !== value && data !== (32'hA000_0000 | 32'(k % 64))) begin
        fail($sformatf("fabric reset at cycle %0d: write left %08h", k, data));
      end
      if (!aborted && !error && data !== value) fail($sformatf("fabric reset at cycle %0d: write got OKAY but left %08h", k, data));
      ahb_check(REG_WIN_START, 32'(k), $sformatf("register after fabric reset at cycle %0d", k));
      ahb_check(STEER_BASE + 16'(4 * ((k + 1) % 64)), 32'hA000_0000 | 32'((k + 1) % 64),
                $sformatf("neighbour after fabric reset at cycle %0d", k));
      ahb_write(STEER_BASE + 16'(4 * (k % 64)), 32'hA000_0000 | 32'(k % 64));
    end
    ahb_write(REG_WIN_START, 32'h0);

    // both together at minimum length; the core has left reset long before hresetn rises
    for (int k = 0; k < span; k++) begin
      value = 32'hD000_0000 | 32'(k);
      fork
        ahb_transfer(1'b1, STEER_BASE + 16'(4 * (k % 64)), 3'd2, value, data, error, aborted);
        begin
          repeat (k) @(posedge hclk);
          #(HCLK_PERIOD_NS / 3.0);
          fork
            core_reset(CORE_RESET_NS);
            fabric_reset(FABRIC_RESET_CYCLES);
          join
        end
      join
      ahb_check(REG_ID, ID_VALUE, $sformatf("first read after both resets at cycle %0d", k));
      ahb_read(STEER_BASE + 16'(4 * (k % 64)), data);
      if (data !== value && data !== (32'hA000_0000 | 32'(k % 64))) begin
        fail($sformatf("both resets at cycle %0d: write left %08h", k, data));
      end
      check_idle_registers();
      ahb_write(STEER_BASE + 16'(4 * (k % 64)), 32'hA000_0000 | 32'(k % 64));
    end

    // the other order: the core still in reset (ERROR), or out of it for less than 80 ns (either response), when hresetn rises
    for (int k = 0; k < 2; k++) begin
      fork
        begin
          fabric_reset(FABRIC_RESET_CYCLES);
          ahb_transfer(1'b0, REG_ID, 3'd2, 32'h0, data, error, aborted);
          if (k == 0 && !error) begin
            fail($sformatf("first access after hresetn got OKAY with the core in reset (address phase %.1f ns after hresetn)",
                           ahb_address_time - fabric_release_time));
          end
          if (k == 1 && !error && data !== ID_VALUE) begin
            fail($sformatf("first access after hresetn, %.1f ns after rst_n rose, got OKAY with %08h",
                           ahb_address_time - core_release_time, data));
          end
        end
        begin
          #(1000.0);
          core_reset(k == 0 ? 400.0 : 160.0);
        end
      join
      core_ready();
      check_idle_registers();
    end

    for (int k = 0; k < 64; k++) begin
      ahb_check(STEER_BASE + 16'(4 * k), 32'hA000_0000 | 32'(k), "steering words after the sweeps");
    end
    if (pixels_taken != 0) fail("pixels without a frame");
  endtask

  // error interrupt

  // time of the n-th rising edge of hclk after t
  function automatic realtime hclk_edge_after(input realtime t, input int n);
    real first;
    real index;
    first = hclk_phase_ns + HCLK_PERIOD_NS / 2.0;
    index = $floor((t - first) / HCLK_PERIOD_NS) + 1.0;
    return first + (index + real'(n) - 1.0) * HCLK_PERIOD_NS;
  endfunction

  // irq at its level 4 hclk cycles after the last drive point, and for `hold` cycles more
  task automatic expect_irq(input logic level, input int hold, input string what);
    hclk_cycles(4);
    if (irq !== level) fail($sformatf("irq %b 4 hclk cycles after %s", irq, what));
    for (int k = 0; k < hold; k++) begin
      hclk_cycles(1);
      if (irq !== level) fail($sformatf("irq %b %0d hclk cycles after %s", irq, k + 5, what));
    end
  endtask

  // irq 4 hclk cycles after the clk edge that took the last snap_sop beat
  task automatic expect_irq_after_sop(input logic level, input string what);
    realtime due;
    due = hclk_edge_after(sop_time, 4) + SKEW_NS;
    if ($realtime > due) begin
      fail($sformatf("%s: checked too late", what));
    end else begin
      #(due - $realtime);
    end
    if (irq !== level) fail($sformatf("irq %b 4 hclk cycles after %s", irq, what));
  endtask

  // beats of one pulse, the first with snap_sop, from index at
  task automatic put_pulse(inout int at, input int beats);
    for (int n = 0; n < beats; n++) begin
      stream[at] = {11'h0, 4'($urandom % 3), n == 0, 16'($urandom), 32'($urandom)};
      at++;
    end
  endtask

  task automatic test_err_irq();
    logic [31:0] values [0:6];
    logic [31:0] data;
    int at;
    int reads;
    longint accepted;
    bring_up();
    check_idle_registers();

    // bit 3 reads back beside bits 1 and 2, and CONT alone starts no frame
    values = '{CTRL_ERR_IRQ_EN, 32'hE, 32'h6, 32'hA, 32'hC, 32'h2, 32'hFFFF_FFF8};
    foreach (values[k]) begin
      ahb_write(REG_CTRL, values[k]);
      ahb_check(REG_CTRL, values[k] & 32'hE, $sformatf("CTRL after writing %08h", values[k]));
    end
    ahb_write(REG_CTRL, CTRL_ERR_IRQ_EN);
    expect_irq(1'b0, 4, "ERR_IRQ_EN set without a stream error");
    ahb_write(REG_CTRL, 32'h0);
    ahb_check(REG_STATUS, 32'h0, "STATUS after the CTRL writes");

    // short pulses of 5 and 3 gates, then a whole one, in a frame of 3 pulses
    at = 0;
    put_pulse(at, 5 * 8);
    put_pulse(at, 3 * 8);
    put_pulse(at, GATES * 8);
    src_count = at;
    src_stop = 5 * 8;
    src_jump = 0;
    ahb_write(REG_PULSES, 32'd3);

    // START sets ERR_IRQ_EN with it, and the first stream error raises irq
    ahb_write(REG_CTRL, CTRL_START | CTRL_ERR_IRQ_EN);
    ahb_check(REG_CTRL, CTRL_ERR_IRQ_EN, "CTRL after START with ERR_IRQ_EN");
    wait_beats(5 * 8, 20000);
    expect_irq(1'b0, 2, "a short pulse before its error is seen");
    src_stop = 5 * 8 + 1;
    wait_beats(5 * 8 + 1, 2000);
    expect_irq_after_sop(1'b1, "a stream error with ERR_IRQ_EN set");
    ahb_check(REG_STATUS, ST_BUSY | ST_STREAM_ERR, "STATUS after a stream error");

    // only ERR_IRQ_EN lets STREAM_ERR through
    ahb_write(REG_CTRL, 32'h0);
    expect_irq(1'b0, 2, "ERR_IRQ_EN cleared");
    ahb_write(REG_CTRL, CTRL_IRQ_EN);
    expect_irq(1'b0, 4, "IRQ_EN set with STREAM_ERR");
    ahb_write(REG_CTRL, CTRL_IRQ_EN | CTRL_ERR_IRQ_EN);
    expect_irq(1'b1, 2, "ERR_IRQ_EN set with STREAM_ERR");
    ahb_check(REG_CTRL, CTRL_IRQ_EN | CTRL_ERR_IRQ_EN, "CTRL with both enables");

    // writing 1 to STREAM_ERR drops irq
    ahb_write(REG_STATUS, ST_STREAM_ERR);
    expect_irq(1'b0, 2, "STREAM_ERR was cleared");
    ahb_check(REG_STATUS, ST_BUSY, "STATUS after clearing STREAM_ERR");

    // the second stream error, with ERR_IRQ_EN clear, raises nothing
    ahb_write(REG_CTRL, CTRL_IRQ_EN);
    src_stop = 8 * 8 + 1;
    wait_beats(8 * 8 + 1, 2000);
    expect_irq_after_sop(1'b0, "a stream error with ERR_IRQ_EN clear");
    expect_irq(1'b0, 4, "a stream error with ERR_IRQ_EN clear");
    ahb_check(REG_STATUS, ST_BUSY | ST_STREAM_ERR, "STATUS after the second stream error");
    ahb_write(REG_CTRL, CTRL_ERR_IRQ_EN);
    expect_irq(1'b1, 0, "ERR_IRQ_EN set after the error");

    // a fabric reset keeps CTRL and STATUS, so irq returns after it
    fabric_reset(FABRIC_RESET_CYCLES);
    #(hclk_edge_after(fabric_release_time, 4) + SKEW_NS - $realtime);
    if (irq !== 1'b1) fail("irq low 4 hclk cycles after hresetn rose with STREAM_ERR and ERR_IRQ_EN set");
    ahb_check(REG_CTRL, CTRL_ERR_IRQ_EN, "CTRL after hresetn");
    ahb_check(REG_STATUS, ST_BUSY | ST_STREAM_ERR, "STATUS after hresetn");

    // START while the frame runs is ignored, and still writes bit 3
    ahb_write(REG_CTRL, CTRL_START | CTRL_IRQ_EN);
    ahb_check(REG_CTRL, CTRL_IRQ_EN, "CTRL after START without ERR_IRQ_EN during a frame");
    expect_irq(1'b0, 0, "START without ERR_IRQ_EN during a frame");
    ahb_write(REG_CTRL, CTRL_START | CTRL_ERR_IRQ_EN);
    ahb_check(REG_CTRL, CTRL_ERR_IRQ_EN, "CTRL after START with ERR_IRQ_EN during a frame");
    expect_irq(1'b1, 0, "START with ERR_IRQ_EN during a frame");

    // the frame ends with DONE and STREAM_ERR both set; its pixels are checked by gate and index only
    ahb_write(REG_CTRL, 32'h0);
    index_only = 1'b1;
    exp_frame = 0;
    exp_base = 0;
    exp_count = 0;
    src_stop = src_count;
    wait_pixels(FRAME_PIXELS, 400000);
    reads = 0;
    do begin
      ahb_read(REG_STATUS, data);
      reads++;
    end while (!data[2] && reads < 100);
    if ((data & 32'h0F) !== (ST_DONE | ST_STREAM_ERR)) fail($sformatf("STATUS %08h at the end of the frame", data));
    ahb_check(REG_FRAMES, 32'h1, "FRAMES after the frame");
    expect_irq(1'b0, 4, "the frame's end with both enables clear");

    // each enable alone raises irq while both bits are set
    ahb_write(REG_CTRL, CTRL_IRQ_EN);
    expect_irq(1'b1, 2, "IRQ_EN set with DONE and STREAM_ERR");
    ahb_write(REG_CTRL, CTRL_ERR_IRQ_EN);
    expect_irq(1'b1, 2, "ERR_IRQ_EN alone set with DONE and STREAM_ERR");
    ahb_write(REG_CTRL, 32'h0);
    expect_irq(1'b0, 2, "both enables cleared with DONE and STREAM_ERR");

    // with both enables, irq falls only when both bits are cleared
    ahb_write(REG_CTRL, CTRL_IRQ_EN | CTRL_ERR_IRQ_EN);
    expect_irq(1'b1, 0, "both enables set with DONE and STREAM_ERR");
    ahb_write(REG_STATUS, ST_STREAM_ERR);
    expect_irq(1'b1, 4, "STREAM_ERR was cleared with DONE still set");
    ahb_write(REG_CTRL, CTRL_ERR_IRQ_EN);
    expect_irq(1'b0, 4, "ERR_IRQ_EN alone with only DONE set");
    ahb_write(REG_CTRL, CTRL_IRQ_EN | CTRL_ERR_IRQ_EN);
    expect_irq(1'b1, 0, "both enables set with DONE");
    ahb_write(REG_STATUS, ST_DONE);
    expect_irq(1'b0, 2, "DONE was cleared");
    ahb_read(REG_STATUS, data);
    if ((data & 32'h0F) !== 32'h0) fail($sformatf("STATUS %08h after clearing DONE and STREAM_ERR", data));

    // a core reset clears ERR_IRQ_EN and STREAM_ERR, so irq falls
    src_jump = at;
    put_pulse(at, 2 * 8);
    put_pulse(at, GATES * 8);
    src_count = at;
    src_stop = src_jump + 2 * 8 + 1;
    ahb_write(REG_STATUS, ST_STICKY);
    accepted = beats_accepted;
    ahb_write(REG_CTRL, CTRL_START | CTRL_ERR_IRQ_EN);
    wait_beats(accepted + 2 * 8 + 1, 20000);
    expect_irq_after_sop(1'b1, "a stream error in the next frame");
    fork
      core_reset(CORE_RESET_NS);
      begin
        hclk_cycles(4);
        if (irq) fail("irq high 4 hclk cycles after rst_n fell with STREAM_ERR and ERR_IRQ_EN set");
      end
    join
    core_ready();
    check_idle_registers();
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    hcycle = 0;
    measure_gates = 1'b0;
    index_only = 1'b0;
    sop_time = 0.0;
    ports_checked = 1'b0;
    fabric_first = 1'b0;
    fabric_edges = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    $display("test %s", test_name);
    case (test_name)
      "workload": test_workload();
      "full_scale": test_full_scale();
      "stall": test_stall();
      "edges": test_chain();
      "rst_core": test_rst_core();
      "ahb_errors": test_ahb_errors();
      "reset_sweep": test_reset_sweep();
      "err_irq": test_err_irq();
      default: fail({"no test named ", test_name});
    endcase
    repeat (20) @(posedge clk);
    if (exp_frame >= 0 && exp_count != 0 && exp_count != FRAME_PIXELS) fail("a frame was left incomplete");
    finish_bench();
  end

endmodule
