`timescale 1ns/1ps

module covariance_tb;

    localparam int MAX_STIM   = 16384;
    localparam int MAX_FRAMES = 3;
    localparam int RESET_CYCLES = 3;
    localparam int ENTRIES    = 128;
    localparam int ITEMS      = 136;
    localparam int LOAD_WORDS = ITEMS + 1;

    // vectors
    logic [31:0] cfg   [64];
    logic [63:0] stim  [MAX_STIM];
    logic [63:0] sums  [MAX_FRAMES * 16 * ENTRIES];
    logic [63:0] loads [MAX_FRAMES * 16 * LOAD_WORDS];

    string case_name;
    string folder;
    int    frames;
    int    stim_count;
    int    stim_rounds;
    int    ready_pct;

    // failures by check
    int fail_ready;
    int fail_issue;
    int fail_sum;
    int fail_load;
    int fail_meta;
    int fail_stream_err;
    int fail_written;
    int fail_done;
    int checked_beats;
    int checked_sums;
    int checked_words;

    logic clk = 1'b0;
    logic rst_n = 1'b1;

    always #3.846 clk = ~clk;

    // design under test
    logic [47:0] snap_data;
    logic        snap_valid;
    logic        snap_sop;
    logic        snap_ready;
    logic        acc_start;
    logic [7:0]  win_start;
    logic [7:0]  pulses;
    logic        acc_done;
    logic        ev_stream_err;
    logic [15:0] written;
    logic        acc_en;
    logic        acc_valid;
    logic        acc_first;
    logic [8:0]  acc_addr;
    logic [24:0] acc_re [4];
    logic [24:0] acc_im [4];

    logic        ld_start;
    logic [3:0]  ld_gate;
    logic        ld_start_bank;
    logic [15:0] load_f;
    logic [3:0]  load_rd_en;
    logic [8:0]  load_rd_addr;
    logic [31:0] rd_re [4];
    logic [31:0] rd_im [4];
    logic        ld_valid;
    logic        ld_ready;
    logic        ld_bank;
    logic        ld_diag;
    logic [6:0]  ld_index;
    logic [47:0] ld_data;
    logic        ld_last;
    logic [22:0] ld_floor;
    logic [5:0]  ld_shift;
    logic        ld_zero;

    logic        bench_rd;
    logic [8:0]  bench_rd_addr;
    logic        bench_rd_en;

    snap_in u_snap_in (
        .clk           (clk),
        .rst_n         (rst_n),
        .snap_data     (snap_data),
        .snap_valid    (snap_valid),
        .snap_sop      (snap_sop),
        .snap_ready    (snap_ready),
        .acc_start     (acc_start),
        .win_start     (win_start),
        .pulses        (pulses),
        .acc_done      (acc_done),
        .ev_stream_err (ev_stream_err),
        .written       (written),
        .acc_en        (acc_en),
        .acc_valid     (acc_valid),
        .acc_first     (acc_first),
        .acc_addr      (acc_addr),
        .acc_re_0      (acc_re[0]),
        .acc_im_0      (acc_im[0]),
        .acc_re_1      (acc_re[1]),
        .acc_im_1      (acc_im[1]),
        .acc_re_2      (acc_re[2]),
        .acc_im_2      (acc_im[2]),
        .acc_re_3      (acc_re[3]),
        .acc_im_3      (acc_im[3])
    );

    for (genvar k = 0; k < 4; k++) begin : g_lane
        acc_lane u_acc_lane (
            .clk       (clk),
            .rst_n     (rst_n),
            .scan_en   (1'b0),
            .acc_en    (acc_en),
            .acc_valid (acc_valid),
            .acc_first (acc_first),
            .acc_addr  (acc_addr),
            .acc_re    (acc_re[k]),
            .acc_im    (acc_im[k]),
            .rd_en     (bench_rd ? bench_rd_en : load_rd_en[k]),
            .rd_addr   (bench_rd ? bench_rd_addr : load_rd_addr),
            .rd_re     (rd_re[k]),
            .rd_im     (rd_im[k])
        );
    end

    load_unit u_load_unit (
        .clk           (clk),
        .rst_n         (rst_n),
        .ld_start      (ld_start),
        .ld_gate       (ld_gate),
        .ld_start_bank (ld_start_bank),
        .load_f        (load_f),
        .written       (written),
        .rd_en_0       (load_rd_en[0]),
        .rd_en_1       (load_rd_en[1]),
        .rd_en_2       (load_rd_en[2]),
        .rd_en_3       (load_rd_en[3]),
        .rd_addr       (load_rd_addr),
        .rd_re_0       (rd_re[0]),
        .rd_im_0       (rd_im[0]),
        .rd_re_1       (rd_re[1]),
        .rd_im_1       (rd_im[1]),
        .rd_re_2       (rd_re[2]),
        .rd_im_2       (rd_im[2]),
        .rd_re_3       (rd_re[3]),
        .rd_im_3       (rd_im[3]),
        .ld_valid      (ld_valid),
        .ld_ready      (ld_ready),
        .ld_bank       (ld_bank),
        .ld_diag       (ld_diag),
        .ld_index      (ld_index),
        .ld_data       (ld_data),
        .ld_last       (ld_last),
        .ld_floor      (ld_floor),
        .ld_shift      (ld_shift),
        .ld_zero       (ld_zero)
    );

    // beat source
    int          beat_cursor;
    int          gap_left;
    int          total_beats;
    int          beat_limit;
    logic        beat_taken;
    logic        beat_completes;

    logic [63:0] current_record;

    assign beat_taken     = snap_valid & snap_ready;
    assign current_record = stim[beat_cursor % stim_count];
    assign beat_completes = current_record[49];

    always @(posedge clk) begin
        int          next_cursor;
        int          next_gap;
        logic [63:0] next_record;
        next_cursor = beat_taken ? beat_cursor + 1 : beat_cursor;
        next_record = stim[next_cursor % stim_count];
        if (beat_taken) begin
            next_gap = int'(next_record[63:56]);
        end else begin
            next_gap = (gap_left > 0) ? gap_left - 1 : 0;
        end
        beat_cursor <= next_cursor;
        gap_left    <= next_gap;
        snap_valid  <= (next_cursor < beat_limit) && (next_gap == 0);
        snap_data   <= next_record[47:0];
        snap_sop    <= next_record[48];
    end

    // acceptance and buffer rules
    // full_count follows the two snapshot buffers. A buffer fills at the beat
    // that completes a kept snapshot and is free after its 32nd entry issues.
    int   frame;
    logic in_phase;
    int   accepted;
    int   consumed;
    int   full_count;
    logic complete_prev;
    logic freed_prev;
    int   entries_issued;
    int   stream_errs;
    int   done_pulses;

    always @(posedge clk) begin
        int   full_now;
        if (!rst_n) begin
            if (snap_ready !== 1'b0) begin
                fail_ready++;
                $display("FAIL ready: snap_ready is %b in reset", snap_ready);
            end
            in_phase       <= 1'b0;
            full_count     <= 0;
            complete_prev  <= 1'b0;
            freed_prev     <= 1'b0;
            entries_issued <= 0;
        end else begin
            full_now = full_count + int'(complete_prev) - int'(freed_prev);
            if (snap_ready !== (in_phase && full_now < 2)) begin
                fail_ready++;
                if (fail_ready < 10) begin
                    $display("FAIL ready: frame %0d beat %0d snap_ready %b, expected phase %b with %0d full buffers",
                             frame, accepted, snap_ready, in_phase, full_now);
                end
            end
            if (acc_valid !== (full_now > 0)) begin
                fail_issue++;
                if (fail_issue < 10) begin
                    $display("FAIL issue: frame %0d acc_valid %b with %0d full buffers", frame, acc_valid, full_now);
                end
            end
            if (acc_start) begin
                in_phase      <= 1'b1;
                accepted      <= 0;
                full_count    <= 0;
                complete_prev <= 1'b0;
                freed_prev    <= 1'b0;
            end else begin
                full_count    <= full_now;
                complete_prev <= beat_taken & beat_completes;
                freed_prev    <= acc_valid && (entries_issued % 32 == 31);
                if (beat_taken) begin
                    accepted <= accepted + 1;
                    checked_beats++;
                    if (accepted + 1 == consumed) begin
                        in_phase <= 1'b0;
                    end
                end
            end
            if (acc_valid) begin
                entries_issued <= entries_issued + 1;
            end
            if (ev_stream_err) begin
                stream_errs <= stream_errs + 1;
            end
            if (acc_done) begin
                done_pulses <= done_pulses + 1;
                if (in_phase || full_now != 0) begin
                    fail_done++;
                    $display("FAIL done: acc_done in frame %0d with the phase open (%0d of %0d beats) or %0d full buffers",
                             frame, accepted, consumed, full_now);
                end
            end
        end
    end

    // loaded words
    int   load_gate;
    int   load_item;
    int   load_base;
    logic load_active;
    logic [31:0] ready_state;

    always @(posedge clk) begin
        ready_state = ready_state ^ (ready_state << 13);
        ready_state = ready_state ^ (ready_state >> 17);
        ready_state = ready_state ^ (ready_state << 5);
        ld_ready <= int'(ready_state % 100) < ready_pct;
        if (ld_valid && ld_ready) begin
            logic [63:0] expect_word;
            logic [63:0] meta;
            logic [63:0] seen;
            expect_word = loads[load_base + load_item];
            seen = {7'd0, ld_last, ld_diag, ld_index, ld_data};
            if (!load_active) begin
                fail_load++;
                $display("FAIL load: word with no load running");
            end else if (seen !== expect_word) begin
                fail_load++;
                if (fail_load < 10) begin
                    $display("FAIL load: frame %0d gate %0d item %0d got last %b diag %b index %0d data %012h, expected %014h",
                             frame, load_gate, load_item, ld_last, ld_diag, ld_index, ld_data, expect_word);
                end
            end
            checked_words++;
            if (ld_last) begin
                meta = loads[load_base + ITEMS];
                if (ld_floor !== meta[22:0] || ld_shift !== meta[37:32] || ld_zero !== meta[40] || ld_bank !== load_gate[0]) begin
                    fail_meta++;
                    $display("FAIL meta: frame %0d gate %0d floor %0d shift %0d zero %b bank %b, expected floor %0d shift %0d zero %b",
                             frame, load_gate, ld_floor, $signed(ld_shift), ld_zero, ld_bank, meta[22:0], $signed(meta[37:32]), meta[40]);
                end
            end
            load_item <= load_item + 1;
        end
    end

    // frame sequence
    task automatic cycles(input int count);
        repeat (count) @(posedge clk);
    endtask

    // covariance read-back
    // Requests come from a clocked process, like those of the load unit,
    // because the lane registers run on the gated clock.
    logic        readback_run;
    int          readback_frame;
    int          readback_addr;
    logic [3:0]  readback_valid;
    logic [8:0]  readback_pipe [4];

    always @(posedge clk) begin
        int mask;
        mask = int'(cfg[8 + readback_frame*8 + 5]);
        bench_rd_en   <= readback_run;
        bench_rd_addr <= 9'(readback_addr);
        if (readback_run) begin
            readback_addr <= readback_addr + 1;
            if (readback_addr == 511) begin
                readback_run <= 1'b0;
            end
        end
        readback_valid   <= {readback_valid[2:0], bench_rd_en};
        readback_pipe[0] <= bench_rd_addr;
        for (int n = 1; n < 4; n++) begin
            readback_pipe[n] <= readback_pipe[n-1];
        end
        if (readback_valid[3] && mask[readback_pipe[3][8:5]]) begin
            for (int k = 0; k < 4; k++) begin
                int          g;
                int          e;
                logic [63:0] expect_word;
                g = int'(readback_pipe[3][8:5]);
                e = 4 * int'(readback_pipe[3][4:0]) + k;
                expect_word = sums[(readback_frame*16 + g)*ENTRIES + e];
                checked_sums++;
                if ({rd_im[k], rd_re[k]} !== expect_word) begin
                    fail_sum++;
                    if (fail_sum < 10) begin
                        $display("FAIL sum: frame %0d gate %0d entry %0d got re %0d im %0d, expected re %0d im %0d",
                                 readback_frame, g, e, $signed(rd_re[k]), $signed(rd_im[k]),
                                 $signed(expect_word[31:0]), $signed(expect_word[63:32]));
                    end
                end
            end
        end
    end

    task automatic read_back(input int f);
        readback_frame <= f;
        readback_addr  <= 0;
        readback_run   <= 1'b1;
        @(posedge clk);
        while (readback_run || readback_valid != 4'd0 || bench_rd_en) begin
            @(posedge clk);
        end
    endtask

    int load_cycles_max;
    int load_cycles_min;

    // An abort word of 1 + gate * 256 + item stops the loads with a core reset
    // right after that item of that gate is taken.
    task automatic load_all(input int f, output logic aborted);
        int abort_word;
        abort_word = int'(cfg[8 + f*8 + 7]);
        aborted    = 1'b0;
        for (int g = 0; g < 16 && !aborted; g++) begin
            int waited;
            int want;
            want = ITEMS;
            if (abort_word != 0 && (abort_word - 1) / 256 == g) begin
                want = (abort_word - 1) % 256 + 1;
            end
            load_gate     <= g;
            load_item     <= 0;
            load_base     <= (f*16 + g) * LOAD_WORDS;
            load_active   <= 1'b1;
            ld_start      <= 1'b1;
            ld_gate       <= 4'(g);
            ld_start_bank <= 1'(g);
            @(posedge clk);
            ld_start <= 1'b0;
            waited = 1;
            // poll between edges, so that a reset lands before the next word
            while (load_item < want && waited < 5000) begin
                @(negedge clk);
                waited++;
            end
            expected_words += want;
            if (load_item != want) begin
                fail_load++;
                $display("FAIL load: frame %0d gate %0d gave %0d of %0d words", f, g, load_item, want);
            end
            if (want != ITEMS) begin
                aborted     = 1'b1;
                rst_n       = 1'b0;
                load_active = 1'b0;
                $display("frame %0d: core reset after word %0d of gate %0d", f, want - 1, g);
                break;
            end
            if (waited > load_cycles_max) begin
                load_cycles_max = waited;
            end
            if (waited < load_cycles_min) begin
                load_cycles_min = waited;
            end
            load_active <= 1'b0;
            cycles(3);
        end
    endtask

    int expected_words;

    initial begin
        int   waited;
        int   limit;
        logic in_reset;
        logic aborted;
        fail_ready = 0;
        fail_issue = 0;
        fail_sum = 0;
        fail_load = 0;
        fail_meta = 0;
        fail_stream_err = 0;
        fail_written = 0;
        fail_done = 0;
        checked_beats = 0;
        checked_sums = 0;
        checked_words = 0;
        expected_words = 0;
        in_reset = 1'b0;
        load_cycles_max = 0;
        load_cycles_min = 1 << 30;

        // reset by an edge, so that it acts before the first clock
        #1;
        rst_n = 1'b0;

        if (!$value$plusargs("case=%s", case_name)) begin
            case_name = "random";
        end
        if (!$value$plusargs("dir=%s", folder)) begin
            folder = "tests/cases/covariance";
        end
        $readmemh({folder, "/", case_name, ".cfg.hex"}, cfg);
        $readmemh({folder, "/", case_name, ".stim.hex"}, stim);
        $readmemh({folder, "/", case_name, ".sums.hex"}, sums);
        $readmemh({folder, "/", case_name, ".load.hex"}, loads);
        frames      = int'(cfg[0]);
        stim_count  = int'(cfg[1]);
        stim_rounds = int'(cfg[2]);
        ready_pct   = int'(cfg[3]);
        ready_state = cfg[4] | 32'd1;
        total_beats = stim_count * stim_rounds;
        beat_limit  = total_beats;
        beat_cursor = 0;
        gap_left    = int'(stim[0][63:56]);
        snap_valid  = 1'b0;
        snap_data   = 48'd0;
        snap_sop    = 1'b0;
        acc_start   = 1'b0;
        win_start   = 8'd0;
        pulses      = 8'd0;
        ld_start    = 1'b0;
        ld_gate     = 4'd0;
        ld_start_bank = 1'b0;
        load_f      = 16'd0;
        load_active = 1'b0;
        load_item   = 0;
        load_base   = 0;
        load_gate   = 0;
        bench_rd    = 1'b0;
        readback_run = 1'b0;
        readback_frame = 0;
        readback_addr = 0;
        frame       = 0;
        consumed    = 0;
        accepted    = 0;
        stream_errs = 0;
        done_pulses = 0;
        $display("case %s: %0d frames, %0d beats x %0d", case_name, frames, stim_count, stim_rounds);

        cycles(5);
        rst_n <= 1'b1;
        cycles(5);

        for (int f = 0; f < frames; f++) begin
            frame       <= f;
            consumed    <= int'(cfg[8 + f*8 + 3]);
            stream_errs <= 0;
            done_pulses <= 0;
            win_start   <= cfg[8 + f*8][7:0];
            pulses      <= cfg[8 + f*8 + 1][7:0];
            load_f      <= cfg[8 + f*8 + 2][15:0];
            if (cfg[8 + f*8 + 6] != 0) begin
                consumed <= 1 << 30;
            end
            // Resets change between clock edges, and the frame after a reset
            // starts in the first cycle after it.
            if (in_reset) begin
                cycles(RESET_CYCLES);
                @(negedge clk);
                rst_n    = 1'b1;
                in_reset = 1'b0;
            end else begin
                @(negedge clk);
            end
            acc_start = 1'b1;
            if (cfg[8 + f*8 + 6] != 0) begin
                beat_limit = beat_cursor + int'(cfg[8 + f*8 + 6]);
            end
            @(negedge clk);
            acc_start = 1'b0;

            if (cfg[8 + f*8 + 6] != 0) begin
                waited = 0;
                while (accepted < int'(cfg[8 + f*8 + 6]) && waited < 100000) begin
                    @(posedge clk);
                    waited++;
                end
                cycles(20);
                $display("frame %0d: core reset after %0d beats, %0d entries issued", f, accepted, entries_issued);
                @(negedge clk);
                rst_n      = 1'b0;
                beat_limit = total_beats;
                in_reset   = 1'b1;
                continue;
            end

            limit  = 40 * int'(cfg[8 + f*8 + 3]) + 2000;
            waited = 0;
            while (done_pulses == 0 && waited < limit) begin
                @(posedge clk);
                waited++;
            end
            if (done_pulses == 0) begin
                fail_done++;
                $display("FAIL done: no acc_done in frame %0d after %0d cycles (%0d of %0d beats)", f, waited, accepted, consumed);
            end
            cycles(4);
            if (done_pulses > 1) begin
                fail_done++;
                $display("FAIL done: %0d acc_done pulses in frame %0d", done_pulses, f);
            end
            if (stream_errs !== int'(cfg[8 + f*8 + 4])) begin
                fail_stream_err++;
                $display("FAIL stream_err: frame %0d gave %0d, expected %0d", f, stream_errs, cfg[8 + f*8 + 4]);
            end
            if (written !== cfg[8 + f*8 + 5][15:0]) begin
                fail_written++;
                $display("FAIL written: frame %0d gave %04h, expected %04h", f, written, cfg[8 + f*8 + 5][15:0]);
            end
            $display("frame %0d: %0d beats accepted, accumulate %0d cycles", f, accepted, waited);

            bench_rd <= 1'b1;
            @(posedge clk);
            read_back(f);
            bench_rd <= 1'b0;
            cycles(2);
            load_all(f, aborted);
            in_reset = aborted;
        end

        $display("checked %0d beats, %0d sums, %0d loaded words", checked_beats, checked_sums, checked_words);
        $display("FIGURE load_cycles_max %0d", load_cycles_max);
        $display("FIGURE load_cycles_min %0d", load_cycles_min);
        $display("check ready: %0d failed", fail_ready);
        $display("check issue: %0d failed", fail_issue);
        $display("check sum: %0d failed", fail_sum);
        $display("check load: %0d failed", fail_load);
        $display("check meta: %0d failed", fail_meta);
        $display("check stream_err: %0d failed", fail_stream_err);
        $display("check written: %0d failed", fail_written);
        $display("check done: %0d failed", fail_done);
        if (fail_ready + fail_issue + fail_sum + fail_load + fail_meta + fail_stream_err + fail_written + fail_done == 0
            && checked_words == expected_words && expected_words > 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    initial begin
        #50ms;
        $display("FAIL watchdog");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
