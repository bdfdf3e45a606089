// ============================================================================
// fit_solver.sv   lane reduction, least-squares solve and result record
// ============================================================================

module fit_solver #(
    parameter int LANES = 4
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   test_enable,

    input  logic                   fit_start,
    input  logic [12:0]            fit_chips,
    input  logic [1:0]             fit_rate,
    input  logic                   fit_short,
    input  logic                   fit_axis,
    input  logic                   fit_mask_valid,
    input  logic [3:0][31:0]       fit_mask,
    output logic                   residual_started,
    output logic                   fit_busy,

    input  logic [12:0]            slope_count,
    input  logic [47:0]            theta_sum,
    input  logic [63:0]            theta_weighted_sum,
    input  logic [47:0]            phi_sum,
    input  logic [63:0]            phi_weighted_sum,

    output logic                   pass_start,
    output logic [12:0]            pass_chips,
    input  logic                   pass_cycle,
    input  logic                   pass_last,

    output logic                   sums_clear,
    output logic                   sums_mode,
    output logic                   residual_clear,
    output logic                   residual_mode,
    output logic                   load_valid,
    output logic [3:0]             load_select,
    output logic [32:0]            load_data,
    output logic                   next_sums_clear,
    output logic                   next_load_valid,
    output logic [3:0]             next_load_select,
    output logic                   prestep_valid,
    output logic [2:0]             prestep_index,
    output logic [5:0]             read_select,
    input  logic [LANES-1:0][32:0] lane_read_data,
    input  logic [LANES-1:0][29:0] lane_gram_term,
    input  logic [LANES-1:0][47:0] lane_evm_sum,
    input  logic [LANES-1:0][28:0] lane_peak_value,
    input  logic [LANES-1:0][10:0] lane_peak_local,

    output logic                   record_valid,
    output logic [13:0][31:0]      record,
    output logic [15:0]            sums_cycles,
    output logic [15:0]            solve_cycles,
    output logic [15:0]            residual_cycles
);

    // Floats are {sign, exponent[7:0], mantissa[23:0]} as in fit_multiplier
    localparam logic [32:0] FLOAT_ZERO = 33'h0;
    localparam logic [32:0] FLOAT_ONE  = {1'b0, 8'h00, 24'h80_0000};

    function automatic logic [32:0] float_of_small(input int value);
        logic [32:0] result;
        int          exponent;
        exponent = 0;
        for (int i = 0; i < 16; i++) begin
            if ((value >> i) != 0) begin
                exponent = i;
            end
        end
        result = {1'b0, 8'(exponent), 24'(value << (23 - exponent))};
        return result;
    endfunction

    function automatic logic [32:0] negated(input logic [32:0] value);
        return value[23] ? {~value[32], value[31:0]} : FLOAT_ZERO;
    endfunction

    function automatic logic [32:0] doubled(input logic [32:0] value);
        return value[23] ? {value[32], value[31:24] + 8'd1, value[23:0]} : FLOAT_ZERO;
    endfunction

    // ------------------------------------------------------------------------
    // Phases
    // ------------------------------------------------------------------------

    typedef enum logic [3:0] {
        IDLE,
        SUMS,
        INIT,
        REDUCE,
        ELIMINATE,
        SUBSTITUTE,
        COEFFICIENTS,
        LAUNCH,
        RESULTS,
        GATHER,
        EVM,
        FINISH
    } phase_t;

    phase_t phase;

    logic solver_clk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (fit_busy || fit_start),
        .test_enable (test_enable),
        .gated_clk   (solver_clk)
    );

    // ------------------------------------------------------------------------
    // Window
    // ------------------------------------------------------------------------

    logic [12:0]      chips;
    logic [1:0]       rate;
    logic             short_preamble;
    logic             axis;
    logic             mask_valid;
    logic [3:0][31:0] mask;
    logic             window_clk;

    // The window's registers and the loops' applied sums load together at
    // fit_start, on a clock of their own
    clock_gate u_window_gate (
        .clk         (clk),
        .enable      (phase == IDLE && fit_start),
        .test_enable (test_enable),
        .gated_clk   (window_clk)
    );

    always_ff @(posedge window_clk) begin
        chips          <= fit_chips;
        rate           <= fit_rate;
        short_preamble <= fit_short;
        axis           <= fit_axis;
        mask_valid     <= fit_mask_valid;
        mask           <= fit_mask;
    end

    assign pass_chips = chips;

    // ------------------------------------------------------------------------
    // Float units
    // ------------------------------------------------------------------------

    logic        multiply_issue;
    logic [32:0] multiply_a;
    logic [32:0] multiply_b;
    logic        multiply_valid;
    logic [32:0] multiply_result;

    logic        add_issue;
    logic [32:0] add_a;
    logic [32:0] add_b;
    logic        add_valid;
    logic [32:0] add_result;

    logic        divide_start;
    logic        divide_root;
    logic [32:0] divide_a;
    logic [32:0] divide_b;
    logic        divide_busy;
    logic        divide_done;
    logic [32:0] divide_result;


    fit_multiplier u_multiplier (
        .clk          (solver_clk),
        .rst_n        (rst_n),
        .test_enable  (test_enable),
        .issue        (multiply_issue),
        .operand_a    (multiply_a),
        .operand_b    (multiply_b),
        .result_valid (multiply_valid),
        .result       (multiply_result)
    );

    fit_adder u_adder (
        .clk          (solver_clk),
        .rst_n        (rst_n),
        .test_enable  (test_enable),
        .issue        (add_issue),
        .operand_a    (add_a),
        .operand_b    (add_b),
        .result_valid (add_valid),
        .result       (add_result)
    );

    fit_divider u_divider (
        .clk         (solver_clk),
        .rst_n       (rst_n),
        .start       (divide_start),
        .square_root (divide_root),
        .operand_a   (divide_a),
        .operand_b   (divide_b),
        .busy        (divide_busy),
        .done        (divide_done),
        .result      (divide_result)
    );

    // ------------------------------------------------------------------------
    // Integer to float, four cycles
    // ------------------------------------------------------------------------

    logic               convert_issue;
    logic signed [63:0] convert_value;
    logic signed [7:0]  convert_offset;
    logic               convert_valid;
    logic [32:0]        convert_result;

    logic               convert_valid_1;
    logic signed [63:0] convert_value_1;
    logic signed [7:0]  convert_offset_1;
    logic               convert_valid_2;
    logic [63:0]        convert_magnitude_2;
    logic               convert_sign_2;
    logic signed [7:0]  convert_offset_2;
    logic               convert_valid_3;
    logic [63:0]        convert_normalized_3;
    logic [5:0]         convert_top_3;
    logic               convert_sign_3;
    logic signed [7:0]  convert_offset_3;
    logic               convert_zero_3;

    always_ff @(posedge solver_clk or negedge rst_n) begin
        if (!rst_n) begin
            convert_valid_1 <= 1'b0;
            convert_valid_2 <= 1'b0;
            convert_valid_3 <= 1'b0;
            convert_valid   <= 1'b0;
        end else begin
            convert_valid_1 <= convert_issue;
            convert_valid_2 <= convert_valid_1;
            convert_valid_3 <= convert_valid_2;
            convert_valid   <= convert_valid_3;
        end
    end

    // The borrow of the negation is an OR of the lower bits, built here as a
    // prefix tree because the mapped subtractor ripples through all 64 bits
    function automatic logic [63:0] magnitude_of(input logic [63:0] value);
        logic [63:0] lower;
        lower = {value[62:0], 1'b0};
        for (int level = 0; level < 6; level++) begin
            lower = lower | (lower << (1 << level));
        end
        return value ^ ({64{value[63]}} & lower);
    endfunction

    // Rounding increment with its carries as a prefix AND tree, for the
    // same reason
    function automatic logic [24:0] rounded_up(input logic [23:0] value, input logic carry);
        logic [23:0] carries;
        carries = {value[22:0], carry};
        for (int level = 0; level < 5; level++) begin
            carries = carries & ~((~carries) << (1 << level));
        end
        return {carries[23] & value[23], value ^ carries};
    endfunction

    logic convert_clk;

    clock_gate u_convert_gate (
        .clk         (solver_clk),
        .enable      (convert_issue),
        .test_enable (test_enable),
        .gated_clk   (convert_clk)
    );

    always_ff @(posedge convert_clk) begin
        convert_value_1  <= convert_value;
        convert_offset_1 <= convert_offset;
    end

    always_ff @(posedge solver_clk) begin
        logic [5:0]        leading;
        logic [63:0]       normalized;
        logic [24:0]       rounded;
        logic signed [9:0] exponent;

        convert_magnitude_2 <= magnitude_of(convert_value_1);
        convert_sign_2      <= convert_value_1[63];
        convert_offset_2    <= convert_offset_1;

        // Leading zeros by halves, so the count and the shift share six levels
        normalized = convert_magnitude_2;
        for (int level = 5; level >= 0; level--) begin
            leading[level] = (normalized >> (64 - (1 << level))) == 64'd0;
            if (leading[level]) begin
                normalized = normalized << (1 << level);
            end
        end
        convert_normalized_3 <= normalized;
        convert_top_3        <= ~leading;
        convert_sign_3       <= convert_sign_2;
        convert_offset_3     <= convert_offset_2;
        convert_zero_3       <= (convert_magnitude_2 == 64'd0);

        rounded  = rounded_up(convert_normalized_3[63:40], convert_normalized_3[39]);
        exponent = 10'(convert_top_3) + 10'(convert_offset_3);
        if (rounded[24]) begin
            rounded  = 25'h080_0000;
            exponent = exponent + 10'sd1;
        end
        if (convert_zero_3 || exponent < -10'sd128) begin
            convert_result <= FLOAT_ZERO;
        end else if (exponent > 10'sd127) begin
            convert_result <= {convert_sign_3, 8'sd127, 24'hFF_FFFF};
        end else begin
            convert_result <= {convert_sign_3, exponent[7:0], rounded[23:0]};
        end
    end

    // ------------------------------------------------------------------------
    // Float to fixed point, five cycles
    // ------------------------------------------------------------------------

    // Formats: 0 signed 33, 1 signed 31, 2 signed 24, 3 signed 32,
    // 4 unsigned 32, 5 unsigned 16
    logic        fixed_issue;
    logic [32:0] fixed_value;
    logic [5:0]  fixed_fraction;
    logic [2:0]  fixed_format;
    logic [4:0]  fixed_target;
    logic        fixed_valid;
    logic [33:0] fixed_result;
    logic [4:0]  fixed_result_target;

    logic        fixed_valid_1;
    logic        fixed_valid_shift;
    logic        fixed_zero;
    logic        fixed_full;
    logic [5:0]  fixed_amount;
    logic [23:0] fixed_mantissa;
    logic        fixed_sign_1;
    logic [2:0]  fixed_format_shift;
    logic [4:0]  fixed_target_shift;
    logic        fixed_valid_2;
    logic        fixed_valid_3;
    logic [33:0] fixed_limited_3;
    logic        fixed_negative_3;
    logic [4:0]  fixed_target_3;
    logic [35:0] fixed_magnitude_2;
    logic        fixed_sign_2;
    logic [2:0]  fixed_format_2;
    logic [4:0]  fixed_target_2;

    always_ff @(posedge solver_clk or negedge rst_n) begin
        if (!rst_n) begin
            fixed_valid_1     <= 1'b0;
            fixed_valid_shift <= 1'b0;
            fixed_valid_2     <= 1'b0;
            fixed_valid_3     <= 1'b0;
            fixed_valid       <= 1'b0;
        end else begin
            fixed_valid_1     <= fixed_issue;
            fixed_valid_shift <= fixed_valid_1;
            fixed_valid_2     <= fixed_valid_shift;
            fixed_valid_3     <= fixed_valid_2;
            fixed_valid       <= fixed_valid_3;
        end
    end

    // Two's-complement negation with its carries as a prefix AND tree
    function automatic logic [33:0] negative_of(input logic [33:0] value);
        logic [33:0] carries;
        carries = {~value[32:0], 1'b1};
        for (int level = 0; level < 6; level++) begin
            carries = carries & ~((~carries) << (1 << level));
        end
        return ~value ^ carries;
    endfunction

    // The operand and the instruction stay in the issue registers until the
    // next instruction's third fetch cycle, so the shift stage reads them
    // there one cycle after the issue
    always_ff @(posedge solver_clk) begin
        logic signed [9:0] shift;
        logic [36:0]       scaled;
        logic [35:0]       magnitude;
        logic [33:0]       limit;
        logic              unsigned_format;

        // Magnitude with one extra fraction bit for rounding. Anything above
        // 2^35 saturates every format. The shift is decoded in its own stage,
        // where a left shift by up to 12 becomes a right shift of the
        // mantissa times 2^12, so one shifter serves both directions.
        shift              = 10'(signed'(fixed_value[31:24])) - 10'sd22 + 10'(fixed_fraction);
        fixed_zero         <= !fixed_value[23] || shift < -10'sd25;
        fixed_full         <= shift > 10'sd12;
        fixed_amount       <= 6'(10'sd12 - shift);
        fixed_mantissa     <= fixed_value[23:0];
        fixed_sign_1       <= fixed_value[32];
        fixed_format_shift <= fixed_format;
        fixed_target_shift <= fixed_target;

        if (fixed_zero) begin
            scaled = '0;
        end else if (fixed_full) begin
            // One bit short of full, so that the rounding add below can't
            // carry out and wrap the magnitude to zero.
            scaled = {1'b0, {36{1'b1}}};
        end else begin
            scaled = 37'({fixed_mantissa, 12'd0} >> fixed_amount);
        end
        fixed_magnitude_2 <= 36'((38'(scaled) + 38'd1) >> 1);
        fixed_sign_2      <= fixed_sign_1;
        fixed_format_2    <= fixed_format_shift;
        fixed_target_2    <= fixed_target_shift;

        magnitude = fixed_magnitude_2;
        case (fixed_format_2)
            3'd0:    limit = 34'h0_FFFF_FFFF;
            3'd1:    limit = 34'h0_3FFF_FFFF;
            3'd2:    limit = 34'h0_007F_FFFF;
            3'd3:    limit = 34'h0_7FFF_FFFF;
            3'd4:    limit = 34'h0_FFFF_FFFF;
            default: limit = 34'h0_0000_FFFF;
        endcase
        unsigned_format = (fixed_format_2 >= 3'd4);

        // Limit, then negate in a stage of its own
        if (unsigned_format && fixed_sign_2) begin
            fixed_limited_3 <= '0;
        end else if (magnitude > 36'(limit)) begin
            fixed_limited_3 <= limit;
        end else begin
            fixed_limited_3 <= 34'(magnitude);
        end
        fixed_negative_3 <= fixed_sign_2;
        fixed_target_3   <= fixed_target_2;

        fixed_result        <= fixed_negative_3 ? negative_of(fixed_limited_3) : fixed_limited_3;
        fixed_result_target <= fixed_target_3;
    end
    // ------------------------------------------------------------------------
    // Word file
    // ------------------------------------------------------------------------

    // 27 complex words hold the augmented matrix once, as a row-major upper
    // triangle with the right-hand side last in each row. The right-hand
    // words take the solution in place, and the imaginary half of a diagonal
    // word holds a row multiplier during elimination and the pivot inverse
    // after it. One word is read a cycle, one half written. A read takes two
    // cycles: the requested word's one-hot select is registered, so the
    // request logic never drives the read multiplexer directly.
    localparam int WORDS = 27;

    // Record words 1 to 8 are formed into words 7 to 10, which neither the
    // solution nor the microcode registers use, and wait there for the
    // record's load
    localparam logic [4:0] RECORD_WORD = 5'd7;

    logic record_write;

    logic        file_write;
    logic [4:0]  file_write_word;
    logic        file_write_half;
    logic [32:0] file_write_value;
    logic [4:0]  file_read_word;
    logic [WORDS-1:0] file_select;
    logic [65:0] file_read_data;
    logic [32:0] file_half [WORDS][2];

    // Each half sits on its own gated clock, so no hold multiplexer is needed
    for (genvar w = 0; w < WORDS; w++) begin : g_word
        for (genvar h = 0; h < 2; h++) begin : g_half
            logic        half_clk;
            logic [32:0] half_value;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (file_write && file_write_word == 5'(w) && file_write_half == 1'(h)),
                .test_enable (test_enable),
                .gated_clk   (half_clk)
            );

            always_ff @(posedge half_clk) begin
                half_value <= file_write_value;
            end

            assign file_half[w][h] = half_value;
        end
    end

    always_ff @(posedge solver_clk) begin
        logic [65:0] word;
        for (int w = 0; w < WORDS; w++) begin
            file_select[w] <= (file_read_word == 5'(w));
        end
        word = '0;
        for (int w = 0; w < WORDS; w++) begin
            word = word | ({66{file_select[w]}} & {file_half[w][1], file_half[w][0]});
        end
        file_read_data <= word;
    end

    function automatic logic [32:0] half_of(input logic [65:0] word, input logic half);
        return half ? word[65:33] : word[32:0];
    endfunction

    // Word of row r, column c (c >= r), column 6 being the right-hand side
    function automatic logic [4:0] word_at(input logic [2:0] row, input logic [2:0] column);
        logic [4:0] base;
        case (row)
            3'd0:    base = 5'd0;
            3'd1:    base = 5'd6;
            3'd2:    base = 5'd11;
            3'd3:    base = 5'd15;
            3'd4:    base = 5'd18;
            default: base = 5'd20;
        endcase
        return base + 5'(column);
    endfunction

    // Microcode registers of the reduction constants. They lie in words
    // that the reduction writes after its last use of them: K0 and K0^2 in
    // word 26, written by components 52 and 53, G33 in word 24 and K1 in
    // the imaginary half of word 25, where register 16 lies. N and 2 N come
    // from the converter instead.
    localparam int K0_REGISTER  = 11;
    localparam int K0_SQUARE    = 10;
    localparam int K1_REGISTER  = 16;
    localparam int N_REGISTER   = 18;
    localparam int G33_REGISTER = 8;

    // ------------------------------------------------------------------------
    // Scoreboard
    // ------------------------------------------------------------------------

    // A half is pending from the issue of the operation that writes it until
    // the write. Reads of a word with a pending half wait.
    logic [WORDS-1:0][1:0] pending;
    logic                  mark;
    logic [4:0]            mark_word;
    logic [1:0]            mark_halves;

    always_ff @(posedge solver_clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= '0;
        end else begin
            for (int w = 0; w < WORDS; w++) begin
                for (int h = 0; h < 2; h++) begin
                    if (mark && mark_word == 5'(w) && mark_halves[h]) begin
                        pending[w][h] <= 1'b1;
                    end else if (file_write && file_write_word == 5'(w) && file_write_half == 1'(h)) begin
                        pending[w][h] <= 1'b0;
                    end
                end
            end
        end
    end

    function automatic logic word_busy(input logic [WORDS-1:0][1:0] flags, input logic [4:0] word);
        return |flags[word];
    endfunction

    // ------------------------------------------------------------------------
    // Multiply-add chain
    // ------------------------------------------------------------------------

    // r = a b + c through the multiplier and then the adder, each rounding,
    // eight cycles. The addend and the destination travel alongside.
    typedef struct packed {
        logic [4:0] word;
        logic       half;
        logic       pivot;
    } target_t;

    logic                 chain_issue;
    logic [32:0]          chain_c;
    target_t              chain_target;
    logic [7:0]           chain_valid;
    target_t [7:0]        chain_targets;
    logic [3:0][32:0]     chain_addend;

    always_ff @(posedge solver_clk or negedge rst_n) begin
        if (!rst_n) begin
            chain_valid <= '0;
        end else begin
            chain_valid <= {chain_valid[6:0], chain_issue};
        end
    end

    always_ff @(posedge solver_clk) begin
        chain_targets <= {chain_targets[6:0], chain_target};
        chain_addend  <= {chain_addend[2:0], chain_c};
    end

    // ------------------------------------------------------------------------
    // Sums pass
    // ------------------------------------------------------------------------

    // K0 = 2 LANES J - N - 1 centres the reversed chip index of the lane sums
    logic signed [15:0] k0;

    always_ff @(posedge solver_clk) begin
        if (phase == IDLE && fit_start) begin
            k0 <= -16'(fit_chips) - 16'sd1;
        end else if (phase == SUMS && sums_mode && pass_cycle) begin
            k0 <= k0 + 16'(2 * LANES);
        end
    end

    // ------------------------------------------------------------------------
    // Gram sums
    // ------------------------------------------------------------------------

    // The lanes' Gram terms follow their input registers, one cycle after
    // pass_cycle
    logic               gram_step;
    logic [3:0]         gram_select;
    logic signed [14:0] gram_plain;
    logic signed [25:0] gram_first;
    logic signed [35:0] gram_second;

    always_ff @(posedge solver_clk or negedge rst_n) begin
        if (!rst_n) begin
            gram_step <= 1'b0;
        end else begin
            gram_step <= sums_mode && pass_cycle;
        end
    end

    fit_gram #(
        .LANES (LANES)
    ) u_gram (
        .clk         (solver_clk),
        .test_enable (test_enable),
        .clear       (sums_clear),
        .step        (gram_step),
        .lane_term   (lane_gram_term),
        .select      (gram_select),
        .plain       (gram_plain),
        .first       (gram_first),
        .second      (gram_second)
    );
    // ------------------------------------------------------------------------
    // Reduction recipes
    // ------------------------------------------------------------------------

    // Component c is part c mod 2 (0 real, 1 imaginary) of matrix word c / 2.
    // Kinds: 0 zero, 1 float register (G33), 2 lane sum, 3 the window's
    // length N, doubled when the source is 1. The lane select names the
    // plain sum; weight 1 is the U-weighted sum, weight 2 the U^2-weighted.
    typedef struct packed {
        logic [1:0] kind;
        logic [4:0] source;
        logic [1:0] weight;
        logic       negate;
        logic       twice;
    } recipe_t;

    function automatic recipe_t lane_term(input int select, input int weight, input bit negate, input bit twice);
        recipe_t r;
        r.kind   = 2'd2;
        r.source = 5'(select);
        r.weight = 2'(weight);
        r.negate = negate;
        r.twice  = twice;
        return r;
    endfunction

    function automatic recipe_t length_term(input int doubled);
        recipe_t r;
        r        = '0;
        r.kind   = 2'd3;
        r.source = 5'(doubled);
        return r;
    endfunction

    function automatic recipe_t register_term(input int index);
        recipe_t r;
        r        = '0;
        r.kind   = 2'd1;
        r.source = 5'(index);
        return r;
    endfunction

    // Lane selects: Gram 0 ci*cq, 1 ci, 2 cq, 3-4 conj(c)s, 5-6 cs, 7-8 s,
    // 9 abs(s)^2; right-hand 24-25 conj(c)r, 26-27 conj(s)r, 28-29 cr, 30-31 r
    function automatic recipe_t recipe(input logic [5:0] component);
        recipe_t r;
        r = '0;
        case (component)
            6'd0  : r = length_term(1);
            6'd3  : r = lane_term(0, 0, 1, 1);
            6'd4  : r = lane_term(1, 0, 0, 0);
            6'd5  : r = lane_term(2, 0, 1, 0);
            6'd8  : r = lane_term(3, 0, 0, 0);
            6'd9  : r = lane_term(4, 0, 0, 0);
            6'd10 : r = lane_term(3, 1, 0, 0);
            6'd11 : r = lane_term(4, 1, 0, 0);
            6'd12 : r = lane_term(24, 0, 0, 0);
            6'd13 : r = lane_term(25, 0, 0, 0);
            6'd14 : r = length_term(1);
            6'd16 : r = lane_term(1, 0, 0, 0);
            6'd17 : r = lane_term(2, 0, 0, 0);
            6'd19 : r = lane_term(0, 1, 0, 1);
            6'd20 : r = lane_term(5, 0, 0, 0);
            6'd21 : r = lane_term(6, 0, 0, 0);
            6'd22 : r = lane_term(5, 1, 0, 0);
            6'd23 : r = lane_term(6, 1, 0, 0);
            6'd24 : r = lane_term(28, 0, 0, 0);
            6'd25 : r = lane_term(29, 0, 0, 0);
            6'd26 : r = length_term(0);
            6'd28 : r = lane_term(1, 1, 0, 0);
            6'd29 : r = lane_term(2, 1, 0, 0);
            6'd30 : r = lane_term(7, 0, 0, 0);
            6'd31 : r = lane_term(8, 0, 0, 0);
            6'd32 : r = lane_term(7, 1, 0, 0);
            6'd33 : r = lane_term(8, 1, 0, 0);
            6'd34 : r = lane_term(30, 0, 0, 0);
            6'd35 : r = lane_term(31, 0, 0, 0);
            6'd36 : r = register_term(G33_REGISTER);
            6'd38 : r = lane_term(3, 1, 0, 0);
            6'd39 : r = lane_term(4, 1, 0, 0);
            6'd40 : r = lane_term(3, 2, 0, 0);
            6'd41 : r = lane_term(4, 2, 0, 0);
            6'd42 : r = lane_term(24, 1, 0, 0);
            6'd43 : r = lane_term(25, 1, 0, 0);
            6'd44 : r = lane_term(9, 0, 0, 0);
            6'd46 : r = lane_term(9, 1, 0, 0);
            6'd48 : r = lane_term(26, 0, 0, 0);
            6'd49 : r = lane_term(27, 0, 0, 0);
            6'd50 : r = lane_term(9, 2, 0, 0);
            6'd52 : r = lane_term(26, 1, 0, 0);
            6'd53 : r = lane_term(27, 1, 0, 0);
            default: r = '0;
        endcase
        return r;
    endfunction

    function automatic logic [5:0] first_select(input logic [4:0] plain);
        return (plain >= 5'd24) ? 6'(plain) + 6'd8 : 6'(plain) + 6'd10;
    endfunction

    // Diagonal words: (0,0) 0, (1,1) 7, (2,2) 13, (3,3) 18, (4,4) 22, (5,5) 25
    function automatic logic [2:0] diagonal_row(input logic [4:0] word, output logic is_diagonal);
        is_diagonal = 1'b1;
        case (word)
            5'd0    : return 3'd0;
            5'd7    : return 3'd1;
            5'd13   : return 3'd2;
            5'd18   : return 3'd3;
            5'd22   : return 3'd4;
            5'd25   : return 3'd5;
            default : begin
                is_diagonal = 1'b0;
                return 3'd0;
            end
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Reduction reads and lane cascade
    // ------------------------------------------------------------------------

    // Reading lanes 0 to LANES-1 in turn, the cascade forms the moments of
    // the reversed chip index g = LANES J - 1 - n over the whole window:
    // X0 = sum x, X1 = sum g x, X2 = sum g(g-1)/2 x.
    localparam int LANE_BITS = (LANES > 4) ? 3 : 2;

    logic                  read_active;
    logic [5:0]            read_component;
    logic [LANE_BITS-1:0]  read_lane;
    logic [1:0]            read_step;
    logic                  read_wait;

    logic                  cascade_valid;
    logic                  cascade_plain;
    logic                  cascade_take;
    logic                  cascade_last;
    logic                  cascade_issue;
    logic signed [47:0]    cascade_data;
    logic signed [47:0]    cascade_0;
    logic signed [43:0]    cascade_1;
    logic                  cascade_ready;

    logic                  hold_full;
    recipe_t               hold_recipe;
    logic signed [47:0]    hold_0;
    logic signed [43:0]    hold_1;
    logic signed [35:0]    hold_2;
    logic                  hold_take;
    logic                  hold_fresh;
    logic                  hold_release;
    logic                  hold_refill;

    // The recipe of the component being read is held in a register, so the
    // lane and Gram read selects come from flops and not through the table
    recipe_t               read_recipe;
    logic                  read_last;
    logic                  read_direct;

    assign read_last   = (int'(read_lane) == LANES - 1) && (read_step == read_recipe.weight);
    assign read_direct = read_active && !read_wait
                      && (read_recipe.kind != 2'd2 || read_recipe.source < 5'd10);
    assign gram_select = read_recipe.source[3:0];

    always_comb begin
        read_select = (read_step == 2'd0) ? 6'(read_recipe.source) : first_select(read_recipe.source);
    end

    // A component enters the hold once it is read, or at once when it needs
    // no lane sum
    assign hold_refill = !hold_full && read_active
                      && (read_direct || (read_wait && cascade_ready));

    logic                  gather_active;
    logic [LANE_BITS-1:0]  gather_lane;
    logic                  reduce_start;

    always_ff @(posedge solver_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_active    <= 1'b0;
            read_component <= '0;
            read_lane      <= '0;
            read_step      <= '0;
            read_wait      <= 1'b0;
            cascade_valid  <= 1'b0;
            cascade_last   <= 1'b0;
            cascade_plain  <= 1'b0;
            cascade_take   <= 1'b0;
            cascade_ready  <= 1'b0;
            hold_full      <= 1'b0;
            hold_fresh     <= 1'b0;
            hold_recipe    <= recipe(6'd0);
            read_recipe    <= recipe(6'd0);
        end else begin
            cascade_valid <= cascade_issue;
            cascade_plain <= cascade_issue && (read_step == 2'd0);
            cascade_take  <= (cascade_issue && (read_step == 2'd0)) || gather_active;
            cascade_last  <= cascade_issue && read_last;
            if (cascade_valid && cascade_last) begin
                cascade_ready <= 1'b1;
            end

            if (hold_take) begin
                hold_fresh <= 1'b0;
            end
            if (hold_release) begin
                hold_full <= 1'b0;
            end

            if (reduce_start) begin
                read_active    <= 1'b1;
                read_component <= '0;
                read_recipe    <= recipe(6'd0);
                read_lane      <= '0;
                read_step      <= '0;
                read_wait      <= 1'b0;
            end else if (hold_refill) begin
                hold_full      <= 1'b1;
                hold_fresh     <= 1'b1;
                hold_recipe    <= read_recipe;
                read_wait      <= 1'b0;
                cascade_ready  <= 1'b0;
                read_component <= read_component + 6'd1;
                read_recipe    <= recipe(read_component + 6'd1);
                if (read_component == 6'd53) begin
                    read_active <= 1'b0;
                end
            end else if (cascade_issue) begin
                if (read_step == read_recipe.weight) begin
                    read_step <= '0;
                    if (read_last) begin
                        read_lane <= '0;
                        read_wait <= 1'b1;
                    end else begin
                        read_lane <= read_lane + 1'b1;
                    end
                end else begin
                    read_step <= read_step + 2'd1;
                end
            end
        end
    end

    // Lane data is registered at the solver and added in the next cycle.
    // LANES times a first-moment read enters as two shifted copies of it,
    // LANES being 2 + 1, 4 or 4 + 1, so no adder of its own forms the
    // product.
    localparam int LANES_HIGH = (LANES >= 4) ? 4 : 2;
    localparam int LANES_LOW  = LANES - LANES_HIGH;

    assign cascade_issue = !reduce_start && !hold_refill && read_active && !read_wait && !read_direct;

    // The lanes' error sums of the gather are registered in the same place,
    // and data is zero in a cycle without a read, so the cascade adds it
    // without an enable
    always_ff @(posedge solver_clk) begin
        if (gather_active) begin
            cascade_data <= 48'(lane_evm_sum[gather_lane]);
        end else if (cascade_issue) begin
            cascade_data <= 48'(signed'(lane_read_data[read_lane]));
        end else begin
            cascade_data <= '0;
        end
    end

    logic clear_totals;

    // cascade_1 also takes the gathered error sums, where it is never read
    always_ff @(posedge solver_clk) begin
        logic signed [43:0] first_high;
        logic signed [43:0] first_low;
        if (cascade_plain) begin
            first_high = 44'(cascade_0);
            first_low  = '0;
        end else begin
            first_high = 44'(cascade_data) * 44'(LANES_HIGH);
            first_low  = 44'(cascade_data) * 44'(LANES_LOW);
        end

        if (reduce_start || hold_refill || clear_totals) begin
            cascade_0 <= '0;
            cascade_1 <= '0;
        end else begin
            // One adder takes the plain reads and the gathered error sums
            cascade_0 <= cascade_0 + (cascade_data & {48{cascade_take}});
            cascade_1 <= cascade_1 + first_high + first_low;
        end
    end

    logic hold_clk;

    clock_gate u_hold_gate (
        .clk         (solver_clk),
        .enable      (hold_refill),
        .test_enable (test_enable),
        .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        if (read_direct) begin
            hold_0 <= 48'(gram_plain);
            hold_1 <= 44'(gram_first);
            hold_2 <= gram_second;
        end else begin
            hold_0 <= cascade_0;
            hold_1 <= cascade_1;
            hold_2 <= '0;
        end
    end

    // The Gram read port registers X1 twice, so a direct read that uses X1
    // must find its select unchanged over the two cycles before
    gram_select_held: assert property (@(posedge solver_clk) disable iff (!rst_n)
        hold_refill && read_direct && (read_recipe.kind == 2'd2) && (read_recipe.weight != 2'd0)
        |-> (gram_select == $past(gram_select, 1)) && (gram_select == $past(gram_select, 2)));

    // ------------------------------------------------------------------------
    // Reduction float phase
    // ------------------------------------------------------------------------

    // Every component takes the same path, so results leave in order 17
    // cycles after the start and a new component can start every 5 cycles:
    //   offsets 0-2   convert X0, X1 and 8 X2
    //   offsets 4-6   m0 = c0 r0, m1 = c1 r1, m2 = r2
    //   offset 9      t = m0 + m1
    //   offset 13     v = t + m2
    // Weight 0: c0 = 1, c1 = 0. Weight 1: c0 = K0, c1 = -2, giving K0 X0 - 2 X1.
    // Weight 2: c0 = K0^2, c1 = 4 - 4 K0, giving K0^2 X0 + (4 - 4 K0) X1 + 8 X2.
    // The window's length, converted with an offset of 1 for 2 N, the G33
    // register or zero enter as r0 with c0 = 1.
    localparam logic [32:0] FLOAT_MINUS_TWO = {1'b1, 8'h01, 24'h80_0000};

    logic [16:0] reduce_token;
    logic [4:0]  reduce_since;
    recipe_t     reduce_pipe [6];
    logic [32:0] reduce_held_1;
    logic [32:0] reduce_held_2;
    logic        reduce_finish;
    logic [32:0] reduce_value;
    logic        reduce_all_done;
    logic [5:0]  reduce_count;

    logic        reduce_multiply;
    logic        reduce_add;
    logic [32:0] reduce_add_a;
    logic [32:0] reduce_add_b;
    logic        reduce_convert;
    logic signed [63:0] reduce_convert_value;
    logic signed [7:0]  reduce_convert_offset;

    // The float phase takes a component every 5 or more cycles and releases
    // the held moments once their conversions are issued.
    assign hold_take    = (phase == REDUCE) && hold_fresh && (reduce_since >= 5'd5);
    assign hold_release = reduce_token[1];

    logic [7:0] diagonal_exponent [6];
    logic [5:0] diagonal_positive;

    recipe_t finish_recipe;
    assign finish_recipe = recipe(reduce_count);

    always_comb begin
        recipe_t current;
        current               = '0;
        reduce_multiply       = reduce_token[3] || reduce_token[4] || reduce_token[5];
        reduce_add            = 1'b0;
        reduce_add_a          = FLOAT_ZERO;
        reduce_add_b          = FLOAT_ZERO;
        reduce_convert        = 1'b0;
        reduce_convert_value  = '0;
        reduce_convert_offset = '0;

        if (hold_take) begin
            current              = hold_recipe;
            reduce_convert       = 1'b1;
            case (current.kind)
                2'd2:    reduce_convert_value = 64'(hold_0);
                2'd3:    reduce_convert_value = 64'(chips);
                default: reduce_convert_value = 64'sd0;
            endcase
            reduce_convert_offset = (current.kind == 2'd3) ? 8'(current.source[0]) : 8'sd0;
        end
        if (reduce_token[0]) begin
            current              = reduce_pipe[0];
            reduce_convert       = 1'b1;
            reduce_convert_value = (current.kind == 2'd2 && current.weight != 2'd0) ? 64'(hold_1) : 64'sd0;
        end
        if (reduce_token[1]) begin
            current               = reduce_pipe[1];
            reduce_convert        = 1'b1;
            reduce_convert_value  = (current.kind == 2'd2 && current.weight == 2'd2) ? 64'(hold_2) : 64'sd0;
            reduce_convert_offset = 8'sd3;
        end

        if (reduce_token[8]) begin
            reduce_add   = 1'b1;
            reduce_add_a = reduce_held_1;
            reduce_add_b = multiply_result;
        end
        if (reduce_token[12]) begin
            reduce_add   = 1'b1;
            reduce_add_a = add_result;
            reduce_add_b = reduce_held_2;
        end

        reduce_finish = reduce_token[16];
        reduce_value  = add_result;
        if (finish_recipe.negate) begin
            reduce_value = negated(reduce_value);
        end
        if (finish_recipe.twice) begin
            reduce_value = doubled(reduce_value);
        end
    end


    always_ff @(posedge solver_clk or negedge rst_n) begin
        if (!rst_n) begin
            reduce_token <= '0;
            reduce_since <= 5'd31;
            reduce_count <= '0;
        end else begin
            reduce_token <= {reduce_token[15:0], hold_take};
            if (hold_take) begin
                reduce_since <= 5'd1;
            end else if (reduce_since != 5'd31) begin
                reduce_since <= reduce_since + 5'd1;
            end
            if (phase == INIT) begin
                reduce_count <= '0;
            end else if (reduce_finish) begin
                reduce_count <= reduce_count + 6'd1;
            end
        end
    end

    assign reduce_all_done = (reduce_count == 6'd54);

    always_ff @(posedge solver_clk) begin
        logic       is_diagonal;
        logic [2:0] row;
        reduce_pipe[0] <= hold_recipe;
        for (int k = 1; k < 6; k++) begin
            reduce_pipe[k] <= reduce_pipe[k - 1];
        end
        if (reduce_token[7]) begin
            reduce_held_1 <= multiply_result;
        end
        if (reduce_token[9]) begin
            reduce_held_2 <= multiply_result;
        end
        if (reduce_finish && !reduce_count[0]) begin
            row = diagonal_row(reduce_count[5:1], is_diagonal);
            if (is_diagonal) begin
                diagonal_exponent[row] <= reduce_value[31:24];
                diagonal_positive[row] <= reduce_value[23] && !reduce_value[32];
            end
        end
    end
    // ------------------------------------------------------------------------
    // Elimination and substitution engine
    // ------------------------------------------------------------------------

    // Each step k of the LDL elimination runs four sweeps over the word file:
    //   M1  m_i real part, Re(A(k,i)) / d_k, into the imaginary half of (i,i)
    //   R   A(i,j) = A(i,j) - Re(m_i) A(k,j) for i > k, j >= i
    //   M2  m_i imaginary part, -Im(A(k,i)) / d_k, into the same half
    //   I   A(i,j) = A(i,j) - j Im(m_i) A(k,j)
    // Diagonal words take the real parts only. Substitution then runs, for
    // j = 5 down to 0, x_j = z_j / d_j in place and the sweeps
    // z_k = z_k - x_j A(k,j) for k < j, in the same two halves.
    typedef enum logic [3:0] {
        SWEEP_IDLE,
        SWEEP_PIVOT,
        SWEEP_WAIT,
        SWEEP_M1,
        SWEEP_R,
        SWEEP_M2,
        SWEEP_I,
        SWEEP_SCALE,
        SWEEP_DRAIN
    } sweep_t;

    typedef enum logic [1:0] {
        READ_NONE,
        READ_COEFFICIENT,
        READ_ROW,
        READ_OPERAND
    } read_kind_t;

    sweep_t      sweep;
    logic        substituting;
    logic [2:0]  engine_step;
    logic [2:0]  sweep_row;
    logic [2:0]  sweep_column;
    logic        sweep_operand;
    logic        coefficient_loaded;
    logic        engine_start;
    logic        engine_solved;
    logic        engine_done;

    logic [5:0]  determined;
    logic [32:0] coefficient;
    logic [65:0] row_word;
    logic [65:0] operand_word;
    logic [32:0] pivot_inverse;
    logic        inverse_ready;
    logic        inverse_good;

    // Read requested in this cycle
    read_kind_t  engine_read;
    logic [4:0]  engine_read_word;
    logic [4:0]  engine_target;
    logic        engine_single;
    logic        engine_stall;
    logic        engine_advance;
    logic        engine_inverse;

    // Read requested in the previous cycle
    read_kind_t  requested;
    sweep_t      requested_sweep;
    logic [4:0]  requested_target;
    logic        requested_single;
    logic        requested_pivot;
    logic        requested_next_pivot;

    // Read arriving in this cycle
    read_kind_t  fetched;
    sweep_t      fetched_sweep;
    logic [4:0]  fetched_target;
    logic        fetched_single;
    logic        fetched_pivot;
    logic        fetched_next_pivot;
    logic        second_pending;
    sweep_t      second_sweep;
    logic [4:0]  second_target;

    logic        engine_mark;
    logic [4:0]  engine_mark_word;
    logic [1:0]  engine_mark_halves;
    logic        engine_divide_done;

    logic        divide_pivot;
    logic [32:0] divide_pivot_value;
    logic [2:0]  divide_pivot_row;

    assign engine_solved = (sweep == SWEEP_DRAIN) && (chain_valid == '0) && (pending == '0)
                        && !second_pending && (fetched == READ_NONE) && (requested == READ_NONE);

    always_comb begin
        engine_read      = READ_NONE;
        engine_read_word = '0;
        engine_target    = '0;
        engine_single    = 1'b0;
        case (sweep)
            SWEEP_PIVOT: begin
                engine_read      = READ_OPERAND;
                engine_read_word = word_at(3'd0, 3'd0);
            end
            SWEEP_M1, SWEEP_M2: begin
                engine_read      = READ_OPERAND;
                engine_read_word = word_at(engine_step, sweep_row);
                engine_target    = word_at(sweep_row, sweep_row);
                engine_single    = 1'b1;
            end
            SWEEP_R, SWEEP_I: begin
                if (!coefficient_loaded) begin
                    engine_read      = READ_COEFFICIENT;
                    engine_read_word = substituting ? word_at(engine_step, 3'd6) : word_at(sweep_row, sweep_row);
                end else if (!sweep_operand) begin
                    engine_read      = READ_ROW;
                    engine_read_word = substituting ? word_at(sweep_row, 3'd6) : word_at(sweep_row, sweep_column);
                end else begin
                    engine_read      = READ_OPERAND;
                    engine_read_word = substituting ? word_at(sweep_row, engine_step) : word_at(engine_step, sweep_column);
                    engine_target    = substituting ? word_at(sweep_row, 3'd6) : word_at(sweep_row, sweep_column);
                    engine_single    = !substituting && (sweep_column == sweep_row);
                end
            end
            SWEEP_SCALE: begin
                if (!coefficient_loaded) begin
                    engine_read      = READ_COEFFICIENT;
                    engine_read_word = word_at(engine_step, engine_step);
                end else begin
                    engine_read      = READ_OPERAND;
                    engine_read_word = word_at(engine_step, 3'd6);
                    engine_target    = word_at(engine_step, 3'd6);
                end
            end
            default: begin
            end
        endcase

        // An operand read issues its operations when its data arrives, the
        // second one cycle later, so operand reads of two operations are
        // never back to back
        engine_stall = word_busy(pending, engine_read_word)
                    || (engine_read == READ_OPERAND && sweep != SWEEP_PIVOT
                        && (word_busy(pending, engine_target)
                            || (requested == READ_OPERAND && !requested_single)));
        engine_advance = (engine_read != READ_NONE) && !engine_stall;

        // The inverse is stored while no sweep operation issues
        engine_inverse = (sweep == SWEEP_WAIT) && inverse_ready
                      && fetched == READ_NONE && !second_pending;
    end

    // Operations of an operand read. Their operands are selected with those
    // of the microcode and the reduction, under the unit operands.
    logic        engine_issue;
    target_t     engine_issue_target;

    always_comb begin
        engine_issue        = 1'b0;
        engine_issue_target = '{word: fetched_target, half: 1'b0, pivot: 1'b0};

        if (engine_inverse) begin
            engine_issue        = 1'b1;
            engine_issue_target = '{word: word_at(engine_step, engine_step), half: 1'b1, pivot: 1'b0};
        end else if (second_pending) begin
            engine_issue        = 1'b1;
            engine_issue_target = '{word: second_target, half: 1'b1, pivot: 1'b0};
        end else if (fetched == READ_OPERAND && !fetched_pivot) begin
            engine_issue = 1'b1;
            case (fetched_sweep)
                SWEEP_M1, SWEEP_M2: begin
                    engine_issue_target = '{word: fetched_target, half: 1'b1, pivot: 1'b0};
                end
                SWEEP_I: begin
                    engine_issue_target.pivot = fetched_next_pivot;
                end
                default: begin
                end
            endcase
        end
    end

    // Marks of an operand read: the target halves that its operations write
    always_comb begin
        logic [1:0] halves;
        if (sweep == SWEEP_M1 || sweep == SWEEP_M2) begin
            halves = 2'b10;
        end else if (engine_single) begin
            halves = 2'b01;
        end else begin
            halves = 2'b11;
        end
        if (engine_inverse) begin
            halves = 2'b10;
        end
        engine_mark        = engine_inverse || (engine_advance && engine_read == READ_OPERAND && sweep != SWEEP_PIVOT);
        engine_mark_word   = engine_inverse ? word_at(engine_step, engine_step) : engine_target;
        engine_mark_halves = halves;
    end

    // The first diagonal word written in sweep I of step k is the pivot of
    // step k + 1, so its inverse starts as soon as it is written
    assign divide_pivot       = fetched_pivot || (chain_valid[7] && chain_targets[7].pivot);
    assign divide_pivot_value = fetched_pivot ? file_read_data[32:0] : add_result;
    assign divide_pivot_row   = fetched_pivot ? 3'd0 : diagonal_index(chain_targets[7].word);

    always_ff @(posedge solver_clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep              <= SWEEP_IDLE;
            substituting       <= 1'b0;
            engine_step        <= '0;
            sweep_row          <= '0;
            sweep_column       <= '0;
            sweep_operand      <= 1'b0;
            coefficient_loaded <= 1'b0;
            requested          <= READ_NONE;
            requested_pivot    <= 1'b0;
            fetched            <= READ_NONE;
            fetched_pivot      <= 1'b0;
            second_pending     <= 1'b0;
            inverse_ready      <= 1'b0;
            inverse_good       <= 1'b0;
            determined         <= '1;
        end else begin
            // Read pipeline
            requested       <= engine_advance ? engine_read : READ_NONE;
            requested_pivot <= engine_advance && sweep == SWEEP_PIVOT;
            fetched         <= requested;
            fetched_pivot   <= requested_pivot;
            second_pending <= fetched == READ_OPERAND && !fetched_single && !fetched_pivot;

            // Pivot inverse
            if (divide_pivot) begin
                inverse_good <= pivot_good(divide_pivot_value, divide_pivot_row);
            end
            if (engine_divide_done) begin
                inverse_ready <= 1'b1;
            end
            if (engine_inverse) begin
                inverse_ready            <= 1'b0;
                determined[engine_step]  <= inverse_good;
            end

            if (engine_start) begin
                sweep              <= SWEEP_PIVOT;
                substituting       <= 1'b0;
                engine_step        <= '0;
                coefficient_loaded <= 1'b0;
                sweep_operand      <= 1'b0;
                determined         <= '1;
            end else begin
                case (sweep)
                    SWEEP_PIVOT: begin
                        if (engine_advance) begin
                            sweep <= SWEEP_WAIT;
                        end
                    end
                    SWEEP_WAIT: begin
                        if (engine_inverse) begin
                            if (engine_step == 3'd5) begin
                                sweep        <= SWEEP_SCALE;
                                substituting <= 1'b1;
                            end else begin
                                sweep     <= SWEEP_M1;
                                sweep_row <= engine_step + 3'd1;
                            end
                        end
                    end
                    SWEEP_M1, SWEEP_M2: begin
                        if (engine_advance) begin
                            if (sweep_row == 3'd5) begin
                                sweep              <= (sweep == SWEEP_M1) ? SWEEP_R : SWEEP_I;
                                sweep_row          <= engine_step + 3'd1;
                                sweep_column       <= engine_step + 3'd1;
                                coefficient_loaded <= 1'b0;
                                sweep_operand      <= 1'b0;
                            end else begin
                                sweep_row <= sweep_row + 3'd1;
                            end
                        end
                    end
                    SWEEP_R, SWEEP_I: begin
                        if (engine_advance) begin
                            if (!coefficient_loaded) begin
                                coefficient_loaded <= 1'b1;
                            end else if (!sweep_operand) begin
                                sweep_operand <= 1'b1;
                            end else begin
                                sweep_operand <= 1'b0;
                                if (substituting) begin
                                    // Rows k = j - 1 down to 0
                                    if (sweep_row == 3'd0) begin
                                        coefficient_loaded <= 1'b0;
                                        if (sweep == SWEEP_R) begin
                                            sweep     <= SWEEP_I;
                                            sweep_row <= engine_step - 3'd1;
                                        end else begin
                                            sweep       <= SWEEP_SCALE;
                                            engine_step <= engine_step - 3'd1;
                                        end
                                    end else begin
                                        sweep_row <= sweep_row - 3'd1;
                                    end
                                end else if (sweep_column != 3'd6) begin
                                    sweep_column <= sweep_column + 3'd1;
                                end else if (sweep_row != 3'd5) begin
                                    sweep_row          <= sweep_row + 3'd1;
                                    sweep_column       <= sweep_row + 3'd1;
                                    coefficient_loaded <= 1'b0;
                                end else if (sweep == SWEEP_R) begin
                                    sweep     <= SWEEP_M2;
                                    sweep_row <= engine_step + 3'd1;
                                end else begin
                                    sweep              <= SWEEP_WAIT;
                                    engine_step        <= engine_step + 3'd1;
                                    coefficient_loaded <= 1'b0;
                                end
                            end
                        end
                    end
                    SWEEP_SCALE: begin
                        if (engine_advance) begin
                            if (!coefficient_loaded) begin
                                coefficient_loaded <= 1'b1;
                            end else begin
                                coefficient_loaded <= 1'b0;
                                if (engine_step == 3'd0) begin
                                    sweep <= SWEEP_DRAIN;
                                end else begin
                                    sweep     <= SWEEP_R;
                                    sweep_row <= engine_step - 3'd1;
                                end
                            end
                        end
                    end
                    SWEEP_DRAIN: begin
                        if (engine_solved) begin
                            sweep <= SWEEP_IDLE;
                        end
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

    always_ff @(posedge solver_clk) begin
        if (engine_advance) begin
            requested_sweep      <= sweep;
            requested_target     <= engine_target;
            requested_single     <= engine_single;
            requested_next_pivot <= sweep == SWEEP_I && !substituting
                                 && engine_target == word_at(engine_step + 3'd1, engine_step + 3'd1);
        end
        if (requested != READ_NONE) begin
            fetched_sweep      <= requested_sweep;
            fetched_target     <= requested_target;
            fetched_single     <= requested_single;
            fetched_next_pivot <= requested_next_pivot;
        end
    end

    logic coefficient_clk;

    clock_gate u_coefficient_gate (
        .clk         (solver_clk),
        .enable      (fetched == READ_COEFFICIENT),
        .test_enable (test_enable),
        .gated_clk   (coefficient_clk)
    );

    logic row_clk;

    clock_gate u_row_gate (
        .clk         (solver_clk),
        .enable      (fetched == READ_ROW),
        .test_enable (test_enable),
        .gated_clk   (row_clk)
    );

    logic operand_clk;

    clock_gate u_operand_gate (
        .clk         (solver_clk),
        .enable      (fetched == READ_OPERAND),
        .test_enable (test_enable),
        .gated_clk   (operand_clk)
    );

    // Elimination and scaling take the imaginary half of a diagonal word,
    // substitution takes x_j, the real half in R and the imaginary in I
    always_ff @(posedge coefficient_clk) begin
        coefficient <= (substituting && fetched_sweep == SWEEP_R) ? file_read_data[32:0] : file_read_data[65:33];
    end

    always_ff @(posedge row_clk) begin
        row_word <= file_read_data;
    end

    always_ff @(posedge operand_clk) begin
        operand_word  <= file_read_data;
        second_sweep  <= fetched_sweep;
        second_target <= fetched_target;
    end

    // The pivot inverse is taken from the divider's result register, which
    // holds it until the next pivot's divide ends. That divide starts in
    // sweep I, after the last multiplier of this step has issued.
    assign pivot_inverse = inverse_good ? divide_result : FLOAT_ZERO;

    assign engine_done = (sweep == SWEEP_DRAIN) && engine_solved;

    function automatic logic [2:0] diagonal_index(input logic [4:0] word);
        case (word)
            5'd7:    return 3'd1;
            5'd13:   return 3'd2;
            5'd18:   return 3'd3;
            5'd22:   return 3'd4;
            5'd25:   return 3'd5;
            default: return 3'd0;
        endcase
    endfunction

    function automatic logic pivot_good(input logic [32:0] value, input logic [2:0] row);
        logic signed [9:0] margin;
        margin = 10'(signed'(value[31:24])) - 10'(signed'(diagonal_exponent[row])) + 10'sd20;
        return value[23] && !value[32] && diagonal_positive[row] && (margin >= 0);
    endfunction

    // ------------------------------------------------------------------------
    // Microcode
    // ------------------------------------------------------------------------

    // Instruction {operation, destination, source a, source b, auxiliary}.
    // A source is {mode[1:0], index[4:0]}: index 0-23 float registers,
    // 24-31 constants; mode 1 negates, 2 negates when the axis bit is 1,
    // 3 negates when it is 0.
    localparam logic [3:0] OP_END    = 4'd0;
    localparam logic [3:0] OP_MUL    = 4'd1;
    localparam logic [3:0] OP_ADD    = 4'd2;
    localparam logic [3:0] OP_DIV    = 4'd3;
    localparam logic [3:0] OP_SQRT   = 4'd4;
    localparam logic [3:0] OP_ITOF   = 4'd5;
    localparam logic [3:0] OP_FTOI   = 4'd6;
    localparam logic [3:0] OP_STEP   = 4'd9;

    // Integer sources of OP_ITOF
    localparam int INT_N     = 0;
    localparam int INT_K0    = 1;
    localparam int INT_SLOPE = 2;
    localparam int INT_SLOPE_PHI = 8;
    localparam int INT_EVM   = 3;
    localparam int INT_PEAK  = 4;
    localparam int INT_COUNT = 5;
    localparam int INT_K1    = 6;
    localparam int INT_ONE   = 7;

    // Constants
    localparam int C_ONE       = 24;
    localparam int C_TWO_THIRD = 25;
    localparam int C_TWO_FIFTHS = 26;
    localparam int C_FREQUENCY = 27;
    localparam int C_SLOPE_HZ  = 28;
    localparam int C_CLOCK     = 29;
    localparam int C_SLOPE_PPB = 30;
    localparam int C_TWO_LANES = 31;

    function automatic logic [32:0] constant_value(input logic [2:0] index);
        logic [32:0] value;
        case (index)
            3'd0:    value = FLOAT_ONE;
            3'd1:    value = {1'b0, 8'hFF, 24'hAA_AAAB};   // 2/3
            3'd2:    value = {1'b0, 8'hFE, 24'hCC_CCCD};   // 2/5
            3'd3:    value = {1'b0, 8'h15, 24'hD5_B583};   // 11e6 / pi
            3'd4:    value = {1'b0, 8'h19, 24'hFB_C520};   // 6 x 11e6
            3'd5:    value = {1'b0, 8'h1E, 24'h97_C830};   // 4e9 / pi
            3'd6:    value = {1'b0, 8'h1D, 24'hB2_D05E};   // 1e9 x 6 / 8
            default: value = float_of_small(2 * LANES);
        endcase
        return value;
    endfunction

    // Fixed formats {format, fraction}
    localparam int LANE_RUNNING = 17;
    localparam int F_V   = 0;
    localparam int F_W   = 1;
    localparam int F_S24 = 2;
    localparam int F_S32 = 3;
    localparam int F_U32 = 4;
    localparam int F_U16 = 5;

    typedef struct packed {
        logic [3:0] operation;
        logic [4:0] destination;
        logic [6:0] source_a;
        logic [6:0] source_b;
        logic [8:0] auxiliary;
    } instruction_t;

    function automatic instruction_t op(input logic [3:0] operation, input int destination,
                                        input int source_a, input int source_b, input int auxiliary);
        instruction_t i;
        i.operation   = operation;
        i.destination = 5'(destination);
        i.source_a    = 7'(source_a);
        i.source_b    = 7'(source_b);
        i.auxiliary   = 9'(auxiliary);
        return i;
    endfunction

    function automatic int neg(input int index);
        return 32 + index;
    endfunction

    function automatic int sigma(input int index);
        return 64 + index;
    endfunction

    function automatic int minus_sigma(input int index);
        return 96 + index;
    endfunction

    function automatic int fixed(input int format, input int fraction);
        return format * 64 + fraction;
    endfunction

    // Record words are destinations 16 + word
    function automatic int word(input int index);
        return 16 + index;
    endfunction

    localparam logic [7:0] ENTRY_INIT    = 8'd0;
    localparam logic [7:0] ENTRY_COEFF   = 8'd9;
    localparam logic [7:0] ENTRY_RESULTS = 8'd60;
    localparam logic [7:0] ENTRY_EVM     = 8'd138;

    function automatic instruction_t microprogram(input logic [7:0] address);
        instruction_t i;
        case (address)
            // Reduction constants
            8'd0 : i = op(OP_ITOF, N_REGISTER, 0, INT_N, 0);
            8'd1 : i = op(OP_ITOF, K0_REGISTER, 0, INT_K0, 0);
            8'd2 : i = op(OP_ITOF, K1_REGISTER, 0, INT_K1, 0);
            8'd3 : i = op(OP_MUL, K0_SQUARE, K0_REGISTER, K0_REGISTER, 0);
            8'd4 : i = op(OP_MUL, 20, N_REGISTER, N_REGISTER, 0);
            8'd5 : i = op(OP_ADD, 20, 20, neg(C_ONE), 0);
            8'd6 : i = op(OP_MUL, 20, 20, N_REGISTER, 0);
            8'd7 : i = op(OP_MUL, G33_REGISTER, 20, C_TWO_THIRD, 0);
            8'd8 : i = op(OP_END, 0, 0, 0, 0);

            // Lane coefficients: 0-1 a, 2-3 b, 4-5 d, 6-7 f, 8-9 g, 10-11 h
            8'd9 : i = op(OP_ITOF, 12, 0, INT_N, 0);
            8'd10 : i = op(OP_ADD, 12, C_ONE, neg(12), 0);
            8'd11 : i = op(OP_MUL, 13, 6, 12, 0);
            8'd12 : i = op(OP_MUL, 14, 7, 12, 0);
            8'd13 : i = op(OP_MUL, 15, 10, 12, 0);
            8'd14 : i = op(OP_MUL, 16, 11, 12, 0);
            8'd15 : i = op(OP_ADD, 17, 0, 2, 0);
            8'd16 : i = op(OP_ADD, 18, 1, 3, 0);
            8'd17 : i = op(OP_ADD, 19, 0, neg(2), 0);
            8'd18 : i = op(OP_ADD, 20, 1, neg(3), 0);
            8'd19 : i = op(OP_ADD, 17, 17, 13, 0);
            8'd20 : i = op(OP_ADD, 18, 18, 14, 0);
            8'd21 : i = op(OP_ADD, 19, 19, 13, 0);
            8'd22 : i = op(OP_ADD, 20, 20, 14, 0);
            8'd23 : i = op(OP_ADD, 21, 8, 15, 0);
            8'd24 : i = op(OP_ADD, 22, 9, 16, 0);
            // Half an LSB of the lanes' term fraction makes their truncation round
            8'd25 : i = op(OP_ITOF, 23, 0, INT_ONE, -7);
            8'd26 : i = op(OP_ADD, 17, 17, 23, 0);
            8'd27 : i = op(OP_ADD, 18, 18, 23, 0);
            8'd28 : i = op(OP_ADD, 19, 19, 23, 0);
            8'd29 : i = op(OP_ADD, 20, 20, neg(23), 0);
            8'd30 : i = op(OP_ADD, 21, 21, 23, 0);
            8'd31 : i = op(OP_ADD, 22, 22, 23, 0);
            8'd32 : i = op(OP_FTOI, 6, 17, 0, fixed(F_V, LANE_RUNNING));
            8'd33 : i = op(OP_FTOI, 7, 18, 0, fixed(F_V, LANE_RUNNING));
            8'd34 : i = op(OP_FTOI, 8, neg(20), 0, fixed(F_V, LANE_RUNNING));
            8'd35 : i = op(OP_FTOI, 9, 19, 0, fixed(F_V, LANE_RUNNING));
            8'd36 : i = op(OP_FTOI, 10, 21, 0, fixed(F_W, LANE_RUNNING));
            8'd37 : i = op(OP_FTOI, 11, 22, 0, fixed(F_W, LANE_RUNNING));
            8'd38 : i = op(OP_FTOI, 0, 6, 0, fixed(F_S24, LANE_RUNNING + 1));
            8'd39 : i = op(OP_FTOI, 1, 7, 0, fixed(F_S24, LANE_RUNNING + 1));
            8'd40 : i = op(OP_FTOI, 2, neg(7), 0, fixed(F_S24, LANE_RUNNING + 1));
            8'd41 : i = op(OP_FTOI, 3, 6, 0, fixed(F_S24, LANE_RUNNING + 1));
            8'd42 : i = op(OP_FTOI, 4, 10, 0, fixed(F_S24, LANE_RUNNING + 1));
            8'd43 : i = op(OP_FTOI, 5, 11, 0, fixed(F_S24, LANE_RUNNING + 1));
            8'd44 : i = op(OP_MUL, 13, 6, C_TWO_LANES, 0);
            8'd45 : i = op(OP_MUL, 14, 7, C_TWO_LANES, 0);
            8'd46 : i = op(OP_MUL, 15, 10, C_TWO_LANES, 0);
            8'd47 : i = op(OP_MUL, 16, 11, C_TWO_LANES, 0);
            8'd48 : i = op(OP_ADD, 17, 4, 23, 0);
            8'd49 : i = op(OP_ADD, 18, 5, 23, 0);
            8'd50 : i = op(OP_FTOI, 12, 17, 0, fixed(F_S24, 10));
            8'd51 : i = op(OP_FTOI, 13, 18, 0, fixed(F_S24, 10));
            8'd52 : i = op(OP_STEP, 0, 0, 0, 0);
            8'd53 : i = op(OP_FTOI, 0, 13, 0, fixed(F_S24, LANE_RUNNING));
            8'd54 : i = op(OP_FTOI, 1, 14, 0, fixed(F_S24, LANE_RUNNING));
            8'd55 : i = op(OP_FTOI, 2, neg(14), 0, fixed(F_S24, LANE_RUNNING));
            8'd56 : i = op(OP_FTOI, 3, 13, 0, fixed(F_S24, LANE_RUNNING));
            8'd57 : i = op(OP_FTOI, 4, 15, 0, fixed(F_S24, LANE_RUNNING));
            8'd58 : i = op(OP_FTOI, 5, 16, 0, fixed(F_S24, LANE_RUNNING));
            8'd59 : i = op(OP_END, 0, 0, 0, 0);

            // Amplitude, leakage, IQ imbalance, frequency and chip-clock error,
            // interleaved so that the chain's latency hides behind other work
            8'd60 : i = op(OP_MUL, 12, 0, 0, 0);
            8'd61 : i = op(OP_MUL, 13, 1, 1, 0);
            8'd62 : i = op(OP_MUL, 14, 4, 4, 0);
            8'd63 : i = op(OP_MUL, 15, 5, 5, 0);
            // IQ imbalance from N = abs(a - sigma j b)^2 - 2 j Im(sigma j b conj(a))
            // and D = abs(a)^2 - abs(b)^2, which do not turn with the loop's phase
            8'd64 : i = op(OP_ADD, 16, 0, sigma(3), 0);
            8'd65 : i = op(OP_ADD, 17, 1, minus_sigma(2), 0);
            8'd66 : i = op(OP_ADD, 22, 12, 13, 0);
            8'd67 : i = op(OP_MUL, 18, 0, 2, 0);
            8'd68 : i = op(OP_MUL, 19, 1, 3, 0);
            8'd69 : i = op(OP_ADD, 14, 14, 15, 0);
            8'd70 : i = op(OP_MUL, 12, 2, 2, 0);
            8'd71 : i = op(OP_MUL, 13, 3, 3, 0);
            8'd72 : i = op(OP_ADD, 23, 22, 22, 0);
            8'd73 : i = op(OP_MUL, 16, 16, 16, 0);
            8'd74 : i = op(OP_MUL, 17, 17, 17, 0);
            8'd75 : i = op(OP_ADD, 20, 18, 19, 0);
            8'd76 : i = op(OP_ADD, 12, 12, 13, 0);
            8'd77 : i = op(OP_SQRT, 15, 23, 0, 0);
            8'd78 : i = op(OP_FTOI, word(1), 15, 0, fixed(F_U16, 4));
            8'd79 : i = op(OP_ADD, 18, 16, 17, 0);
            8'd80 : i = op(OP_ADD, 20, 20, 20, 0);
            8'd81 : i = op(OP_ADD, 16, 22, neg(12), 0);
            8'd82 : i = op(OP_DIV, 14, 14, 23, 0);
            8'd83 : i = op(OP_FTOI, word(4), 14, 0, fixed(F_U32, 32));
            // Magnitude r0 of N = x + j y, with the frequency term's numerator
            8'd84 : i = op(OP_MUL, 19, 20, 20, 0);
            8'd85 : i = op(OP_MUL, 21, 18, 18, 0);
            8'd86 : i = op(OP_MUL, 8, 7, 0, 0);
            8'd87 : i = op(OP_MUL, 9, 6, 1, 0);
            8'd88 : i = op(OP_ADD, 21, 21, 19, 0);
            8'd89 : i = op(OP_ADD, 8, 8, neg(9), 0);
            8'd90 : i = op(OP_SQRT, 21, 21, 0, 0);
            // Angle of N by four half-angle steps, x' = x + r and r' squared
            // = 2 r x', then the arctangent series of t = y / x to the fifth power.
            // The slope terms and the chip-clock numerator fill the gaps.
            8'd91 : i = op(OP_ADD, 18, 18, 21, 0);
            8'd92 : i = op(OP_ADD, 17, 21, 21, 0);
            8'd93 : i = op(OP_DIV, 14, 21, 16, 0);
            8'd94 : i = op(OP_MUL, 21, 18, 17, 0);
            8'd95 : i = op(OP_ADD, 14, 14, neg(C_ONE), 0);
            8'd96 : i = op(OP_ITOF, 13, 0, INT_COUNT, 0);
            8'd97 : i = op(OP_SQRT, 21, 21, 0, 0);
            8'd98 : i = op(OP_ADD, 18, 18, 21, 0);
            8'd99 : i = op(OP_ADD, 17, 21, 21, 0);
            8'd100: i = op(OP_FTOI, word(2), 14, 0, fixed(F_S32, 16));
            8'd101: i = op(OP_MUL, 21, 18, 17, 0);
            8'd102: i = op(OP_MUL, 15, 13, 13, 0);
            8'd103: i = op(OP_MUL, 4, 10, 0, 0);
            8'd104: i = op(OP_SQRT, 21, 21, 0, 0);
            8'd105: i = op(OP_ADD, 18, 18, 21, 0);
            8'd106: i = op(OP_ADD, 17, 21, 21, 0);
            8'd107: i = op(OP_ADD, 15, 15, neg(C_ONE), 0);
            8'd108: i = op(OP_MUL, 21, 18, 17, 0);
            8'd109: i = op(OP_MUL, 5, 11, 1, 0);
            8'd110: i = op(OP_MUL, 15, 15, 13, 0);
            8'd111: i = op(OP_SQRT, 21, 21, 0, 0);
            8'd112: i = op(OP_ADD, 18, 18, 21, 0);
            8'd113: i = op(OP_ADD, 4, 4, 5, 0);
            8'd114: i = op(OP_DIV, 12, minus_sigma(20), 18, 0);
            8'd115: i = op(OP_MUL, 13, 12, 12, 0);
            8'd116: i = op(OP_ITOF, 2, 0, INT_ONE, 1);
            8'd117: i = op(OP_DIV, 8, 8, 22, 0);
            8'd118: i = op(OP_MUL, 14, 13, C_TWO_FIFTHS, 0);
            8'd119: i = op(OP_MUL, 8, 8, C_FREQUENCY, 0);
            8'd120: i = op(OP_ADD, 14, 14, neg(C_TWO_THIRD), 0);
            8'd121: i = op(OP_DIV, 4, 4, 22, 0);
            8'd122: i = op(OP_MUL, 14, 14, 13, 0);
            8'd123: i = op(OP_MUL, 4, 4, C_CLOCK, 0);
            8'd124: i = op(OP_ADD, 14, 14, 2, 0);
            8'd125: i = op(OP_ITOF, 9, 0, INT_SLOPE_PHI, 4 - 24);
            8'd126: i = op(OP_MUL, 14, 14, 12, 0);
            8'd127: i = op(OP_DIV, 9, 9, 15, 0);
            // 2 atan(t) is an eighth of the angle
            8'd128: i = op(OP_FTOI, word(3), 14, 0, fixed(F_S32, 19));
            8'd129: i = op(OP_MUL, 9, 9, C_SLOPE_HZ, 0);
            8'd130: i = op(OP_ITOF, 3, 0, INT_SLOPE, 4 - 16);
            8'd131: i = op(OP_ADD, 8, 8, 9, 0);
            8'd132: i = op(OP_DIV, 3, 3, 15, 0);
            8'd133: i = op(OP_FTOI, word(5), 8, 0, fixed(F_S32, 0));
            8'd134: i = op(OP_MUL, 3, 3, C_SLOPE_PPB, 0);
            8'd135: i = op(OP_ADD, 4, 4, neg(3), 0);
            8'd136: i = op(OP_FTOI, word(6), 4, 0, fixed(F_S32, 0));
            8'd137: i = op(OP_END, 0, 0, 0, 0);

            // EVM
            8'd138: i = op(OP_ITOF, 12, 0, INT_N, 0);
            8'd139: i = op(OP_MUL, 12, 12, 23, 0);
            8'd140: i = op(OP_ITOF, 13, 0, INT_EVM, -6);
            8'd141: i = op(OP_DIV, 13, 13, 12, 0);
            8'd142: i = op(OP_SQRT, 13, 13, 0, 0);
            8'd143: i = op(OP_FTOI, word(7), 13, 0, fixed(F_U32, 16));
            8'd144: i = op(OP_ITOF, 13, 0, INT_PEAK, -6);
            8'd145: i = op(OP_DIV, 13, 13, 23, 0);
            8'd146: i = op(OP_SQRT, 13, 13, 0, 0);
            8'd147: i = op(OP_FTOI, word(8), 13, 0, fixed(F_U32, 16));
            8'd148: i = op(OP_END, 0, 0, 0, 0);
            default: i = op(OP_END, 0, 0, 0, 0);
        endcase
        return i;
    endfunction

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    // Every instruction takes four cycles or more: request source a,
    // request source b, take a, issue with b. Both sources must be written
    // before the first request.
    typedef enum logic [1:0] {
        FETCH_A,
        FETCH_B,
        FETCH_C,
        FETCH_ISSUE
    } fetch_t;

    logic         microcode_start;
    logic [7:0]   microcode_entry;
    logic         microcode_running;
    logic         microcode_done;
    logic [7:0]   program_counter;
    instruction_t instruction;
    fetch_t       fetch;
    logic         blocking;
    logic [2:0]   step_count;
    logic [32:0]  operand_a;
    logic [32:0]  operand_b;

    logic [3:0]   convert_tag_valid;
    target_t [3:0] convert_tags;

    assign instruction = microprogram(program_counter);

    function automatic logic [32:0] apply_mode(input logic [32:0] value, input logic [1:0] mode, input logic axis_bit);
        logic flip;
        case (mode)
            2'd0:    flip = 1'b0;
            2'd1:    flip = 1'b1;
            2'd2:    flip = axis_bit;
            default: flip = !axis_bit;
        endcase
        return flip ? negated(value) : value;
    endfunction

    // Registers 0-11 are the solution in the right-hand words, 12-23 the
    // words of row 0, which the solve no longer needs, but for register 16
    // in the imaginary half of the last diagonal word
    function automatic target_t register_target(input logic [4:0] index);
        target_t t;
        t.half  = index[0];
        t.pivot = 1'b0;
        if (index < 5'd12) begin
            t.word = word_at(3'(index[4:1]), 3'd6);
        end else if (index == 5'(K1_REGISTER)) begin
            t.word = word_at(3'd5, 3'd5);
            t.half = 1'b1;
        end else begin
            t.word = 5'(index[4:1] - 4'd6);
        end
        return t;
    endfunction

    function automatic logic [32:0] source_value(input logic [6:0] source, input logic [65:0] data, input logic axis_bit);
        logic [32:0] value;
        value = (source[4:0] >= 5'd24) ? constant_value(source[2:0])
                                       : half_of(data, register_target(source[4:0]).half);
        return apply_mode(value, source[6:5], axis_bit);
    endfunction

    function automatic logic source_busy(input logic [WORDS-1:0][1:0] flags, input logic [6:0] source);
        target_t t;
        t = register_target(source[4:0]);
        return (source[4:0] < 5'd24) && flags[t.word][t.half];
    endfunction

    target_t     source_a_target;
    target_t     source_b_target;
    target_t     destination_target;

    // The issue stage works from a registered copy of the instruction,
    // taken in FETCH_C, so the program store stays out of its paths
    instruction_t issue_instruction;
    target_t      issue_target;
    logic        sources_busy;
    logic        destination_busy;

    assign source_a_target    = register_target(instruction.source_a[4:0]);
    assign source_b_target    = register_target(instruction.source_b[4:0]);
    assign destination_target = register_target(instruction.destination);
    logic        uses_a;
    logic        uses_b;

    always_comb begin
        case (instruction.operation)
            OP_MUL, OP_ADD, OP_DIV: begin
                uses_a = 1'b1;
                uses_b = 1'b1;
            end
            OP_FTOI, OP_SQRT: begin
                uses_a = 1'b1;
                uses_b = 1'b0;
            end
            default: begin
                uses_a = 1'b0;
                uses_b = 1'b0;
            end
        endcase
    end

    assign sources_busy = (uses_a && source_busy(pending, instruction.source_a))
                       || (uses_b && source_busy(pending, instruction.source_b));
    assign destination_busy   = pending[issue_target.word][issue_target.half];
    assign operand_b          = source_value(issue_instruction.source_b, file_read_data, axis);

    // Integer operands of OP_ITOF
    logic [12:0]        applied_count;
    logic signed [59:0] slope_accumulator;
    logic [55:0]        slope_phi_value;
    logic [28:0]        best_value;
    logic [12:0]        best_index;
    logic signed [63:0] integer_value;

    always_comb begin
        case (issue_instruction.source_b[3:0])
            4'd0:    integer_value = 64'(chips);
            4'd1:    integer_value = 64'(k0);
            4'd2:    integer_value = 64'(slope_accumulator >>> 4);   // A / 16
            4'd3:    integer_value = 64'(cascade_0);
            4'd4:    integer_value = 64'(best_value);
            4'd5:    integer_value = 64'(applied_count);
            4'd6:    integer_value = 64'sd4 - (64'(k0) <<< 2);
            4'd8:    integer_value = 64'(signed'(slope_phi_value));
            default: integer_value = 64'sd1;
        endcase
    end

    logic fixed_in_flight;
    logic slope_busy;
    logic slope_done;

    assign fixed_in_flight = fixed_issue || fixed_valid_1 || fixed_valid_shift || fixed_valid_2 || fixed_valid_3 || fixed_valid;

    // Issue of the current instruction
    logic micro_multiply;
    logic micro_add;
    logic micro_convert;
    logic micro_fixed;
    logic micro_divide;
    logic micro_step;
    logic micro_end;
    logic micro_advance;
    logic micro_issue;

    always_comb begin
        logic ready;
        ready          = microcode_running && !blocking && fetch == FETCH_ISSUE;
        micro_multiply = 1'b0;
        micro_add      = 1'b0;
        micro_convert  = 1'b0;
        micro_fixed    = 1'b0;
        micro_divide   = 1'b0;
        micro_step     = 1'b0;
        micro_end      = 1'b0;
        if (ready) begin
            case (issue_instruction.operation)
                OP_MUL:    micro_multiply = !destination_busy;
                OP_ADD:    micro_add      = !destination_busy;
                // The converter writes four cycles after issue, into the
                // chain's write slot of an operation issued four cycles ago
                OP_ITOF:   micro_convert  = !destination_busy && !chain_valid[3];
                OP_FTOI:   micro_fixed    = 1'b1;
                OP_DIV:    micro_divide   = !divide_busy;
                OP_SQRT:   micro_divide   = !divide_busy;
                OP_STEP:   micro_step     = !fixed_in_flight;
                default:   micro_end      = (pending == '0) && !fixed_in_flight && (chain_valid == '0)
                                         && (convert_tag_valid == '0);
            endcase
        end
    end

    assign micro_advance = micro_multiply || micro_add || micro_convert || micro_fixed;
    assign micro_issue   = micro_multiply || micro_add;

    always_ff @(posedge solver_clk or negedge rst_n) begin
        if (!rst_n) begin
            microcode_running <= 1'b0;
            microcode_done    <= 1'b0;
            program_counter   <= '0;
            fetch             <= FETCH_A;
            blocking          <= 1'b0;
            step_count        <= '0;
            convert_tag_valid <= '0;
        end else begin
            convert_tag_valid <= {convert_tag_valid[2:0], micro_convert};

            if (microcode_start) begin
                microcode_running <= 1'b1;
                microcode_done    <= 1'b0;
                program_counter   <= microcode_entry;
                fetch             <= FETCH_A;
            end else if (microcode_running && !blocking) begin
                case (fetch)
                    FETCH_A: begin
                        if (!sources_busy) begin
                            fetch <= FETCH_B;
                        end
                    end
                    FETCH_B: begin
                        fetch <= FETCH_C;
                    end
                    FETCH_C: begin
                        fetch <= FETCH_ISSUE;
                    end
                    default: begin
                        if (micro_advance) begin
                            program_counter <= program_counter + 8'd1;
                            fetch           <= FETCH_A;
                        end else if (micro_end) begin
                            microcode_running <= 1'b0;
                            microcode_done    <= 1'b1;
                        end else if (micro_divide) begin
                            blocking <= 1'b1;
                        end else if (micro_step) begin
                            blocking   <= 1'b1;
                            step_count <= '0;
                        end
                    end
                endcase
            end else if (blocking) begin
                if (issue_instruction.operation == OP_STEP) begin
                    step_count <= step_count + 3'd1;
                    if (int'(step_count) >= LANES - 2) begin
                        blocking        <= 1'b0;
                        program_counter <= program_counter + 8'd1;
                        fetch           <= FETCH_A;
                    end
                end else if (divide_done && (issue_instruction.operation == OP_DIV || issue_instruction.operation == OP_SQRT)) begin
                    blocking        <= 1'b0;
                    program_counter <= program_counter + 8'd1;
                    fetch           <= FETCH_A;
                end
            end
        end
    end

    always_ff @(posedge solver_clk) begin
        convert_tags <= {convert_tags[2:0], issue_target};
    end

    logic issue_clk;

    clock_gate u_issue_gate (
        .clk         (solver_clk),
        .enable      (microcode_running && fetch == FETCH_C),
        .test_enable (test_enable),
        .gated_clk   (issue_clk)
    );

    always_ff @(posedge issue_clk) begin
        operand_a         <= source_value(instruction.source_a, file_read_data, axis);
        issue_instruction <= instruction;
        issue_target      <= destination_target;
    end

    assign prestep_valid = microcode_running && blocking && issue_instruction.operation == OP_STEP;
    assign prestep_index = step_count;

    // Divider results of the microcode
    logic microcode_long_write;

    assign microcode_long_write = blocking && divide_done
                               && (issue_instruction.operation == OP_DIV || issue_instruction.operation == OP_SQRT);

    // ------------------------------------------------------------------------
    // Unit operands and write port
    // ------------------------------------------------------------------------

    logic engine_active;

    assign engine_active      = (phase == ELIMINATE) || (phase == SUBSTITUTE);
    assign engine_divide_done = engine_active && divide_done;

    always_comb begin
        // Reads. The reduction reads its constants two cycles ahead of their
        // multiplications at offsets 3 and 4.
        if (engine_active) begin
            file_read_word = engine_read_word;
        end else if (phase == REDUCE) begin
            file_read_word = reduce_token[2]            ? register_target(5'(K1_REGISTER)).word
                           : (reduce_pipe[1].kind == 2'd1) ? register_target(5'(G33_REGISTER)).word
                                                           : register_target(5'(K0_REGISTER)).word;
        end else if (fetch == FETCH_A) begin
            file_read_word = source_a_target.word;
        end else begin
            file_read_word = source_b_target.word;
        end

        // Chain
        if (engine_active) begin
            chain_issue  = engine_issue;
            chain_target = engine_issue_target;
        end else begin
            chain_issue  = micro_issue;
            chain_target = issue_target;
        end

        // Marks
        if (engine_active) begin
            mark        = engine_mark;
            mark_word   = engine_mark_word;
            mark_halves = engine_mark_halves;
        end else begin
            mark        = micro_issue || micro_convert;
            mark_word   = issue_target.word;
            mark_halves = issue_target.half ? 2'b10 : 2'b01;
        end

        if (phase == REDUCE) begin
            multiply_issue = reduce_multiply;
            add_issue      = reduce_add;
            add_a          = reduce_add_a;
            add_b          = reduce_add_b;
            convert_issue  = reduce_convert;
            convert_value  = reduce_convert_value;
            convert_offset = reduce_convert_offset;
        end else begin
            multiply_issue = chain_issue;
            add_issue      = chain_valid[3];
            add_a          = chain_addend[3];
            add_b          = multiply_result;
            convert_issue  = micro_convert;
            convert_value  = integer_value;
            convert_offset = 8'(issue_instruction.auxiliary);
        end

        if (engine_active) begin
            divide_start = divide_pivot;
            divide_root  = 1'b0;
            divide_a     = FLOAT_ONE;
            divide_b     = divide_pivot_value;
        end else begin
            divide_start = micro_divide;
            divide_root  = (issue_instruction.operation == OP_SQRT);
            divide_a     = operand_a;
            divide_b     = operand_b;
        end

        fixed_issue    = micro_fixed;
        fixed_value    = operand_a;
        fixed_fraction = issue_instruction.auxiliary[5:0];
        fixed_format   = issue_instruction.auxiliary[8:6];
        fixed_target   = issue_instruction.destination;

        // One write a cycle. The phases never overlap, and the microcode
        // keeps its converter and chain writes apart at issue.
        file_write       = 1'b0;
        file_write_word  = issue_target.word;
        file_write_half  = issue_target.half;
        file_write_value = divide_result;
        if (phase == REDUCE) begin
            file_write       = reduce_finish;
            file_write_word  = reduce_count[5:1];
            file_write_half  = reduce_count[0];
            file_write_value = reduce_value;
        end else if (chain_valid[7]) begin
            file_write       = 1'b1;
            file_write_word  = chain_targets[7].word;
            file_write_half  = chain_targets[7].half;
            file_write_value = add_result;
        end else if (convert_tag_valid[3]) begin
            file_write       = 1'b1;
            file_write_word  = convert_tags[3].word;
            file_write_half  = convert_tags[3].half;
            file_write_value = convert_result;
        end else if (record_write) begin
            file_write       = 1'b1;
            file_write_word  = RECORD_WORD + 5'((fixed_result_target - 5'd17) >> 1);
            file_write_half  = !fixed_result_target[0];
            file_write_value = {1'b0, fixed_result[31:0]};
        end else if (microcode_long_write) begin
            file_write       = 1'b1;
        end
    end

    // Multiplier operands, as an OR of one-hot selections rather than a
    // chain of multiplexers. The multiplier takes them only when it issues,
    // and then exactly one source of each is selected (none for zero).
    logic       micro_phase;
    logic       engine_first;
    logic       engine_multiplier;
    logic       a_convert;
    logic       a_constant;
    logic       a_inverse;
    logic       a_coefficient;
    logic       a_operand;
    logic       b_k0;
    logic       b_k0_square;
    logic       b_k1;
    logic       b_one;
    logic       b_minus_two;
    logic       b_operand_high;
    logic       b_operand_low;
    logic       b_real;
    logic       b_imaginary;
    logic       b_micro;
    logic       b_negate;

    always_comb begin
        micro_phase       = (phase != REDUCE) && !engine_active;
        engine_first      = !engine_inverse && !second_pending && fetched == READ_OPERAND && !fetched_pivot;
        engine_multiplier = engine_inverse
                         || (engine_first && (fetched_sweep == SWEEP_M1 || fetched_sweep == SWEEP_M2));

        // Reduction: c0 r0 at offset 3, c1 r1 at 4 and r2 at 5
        a_convert  = (phase == REDUCE)
                  && (reduce_token[4] || reduce_token[5] || (reduce_token[3] && reduce_pipe[3].kind[1]));
        a_constant = (phase == REDUCE) && reduce_token[3] && reduce_pipe[3].kind == 2'd1;
        b_k0        = (phase == REDUCE) && reduce_token[3] && reduce_pipe[3].weight == 2'd1;
        b_k0_square = (phase == REDUCE) && reduce_token[3] && reduce_pipe[3].weight == 2'd2;
        b_minus_two = (phase == REDUCE) && reduce_token[4] && reduce_pipe[4].weight == 2'd1;
        b_k1        = (phase == REDUCE) && reduce_token[4] && reduce_pipe[4].weight == 2'd2;

        // Engine: the pivot inverse or the row multiplier times the operand
        a_inverse      = engine_active && engine_multiplier;
        a_coefficient  = engine_active && !engine_multiplier;
        b_operand_high = engine_active && !engine_inverse && second_pending && second_sweep != SWEEP_I;
        b_operand_low  = engine_active && !engine_inverse && second_pending && second_sweep == SWEEP_I;
        b_real         = engine_active && engine_first && fetched_sweep != SWEEP_M2 && fetched_sweep != SWEEP_I;
        b_imaginary    = engine_active && engine_first && (fetched_sweep == SWEEP_M2 || fetched_sweep == SWEEP_I);
        b_negate       = engine_active && !engine_inverse
                      && (second_pending ? (second_sweep == SWEEP_R || second_sweep == SWEEP_I)
                                         : (fetched_sweep == SWEEP_M2 || fetched_sweep == SWEEP_R));

        // Microcode: a b, or a + b as a times one plus b
        a_operand = micro_phase;
        b_micro   = micro_phase && !micro_add;

        b_one = ((phase == REDUCE) && (reduce_token[5] || (reduce_token[3] && reduce_pipe[3].weight == 2'd0)))
             || (engine_active && engine_inverse)
             || (micro_phase && micro_add);

        multiply_a = ({33{a_convert}} & convert_result)
                   | ({33{a_constant}} & file_read_data[32:0])
                   | ({33{a_inverse}} & pivot_inverse)
                   | ({33{a_coefficient}} & coefficient)
                   | ({33{a_operand}} & operand_a);

        multiply_b = ({33{b_k0 || b_k1}} & file_read_data[65:33])
                   | ({33{b_k0_square}} & file_read_data[32:0])
                   | ({33{b_one}} & FLOAT_ONE)
                   | ({33{b_minus_two}} & FLOAT_MINUS_TWO)
                   | ({33{b_operand_high}} & operand_word[65:33])
                   | ({33{b_operand_low}} & operand_word[32:0])
                   | ({33{b_real}} & file_read_data[32:0])
                   | ({33{b_imaginary}} & file_read_data[65:33])
                   | ({33{b_micro}} & operand_b);
        if (b_negate) begin
            multiply_b = negated(multiply_b);
        end

        // Addend of the chain: the row word's half in an elimination or
        // substitution sweep, or the microcode's b in an add
        chain_c = ({33{engine_active && !engine_inverse && second_pending && second_sweep != SWEEP_SCALE}}
                   & row_word[65:33])
                | ({33{engine_active && engine_first && (fetched_sweep == SWEEP_R || fetched_sweep == SWEEP_I)}}
                   & row_word[32:0])
                | ({33{micro_phase && micro_add}} & operand_b);
    end

    // Lane coefficient loads
    assign load_valid  = fixed_valid && (fixed_result_target < 5'd16);
    assign record_write = fixed_valid && (fixed_result_target > 5'd16);
    assign load_select = fixed_result_target[3:0];
    assign load_data   = fixed_result[32:0];

    // The same strobe one cycle ahead, for the lanes' own copies
    assign next_load_valid  = fixed_valid_3 && (fixed_target_3 < 5'd16);
    assign next_load_select = fixed_target_3[3:0];

    // ------------------------------------------------------------------------
    // Applied slope numerators
    // ------------------------------------------------------------------------

    // Both numerators are formed from the loops' sums right after fit_start,
    // the carrier loop's first, and kept until the results run. The front
    // end clears its sums only at the next meas_start, which cannot come
    // before the residual pass has started.
    always_ff @(posedge window_clk) begin
        applied_count <= slope_count;
    end

    // A = 2 sum(n v) - (C - 1) sum(v), formed by shift and add over the bits
    // of C - 1 from the top, then A / 16 goes to the converter. Each step
    // takes two cycles through one 30-bit adder, low half first, with the
    // carry and the low half's old top bit held for the high half.
    logic [3:0]  slope_bit;
    logic        slope_high;
    logic [12:0] slope_factor;
    logic        slope_start;
    logic        slope_phi;

    assign slope_start = (phase == IDLE && fit_start) || (slope_done && slope_phi);

    always_ff @(posedge solver_clk or negedge rst_n) begin
        if (!rst_n) begin
            slope_busy <= 1'b0;
            slope_done <= 1'b0;
            slope_bit    <= '0;
            slope_high   <= 1'b0;
            slope_factor <= '0;
        end else begin
            slope_done <= 1'b0;
            if (slope_start) begin
                slope_busy   <= 1'b1;
                slope_bit    <= 4'd13;
                slope_high   <= 1'b0;
                slope_factor <= ((phase == IDLE) ? slope_count : applied_count) - 13'd1;
            end else if (slope_busy) begin
                slope_high <= !slope_high;
                if (slope_high) begin
                    slope_bit    <= slope_bit - 4'd1;
                    slope_factor <= slope_factor << 1;
                    if (slope_bit == 4'd0) begin
                        slope_busy <= 1'b0;
                        slope_done <= 1'b1;
                    end
                end
            end
        end
    end

    logic        slope_carry;
    logic        slope_top;
    logic [29:0] slope_low;
    logic [29:0] slope_upper;

    assign slope_accumulator = {slope_upper, slope_low};

    always_ff @(posedge solver_clk) begin
        logic [59:0] plain;
        logic [59:0] weighted;
        logic        step;
        logic [59:0] shifted;
        logic [59:0] addend;
        logic [29:0] half_shifted;
        logic [29:0] half_addend;
        logic        carry_in;
        logic [30:0] sum;

        if (slope_start) begin
            slope_phi <= (phase == IDLE);
        end
        if (slope_done && slope_phi) begin
            slope_phi_value <= 56'(slope_accumulator >>> 4);
        end
        plain    = slope_phi ? 60'(signed'(phi_sum)) : 60'(signed'(theta_sum));
        weighted = slope_phi ? 60'(phi_weighted_sum) : 60'(theta_weighted_sum);

        // Horner steps 2 A - term at bits 13 to 1, then A + 2 sum(n v)
        step    = (slope_bit != 4'd0);
        shifted = step ? {slope_upper[28:0], slope_top, slope_low[28:0], 1'b0} : {slope_upper, slope_low};
        addend  = !step ? (weighted << 1) : (slope_factor[12] ? ~plain : '1);
        half_shifted = slope_high ? shifted[59:30] : shifted[29:0];
        half_addend  = slope_high ? addend[59:30] : addend[29:0];
        carry_in     = slope_high ? slope_carry : step;
        sum          = 31'(half_shifted) + 31'(half_addend) + 31'(carry_in);

        if (slope_start) begin
            slope_low   <= '0;
            slope_upper <= '0;
        end else if (slope_busy && slope_high) begin
            slope_upper <= sum[29:0];
        end else if (slope_busy) begin
            slope_low   <= sum[29:0];
            slope_carry <= sum[30];
            slope_top   <= slope_low[29];
        end
    end

    // The loops' sums stay still while the numerators are formed, and the
    // results run reads a numerator only once it is complete
    applied_sums_still: assert property (@(posedge clk) disable iff (!rst_n)
        slope_busy |-> $stable(slope_count) && $stable(theta_sum) && $stable(theta_weighted_sum)
                       && $stable(phi_sum) && $stable(phi_weighted_sum));

    slope_complete: assert property (@(posedge solver_clk) disable iff (!rst_n)
        micro_convert && (issue_instruction.source_b[3:0] inside {4'(INT_SLOPE), 4'(INT_SLOPE_PHI)})
        |-> !slope_busy && !slope_start);

    // ------------------------------------------------------------------------
    // Phase control and pass counters
    // ------------------------------------------------------------------------

    logic [15:0] cycle_count;
    logic        pass_tail;
    logic [2:0]  residual_tail;
    logic        residual_active;
    logic        residual_done;
    logic [2:0]  gather_count;
    logic [7:0]  sequence_number;

    assign reduce_start  = (phase == INIT) && microcode_done;
    assign engine_start  = (phase == REDUCE) && reduce_all_done;
    assign clear_totals  = (phase == GATHER) && (gather_count == 3'd0);
    assign gather_active = (phase == GATHER) && (gather_count != 3'd0);
    assign gather_lane   = LANE_BITS'(gather_count - 3'd1);
    assign fit_busy      = (phase != IDLE);

    // Input of sums_clear, for the lanes' own copies
    assign next_sums_clear = (phase == IDLE) && fit_start;

    always_comb begin
        microcode_start = 1'b0;
        microcode_entry = ENTRY_INIT;
        if (phase == SUMS && pass_tail) begin
            microcode_start = 1'b1;
            microcode_entry = ENTRY_INIT;
        end
        if (phase == SUBSTITUTE && engine_done) begin
            microcode_start = 1'b1;
            microcode_entry = ENTRY_COEFF;
        end
        if (phase == LAUNCH) begin
            microcode_start = 1'b1;
            microcode_entry = ENTRY_RESULTS;
        end
        if (phase == GATHER && int'(gather_count) == LANES) begin
            microcode_start = 1'b1;
            microcode_entry = ENTRY_EVM;
        end
    end

    always_ff @(posedge solver_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase            <= IDLE;
            pass_start       <= 1'b0;
            sums_clear       <= 1'b0;
            sums_mode        <= 1'b0;
            residual_clear   <= 1'b0;
            residual_mode    <= 1'b0;
            residual_started <= 1'b0;
            residual_active  <= 1'b0;
            residual_done    <= 1'b0;
            residual_tail    <= '0;
            pass_tail        <= 1'b0;
            cycle_count      <= '0;
            gather_count     <= '0;
            sums_cycles      <= '0;
            solve_cycles     <= '0;
            residual_cycles  <= '0;
            record_valid     <= 1'b0;
            sequence_number  <= '0;
        end else begin
            pass_start       <= 1'b0;
            sums_clear       <= 1'b0;
            residual_clear   <= 1'b0;
            residual_started <= 1'b0;
            record_valid     <= 1'b0;
            cycle_count      <= cycle_count + 16'd1;

            case (phase)
                IDLE: begin
                    if (fit_start) begin
                        phase       <= SUMS;
                        pass_start  <= 1'b1;
                        sums_clear  <= 1'b1;
                        sums_mode   <= 1'b1;
                        pass_tail   <= 1'b0;
                        cycle_count <= 16'd1;
                    end
                end
                SUMS: begin
                    // The last sums are in the lanes one cycle after pass_last
                    if (pass_last) begin
                        pass_tail <= 1'b1;
                    end
                    if (pass_tail) begin
                        phase       <= INIT;
                        sums_mode   <= 1'b0;
                        sums_cycles <= cycle_count;
                        cycle_count <= 16'd1;
                    end
                end
                INIT: begin
                    if (microcode_done) begin
                        phase <= REDUCE;
                    end
                end
                REDUCE: begin
                    if (reduce_all_done) begin
                        phase <= ELIMINATE;
                    end
                end
                ELIMINATE: begin
                    if (substituting) begin
                        phase <= SUBSTITUTE;
                    end
                end
                SUBSTITUTE: begin
                    if (engine_done) begin
                        phase <= COEFFICIENTS;
                    end
                end
                COEFFICIENTS: begin
                    if (microcode_done && !microcode_start) begin
                        phase <= LAUNCH;
                    end
                end
                LAUNCH: begin
                    phase            <= RESULTS;
                    pass_start       <= 1'b1;
                    residual_clear   <= 1'b1;
                    residual_mode    <= 1'b1;
                    residual_started <= 1'b1;
                    residual_active  <= 1'b1;
                    residual_done    <= 1'b0;
                    residual_tail    <= '0;
                    solve_cycles     <= cycle_count;
                    cycle_count      <= 16'd1;
                end
                RESULTS: begin
                    if (residual_done && microcode_done && !microcode_start) begin
                        phase        <= GATHER;
                        gather_count <= '0;
                    end
                end
                GATHER: begin
                    gather_count <= gather_count + 3'd1;
                    if (int'(gather_count) == LANES) begin
                        phase <= EVM;
                    end
                end
                EVM: begin
                    if (microcode_done && !microcode_start) begin
                        phase        <= FINISH;
                        record_valid <= 1'b1;
                    end
                end
                default: begin
                    phase           <= IDLE;
                    sequence_number <= sequence_number + 8'd1;
                end
            endcase

            // The lane pipeline holds the last error energy four cycles
            // after pass_last
            if (residual_active) begin
                if (pass_last && residual_tail == 3'd0) begin
                    residual_tail <= 3'd1;
                end else if (residual_tail != 3'd0) begin
                    residual_tail <= residual_tail + 3'd1;
                    if (residual_tail == 3'd4) begin
                        residual_active <= 1'b0;
                        residual_done   <= 1'b1;
                        residual_mode   <= 1'b0;
                        residual_cycles <= cycle_count;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Peak and record
    // ------------------------------------------------------------------------

    // Each lane's peak is registered before the comparison. The EVM
    // microcode reads the largest one well after the last lane.
    logic        peak_valid;
    logic [28:0] peak_value;
    logic [12:0] peak_index;

    always_ff @(posedge solver_clk or negedge rst_n) begin
        if (!rst_n) begin
            peak_valid <= 1'b0;
        end else begin
            peak_valid <= gather_active;
        end
    end

    always_ff @(posedge solver_clk) begin
        peak_value <= lane_peak_value[gather_lane];
        peak_index <= 13'(LANES) * 13'(lane_peak_local[gather_lane]) + 13'(gather_lane);
        if (clear_totals) begin
            best_value <= '0;
            best_index <= '0;
        end else if (peak_valid) begin
            if (peak_value > best_value || (peak_value == best_value && peak_index < best_index)) begin
                best_value <= peak_value;
                best_index <= peak_index;
            end
        end
    end

    // Words 1 to 8 enter the record from the word file with the rest in the
    // cycle of record_valid, so the record changes only then
    logic [31:0] staged [1:8];

    for (genvar w = 1; w <= 8; w++) begin : g_staged
        assign staged[w] = file_half[int'(RECORD_WORD) + (w - 1) / 2][(w - 1) % 2][31:0];
    end

    logic record_load;
    logic record_clk;

    assign record_load = (phase == EVM) && microcode_done && !microcode_start;

    clock_gate u_record_gate (
        .clk         (clk),
        .enable      (record_load),
        .test_enable (test_enable),
        .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk or negedge rst_n) begin
        if (!rst_n) begin
            record <= '0;
        end else begin
            record[0]     <= {sequence_number, 6'd0, mask_valid, determined[1], short_preamble, rate, chips};
            record[1]     <= {16'd0, staged[1][15:0]};
            record[2]     <= determined[1] ? staged[2] : 32'd0;
            record[3]     <= determined[1] ? staged[3] : 32'd0;
            record[8:4]   <= {staged[8], staged[7], staged[6], staged[5], staged[4]};
            record[9]     <= {19'd0, best_index};
            record[13:10] <= mask_valid ? {mask[3], mask[2], mask[1], mask[0]} : '0;
        end
    end

endmodule
