// ============================================================================
// fit_lane.sv   least-squares lane: sums, residual and EVM
// ============================================================================

module fit_lane #(
    parameter int LANES = 4,
    parameter int LANE  = 0
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               test_enable,

    input  logic               cycle_valid,
    input  logic               chip_valid,
    input  logic [31:0]        chip_word,
    input  logic [10:0]        chip_local,

    input  logic               sums_clear,
    input  logic               sums_mode,
    input  logic               residual_clear,
    input  logic               residual_mode,
    input  logic               load_valid,
    input  logic [3:0]         load_select,
    input  logic [32:0]        load_data,
    input  logic               next_sums_clear,
    input  logic               next_load_valid,
    input  logic [3:0]         next_load_select,
    input  logic               prestep_valid,
    input  logic [2:0]         prestep_index,

    input  logic [5:0]         read_select,
    output logic [32:0]        read_data,
    output logic [9:0][2:0]    gram_term,
    output logic [47:0]        evm_sum,
    output logic [28:0]        peak_value,
    output logic [10:0]        peak_local
);

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------

    logic lane_clk;
    logic lane_enable;

    assign lane_enable = sums_mode | residual_mode | sums_clear | residual_clear
                       | load_valid | prestep_valid | next_sums_clear | next_load_valid;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (lane_enable),
        .test_enable (test_enable),
        .gated_clk   (lane_clk)
    );

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------

    logic               input_cycle;
    logic               input_chip;
    logic [29:0]        input_word;
    logic [10:0]        input_local;

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            input_cycle <= 1'b0;
            input_chip  <= 1'b0;
        end else begin
            input_cycle <= cycle_valid && (sums_mode || residual_mode);
            input_chip  <= chip_valid && cycle_valid && (sums_mode || residual_mode);
        end
    end

    always_ff @(posedge lane_clk) begin
        input_word  <= chip_word[29:0];
        input_local <= chip_local;
    end

    // Chip-buffer word fields
    logic signed [11:0] ri;
    logic signed [11:0] rq;
    logic               ci_negative;
    logic               cq_negative;
    logic [1:0]         si;
    logic [1:0]         sq;

    assign rq          = input_word[11:0];
    assign ri          = input_word[23:12];
    assign cq_negative = input_word[24];
    assign ci_negative = input_word[25];
    assign sq          = input_word[27:26];
    assign si          = input_word[29:28];

    // Slope parts as sign and nonzero flags. The code 2'b10 is not a valid
    // slope and counts as 0.
    logic si_nonzero;
    logic sq_nonzero;
    logic si_negative;
    logic sq_negative;

    assign si_nonzero  = (si == 2'b01) || (si == 2'b11);
    assign sq_nonzero  = (sq == 2'b01) || (sq == 2'b11);
    assign si_negative = (si == 2'b11);
    assign sq_negative = (sq == 2'b11);

    // ------------------------------------------------------------------------
    // Gram terms
    // ------------------------------------------------------------------------

    // Types: 0 ci*cq, 1 ci, 2 cq, 3-4 conj(c) s, 5-6 c s, 7-8 s, 9 abs(s)^2.
    // A chip outside the sums pass gives zero.
    localparam int GRAM_TYPES = 10;

    function automatic logic signed [2:0] unit(input logic nonzero, input logic negative);
        return !nonzero ? 3'sd0 : (negative ? -3'sd1 : 3'sd1);
    endfunction

    // Sum or difference of two values in -1, 0 and +1
    function automatic logic signed [2:0] pair(input logic signed [2:0] a, input logic signed [2:0] b,
                                               input logic subtract);
        return subtract ? a - b : a + b;
    endfunction

    logic signed [2:0] gram_value [GRAM_TYPES];

    always_comb begin
        logic signed [2:0] ci_si, cq_sq, ci_sq, cq_si;
        ci_si = unit(si_nonzero, si_negative ^ ci_negative);
        cq_sq = unit(sq_nonzero, sq_negative ^ cq_negative);
        ci_sq = unit(sq_nonzero, sq_negative ^ ci_negative);
        cq_si = unit(si_nonzero, si_negative ^ cq_negative);

        gram_value[0] = unit(1'b1, ci_negative ^ cq_negative);
        gram_value[1] = unit(1'b1, ci_negative);
        gram_value[2] = unit(1'b1, cq_negative);
        gram_value[3] = pair(ci_si, cq_sq, 1'b0);
        gram_value[4] = pair(ci_sq, cq_si, 1'b1);
        gram_value[5] = pair(ci_si, cq_sq, 1'b1);
        gram_value[6] = pair(ci_sq, cq_si, 1'b0);
        gram_value[7] = unit(si_nonzero, si_negative);
        gram_value[8] = unit(sq_nonzero, sq_negative);
        gram_value[9] = 3'(si_nonzero) + 3'(sq_nonzero);

        for (int t = 0; t < GRAM_TYPES; t++) begin
            gram_term[t] = (sums_mode && input_chip) ? gram_value[t] : 3'sd0;
        end
    end

    // ------------------------------------------------------------------------
    // Right-hand terms
    // ------------------------------------------------------------------------

    // Right-hand types: 0-1 conj(c) r, 2-3 conj(s) r, 4-5 c r, 6-7 r.
    // With unit chip parts every term is a sign times one of ri + rq,
    // ri - rq, ri, rq or 0. The sign enters the accumulator as an inverted
    // operand with a carry in. The operands of types 0 to 5 are chosen and
    // inverted from the incoming word and registered, so that neither the
    // choice nor the chip signs fan out into the accumulator paths. The
    // carries are registered beside them.
    localparam int RHS_TYPES = 8;
    localparam int OPERANDS  = 6;

    // One-hot, so that each choice is a single select bit
    typedef enum logic [3:0] {
        TERM_ZERO       = 4'b0000,
        TERM_SUM        = 4'b0001,
        TERM_DIFFERENCE = 4'b0010,
        TERM_I          = 4'b0100,
        TERM_Q          = 4'b1000
    } term_source_t;

    function automatic logic slope_nonzero(input logic [1:0] code);
        return (code == 2'b01) || (code == 2'b11);
    endfunction

    term_source_t       slope_source_next;
    logic [1:0]         slope_negative_next;
    logic [1:0]         slope_negative;
    logic [2:0]         chip_carry;
    term_source_t       operand_source   [OPERANDS];
    logic               operand_negative [OPERANDS];
    logic signed [12:0] operand          [OPERANDS];
    logic               term_negative    [RHS_TYPES];
    logic signed [12:0] term_value       [RHS_TYPES];

    // si ri + sq rq (type 2) and its sign, with the sign of si rq - sq ri (type 3)
    always_comb begin
        logic s_i, s_q;
        logic s_i_nonzero, s_q_nonzero;
        logic same_s;
        s_i         = (chip_word[29:28] == 2'b11);
        s_q         = (chip_word[27:26] == 2'b11);
        s_i_nonzero = slope_nonzero(chip_word[29:28]);
        s_q_nonzero = slope_nonzero(chip_word[27:26]);
        same_s      = (s_i == s_q);

        if (s_i_nonzero && s_q_nonzero) begin
            slope_source_next      = same_s ? TERM_SUM : TERM_DIFFERENCE;
            slope_negative_next[0] = s_i;
            slope_negative_next[1] = same_s ? !s_i : s_i;
        end else if (s_i_nonzero) begin
            slope_source_next      = TERM_I;
            slope_negative_next[0] = s_i;
            slope_negative_next[1] = s_i;
        end else if (s_q_nonzero) begin
            slope_source_next      = TERM_Q;
            slope_negative_next[0] = s_q;
            slope_negative_next[1] = !s_q;
        end else begin
            slope_source_next      = TERM_ZERO;
            slope_negative_next[0] = 1'b0;
            slope_negative_next[1] = 1'b0;
        end
    end

    always_comb begin
        logic same_c;
        same_c = (chip_word[25] == chip_word[24]);

        // ci ri + cq rq and ci rq - cq ri
        operand_source[0]   = same_c ? TERM_SUM : TERM_DIFFERENCE;
        operand_negative[0] = chip_word[25];
        operand_source[1]   = same_c ? TERM_DIFFERENCE : TERM_SUM;
        operand_negative[1] = !chip_word[24];

        // si ri + sq rq and si rq - sq ri
        operand_source[2]   = slope_source_next;
        operand_negative[2] = slope_negative_next[0];
        operand_source[3]   = term_source_t'({slope_source_next[2], slope_source_next[3],
                                              slope_source_next[0], slope_source_next[1]});
        operand_negative[3] = slope_negative_next[1];

        // ci ri - cq rq and ci rq + cq ri
        operand_source[4]   = operand_source[1];
        operand_negative[4] = chip_word[25];
        operand_source[5]   = operand_source[0];
        operand_negative[5] = chip_word[24];
    end

    always_ff @(posedge lane_clk) begin
        logic signed [12:0] chip_sum;
        logic signed [12:0] chip_difference;
        chip_sum        = 13'($signed(chip_word[23:12])) + 13'($signed(chip_word[11:0]));
        chip_difference = 13'($signed(chip_word[23:12])) - 13'($signed(chip_word[11:0]));

        slope_negative <= slope_negative_next;

        // Cleared without a chip, when no plain sum steps, which keeps these
        // flops apart from the word register and off its wide fanout
        chip_carry[0] <= chip_valid && chip_word[25];
        chip_carry[1] <= chip_valid && !chip_word[24];
        chip_carry[2] <= chip_valid && chip_word[24];

        for (int t = 0; t < OPERANDS; t++) begin
            operand[t] <= (({13{operand_source[t][0]}} & chip_sum)
                         | ({13{operand_source[t][1]}} & chip_difference)
                         | ({13{operand_source[t][2]}} & 13'($signed(chip_word[23:12])))
                         | ({13{operand_source[t][3]}} & 13'($signed(chip_word[11:0]))))
                         ^ {13{operand_negative[t]}};
        end
    end

    always_comb begin
        for (int t = 0; t < OPERANDS; t++) begin
            term_value[t] = operand[t];
        end
        term_negative[0] = chip_carry[0];
        term_negative[1] = chip_carry[1];
        term_negative[2] = slope_negative[0];
        term_negative[3] = slope_negative[1];
        term_negative[4] = chip_carry[0];
        term_negative[5] = chip_carry[2];

        // r
        term_value[6]    = 13'(ri);
        term_negative[6] = 1'b0;
        term_value[7]    = 13'(rq);
        term_negative[7] = 1'b0;
    end

    // ------------------------------------------------------------------------
    // Right-hand sums
    // ------------------------------------------------------------------------

    // Plain sums add the term of every valid chip. First sums add the
    // previous plain sums in every cycle of the pass, which weights chip j
    // by J-1-j for a pass of J cycles. In the residual pass the same adders
    // step the model: the first sums of types 0-3 and the timing terms run,
    // and the plain sums below them hold the steps (types 6-7 hold the
    // timing steps, 4-5 the carrier leakage).
    //
    // The clear loads zero through the load bus. The step enables, with
    // prestep_valid that arrives late from the solver, reach only the clock
    // gates.
    logic signed [23:0] rhs_plain [RHS_TYPES];
    logic signed [32:0] rhs_first [4];
    logic signed [30:0] timing_term [2];

    logic        sum_step;
    logic        model_step;
    logic        chip_step;
    logic [32:0] load_bus;

    // Each lane registers its own clear and load strobe from the solver's
    // values one cycle ahead, so that the load selects stay inside the lane.
    // The copies sit on the lane's gated clock, which keeps synthesis from
    // merging them across the lanes, and that clock runs in the cycle ahead.
    logic        lane_sums_clear;
    logic        lane_load_valid;
    logic [3:0]  lane_load_select;

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_sums_clear <= 1'b0;
            lane_load_valid <= 1'b0;
        end else begin
            lane_sums_clear <= next_sums_clear;
            lane_load_valid <= next_load_valid;
        end
    end

    always_ff @(posedge lane_clk) begin
        lane_load_select <= next_load_select;
    end

    assign sum_step   = sums_mode && input_cycle;
    assign chip_step  = sums_mode && input_chip;
    assign model_step = (residual_mode && input_cycle)
                      || (prestep_valid && (int'(prestep_index) < LANE));
    assign load_bus   = lane_sums_clear ? 33'd0 : load_data;

    function automatic logic load_hit(input int code);
        return lane_load_valid && (lane_load_select == 4'(code));
    endfunction

    // Load codes of the plain sums
    function automatic int plain_code(input int t);
        case (t)
            4, 5:    return t + 8;
            6, 7:    return t - 2;
            default: return t;
        endcase
    endfunction

    // Each sum register sits on its own gated clock, enabled when it loads
    // or steps, so no hold multiplexer is needed
    for (genvar t = 0; t < RHS_TYPES; t++) begin : gen_plain
        logic               plain_load;
        logic               plain_clk;
        logic signed [23:0] sum;

        assign plain_load = lane_sums_clear || load_hit(plain_code(t));

        clock_gate u_plain_gate (
            .clk         (lane_clk),
            .enable      (plain_load || chip_step),
            .test_enable (test_enable),
            .gated_clk   (plain_clk)
        );

        always_ff @(posedge plain_clk) begin
            if (plain_load) begin
                sum <= load_bus[23:0];
            end else begin
                sum <= sum + 24'(term_value[t]) + 24'(term_negative[t]);
            end
        end

        assign rhs_plain[t] = sum;
    end

    for (genvar t = 0; t < 4; t++) begin : gen_first
        logic               first_load;
        logic               first_clk;
        logic signed [32:0] sum;

        assign first_load = lane_sums_clear || load_hit(t + 6);

        clock_gate u_first_gate (
            .clk         (lane_clk),
            .enable      (first_load || sum_step || model_step),
            .test_enable (test_enable),
            .gated_clk   (first_clk)
        );

        always_ff @(posedge first_clk) begin
            if (first_load) begin
                sum <= load_bus;
            end else begin
                sum <= sum + 33'(rhs_plain[t]);
            end
        end

        assign rhs_first[t] = sum;
    end

    // The timing terms are kept in carry-save form at bit 20, so that a
    // step carries through 20 bits at most. The upper bits take the step's
    // upper part and the carry of the step before, and the residual reads
    // them with that carry added.
    for (genvar t = 0; t < 2; t++) begin : gen_timing
        logic        timing_load;
        logic        timing_clk;
        logic [19:0] low;
        logic [10:0] high;
        logic        carry;

        assign timing_load = load_hit(t + 10);

        clock_gate u_timing_gate (
            .clk         (lane_clk),
            .enable      (timing_load || model_step),
            .test_enable (test_enable),
            .gated_clk   (timing_clk)
        );

        always_ff @(posedge timing_clk) begin
            if (timing_load) begin
                {high, low} <= load_data[30:0];
                carry       <= 1'b0;
            end else begin
                {carry, low} <= {1'b0, low} + {1'b0, rhs_plain[t + 6][19:0]};
                high         <= high + 11'($signed(rhs_plain[t + 6][23:20])) + 11'(carry);
            end
        end

        assign timing_term[t] = {high + 11'(carry), low};
    end

    // ------------------------------------------------------------------------
    // Sum read port
    // ------------------------------------------------------------------------

    // Select 24-31 plain sums, 32-35 first sums
    always_comb begin
        case (read_select)
            6'd24:   read_data = 33'(rhs_plain[0]);
            6'd25:   read_data = 33'(rhs_plain[1]);
            6'd26:   read_data = 33'(rhs_plain[2]);
            6'd27:   read_data = 33'(rhs_plain[3]);
            6'd28:   read_data = 33'(rhs_plain[4]);
            6'd29:   read_data = 33'(rhs_plain[5]);
            6'd30:   read_data = 33'(rhs_plain[6]);
            6'd31:   read_data = 33'(rhs_plain[7]);
            6'd32:   read_data = rhs_first[0];
            6'd33:   read_data = rhs_first[1];
            6'd34:   read_data = rhs_first[2];
            6'd35:   read_data = rhs_first[3];
            default: read_data = '0;
        endcase
    end

    // ------------------------------------------------------------------------
    // Residual
    // ------------------------------------------------------------------------

    // Model terms carry 6 fraction bits here. The running terms hold 17 and
    // the carrier leakage 10. The solver loads them with half an LSB added,
    // so the truncation below rounds.
    logic signed [19:0] term_c_real;
    logic signed [19:0] term_c_imag;
    logic signed [19:0] term_cq_real;
    logic signed [19:0] term_cq_imag;
    logic signed [19:0] term_s_real;
    logic signed [19:0] term_s_imag;
    logic signed [19:0] leak_real;
    logic signed [19:0] leak_imag;

    assign term_c_real  = 20'(rhs_first[0] >>> 11);
    assign term_c_imag  = 20'(rhs_first[1] >>> 11);
    assign term_cq_real = 20'(rhs_first[2] >>> 11);
    assign term_cq_imag = 20'(rhs_first[3] >>> 11);
    assign term_s_real  = 20'(timing_term[0] >>> 11);
    assign term_s_imag  = 20'(timing_term[1] >>> 11);
    assign leak_real    = 20'(rhs_plain[4] >>> 4);
    assign leak_imag    = 20'(rhs_plain[5] >>> 4);

    // A subtracted term enters inverted and its 1 joins the constant, so
    // the error is one carry-save sum without negators
    function automatic logic signed [22:0] minus_term(input logic subtract, input logic signed [19:0] value);
        return subtract ? ~23'(value) : 23'(value);
    endfunction

    // Three rows of full adders reduce the six operands to a sum and a
    // carry row, which are registered. The magnitude stage adds them, so
    // that the error stage holds no carry chain.
    function automatic logic [45:0] carry_save(input logic [22:0] a, input logic [22:0] b,
                                               input logic [22:0] c);
        logic [22:0] sum;
        logic [22:0] carry;
        sum   = a ^ b ^ c;
        carry = (a & b) | (c & (a ^ b));
        return {sum, carry[21:0], 1'b0};
    endfunction

    function automatic logic [45:0] error_rows(input logic [22:0] part [6]);
        logic [45:0] first_a;
        logic [45:0] first_b;
        logic [45:0] second;
        first_a = carry_save(part[0], part[1], part[2]);
        first_b = carry_save(part[3], part[4], part[5]);
        second  = carry_save(first_a[45:23], first_a[22:0], first_b[45:23]);
        return carry_save(second[45:23], second[22:0], first_b[22:0]);
    endfunction

    // The error rows add up to the error plus 4 (half an LSB at 3 fraction
    // bits), so that rounding below is a plain truncation. Only the rows
    // above the fraction bits that rounding drops are registered, with the
    // carry out of those bits.
    function automatic logic [40:0] error_rounding(input logic [45:0] rows);
        logic [3:0] low;
        low = {1'b0, rows[25:23]} + {1'b0, rows[2:0]};
        return {rows[45:26], rows[22:3], low[3]};
    endfunction

    logic [19:0]        error_real_sum;
    logic [19:0]        error_real_carry;
    logic               error_real_round;
    logic [19:0]        error_imag_sum;
    logic [19:0]        error_imag_carry;
    logic               error_imag_round;
    logic signed [19:0] error_real;
    logic signed [19:0] error_imag;
    logic               error_valid;
    logic [10:0]        error_local;

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            error_valid <= 1'b0;
        end else begin
            error_valid <= residual_mode && input_chip;
        end
    end

    // Error term selects, decoded from the incoming word like the
    // right-hand terms. The signs are chip parts of the input word. The
    // constant holds the ones of the inverted terms, the leakage's one and
    // the rounding 4.
    logic       add_c;
    logic       add_cq;
    logic       use_si;
    logic       add_si;
    logic       use_sq;
    logic       add_sq_real;
    logic       add_sq_imag;
    logic [3:0] constant_real;
    logic [3:0] constant_imag;

    always_ff @(posedge lane_clk) begin
        logic s_i_nonzero;
        logic s_q_nonzero;
        s_i_nonzero = slope_nonzero(chip_word[29:28]);
        s_q_nonzero = slope_nonzero(chip_word[27:26]);

        // r - d - ci Tc - cq Tcq - si Ts + sq Ts' (real),
        // r - d - ci Tc' - cq Tcq' - si Ts' - sq Ts (imaginary)
        use_si        <= s_i_nonzero;
        use_sq        <= s_q_nonzero;
        constant_real <= 4'd5 + 4'(!chip_word[25]) + 4'(!chip_word[24])
                       + 4'(s_i_nonzero && !chip_word[29]) + 4'(s_q_nonzero && chip_word[27]);
        constant_imag <= 4'd5 + 4'(!chip_word[25]) + 4'(!chip_word[24])
                       + 4'(s_i_nonzero && !chip_word[29]) + 4'(s_q_nonzero && !chip_word[27]);
    end

    assign add_c       = ci_negative;
    assign add_cq      = cq_negative;
    assign add_si      = si[1];
    assign add_sq_real = !sq[1];
    assign add_sq_imag = sq[1];

    // The received part has six zero fraction bits, which hold the constant
    always_ff @(posedge lane_clk) begin
        logic [22:0] real_operand [6];
        logic [22:0] imag_operand [6];
        real_operand[0] = {17'(ri), 2'd0, constant_real};
        real_operand[1] = ~23'(leak_real);
        real_operand[2] = minus_term(!add_c, term_c_real);
        real_operand[3] = minus_term(!add_cq, term_cq_real);
        real_operand[4] = use_si ? minus_term(!add_si, term_s_real) : 23'sd0;
        real_operand[5] = use_sq ? minus_term(!add_sq_real, term_s_imag) : 23'sd0;
        imag_operand[0] = {17'(rq), 2'd0, constant_imag};
        imag_operand[1] = ~23'(leak_imag);
        imag_operand[2] = minus_term(!add_c, term_c_imag);
        imag_operand[3] = minus_term(!add_cq, term_cq_imag);
        imag_operand[4] = use_si ? minus_term(!add_si, term_s_imag) : 23'sd0;
        imag_operand[5] = use_sq ? minus_term(!add_sq_imag, term_s_real) : 23'sd0;

        error_local <= input_local;
        {error_real_sum, error_real_carry, error_real_round} <= error_rounding(error_rows(real_operand));
        {error_imag_sum, error_imag_carry, error_imag_round} <= error_rounding(error_rows(imag_operand));
    end

    assign error_real = error_real_sum + error_real_carry + 20'(error_real_round);
    assign error_imag = error_imag_sum + error_imag_carry + 20'(error_imag_round);

    // Magnitude at 3 fraction bits, limited below 2,048 LSB. Only its low
    // 14 bits are registered, with a flag for 2,048 LSB and above that is
    // read from the error's own upper bits, and the square stage applies
    // the limit, so that the negation spans 14 bits and no limit follows it.
    function automatic logic [14:0] error_magnitude(input logic signed [19:0] rounded);
        logic [13:0] low;
        logic        limit;
        low   = rounded[19] ? 14'(-rounded[13:0]) : rounded[13:0];
        limit = rounded[19] ? ((rounded[18:14] != 5'h1F) || (rounded[13:0] == 14'd0))
                            : (rounded[18:14] != 5'd0);
        return {limit, low};
    endfunction

    logic [13:0] magnitude_real_low;
    logic [13:0] magnitude_imag_low;
    logic        magnitude_real_limit;
    logic        magnitude_imag_limit;
    logic [13:0] magnitude_real;
    logic [13:0] magnitude_imag;
    logic        magnitude_valid;
    logic [10:0] magnitude_local;
    logic [7:0]  energy_low;
    logic        energy_low_carry;
    logic [20:0] energy_sum;
    logic [20:0] energy_carry;
    logic [28:0] energy;
    logic        energy_valid;
    logic [10:0] energy_local;

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            magnitude_valid <= 1'b0;
            energy_valid    <= 1'b0;
        end else begin
            magnitude_valid <= error_valid;
            energy_valid    <= magnitude_valid;
        end
    end

    // Sum of squares. The partial products of both squares, each cross
    // product taken once, are reduced in a Dadda tree to two rows and added
    // once. The tallest column holds 16 bits, and each stage brings every
    // column down to its target, counting the carries that come in from the
    // column below.
    localparam int ENERGY_BITS  = 29;
    localparam int COLUMN_DEPTH = 16;
    localparam int TREE_STAGES  = 6;

    function automatic int stage_target(input int stage);
        case (stage)
            0:       return 13;
            1:       return 9;
            2:       return 6;
            3:       return 4;
            4:       return 3;
            default: return 2;
        endcase
    endfunction

    // Height of a column ahead of a stage, or with count_carries the
    // number of carries that the column sends up in that stage
    function automatic int tree_count(input int stage, input int column, input logic count_carries);
        int height [ENERGY_BITS];
        for (int k = 0; k < ENERGY_BITS; k++) begin
            height[k] = (k % 2 == 0 && k < 28) ? 2 : 0;
        end
        for (int i = 0; i < 14; i++) begin
            for (int j = i + 1; j < 14; j++) begin
                height[i + j + 1] += 2;
            end
        end
        for (int s = 0; s <= stage; s++) begin
            int carry_in;
            carry_in = 0;
            for (int k = 0; k < ENERGY_BITS; k++) begin
                int excess;
                excess = height[k] + carry_in - stage_target(s);
                if (s == stage && k == column) begin
                    return count_carries ? ((excess > 0) ? (excess + 1) / 2 : 0) : height[k];
                end
                height[k] = (excess > 0) ? stage_target(s) : height[k] + carry_in;
                carry_in  = (excess > 0) ? (excess + 1) / 2 : 0;
            end
        end
        return 0;
    endfunction

    logic [COLUMN_DEPTH-1:0] square_product [ENERGY_BITS];
    logic [ENERGY_BITS-1:0]  square_row_a;
    logic [ENERGY_BITS-1:0]  square_row_b;

    // The limit is 16383, all ones
    assign magnitude_real = magnitude_real_low | {14{magnitude_real_limit}};
    assign magnitude_imag = magnitude_imag_low | {14{magnitude_imag_limit}};

    // Partial products
    always_comb begin
        int height [ENERGY_BITS];
        for (int k = 0; k < ENERGY_BITS; k++) begin
            square_product[k] = '0;
            height[k]         = 0;
        end
        for (int i = 0; i < 14; i++) begin
            square_product[2 * i][0] = magnitude_real[i];
            square_product[2 * i][1] = magnitude_imag[i];
            height[2 * i]            = 2;
        end
        for (int i = 0; i < 14; i++) begin
            for (int j = i + 1; j < 14; j++) begin
                square_product[i + j + 1][height[i + j + 1]]     = magnitude_real[i] & magnitude_real[j];
                square_product[i + j + 1][height[i + j + 1] + 1] = magnitude_imag[i] & magnitude_imag[j];
                height[i + j + 1] += 2;
            end
        end
    end

    // Reduction. A column's next bits are its sums, its unused bits and
    // then the carries of the column below.
    for (genvar stage = 0; stage < TREE_STAGES; stage++) begin : square_stage
        for (genvar k = 0; k < ENERGY_BITS; k++) begin : square_column
            localparam int HEIGHT   = tree_count(stage, k, 1'b0);
            localparam int CARRY_IN = (k > 0) ? tree_count(stage, k - 1, 1'b1) : 0;
            localparam int EXCESS   = HEIGHT + CARRY_IN - stage_target(stage);
            localparam int FULL     = (EXCESS > 0) ? EXCESS / 2 : 0;
            localparam int HALF     = (EXCESS > 0) ? EXCESS % 2 : 0;
            localparam int USED     = 3 * FULL + 2 * HALF;
            localparam int KEPT     = FULL + HALF + HEIGHT - USED;

            if (USED > HEIGHT || (stage == TREE_STAGES - 1 && KEPT + CARRY_IN > 2)) begin : gen_check
                $error("energy tree stage %0d cannot reduce column %0d", stage, k);
            end

            logic [COLUMN_DEPTH-1:0] bits_in;
            logic [COLUMN_DEPTH-1:0] carry_in;
            logic [COLUMN_DEPTH-1:0] bits;
            logic [COLUMN_DEPTH-1:0] carry;

            if (stage == 0) begin : gen_products
                assign bits_in = square_product[k];
            end else begin : gen_previous
                assign bits_in = square_stage[stage - 1].square_column[k].bits;
            end

            if (k == 0) begin : gen_bottom
                assign carry_in = '0;
            end else begin : gen_above
                assign carry_in = square_column[k - 1].carry;
            end

            always_comb begin
                bits  = '0;
                carry = '0;
                for (int f = 0; f < FULL; f++) begin
                    bits[f]  = bits_in[3 * f] ^ bits_in[3 * f + 1] ^ bits_in[3 * f + 2];
                    carry[f] = (bits_in[3 * f] & bits_in[3 * f + 1])
                             | (bits_in[3 * f + 2] & (bits_in[3 * f] ^ bits_in[3 * f + 1]));
                end
                if (HALF == 1) begin
                    bits[FULL]  = bits_in[3 * FULL] ^ bits_in[3 * FULL + 1];
                    carry[FULL] = bits_in[3 * FULL] & bits_in[3 * FULL + 1];
                end
                for (int r = USED; r < HEIGHT; r++) begin
                    bits[FULL + HALF + r - USED] = bits_in[r];
                end
                for (int r = 0; r < CARRY_IN; r++) begin
                    bits[KEPT + r] = carry_in[r];
                end
            end
        end
    end

    for (genvar k = 0; k < ENERGY_BITS; k++) begin : square_row
        assign square_row_a[k] = square_stage[TREE_STAGES - 1].square_column[k].bits[0];
        assign square_row_b[k] = square_stage[TREE_STAGES - 1].square_column[k].bits[1];
    end

    // The energy is registered as the tree's two rows above bit 8, and
    // below it as their sum with its carry, which the accumulator adds in
    // that order. The low columns are short, so their carry chain runs
    // beside the tall columns' last stages.
    logic [8:0] energy_low_next;

    assign energy_low_next = {1'b0, square_row_a[7:0]} + {1'b0, square_row_b[7:0]};

    always_ff @(posedge lane_clk) begin
        {magnitude_real_limit, magnitude_real_low} <= error_magnitude(error_real);
        {magnitude_imag_limit, magnitude_imag_low} <= error_magnitude(error_imag);
        magnitude_local  <= error_local;
        energy_low       <= energy_low_next[7:0];
        energy_low_carry <= energy_low_next[8];
        energy_sum       <= square_row_a[28:8];
        energy_carry     <= square_row_b[28:8];
        energy_local     <= magnitude_local;
    end

    // ------------------------------------------------------------------------
    // EVM accumulator and peak
    // ------------------------------------------------------------------------

    // abs(e)^2 in units of 2^-6 LSB^2. The low 29 bits are a Sklansky
    // prefix adder, and the upper 19 bits select their increment on its
    // carry. Synthesis maps a plain 48-bit add as a long ripple that misses
    // once placed, so every prefix node that is read is a kept net.
    // Pass-through copies are not kept, so that they cost no buffers.
    localparam int LOW_BITS      = 29;
    localparam int PREFIX_LEVELS = 5;

    logic [PREFIX_LEVELS:0][LOW_BITS-1:0] group_generate;
    logic [PREFIX_LEVELS:0][LOW_BITS-1:0] group_propagate;
    logic [PREFIX_LEVELS:0][18:0]         high_ones;
    logic [18:0]                          evm_high_increment;
    logic [LOW_BITS-1:0]                  evm_low_next;
    logic [18:0]                          evm_high_next;
    logic [20:0]                          fold_sum;
    logic [20:0]                          fold_carry;
    logic [LOW_BITS-1:0]                  addend_a;
    logic [LOW_BITS-1:0]                  addend_b;
    logic                                 low_carry;

    // Above bit 8 one row of full adders folds the energy's two rows into
    // the sum. Below it the energy is complete, so its carry takes the free
    // place at bit 8 of the fold's carry row. The low bits and the energy
    // add to less than 2^30, so the fold's top carry and the prefix carry
    // are never both set, and either one increments the upper bits.
    assign fold_sum   = evm_sum[28:8] ^ energy_sum ^ energy_carry;
    assign fold_carry = (evm_sum[28:8] & energy_sum) | (energy_carry & (evm_sum[28:8] ^ energy_sum));
    assign addend_a   = {fold_sum, evm_sum[7:0]};
    assign addend_b   = {fold_carry[19:0], energy_low_carry, energy_low};

    assign group_generate[0]  = addend_a & addend_b;
    assign group_propagate[0] = addend_a ^ addend_b;
    assign high_ones[0]       = evm_sum[47:LOW_BITS];

    // A propagate node is needed only where a later level reads it, as the
    // joining bit or as the bit below the half
    function automatic logic propagate_read(input int level, input int i);
        for (int later = level; later < PREFIX_LEVELS; later++) begin
            if (((i >> later) & 1) == 1) begin
                return 1'b1;
            end
            if (((i + 1) % (2 << later)) == (1 << later) && i + 1 < LOW_BITS) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // At each level a bit in the upper half of its block joins the group of
    // the bit just below that half
    for (genvar level = 0; level < PREFIX_LEVELS; level++) begin : gen_level
        for (genvar i = 0; i < LOW_BITS; i++) begin : gen_low
            if (((i >> level) & 1) == 1) begin : gen_join
                localparam int J = ((i >> level) << level) - 1;
                (* keep *) logic node;
                assign node                          = group_generate[level][i]
                                                     | (group_propagate[level][i] & group_generate[level][J]);
                assign group_generate[level + 1][i]  = node;
                if (propagate_read(level + 1, i)) begin : gen_read
                    (* keep *) logic propagate_node;
                    assign propagate_node                = group_propagate[level][i] & group_propagate[level][J];
                    assign group_propagate[level + 1][i] = propagate_node;
                end else begin : gen_unread
                    assign group_propagate[level + 1][i] = 1'b0;
                end
            end else begin : gen_pass
                assign group_generate[level + 1][i]  = group_generate[level][i];
                assign group_propagate[level + 1][i] = group_propagate[level][i];
            end
        end

        // Upper bits: bit i toggles when every bit below it is 1. The top
        // bit's own group is never used.
        for (genvar i = 0; i < 19; i++) begin : gen_high
            if (((i >> level) & 1) == 1 && i < 18) begin : gen_join
                localparam int J = ((i >> level) << level) - 1;
                (* keep *) logic node;
                assign node                    = high_ones[level][i] & high_ones[level][J];
                assign high_ones[level + 1][i] = node;
            end else begin : gen_pass
                assign high_ones[level + 1][i] = high_ones[level][i];
            end
        end
    end

    assign evm_low_next       = group_propagate[0] ^ {group_generate[PREFIX_LEVELS][LOW_BITS-2:0], 1'b0};
    assign evm_high_increment = evm_sum[47:LOW_BITS] ^ {high_ones[PREFIX_LEVELS][17:0], 1'b1};
    assign low_carry          = group_generate[PREFIX_LEVELS][LOW_BITS-1] || fold_carry[20];
    assign evm_high_next      = low_carry ? evm_high_increment : evm_sum[47:LOW_BITS];

    // The accumulator and the peak have their own gated clocks
    logic evm_clk;
    logic peak_clk;
    logic peak_step;

    assign energy    = {energy_sum + energy_carry + 21'(energy_low_carry), energy_low};
    assign peak_step = energy_valid && (energy > peak_value);

    clock_gate u_evm_gate (
        .clk         (lane_clk),
        .enable      (residual_clear || energy_valid),
        .test_enable (test_enable),
        .gated_clk   (evm_clk)
    );

    clock_gate u_peak_gate (
        .clk         (lane_clk),
        .enable      (residual_clear || peak_step),
        .test_enable (test_enable),
        .gated_clk   (peak_clk)
    );

    always_ff @(posedge evm_clk or negedge rst_n) begin
        if (!rst_n) begin
            evm_sum <= '0;
        end else if (residual_clear) begin
            evm_sum <= '0;
        end else begin
            evm_sum <= {evm_high_next, evm_low_next};
        end
    end

    always_ff @(posedge peak_clk or negedge rst_n) begin
        if (!rst_n) begin
            peak_value <= '0;
            peak_local <= '0;
        end else if (residual_clear) begin
            peak_value <= '0;
            peak_local <= '0;
        end else begin
            peak_value <= energy;
            peak_local <= energy_local;
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    // Lane copies match the solver's strobes
    load_copies: assert property (@(posedge clk) disable iff (!rst_n)
        (lane_sums_clear == sums_clear) && (lane_load_valid == load_valid)
        && (!load_valid || (lane_load_select == load_select)));

    energy_rows: assert property (@(posedge clk) disable iff (!rst_n)
        energy_valid |-> ((22'(energy_sum) + 22'(energy_carry) + 22'(energy_low_carry)) < 22'h20_0000)
                         && !(group_generate[PREFIX_LEVELS][LOW_BITS-1] && fold_carry[20]));

endmodule
