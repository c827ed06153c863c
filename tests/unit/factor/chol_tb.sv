`timescale 1ns / 1ps

module chol_tb;
    import capon_sched_pkg::*;

    localparam int RECORD    = 273;
    localparam int MAX_GATES = 32;
    localparam int BEATS     = 136;
    localparam int WORDS     = 136;
    localparam int R_BASE    = 137;
    localparam int L_BASE    = 153;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    logic        ld_valid = 1'b0;
    logic        ld_bank = 1'b0;
    logic        ld_diag = 1'b0;
    logic [6:0]  ld_index = 7'd0;
    logic [47:0] ld_data = 48'd0;
    logic        ld_last = 1'b0;
    logic [22:0] ld_floor = 23'd0;
    logic [5:0]  ld_shift = 6'd0;
    logic        ld_zero = 1'b0;
    logic        ld_ready;
    logic [1:0]  fac_ready;
    logic [5:0]  fac_shift0;
    logic [5:0]  fac_shift1;
    logic        fac_flag0;
    logic        fac_flag1;
    logic [1:0]  fac_free = 2'b00;
    logic        ev_clamp;
    logic        ev_zero;
    logic        fac_rd_en = 1'b0;
    logic        fac_rd_bank = 1'b0;
    logic [7:0]  fac_rd_addr = 8'd0;
    logic [47:0] fac_rd_data;

    chol_unit dut (
`ifdef CAPON_LP
        // the low-power revision gates the engine's clock inside
        .clk_free    (clk),
        .scan_en     (1'b0),
`else
        .clk         (clk),
`endif
        .rst_n       (rst_n),
        .ld_valid    (ld_valid),
        .ld_bank     (ld_bank),
        .ld_diag     (ld_diag),
        .ld_index    (ld_index),
        .ld_data     (ld_data),
        .ld_last     (ld_last),
        .ld_floor    (ld_floor),
        .ld_shift    (ld_shift),
        .ld_zero     (ld_zero),
        .ld_ready    (ld_ready),
        .fac_ready   (fac_ready),
        .fac_shift0  (fac_shift0),
        .fac_shift1  (fac_shift1),
        .fac_flag0   (fac_flag0),
        .fac_flag1   (fac_flag1),
        .fac_free    (fac_free),
        .ev_clamp    (ev_clamp),
        .ev_zero     (ev_zero),
        .fac_rd_en   (fac_rd_en),
        .fac_rd_bank (fac_rd_bank),
        .fac_rd_addr (fac_rd_addr),
        .fac_rd_data (fac_rd_data)
    );


    always #3.846 clk = ~clk;

    logic [47:0] vectors [RECORD * MAX_GATES];
    int          gates;
    int          cycle = 0;
    int          errors = 0;
    int          words_checked = 0;
    int          max_cycles = 2000;
    int          limit = 17;
    int          corrupt_beat = -1;
    int          corrupt_zero = 0;
    int          corrupt_shift = 0;
    int          corrupt_floor = 0;
    int          reset_after = -1;
    int          early_last = 0;
    int          skip_free = 0;
    int          reset_cycles = 4;
    int          collide = -1;
    int          seed = 1;

    always @(posedge clk) cycle <= cycle + 1;

    task automatic fail(input string text);
        errors++;
        if (errors <= 12) begin
            $display("ERROR cycle %0d: %s", cycle, text);
        end
    endtask

    function automatic logic [47:0] field(input int gate, input int offset);
        return vectors[gate * RECORD + offset];
    endfunction

    // expected memory image of a gate, placed by the schedule
    function automatic logic [47:0] expected_word(input int gate, input int addr);
        int c;
        c = 0;
        for (int j = 0; j < 16; j++) begin
            if (FAC_SLOT_R[j] == 8'(addr)) return field(gate, R_BASE + j);
            for (int i = j + 1; i < 16; i++) begin
                if (FAC_SLOT_L[i][j] == 8'(addr)) return field(gate, L_BASE + c);
                c++;
            end
        end
        return 'x;
    endfunction

    // bank state kept by the testbench, standing in for the sequencer
    int  bank_gate [2] = '{-1, -1};
    bit  bank_free [2] = '{1'b1, 1'b1};
    int  start_cycle [MAX_GATES];
    bit  gapped [MAX_GATES];
    int  load_gates = 0;

    // Handshakes are sampled at the falling edge, where every register of the
    // unit has settled, and the testbench drives just after the rising edge.
    // Cycle counts are taken at the rising edge only, by the monitors below.
    bit abort_load = 1'b0;

    task automatic wait_accept(input int gate);
        bit taken;
        do begin
            @(negedge clk);
            taken = ld_ready;
            @(posedge clk);
        end while (!taken && !abort_load);
    endtask

    // load stream, one gate after another as fast as ld_ready allows
    task automatic load_gate(input int gate);
        logic [47:0] header;
        int          bank;
        bank   = gate % 2;
        header = field(gate, 0);
        while (!bank_free[bank]) @(posedge clk);
        @(posedge clk);
        bank_free[bank] = 1'b0;
        bank_gate[bank] = gate;
        gapped[gate]    = (gate % 4 == 3);
        for (int n = 0; n < BEATS && !abort_load; n++) begin
            if (gapped[gate]) begin
                while ($urandom_range(2) == 0) begin
                    ld_valid <= 1'b0;
                    @(posedge clk);
                end
            end
            ld_valid <= 1'b1;
            ld_bank  <= 1'(bank);
            ld_diag  <= (n < 16);
            ld_index <= (n < 16) ? 7'(n) : 7'(n - 16);
            ld_data  <= field(gate, 1 + n) ^ ((gate == 0 && n == corrupt_beat) ? 48'h8 : 48'h0);
            ld_last  <= (n == BEATS - 1) || (gate == 0 && early_last != 0 && n == BEATS - 2);
            ld_floor <= (gate == 0 && corrupt_floor != 0) ? 23'h3FFFFF : header[22:0];
            ld_shift <= header[29:24] ^ ((gate == 0 && corrupt_shift != 0) ? 6'h1 : 6'h0);
            ld_zero  <= header[32] ^ ((gate == 0 && corrupt_zero != 0) ? 1'b1 : 1'b0);
            wait_accept(gate);
        end
        ld_valid <= 1'b0;
        ld_last  <= 1'b0;
    endtask

    // beats accepted per gate
    int accepted = 0;
    int accepted_gates = 0;

    always @(posedge clk) begin
        if (rst_n && ld_valid && ld_ready) begin
            if (accepted == 0) start_cycle[accepted_gates] = cycle;
            accepted++;
            if (ld_last) begin
                if (accepted != BEATS) fail($sformatf("gate %0d: %0d beats accepted", accepted_gates, accepted));
                accepted = 0;
                accepted_gates++;
            end
        end
    end

    // lane reads and their data three cycles later
    bit         read_en   [4];
    int         read_gate [4];
    int         read_addr [4];

    always @(posedge clk) begin
        for (int n = 3; n > 0; n--) begin
            read_en[n]   = read_en[n-1];
            read_gate[n] = read_gate[n-1];
            read_addr[n] = read_addr[n-1];
        end
        read_en[0]   = rst_n && fac_rd_en;
        read_gate[0] = bank_gate[fac_rd_bank];
        read_addr[0] = int'(fac_rd_addr);
        if (read_en[3]) begin
            logic [47:0] expect_word;
            expect_word = expected_word(read_gate[3], read_addr[3]);
            if (fac_rd_data !== expect_word) begin
                fail($sformatf("gate %0d address %0d: read %012x, expected %012x",
                               read_gate[3], read_addr[3], fac_rd_data, expect_word));
            end
            words_checked++;
        end
    end

    // column latency, from the diagonal sum's register to r(j)'s register
    int sum_cycle = -1;
    int latency_max = 0;
    int columns = 0;

    always @(posedge clk) begin
        if (rst_n && dut.u_rsqrt.in_valid) sum_cycle = cycle;
        if (rst_n && dut.u_rsqrt.out_valid) begin
            if (cycle - sum_cycle > latency_max) latency_max = cycle - sum_cycle;
            columns++;
        end
    end

    // hand-over: flags, events and the cycle count of each gate
    logic [1:0] ready_before = 2'b00;
    int         done_gates = 0;
    int         cycles_max = 0;
    int         cycles_gapped = 0;
    int         clamp_events = 0;
    int         zero_events = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            if (ev_clamp) clamp_events++;
            if (ev_zero) zero_events++;
            for (int bank = 0; bank < 2; bank++) begin
                if (fac_ready[bank] && !ready_before[bank]) begin
                    int          gate;
                    int          spent;
                    logic [47:0] header;
                    logic        expect_zero;
                    logic        expect_flag;
                    gate   = bank_gate[bank];
                    header = field(gate, 0);
                    expect_zero = header[32];
                    expect_flag = header[32] | header[33];
                    spent  = cycle - start_cycle[gate];
                    if (gapped[gate]) begin
                        cycles_gapped = (spent > cycles_gapped) ? spent : cycles_gapped;
                    end else begin
                        cycles_max = (spent > cycles_max) ? spent : cycles_max;
                        if (spent > max_cycles) fail($sformatf("gate %0d: %0d cycles, above %0d", gate, spent, max_cycles));
                    end
                    if ((bank ? fac_shift1 : fac_shift0) !== header[29:24]) fail($sformatf("gate %0d: shift %0d, expected %0d", gate, bank ? fac_shift1 : fac_shift0, header[29:24]));
                    if ((bank ? fac_flag1 : fac_flag0) !== expect_flag) fail($sformatf("gate %0d: flag %0b, expected %0b", gate, bank ? fac_flag1 : fac_flag0, expect_flag));
                    if (ev_clamp !== header[33]) fail($sformatf("gate %0d: ev_clamp %0b, expected %0b", gate, ev_clamp, header[33]));
                    if (ev_zero !== expect_zero) fail($sformatf("gate %0d: ev_zero %0b, expected %0b", gate, ev_zero, expect_zero));
                    done_gates++;
                end
            end
            ready_before = fac_ready;
        end
    end

    // Read a finished bank back through the lane port while the other is
    // loaded and factored. With +collide=N the N-th read of gate 0 goes to the
    // bank of gate 1 instead, which the unit must report.
    task automatic read_bank(input int bank);
        do @(negedge clk); while (!fac_ready[bank]);
        @(posedge clk);
        for (int addr = 0; addr < WORDS; addr++) begin
            while ($urandom_range(4) == 0) begin
                fac_rd_en <= 1'b0;
                @(posedge clk);
            end
            fac_rd_en   <= 1'b1;
            fac_rd_bank <= 1'(bank) ^ 1'(bank_gate[bank] == 0 && addr == collide);
            fac_rd_addr <= 8'(addr);
            @(posedge clk);
        end
        fac_rd_en <= 1'b0;
        repeat (4) @(posedge clk);
        fac_free[bank] <= (skip_free == 0 || bank_gate[bank] != 0);
        @(posedge clk);
        fac_free[bank] <= 1'b0;
        @(negedge clk);
        if (fac_ready[bank]) fail($sformatf("bank %0d still ready after fac_free", bank));
        bank_free[bank] = 1'b1;
    endtask

    // A core reset part way through the first gate. Everything the unit holds
    // must be cleared, and the gate is then loaded again from the start.
    bit reset_done = 1'b0;

    task automatic reset_midway();
        while (start_cycle[0] < 0) @(posedge clk);
        while (cycle - start_cycle[0] < reset_after) @(posedge clk);
        abort_load = 1'b1;
        @(posedge clk);
        ld_valid <= 1'b0;
        ld_last  <= 1'b0;
        if (reset_cycles > 0) rst_n <= 1'b0;
        repeat (reset_cycles) begin
            @(negedge clk);
            if (ld_ready !== 1'b0) fail("ld_ready high in reset");
            if (fac_ready !== 2'b00) fail("fac_ready set in reset");
        end
        if (reset_cycles == 0) begin
            @(negedge clk);
            if (ld_ready !== 1'b0) fail("ld_ready high in reset");
            if (fac_ready !== 2'b00) fail("fac_ready set in reset");
        end
        @(posedge clk);
        rst_n <= 1'b1;
        abort_load     = 1'b0;
        bank_free[0]   = 1'b1;
        bank_gate[0]   = -1;
        accepted       = 0;
        accepted_gates = 0;
        columns        = 0;
        reset_done     = 1'b1;
        $display("reset %0d cycles after the first gate began, for %0d cycles", reset_after, reset_cycles);
    endtask

    initial begin
        if (!$value$plusargs("max_cycles=%d", max_cycles)) max_cycles = 2000;
        if (!$value$plusargs("limit=%d", limit)) limit = 17;
        if (!$value$plusargs("corrupt_beat=%d", corrupt_beat)) corrupt_beat = -1;
        if (!$value$plusargs("corrupt_zero=%d", corrupt_zero)) corrupt_zero = 0;
        if (!$value$plusargs("corrupt_shift=%d", corrupt_shift)) corrupt_shift = 0;
        if (!$value$plusargs("corrupt_floor=%d", corrupt_floor)) corrupt_floor = 0;
        if (!$value$plusargs("reset_after=%d", reset_after)) reset_after = -1;
        if (!$value$plusargs("early_last=%d", early_last)) early_last = 0;
        if (!$value$plusargs("skip_free=%d", skip_free)) skip_free = 0;
        if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 4;
        if (!$value$plusargs("collide=%d", collide)) collide = -1;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        for (int n = 0; n < RECORD * MAX_GATES; n++) begin
            vectors[n] = '1;
        end
        $readmemh("tests/cases/factor/chol.hex", vectors);
        gates = 0;
        while (gates < MAX_GATES && vectors[gates * RECORD][47:35] == 13'd0) begin
            gates++;
        end

        // no transfer while in reset
        repeat (3) @(posedge clk);
        ld_valid <= 1'b1;
        repeat (3) @(negedge clk);
        if (ld_ready !== 1'b0) fail("ld_ready high in reset");
        ld_valid <= 1'b0;
        rst_n <= 1'b1;
        repeat (2) @(posedge clk);
        @(negedge clk);
        if (ld_ready !== 1'b1) fail("ld_ready low after reset");
        if (fac_ready !== 2'b00) fail("fac_ready set after reset");
        for (int gate = 0; gate < MAX_GATES; gate++) begin
            start_cycle[gate] = -1;
        end

        // each process draws its gaps from its own seed
        fork
            begin
                void'($urandom(2 * seed));
                if (reset_after >= 0) begin
                    load_gate(0);
                    while (!reset_done) @(posedge clk);
                end
                for (int gate = 0; gate < gates; gate++) begin
                    load_gate(gate);
                end
            end
            begin
                if (reset_after >= 0) reset_midway();
            end
            begin
                void'($urandom(2 * seed + 1));
                for (int gate = 0; gate < gates; gate++) begin
                    read_bank(gate % 2);
                end
            end
        join

        repeat (8) @(posedge clk);
        if (gates == 0) fail("no vectors read");
        if (done_gates != gates) fail($sformatf("%0d of %0d gates finished", done_gates, gates));
        if (words_checked != gates * WORDS) fail($sformatf("%0d words read back, expected %0d", words_checked, gates * WORDS));
        if (columns != 16 * gates) fail($sformatf("%0d columns, expected %0d", columns, 16 * gates));
        if (latency_max + 1 > limit) begin
            fail($sformatf("column latency %0d cycles, %0d registers with both ends, above %0d",
                           latency_max, latency_max + 1, limit));
        end

        $display("FIGURE rsqrt_latency_cycles %0d", latency_max);
        $display("FIGURE gate_factor_cycles %0d", cycles_max);
        $display("chol: %0d gates, %0d words checked, %0d clamp and %0d zero events, %0d cycles with gaps in the load, %0d errors",
                 gates, words_checked, clamp_events, zero_events, cycles_gapped, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    initial begin
        #2ms;
        $display("ERROR watchdog");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
