// ============================================================================
// cck_demod.sv   CCK codeword and phase decisions, ideal chips
// ============================================================================

module cck_demod (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        meas_start,
    input  logic        meas_stop,

    input  logic        chip_valid,
    input  logic [11:0] chip_i,
    input  logic [11:0] chip_q,
    input  logic [15:0] chip_index,

    input  logic        cck_expected,
    input  logic        psdu_cck,
    input  logic [15:0] psdu_first_chip,
    input  logic [15:0] last_chip,

    output logic        ideal_valid,
    output logic [15:0] ideal_index,
    output logic [1:0]  ideal_chip
);

    // ------------------------------------------------------------------------
    // Signed add or subtract
    // ------------------------------------------------------------------------

    // base + addend, or base - addend when subtract is set. The subtrahend is
    // complemented and the carry enters below bit 0, so each is one adder.
    function automatic logic signed [15:0] add_or_subtract(input logic signed [15:0] base,
                                                           input logic signed [15:0] addend,
                                                           input logic subtract);
        logic [16:0] sum;
        sum = {base, subtract} + {addend ^ {16{subtract}}, subtract};
        return sum[16:1];
    endfunction

    // ------------------------------------------------------------------------
    // Clock gate, open for CCK packets only
    // ------------------------------------------------------------------------

    logic gate_enable;
    logic finished;
    logic final_burst_done;
    logic cck_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gate_enable <= 1'b0;
            finished    <= 1'b0;
        end else if (meas_start || meas_stop) begin
            gate_enable <= 1'b0;
            finished    <= 1'b0;
        end else begin
            gate_enable <= cck_expected && !finished && !final_burst_done;
            if (final_burst_done) begin
                finished <= 1'b1;
            end
        end
    end

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (cck_clk)
    );

    // ------------------------------------------------------------------------
    // Symbol capture
    // ------------------------------------------------------------------------

    // The symbol's chips sit in eight slots that swap halves every cycle, so
    // the search reads chips 0 to 3 in even steps and 4 to 7 in odd steps
    // from the same four slots.
    logic [2:0]  chip_position;
    logic        symbol_end;
    logic        symbol_final;
    logic [11:0] held_i [7];
    logic [11:0] held_q [7];
    logic signed [11:0] slot_re [8];
    logic signed [11:0] slot_im [8];
    logic [15:0] symbol_last_chip;
    logic        symbol_is_final;

    assign chip_position = chip_index[2:0] - psdu_first_chip[2:0];
    assign symbol_end    = chip_valid && psdu_cck && !meas_start && (chip_position == 3'd7) && (chip_index <= last_chip);
    assign symbol_final  = (chip_index == last_chip);

    always_ff @(posedge cck_clk) begin
        if (chip_valid) begin
            for (int k = 0; k < 6; k++) begin
                held_i[k] <= held_i[k + 1];
                held_q[k] <= held_q[k + 1];
            end
            held_i[6] <= chip_i;
            held_q[6] <= chip_q;
        end
    end

    always_ff @(posedge cck_clk) begin
        if (symbol_end) begin
            for (int k = 0; k < 7; k++) begin
                slot_re[k] <= held_i[k];
                slot_im[k] <= held_q[k];
            end
            slot_re[7] <= chip_i;
            slot_im[7] <= chip_q;
        end else begin
            for (int k = 0; k < 8; k++) begin
                slot_re[k] <= slot_re[k ^ 4];
                slot_im[k] <= slot_im[k ^ 4];
            end
        end
        if (symbol_end) begin
            symbol_last_chip  <= chip_index;
            symbol_is_final   <= symbol_final;
        end
    end

    // ------------------------------------------------------------------------
    // Codeword search sequence
    // ------------------------------------------------------------------------

    // 32 steps. Steps 2p and 2p + 1 form pair p = {phi3, phi2}, and each pair
    // is scored for two phi4 candidates in each of two cycles.
    logic       search_active;
    logic [4:0] search_step;

    always_ff @(posedge cck_clk or negedge rst_n) begin
        if (!rst_n) begin
            search_active <= 1'b0;
            search_step   <= 5'd0;
        end else if (meas_start || meas_stop) begin
            search_active <= 1'b0;
            search_step   <= 5'd0;
        end else if (symbol_end) begin
            search_active <= 1'b1;
            search_step   <= 5'd0;
        end else if (search_active) begin
            search_step <= search_step + 5'd1;
            if (search_step == 5'd31) begin
                search_active <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stage 1: chip pairs over phi3
    // ------------------------------------------------------------------------

    // With X = r0 e^-j phi3 + r2, Y = r1 e^-j phi3 - r3, U = r4 e^-j phi3 - r6
    // and V = r5 e^-j phi3 + r7, even steps give (X, -Y) and odd steps, with
    // the rotation turned by a further half, (-U, V).
    // With 12-bit chips the sums of each stage need one bit more than their
    // operands, so the three stages hold 13, 14 and 15 bits.
    logic [1:0]         turn1;
    logic signed [15:0] lead_re, lead_im, trail_re, trail_im;
    logic               lead_negate_re, lead_negate_im, trail_negate_re, trail_negate_im;
    logic signed [12:0] first_re, first_im, second_re, second_im;
    logic [4:0]         stage1_step;
    logic               stage1_valid;

    assign turn1 = search_step[4:3] ^ {search_step[0], 1'b0};

    assign lead_re         = 16'(turn1[0] ? slot_im[0] : slot_re[0]);
    assign lead_im         = 16'(turn1[0] ? slot_re[0] : slot_im[0]);
    assign trail_re        = 16'(turn1[0] ? slot_im[1] : slot_re[1]);
    assign trail_im        = 16'(turn1[0] ? slot_re[1] : slot_im[1]);
    assign lead_negate_re  = turn1[1];
    assign lead_negate_im  = turn1[1] ^ turn1[0];
    assign trail_negate_re = !turn1[1];
    assign trail_negate_im = !(turn1[1] ^ turn1[0]);

    always_ff @(posedge cck_clk) begin
        first_re    <= 13'(add_or_subtract(16'(slot_re[2]), lead_re, lead_negate_re));
        first_im    <= 13'(add_or_subtract(16'(slot_im[2]), lead_im, lead_negate_im));
        second_re   <= 13'(add_or_subtract(16'(slot_re[3]), trail_re, trail_negate_re));
        second_im   <= 13'(add_or_subtract(16'(slot_im[3]), trail_im, trail_negate_im));
        stage1_step <= search_step;
    end

    // ------------------------------------------------------------------------
    // Stage 2: half sums over phi2
    // ------------------------------------------------------------------------

    // second - first e^-j phi2 is -A = -(X e^-j phi2 + Y) from an even step
    // and B = U e^-j phi2 + V from an odd step.
    logic [1:0]         turn2;
    logic signed [15:0] half_operand_re, half_operand_im;
    logic signed [13:0] half_re, half_im;
    logic signed [13:0] early_re, early_im;
    logic signed [13:0] late_re, late_im;
    logic [4:0]         stage2_step;
    logic [4:0]         early_step;
    logic               stage2_valid;
    logic               early_valid;

    assign turn2 = stage1_step[2:1];

    assign half_operand_re = 16'(turn2[0] ? first_im : first_re);
    assign half_operand_im = 16'(turn2[0] ? first_re : first_im);

    // The pair's -A and B are kept for two cycles in a free-running delay
    // line: half and early in the first cycle, early and late in the second.
    always_ff @(posedge cck_clk) begin
        half_re     <= 14'(add_or_subtract(16'(second_re), half_operand_re, !turn2[1]));
        half_im     <= 14'(add_or_subtract(16'(second_im), half_operand_im, !(turn2[1] ^ turn2[0])));
        early_re    <= half_re;
        early_im    <= half_im;
        late_re     <= early_re;
        late_im     <= early_im;
        stage2_step <= stage1_step;
        early_step  <= stage2_step;
    end

    // ------------------------------------------------------------------------
    // Stage 3: correlations for phi4 and phi4 + 2
    // ------------------------------------------------------------------------

    // C = A e^-j phi4 + B. With a = -A and the low phi4 bit as the cycle,
    // phi4 = 0, 2 give b - a, b + a, and phi4 = 1, 3 give b -/+ (a_im - j a_re).
    logic               score_low;
    logic               score_high;
    logic               score_valid;
    logic signed [13:0] a_re, a_im, b_re, b_im;
    logic signed [15:0] cross_re, cross_im;
    logic signed [14:0] near_re, near_im, far_re, far_im;
    logic [4:0]         stage3_step;
    logic               stage3_valid;

    assign score_low   = stage2_valid && stage2_step[0];
    assign score_high  = early_valid && early_step[0];
    assign score_valid = score_low || score_high;

    assign a_re     = score_high ? late_re : early_re;
    assign a_im     = score_high ? late_im : early_im;
    assign b_re     = score_high ? early_re : half_re;
    assign b_im     = score_high ? early_im : half_im;
    assign cross_re = 16'(score_high ? a_im : a_re);
    assign cross_im = 16'(score_high ? a_re : a_im);

    always_ff @(posedge cck_clk) begin
        near_re     <= 15'(add_or_subtract(16'(b_re), cross_re, 1'b1));
        near_im     <= 15'(add_or_subtract(16'(b_im), cross_im, !score_high));
        far_re      <= 15'(add_or_subtract(16'(b_re), cross_re, 1'b0));
        far_im      <= 15'(add_or_subtract(16'(b_im), cross_im, score_high));
        stage3_step <= {early_step[4:1], score_high};
    end

    // ------------------------------------------------------------------------
    // Stage 4: distance along the decided diagonal
    // ------------------------------------------------------------------------

    // |Re C| + |Im C| is the largest real correlation with any of the four
    // diagonal phases, so it decides codeword and phase jointly.
    function automatic logic [15:0] diagonal_metric(input logic signed [15:0] re,
                                                    input logic signed [15:0] im);
        logic [15:0] magnitude_re;
        logic [16:0] sum;
        magnitude_re = (re ^ {16{re[15]}}) + 16'(re[15]);
        sum          = {magnitude_re, im[15]} + {im ^ {16{im[15]}}, im[15]};
        return sum[16:1];
    endfunction

    logic [15:0] near_metric, far_metric;
    logic [1:0]  near_sign, far_sign;
    logic [4:0]  stage4_step;
    logic        stage4_valid;

    always_ff @(posedge cck_clk) begin
        near_metric <= diagonal_metric(16'(near_re), 16'(near_im));
        far_metric  <= diagonal_metric(16'(far_re), 16'(far_im));
        near_sign   <= {near_re[14], near_im[14]};
        far_sign    <= {far_re[14], far_im[14]};
        stage4_step <= stage3_step;
    end

    // ------------------------------------------------------------------------
    // Stage 5: running best over the symbol
    // ------------------------------------------------------------------------

    // Candidates are taken in the order pair, phi4 low bit, phi4 high bit,
    // and a tie keeps the earlier one. The larger of the two candidates
    // beats the best if either of them does, so both are compared with the
    // best beside their own compare.
    logic        far_wins;
    logic        far_beats_best;
    logic        near_beats_best;
    logic [15:0] step_metric;
    logic [1:0]  step_sign;
    logic [15:0] best_metric;
    logic [5:0]  best_codeword;
    logic [1:0]  best_sign;
    logic        decision_valid;

    assign far_wins        = far_metric > near_metric;
    assign far_beats_best  = far_metric > best_metric;
    assign near_beats_best = near_metric > best_metric;
    assign step_metric     = far_wins ? far_metric : near_metric;
    assign step_sign       = far_wins ? far_sign : near_sign;

    always_ff @(posedge cck_clk) begin
        if (stage4_valid && ((stage4_step == 5'd0) || far_beats_best || near_beats_best)) begin
            best_metric   <= step_metric;
            best_codeword <= {stage4_step[4:1], far_wins, stage4_step[0]};
            best_sign     <= step_sign;
        end
    end

    // Stage valid bits
    always_ff @(posedge cck_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid   <= 1'b0;
            stage2_valid   <= 1'b0;
            early_valid    <= 1'b0;
            stage3_valid   <= 1'b0;
            stage4_valid   <= 1'b0;
            decision_valid <= 1'b0;
        end else if (meas_start || meas_stop) begin
            stage1_valid   <= 1'b0;
            stage2_valid   <= 1'b0;
            early_valid    <= 1'b0;
            stage3_valid   <= 1'b0;
            stage4_valid   <= 1'b0;
            decision_valid <= 1'b0;
        end else begin
            stage1_valid   <= search_active;
            stage2_valid   <= stage1_valid;
            early_valid    <= stage2_valid;
            stage3_valid   <= score_valid;
            stage4_valid   <= stage3_valid;
            decision_valid <= stage4_valid && (stage4_step == 5'd31);
        end
    end

    // ------------------------------------------------------------------------
    // Ideal chips
    // ------------------------------------------------------------------------

    // Chip k is the codeword element w(k) times the decided diagonal point,
    // added here as quarter turns.
    logic       burst_active;
    logic [2:0] burst_chip;
    logic [1:0] point_quarter;
    logic [1:0] codeword_phi2, codeword_phi3, codeword_phi4;
    logic [1:0] element_quarter;
    logic [1:0] chip_quarter;

    assign codeword_phi3 = best_codeword[5:4];
    assign codeword_phi2 = best_codeword[3:2];
    assign codeword_phi4 = best_codeword[1:0];
    assign point_quarter = {best_sign[0], best_sign[1] ^ best_sign[0]};

    always_comb begin
        case (burst_chip)
            3'd0:    element_quarter = codeword_phi2 + codeword_phi3 + codeword_phi4;
            3'd1:    element_quarter = codeword_phi3 + codeword_phi4;
            3'd2:    element_quarter = codeword_phi2 + codeword_phi4;
            3'd3:    element_quarter = codeword_phi4 + 2'd2;
            3'd4:    element_quarter = codeword_phi2 + codeword_phi3;
            3'd5:    element_quarter = codeword_phi3;
            3'd6:    element_quarter = codeword_phi2 + 2'd2;
            default: element_quarter = 2'd0;
        endcase
    end

    assign chip_quarter = point_quarter + element_quarter;

    always_ff @(posedge cck_clk or negedge rst_n) begin
        if (!rst_n) begin
            burst_active     <= 1'b0;
            burst_chip       <= 3'd0;
            ideal_valid      <= 1'b0;
            final_burst_done <= 1'b0;
        end else if (meas_start || meas_stop) begin
            burst_active     <= 1'b0;
            burst_chip       <= 3'd0;
            ideal_valid      <= 1'b0;
            final_burst_done <= 1'b0;
        end else begin
            ideal_valid      <= burst_active;
            final_burst_done <= burst_active && (burst_chip == 3'd7) && symbol_is_final;
            if (decision_valid) begin
                burst_active <= 1'b1;
                burst_chip   <= 3'd0;
            end else if (burst_active) begin
                burst_chip <= burst_chip + 3'd1;
                if (burst_chip == 3'd7) begin
                    burst_active <= 1'b0;
                end
            end
        end
    end

    // 7 - burst_chip is its complement, so the index is one subtract
    always_ff @(posedge cck_clk) begin
        ideal_index <= symbol_last_chip - {13'd0, ~burst_chip};
        ideal_chip  <= {chip_quarter[1] ^ chip_quarter[0], chip_quarter[1]};
    end

endmodule
