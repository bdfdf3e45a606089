// ============================================================================
// timing_loop.sv   Gardner timing loop, PI filter, NCO, applied timing
// ============================================================================

module timing_loop (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        meas_start,
    input  logic        meas_start_late,
    input  logic [15:0] meas_first_sample,
    input  logic        meas_stop_late,
    input  logic [3:0]  timing_kp,
    input  logic [3:0]  timing_ki,
    input  logic [4:0]  detect_level,
    input  logic [11:0] window_start,
    input  logic [15:0] window_last_chip,

    output logic        fetch_request,
    output logic [15:0] fetch_sample,
    input  logic        fetch_grant,
    input  logic        tap_arrival,
    output logic [7:0]  mu,

    output logic [2:0]  input_shift,
    input  logic        point_valid,
    input  logic [19:0] point_error,
    input  logic [17:0] point_ontime_i,
    input  logic [17:0] point_ontime_q,

    output logic        ontime_valid,
    output logic [15:0] ontime_i,
    output logic [15:0] ontime_q,
    output logic [15:0] ontime_index,

    output logic [12:0] slope_count,
    output logic [35:0] theta_sum,
    output logic [47:0] theta_weighted_sum
);

    // Samples from the NCO's integer part to the first tap (m-5)
    localparam logic [15:0] FIRST_TAP_OFFSET = 16'd5;
    // Extra right shift of the error, sets the gain scale of LOOPS
    localparam int          GAIN_SHIFT       = 4;
    // Level at which the error inputs need no normalization shift
    localparam logic [4:0]  FULL_LEVEL       = 5'd21;
    // Last chip of pull-in gears 0 to 2
    localparam logic [15:0] GEAR0_LAST_CHIP  = 16'd31;
    localparam logic [15:0] GEAR1_LAST_CHIP  = 16'd95;
    localparam logic [15:0] GEAR2_LAST_CHIP  = 16'd127;
    // Proportional shift of gears 0 and 2 at full level, independent of LOOPS
    localparam logic [4:0]  PULL_IN_SHIFT    = 5'd7;
    // Chips over which the turn detector watches the squared on-time point
    localparam logic [15:0] TURN_FIRST_CHIP  = 16'd16;
    // Window updates whose proportional term is dropped after a turn
    localparam logic [3:0]  TURN_HOLD_CHIPS  = 4'd11;

    // ------------------------------------------------------------------------
    // Slot sequencing
    // ------------------------------------------------------------------------
    // The loop follows meas_start and meas_stop one cycle late. A slot
    // always runs its 11 cycles, also across a start or stop, so that the
    // interpolator never holds two chips.
    logic        running;
    logic [3:0]  slot;
    logic        nco_update;
    logic [15:0] chip_count;

    // No fetch in the cycle of a start or stop, because that chip would
    // belong to neither packet.
    assign fetch_request = running & (slot == 4'd0) & ~meas_start_late & ~meas_stop_late;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running     <= 1'b0;
            slot        <= '0;
            chip_count  <= '0;
        end else begin
            if (fetch_grant) begin
                slot <= 4'd1;
            end else if (slot == 4'd10) begin
                slot <= '0;
            end else if (slot != 4'd0) begin
                slot <= slot + 4'd1;
            end

            if (meas_start_late) begin
                running    <= 1'b1;
                chip_count <= '0;
            end else if (meas_stop_late) begin
                running <= 1'b0;
            end else if (nco_update) begin
                chip_count <= chip_count + 16'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Fetches in flight
    // ------------------------------------------------------------------------
    // A chip's error and on-time point leave the interpolator ten cycles
    // after its grant.
    // Points of fetches granted before the last start or stop are dropped,
    // so a packet that starts right after a stop never takes the old
    // packet's last point as its chip 0.
    logic [9:0] grant_history;
    logic [9:0] fetch_owned;
    logic       point_owned;
    logic       arrival_owned;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grant_history <= '0;
            fetch_owned   <= '0;
        end else begin
            grant_history <= {grant_history[8:0], fetch_grant};
            if (meas_start_late || meas_stop_late) begin
                fetch_owned <= '0;
            end else begin
                fetch_owned <= {fetch_owned[8:0], fetch_grant};
            end
        end
    end

    assign point_owned   = point_valid & fetch_owned[9] & running & ~meas_start_late & ~meas_stop_late;
    assign arrival_owned = tap_arrival & (fetch_owned[1] | fetch_owned[2]);

    // ------------------------------------------------------------------------
    // Gains and normalization
    // ------------------------------------------------------------------------
    logic [4:0] proportional_shift;
    logic [4:0] integral_shift;
    logic [4:0] settled_shift;
    logic [4:0] level_deficit;
    logic       level_even;
    logic [1:0] gear;
    logic       windowed;
    logic       integrating;
    logic       gear_end;

    assign level_deficit = (detect_level >= FULL_LEVEL) ? 5'd0 : FULL_LEVEL - detect_level;
    assign level_even    = ~level_deficit[0];

    // Gears 0 to 2 take up the start offset at fixed gains with the
    // integrator held at 0, so the pull-in ends by chip 128 for every LOOPS
    // value. A chip-clock offset of 25 ppm leaves them a lag of a few
    // thousandths of a sample, whereas an integrator charged during the
    // pull-in would ring in the settled gear. Gear 0 takes each chip's own
    // error, until the error window holds only the packet's errors.
    // The settled gear runs at Kp / 4 and Ki / 4 of LOOPS, because at Kp
    // the self-noise of the preamble moves single chips by up to 0.1 sample.
    always_comb begin
        case (gear)
            2'd0:    gear_end = chip_count == GEAR0_LAST_CHIP;
            2'd1:    gear_end = chip_count == GEAR1_LAST_CHIP;
            2'd2:    gear_end = chip_count == GEAR2_LAST_CHIP;
            default: gear_end = 1'b0;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_shift        <= '0;
            proportional_shift <= '0;
            integral_shift     <= '0;
            settled_shift      <= '0;
            gear               <= '0;
            windowed           <= 1'b0;
            integrating        <= 1'b0;
        end else if (meas_start_late) begin
            input_shift        <= (level_deficit > 5'd15) ? 3'd7 : level_deficit[3:1];
            proportional_shift <= PULL_IN_SHIFT + {4'd0, level_even};
            settled_shift      <= 5'(timing_kp) + 5'(GAIN_SHIFT + 2) + {4'd0, level_even};
            integral_shift     <= 5'(timing_ki) + 5'(GAIN_SHIFT + 3) + {4'd0, level_even};
            gear               <= '0;
            windowed           <= 1'b0;
            integrating        <= 1'b0;
        end else if (nco_update && gear_end) begin
            gear <= gear + 2'd1;
            case (gear)
                2'd0:    begin
                    proportional_shift <= proportional_shift - 5'd1;
                    windowed           <= 1'b1;
                end
                2'd1:    proportional_shift <= proportional_shift + 5'd1;
                default: begin
                    proportional_shift <= settled_shift;
                    integrating        <= 1'b1;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Gardner error
    // ------------------------------------------------------------------------
    // The interpolator forms the error with the level shift, and chip 0,
    // which has no previous point, gets an error of 0.
    logic               have_previous;
    logic signed [19:0] error;
    logic signed [19:0] error_integral;

    assign error          = have_previous ? signed'(point_error) : 20'sd0;
    assign error_integral = (have_previous & integrating) ? signed'(point_error) : 20'sd0;
    assign nco_update     = point_owned;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            have_previous <= 1'b0;
        end else if (meas_start_late) begin
            have_previous <= 1'b0;
        end else if (point_owned) begin
            have_previous <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Error window
    // ------------------------------------------------------------------------
    // From gear 1 on the proportional term takes 3/32 of the sum of the last
    // 11 errors, about their mean. The Gardner self-noise repeats with the
    // 11-chip Barker code of the preamble and header, and taken chip by chip
    // it would move each chip by a pattern that follows the chips' own
    // values. A gain change would freeze part of that pattern as an offset,
    // and in the settled gear the fit would read it as a timing offset that
    // theta does not hold, so a window that crosses into the PSDU would take
    // a false chip-clock slope. Over 11 chips the pattern sums to a constant.
    //
    // The sum is scaled and shifted in the cycle after the update, from a
    // register, because its two carry chains and the shift would not fit in
    // the update cycle. The history needs no clear at a start, since by chip
    // 32 it holds only the packet's own errors, and the reset makes the
    // running sum match it.
    logic [9:0][19:0]   error_history;
    logic signed [23:0] history_sum;
    logic signed [23:0] window_sum;
    logic               window_update;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_history  <= '0;
            history_sum    <= '0;
            window_sum     <= '0;
            window_update  <= 1'b0;
        end else begin
            window_update  <= nco_update & windowed;
            if (nco_update) begin
                error_history <= {error_history[8:0], error};
                history_sum   <= history_sum + 24'(error) - 24'(signed'(error_history[9]));
                window_sum    <= history_sum + 24'(error);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Carrier turn detector
    // ------------------------------------------------------------------------
    // A quarter turn of the carrier between two chips puts the mid-chip
    // point of the later chip across the turn, and its Gardner error is no
    // timing error. In the SYNC field every chip lies on one axis, so the
    // squared on-time point follows twice the carrier phase. A strong point
    // whose square lies more than a quarter turn from the running mean of
    // the squares marks a turn. Its chip's proportional term is dropped and,
    // from gear 1 on, so is every term of the 11-error window that holds
    // the chip's error. The detector runs from chip 16, once the mean has
    // settled, to chip 127, since header and PSDU chips turn by design.
    logic [2:0]         turn_stage;
    logic               turn_armed;
    logic               turn_windowed;
    logic               turn_seen;
    logic [3:0]         turn_hold;
    logic signed [6:0]  turn_i;
    logic signed [6:0]  turn_q;
    logic signed [14:0] square_real;
    logic signed [14:0] square_imag;
    logic signed [14:0] mean_real;
    logic signed [14:0] mean_imag;
    logic signed [14:0] mean_turned_real;
    logic signed [14:0] mean_turned_imag;
    logic signed [20:0] turn_dot;
    logic [15:0]        square_size;
    logic [15:0]        mean_size;

    // On-time point at the error's normalization, 6 bits and sign
    function automatic logic signed [6:0] turn_part(input logic [17:0] value, input logic [2:0] shift);
        logic [25:0] wide;
        wide = 26'(signed'(value)) << shift;
        if (wide[25:15] == '0 || wide[25:15] == '1) begin
            return signed'(wide[15:9]);
        end else begin
            return wide[25] ? -7'sd64 : 7'sd63;
        end
    endfunction

    function automatic logic [14:0] magnitude(input logic signed [14:0] value);
        return value[14] ? 15'(-value) : 15'(value);
    endfunction

    assign turn_dot    = 21'(square_real >>> 5) * 21'(mean_real >>> 5) + 21'(square_imag >>> 5) * 21'(mean_imag >>> 5);
    assign square_size = {1'b0, magnitude(square_real)} + {1'b0, magnitude(square_imag)};
    assign mean_size   = {1'b0, magnitude(mean_real)} + {1'b0, magnitude(mean_imag)};

    assign mean_turned_real = turn_seen ? -mean_real : mean_real;
    assign mean_turned_imag = turn_seen ? -mean_imag : mean_imag;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            turn_stage    <= '0;
            turn_armed    <= 1'b0;
            turn_windowed <= 1'b0;
            turn_seen     <= 1'b0;
            turn_hold     <= '0;
            turn_i        <= '0;
            turn_q        <= '0;
            square_real   <= '0;
            square_imag   <= '0;
            mean_real     <= '0;
            mean_imag     <= '0;
        end else if (meas_start_late) begin
            turn_stage    <= '0;
            turn_seen     <= 1'b0;
            turn_hold     <= '0;
            mean_real     <= '0;
            mean_imag     <= '0;
        end else begin
            turn_stage <= {turn_stage[1:0], nco_update};

            if (nco_update) begin
                turn_i        <= turn_part(point_ontime_i, input_shift);
                turn_q        <= turn_part(point_ontime_q, input_shift);
                turn_armed    <= (chip_count >= TURN_FIRST_CHIP) & (gear != 2'd3);
                turn_windowed <= windowed;
            end

            if (turn_stage[0]) begin
                square_real <= 15'(turn_i) * 15'(turn_i) - 15'(turn_q) * 15'(turn_q);
                square_imag <= (15'(turn_i) * 15'(turn_q)) <<< 1;
            end

            // The mean turns with the points, so the chips after a turn
            // are not taken for another one
            if (turn_stage[1]) begin
                turn_seen <= turn_armed & turn_dot[20] & ({square_size, 1'b0} > {1'b0, mean_size});
            end

            if (turn_stage[2]) begin
                mean_real <= mean_turned_real + 15'((16'(square_real) - 16'(mean_turned_real)) >>> 2);
                mean_imag <= mean_turned_imag + 15'((16'(square_imag) - 16'(mean_turned_imag)) >>> 2);
                if (turn_seen) begin
                    turn_hold <= TURN_HOLD_CHIPS - 4'd1;
                end else if (turn_hold != 4'd0) begin
                    turn_hold <= turn_hold - 4'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // PI filter and NCO
    // ------------------------------------------------------------------------
    // Position and integrator carry 24 fraction bits of a sample. With fewer,
    // the floor of the small integral steps biases the integrator. The
    // update adds the integral term to a base that is formed beforehand,
    // since position, integrator and the previous proportional term hold
    // for ten cycles after an update. The base is added in two halves with
    // the carries registered between them, so it is complete three cycles
    // after an update.
    logic [39:0]        position;
    logic signed [31:0] integrator;
    logic signed [25:0] proportional_input;
    logic signed [41:0] proportional_scaled;
    logic signed [35:0] error_integral_scaled;
    logic signed [31:0] integral_term;
    logic signed [31:0] integral_applied;
    logic signed [31:0] proportional_term;
    logic signed [31:0] proportional_previous;
    logic [39:0]        position_base;
    logic [39:0]        position_next;
    logic [21:0]        base_low;
    logic [1:0]         base_carry;

    assign error_integral_scaled = 36'(error_integral) <<< 16;
    assign integral_term         = 32'(error_integral_scaled >>> integral_shift);

    // Gear 0 scales the newest error by 32, so that one shift serves it and
    // the 3/32 of the window.
    assign proportional_input    = window_update ? (26'(window_sum) <<< 1) + 26'(window_sum) : 26'(error) <<< 5;
    assign proportional_scaled   = 42'(proportional_input) <<< 16;
    assign proportional_term     = 32'(proportional_scaled >>> (proportional_shift + 6'd5));
    assign base_low              = {2'b00, position[19:0]} + {2'b00, integrator[19:0]} + {2'b00, proportional_previous[19:0]};

    always_ff @(posedge clk) begin
        position_base[19:0]  <= base_low[19:0];
        base_carry           <= base_low[21:20];
        position_base[39:20] <= position[39:20] + {16'd8, 4'd0} + 20'(integrator >>> 20)
                                + 20'(proportional_previous >>> 20) + {18'd0, base_carry};
    end

    // The proportional term of chip k moves chip k+2, one chip later than
    // the integral term. Chip k's Gardner error contains chip k+1 through
    // the mid-chip point's intersymbol interference, so a step at chip k+1
    // would follow that chip's own value and lower the measured amplitude.
    // The term waits in proportional_pending until the turn detector has
    // judged its chip, three cycles after the update, and the base is
    // complete two cycles later, well before the next update.
    logic signed [31:0] proportional_pending;
    logic               proportional_dropped;

    assign proportional_dropped = turn_seen | (turn_windowed & (turn_hold != 4'd0));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            proportional_pending  <= '0;
            proportional_previous <= '0;
        end else if (meas_start_late) begin
            proportional_pending  <= '0;
            proportional_previous <= '0;
        end else begin
            if ((nco_update && !windowed) || window_update) begin
                proportional_pending <= proportional_term;
            end
            if (turn_stage[2]) begin
                proportional_previous <= proportional_dropped ? 32'sd0 : proportional_pending;
            end
        end
    end

    assign position_next = position_base + 40'(integral_term);

    // The integrator takes the integral term in the cycle after the update
    // (ontime_valid), from a register, because the shift and a second
    // carry chain would not fit in the update cycle. A start in that cycle
    // clears it and drops the term.
    always_ff @(posedge clk) begin
        integral_applied <= integral_term;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position   <= '0;
            integrator <= '0;
        end else if (meas_start_late) begin
            position   <= {meas_first_sample - FIRST_TAP_OFFSET, 24'd0};
            integrator <= '0;
        end else begin
            if (nco_update) begin
                position <= position_next;
            end
            if (ontime_valid) begin
                integrator <= integrator + integral_applied;
            end
        end
    end

    assign fetch_sample = position[39:24];
    assign mu           = position[23:16];

    // ------------------------------------------------------------------------
    // On-time point to the carrier loop
    // ------------------------------------------------------------------------
    function automatic logic [15:0] saturate16(input logic [17:0] value);
        if (value[17:15] == 3'b000 || value[17:15] == 3'b111) begin
            return value[15:0];
        end else begin
            return value[17] ? 16'h8000 : 16'h7FFF;
        end
    endfunction

    // The interpolator holds the on-time point from G+10 until the next
    // chip's G+10, so the output registers need no enable.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ontime_valid <= 1'b0;
            ontime_i     <= '0;
            ontime_q     <= '0;
            ontime_index <= '0;
        end else begin
            ontime_valid <= point_owned;
            ontime_i     <= saturate16(point_ontime_i);
            ontime_q     <= saturate16(point_ontime_q);
            if (point_owned) begin
                ontime_index <= chip_count;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Applied timing over the window
    // ------------------------------------------------------------------------
    // theta(k) = t(k) - t(0) - 8k keeps 8 integer bits, so it is formed from
    // the low 32 bits of the position rather than summed step by step. Theta
    // of a chip is registered with its update and kept for two chips.
    // The sums take each chip at the update of the chip after next, because a
    // header with no PSDU symbol moves the window's last chip back to the
    // header's last chip 37 or 38 cycles after that chip's grant, when the
    // loop has already updated for the two chips after it.
    logic [7:0]         start_sample;
    logic signed [31:0] theta;
    logic               window_member;
    logic [15:0]        window_offset;
    logic               sum_pending;
    logic [11:0]        sum_offset;
    logic signed [23:0] theta_limited;
    logic [1:0][23:0]   theta_history;
    logic [15:0]        summed_chip;
    logic [12:0]        weight_bits;
    logic signed [35:0] weight_single;
    logic signed [35:0] weight_addend;
    logic               weight_one;
    logic               weight_two;
    logic               weight_negative;
    logic [3:0]         weight_steps;
    logic [24:0]        weighted_low;
    logic               weighted_carry;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_sample <= '0;
        end else if (meas_start_late) begin
            start_sample <= 8'(meas_first_sample - FIRST_TAP_OFFSET);
        end
    end

    always_ff @(posedge clk) begin
        theta <= {position[31:24] - start_sample - {chip_count[4:0], 3'd0}, position[23:0]};
    end

    always_ff @(posedge clk) begin
        if (ontime_valid) begin
            theta_history <= {theta_history[0], theta[31:8]};
        end
    end

    assign summed_chip   = chip_count - 16'd2;
    assign window_offset = summed_chip - {4'd0, window_start};
    assign window_member = (summed_chip >= {4'd0, window_start}) & (summed_chip <= window_last_chip);
    assign theta_limited = theta_history[1];

    // The window offset is taken in radix-4 Booth digits, one a cycle. The
    // next digit's flags are registered at each shift, so that the select
    // of all 36 addend bits starts at flops.
    function automatic logic [2:0] booth_flags(input logic [2:0] digit);
        logic one;
        logic two;
        logic negative;
        one      = digit[0] ^ digit[1];
        two      = (digit == 3'b011) | (digit == 3'b100);
        negative = digit[2] & ~(digit[1] & digit[0]);
        return {negative, two, one};
    endfunction

    always_comb begin
        weight_addend = ({36{weight_one}} & weight_single) | ({36{weight_two}} & (weight_single <<< 1));
        weight_addend = weight_addend ^ {36{weight_negative}};
    end

    // The weighted sum is added in two halves with the carry registered
    // between them, and an eighth step passes the last carry on.
    assign weighted_low = {1'b0, theta_weighted_sum[23:0]} + {1'b0, weight_addend[23:0]} + 25'(weight_negative);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_pending        <= 1'b0;
            sum_offset         <= '0;
            slope_count        <= '0;
            theta_sum          <= '0;
            theta_weighted_sum <= '0;
            weighted_carry     <= 1'b0;
            weight_steps       <= '0;
            weight_bits        <= '0;
            weight_single      <= '0;
            weight_one         <= 1'b0;
            weight_two         <= 1'b0;
            weight_negative    <= 1'b0;
        end else if (meas_start_late) begin
            sum_pending        <= 1'b0;
            slope_count        <= '0;
            theta_sum          <= '0;
            theta_weighted_sum <= '0;
            weighted_carry     <= 1'b0;
            weight_steps       <= '0;
        end else begin
            sum_pending <= nco_update & window_member;
            if (nco_update) begin
                sum_offset <= window_offset[11:0];
            end

            if (sum_pending) begin
                slope_count <= slope_count + 13'd1;
                theta_sum   <= theta_sum + 36'(theta_limited);
            end

            if (sum_pending) begin
                weight_bits   <= {sum_offset, 1'b0};
                weight_single <= 36'(theta_limited);
                weight_steps  <= 4'd8;
                {weight_negative, weight_two, weight_one} <= booth_flags({sum_offset[1:0], 1'b0});
            end else if (weight_steps != 4'd0) begin
                theta_weighted_sum[23:0]  <= weighted_low[23:0];
                theta_weighted_sum[47:24] <= theta_weighted_sum[47:24] + 24'(weight_addend >>> 24) + {23'd0, weighted_carry};
                weighted_carry            <= weighted_low[24];
                weight_bits               <= weight_bits >> 2;
                weight_single             <= weight_single <<< 2;
                weight_steps              <= weight_steps - 4'd1;
                {weight_negative, weight_two, weight_one} <= booth_flags(weight_bits[4:2]);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Loop interval assertions
    // ------------------------------------------------------------------------
    logic [15:0] fetched_chip;
    logic [15:0] update_chip;
    logic [39:0] update_position;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetched_chip    <= '0;
            update_chip     <= '0;
            update_position <= '0;
        end else begin
            if (fetch_grant) begin
                fetched_chip <= chip_count;
            end
            if (nco_update) begin
                update_chip     <= fetched_chip;
                update_position <= position_next;
            end
        end
    end

    // Cycles from the arrival of a chip's last tap; the update loads the NCO
    // at the end of its cycle, so it takes effect arrival_age + 1 cycles
    // after the arrival.
    logic       arrival_pending;
    logic [4:0] arrival_age;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arrival_pending <= 1'b0;
            arrival_age     <= '0;
        end else if (meas_start_late || meas_stop_late) begin
            arrival_pending <= 1'b0;
        end else if (arrival_owned) begin
            arrival_pending <= 1'b1;
            arrival_age     <= 5'd1;
        end else if (nco_update) begin
            arrival_pending <= 1'b0;
        end else if (arrival_pending && arrival_age != 5'd31) begin
            arrival_age <= arrival_age + 5'd1;
        end
    end

    // The NCO update that chip k causes comes at most 11 cycles after the
    // last tap of chip k entered the tap window.
    loop_interval : assert property (
        @(posedge clk) disable iff (!rst_n)
        !arrival_pending || arrival_age <= 5'd10
    );

    point_latency : assert property (
        @(posedge clk) disable iff (!rst_n)
        point_valid == grant_history[9]
    );

    update_after_arrival : assert property (
        @(posedge clk) disable iff (!rst_n)
        !nco_update || arrival_pending
    );

    // Chip k+1 is fetched and interpolated at the NCO state that chip k's
    // error produced.
    next_chip_selection : assert property (
        @(posedge clk) disable iff (!rst_n || meas_start_late)
        !(fetch_grant && chip_count != 16'd0)
            || ((update_chip == chip_count - 16'd1) && ({fetch_sample, mu} == update_position[39:16]))
    );

    // The base is complete at every update
    base_settled : assert property (
        @(posedge clk) disable iff (!rst_n)
        !nco_update || (position_base == position + {16'd8, 24'd0} + 40'(integrator) + 40'(proportional_previous))
    );

    // Between updates the NCO holds every bit of its position
    position_held : assert property (
        @(posedge clk) disable iff (!rst_n)
        $past(nco_update || meas_start_late) || (position == $past(position))
    );

    function automatic logic signed [23:0] history_total(input logic [9:0][19:0] history);
        logic signed [23:0] total;
        total = '0;
        for (int i = 0; i < 10; i++) begin
            total = total + 24'(signed'(history[i]));
        end
        return total;
    endfunction

    // The running sum of the error window holds exactly its ten older errors
    window_sum_held : assert property (
        @(posedge clk) disable iff (!rst_n)
        history_sum == history_total(error_history)
    );

    // The window's last chip never moves back past a chip already summed.
    // Between updates summed_chip is the next chip to be summed.
    window_end_ahead : assert property (
        @(posedge clk) disable iff (!rst_n)
        !(!meas_start && (window_last_chip < $past(window_last_chip))) || (summed_chip <= window_last_chip + 16'd1)
    );

endmodule
