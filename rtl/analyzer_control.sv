// ============================================================================
// analyzer_control.sv   packet sequencing and chip-buffer ownership
// ============================================================================

module analyzer_control (
    input  logic              clk,
    input  logic              rst_n,

    input  logic              mask_enable,
    input  logic [11:0]       window_start_setting,
    input  logic [12:0]       window_length_setting,
    input  logic [15:0]       loops_setting,

    input  logic [15:0]       live_count,
    input  logic              detect_valid,
    input  logic [15:0]       detect_first_sample,
    input  logic              detect_late,
    input  logic [20:0]       detect_frequency,
    input  logic              packet_end,

    output logic              meas_start,
    output logic              meas_start_late,
    output logic [15:0]       meas_first_sample,
    output logic [20:0]       meas_frequency,
    output logic [3:0]        timing_kp,
    output logic [3:0]        timing_ki,
    output logic [3:0]        carrier_kp,
    output logic [3:0]        carrier_ki,
    output logic [11:0]       window_start,
    output logic [12:0]       window_length,
    output logic [15:0]       window_last_chip,
    output logic              meas_stop,
    output logic              meas_stop_late,
    input  logic [15:0]       meas_lag,
    input  logic              meas_overrun,

    input  logic              header_valid,
    input  logic [1:0]        rate,
    input  logic              short_preamble,
    input  logic [15:0]       packet_last_chip,
    input  logic              header_error,
    input  logic              axis,
    input  logic              window_done,
    input  logic [12:0]       window_chips,
    input  logic              packet_short,

    output logic              fit_start,
    output logic [12:0]       fit_chips,
    output logic [1:0]        fit_rate,
    output logic              fit_short,
    output logic              fit_axis,
    output logic              fit_mask_valid,
    output logic [3:0][31:0]  fit_mask,
    input  logic              residual_started,
    input  logic              fit_busy,

    input  logic              mask_valid,
    input  logic              mask_measured,
    input  logic [3:0][31:0]  mask_ratio,
    input  logic [7:0]        mask_tag,

    output logic              busy,
    output logic              measuring,
    output logic              skip_event,
    output logic              header_error_event,
    output logic              lag_valid,
    output logic [15:0]       lag
);

    localparam logic [15:0] LAG_LIMIT      = 16'd2040;
    localparam logic [11:0] WATCHDOG_LIMIT = 12'd4095;
    localparam logic [12:0] WINDOW_MIN     = 13'd64;
    localparam logic [12:0] WINDOW_MAX     = 13'd4096;
    localparam logic [11:0] START_MIN      = 12'd128;

    // ------------------------------------------------------------------------
    // Detection tags
    // ------------------------------------------------------------------------

    // The mask unit counts detections the same way, so a tag names a packet
    logic [7:0] detection_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            detection_count <= 8'd0;
        end else if (detect_valid) begin
            detection_count <= detection_count + 8'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Pending detection
    // ------------------------------------------------------------------------

    logic        pending_valid;
    logic [15:0] pending_first_sample;
    logic        pending_late;
    logic [20:0] pending_frequency;
    logic [7:0]  pending_tag;
    logic        pending_mask_kept;
    logic        pending_gone;
    logic [15:0] pending_age;
    logic        pending_expired;

    logic        path_active;
    logic        window_held;
    logic        start;

    // The age is compared a cycle ahead on the first sample that the pending
    // register takes next, so that start, which loads the mask slot and the
    // measurement settings, does not wait for the subtraction. live_count
    // steps by at most one a cycle, so an age one below the limit reaches it
    // exactly when live_count moves. A packet loaded at or past the limit
    // expires in the cycle after its load. A late packet counts as past the
    // limit whatever its 16-bit age reads.
    logic [15:0] first_sample_next;
    logic        late_next;
    logic [15:0] age_ahead;
    logic        age_over;
    logic        age_last;
    logic        live_count_low;

    assign first_sample_next = detect_valid ? detect_first_sample : pending_first_sample;
    assign late_next         = detect_valid ? detect_late : pending_late;
    assign age_ahead         = live_count - first_sample_next;
    assign pending_age       = live_count - pending_first_sample;
    assign pending_expired   = pending_valid
                               && (age_over || (age_last && (live_count[0] != live_count_low)));
    assign start             = pending_valid && !pending_expired && !path_active && !window_held;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            age_over       <= 1'b0;
            age_last       <= 1'b0;
            live_count_low <= 1'b0;
        end else begin
            age_over       <= late_next || (age_ahead >= LAG_LIMIT);
            age_last       <= (age_ahead == LAG_LIMIT - 16'd1);
            live_count_low <= live_count[0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_valid        <= 1'b0;
            pending_first_sample <= 16'd0;
            pending_late         <= 1'b0;
            pending_frequency    <= 21'd0;
            pending_tag          <= 8'd0;
            pending_mask_kept    <= 1'b0;
            pending_gone         <= 1'b0;
        end else begin
            if (detect_valid) begin
                pending_valid        <= 1'b1;
                pending_first_sample <= detect_first_sample;
                pending_late         <= detect_late;
                pending_frequency    <= detect_frequency;
                pending_tag          <= detection_count;
                pending_mask_kept    <= mask_enable;
                pending_gone         <= 1'b0;
            end else begin
                if (start || pending_expired) begin
                    pending_valid <= 1'b0;
                end
                if (!mask_enable) begin
                    pending_mask_kept <= 1'b0;
                end
                if (packet_end) begin
                    pending_gone <= 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Measurement start
    // ------------------------------------------------------------------------

    logic [12:0] length_clamped;

    always_comb begin
        if (window_length_setting < WINDOW_MIN) begin
            length_clamped = WINDOW_MIN;
        end else if (window_length_setting > WINDOW_MAX) begin
            length_clamped = WINDOW_MAX;
        end else begin
            length_clamped = window_length_setting;
        end
    end

    // The first decided chip can lie as late as chip 98, and the writer
    // starts there, so an earlier START would give the loops' sums more
    // chips than the chip buffer holds.
    logic [11:0] start_clamped;

    assign start_clamped = (window_start_setting < START_MIN) ? START_MIN : window_start_setting;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            meas_start        <= 1'b0;
            meas_start_late   <= 1'b0;
            meas_first_sample <= 16'd0;
            meas_frequency    <= 21'd0;
            timing_kp         <= 4'd0;
            timing_ki         <= 4'd0;
            carrier_kp        <= 4'd0;
            carrier_ki        <= 4'd0;
            window_start      <= 12'd0;
            window_length     <= WINDOW_MIN;
        end else begin
            meas_start      <= start;
            meas_start_late <= meas_start;
            if (start) begin
                meas_first_sample <= pending_first_sample;
                meas_frequency    <= pending_frequency;
                timing_kp         <= loops_setting[3:0];
                timing_ki         <= loops_setting[7:4];
                carrier_kp        <= loops_setting[11:8];
                carrier_ki        <= loops_setting[15:12];
                window_start      <= start_clamped;
                window_length     <= length_clamped;
            end
        end
    end

    assign lag_valid = meas_start_late;
    assign lag       = meas_lag;

    // ------------------------------------------------------------------------
    // Packet in measurement
    // ------------------------------------------------------------------------

    logic [7:0]  packet_tag;
    logic        packet_mask_kept;
    logic        packet_gone;
    logic        header_seen;
    logic        window_seen;
    logic [11:0] watchdog;
    logic        watchdog_expired;
    logic        header_known;
    logic        window_known;
    logic        abort_skip;
    logic        abort_header;
    logic        path_complete;
    logic        path_end;
    logic [1:0]  active_history;
    logic        overrun_owned;

    assign watchdog_expired = (watchdog == WATCHDOG_LIMIT);
    assign header_known     = header_seen || header_valid;
    assign window_known     = window_seen || window_done;
    assign abort_header     = path_active && header_error;
    assign abort_skip       = path_active && !header_error
                              && ((meas_start_late && (meas_lag >= LAG_LIMIT)) || overrun_owned
                                  || packet_short || watchdog_expired);
    assign path_complete    = path_active && window_known && header_known;
    assign path_end         = abort_header || abort_skip || path_complete;

    // The delay buffer follows meas_start and meas_stop one cycle late, so
    // its overrun of a packet can still arrive in the cycle after the next
    // packet's meas_start. An overrun counts only when the path was active
    // in the two cycles before, too.
    assign overrun_owned    = meas_overrun && (active_history == 2'b11);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_history <= 2'b00;
        end else begin
            active_history <= {active_history[0], path_active};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            path_active      <= 1'b0;
            meas_stop        <= 1'b0;
            meas_stop_late   <= 1'b0;
            packet_tag       <= 8'd0;
            packet_mask_kept <= 1'b0;
            packet_gone      <= 1'b0;
            header_seen      <= 1'b0;
            window_seen      <= 1'b0;
            watchdog         <= 12'd0;
            window_last_chip <= 16'd0;
            fit_rate         <= 2'd0;
            fit_short        <= 1'b0;
            fit_axis         <= 1'b0;
            fit_chips        <= 13'd0;
        end else begin
            meas_stop      <= path_end;
            meas_stop_late <= meas_stop;

            if (start) begin
                path_active      <= 1'b1;
                packet_tag       <= pending_tag;
                packet_mask_kept <= pending_mask_kept && mask_enable;
                packet_gone      <= pending_gone || detect_valid || packet_end;
                header_seen      <= 1'b0;
                window_seen      <= 1'b0;
                watchdog         <= 12'd0;
                window_last_chip <= {4'd0, start_clamped} + {3'd0, length_clamped} - 16'd1;
            end else begin
                if (path_end) begin
                    path_active <= 1'b0;
                end
                if (!mask_enable) begin
                    packet_mask_kept <= 1'b0;
                end

                // A newer detection or a live power drop with nothing pending
                // means this packet has left the pins.
                if (path_active && (detect_valid || (packet_end && !pending_valid))) begin
                    packet_gone <= 1'b1;
                end

                if (path_active && packet_gone && !header_seen && !watchdog_expired) begin
                    watchdog <= watchdog + 12'd1;
                end

                if (path_active && header_valid) begin
                    header_seen <= 1'b1;
                    fit_rate    <= rate;
                    fit_short   <= short_preamble;
                    fit_axis    <= axis;
                    if (packet_last_chip < window_last_chip) begin
                        window_last_chip <= packet_last_chip;
                    end
                end

                if (path_active && window_done) begin
                    window_seen <= 1'b1;
                    fit_chips   <= window_chips;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Window ownership and fit start
    // ------------------------------------------------------------------------

    // The fit engine owns the chip buffer from the window's last chip until
    // its residual pass starts. A window whose packet is aborted is dropped.
    logic fit_waiting;
    logic mask_ready;
    logic slot_valid;
    logic slot_measured;
    logic [3:0][31:0] slot_ratio;

    assign mask_ready = !packet_mask_kept || slot_valid;

    // The solver takes the mask with fit_start. The slot cannot change then,
    // because no packet starts while a fit is waiting.
    assign fit_mask_valid = packet_mask_kept && slot_valid && slot_measured;
    assign fit_mask       = slot_ratio;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_held    <= 1'b0;
            fit_waiting    <= 1'b0;
            fit_start      <= 1'b0;
        end else begin
            fit_start <= 1'b0;
            if (path_active && window_done && !abort_header && !abort_skip) begin
                window_held <= 1'b1;
            end else if (abort_header || abort_skip) begin
                window_held <= 1'b0;
            end else if (residual_started && !fit_waiting) begin
                window_held <= 1'b0;
            end

            if (path_complete && !abort_header && !abort_skip) begin
                fit_waiting <= 1'b1;
            end else if (fit_waiting && mask_ready && !fit_busy) begin
                fit_waiting <= 1'b0;
                fit_start   <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Mask result of the packet
    // ------------------------------------------------------------------------

    // The mask unit holds its last result until the next one. A pending
    // packet's result is the newest one, so it is copied at the start.
    logic       last_mask_valid;
    logic [7:0] last_mask_tag;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_mask_valid <= 1'b0;
            last_mask_tag   <= 8'd0;
            slot_valid      <= 1'b0;
            slot_measured   <= 1'b0;
            slot_ratio      <= '0;
        end else begin
            if (mask_valid) begin
                last_mask_valid <= 1'b1;
                last_mask_tag   <= mask_tag;
            end

            if (start) begin
                if (mask_valid && (mask_tag == pending_tag)) begin
                    slot_valid    <= 1'b1;
                    slot_measured <= mask_measured;
                    slot_ratio    <= mask_ratio;
                end else if (!mask_valid && last_mask_valid && (last_mask_tag == pending_tag)) begin
                    slot_valid    <= 1'b1;
                    slot_measured <= mask_measured;
                    slot_ratio    <= mask_ratio;
                end else begin
                    slot_valid    <= 1'b0;
                end
            end else if (mask_valid && (mask_tag == packet_tag) && (path_active || fit_waiting)) begin
                slot_valid    <= 1'b1;
                slot_measured <= mask_measured;
                slot_ratio    <= mask_ratio;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Events and status
    // ------------------------------------------------------------------------

    logic       pending_skip;
    logic [1:0] skips_owed;
    logic [1:0] skips_total;

    assign pending_skip = (detect_valid && pending_valid && !start) || (!detect_valid && pending_expired);
    assign skips_total  = skips_owed + {1'b0, pending_skip} + {1'b0, abort_skip};

    // Two skips can fall in one cycle, so the second is sent in the next
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skips_owed         <= 2'd0;
            skip_event         <= 1'b0;
            header_error_event <= 1'b0;
        end else begin
            skip_event         <= (skips_total != 2'd0);
            skips_owed         <= (skips_total != 2'd0) ? skips_total - 2'd1 : 2'd0;
            header_error_event <= abort_header;
        end
    end

    assign busy      = window_held || fit_waiting || fit_busy;
    assign measuring = path_active;

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    one_writer: assert property (@(posedge clk) disable iff (!rst_n)
        meas_start |-> !window_held);

    // A pending packet at or past the lag limit expires in that cycle and
    // never starts, whatever age it was loaded with
    pending_expiry: assert property (@(posedge clk) disable iff (!rst_n)
        (pending_expired == (pending_valid && (pending_late || (pending_age >= LAG_LIMIT))))
        && !(start && (pending_late || (pending_age >= LAG_LIMIT))));

endmodule
