`timescale 1ns/1ps

module control_tb;

  localparam realtime HCLK_NS = 20.0;
  localparam realtime CLK_NS = 7.692;

  localparam logic [15:0] ID         = 16'h0000;
  localparam logic [15:0] CTRL       = 16'h0004;
  localparam logic [15:0] STATUS     = 16'h0008;
  localparam logic [15:0] WIN_START  = 16'h000C;
  localparam logic [15:0] PULSES     = 16'h0010;
  localparam logic [15:0] LOAD       = 16'h0014;
  localparam logic [15:0] GATE_FLAGS = 16'h0018;
  localparam logic [15:0] FRAMES     = 16'h001C;
  localparam logic [15:0] STEER      = 16'h8000;

  localparam logic [31:0] ID_VALUE = 32'hCA901106;
  localparam logic [2:0] WORD = 3'd2;

  // clocks and resets
  logic hclk = 1'b0;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic fabric_hold = 1'b1;
  logic test_mode = 1'b0;
  logic core_rst_n;

  // bus
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = 16'd0;
  logic [1:0]  ahb_htrans = 2'd0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = 32'd0;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        irq;

  // handshake
  logic        hs_req;
  logic [15:0] hs_addr;
  logic        hs_write;
  logic [31:0] hs_wdata;
  logic        hs_ack;
  logic [31:0] hs_rdata;
  logic        hs_err;
  logic        core_alive;
  logic        irq_src;

  // core side
  logic [7:0]  cfg_win_start;
  logic [7:0]  cfg_pulses;
  logic [15:0] cfg_load;
  logic        cfg_cont;
  logic        cfg_irq_en;
  logic        ctrl_start;
  logic        st_busy = 1'b0;
  logic        st_process = 1'b0;
  logic        ev_done = 1'b0;
  logic        ev_stream_err = 1'b0;
  logic        ev_clamp = 1'b0;
  logic        ev_zero = 1'b0;
  logic        ev_zero_norm = 1'b0;
  logic [15:0] gate_flags = 16'd0;
  logic        ev_frame = 1'b0;
  logic        stv_req;
  logic        stv_write;
  logic [11:0] stv_addr;
  logic [31:0] stv_wdata;
  logic        stv_done = 1'b0;
  logic [31:0] stv_rdata = 32'd0;

  reset_ctrl u_reset_ctrl (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .core_rst_n(core_rst_n)
  );

  ahb_bridge u_bridge (
    .hclk         (hclk),
    .hresetn      (hresetn),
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
    .hs_req       (hs_req),
    .hs_addr      (hs_addr),
    .hs_write     (hs_write),
    .hs_wdata     (hs_wdata),
    .hs_ack       (hs_ack),
    .hs_rdata     (hs_rdata),
    .hs_err       (hs_err),
    .core_alive   (core_alive),
    .irq_src      (irq_src)
  );

  csr u_csr (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .hs_req       (hs_req),
    .hs_addr      (hs_addr),
    .hs_write     (hs_write),
    .hs_wdata     (hs_wdata),
    .hs_ack       (hs_ack),
    .hs_rdata     (hs_rdata),
    .hs_err       (hs_err),
    .core_alive   (core_alive),
    .irq_src      (irq_src),
    .cfg_win_start(cfg_win_start),
    .cfg_pulses   (cfg_pulses),
    .cfg_load     (cfg_load),
    .cfg_cont     (cfg_cont),
    .cfg_irq_en   (cfg_irq_en),
    .ctrl_start   (ctrl_start),
    .st_busy      (st_busy),
    .st_process   (st_process),
    .ev_done      (ev_done),
    .ev_stream_err(ev_stream_err),
    .ev_clamp     (ev_clamp),
    .ev_zero      (ev_zero),
    .ev_zero_norm (ev_zero_norm),
    .gate_flags   (gate_flags),
    .ev_frame     (ev_frame),
    .stv_req      (stv_req),
    .stv_write    (stv_write),
    .stv_addr     (stv_addr),
    .stv_wdata    (stv_wdata),
    .stv_done     (stv_done),
    .stv_rdata    (stv_rdata)
  );

  // check bookkeeping
  int errors = 0;
  int passes[string];
  int failures[string];

  function automatic void fail(string check, string message);
    $display("CHECK-FAIL %s at %0.1f ns: %s", check, $realtime, message);
    errors++;
    failures[check]++;
  endfunction

  function automatic void pass(string check);
    passes[check]++;
  endfunction

  int wait_min[string];
  int wait_max[string];
  int wait_count[string];

  function automatic void note_waits(string kind, int count);
    if (!wait_count.exists(kind)) begin
      wait_min[kind]   = count;
      wait_max[kind]   = count;
      wait_count[kind] = 0;
    end
    if (count < wait_min[kind]) begin
      wait_min[kind] = count;
    end
    if (count > wait_max[kind]) begin
      wait_max[kind] = count;
    end
    wait_count[kind]++;
  endfunction

  function automatic void expect_equal(string check, string what, logic [31:0] got, logic [31:0] want);
    if (got !== want) begin
      fail(check, $sformatf("%s is 0x%08x, expected 0x%08x", what, got, want));
    end else begin
      pass(check);
    end
  endfunction

  // clocks, with a random phase between them
  realtime clk_phase;

  initial begin
    forever begin
      #(HCLK_NS / 2.0);
      hclk = ~hclk;
    end
  end

  initial begin
    clk_phase = real'($urandom_range(0, 7691)) / 1000.0;
    #(clk_phase);
    forever begin
      #(CLK_NS / 2.0);
      clk = ~clk;
    end
  end

  // pipelined AHB-Lite master
  typedef struct packed {
    logic        idle;
    logic [15:0] addr;
    logic        write;
    logic [2:0]  size;
    logic [31:0] wdata;
  } xfer_t;

  typedef struct packed {
    logic        aborted;
    logic        err;
    logic [31:0] rdata;
    logic [15:0] waits;
  } result_t;

  xfer_t   todo[$];
  result_t results[$];
  realtime result_times[$];
  int      completed = 0;
  int      issued = 0;
  xfer_t   address_phase;
  xfer_t   data_phase;
  logic    address_valid = 1'b0;
  logic    data_valid = 1'b0;
  logic    error_first = 1'b0;
  int      waits = 0;
  int      idle_hsel = 0;

  function automatic void record(logic aborted, logic err, logic [31:0] rdata, int wait_count);
    result_t r;
    r.aborted = aborted;
    r.err     = err;
    r.rdata   = rdata;
    r.waits   = 16'(wait_count);
    results.push_back(r);
    result_times.push_back($realtime);
    completed++;
  endfunction

  task automatic drive_next();
    xfer_t t;
    address_valid = 1'b0;
    if (todo.size() > 0) begin
      t = todo.pop_front();
      if (!t.idle) begin
        ahb_hsel      <= 1'b1;
        ahb_haddr     <= t.addr;
        ahb_htrans    <= 2'b10;
        ahb_hwrite    <= t.write;
        ahb_hsize     <= t.size;
        address_phase  = t;
        address_valid  = 1'b1;
        issued++;
      end
    end
    if (!address_valid) begin
      idle_hsel++;
      ahb_hsel   <= idle_hsel[0];
      ahb_htrans <= 2'b00;
      ahb_haddr  <= 16'($urandom);
      ahb_hwrite <= 1'($urandom);
      ahb_hsize  <= 3'($urandom);
    end
  endtask

  always @(posedge hclk or posedge fabric_hold) begin
    if (fabric_hold) begin
      if (data_valid) begin
        record(1'b1, 1'b0, 32'd0, waits);
      end
      if (address_valid) begin
        record(1'b1, 1'b0, 32'd0, 0);
      end
      hresetn       <= 1'b0;
      data_valid    = 1'b0;
      address_valid = 1'b0;
      ahb_hsel      <= 1'b0;
      ahb_htrans    <= 2'b00;
    end else if (!hresetn) begin
      hresetn     <= 1'b1;
      error_first = 1'b0;
      drive_next();
    end else if (ahb_hreadyout) begin
      if (data_valid) begin
        if (ahb_hresp && !error_first) begin
          fail("error_shape", "ERROR without its first cycle");
        end
        if (!ahb_hresp && error_first) begin
          fail("error_shape", "OKAY after an ERROR first cycle");
        end
        record(1'b0, ahb_hresp, ahb_hrdata, waits);
      end else if (ahb_hresp) begin
        fail("protocol", "hresp high with no transfer");
      end
      data_phase  = address_phase;
      data_valid  = address_valid;
      error_first = 1'b0;
      waits       = 0;
      ahb_hwdata <= address_valid ? address_phase.wdata : $urandom;
      drive_next();
    end else begin
      if (!data_valid) begin
        fail("protocol", "wait state with no transfer");
      end
      if (ahb_hresp) begin
        if (error_first) begin
          fail("error_shape", "ERROR first cycle repeated");
        end
        error_first = 1'b1;
      end else if (error_first) begin
        fail("error_shape", "hresp fell inside an ERROR response");
      end
      waits++;
      if (waits > 400) begin
        fail("protocol", "transfer stalled for 400 cycles");
        waits = 0;
      end
    end
  end

  // steering memory stand-in
  logic [31:0] steer_array[4096];
  int          steer_min_latency = 1;
  int          steer_max_latency = 8;
  int          steer_countdown = 0;
  logic        steer_busy = 1'b0;
  int          steer_writes = 0;
  int          steer_longest = 0;
  int          steer_age = 0;
  realtime     steer_write_time = 0.0;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stv_done   <= 1'b0;
      steer_busy  = 1'b0;
    end else begin
      stv_done <= 1'b0;
      if (steer_busy && !stv_req) begin
        fail("steer_rw", "stv_req fell before stv_done");
        steer_busy = 1'b0;
      end
      if (stv_req && !stv_done && !steer_busy) begin
        steer_busy      = 1'b1;
        steer_countdown = $urandom_range(steer_max_latency, steer_min_latency);
        steer_age       = 0;
      end
      if (steer_busy) begin
        steer_age++;
        steer_countdown--;
        if (steer_countdown <= 0) begin
          if (stv_write) begin
            steer_array[stv_addr] = stv_wdata;
            steer_writes++;
            steer_write_time = $realtime;
          end
          stv_rdata <= steer_array[stv_addr];
          stv_done  <= 1'b1;
          steer_busy = 1'b0;
          if (steer_age > steer_longest) begin
            steer_longest = steer_age;
          end
        end
      end
    end
  end

  // Core-side inputs change 0.1 ns after a clk edge, so that the design
  // never samples them at the edge that a waiting task resumes on.
  task automatic core_event(input int which);
    @(posedge clk);
    #0.1;
    case (which)
      0: ev_done = 1'b1;
      1: ev_stream_err = 1'b1;
      2: ev_clamp = 1'b1;
      3: ev_zero = 1'b1;
      4: ev_zero_norm = 1'b1;
      default: ev_frame = 1'b1;
    endcase
    @(posedge clk);
    #0.1;
    ev_done       = 1'b0;
    ev_stream_err = 1'b0;
    ev_clamp      = 1'b0;
    ev_zero       = 1'b0;
    ev_zero_norm  = 1'b0;
    ev_frame      = 1'b0;
  endtask

  int starts = 0;

  always @(posedge clk) begin
    if (ctrl_start) begin
      starts++;
    end
  end

  // bus accesses
  function automatic xfer_t make(logic write, logic [15:0] addr, logic [31:0] wdata, logic [2:0] size);
    xfer_t t;
    t.idle  = 1'b0;
    t.addr  = addr;
    t.write = write;
    t.size  = size;
    t.wdata = wdata;
    return t;
  endfunction

  task automatic access(input xfer_t t, output result_t r);
    int index;
    index = completed;
    todo.push_back(t);
    wait (completed > index);
    r = results[index];
  endtask

  task automatic write_ok(string check, logic [15:0] addr, logic [31:0] data);
    result_t r;
    access(make(1'b1, addr, data, WORD), r);
    if (r.err || r.aborted) begin
      fail(check, $sformatf("write of 0x%04x got ERROR", addr));
    end else begin
      pass(check);
      note_waits(addr[15] ? "steering access" : "register access", r.waits);
    end
  endtask

  task automatic read_expect(string check, logic [15:0] addr, logic [31:0] want);
    result_t r;
    access(make(1'b0, addr, 32'd0, WORD), r);
    if (r.err || r.aborted) begin
      fail(check, $sformatf("read of 0x%04x got ERROR", addr));
    end else begin
      note_waits(addr[15] ? "steering access" : "register access", r.waits);
      expect_equal(check, $sformatf("read of 0x%04x", addr), r.rdata, want);
    end
  endtask

  // refused in the bridge, without waiting for the core
  task automatic expect_error(string check, xfer_t t, input logic at_once = 1'b1);
    result_t r;
    access(t, r);
    if (!r.err) begin
      fail(check, $sformatf("access of 0x%04x size %0d was not refused", t.addr, t.size));
    end else if (at_once && r.waits != 1) begin
      fail(check, $sformatf("access of 0x%04x size %0d refused after %0d wait states", t.addr, t.size, r.waits));
    end else begin
      note_waits(at_once ? "bridge ERROR" : "core ERROR", r.waits);
      pass(check);
    end
  endtask

  task automatic hclk_cycles(int n);
    repeat (n) @(posedge hclk);
  endtask

  task automatic clk_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_idle();
    wait (todo.size() == 0 && completed == issued);
    hclk_cycles(1);
  endtask

  // resets, each at a length given by plusargs so that short ones can be tried
  realtime core_reset_ns = 100.0;
  realtime fabric_reset_ns = 1200.0;
  realtime core_release_time = 0.0;
  realtime fabric_release_time = 0.0;

  task automatic core_reset_pulse(realtime length);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
    core_release_time = $realtime;
  endtask

  // Asserted at once and released at the first hclk edge at least length
  // later. The first access, queued while the reset is asserted, is driven
  // in the first cycle after release.
  task automatic fabric_reset_pulse(realtime length, input xfer_t first_access);
    fabric_hold = 1'b1;
    #0.001;
    todo.push_back(first_access);
    #(length - HCLK_NS / 2.0 - 0.001);
    @(negedge hclk);
    fabric_hold = 1'b0;
    @(posedge hresetn);
    fabric_release_time = $realtime;
  endtask

  logic watch_core = 1'b0;

  always @(negedge core_alive) begin
    if (watch_core) begin
      fail("fabric_reset", "the core left its running state during a fabric reset");
    end
  end

  // power-on
  task automatic power_on();
    rst_n       = 1'b0;
    fabric_hold = 1'b1;
    #(fabric_reset_ns + 1.0);
    rst_n = 1'b1;
    @(negedge hclk);
    fabric_hold = 1'b0;
    @(posedge hresetn);
    #(200.0);
  endtask

  // tests
  task automatic test_registers();
    result_t r;
    int starts_before;

    read_expect("reset_values", ID, ID_VALUE);
    read_expect("reset_values", CTRL, 32'h0);
    read_expect("reset_values", STATUS, 32'h0);
    read_expect("reset_values", WIN_START, 32'h0);
    read_expect("reset_values", PULSES, 32'h1);
    read_expect("reset_values", LOAD, 32'h100);
    read_expect("reset_values", GATE_FLAGS, 32'h0);
    read_expect("reset_values", FRAMES, 32'h0);
    expect_equal("reset_values", "cfg_pulses", 32'(cfg_pulses), 32'd1);
    expect_equal("reset_values", "cfg_load", 32'(cfg_load), 32'h100);

    write_ok("reg_rw", WIN_START, 32'hFFFF_FFA5);
    read_expect("reg_rw", WIN_START, 32'hA5);
    write_ok("reg_rw", PULSES, 32'h0000_12FF);
    read_expect("reg_rw", PULSES, 32'hFF);
    write_ok("reg_rw", LOAD, 32'hABCD_8001);
    read_expect("reg_rw", LOAD, 32'h8001);
    write_ok("reg_rw", CTRL, 32'hFFFF_FFF6);
    read_expect("reg_rw", CTRL, 32'h6);
    clk_cycles(2);
    expect_equal("reg_rw", "cfg_win_start", 32'(cfg_win_start), 32'hA5);
    expect_equal("reg_rw", "cfg_pulses", 32'(cfg_pulses), 32'hFF);
    expect_equal("reg_rw", "cfg_load", 32'(cfg_load), 32'h8001);
    expect_equal("reg_rw", "cfg_cont", 32'(cfg_cont), 32'd1);
    expect_equal("reg_rw", "cfg_irq_en", 32'(cfg_irq_en), 32'd1);
    write_ok("reg_rw", CTRL, 32'h0);
    read_expect("reg_rw", CTRL, 32'h0);

    starts_before = starts;
    write_ok("ctrl_start", CTRL, 32'h1);
    clk_cycles(4);
    expect_equal("ctrl_start", "start pulses", 32'(starts - starts_before), 32'd1);
    read_expect("ctrl_start", CTRL, 32'h0);
    write_ok("ctrl_start", CTRL, 32'h6);
    clk_cycles(4);
    expect_equal("ctrl_start", "start pulses", 32'(starts - starts_before), 32'd1);
    write_ok("ctrl_start", CTRL, 32'h0);

    // read-only registers ignore writes
    write_ok("ro_write", ID, 32'h0);
    write_ok("ro_write", GATE_FLAGS, 32'hFFFF);
    write_ok("ro_write", FRAMES, 32'hFFFF);
    write_ok("ro_write", STATUS, 32'h3);
    read_expect("ro_write", ID, ID_VALUE);
    read_expect("ro_write", GATE_FLAGS, 32'h0);
    read_expect("ro_write", FRAMES, 32'h0);

    // status
    @(posedge clk);
    #0.1;
    st_busy    = 1'b1;
    gate_flags = 16'hA55A;
    read_expect("status", STATUS, 32'h1);
    @(posedge clk);
    #0.1;
    st_process = 1'b1;
    read_expect("status", STATUS, 32'h3);
    read_expect("status", GATE_FLAGS, 32'hA55A);
    for (int k = 0; k < 5; k++) begin
      core_event(k);
      read_expect("status", STATUS, 32'h3 | ((32'h8 << k) - 32'h4));
    end
    write_ok("status", STATUS, 32'h14);
    read_expect("status", STATUS, 32'h6B);
    write_ok("status", STATUS, 32'h7C);
    read_expect("status", STATUS, 32'h3);
    @(posedge clk);
    #0.1;
    st_busy    = 1'b0;
    st_process = 1'b0;
    for (int k = 0; k < 3; k++) begin
      core_event(5);
    end
    read_expect("status", FRAMES, 32'h3);

    // An event in the cycle of the clearing write keeps its bit. The write is
    // performed at the third clk edge after hs_req rises, with hs_ack.
    fork
      write_ok("status", STATUS, 32'h10);
      begin
        @(posedge hs_req);
        clk_cycles(2);
        #0.1;
        ev_clamp = 1'b1;
        @(posedge clk);
        #0.1;
        ev_clamp = 1'b0;
        if (!hs_ack) begin
          fail("status", "event not aligned with the clearing write");
        end
      end
    join
    read_expect("status", STATUS, 32'h10);
    write_ok("status", STATUS, 32'h10);
    read_expect("status", STATUS, 32'h0);

    // interrupt
    write_ok("irq", CTRL, 32'h4);
    core_event(0);
    hclk_cycles(5);
    expect_equal("irq", "irq after DONE", 32'(irq), 32'd1);
    write_ok("irq", CTRL, 32'h0);
    hclk_cycles(4);
    expect_equal("irq", "irq with IRQ_EN clear", 32'(irq), 32'd0);
    write_ok("irq", CTRL, 32'h4);
    hclk_cycles(4);
    expect_equal("irq", "irq with IRQ_EN set again", 32'(irq), 32'd1);
    write_ok("irq", STATUS, 32'h4);
    hclk_cycles(4);
    expect_equal("irq", "irq after DONE cleared", 32'(irq), 32'd0);
    write_ok("irq", CTRL, 32'h0);
  endtask

  task automatic test_errors();
    logic [15:0] bad_addresses[8] = '{16'h0020, 16'h00FC, 16'h0100, 16'h4000,
                                       16'h7FFC, 16'hC000, 16'hFFFC, 16'h0102};

    write_ok("error_no_change", WIN_START, 32'h33);
    write_ok("error_no_change", PULSES, 32'h44);
    write_ok("error_no_change", LOAD, 32'h5555);
    write_ok("error_no_change", STEER + 16'h0040, 32'h600D_F00D);

    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        expect_error("error_size", make(1'b1, WIN_START, 32'h77, 3'(size)));
        expect_error("error_size", make(1'b0, ID, 32'h0, 3'(size)));
        expect_error("error_size", make(1'b1, STEER + 16'h0040, 32'hBAD, 3'(size)));
      end
    end
    for (int k = 0; k < 8; k++) begin
      expect_error("error_map", make(1'b1, bad_addresses[k], 32'h77, WORD), k > 1);
      expect_error("error_map", make(1'b0, bad_addresses[k], 32'h0, WORD), k > 1);
    end
    expect_error("error_map", make(1'b1, WIN_START + 16'h1, 32'h77, WORD));
    expect_error("error_map", make(1'b1, STEER + 16'h0042, 32'h77, WORD));
    expect_error("error_value", make(1'b1, PULSES, 32'hFFFF_FF00, WORD), 1'b0);
    expect_error("error_value", make(1'b1, LOAD, 32'hFFFF_0000, WORD), 1'b0);

    read_expect("error_no_change", WIN_START, 32'h33);
    read_expect("error_no_change", PULSES, 32'h44);
    read_expect("error_no_change", LOAD, 32'h5555);
    read_expect("error_no_change", STEER + 16'h0040, 32'h600D_F00D);
    expect_equal("error_no_change", "steering word", steer_array[16], 32'h600D_F00D);
  endtask

  task automatic test_steering();
    logic [31:0] value;
    int          element;

    steer_min_latency = 1;
    steer_max_latency = 40;
    for (int k = 0; k < 24; k++) begin
      element = (k < 4) ? k * 1365 : $urandom_range(4095, 0);
      if (k == 23) begin
        element = 4095;
      end
      value = $urandom;
      write_ok("steer_rw", STEER + 16'(element * 4), value);
      expect_equal("steer_rw", $sformatf("element %0d", element), steer_array[element], value);
      read_expect("steer_rw", STEER + 16'(element * 4), value);
    end
  endtask

  task automatic run_batch(xfer_t batch[$], logic [31:0] want[$], logic want_err[$]);
    result_t r;
    int      first;

    wait_idle();
    first = completed;
    foreach (batch[k]) begin
      todo.push_back(batch[k]);
    end
    wait (completed >= first + batch.size());
    foreach (batch[k]) begin
      r = results[first + k];
      if (r.err !== want_err[k]) begin
        fail("back_to_back", $sformatf("transfer %0d response %0d, expected %0d", k, r.err, want_err[k]));
      end else if (!batch[k].write && !r.err) begin
        expect_equal("back_to_back", $sformatf("transfer %0d", k), r.rdata, want[k]);
      end else begin
        pass("back_to_back");
      end
      if (!r.err && k > 0) begin
        note_waits(batch[k].addr[15] ? "steering, back to back" : "register, back to back", r.waits);
      end
    end
  endtask

  task automatic test_back_to_back();
    result_t r;
    int      first;
    xfer_t   batch[$];
    logic [31:0] want[$];
    logic        want_err[$];

    steer_min_latency = 1;
    steer_max_latency = 12;
    batch.push_back(make(1'b1, WIN_START, 32'h11, WORD));
    want.push_back(32'hx);
    want_err.push_back(1'b0);
    batch.push_back(make(1'b0, WIN_START, 32'h0, WORD));
    want.push_back(32'h11);
    want_err.push_back(1'b0);
    batch.push_back(make(1'b0, ID, 32'h0, WORD));
    want.push_back(ID_VALUE);
    want_err.push_back(1'b0);
    batch.push_back(make(1'b1, STEER + 16'h0100, 32'hCAFE_0001, WORD));
    want.push_back(32'hx);
    want_err.push_back(1'b0);
    batch.push_back(make(1'b0, STEER + 16'h0100, 32'h0, WORD));
    want.push_back(32'hCAFE_0001);
    want_err.push_back(1'b0);
    batch.push_back(make(1'b1, PULSES, 32'h0, WORD));
    want.push_back(32'hx);
    want_err.push_back(1'b1);
    batch.push_back(make(1'b0, PULSES, 32'h0, WORD));
    want.push_back(32'h44);
    want_err.push_back(1'b0);
    batch.push_back(make(1'b0, ID, 32'h0, 3'd1));
    want.push_back(32'hx);
    want_err.push_back(1'b1);
    batch.push_back(make(1'b0, LOAD, 32'h0, WORD));
    want.push_back(32'h5555);
    want_err.push_back(1'b0);
    batch.push_back(make(1'b1, LOAD, 32'h0202, WORD));
    want.push_back(32'hx);
    want_err.push_back(1'b0);
    batch.push_back(make(1'b0, LOAD, 32'h0, WORD));
    want.push_back(32'h0202);
    want_err.push_back(1'b0);
    batch.push_back(make(1'b0, STEER + 16'h0040, 32'h0, WORD));
    want.push_back(32'h600D_F00D);
    want_err.push_back(1'b0);

    run_batch(batch, want, want_err);

    // random back-to-back traffic against a model of the targets
    for (int round = 0; round < 40; round++) begin
      logic [31:0] model[4];
      logic [15:0] targets[4] = '{WIN_START, LOAD, STEER + 16'h0500, 16'hBFFC};
      logic [31:0] masks[4] = '{32'hFF, 32'hFFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
      int          pick;
      logic [31:0] value;

      batch.delete();
      want.delete();
      want_err.delete();
      for (int k = 0; k < 4; k++) begin
        model[k] = $urandom & masks[k];
        if (k == 1 && model[k] == 0) begin
          model[k] = 32'h1;
        end
        batch.push_back(make(1'b1, targets[k], model[k], WORD));
        want.push_back(32'hx);
        want_err.push_back(1'b0);
      end
      for (int k = 0; k < 12; k++) begin
        pick  = $urandom_range(4, 0);
        value = $urandom;
        if (pick == 4) begin
          batch.push_back(make(1'b0, ID, 32'h0, WORD));
          want.push_back(ID_VALUE);
          want_err.push_back(1'b0);
        end else if ($urandom_range(1, 0) == 1) begin
          batch.push_back(make(1'b1, targets[pick], value, WORD));
          want.push_back(32'hx);
          if (pick == 1 && value[15:0] == 16'd0) begin
            want_err.push_back(1'b1);
          end else begin
            want_err.push_back(1'b0);
            model[pick] = value & masks[pick];
          end
        end else begin
          batch.push_back(make(1'b0, targets[pick], 32'h0, WORD));
          want.push_back(model[pick]);
          want_err.push_back(1'b0);
        end
      end
      run_batch(batch, want, want_err);
    end
  endtask

  // a write in the very first cycle after the fabric reset must take effect
  task automatic test_fabric_first();
    result_t r;
    int      index;

    for (int k = 0; k < 4; k++) begin
      wait_idle();
      #(real'($urandom_range(0, 19999)) / 1000.0);
      index = completed;
      watch_core = 1'b1;
      fabric_reset_pulse(fabric_reset_ns, make(1'b1, LOAD, 32'h1000 + 32'(k), WORD));
      watch_core = 1'b0;
      wait (completed > index);
      r = results[index];
      note_waits("first after hresetn", r.waits);
      if (r.aborted || r.err) begin
        fail("fabric_first", "write in the first cycle after hresetn rose was refused");
      end else if (r.waits > 16) begin
        fail("fabric_first", $sformatf("first write took %0d wait states", r.waits));
      end else begin
        pass("fabric_first");
      end
      read_expect("fabric_first", LOAD, 32'h1000 + 32'(k));
      read_expect("fabric_first", ID, ID_VALUE);
    end
  endtask

  // fabric reset at its minimum length, asserted at each point of a transfer
  task automatic test_fabric_sweep(logic steer, int latency, realtime span, realtime step);
    result_t     r;
    int          index;
    int          frames_before;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [15:0] target;
    logic [31:0] got;
    int          iteration;

    steer_min_latency = latency;
    steer_max_latency = latency;
    target = steer ? STEER + 16'h0200 : WIN_START;
    iteration = 0;
    for (realtime offset = 0.0; offset < span; offset += step) begin
      iteration++;
      wait_idle();
      old_value = steer ? $urandom : 32'($urandom_range(255, 1));
      write_ok("fabric_reset", target, old_value);
      frames_before = frames_count;
      read_expect("fabric_reset", FRAMES, 32'(frames_before));
      new_value = steer ? ~old_value : (old_value ^ 32'h80);
      @(posedge hclk);
      #(real'($urandom_range(0, 999)) / 1000.0);
      index = completed;
      todo.push_back(make(iteration[0], target, new_value, WORD));
      wait (issued > index);
      #(offset);
      watch_core = 1'b1;
      fork
        fabric_reset_pulse(fabric_reset_ns, make(1'b0, PULSES, 32'h0, WORD));
        core_event(5);
      join
      watch_core = 1'b0;
      wait (completed > index + 1);
      r = results[index + 1];
      if (r.aborted || r.err) begin
        fail("fabric_reset", "read in the first cycle after hresetn rose was refused");
      end else begin
        expect_equal("fabric_reset", "first read after the fabric reset", r.rdata, 32'(pulses_value));
      end
      access(make(1'b0, target, 32'h0, WORD), r);
      got = r.rdata;
      if (r.err) begin
        fail("fabric_reset", "read back after the fabric reset refused");
      end else if (got !== old_value && !(iteration[0] && got === new_value)) begin
        fail("fabric_reset", $sformatf("target holds 0x%08x, neither 0x%08x nor 0x%08x", got, old_value, new_value));
      end else begin
        pass("fabric_reset");
      end
      read_expect("fabric_reset", FRAMES, 32'(frames_before + 1));
      read_expect("fabric_reset", PULSES, 32'(pulses_value));
    end
  endtask

  int pulses_value = 1;
  int frames_count = 0;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frames_count = 0;
    end else if (ev_frame) begin
      frames_count++;
    end
  end

  // core reset at its minimum length, asserted at each point of a transfer
  task automatic test_core_sweep(logic steer, int latency, realtime span, realtime step);
    result_t     r;
    int          index;
    int          writes_before;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [15:0] target;
    logic [31:0] word;
    int          iteration;

    steer_min_latency = latency;
    steer_max_latency = latency;
    target = steer ? STEER + 16'h0300 : WIN_START;
    iteration = 0;
    for (realtime offset = 0.0; offset < span; offset += step) begin
      iteration++;
      wait_idle();
      old_value = steer ? $urandom : 32'($urandom_range(255, 1));
      new_value = steer ? ~old_value : (old_value ^ 32'h80);
      write_ok("core_reset", target, old_value);
      write_ok("core_reset", LOAD, 32'h0777);
      @(posedge hclk);
      #(real'($urandom_range(0, 999)) / 1000.0);
      index = completed;
      todo.push_back(make(1'b1, target, new_value, WORD));
      wait (issued > index);
      #(offset);
      core_reset_pulse(core_reset_ns);
      writes_before = steer_writes;
      wait (completed > index);
      r = results[index];
      if (r.err) begin
        note_waits("ERROR by core reset", r.waits);
      end
      word = steer_array[12'(target[13:2])];
      if (steer && !r.err && word !== new_value) begin
        fail("core_reset", "steering write answered OKAY but not performed");
      end else if (steer && word !== new_value && word !== old_value) begin
        fail("core_reset", "steering word corrupted");
      end else begin
        pass("core_reset");
      end

      // accesses in the first cycle after release are refused
      #(200.0);
      if (steer_writes != writes_before) begin
        fail("core_reset", "a write was performed after the core reset ended");
      end else begin
        pass("core_reset");
      end
      if (!steer) begin
        read_expect("core_reset", WIN_START, 32'h0);
      end else begin
        read_expect("core_reset", target, word);
      end
      read_expect("core_reset", LOAD, 32'h100);
      read_expect("core_reset", PULSES, 32'h1);
      expect_equal("core_reset", "untouched steering word", steer_array[16], 32'h600D_F00D);
    end
    pulses_value = 1;
  endtask

  // synchronized release, and the test-mode bypass
  task automatic test_reset_ctrl();
    int edges;

    for (int k = 0; k < 8; k++) begin
      wait_idle();
      #(real'($urandom_range(0, 7691)) / 1000.0);
      rst_n = 1'b0;
      #0.001;
      expect_equal("reset_ctrl", "core reset on assertion", 32'(core_rst_n), 32'd0);
      #(core_reset_ns);
      #(real'($urandom_range(0, 7691)) / 1000.0);
      rst_n = 1'b1;
      edges = 0;
      while (!core_rst_n) begin
        @(posedge clk);
        edges++;
        #0.001;
      end
      expect_equal("reset_ctrl", "clk edges to release", 32'(edges), 32'd2);
    end

    test_mode = 1'b1;
    for (int k = 0; k < 4; k++) begin
      #(real'($urandom_range(0, 7691)) / 1000.0);
      rst_n = 1'b0;
      #0.001;
      expect_equal("reset_ctrl", "test-mode assertion", 32'(core_rst_n), 32'd0);
      #(core_reset_ns);
      rst_n = 1'b1;
      #0.001;
      expect_equal("reset_ctrl", "test-mode release", 32'(core_rst_n), 32'd1);
    end
    test_mode = 1'b0;
    #(200.0);
    read_expect("reset_ctrl", ID, ID_VALUE);
  endtask

  task automatic test_core_first();
    result_t r;
    int      index;
    realtime edge_time;

    for (int k = 0; k < 160; k++) begin
      wait_idle();
      write_ok("core_first", LOAD, 32'h0999);
      @(posedge hclk);
      #(real'($urandom_range(0, 19999)) / 1000.0);
      rst_n = 1'b0;

      // refused while the core is in reset
      access(make(1'b1, WIN_START, 32'h55, WORD), r);
      if (!r.err) begin
        fail("core_first", "access while the core is in reset was accepted");
      end else begin
        pass("core_first");
        note_waits("ERROR in core reset", r.waits);
      end
      #(core_reset_ns);

      // the transfer is driven at this edge and sampled at the first edge after release
      @(posedge hclk);
      #1;
      index = completed;
      todo.push_back(make(1'b1, LOAD, 32'h0ABC, WORD));
      @(posedge hclk);
      edge_time = $realtime;
      #(0.1 + real'($urandom_range(0, k[0] ? 19800 : 5000)) / 1000.0);
      rst_n = 1'b1;
      wait (completed > index);
      r = results[index];
      if (!r.err) begin
        fail("core_first", $sformatf("access in the first cycle after rst_n rose (%0.3f ns before the edge) was accepted",
                                     edge_time + HCLK_NS - $realtime));
      end else begin
        pass("core_first");
      end

      // and performed normally from 80 ns after release
      #(80.0);
      write_ok("core_first", WIN_START, 32'h66);
      read_expect("core_first", WIN_START, 32'h66);
      read_expect("core_first", LOAD, 32'h100);
    end
  endtask

  // both resets at their minimum lengths, asserted and released in any order
  task automatic test_both(int rounds);
    result_t     r;
    int          index;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] word;
    realtime     core_delay;
    realtime     fabric_delay;
    int          first;
    logic        load_ok;
    realtime     load_time;

    steer_min_latency = 1;
    steer_max_latency = 144;
    for (int k = 0; k < rounds; k++) begin
      wait_idle();
      old_value = $urandom;
      new_value = ~old_value;
      write_ok("both_resets", STEER + 16'h0400, old_value);
      write_ok("both_resets", WIN_START, 32'h21);
      @(posedge hclk);
      #(real'($urandom_range(0, 999)) / 1000.0);
      index = completed;
      todo.push_back(make(1'b1, STEER + 16'h0400, new_value, WORD));
      wait (issued > index);
      core_delay   = real'($urandom_range(0, 1400000)) / 1000.0;
      fabric_delay = real'($urandom_range(0, 1400000)) / 1000.0;
      first = index + 1;
      fork
        begin
          #(core_delay);
          core_reset_pulse(core_reset_ns);
        end
        begin
          #(fabric_delay);
          fabric_reset_pulse(fabric_reset_ns, make(1'b1, LOAD, 32'h0F0F, WORD));
        end
      join
      wait (completed > first);
      #(300.0);
      r = results[first];
      load_ok = !r.err && !r.aborted;
      load_time = result_times[first];
      word = steer_array[12'h100];
      if (steer_write_time > core_release_time) begin
        fail("both_resets", "a steering write was performed after the core reset ended");
      end else if (word !== old_value && word !== new_value) begin
        fail("both_resets", "steering word corrupted");
      end else begin
        pass("both_resets");
      end
      access(make(1'b0, LOAD, 32'h0, WORD), r);
      if (r.err) begin
        fail("both_resets", "read after both resets refused");
      end else if (r.rdata !== 32'h100 && r.rdata !== 32'h0F0F) begin
        fail("both_resets", $sformatf("LOAD is 0x%08x after both resets", r.rdata));
      end else if (load_ok && load_time > core_release_time && r.rdata !== 32'h0F0F) begin
        fail("both_resets", "first write after the fabric reset answered OKAY but lost");
      end else if (!load_ok && r.rdata !== 32'h100) begin
        fail("both_resets", "first write after the fabric reset refused but performed");
      end else begin
        pass("both_resets");
      end
      read_expect("both_resets", WIN_START, 32'h0);
      read_expect("both_resets", STEER + 16'h0400, word);
      read_expect("both_resets", ID, ID_VALUE);
      expect_equal("both_resets", "untouched steering word", steer_array[16], 32'h600D_F00D);
    end
  endtask

  // watchdog
  realtime limit_ns = 3000000.0;

  initial begin
    if ($value$plusargs("limit_ns=%f", limit_ns)) begin
    end
    #(limit_ns);
    fail("watchdog", "the test did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  string test_name = "regs";

  initial begin
    for (int k = 0; k < 4096; k++) begin
      steer_array[k] = {20'hA5A5A, 12'(k)};
    end
    steer_array[16] = 32'h600D_F00D;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("core_reset_ns=%f", core_reset_ns)) begin
    end
    if ($value$plusargs("fabric_reset_ns=%f", fabric_reset_ns)) begin
    end
    $display("test %s, clk phase %0.3f ns, core reset %0.1f ns, fabric reset %0.1f ns",
             test_name, clk_phase, core_reset_ns, fabric_reset_ns);

    power_on();
    case (test_name)
      "regs": begin
        test_registers();
        test_errors();
        test_steering();
        test_back_to_back();
      end
      "fabric": begin
        test_fabric_first();
        write_ok("fabric_reset", PULSES, 32'h5A);
        pulses_value = 32'h5A;
        test_fabric_sweep(1'b0, 1, 240.0, 1.3);
        test_fabric_sweep(1'b1, 144, 1400.0, 7.1);
      end
      "core": begin
        test_reset_ctrl();
        test_core_first();
        test_core_sweep(1'b0, 1, 240.0, 1.3);
        test_core_sweep(1'b1, 1, 300.0, 3.1);
        test_core_sweep(1'b1, 144, 1400.0, 7.1);
      end
      "both": begin
        test_both(60);
      end
      default: begin
        fail("setup", {"unknown test ", test_name});
      end
    endcase
    wait_idle();

    foreach (passes[name]) begin
      $display("check %-16s passed %0d, failed %0d", name, passes[name], failures.exists(name) ? failures[name] : 0);
    end
    foreach (failures[name]) begin
      if (!passes.exists(name)) begin
        $display("check %-16s passed 0, failed %0d", name, failures[name]);
      end
    end
    foreach (wait_count[kind]) begin
      $display("wait states %-20s %0d to %0d over %0d transfers", kind, wait_min[kind], wait_max[kind], wait_count[kind]);
    end
    $display("longest steering access %0d core cycles", steer_longest);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
