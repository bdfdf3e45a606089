// ============================================================================
// mask_analyzer.sv   band power at the spectral mask offsets
// ============================================================================

module mask_analyzer (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic             live_valid,
    input  logic [11:0]      live_i,
    input  logic [11:0]      live_q,

    input  logic             detect_valid,
    input  logic             packet_end,
    input  logic             mask_enable,
    input  logic [15:0]      mask_blocks,

    output logic             mask_valid,
    output logic             mask_measured,
    output logic [3:0][31:0] mask_ratio,
    output logic [7:0]       mask_tag
);

    // Channels are numbered in result order: 0 is -22, 1 is -11, 2 is +11
    // and 3 is +22 MHz. Real r of the bank is the real part of channel r for
    // r < 4, the imaginary part of channel r - 4 for r < 8, and 0 Hz for 8, 9.
    localparam int REALS = 10;

    // ------------------------------------------------------------------------
    // Input stage
    // ------------------------------------------------------------------------

    // The unit runs one cycle behind its inputs. The sample's sum and
    // difference are formed on the way in, so the 1/sqrt(2) scaling starts
    // from a local flop rather than from the capture register. MASK.BLOCKS
    // is still taken in the detection cycle, below.
    logic               input_valid;
    logic               input_detect;
    logic               input_end;
    logic               input_enable;
    logic signed [11:0] input_i;
    logic signed [11:0] input_q;
    logic signed [12:0] input_sum;
    logic signed [12:0] input_difference;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid  <= 1'b0;
            input_detect <= 1'b0;
            input_end    <= 1'b0;
            input_enable <= 1'b0;
        end else begin
            input_valid  <= live_valid;
            input_detect <= detect_valid;
            input_end    <= packet_end;
            input_enable <= mask_enable;
        end
    end

    always_ff @(posedge clk) begin
        input_i          <= live_i;
        input_q          <= live_q;
        input_sum        <= 13'($signed(live_i)) + 13'($signed(live_q));
        input_difference <= 13'($signed(live_i)) - 13'($signed(live_q));
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    typedef enum logic [1:0] {
        IDLE,
        RUN,
        FLUSH,
        DIVIDE
    } state_t;

    state_t      state;
    logic [7:0]  detection_count;
    logic [7:0]  current_tag;
    logic [15:0] blocks_left;
    logic        block_done;
    logic [5:0]  position;
    logic        sample_valid;
    logic        block_ready;
    logic        squares_active;
    logic        first_pass;
    logic [1:0]  ratio_index;
    logic [5:0]  divide_step;
    logic        divide_first;
    logic        divide_high;
    logic        dividing;

    logic        advance;
    logic        abandon;
    logic        start_new;
    logic        block_end;
    logic        divide_go;
    logic        divide_last;
    logic        nothing_measured;
    logic        power_zero;

    assign start_new   = input_detect && input_enable;
    assign abandon     = (state != IDLE) && (input_detect || !input_enable);
    assign advance     = ((state == RUN) && sample_valid) || (state == FLUSH) || (state == DIVIDE);
    assign block_end   = (state == RUN) && sample_valid && (position == 6'd63);

    // The division starts once the last block's squares are summed
    assign divide_go        = (state == FLUSH) && block_done && !block_ready && !squares_active;
    assign nothing_measured = (state == FLUSH) && !block_done;
    assign divide_last      = (state == DIVIDE) && (ratio_index == 2'd3) && (divide_step == 6'd32) && divide_high;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            detection_count <= 8'd0;
        end else if (input_detect) begin
            detection_count <= detection_count + 8'd1;
        end
    end

    // Samples count from the first live sample after the detection
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
        end else begin
            sample_valid <= input_valid && (state == RUN) && !input_detect && input_enable;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= IDLE;
            current_tag    <= 8'd0;
            block_done     <= 1'b0;
            position       <= 6'd0;
            block_ready    <= 1'b0;
            squares_active <= 1'b0;
            first_pass     <= 1'b0;
            ratio_index    <= 2'd0;
            divide_step    <= 6'd0;
            divide_first   <= 1'b1;
            divide_high    <= 1'b0;
            dividing       <= 1'b0;
        end else if (start_new) begin
            state          <= (blocks_left == 16'd0) ? FLUSH : RUN;
            dividing       <= 1'b0;
            current_tag    <= detection_count;
            block_done     <= 1'b0;
            position       <= 6'd0;
            block_ready    <= 1'b0;
            squares_active <= 1'b0;
            first_pass     <= 1'b1;
        end else if (abandon) begin
            state    <= IDLE;
            dividing <= 1'b0;
        end else begin
            if (advance) begin
                position <= position + 6'd1;
                if (position == 6'd1) begin
                    block_ready    <= 1'b0;
                    squares_active <= block_ready;
                end
                if (squares_active && (position == 6'd44)) begin
                    squares_active <= 1'b0;
                    first_pass     <= 1'b0;
                end
            end

            case (state)
                RUN: begin
                    if (block_end) begin
                        block_done  <= 1'b1;
                        block_ready <= 1'b1;
                    end
                    if ((block_end && (blocks_left == 16'd1)) || input_end) begin
                        state <= FLUSH;
                    end
                end

                FLUSH: begin
                    if (nothing_measured) begin
                        state <= IDLE;
                    end else if (divide_go) begin
                        state        <= DIVIDE;
                        dividing     <= 1'b1;
                        ratio_index  <= 2'd0;
                        divide_step  <= 6'd0;
                        divide_first <= 1'b1;
                        divide_high  <= 1'b0;
                    end
                end

                DIVIDE: begin
                    divide_high <= !divide_high;
                    if (!divide_high) begin
                    end else if (divide_step == 6'd32) begin
                        divide_step  <= 6'd0;
                        divide_first <= 1'b1;
                        ratio_index  <= ratio_index + 2'd1;
                        if (ratio_index == 2'd3) begin
                            state    <= IDLE;
                            dividing <= 1'b0;
                        end
                    end else begin
                        divide_step  <= divide_step + 6'd1;
                        divide_first <= 1'b0;
                    end
                end

                default: begin
                end
            endcase
        end
    end

    // MASK.BLOCKS is taken at the raw detection, one cycle ahead of the
    // restart that uses it. The packet being abandoned then counts no more.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            blocks_left <= 16'd0;
        end else if (detect_valid) begin
            blocks_left <= mask_blocks;
        end else if (block_end && !abandon) begin
            blocks_left <= blocks_left - 16'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------

    // The lanes, squares and divider registers move exactly once per
    // advance. The band, power sums and ratios have their own gates below.
    logic bank_clk;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (bank_clk)
    );

    // ------------------------------------------------------------------------
    // Sample stage
    // ------------------------------------------------------------------------

    // 1/sqrt(2) = 46341 / 2^16 for the odd phases of the eighth-rate mixers,
    // written as its seven shifted terms because a generic multiplier by the
    // constant maps to more cells.
    logic signed [11:0] sample_i;
    logic signed [11:0] sample_q;
    logic signed [12:0] sum_scaled;
    logic signed [12:0] difference_scaled;

    function automatic logic signed [12:0] scale_half_root(input logic signed [12:0] value);
        logic signed [29:0] wide;
        logic signed [29:0] upper;
        logic signed [29:0] lower;
        wide  = 30'(value);
        upper = ((wide <<< 15) + (wide <<< 13)) + ((wide <<< 12) + (wide <<< 10));
        lower = ((wide <<< 8) + (wide <<< 2)) + (wide + 30'sd32768);
        return 13'((upper + lower) >>> 16);
    endfunction

    always_ff @(posedge clk) begin
        sample_i          <= input_i;
        sample_q          <= input_q;
        sum_scaled        <= scale_half_root(input_sum);
        difference_scaled <= scale_half_root(input_difference);
    end

    // ------------------------------------------------------------------------
    // Mixers
    // ------------------------------------------------------------------------

    // The mixer selects and the sum controls are registered decodes of the
    // next position, taken with every update, which keeps the decodes and
    // their fanout off the position flops.
    logic [5:0] position_next;

    always_comb begin
        position_next = position;
        if (start_new) begin
            position_next = 6'd0;
        end else if (!abandon && advance) begin
            position_next = position + 6'd1;
        end
    end

    // Each real adds one of a, b, a K(a+b) or K(a-b) term, possibly negated.
    // Source 0 is a, 1 is b, 2 is K(a+b), 3 is K(a-b).
    logic [2:0]  phase_next;
    logic        restart;
    logic        reload;
    logic        negate;
    logic [1:0]  source_next   [REALS];
    logic        negative_next [REALS];
    logic [1:0]  source        [REALS];
    logic        negative      [REALS];

    assign phase_next = position_next[2:0];

    always_comb begin
        // 0 Hz
        source_next[8] = 2'd0;  negative_next[8] = 1'b0;
        source_next[9] = 2'd1;  negative_next[9] = 1'b0;

        // -22 MHz, multiplier j^n, and +22 MHz, (-j)^n
        case (phase_next[1:0])
            2'd0: begin
                source_next[0] = 2'd0;  negative_next[0] = 1'b0;  source_next[4] = 2'd1;  negative_next[4] = 1'b0;
                source_next[3] = 2'd0;  negative_next[3] = 1'b0;  source_next[7] = 2'd1;  negative_next[7] = 1'b0;
            end
            2'd1: begin
                source_next[0] = 2'd1;  negative_next[0] = 1'b1;  source_next[4] = 2'd0;  negative_next[4] = 1'b0;
                source_next[3] = 2'd1;  negative_next[3] = 1'b0;  source_next[7] = 2'd0;  negative_next[7] = 1'b1;
            end
            2'd2: begin
                source_next[0] = 2'd0;  negative_next[0] = 1'b1;  source_next[4] = 2'd1;  negative_next[4] = 1'b1;
                source_next[3] = 2'd0;  negative_next[3] = 1'b1;  source_next[7] = 2'd1;  negative_next[7] = 1'b1;
            end
            default: begin
                source_next[0] = 2'd1;  negative_next[0] = 1'b0;  source_next[4] = 2'd0;  negative_next[4] = 1'b1;
                source_next[3] = 2'd1;  negative_next[3] = 1'b1;  source_next[7] = 2'd0;  negative_next[7] = 1'b0;
            end
        endcase

        // -11 MHz, multiplier e^(j pi n/4), and +11 MHz, e^(-j pi n/4)
        case (phase_next)
            3'd0: begin
                source_next[1] = 2'd0;  negative_next[1] = 1'b0;  source_next[5] = 2'd1;  negative_next[5] = 1'b0;
                source_next[2] = 2'd0;  negative_next[2] = 1'b0;  source_next[6] = 2'd1;  negative_next[6] = 1'b0;
            end
            3'd1: begin
                source_next[1] = 2'd3;  negative_next[1] = 1'b0;  source_next[5] = 2'd2;  negative_next[5] = 1'b0;
                source_next[2] = 2'd2;  negative_next[2] = 1'b0;  source_next[6] = 2'd3;  negative_next[6] = 1'b1;
            end
            3'd2: begin
                source_next[1] = 2'd1;  negative_next[1] = 1'b1;  source_next[5] = 2'd0;  negative_next[5] = 1'b0;
                source_next[2] = 2'd1;  negative_next[2] = 1'b0;  source_next[6] = 2'd0;  negative_next[6] = 1'b1;
            end
            3'd3: begin
                source_next[1] = 2'd2;  negative_next[1] = 1'b1;  source_next[5] = 2'd3;  negative_next[5] = 1'b0;
                source_next[2] = 2'd3;  negative_next[2] = 1'b1;  source_next[6] = 2'd2;  negative_next[6] = 1'b1;
            end
            3'd4: begin
                source_next[1] = 2'd0;  negative_next[1] = 1'b1;  source_next[5] = 2'd1;  negative_next[5] = 1'b1;
                source_next[2] = 2'd0;  negative_next[2] = 1'b1;  source_next[6] = 2'd1;  negative_next[6] = 1'b1;
            end
            3'd5: begin
                source_next[1] = 2'd3;  negative_next[1] = 1'b1;  source_next[5] = 2'd2;  negative_next[5] = 1'b1;
                source_next[2] = 2'd2;  negative_next[2] = 1'b1;  source_next[6] = 2'd3;  negative_next[6] = 1'b0;
            end
            3'd6: begin
                source_next[1] = 2'd1;  negative_next[1] = 1'b0;  source_next[5] = 2'd0;  negative_next[5] = 1'b1;
                source_next[2] = 2'd1;  negative_next[2] = 1'b1;  source_next[6] = 2'd0;  negative_next[6] = 1'b0;
            end
            default: begin
                source_next[1] = 2'd2;  negative_next[1] = 1'b0;  source_next[5] = 2'd3;  negative_next[5] = 1'b1;
                source_next[2] = 2'd3;  negative_next[2] = 1'b0;  source_next[6] = 2'd2;  negative_next[6] = 1'b0;
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Window sums
    // ------------------------------------------------------------------------

    // Per real, running holds the plain sum of the block and cumulative the
    // sum of earlier running values, rounded to units of 4, one sample behind. The
    // cumulative sum is negated at sample 32, which turns the falling weights
    // of the first half into rising ones, so it ends as Y = sum w(i) x(i).
    // It completes at sample 0 of the next block (or a flush advance) and is
    // captured at sample 1, when it restarts.
    logic signed [18:0] running    [REALS];
    logic signed [20:0] cumulative [REALS];

    // One-hot digit select of the squares, by position[1:0]
    logic [3:0] digit_select;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int r = 0; r < REALS; r++) begin
                source[r]   <= 2'd0;
                negative[r] <= 1'b0;
            end
            restart      <= 1'b1;
            reload       <= 1'b0;
            negate       <= 1'b0;
            digit_select <= 4'b0001;
        end else begin
            source       <= source_next;
            negative     <= negative_next;
            restart      <= (position_next == 6'd0);
            reload       <= (position_next == 6'd1);
            negate       <= (position_next == 6'd32);
            digit_select <= 4'b0001 << position_next[1:0];
        end
    end

    always_ff @(posedge bank_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int r = 0; r < REALS; r++) begin
                running[r]    <= '0;
                cumulative[r] <= '0;
            end
        end else begin
            for (int r = 0; r < REALS; r++) begin
                logic signed [12:0] term;
                logic        [19:0] running_next;
                logic        [21:0] cumulative_next;
                logic        [20:0] cumulative_base;
                logic        [20:0] cumulative_step;

                case (source[r])
                    2'd0:    term = 13'(sample_i);
                    2'd1:    term = 13'(sample_q);
                    2'd2:    term = sum_scaled;
                    default: term = difference_scaled;
                endcase

                // One adder each: the carry-in rides on an extra low bit
                running_next = {(restart ? 19'd0 : running[r]), 1'b1}
                               + {(19'(term) ^ {19{negative[r]}}), negative[r]};
                running[r] <= running_next[19:1];

                cumulative_base = (reload ? 21'd0 : cumulative[r]) ^ {21{negate}};
                cumulative_step = negate ? 21'd0 : 21'($signed(running[r][18:2]));
                cumulative_next = {cumulative_base, 1'b1} + {cumulative_step, negate || running[r][1]};
                cumulative[r] <= cumulative_next[21:1];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Band values
    // ------------------------------------------------------------------------

    // Y is kept to 17 bits (LSB 64) and taken as floor + 1/2, so that the
    // magnitude is a one's complement and the square needs no incrementer:
    // (2m + 1)^2 / 4 is summed as m^2 + m. The bias that remains is the same
    // in every channel. The band register shifts once every four advances,
    // one real per square.
    logic        band_clk;
    logic        band_enable;
    logic [16:0] band [REALS];

    assign band_enable = advance && (position[1:0] == 2'd1);

    clock_gate u_band_gate (
        .clk         (clk),
        .enable      (band_enable),
        .test_enable (scan_en),
        .gated_clk   (band_clk)
    );

    always_ff @(posedge band_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int r = 0; r < REALS; r++) begin
                band[r] <= '0;
            end
        end else begin
            logic [16:0] head;
            for (int r = 1; r < REALS - 1; r++) begin
                band[r] <= reload ? cumulative[r][20:4] : band[r+1];
            end

            // The head holds the magnitude, so the squares start from a flop
            head    = reload ? cumulative[0][20:4] : band[1];
            band[0] <= {1'b0, head[15:0] ^ {16{head[16]}}};
            band[REALS-1] <= cumulative[REALS-1][20:4];
        end
    end

    // ------------------------------------------------------------------------
    // Squares
    // ------------------------------------------------------------------------

    // Four digits of the magnitude, most significant first, at positions
    // 4r + 2 to 4r + 5 for real r. The last digit also adds m. Each partial
    // product is registered before the accumulation, so the square of real
    // r is complete after position 4r + 6.
    logic [15:0] magnitude;
    logic [3:0]  digit;
    logic [20:0] partial;
    logic [20:0] partial_held;
    logic [31:0] square;
    logic [7:0]  square_high;
    logic        digit_last;

    assign magnitude   = band[0][15:0];
    assign digit_last  = digit_select[1];
    assign digit       = ({4{digit_select[2]}} & magnitude[15:12])
                       | ({4{digit_select[3]}} & magnitude[11:8])
                       | ({4{digit_select[0]}} & magnitude[7:4])
                       | ({4{digit_select[1]}} & magnitude[3:0]);

    assign partial = 21'(magnitude * digit) + (digit_last ? 21'(magnitude) : 21'd0);

    always_ff @(posedge bank_clk) begin
        partial_held <= partial;
        square       <= ((position[1:0] == 2'd3) ? 32'd0 : {square[27:0], 4'd0}) + 32'(partial_held);
        square_high  <= square[31:24];
    end

    // ------------------------------------------------------------------------
    // Half-word adder
    // ------------------------------------------------------------------------

    // Power sums and the division run on 24-bit halves, low half first, with
    // the carry registered between them. Its controls are decoded one
    // advance ahead: the halves of the square of real r are added at
    // positions 4r + 7 and 4r + 8, into the 0 Hz sum for reals 8 and 9.
    // The first block adds reals 0 to 3 and 8 to zero.
    localparam int HALF = 24;

    logic            add_low;
    logic            add_high;
    logic            add_centre;
    logic            add_first;
    logic            divide_invert;
    logic            remainder_negative;
    logic            carry;
    logic            shift_bit;
    logic            saturated;
    logic [HALF-1:0] ring      [8];
    logic [HALF-1:0] centre    [2];
    logic [HALF:0]   remainder [2];
    logic [HALF+1:0] operand_a;
    logic [HALF+1:0] operand_b;
    logic [HALF+1:0] half_sum;
    logic            carry_in;

    always_ff @(posedge bank_clk or negedge rst_n) begin
        if (!rst_n) begin
            add_low    <= 1'b0;
            add_high   <= 1'b0;
            add_centre <= 1'b0;
            add_first  <= 1'b0;
        end else begin
            add_low    <= squares_active && (position[1:0] == 2'd2) && (position >= 6'd6) && (position <= 6'd42);
            add_high   <= add_low;
            add_centre <= (position >= 6'd38);
            add_first  <= first_pass && ((position <= 6'd19) || (position == 6'd38) || (position == 6'd39));
        end
    end

    // Subtract on the first step and while the remainder is not negative.
    // The operand inversion is a flop of its own, set from the next step's
    // first flag and sign, because its fanout spans the adder.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            divide_invert <= 1'b0;
        end else if (start_new || abandon) begin
            divide_invert <= 1'b0;
        end else if (divide_go) begin
            divide_invert <= 1'b1;
        end else if (dividing && divide_high) begin
            if (divide_step != 6'd32) begin
                divide_invert <= !half_sum[HALF+1];
            end else begin
                divide_invert <= (ratio_index != 2'd3);
            end
        end
    end

    // Non-restoring division: 2r - d while r >= 0, else 2r + d. The first
    // step forms the sum minus the 0 Hz sum, whose sign saturates the ratio.
    always_comb begin
        operand_a = '0;
        if (dividing) begin
            if (divide_first) begin
                operand_a = (HALF+2)'(ring[0]);
            end else if (divide_high) begin
                operand_a = {remainder[0], shift_bit};
            end else begin
                operand_a = {2'b00, remainder[0][HALF-2:0], 1'b0};
            end
        end else begin
            if (!add_first) begin
                operand_a = (HALF+2)'(add_centre ? centre[0] : ring[0]);
            end
        end
    end

    // The divisor is the default operand, which keeps the state off this
    // select. The adder is free while dividing, and its result is unused
    // in a step that neither adds nor divides.
    always_comb begin
        if (add_high) begin
            operand_b = (HALF+2)'(square_high);
        end else if (add_low) begin
            operand_b = (HALF+2)'(square[HALF-1:0]);
        end else begin
            operand_b = (HALF+2)'(centre[0]);
        end
    end

    assign carry_in = (dividing ? divide_high : add_high) ? carry : divide_invert;
    assign half_sum = operand_a + (operand_b ^ {(HALF+2){divide_invert}}) + (HALF+2)'(carry_in);

    always_ff @(posedge bank_clk) begin
        carry              <= half_sum[HALF] ^ divide_invert;
        shift_bit          <= remainder[0][HALF-1];
        remainder[0]       <= remainder[1];
        remainder[1]       <= half_sum[HALF:0];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            remainder_negative <= 1'b0;
            saturated          <= 1'b0;
        end else if (dividing && divide_high) begin
            remainder_negative <= half_sum[HALF+1];
            if (divide_first) begin
                saturated <= !half_sum[HALF+1];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Power sums
    // ------------------------------------------------------------------------

    // The mask sums circulate as eight halves, channel 0 low half at the
    // head. Eight squares turn the ring twice, so every block starts and the
    // division finds channel 0 there. Each first step of the division turns
    // it by one channel.
    logic ring_clk;
    logic ring_enable;
    logic centre_clk;
    logic centre_enable;

    assign ring_enable   = advance && (((add_low || add_high) && !add_centre) || (dividing && divide_first));
    assign centre_enable = advance && (((add_low || add_high) && add_centre) || dividing);

    clock_gate u_ring_gate (
        .clk         (clk),
        .enable      (ring_enable),
        .test_enable (scan_en),
        .gated_clk   (ring_clk)
    );

    clock_gate u_centre_gate (
        .clk         (clk),
        .enable      (centre_enable),
        .test_enable (scan_en),
        .gated_clk   (centre_clk)
    );

    always_ff @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < 8; k++) begin
                ring[k] <= '0;
            end
        end else begin
            for (int k = 0; k < 7; k++) begin
                ring[k] <= ring[k+1];
            end
            ring[7] <= half_sum[HALF-1:0];
        end
    end

    always_ff @(posedge centre_clk or negedge rst_n) begin
        if (!rst_n) begin
            centre[0] <= '0;
            centre[1] <= '0;
        end else begin
            centre[0] <= centre[1];
            centre[1] <= dividing ? centre[0] : half_sum[HALF-1:0];
        end
    end

    assign power_zero = (centre[0] == '0) && (centre[1] == '0);

    // ------------------------------------------------------------------------
    // Ratios
    // ------------------------------------------------------------------------

    // One quotient bit per high step after the first. The chain moves only
    // then, so the ratios hold until the next division.
    logic         ratio_clk;
    logic         ratio_enable;
    logic         quotient_bit;
    logic [127:0] ratio_chain;

    assign ratio_enable = advance && dividing && divide_high && !divide_first;
    assign quotient_bit = !half_sum[HALF+1] || saturated;

    clock_gate u_ratio_gate (
        .clk         (clk),
        .enable      (ratio_enable),
        .test_enable (scan_en),
        .gated_clk   (ratio_clk)
    );

    always_ff @(posedge ratio_clk or negedge rst_n) begin
        if (!rst_n) begin
            ratio_chain <= '0;
        end else begin
            ratio_chain <= {ratio_chain[126:0], quotient_bit};
        end
    end

    for (genvar k = 0; k < 4; k++) begin : gen_ratio
        assign mask_ratio[k] = ratio_chain[127 - 32 * k -: 32];
    end

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mask_valid    <= 1'b0;
            mask_measured <= 1'b0;
            mask_tag      <= 8'd0;
        end else begin
            mask_valid <= 1'b0;
            if (abandon || nothing_measured) begin
                mask_valid    <= 1'b1;
                mask_measured <= 1'b0;
                mask_tag      <= current_tag;
            end else if (divide_last) begin
                mask_valid    <= 1'b1;
                mask_measured <= !power_zero;
                mask_tag      <= current_tag;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    adder_free: assert property (@(posedge clk) disable iff (!rst_n)
        dividing |-> !(add_low || add_high));

    position_decode: assert property (@(posedge clk) disable iff (!rst_n)
        (restart == (position == 6'd0)) && (reload == (position == 6'd1)) && (negate == (position == 6'd32))
        && (digit_select == (4'b0001 << position[1:0])));

    // dividing and divide_first are flops beside the state and step, since
    // they steer the divider's operands
    divide_decode: assert property (@(posedge clk) disable iff (!rst_n)
        (divide_first == (divide_step == 6'd0)) && (dividing == (state == DIVIDE)));

    divide_operation: assert property (@(posedge clk) disable iff (!rst_n)
        divide_invert == (dividing && (divide_first || !remainder_negative)));

endmodule
