// ============================================================================
// fit_adder.sv   pipelined floating-point adder of the solver
// ============================================================================

// Same format as fit_multiplier. A subtraction is an addition with the sign
// of operand_b inverted by the caller.
module fit_adder (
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
    // Order by magnitude and align
    // ------------------------------------------------------------------------

    logic              valid_2;
    logic [23:0]       large_mantissa;
    logic [27:0]       small_aligned;
    logic signed [7:0] exponent_2;
    logic              sign_2;
    logic              subtract_2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_2 <= 1'b0;
        end else begin
            valid_2 <= valid_1;
        end
    end

    logic align_clk;

    clock_gate u_align_gate (
        .clk         (clk),
        .enable      (valid_1),
        .test_enable (test_enable),
        .gated_clk   (align_clk)
    );

    always_ff @(posedge align_clk) begin
        logic [32:0] bigger;
        logic [32:0] smaller;
        logic [7:0]  key_a;
        logic [7:0]  key_b;
        logic [8:0]  distance;
        logic        subtract;
        logic [52:0] shifted;
        key_a = a_1[23] ? (a_1[31:24] ^ 8'h80) : 8'h00;
        key_b = b_1[23] ? (b_1[31:24] ^ 8'h80) : 8'h00;
        if ({key_a, a_1[23:0]} >= {key_b, b_1[23:0]}) begin
            bigger = a_1;
            smaller = b_1;
            distance = 9'(key_a) - 9'(key_b);
        end else begin
            bigger = b_1;
            smaller = a_1;
            distance = 9'(key_b) - 9'(key_a);
        end
        subtract = (bigger[32] != smaller[32]) && smaller[23];
        shifted  = {smaller[23:0], 29'd0} >> ((distance > 9'd27) ? 9'd27 : distance);

        // A subtraction adds the inverted operand and a carry in, so one
        // adder serves both
        small_aligned  <= {1'b0, shifted[52:27], |shifted[26:0]} ^ {28{subtract}};
        large_mantissa <= bigger[23:0];
        exponent_2     <= bigger[31:24];
        sign_2         <= bigger[32];
        subtract_2     <= subtract;
    end

    // ------------------------------------------------------------------------
    // Add and count leading zeros
    // ------------------------------------------------------------------------

    logic              valid_3;
    logic [27:0]       sum_3;
    logic [4:0]        zeros_3;
    logic signed [7:0] exponent_3;
    logic              sign_3;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_3 <= 1'b0;
        end else begin
            valid_3 <= valid_2;
        end
    end

    logic sum_clk;

    clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (valid_2),
        .test_enable (test_enable),
        .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
        logic [27:0] sum;
        logic [4:0]  zeros;
        sum = {1'b0, large_mantissa, 3'd0} + small_aligned + 28'(subtract_2);
        zeros = 5'd28;
        for (int i = 0; i < 28; i++) begin
            if (sum[i]) begin
                zeros = 5'(27 - i);
            end
        end
        sum_3      <= sum;
        zeros_3    <= zeros;
        exponent_3 <= exponent_2;
        sign_3     <= sign_2;
    end

    // ------------------------------------------------------------------------
    // Normalize and round to nearest
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= valid_3;
        end
    end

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

    // A left shift of three or more bits leaves an exact result, because the
    // operands were then within one binade. Only the shifts of -1, 0 and +1
    // round, and they share one increment beside the shifter.
    logic result_clk;

    clock_gate u_result_gate (
        .clk         (clk),
        .enable      (valid_3),
        .test_enable (test_enable),
        .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
        logic [27:0]       shifted;
        logic [23:0]       window;
        logic              round_bit;
        logic [24:0]       rounded;
        logic signed [9:0] exponent;
        shifted = sum_3 << (zeros_3 - 5'd1);
        case (zeros_3)
            5'd0: begin
                window    = sum_3[27:4];
                round_bit = sum_3[3];
            end
            5'd1: begin
                window    = sum_3[26:3];
                round_bit = sum_3[2];
            end
            default: begin
                window    = sum_3[25:2];
                round_bit = sum_3[1];
            end
        endcase
        rounded = (zeros_3 <= 5'd2) ? incremented(window, round_bit) : {1'b0, shifted[26:3]};
        exponent = 10'(exponent_3) + 10'sd1 - 10'(zeros_3);
        if (rounded[24]) begin
            rounded  = 25'h080_0000;
            exponent = exponent + 10'sd1;
        end
        if (zeros_3 == 5'd28 || exponent < -10'sd128) begin
            result <= '0;
        end else if (exponent > 10'sd127) begin
            result <= {sign_3, 8'sd127, 24'hFF_FFFF};
        end else begin
            result <= {sign_3, exponent[7:0], rounded[23:0]};
        end
    end

endmodule
