// Checks of the low-power revision's clock gates, run beside the locked bench (tb/capon_tb.sv) by
// make lp-checks (RTL, every run of the description) and make GRADE=lp lp-gate-checks (the
// synthesized and base layout netlists with the kit's cells). They are not among the description's
// bench files, since the sign-off command's design check refuses a bench that reaches inside the
// design, as these bind statements do.
//
// Nothing here drives the design. Two kinds of monitor are bound in:
//  - capon_lp_phases into the top level `capon`, where it reads only the ports, which the RTL and
//    the netlists share: the core reset, AHB-Lite writes of CTRL, snapshot beats and pixels;
//  - capon_lp_gate_mon into every sg13g2_slgcp_1, the kit's clock-gate cell, which the RTL
//    instantiates through clock_gate and which the netlists keep under the same instance path.
//    It counts the rising edges of GCLK and knows its gate by the instance path.
//
// Rules, for the revision's new gates (instance names u_fill_gate, u_chan_gate and u_pipe_gate in
// snap_in; u_bus_gate, u_chain_gate, u_operand_gate and u_square_gate in each solve_lane;
// u_unit_gate in load_unit and in chol_unit):
//  1. closed when its unit has nothing to do: no GCLK edge with scan_en low while the block is
//     idle at its ports, from 8 core clock cycles after rst_n rises to the first hclk edge of
//     the data phase of a CTRL write with START set, and from 64 cycles after a frame's 4,096th pixel to the next START unless the last
//     CTRL write set CONT (specification, "Frame sequence": nothing runs without a frame);
//  2. open when it works: in each frame, every new gate opens; each lane's squarer gates open
//     exactly in the two cycles of each of the 16 y(j) of every pixel that the lane images, so
//     they give 32 edges a pixel of that lane (pixel mod 6), no fewer and no more;
//  3. the snapshot buffer's gate opens at most once for each beat taken, the channel copy's at
//     most once for every four beats, and the operand pipeline's at most 40 times for each
//     channel copy (32 entries, 7 cycles of tail, one of start); load_unit's and chol_unit's
//     engine gates open at most 2,000 times for each of the 16 gates of a frame (specification: loading and factorization
//     take at most 2,000 cycles a gate).
//  4. open in reset: each new gate passes a clock edge during every core reset (rst_n low) of three
//     cycles or more, so that registers without a reset take their values as on the free clock; the
//     squarer's two gates, which take the lane's own gated clock, pass what that clock passes.
// A frame cut by rst_n is not judged by rules 2 and 3.
//
// It also prints the workload's phases as FIGURE lines in ns, for the power split's windows:
//   lp_start_ns    the hclk edge that completes the data phase of the first CTRL write with START
//   lp_acc_end_ns  the clk edge of the last snapshot beat taken before the first pixel
package capon_lp_pkg;
  // set by capon_lp_phases from the ports
  bit idle = 1'b0;
  bit counting = 1'b0;
  bit in_reset = 1'b0;
  int unsigned edges[string];
  int unsigned reset_edges[string];
  int unsigned errors = 0;

  function automatic bit is_new_gate(input string path);
    string kinds[8] = '{"u_fill_gate", "u_chan_gate", "u_pipe_gate", "u_bus_gate", "u_chain_gate",
                        "u_operand_gate", "u_square_gate", "u_unit_gate"};
    foreach (kinds[k]) begin
      if (has(path, {".", kinds[k], "."})) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit has(input string text, input string part);
    if (part.len() > text.len()) return 1'b0;
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  // the instance path without the bench's prefix and the netlist's escapes
  function automatic string gate_path(input string raw);
    string clean;
    int start;
    clean = "";
    for (int i = 0; i < raw.len(); i++) begin
      if (raw[i] != "\\" && raw[i] != " ") clean = {clean, raw.substr(i, i)};
    end
    start = 0;
    for (int i = 0; i + 5 <= clean.len(); i++) begin
      if (clean.substr(i, i + 4) == ".dut.") begin
        start = i + 5;
        break;
      end
    end
    clean = clean.substr(start, clean.len() - 1);
    // the monitor's own name
    if (clean.len() > 9 && clean.substr(clean.len() - 9, clean.len() - 1) == ".u_lp_mon") begin
      clean = clean.substr(0, clean.len() - 10);
    end
    return clean;
  endfunction
endpackage

module capon_lp_gate_mon (
  input logic CLK,
  input logic GATE,
  input logic SCE,
  input logic GCLK
);
  string path;
  bit    watched;

  initial begin
    path = capon_lp_pkg::gate_path($sformatf("%m"));
    watched = capon_lp_pkg::is_new_gate(path);
    if (watched) begin
      capon_lp_pkg::edges[path] = 0;
      capon_lp_pkg::reset_edges[path] = 0;
    end
  end

  always @(posedge GCLK) begin
    if (watched) begin
      if (capon_lp_pkg::idle && SCE === 1'b0) begin
        capon_lp_pkg::errors++;
        $error("lp gate %s: open at %0.1f ns while the block is idle", path, $realtime);
      end
      if (capon_lp_pkg::counting) capon_lp_pkg::edges[path]++;
      if (capon_lp_pkg::in_reset) capon_lp_pkg::reset_edges[path]++;
    end
  end
endmodule

module capon_lp_phases (
  input logic        clk,
  input logic        rst_n,
  input logic        hclk,
  input logic        hresetn,
  input logic        snap_valid,
  input logic        snap_ready,
  input logic [47:0] pix_data,
  input logic        pix_valid,
  input logic        pix_ready,
  input logic        ahb_hsel,
  input logic [15:0] ahb_haddr,
  input logic [1:0]  ahb_htrans,
  input logic        ahb_hwrite,
  input logic [31:0] ahb_hwdata,
  input logic        ahb_hready,
  input logic        ahb_hreadyout
);
  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam int FRAME_PIXELS = 4096;
  localparam int LANES = 6;
  localparam int RESET_MARGIN = 8;
  localparam int DRAIN_MARGIN = 64;
  localparam int EDGES_PER_PIXEL = 32;
  localparam int GATES = 16;
  localparam int LOAD_FACTOR_CYCLES = 2000;

  logic    ctrl_write_pending = 1'b0;
  bit      cont = 1'b0;
  bit      running = 1'b0;
  bit      start_seen = 1'b0;
  bit      figures_done = 1'b0;
  int      after_reset = 0;
  int      drain = -1;
  int      frame_pixels = 0;
  int      frames = 0;
  longint  beats = 0;
  longint  beats_before_pixels = 0;
  int      lane_pixels[LANES];
  realtime start_ns = -1.0;
  realtime acc_end_ns = -1.0;

  function automatic void fail(input string message);
    capon_lp_pkg::errors++;
    $error("lp checks: %s", message);
  endfunction

  task automatic clear_counts();
    foreach (capon_lp_pkg::edges[p]) capon_lp_pkg::edges[p] = 0;
    foreach (lane_pixels[k]) lane_pixels[k] = 0;
    beats = 0;
    frame_pixels = 0;
  endtask

  function automatic int unsigned count_of(input string path);
    if (!capon_lp_pkg::edges.exists(path)) begin
      fail($sformatf("no clock gate %s in the design", path));
      return 0;
    end
    return capon_lp_pkg::edges[path];
  endfunction

  // A build whose cells are read as logic, with no instance of sg13g2_slgcp_1, binds no monitor,
  // and rules 2 and 3 are then not judged; make lp-gate-checks fails a netlist run that judged no
  // frame.
  bit no_cells_said = 1'b0;

  // rules 2 and 3 at the end of a whole frame
  task automatic judge_frame();
    int unsigned fill;
    int unsigned chan;
    int unsigned pipe;
    int unsigned load;
    int unsigned chol;
    int unsigned want;
    string lane;
    if (capon_lp_pkg::edges.size() == 0) begin
      if (!no_cells_said) $display("lp checks: no clock-gate cell is bound in this build, so the gate rules are not judged");
      no_cells_said = 1'b1;
      return;
    end
    fill = count_of("u_snap_in.u_fill_gate.u_cell");
    chan = count_of("u_snap_in.u_chan_gate.u_cell");
    pipe = count_of("u_snap_in.u_pipe_gate.u_cell");
    if (fill == 0 || chan == 0 || pipe == 0) fail($sformatf("frame %0d: a snap_in gate never opened (%0d, %0d, %0d)", frames, fill, chan, pipe));
    if (fill > beats) fail($sformatf("frame %0d: snapshot buffer gate opened %0d times for %0d beats", frames, fill, beats));
    if (64'(chan) * 4 > beats) fail($sformatf("frame %0d: channel copy gate opened %0d times for %0d beats", frames, chan, beats));
    if (pipe > 40 * chan) fail($sformatf("frame %0d: operand pipeline gate opened %0d times for %0d channel copies", frames, pipe, chan));
    load = count_of("u_load_unit.u_unit_gate.u_cell");
    if (load == 0 || load > GATES * LOAD_FACTOR_CYCLES) begin
      fail($sformatf("frame %0d: load_unit's gate opened %0d times, not 1 to %0d", frames, load, GATES * LOAD_FACTOR_CYCLES));
    end
    chol = count_of("u_chol_unit.u_unit_gate.u_cell");
    if (chol == 0 || chol > GATES * LOAD_FACTOR_CYCLES) begin
      fail($sformatf("frame %0d: chol_unit's engine gate opened %0d times, not 1 to %0d", frames, chol, GATES * LOAD_FACTOR_CYCLES));
    end
    for (int k = 0; k < LANES; k++) begin
      lane = $sformatf("g_lane[%0d].u_solve_lane.", k);
      want = EDGES_PER_PIXEL * lane_pixels[k];
      foreach (capon_lp_pkg::edges[p]) begin
        if (capon_lp_pkg::has(p, lane) && (capon_lp_pkg::has(p, ".u_operand_gate.") || capon_lp_pkg::has(p, ".u_square_gate."))) begin
          if (capon_lp_pkg::edges[p] != want) begin
            fail($sformatf("frame %0d: %s opened %0d times for %0d pixels of the lane, not %0d", frames, p, capon_lp_pkg::edges[p], lane_pixels[k], want));
          end
        end
        if (capon_lp_pkg::has(p, lane) && capon_lp_pkg::edges[p] == 0) begin
          fail($sformatf("frame %0d: %s never opened", frames, p));
        end
      end
    end
    $display("lp checks: frame %0d, %0d beats, gates snap_in %0d/%0d/%0d, load_unit %0d, chol_unit %0d, lane 0 %0d pixels",
             frames, beats, fill, chan, pipe, load, chol, lane_pixels[0]);
  endtask

  // AHB-Lite: the address phase is taken with HREADY high, and the data phase ends at the next
  // edge with HREADYOUT high. The core may act on the write during its wait states, so the block
  // counts as running from the first hclk edge of the data phase, when HWDATA is valid; the FIGURE
  // is the edge that completes it.
  logic data_phase_first = 1'b0;
  always @(posedge hclk) begin
    if (!hresetn) begin
      ctrl_write_pending <= 1'b0;
      data_phase_first <= 1'b0;
    end else begin
      if (ctrl_write_pending && data_phase_first && ahb_hwdata[0] && !running && rst_n) begin
        clear_counts();
        running = 1'b1;
        drain = -1;
        capon_lp_pkg::idle = 1'b0;
        capon_lp_pkg::counting = 1'b1;
      end
      data_phase_first <= 1'b0;
      if (ahb_hreadyout) begin
        if (ctrl_write_pending) begin
          cont <= ahb_hwdata[1];
          if (ahb_hwdata[0] && !start_seen) begin
            start_ns = $realtime;
            start_seen = 1'b1;
            $display("FIGURE lp_start_ns %0.0f", start_ns);
          end
        end
        ctrl_write_pending <= ahb_hsel && ahb_htrans[1] && ahb_hwrite && ahb_hready && ahb_haddr == REG_CTRL;
        data_phase_first <= ahb_hsel && ahb_htrans[1] && ahb_hwrite && ahb_hready && ahb_haddr == REG_CTRL;
      end
    end
  end

  // rule 4: open in reset. Every new gate passes an edge during each core reset of 3 cycles or more.
  int reset_cycles = 0;
  always @(posedge clk) begin
    if (!rst_n) begin
      if (reset_cycles == 0) foreach (capon_lp_pkg::reset_edges[p]) capon_lp_pkg::reset_edges[p] = 0;
      reset_cycles++;
      capon_lp_pkg::in_reset = 1'b1;
    end else if (reset_cycles > 0) begin
      if (reset_cycles >= 3) begin
        foreach (capon_lp_pkg::reset_edges[p]) begin
          // the squarer's gates take the lane's own gated clock, which the lane's gate (as in
          // design.json) holds closed in reset, so they can pass only what it passes
          if (capon_lp_pkg::reset_edges[p] == 0 && !capon_lp_pkg::has(p, ".u_operand_gate.") && !capon_lp_pkg::has(p, ".u_square_gate.")) fail($sformatf("%s passed no edge in a core reset of %0d cycles", p, reset_cycles));
        end
      end
      reset_cycles = 0;
      capon_lp_pkg::in_reset = 1'b0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      // a reset ends any frame unjudged
      capon_lp_pkg::idle = 1'b0;
      capon_lp_pkg::counting = 1'b0;
      running = 1'b0;
      after_reset = 0;
      drain = -1;
    end else begin
      if (after_reset < RESET_MARGIN) begin
        after_reset++;
        if (after_reset == RESET_MARGIN && !running) capon_lp_pkg::idle = 1'b1;
      end
      if (snap_valid && snap_ready) begin
        beats++;
        if (!figures_done) begin
          acc_end_ns = $realtime;
          beats_before_pixels++;
        end
      end
      if (pix_valid && pix_ready) begin
        if (!figures_done) begin
          figures_done = 1'b1;
          $display("FIGURE lp_acc_end_ns %0.0f", acc_end_ns);
        end
        if (running) begin
          lane_pixels[int'(pix_data[43:36]) % LANES]++;
          frame_pixels++;
          if (frame_pixels == FRAME_PIXELS) drain = DRAIN_MARGIN;
        end
      end
      if (drain > 0) begin
        drain--;
      end else if (drain == 0) begin
        drain = -1;
        frames++;
        judge_frame();
        clear_counts();
        if (!cont) begin
          running = 1'b0;
          capon_lp_pkg::counting = 1'b0;
          capon_lp_pkg::idle = 1'b1;
        end
      end
    end
  end
endmodule

bind capon capon_lp_phases u_lp_phases (.*);
bind sg13g2_slgcp_1 capon_lp_gate_mon u_lp_mon (.*);
