`timescale 1ns / 1ps

module rsqrt_tb;

    localparam int MAX_VECTORS = 16384;
    localparam int LIMIT       = 17;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    logic        in_valid = 1'b0;
    logic [27:0] in_sum = 28'd0;
    logic [22:0] in_floor = 23'd0;
    logic        out_valid;
    logic [23:0] out_rsqrt;
    logic        out_clamp;

    rsqrt_unit dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (in_valid),
        .in_sum    (in_sum),
        .in_floor  (in_floor),
        .out_valid (out_valid),
        .out_rsqrt (out_rsqrt),
        .out_clamp (out_clamp)
    );

    always #3.846 clk = ~clk;

    logic [79:0] vectors [MAX_VECTORS];
    int          count;
    int          cycle = 0;
    int          errors = 0;
    int          checked = 0;
    int          clamps = 0;
    int          latency_min = 1 << 30;
    int          latency_max = 0;
    int          sent_cycle [MAX_VECTORS];
    int          sent = 0;
    int          received = 0;
    int          limit = LIMIT;
    int          bad_vector = -1;
    int          overlap = -1;
    int          seed;

    always @(posedge clk) cycle <= cycle + 1;

    task automatic fail(input string text);
        errors++;
        if (errors <= 10) begin
            $display("ERROR cycle %0d: %s", cycle, text);
        end
    endtask

    // Both ends are sampled at the same clock edges as the unit sees them.
    always @(posedge clk) begin
        if (rst_n && in_valid) begin
            sent_cycle[sent] = cycle;
            sent++;
        end
    end

    // outputs in order, each against its vector
    always @(posedge clk) begin
        if (rst_n && out_valid) begin
            logic [23:0] expect_rsqrt;
            logic        expect_clamp;
            int          latency;
            if (received >= count) begin
                fail("result without a request");
            end else begin
                expect_rsqrt = vectors[received][74:51];
                expect_clamp = vectors[received][75];
                latency = cycle - sent_cycle[received];
                latency_min = (latency < latency_min) ? latency : latency_min;
                latency_max = (latency > latency_max) ? latency : latency_max;
                if (out_rsqrt !== expect_rsqrt || out_clamp !== expect_clamp) begin
                    fail($sformatf("sum %0d floor %0d: rsqrt %0d clamp %0d, expected %0d clamp %0d",
                                   $signed(vectors[received][27:0]), vectors[received][50:28],
                                   out_rsqrt, out_clamp, expect_rsqrt, expect_clamp));
                end
                clamps += int'(expect_clamp);
                checked++;
            end
            received++;
        end
    end

    initial begin
        if (!$value$plusargs("limit=%d", limit)) limit = LIMIT;
        if (!$value$plusargs("bad_vector=%d", bad_vector)) bad_vector = -1;
        if (!$value$plusargs("overlap=%d", overlap)) overlap = -1;
        if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
        for (int n = 0; n < MAX_VECTORS; n++) begin
            vectors[n] = '1;
        end
        $readmemh("tests/cases/factor/rsqrt.hex", vectors);
        count = 0;
        while (count < MAX_VECTORS && vectors[count][79:76] == 4'd0) begin
            count++;
        end

        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        repeat (2) @(posedge clk);

        // one sum every 15 cycles for the first half, then with random gaps;
        // a sum sent one cycle early must trip the unit's busy check
        for (int n = 0; n < count; n++) begin
            if (n > 0) begin
                repeat ((n == overlap) ? 0 : 14) begin
                    in_valid <= 1'b0;
                    @(posedge clk);
                end
            end
            if (n > count / 2) begin
                while ($urandom_range(3) == 0) begin
                    in_valid <= 1'b0;
                    @(posedge clk);
                end
            end
            in_valid <= 1'b1;
            in_sum   <= vectors[n][27:0] ^ ((n == bad_vector) ? 28'h100000 : 28'h0);
            in_floor <= vectors[n][50:28];
            @(posedge clk);
        end
        in_valid <= 1'b0;
        repeat (40) @(posedge clk);

        if (count == 0) fail("no vectors read");
        if (received != count) fail($sformatf("%0d results for %0d requests", received, count));
        if (latency_min != latency_max) fail($sformatf("latency varies from %0d to %0d", latency_min, latency_max));

        // the diagonal sum's register and the result's register both count
        if (latency_max + 1 > limit) begin
            fail($sformatf("latency %0d cycles, %0d registers with both ends, above %0d",
                           latency_max, latency_max + 1, limit));
        end

        $display("FIGURE rsqrt_latency_cycles %0d", latency_max);
        $display("rsqrt: %0d vectors checked, %0d of them clamped, %0d errors", checked, clamps, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    initial begin
        #20ms;
        $display("ERROR watchdog");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
