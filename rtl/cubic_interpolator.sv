// ============================================================================
// cubic_interpolator.sv   Farrow cubic points and Gardner products
// ============================================================================

// One multiplier per part (I, Q) serves a whole chip: the six Horner steps
// of the mid-chip and on-time points, alternating between them, and then
// the part's Gardner product. The coefficients are kept scaled by 6, so the
// points are six times the interpolated sample.
module cubic_interpolator (
    input  logic             clk,
    input  logic             rst_n,

    input  logic             taps_valid,
    input  logic [3:0][11:0] tap_i,
    input  logic [3:0][11:0] tap_q,
    input  logic [7:0]       mu,
    input  logic [2:0]       input_shift,

    output logic             point_valid,
    output logic             last_middle_step,
    output logic [19:0]      error,
    output logic [17:0]      ontime_i,
    output logic [17:0]      ontime_q
);

    // ------------------------------------------------------------------------
    // Step sequence
    // ------------------------------------------------------------------------
    // taps_valid marks G+2, when the bus holds the mid-chip taps. The bus
    // holds the on-time taps at G+3 and G+8 and the mid-chip taps otherwise.
    // Cycle     G+2  G+3  G+4  G+5  G+6  G+7  G+8  G+9      G+10
    // load      mid  on
    // multiply       mid  on   mid  on   mid  on   Gardner
    // out                                                   error, on-time
    logic [6:0] step;
    logic       last_ontime_step;
    logic       gardner_step;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step        <= '0;
            point_valid <= 1'b0;
        end else begin
            step        <= {step[5:0], taps_valid};
            point_valid <= step[6];
        end
    end

    assign last_middle_step = step[4];
    assign last_ontime_step = step[5];
    assign gardner_step     = step[6];

    // Error normalization: shift by the level, drop 6 bits, limit to 10 bits.
    // The window and whether the result fits it are taken from the sum and
    // registered with each step result, so the Gardner product, which
    // waits for the normalized difference, sees only the limit select.
    function automatic logic fits_window(input logic signed [17:0] value, input logic [6:0] checked);
        logic fits;
        fits = (value[16] == value[17]) & (value[15] == value[17]);
        for (int k = 0; k < 7; k++) begin
            fits = fits & (~checked[k] | (value[8 + k] == value[17]));
        end
        return fits;
    endfunction

    function automatic logic [9:0] window(input logic signed [17:0] value, input logic [2:0] shift);
        logic [25:0] wide;
        wide = 26'(value) << shift;
        return wide[15:6];
    endfunction

    // The level shift is registered again next to the normalization, with
    // the mask of result bits that must match the sign. It changes only at
    // a packet's start, and the packet's first step result is taken at
    // least seven cycles later, so the copy's cycle of lag is never seen.
    logic [2:0] shift_held;
    logic [6:0] sign_checked;

    always_ff @(posedge clk) begin
        shift_held <= input_shift;
        for (int k = 0; k < 7; k++) begin
            sign_checked[k] <= (input_shift >= 3'(7 - k));
        end
    end

    // ------------------------------------------------------------------------
    // Parts
    // ------------------------------------------------------------------------
    logic signed [19:0] product [2];

    for (genvar p = 0; p < 2; p++) begin : gen_part
        logic signed [11:0] tap [4];

        always_comb begin
            for (int j = 0; j < 4; j++) begin
                tap[j] = signed'((p == 0) ? tap_i[j] : tap_q[j]);
            end
        end

        // Farrow coefficients, times 6. Every coefficient is exact in 16
        // bits, so the intermediate sums may wrap. middle1 and ontime1 hold
        // c1, which is side_triple less coefficient3.
        logic signed [15:0] difference_a;
        logic signed [15:0] difference_d;
        logic signed [15:0] curvature;
        logic signed [15:0] triple_a;
        logic signed [15:0] side_difference;
        logic signed [15:0] side_triple;
        logic signed [15:0] coefficient3;
        logic signed [15:0] coefficient2;
        logic signed [15:0] coefficient0;
        logic signed [15:0] held2;
        logic signed [15:0] held1;
        logic signed [15:0] middle1;
        logic signed [15:0] ontime1;
        logic signed [15:0] ontime_center;
        logic signed [17:0] last_addend;
        logic signed [17:0] previous;
        logic signed [17:0] previous_less;
        logic signed [17:0] newest;
        logic signed [17:0] older;

        always_comb begin
            difference_a    = 16'(tap[1]) - 16'(tap[2]);
            difference_d    = 16'(tap[3]) - 16'(tap[0]);
            curvature       = 16'(tap[0]) + 16'(tap[2]) - (16'(tap[1]) <<< 1);
            triple_a        = difference_a + (difference_a <<< 1);
            side_difference = 16'(tap[2]) - 16'(tap[0]);
            side_triple     = side_difference + (side_difference <<< 1);
            coefficient3    = difference_d + triple_a;
            coefficient2    = curvature + (curvature <<< 1);
            coefficient0    = (16'(tap[1]) <<< 2) + (16'(tap[1]) <<< 1);
        end

        // The taps settle late in their cycle, so c1 is added from
        // registered parts one cycle later, at G+3 and G+4, still ahead of
        // its first use at G+5. c3 is registered in the step register older,
        // which is the first steps' factor. c0 is registered ahead of its
        // step, the mid-chip one in held1 at G+6. The on-time one is
        // registered at G+3 and subtracted from the previous on-time point
        // at G+4. held2 and held1 are otherwise read only at G+3 and G+4,
        // so they load in every cycle.
        always_ff @(posedge clk) begin
            held2 <= coefficient2;
            held1 <= step[3] ? coefficient0 : side_triple;
            if (step[0]) begin
                middle1       <= held1 - older[15:0];
                ontime_center <= coefficient0;
            end
            if (step[1]) begin
                ontime1     <= held1 - older[15:0];
                last_addend <= previous_less;
            end
        end

        // --------------------------------------------------------------------
        // Operands
        // --------------------------------------------------------------------
        // A Horner step forms ((factor mu + 128) >> 8) + addend. The points
        // alternate, so the factor is the result of two steps before. The
        // on-time point's last step subtracts from the previous on-time
        // point and so gives the Gardner difference directly, and the
        // mid-chip point is normalized as it is passed on. That step adds
        // the inverse of its addend and inverts the sum, because
        // a - t = ~(t + ~a), so no step negates the product.
        logic signed [17:0] factor;
        logic signed [17:0] addend;
        logic               newest_fits;
        logic [9:0]         newest_window;
        logic signed [9:0]  normalized;
        logic               window_taken;
        logic               limit_high;
        logic               limit_low;
        logic [9:0]         difference;

        assign normalized = newest_fits ? signed'(newest_window) : (newest[17] ? -10'sd512 : 10'sd511);

        // The factor is an OR of older and the normalized difference, and
        // each is zero in the other's steps, so no select fans out to every
        // factor bit. older is cleared for the Gardner step, and the
        // difference is gated by flags registered with it.
        assign difference = ({10{window_taken}} & newest_window) | {limit_low, {9{limit_high}}};

        always_comb begin
            factor = older | 18'(signed'(difference));
            addend = ({18{step[0] | step[1]}} & 18'(held2))
                   | ({18{step[2]}} & 18'(middle1))
                   | ({18{step[3]}} & 18'(ontime1))
                   | ({18{last_middle_step}} & 18'(held1))
                   | ({18{last_ontime_step}} & ~last_addend);
        end

        // --------------------------------------------------------------------
        // Booth digits
        // --------------------------------------------------------------------
        // The digits of the next step's multiplier are decoded a cycle
        // early: mu for the Horner steps and the normalized mid-chip point
        // for the Gardner step.
        logic [9:0]  multiplier_next;
        logic [10:0] digits_next;
        logic [4:0]  booth_one;
        logic [4:0]  booth_two;
        logic [4:0]  booth_negative;

        assign multiplier_next = last_ontime_step ? normalized : {2'b00, mu};
        assign digits_next     = {multiplier_next, 1'b0};

        always_ff @(posedge clk) begin
            for (int k = 0; k < 5; k++) begin
                logic [2:0] digit;
                digit             = digits_next[2 * k +: 3];
                booth_one[k]      <= digit[0] ^ digit[1];
                booth_two[k]      <= (digit == 3'b011) | (digit == 3'b100);
                booth_negative[k] <= digit[2] & ~(digit[1] & digit[0]);
            end
        end

        // --------------------------------------------------------------------
        // Multiplier
        // --------------------------------------------------------------------
        // Radix-4 Booth rows, added as one sum. Each row is sign-extended
        // by the usual prefix (row 0 with ~s s s, the others with 1 ~s) and
        // takes the previous row's negation bit in its two free low bits.
        // The last row's negation bit goes into the addend row, which is
        // zero in the Gardner step, because only the Gardner step has a
        // negative top digit. No column then holds more than six bits. The
        // Horner steps round with 128.
        logic [4:0][18:0] selected;
        logic [5:0][25:0] row;
        logic [25:0]      sum;

        always_comb begin
            for (int k = 0; k < 5; k++) begin
                selected[k] = ({19{booth_one[k]}} & 19'(factor)) | ({19{booth_two[k]}} & {factor, 1'b0});
                selected[k] = selected[k] ^ {19{booth_negative[k]}};
            end
            row[0] = 26'({~selected[0][18], selected[0][18], selected[0][18], selected[0][17:0]});
            for (int k = 1; k < 5; k++) begin
                row[k] = (26'({1'b1, ~selected[k][18], selected[k][17:0]}) << (2 * k))
                       | (26'(booth_negative[k - 1]) << (2 * k - 2));
            end
            row[5]    = {addend, ~gardner_step, 7'd0};
            row[5][8] = addend[0] | booth_negative[4];
        end

        always_comb begin
            sum = row[0] + row[1] + row[2] + row[3] + row[4] + row[5];
        end

        assign product[p] = signed'(sum[19:0]);

        // --------------------------------------------------------------------
        // Step registers
        // --------------------------------------------------------------------
        // The step registers shift in every cycle, since nothing reads them
        // between G+10 and the next chip's third step. The Gardner flags are
        // set only by the on-time point's last step, whose sum is inverted.
        // Inversion keeps the fit and inverts the window, except the zero
        // that the largest shift brings in at its bottom.
        logic [17:0] result;
        logic [9:0]  window_flip;
        logic        sum_fits;

        assign result      = sum[25:8] ^ {18{last_ontime_step}};
        assign window_flip = {{9{last_ontime_step}}, last_ontime_step & ~sign_checked[0]};
        assign sum_fits    = fits_window(sum[25:8], sign_checked);

        always_ff @(posedge clk) begin
            newest        <= result;
            newest_fits   <= sum_fits;
            newest_window <= window(sum[25:8], shift_held) ^ window_flip;
            window_taken  <= last_ontime_step & sum_fits;
            limit_high    <= last_ontime_step & ~sum_fits & sum[25];
            limit_low     <= last_ontime_step & ~sum_fits & ~sum[25];
            if (taps_valid || step[0]) begin
                older <= 18'(coefficient3);
            end else if (last_ontime_step) begin
                older <= '0;
            end else begin
                older <= newest;
            end
        end

        // The previous on-time point is needed at the next chip's last step.
        // One subtractor serves it at G+4 (step[1]) and at G+9.
        assign previous_less = previous - (step[1] ? 18'(ontime_center) : newest);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                previous <= '0;
            end else if (gardner_step) begin
                previous <= previous_less;
            end
        end

        if (p == 0) begin : gen_i
            assign ontime_i = previous;
        end else begin : gen_q
            assign ontime_q = previous;
        end
    end

    // ------------------------------------------------------------------------
    // Gardner error
    // ------------------------------------------------------------------------
    // The loop reads the error only at G+10
    always_ff @(posedge clk) begin
        error <= product[0] + product[1];
    end

endmodule
