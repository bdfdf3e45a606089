// ============================================================================
// fit_multiplier.sv   pipelined floating-point multiplier of the solver
// ============================================================================

// Operands and result are {sign, exponent[7:0] two's complement,
// mantissa[23:0]} with the mantissa's top bit set, or all zero for zero.
// The value is mantissa * 2^(exponent - 23).
module fit_multiplier (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        issue,
    input  logic [32:0] operand_a,
    input  logic [32:0] operand_b,
    output logic        result_valid,
    output logic [32:0] result
);

    // ------------------------------------------------------------------------
    // Operand registers
    // ------------------------------------------------------------------------

    logic        valid_1;
    logic [32:0] a_1;
    logic [32:0] b_1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
        end else begin
            valid_1 <= issue;
        end
    end

    logic operand_clk;

    clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (issue),
        .test_enable (test_enable),
        .gated_clk   (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
        a_1 <= operand_a;
        b_1 <= operand_b;
    end

    // ------------------------------------------------------------------------
    // Partial products
    // ------------------------------------------------------------------------

    // Radix-4 Booth recoding gives 13 partial products of the mantissas. A
    // negative one enters inverted, with its +1 in the next row's free low
    // bits. Each row's sign s is taken as 1 - s less 1, and the sum of the
    // -1 terms is one constant row. A tree of 3:2 compressors reduces the
    // rows to a sum and a carry, which are registered.
    localparam int ROWS   = 14;
    localparam int LEVELS = 6;
    localparam int COUNTS [LEVELS] = '{14, 10, 7, 5, 4, 3};

    function automatic logic [47:0] sign_constant();
        logic [47:0] total;
        total = '0;
        for (int i = 0; i < 13; i++) begin
            total = total - (48'd1 << (25 + 2 * i));
        end
        return total;
    endfunction

    // The carry row is zero below bit 6, so the low six bits of the sum
    // never carry into the rounded bits and are not held.
    logic              valid_2;
    logic [47:6]       sum_2;
    logic [47:6]       carry_2;
    logic              sign_2;
    logic signed [9:0] exponent_2;
    logic              zero_2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_2 <= 1'b0;
        end else begin
            valid_2 <= valid_1;
        end
    end

    logic partial_clk;

    clock_gate u_partial_gate (
        .clk         (clk),
        .enable      (valid_1),
        .test_enable (test_enable),
        .gated_clk   (partial_clk)
    );

    always_ff @(posedge partial_clk) begin
        logic [23:0]      multiplicand;
        logic [26:0]      multiplier;
        logic [47:0]      rows [ROWS];
        logic [2:0]       digit;
        logic [24:0]      selected;
        logic             negative;
        logic [12:0]      negatives;
        logic [47:0]      x;
        logic [47:0]      y;
        logic [47:0]      z;

        // A zero operand gives zero through zero_2, so both mantissas are
        // taken with their leading one set, which fixes the top digit to +1
        multiplicand = {1'b1, a_1[22:0]};
        multiplier   = {2'b00, 1'b1, b_1[22:0], 1'b0};
        rows[13]   = sign_constant();
        for (int i = 0; i < 13; i++) begin
            digit = multiplier[2 * i +: 3];
            case (digit)
                3'b001, 3'b010: selected = {1'b0, multiplicand};
                3'b101, 3'b110: selected = {1'b0, multiplicand};
                3'b011, 3'b100: selected = {multiplicand, 1'b0};
                default:        selected = '0;
            endcase
            negative     = digit[2] && (digit[1:0] != 2'b11);
            negatives[i] = negative;
            rows[i]      = 48'({!negative, selected ^ {25{negative}}}) << (2 * i);
        end
        for (int i = 0; i < 12; i++) begin
            rows[i + 1][2 * i] = negatives[i];
        end
        rows[13][24] = negatives[12];

        // 3:2 reduction to two rows, in place
        for (int level = 0; level < LEVELS; level++) begin
            for (int group = 0; group < COUNTS[level] / 3; group++) begin
                x = rows[3 * group];
                y = rows[3 * group + 1];
                z = rows[3 * group + 2];
                rows[2 * group]     = x ^ y ^ z;
                rows[2 * group + 1] = ((x & y) | (x & z) | (y & z)) << 1;
            end
            for (int i = 0; i < COUNTS[level] % 3; i++) begin
                rows[2 * (COUNTS[level] / 3) + i] = rows[3 * (COUNTS[level] / 3) + i];
            end
        end

        sum_2      <= rows[0][47:6];
        carry_2    <= rows[1][47:6];
        sign_2     <= a_1[32] ^ b_1[32];
        exponent_2 <= 10'(signed'(a_1[31:24])) + 10'(signed'(b_1[31:24]));
        zero_2     <= !a_1[23] || !b_1[23];
    end

    // ------------------------------------------------------------------------
    // Product
    // ------------------------------------------------------------------------

    logic              valid_3;
    logic [47:6]       product_3;
    logic              sign_3;
    logic signed [9:0] exponent_3;
    logic              zero_3;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_3 <= 1'b0;
        end else begin
            valid_3 <= valid_2;
        end
    end

    logic product_clk;

    clock_gate u_product_gate (
        .clk         (clk),
        .enable      (valid_2),
        .test_enable (test_enable),
        .gated_clk   (product_clk)
    );

    always_ff @(posedge product_clk) begin
        product_3  <= sum_2 + carry_2;
        sign_3     <= sign_2;
        exponent_3 <= exponent_2;
        zero_3     <= zero_2;
    end

    // ------------------------------------------------------------------------
    // Normalize and round to nearest
    // ------------------------------------------------------------------------

    // Increment with its carries as a prefix AND tree, because the mapped
    // incrementer ripples through every bit
    function automatic logic [24:0] incremented(input logic [23:0] value, input logic carry);
        logic [23:0] carries;
        carries = {value[22:0], carry};
        for (int level = 0; (1 << level) < 24; level++) begin
            carries = carries & ~((~carries) << (1 << level));
        end
        return {carries[23] & value[23], value ^ carries};
    endfunction

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= valid_3;
        end
    end

    logic result_clk;

    clock_gate u_result_gate (
        .clk         (clk),
        .enable      (valid_3),
        .test_enable (test_enable),
        .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
        logic [24:0]       rounded;
        logic signed [9:0] exponent;
        if (product_3[47]) begin
            rounded  = incremented(product_3[47:24], product_3[23]);
            exponent = exponent_3 + 10'sd1;
        end else begin
            rounded  = incremented(product_3[46:23], product_3[22]);
            exponent = exponent_3;
        end
        if (rounded[24]) begin
            rounded  = 25'h080_0000;
            exponent = exponent + 10'sd1;
        end
        if (zero_3 || exponent < -10'sd128) begin
            result <= '0;
        end else if (exponent > 10'sd127) begin
            result <= {sign_3, 8'sd127, 24'hFF_FFFF};
        end else begin
            result <= {sign_3, exponent[7:0], rounded[23:0]};
        end
    end

endmodule
