// ============================================================================
// fit_divider.sv   floating-point divide and square root, one bit a cycle
// ============================================================================

// Restoring digit recurrence shared by both operations. A zero divisor and a
// negative radicand give zero.
module fit_divider (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic        square_root,
    input  logic [32:0] operand_a,
    input  logic [32:0] operand_b,
    output logic        busy,
    output logic        done,
    output logic [32:0] result
);

    logic              root_mode;
    logic [4:0]        count;
    logic [27:0]       remainder;
    logic [25:0]       quotient;
    logic [22:0]       divisor;
    logic [25:0]       radicand;
    logic              sign;
    logic signed [9:0] exponent;
    logic              zero;

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------

    logic finish;
    logic pack;

    assign finish = busy && (count == 5'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy  <= 1'b0;
            done  <= 1'b0;
            pack  <= 1'b0;
            count <= '0;
        end else begin
            pack <= finish;
            done <= pack;
            if (start) begin
                busy  <= 1'b1;
                count <= square_root ? 5'd25 : 5'd26;
            end else if (pack) begin
                busy <= 1'b0;
            end else if (busy && !finish) begin
                count <= count - 5'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Recurrence
    // ------------------------------------------------------------------------

    logic [27:0] partial;
    logic [27:0] trial;
    logic [27:0] difference;

    always_comb begin
        if (root_mode) begin
            partial = {remainder[25:0], radicand[25:24]};
            trial   = {quotient[25:0], 2'b01};
        end else begin
            partial = remainder;
            trial   = 28'({1'b1, divisor});
        end
        difference = partial - trial;
    end

    // A zero operand gives zero through the zero flag, so both mantissas are
    // taken with their leading one set. The divisor keeps its fraction
    // alone, because a register that only ever loads a one is dropped by
    // synthesis and then has no partner in the netlist.
    logic [23:0] mantissa_a;
    logic [23:0] mantissa_b;

    assign mantissa_a = {1'b1, operand_a[22:0]};
    assign mantissa_b = {1'b1, operand_b[22:0]};

    always_ff @(posedge clk) begin
        if (start) begin
            root_mode <= square_root;
            divisor   <= mantissa_b[22:0];
            quotient  <= '0;
            if (square_root) begin
                remainder <= '0;
                // Only the top 26 bits of the radicand hold its mantissa, and
                // zeros follow it in
                radicand  <= operand_a[24] ? {mantissa_a, 2'b00} : {1'b0, mantissa_a, 1'b0};
                sign      <= 1'b0;
                exponent  <= 10'(signed'(operand_a[31:24]) >>> 1);
                zero      <= !operand_a[23] || operand_a[32];
            end else begin
                remainder <= 28'(mantissa_a);
                radicand  <= '0;
                sign      <= operand_a[32] ^ operand_b[32];
                exponent  <= 10'(signed'(operand_a[31:24])) - 10'(signed'(operand_b[31:24]));
                zero      <= !operand_a[23] || !operand_b[23];
            end
        end else if (busy && !finish && !pack) begin
            quotient <= {quotient[24:0], !difference[27]};
            if (root_mode) begin
                radicand  <= radicand << 2;
                remainder <= difference[27] ? partial : difference;
            end else begin
                remainder <= (difference[27] ? partial : difference) << 1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------

    logic [24:0]       rounded;
    logic signed [9:0] scaled;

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

    always_ff @(posedge clk) begin
        logic        wide;
        logic [23:0] window;
        logic        round_bit;

        // A quotient at or above 2 drops one more bit, and both cases share
        // one increment
        wide      = !root_mode && quotient[25];
        window    = wide ? quotient[25:2] : quotient[24:1];
        round_bit = wide ? quotient[1] : quotient[0];
        if (finish) begin
            rounded <= incremented(window, round_bit);
            scaled  <= (root_mode || quotient[25]) ? exponent : exponent - 10'sd1;
        end
        if (pack) begin
            if (zero || (rounded[24] ? scaled + 10'sd1 : scaled) < -10'sd128) begin
                result <= '0;
            end else if ((rounded[24] ? scaled + 10'sd1 : scaled) > 10'sd127) begin
                result <= {sign, 8'sd127, 24'hFF_FFFF};
            end else if (rounded[24]) begin
                result <= {sign, 8'(scaled + 10'sd1), 24'h80_0000};
            end else begin
                result <= {sign, scaled[7:0], rounded[23:0]};
            end
        end
    end

endmodule
