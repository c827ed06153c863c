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

    localparam logic [3:0]  LAST  = 4'd15;
    localparam logic [24:0] THREE = 25'd3 << 22;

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

    // sequence count
    // One result takes 15 cycles and the unit takes no new sum before then.
    // Count 1 forms the seed, and each of the six products is multiplied in an
    // even count and summed in the odd count after it.
    logic [3:0] count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 4'd0;
        end else if (in_valid) begin
            count <= 4'd1;
        end else if (count == LAST) begin
            count <= 4'd0;
        end else if (count != 4'd0) begin
            count <= count + 4'd1;
        end
    end

    assign out_valid = (count == LAST);

    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!in_valid || count == 4'd0 || count == LAST)
                else $error("rsqrt_unit: sum accepted while busy");
        end
    end

    // clamp to the floor, leading one
    // X holds the pivot until the seed count shifts it into place.
    logic        clamp;
    logic [22:0] pivot;
    logic [23:0] x_value;
    logic [4:0]  lead;
    logic        clamp_held;

    assign clamp = $signed(in_sum) < $signed({5'd0, in_floor});
    assign pivot = clamp ? in_floor : in_sum[22:0];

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

    assign half     = lead[4:1];
    assign odd      = lead[0];
    assign x_scaled = x_value << (5'd22 - {half, 1'b0});
    assign x_halved = 23'(x_scaled >> odd);
    assign fraction = x_halved[21:0];
    assign half_log = 22'({odd, fraction} >> 1);
    assign seed     = 23'(1 << 22) - 23'(half_log >> 1);

    // shared multiplier
    // The second operand is split into halves registered apart and summed in
    // the next count, to keep a 24-bit product within one period at the slow
    // corner.
    logic [23:0] operand_p;
    logic [23:0] operand_q;
    logic [35:0] product_low;
    logic [35:0] product_high;
    logic [47:0] product;
    logic [22:0] estimate;

    assign product = {product_high, 12'd0} + 48'(product_low);

    always_ff @(posedge clk) begin
        product_low  <= operand_p * operand_q[11:0];
        product_high <= operand_p * operand_q[23:12];
    end

    // two Newton-Raphson steps: Y2 = Y Y, then X Y2, then Y (3 - X Y2)
    always_ff @(posedge clk) begin
        if (in_valid) begin
            x_value    <= {1'b0, pivot};
            lead       <= lead_one({1'b0, pivot});
            clamp_held <= clamp;
        end

        case (count)
            4'd1: begin
                x_value   <= x_scaled;
                estimate  <= seed;
                operand_p <= {1'b0, seed};
                operand_q <= {1'b0, seed};
            end
            4'd3, 4'd9: begin
                operand_p <= x_value;
                operand_q <= {1'b0, product[44:22]};
            end
            4'd5, 4'd11: begin
                operand_p <= {1'b0, estimate};
                operand_q <= 24'(THREE - 25'(product[47:22]));
            end
            4'd7, 4'd13: begin
                estimate  <= product[45:23];
                operand_p <= {1'b0, product[45:23]};
                operand_q <= {1'b0, product[45:23]};
            end
            default: begin
            end
        endcase
    end

    // final shift
    // The result is held until the next one, so the caller can scale a whole
    // column with it.
    always_ff @(posedge clk) begin
        if (count == 4'd14) begin
            out_rsqrt <= 24'({estimate, 4'd0} >> half);
            out_clamp <= clamp_held;
        end
    end

endmodule
