// ============================================================================
// packet_detector.sv   power and Barker detection, coarse frequency
// ============================================================================

module packet_detector (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        live_valid,
    input  logic [11:0] live_i,
    input  logic [11:0] live_q,
    input  logic [15:0] live_count,
    input  logic [5:0]  line_head_i,
    input  logic [5:0]  line_head_q,

    input  logic        enable,
    input  logic [15:0] detect_power,
    input  logic [7:0]  detect_peak,

    output logic        detect_valid,
    output logic [15:0] detect_first_sample,
    output logic        detect_late,
    output logic [20:0] detect_frequency,
    output logic [4:0]  detect_level,
    output logic        packet_end
);

    localparam logic [10:0] BARKER_NEGATIVE = 11'b11100010010;
    localparam int          POINTS          = 44;
    localparam int          CORDIC_STEPS    = 18;
    // Half a turn of the squared product, in frequency-word units (2^24 / 44)
    localparam logic signed [20:0] HALF_TURN = 21'sd381300;

    // ------------------------------------------------------------------------
    // Power over 11 blocks of 8 samples
    // ------------------------------------------------------------------------
    logic               square_valid;
    logic               square_last;
    logic [18:0]        block_accumulator;
    logic               block_restart;
    logic               block_valid;
    logic [12:0]        block_index;
    logic [18:0]        history [11];
    logic [22:0]        window_power;
    logic               power_valid;
    logic [22:0]        threshold;
    logic [15:0]        square_sum;
    logic [15:1]        square_carry;

    // Block number of the newest block end, for the crossing sample
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            block_index <= '0;
        end else if (live_valid & (live_count[2:0] == 3'd7)) begin
            block_index <= live_count[15:3];
        end
    end

    // Squares of the upper 8 bits of each part give the power directly in
    // units of 256 LSB squared, the unit of DETECT.POWER. A negative part is
    // taken as its ones' complement y and squared as y^2 + 2y + 1, so that
    // no negation carry runs ahead of the sum. The partial products fall
    // into five rows of disjoint bits per part, and rows of 3:2 compressors
    // reduce the ten rows to a sum and a carry, which are registered. The
    // block add takes both in the next cycle, so neither cycle holds more
    // than one carry chain.
    function automatic logic [31:0] square_carry_save(input logic [15:0] a, input logic [15:0] b,
                                                      input logic [15:0] c);
        logic [15:0] sum;
        logic [15:0] carry;
        sum   = a ^ b ^ c;
        carry = (a & b) | (c & (a ^ b));
        return {sum, carry[14:0], 1'b0};
    endfunction

    // Row of each diagonal term y[a], with the products y[a] y[b] of b > a
    function automatic int square_row(input int a);
        return (a == 5) ? 0 : (a == 6) ? 4 : a;
    endfunction

    logic [15:0] square_part [10];
    logic [31:0] square_first [3];
    logic [31:0] square_second [2];
    logic [31:0] square_third;
    logic [31:0] square_fourth;
    logic [31:0] square_rows;

    always_comb begin
        for (int part = 0; part < 2; part++) begin
            logic        negative;
            logic [6:0]  folded;
            logic [15:0] row [5];
            negative = (part == 0) ? live_i[11] : live_q[11];
            folded   = ((part == 0) ? live_i[10:4] : live_q[10:4]) ^ {7{negative}};
            for (int r = 0; r < 5; r++) begin
                row[r] = '0;
            end
            for (int a = 0; a < 7; a++) begin
                row[square_row(a)][2 * a] = folded[a];
                for (int b = a + 1; b < 7; b++) begin
                    row[square_row(a)][a + b + 1] = folded[a] & folded[b];
                end
            end
            row[4][7:0] = {folded & {7{negative}}, negative};
            for (int r = 0; r < 5; r++) begin
                square_part[5 * part + r] = row[r];
            end
        end

        for (int k = 0; k < 3; k++) begin
            square_first[k] = square_carry_save(square_part[3 * k], square_part[3 * k + 1], square_part[3 * k + 2]);
        end

        square_second[0] = square_carry_save(square_first[0][31:16], square_first[0][15:0], square_first[1][31:16]);
        square_second[1] = square_carry_save(square_first[1][15:0], square_first[2][31:16], square_first[2][15:0]);

        square_third  = square_carry_save(square_second[0][31:16], square_second[0][15:0], square_second[1][31:16]);
        square_fourth = square_carry_save(square_second[1][15:0], square_part[9], square_third[31:16]);
        square_rows   = square_carry_save(square_third[15:0], square_fourth[31:16], square_fourth[15:0]);
    end

    always_ff @(posedge clk) begin
        square_sum   <= square_rows[31:16];
        square_carry <= square_rows[15:1];
    end

    // The accumulator holds a block's sum until the next block's first
    // square replaces it.
    logic [18:0] block_sum;

    assign block_sum = (block_restart ? 19'd0 : block_accumulator) + 19'(square_sum) + 19'({square_carry, 1'b0});

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            square_valid      <= 1'b0;
            square_last       <= 1'b0;
            block_accumulator <= '0;
            block_restart     <= 1'b0;
            block_valid       <= 1'b0;
            window_power      <= '0;
            power_valid       <= 1'b0;
            threshold         <= '0;
            for (int b = 0; b < 11; b++) begin
                history[b] <= '0;
            end
        end else begin
            threshold    <= {1'b0, detect_power, 6'd0} + {3'd0, detect_power, 4'd0} + {4'd0, detect_power, 3'd0};
            square_valid <= live_valid;
            square_last  <= live_count[2:0] == 3'd7;
            block_valid  <= square_valid & square_last;
            power_valid  <= block_valid;

            if (square_valid) begin
                block_accumulator <= block_sum;
                block_restart     <= square_last;
            end

            if (block_valid) begin
                history[0] <= block_accumulator;
                for (int b = 1; b < 11; b++) begin
                    history[b] <= history[b - 1];
                end
                window_power <= window_power + 23'(block_accumulator) - 23'(history[10]);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Power rise and fall
    // ------------------------------------------------------------------------
    logic        power_high;
    logic        power_rise;
    logic [3:0]  low_run;
    logic [12:0] crossing_block;
    logic [12:0] crossing_age;
    logic        above;
    logic        below_half;

    assign above        = window_power > threshold;
    assign below_half   = {window_power, 1'b0} < {1'b0, threshold};
    assign crossing_age = live_count[15:3] - crossing_block;

    // The search has no time limit, so the 16-bit first sample can wrap
    // before detection. A crossing 4,096 blocks old sets detect_late, which
    // holds until the next crossing and marks the packet as past the lag
    // limit at any latency.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            power_high     <= 1'b0;
            power_rise     <= 1'b0;
            low_run        <= '0;
            crossing_block <= '0;
            detect_late    <= 1'b0;
        end else begin
            power_rise <= 1'b0;
            if (crossing_age[12]) begin
                detect_late <= 1'b1;
            end
            if (power_valid) begin
                if (!power_high) begin
                    low_run <= '0;
                    if (above) begin
                        power_high     <= 1'b1;
                        power_rise     <= 1'b1;
                        crossing_block <= block_index;
                        detect_late    <= 1'b0;
                    end
                end else if (below_half) begin
                    if (low_run == 4'd10) begin
                        power_high <= 1'b0;
                        low_run    <= '0;
                    end else begin
                        low_run <= low_run + 4'd1;
                    end
                end else begin
                    low_run <= '0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sign correlation at four samples per chip
    // ------------------------------------------------------------------------
    // A sign correlation is carried as its count of sign mismatches m, so
    // its value is 11 - 2m. Only bits 2:1 of a point's sample count are
    // kept, because the chip phase needs no more. The line holds the upper
    // 6 bits of each part, and their correlation at the peak point feeds
    // the frequency estimate, because the sign products are too coarse.
    logic [5:0]  line_i [41];
    logic [5:0]  line_q [41];
    logic [5:0]  held_i [40];
    logic [5:0]  held_q [40];
    logic        decimated_valid;
    logic [1:0]  decimated_phase;
    logic [10:0] mismatch_i;
    logic [10:0] mismatch_q;
    logic        correlation_valid;
    logic [3:0]  correlation_i;
    logic [3:0]  correlation_q;
    logic [1:0]  correlation_phase;
    logic        magnitude_valid;
    logic [7:0]  magnitude;
    logic [1:0]  magnitude_phase;
    logic [9:0]  fine_sum_i;
    logic [9:0]  fine_sum_q;
    logic [9:1]  fine_carry_i;
    logic [9:1]  fine_carry_q;
    logic signed [9:0] fine_i;
    logic signed [9:0] fine_q;

    always_comb begin
        for (int j = 0; j < 11; j++) begin
            mismatch_i[j] = line_i[4 * j][5] ^ BARKER_NEGATIVE[10 - j];
            mismatch_q[j] = line_q[4 * j][5] ^ BARKER_NEGATIVE[10 - j];
        end
    end

    // Fine correlation, one adder tree for both parts
    // Points are at least two cycles apart, so the tree forms I in the
    // first cycle of a point and Q in the second, while the line holds.
    // Every term enters as 6 unsigned bits, its sign bit inverted and a
    // negated tap taken as its ones' complement. The sign offsets and the
    // +1 of each negated tap are one constant row. Rows of 3:2 compressors
    // reduce the twelve rows to a sum and a carry, which are registered,
    // and the peak stage adds them. Tap 0 comes from the capture register,
    // so it passes fewer compressor rows than the others. The rows pass a
    // two-stage line in every cycle, which holds I in its older stage and
    // Q in its newer one in the cycle after the Q cycle, where they are
    // read.
    localparam logic [9:0] FINE_OFFSET = 10'($countones(BARKER_NEGATIVE) - 11 * 32);

    function automatic logic [19:0] carry_save(input logic [9:0] a, input logic [9:0] b,
                                               input logic [9:0] c);
        logic [9:0] sum;
        logic [9:0] carry;
        sum   = a ^ b ^ c;
        carry = (a & b) | (c & (a ^ b));
        return {sum, carry[8:0], 1'b0};
    endfunction

    logic [9:0]  fine_row [12];
    logic [19:0] fine_first [3];
    logic [19:0] fine_second [3];
    logic [19:0] fine_third [2];
    logic [19:0] fine_fourth;
    logic [19:0] fine_rows;

    // Half of the taps select on decimated_valid, which is low exactly when
    // correlation_valid is high in both cycles of a point, so that each
    // select drives half of the multiplexers.
    always_comb begin
        for (int j = 0; j < 11; j++) begin
            logic       quadrature;
            logic [5:0] part;
            quadrature  = (j % 2 == 0) ? correlation_valid : ~decimated_valid;
            part        = (quadrature ? line_q[4 * j] : line_i[4 * j]) ^ {6{BARKER_NEGATIVE[10 - j]}};
            fine_row[j] = {4'd0, ~part[5], part[4:0]};
        end
        fine_row[11] = FINE_OFFSET;

        for (int k = 0; k < 3; k++) begin
            fine_first[k] = carry_save(fine_row[3 * k + 1], fine_row[3 * k + 2], fine_row[3 * k + 3]);
        end

        fine_second[0] = carry_save(fine_first[0][19:10], fine_first[0][9:0], fine_first[1][19:10]);
        fine_second[1] = carry_save(fine_first[1][9:0], fine_first[2][19:10], fine_first[2][9:0]);
        fine_second[2] = carry_save(fine_row[10], fine_row[11], fine_row[0]);

        fine_third[0] = carry_save(fine_second[0][19:10], fine_second[0][9:0], fine_second[1][19:10]);
        fine_third[1] = carry_save(fine_second[1][9:0], fine_second[2][19:10], fine_second[2][9:0]);

        fine_fourth = carry_save(fine_third[0][19:10], fine_third[0][9:0], fine_third[1][19:10]);
        fine_rows   = carry_save(fine_fourth[19:10], fine_fourth[9:0], fine_third[1][9:0]);
    end

    function automatic logic [3:0] ones(input logic [10:0] bits);
        logic [3:0] count;
        count = '0;
        for (int j = 0; j < 11; j++) begin
            count = count + {3'd0, bits[j]};
        end
        return count;
    endfunction

    function automatic logic [6:0] squared_correlation(input logic [3:0] mismatches);
        logic [6:0] value;
        case (mismatches)
            4'd0, 4'd11: value = 7'd121;
            4'd1, 4'd10: value = 7'd81;
            4'd2, 4'd9:  value = 7'd49;
            4'd3, 4'd8:  value = 7'd25;
            4'd4, 4'd7:  value = 7'd9;
            default:     value = 7'd1;
        endcase
        return value;
    endfunction

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decimated_valid   <= 1'b0;
            correlation_valid <= 1'b0;
            magnitude_valid   <= 1'b0;
        end else begin
            decimated_valid   <= live_valid & ~live_count[0];
            correlation_valid <= decimated_valid;
            magnitude_valid   <= correlation_valid;
        end
    end

    // Tap 0 is the capture unit's even sample, which is loaded with the
    // same enable and reset. The detector holds taps 1 to 40 only, because
    // synthesis merges a second copy of tap 0 with the capture register.
    always_comb begin
        line_i[0] = line_head_i;
        line_q[0] = line_head_q;
        for (int j = 1; j < 41; j++) begin
            line_i[j] = held_i[j - 1];
            line_q[j] = held_q[j - 1];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int j = 0; j < 40; j++) begin
                held_i[j] <= '0;
                held_q[j] <= '0;
            end
        end else if (live_valid & ~live_count[0]) begin
            for (int j = 0; j < 40; j++) begin
                held_i[j] <= line_i[j];
                held_q[j] <= line_q[j];
            end
        end
    end

    always_ff @(posedge clk) begin
        decimated_phase   <= live_count[2:1];
        correlation_i     <= ones(mismatch_i);
        correlation_q     <= ones(mismatch_q);
        correlation_phase <= decimated_phase;
        fine_sum_q        <= fine_rows[19:10];
        fine_carry_q      <= fine_rows[9:1];
        fine_sum_i        <= fine_sum_q;
        fine_carry_i      <= fine_carry_q;
        magnitude         <= 8'(squared_correlation(correlation_i)) + 8'(squared_correlation(correlation_q));
        magnitude_phase   <= correlation_phase;
    end

    assign fine_i = signed'(fine_sum_i + {fine_carry_i, 1'b0});
    assign fine_q = signed'(fine_sum_q + {fine_carry_q, 1'b0});

    // ------------------------------------------------------------------------
    // Peak of each symbol
    // ------------------------------------------------------------------------
    // Equal maxima form a plateau of about three points around the chip
    // centre, so the peak is taken at the middle of the plateau. A point
    // elsewhere in the symbol can reach the same quantized magnitude, so
    // each run of contiguous equal maxima is a plateau of its own, and the
    // widest is kept (the earliest of equally wide ones). A run at the end
    // of the symbol continues with the run at its start, because the
    // correlation repeats every symbol. The fine correlation follows the
    // middle for plateaus of up to four points and stays at the second
    // point of wider ones.
    logic [5:0] point;
    logic [7:0] best_magnitude;
    logic [5:0] first_point;
    logic [5:0] plateau_span;
    logic [1:0] first_phase;
    logic signed [9:0] best_i;
    logic signed [9:0] best_q;
    logic signed [9:0] before_i;
    logic signed [9:0] before_q;
    logic       new_symbol;
    logic [2:0] plateau_end;
    logic [6:0] plateau_middle;
    logic       symbol_valid;
    logic [7:0] peak_magnitude;
    logic [5:0] peak_point;
    logic [1:0] peak_phase;
    logic signed [9:0] peak_i;
    logic signed [9:0] peak_q;

    // Run of equal maxima that the last point belongs to
    logic       run_open;
    logic [5:0] run_point;
    logic [5:0] run_span;
    logic [1:0] run_phase;
    logic signed [9:0] run_i;
    logic signed [9:0] run_q;

    // Run of equal magnitudes from point 0
    logic       head_open;
    logic [7:0] head_magnitude;
    logic [5:0] head_length;
    logic signed [9:0] head_i;
    logic signed [9:0] head_q;

    // Symbols are counted from the power crossing. The first point after a
    // rise starts a symbol without reporting the one that it cuts short,
    // whose peak would come from before the packet.
    logic       grid_restart;
    logic       symbol_end;
    logic [5:0] point_now;

    assign point_now      = grid_restart ? 6'd0 : point;
    assign symbol_end     = (point == 6'd0) & ~grid_restart;
    assign new_symbol     = (point_now == 6'd0);
    assign plateau_end    = {first_phase, 1'b0} + plateau_span[2:0];
    assign plateau_middle = {1'b0, first_point} + {2'b0, plateau_span[5:1]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grid_restart <= 1'b0;
        end else if (power_rise) begin
            grid_restart <= 1'b1;
        end else if (magnitude_valid) begin
            grid_restart <= 1'b0;
        end
    end

    // Plateau candidate of this point
    logic       point_higher;
    logic       point_equal;
    logic       run_continues;
    logic [5:0] run_point_next;
    logic [5:0] run_span_next;
    logic [1:0] run_phase_next;
    logic signed [9:0] run_i_next;
    logic signed [9:0] run_q_next;
    logic       run_joins_head;
    logic [5:0] joined_span;
    logic [5:0] candidate_span;
    logic signed [9:0] candidate_i;
    logic signed [9:0] candidate_q;

    assign point_higher   = new_symbol || (magnitude > best_magnitude);
    assign point_equal    = !new_symbol && (magnitude == best_magnitude);
    assign run_continues  = point_equal && run_open;
    assign run_point_next = run_continues ? run_point : point_now;
    assign run_span_next  = run_continues ? run_span + 6'd1 : 6'd0;
    assign run_phase_next = run_continues ? run_phase : magnitude_phase;
    assign joined_span    = run_span_next + head_length;

    // A head of the same magnitude that is not this run itself joins it at
    // the last point. A higher point there cannot, because the head is
    // below it.
    assign run_joins_head = (point_now == 6'(POINTS - 1)) && point_equal && (run_point_next != 6'd0)
                          && (head_magnitude == best_magnitude);
    assign candidate_span = run_joins_head ? joined_span : run_span_next;

    always_comb begin
        if (!run_continues) begin
            run_i_next = fine_i;
            run_q_next = fine_q;
        end else if (run_span_next == 6'd2) begin
            run_i_next = before_i;
            run_q_next = before_q;
        end else begin
            run_i_next = run_i;
            run_q_next = run_q;
        end

        // Second point of a joined plateau: the head's first point after a
        // single tail point, and this point after two
        if (run_joins_head && (run_span_next == 6'd0) && (joined_span != 6'd1)) begin
            candidate_i = head_i;
            candidate_q = head_q;
        end else if (run_joins_head && (run_span_next == 6'd1)) begin
            candidate_i = fine_i;
            candidate_q = fine_q;
        end else begin
            candidate_i = run_i_next;
            candidate_q = run_q_next;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            point          <= '0;
            best_magnitude <= '0;
            first_point    <= '0;
            plateau_span   <= '0;
            first_phase    <= '0;
            best_i         <= '0;
            best_q         <= '0;
            run_open       <= 1'b0;
            run_point      <= '0;
            run_span       <= '0;
            run_phase      <= '0;
            run_i          <= '0;
            run_q          <= '0;
            head_open      <= 1'b0;
            head_magnitude <= '0;
            head_length    <= '0;
            head_i         <= '0;
            head_q         <= '0;
            symbol_valid   <= 1'b0;
        end else begin
            symbol_valid <= magnitude_valid & symbol_end;
            if (magnitude_valid) begin
                point <= (point_now == 6'(POINTS - 1)) ? 6'd0 : point_now + 6'd1;

                if (point_higher) begin
                    best_magnitude <= magnitude;
                end

                // Run in progress
                run_open <= point_higher | point_equal;
                if (point_higher | point_equal) begin
                    run_point <= run_point_next;
                    run_span  <= run_span_next;
                    run_phase <= run_phase_next;
                    run_i     <= run_i_next;
                    run_q     <= run_q_next;
                end

                // Widest plateau
                if (point_higher || (point_equal && (candidate_span > plateau_span))) begin
                    first_point  <= run_point_next;
                    plateau_span <= candidate_span;
                    first_phase  <= run_phase_next;
                    best_i       <= candidate_i;
                    best_q       <= candidate_q;
                end

                // Head run
                if (new_symbol) begin
                    head_open      <= 1'b1;
                    head_magnitude <= magnitude;
                    head_length    <= 6'd1;
                    head_i         <= fine_i;
                    head_q         <= fine_q;
                end else if (head_open && (magnitude == head_magnitude)) begin
                    head_length <= head_length + 6'd1;
                end else begin
                    head_open <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (magnitude_valid) begin
            before_i <= fine_i;
            before_q <= fine_q;
        end
    end

    // Read only in the cycle of symbol_valid
    always_ff @(posedge clk) begin
        peak_magnitude <= best_magnitude;
        peak_point     <= (plateau_middle >= 7'(POINTS)) ? 6'(plateau_middle - 7'(POINTS)) : plateau_middle[5:0];
        peak_phase     <= plateau_end[2:1];
        peak_i         <= best_i;
        peak_q         <= best_q;
    end

    // ------------------------------------------------------------------------
    // Peak stability and squared peak products
    // ------------------------------------------------------------------------
    typedef enum logic [1:0] {IDLE, SEARCH, SOLVE, DETECTED} state_t;
    state_t state;

    logic [5:0]          recent_point [3];
    logic [2:0]          symbols_seen;
    logic                peaks_stable;
    logic                peak_strong;
    logic [2:0]          recent_strong;
    logic signed [9:0]   newer_i;
    logic signed [9:0]   newer_q;
    logic signed [9:0]   older_i;
    logic signed [9:0]   older_q;
    logic                product_stable;
    logic [1:0]          product_phase;
    logic [9:0]          multiply_step;
    logic signed [18:0]  product_i;
    logic signed [18:0]  product_q;
    logic [17:0]         product_bits;
    logic [3:0]          scale_needed;
    logic [3:0]          scale;
    logic signed [19:0]  halved;
    logic signed [10:0]  scaled_next;
    logic signed [10:0]  scaled_i;
    logic signed [10:0]  scaled_q;
    logic signed [20:0]  square_i;
    logic signed [20:0]  square_q;
    logic                square_ready;
    logic signed [20:0]  earlier_i [2];
    logic signed [20:0]  earlier_q [2];
    logic signed [10:0]  factor_left;
    logic signed [10:0]  factor_right;
    logic signed [21:0]  factor_product;

    // Each peak lies within one point of the chip centre, but the plateau
    // of equal maxima narrows and shifts when one part is weak, so two
    // peaks of one packet can lie two points apart.
    function automatic logic near_point(input logic [5:0] a, input logic [5:0] b);
        logic signed [6:0] difference;
        difference = signed'({1'b0, a}) - signed'({1'b0, b});
        return ((difference >= -7'sd2) && (difference <= 7'sd2))
            || (difference >= 7'(POINTS - 2)) || (difference <= -7'(POINTS - 2));
    endfunction

    assign peak_strong  = peak_magnitude > detect_peak;
    assign peaks_stable = (symbols_seen == 3'd3) && peak_strong && (&recent_strong)
                        && near_point(peak_point, recent_point[0])
                        && near_point(peak_point, recent_point[1])
                        && near_point(peak_point, recent_point[2]);

    // One multiplier forms the peak product and its square in nine steps.
    // Steps 1, 3 and 7 add the product to the register that steps 0, 2
    // and 6 loaded, and steps 3 and 7 subtract it.
    logic        multiply_subtract;
    logic [21:0] multiply_addend;

    // The right factor, whose Booth digits select every term, is registered
    // in the step before its own, so that the digits start at flops. Step 6
    // squares the scaled I part, and steps 7 and 8 take the scaled Q part.
    // The right factors of steps 4, 5 and 9 are not used.
    always_ff @(posedge clk) begin
        if (symbol_valid && (state == SEARCH)) begin
            factor_right <= 11'(newer_i);
        end else if (multiply_step[0] | multiply_step[2]) begin
            factor_right <= 11'(older_q);
        end else if (multiply_step[1]) begin
            factor_right <= 11'(older_i);
        end else if (multiply_step[5] | multiply_step[6]) begin
            factor_right <= scaled_next;
        end
    end

    always_comb begin
        case (1'b1)
            multiply_step[0] | multiply_step[3]: factor_left = 11'(newer_i);
            multiply_step[1] | multiply_step[2]: factor_left = 11'(newer_q);
            multiply_step[7]:                    factor_left = scaled_q;
            default:                             factor_left = scaled_i;
        endcase
        case (1'b1)
            multiply_step[1]: multiply_addend = 22'(product_i);
            multiply_step[3]: multiply_addend = 22'(product_q);
            multiply_step[7]: multiply_addend = 22'(square_i);
            default:          multiply_addend = '0;
        endcase
    end

    // The subtract flag is set in the step before steps 3 and 7, so that
    // the term inversions start at a flop.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            multiply_subtract <= 1'b0;
        end else begin
            multiply_subtract <= multiply_step[2] | multiply_step[6];
        end
    end

    // Radix-4 Booth product: six signed digits of the right factor, each
    // selecting 0, 1 or 2 times the left factor. A negative term is
    // inverted, and its +1 is collected in one correction term.
    always_comb begin
        logic [12:0] digits;
        logic [21:0] correction;
        digits         = {factor_right[10], factor_right, 1'b0};
        correction     = '0;
        factor_product = signed'(multiply_addend);
        for (int k = 0; k < 6; k++) begin
            logic [2:0]  digit;
            logic        one;
            logic        two;
            logic        negative;
            logic [11:0] term;
            digit    = digits[2 * k +: 3];
            one      = digit[1] ^ digit[0];
            two      = (digit == 3'b011) || (digit == 3'b100);
            negative = (digit[2] ^ multiply_subtract) & (one | two);
            term     = ({12{one}} & 12'(factor_left)) | ({12{two}} & {factor_left, 1'b0});
            term     = term ^ {12{negative}};
            correction     = correction | (22'(negative) << (2 * k));
            factor_product = factor_product + (22'(signed'(term)) << (2 * k));
        end
        factor_product = factor_product + signed'(correction);
    end

    assign square_ready   = multiply_step[9];

    // The product is scaled to at most 511 per part before squaring. The
    // scale can differ from product to product, because only the angle of
    // each squared product matters.
    always_comb begin
        product_bits = 18'(product_i ^ {19{product_i[18]}}) | 18'(product_q ^ {19{product_q[18]}});
        scale_needed = '0;
        for (int b = 9; b < 18; b++) begin
            if (product_bits[b]) begin
                scale_needed = 4'(b - 8);
            end
        end
    end

    // Rounded to nearest, because a truncated product leans by half an LSB.
    // One shifter scales I in step 5 and Q in step 6, before its square.
    assign halved      = signed'({(multiply_step[5] ? product_i : product_q), 1'b0}) >>> scale;
    assign scaled_next = 11'((halved + 20'sd1) >>> 1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            symbols_seen   <= '0;
            recent_strong  <= '0;
            newer_i        <= '0;
            newer_q        <= '0;
            older_i        <= '0;
            older_q        <= '0;
            product_stable <= 1'b0;
            product_phase  <= '0;
            multiply_step  <= '0;
            for (int h = 0; h < 3; h++) begin
                recent_point[h] <= '0;
            end
        end else begin
            multiply_step <= {multiply_step[8:0], symbol_valid & (state == SEARCH)};
            if (state != SEARCH) begin
                symbols_seen <= '0;
            end else if (symbol_valid) begin
                if (symbols_seen != 3'd3) begin
                    symbols_seen <= symbols_seen + 3'd1;
                end
                recent_point[0] <= peak_point;
                recent_point[1] <= recent_point[0];
                recent_point[2] <= recent_point[1];
                recent_strong   <= {recent_strong[1:0], peak_strong};
                newer_i         <= peak_i;
                newer_q         <= peak_q;
                older_i         <= newer_i;
                older_q         <= newer_q;
                product_stable  <= peaks_stable;
                product_phase   <= peak_phase;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (multiply_step[0] | multiply_step[1]) begin
            product_i <= 19'(factor_product);
        end
        if (multiply_step[2] | multiply_step[3]) begin
            product_q <= 19'(factor_product);
        end
        if (multiply_step[4]) begin
            scale <= scale_needed;
        end
        if (multiply_step[5]) begin
            scaled_i <= scaled_next;
        end
        if (multiply_step[6]) begin
            scaled_q <= scaled_next;
        end
        if (multiply_step[6] | multiply_step[7]) begin
            square_i <= 21'(factor_product);
        end
        if (multiply_step[8]) begin
            square_q <= 21'(factor_product) <<< 1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int h = 0; h < 2; h++) begin
                earlier_i[h] <= '0;
                earlier_q[h] <= '0;
            end
        end else if (square_ready) begin
            earlier_i[0] <= square_i;
            earlier_q[0] <= square_q;
            earlier_i[1] <= earlier_i[0];
            earlier_q[1] <= earlier_q[0];
        end
    end

    // ------------------------------------------------------------------------
    // Sequential CORDIC: angle of the sum, halved and divided by 11
    // ------------------------------------------------------------------------
    // Each squared product is at most 2^19 in magnitude. The sum of three
    // enters the CORDIC with 3 bits less, so the vector, with the CORDIC
    // gain, stays below 2^19. x never falls below its start of 0 or more,
    // and y never exceeds 2^18 in magnitude, so x is kept unsigned and both
    // in 19 bits.
    function automatic logic signed [20:0] arctangent(input logic [4:0] index);
        logic signed [20:0] value;
        case (index)
            5'd0:    value = 21'sd95325;
            5'd1:    value = 21'sd56274;
            5'd2:    value = 21'sd29733;
            5'd3:    value = 21'sd15093;
            5'd4:    value = 21'sd7576;
            5'd5:    value = 21'sd3792;
            5'd6:    value = 21'sd1896;
            5'd7:    value = 21'sd948;
            5'd8:    value = 21'sd474;
            5'd9:    value = 21'sd237;
            5'd10:   value = 21'sd119;
            5'd11:   value = 21'sd59;
            5'd12:   value = 21'sd30;
            5'd13:   value = 21'sd15;
            5'd14:   value = 21'sd7;
            5'd15:   value = 21'sd4;
            5'd16:   value = 21'sd2;
            5'd17:   value = 21'sd1;
            default: value = 21'sd0;
        endcase
        return value;
    endfunction

    logic signed [21:0] sum_i;
    logic signed [21:0] sum_q;
    logic signed [18:0] coarse_i;
    logic signed [18:0] coarse_q;
    logic [18:0]        vector_x;
    logic signed [18:0] vector_y;
    logic signed [20:0] angle;
    logic [4:0]         iteration;
    logic [16:0]        angle_step;
    logic [15:0]        base_sample;
    logic [2:0]         phase_advance;

    assign sum_i         = 22'(square_i) + 22'(earlier_i[0]) + 22'(earlier_i[1]);
    assign sum_q         = 22'(square_q) + 22'(earlier_q[0]) + 22'(earlier_q[1]);
    assign coarse_i      = 19'(sum_i >>> 3);
    assign coarse_q      = 19'(sum_q >>> 3);
    assign base_sample   = {crossing_block, 3'd7} - 16'd88;
    assign phase_advance = {product_phase, 1'b0} - base_sample[2:0];

    // The first sample and the frequency are taken with detect_valid. The
    // crossing and the peak phase hold from the last symbol until then, and
    // the angle holds from the end of the CORDIC until the next detection.
    assign detect_first_sample = base_sample + 16'(phase_advance);
    assign detect_frequency    = angle;

    // The arctangent of each iteration is looked up a cycle ahead, so that
    // the angle update starts at flops. Every entry is below 2^17.
    always_ff @(posedge clk) begin
        angle_step <= 17'(arctangent((state == SOLVE) ? iteration + 5'd1 : 5'd0));
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state               <= IDLE;
            vector_x            <= '0;
            vector_y            <= '0;
            angle               <= '0;
            iteration           <= '0;
            detect_valid        <= 1'b0;
            detect_level        <= '0;
            packet_end          <= 1'b0;
        end else begin
            detect_valid <= 1'b0;
            packet_end   <= 1'b0;
            case (state)
                IDLE: begin
                    if (power_rise & enable) begin
                        state <= SEARCH;
                    end
                end
                SEARCH: begin
                    if (!power_high) begin
                        state <= IDLE;
                    end else if (square_ready & product_stable) begin
                        state               <= SOLVE;
                        iteration           <= '0;
                        detect_level        <= level_of(window_power);
                        if (coarse_i < 0) begin
                            vector_x <= 19'(-coarse_i);
                            vector_y <= -coarse_q;
                            angle    <= (coarse_q < 0) ? -HALF_TURN : HALF_TURN;
                        end else begin
                            vector_x <= 19'(coarse_i);
                            vector_y <= coarse_q;
                            angle    <= '0;
                        end
                    end
                end
                SOLVE: begin
                    iteration <= iteration + 5'd1;
                    if (vector_y < 0) begin
                        vector_x <= vector_x - 19'(vector_y >>> iteration);
                        vector_y <= 19'(vector_y + signed'({1'b0, vector_x >> iteration}));
                        angle    <= angle - 21'(angle_step);
                    end else begin
                        vector_x <= vector_x + 19'(vector_y >>> iteration);
                        vector_y <= 19'(vector_y - signed'({1'b0, vector_x >> iteration}));
                        angle    <= angle + 21'(angle_step);
                    end
                    if (iteration == 5'(CORDIC_STEPS - 1)) begin
                        state <= DETECTED;
                    end
                end
                DETECTED: begin
                    if (iteration == 5'(CORDIC_STEPS)) begin
                        iteration        <= '0;
                        detect_valid     <= 1'b1;
                    end
                    if (!power_high) begin
                        state      <= IDLE;
                        packet_end <= 1'b1;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Level: leading one of the 88-sample power sum in LSB squared, less 6
    // ------------------------------------------------------------------------
    // The sum is kept in units of 256 LSB squared, so its leading one lies 8
    // bits lower than in LSB squared.
    function automatic logic [4:0] level_of(input logic [22:0] power);
        logic [4:0] position;
        position = '0;
        for (int b = 0; b < 23; b++) begin
            if (power[b]) begin
                position = 5'(b + 2);
            end
        end
        return position;
    endfunction

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    fine_tree_free: assert property (@(posedge clk) disable iff (!rst_n)
        decimated_valid |-> !correlation_valid);

    // The subtract flag follows its steps
    multiply_subtract_step: assert property (@(posedge clk) disable iff (!rst_n)
        multiply_subtract == (multiply_step[3] | multiply_step[7]));

    // The right factor is loaded for one step at a time
    multiply_one_step: assert property (@(posedge clk) disable iff (!rst_n)
        $onehot0({multiply_step, symbol_valid && (state == SEARCH)}));

endmodule
