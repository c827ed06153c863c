module rsqrt_unit (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    input  logic [27:0] in_sum,
    input  logic [22:0] in_floor,
    output logic        out_valid,
    output logic [23:0] out_rsqrt,
    output logic        out_clamp
);

    localparam int          STAGES = 15;
    localparam logic [24:0] THREE  = 25'd3 << 22;

    // Leading one of a 24-bit word from six 4-bit slices, as in the exact
    // detector of "Fast and Low-Power Leading-One Detectors for Energy-Efficient
    // Logarithmic Computing", section 3: each slice finds its own leading one
    // and the highest slice that holds a one selects the result.
    function automatic logic [1:0] slice_lead(input logic [3:0] slice);
        if (slice[3]) return 2'd3;
        if (slice[2]) return 2'd2;
        if (slice[1]) return 2'd1;
        return 2'd0;
    endfunction

    function automatic logic [4:0] lead_one(input logic [23:0] value);
        logic [4:0] position;
        position = 5'd0;
        for (int slice = 0; slice < 6; slice++) begin
            if (value[4*slice +: 4] != 4'd0) begin
                position = {3'(slice), slice_lead(value[4*slice +: 4])};
            end
        end
        return position;
    endfunction

    logic [STAGES:1] valid;
    logic            clamp_q [1:14];
    logic [3:0]      half_q  [2:14];
    logic [23:0]     x_q     [2:10];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= '0;
        end else begin
            valid <= {valid[STAGES-1:1], in_valid};
        end
    end

    // clamp to the floor, leading one
    logic        clamp;
    logic [22:0] pivot;
    logic [22:0] pivot_q;
    logic [4:0]  lead_q;

    assign clamp = $signed(in_sum) < $signed({5'd0, in_floor});
    assign pivot = clamp ? in_floor : in_sum[22:0];

    always_ff @(posedge clk) begin
        pivot_q <= pivot;
        lead_q  <= lead_one({1'b0, pivot});
    end

    // Mitchell seed
    // The fraction drops the leading one of X >> k, and the seed takes the
    // line 1 - t/2 for 2^-t (section 2.2 of the same paper: log2(1 + m) ~ m).
    logic [3:0]  half;
    logic        odd;
    logic [23:0] x_scaled;
    logic [22:0] x_halved;
    logic [21:0] fraction;
    logic [21:0] half_log;
    logic [22:0] seed;
    logic [22:0] seed_q;

    assign half     = lead_q[4:1];
    assign odd      = lead_q[0];
    assign x_scaled = 24'(pivot_q) << (5'd22 - {half, 1'b0});
    assign x_halved = 23'(x_scaled >> odd);
    assign fraction = x_halved[21:0];
    assign half_log = 22'({odd, fraction} >> 1);
    assign seed     = 23'(1 << 22) - 23'(half_log >> 1);

    always_ff @(posedge clk) begin
        seed_q <= seed;
    end

    // values carried along the pipeline
    always_ff @(posedge clk) begin
        clamp_q[1] <= clamp;
        clamp_q[2] <= clamp_q[1];
        half_q[2]  <= half;
        x_q[2]     <= x_scaled;
        for (int stage = 3; stage <= 10; stage++) begin
            x_q[stage] <= x_q[stage-1];
        end
        for (int stage = 3; stage <= 14; stage++) begin
            half_q[stage]  <= half_q[stage-1];
            clamp_q[stage] <= clamp_q[stage-1];
        end
    end

    // two Newton-Raphson steps
    // Each product is split on its second operand into two halves registered
    // apart, and summed in the next cycle, to keep a 24-bit product within one
    // period at the slow corner. The square is taken from the halves of Y,
    // where the cross product appears once, doubled.
    wire [22:0] estimate [0:2];

    assign estimate[0] = seed_q;

    for (genvar step = 0; step < 2; step++) begin : newton
        logic [23:0] square_low;
        logic [22:0] square_cross;
        logic [21:0] square_high;
        logic [45:0] square_sum;
        logic [22:0] square;
        logic [35:0] scaled_low;
        logic [34:0] scaled_high;
        logic [46:0] scaled_sum;
        logic [23:0] correction;
        logic [34:0] product_low;
        logic [34:0] product_high;
        logic [46:0] product_sum;
        logic [22:0] next;
        logic [22:0] held [1:4];

        assign square_sum  = {square_high, 24'd0} + {10'd0, square_cross, 13'd0} + 46'(square_low);
        assign scaled_sum  = {scaled_high, 12'd0} + 47'(scaled_low);
        assign product_sum = {product_high, 12'd0} + 47'(product_low);

        always_ff @(posedge clk) begin
            square_low   <= estimate[step][11:0] * estimate[step][11:0];
            square_cross <= estimate[step][22:12] * estimate[step][11:0];
            square_high  <= estimate[step][22:12] * estimate[step][22:12];
            held[1]      <= estimate[step];
            square       <= square_sum[44:22];
            held[2]      <= held[1];
            scaled_low   <= x_q[4 + 6*step] * square[11:0];
            scaled_high  <= x_q[4 + 6*step] * square[22:12];
            held[3]      <= held[2];
            correction   <= 24'(THREE - 25'(scaled_sum >> 22));
            held[4]      <= held[3];
            product_low  <= held[4] * correction[11:0];
            product_high <= held[4] * correction[23:12];
            next         <= product_sum[45:23];
        end

        assign estimate[step + 1] = next;
    end

    // final shift
    // The result is held until the next one, so the caller can scale a whole
    // column with it.
    always_ff @(posedge clk) begin
        if (valid[STAGES-1]) begin
            out_rsqrt <= 24'({estimate[2], 4'd0} >> half_q[14]);
            out_clamp <= clamp_q[14];
        end
    end

    assign out_valid = valid[STAGES];

endmodule
