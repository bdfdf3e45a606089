// ============================================================================
// delay_buffer.sv   2,048-sample delay buffer and tap window
// ============================================================================

module delay_buffer (
    input  logic             clk,
    input  logic             rst_n,

    input  logic             write_valid,
    input  logic [47:0]      write_word,
    input  logic [14:0]      write_index,
    input  logic [15:0]      sample_total,

    input  logic             meas_start,
    input  logic             meas_start_late,
    input  logic [15:0]      meas_first_sample,
    input  logic             meas_stop_late,
    output logic [15:0]      meas_lag,
    output logic             meas_overrun,

    input  logic             fetch_request,
    input  logic [15:0]      fetch_sample,
    output logic             fetch_grant,

    output logic             tap_arrival,
    output logic             taps_valid,
    input  logic             last_middle_step,
    output logic [3:0][11:0] tap_i,
    output logic [3:0][11:0] tap_q
);

    localparam logic [15:0] LAG_LIMIT = 16'd2040;

    // ------------------------------------------------------------------------
    // Measurement state and lag
    // ------------------------------------------------------------------------
    // The path follows meas_start and meas_stop one cycle late. The lag is
    // still taken at meas_start.
    logic        measuring;
    logic        start_check;
    logic [15:0] fetch_lag;
    logic        lag_over_at_start;
    logic        lag_over_at_fetch;
    logic        overrun_now;

    assign fetch_lag         = sample_total - fetch_sample;
    assign lag_over_at_start = start_check & ~meas_lag[15] & (meas_lag >= LAG_LIMIT);
    assign lag_over_at_fetch = fetch_request & ~fetch_lag[15] & (fetch_lag >= LAG_LIMIT);
    assign overrun_now       = measuring & (lag_over_at_start | lag_over_at_fetch);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            measuring    <= 1'b0;
            start_check  <= 1'b0;
            meas_lag     <= '0;
            meas_overrun <= 1'b0;
        end else begin
            start_check  <= meas_start_late;
            meas_overrun <= overrun_now;
            if (meas_start) begin
                meas_lag <= sample_total - meas_first_sample;
            end
            if (meas_start_late) begin
                measuring <= 1'b1;
            end else if (meas_stop_late | overrun_now) begin
                measuring <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Writes
    // ------------------------------------------------------------------------
    // A word is written from the capture register, which holds it for at
    // least two cycles, or, when its macro is being read, from one holding
    // register. Reads take only the grant cycle and the one after, and
    // grants are 11 cycles apart, so a held word is written within two
    // cycles, before the next word can need the holding register.
    logic        capture_waiting;
    logic        capture_pending;
    logic        write_pending;
    logic        held_valid;
    logic [47:0] held_word;
    logic [9:0]  held_index;
    logic [9:0]  write_slot;
    logic [47:0] write_data;
    logic        write_now;
    logic        write_from_capture;
    logic        hold_capture;
    logic [14:0] stored_word;
    logic [3:0]  read_mask;

    assign capture_pending    = write_valid | capture_waiting;
    assign write_pending      = held_valid | capture_pending;
    assign write_slot         = held_valid ? held_index : write_index[9:0];
    assign write_data         = held_valid ? held_word : write_word;
    assign write_now          = write_pending & ~read_mask[write_slot[1:0]];
    assign write_from_capture = write_now & ~held_valid;
    assign hold_capture       = capture_pending & ~write_from_capture & (~held_valid | write_now);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_waiting <= 1'b0;
            held_valid      <= 1'b0;
            stored_word     <= '0;
        end else begin
            capture_waiting <= capture_pending & ~write_from_capture & ~hold_capture;
            held_valid      <= (held_valid & ~write_now) | hold_capture;
            if (write_now) begin
                stored_word <= stored_word + 15'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (hold_capture) begin
            held_word  <= write_word;
            held_index <= write_index[9:0];
        end
    end

    // A new word must never find the previous one still unwritten
    write_order : assert property (
        @(posedge clk) disable iff (!rst_n)
        !(write_valid && capture_waiting)
    );

    // ------------------------------------------------------------------------
    // Fetch of one chip's words
    // ------------------------------------------------------------------------
    logic [14:0] first_word;
    logic [14:0] available;
    logic [15:0] fetch_held;
    logic        fetch_issued;

    assign first_word  = fetch_sample[15:1];
    assign available   = stored_word - first_word - {12'd0, 2'b10, fetch_sample[0]};
    assign fetch_grant = fetch_request & measuring & ~overrun_now & ~available[14] & ~fetch_issued;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_issued <= 1'b0;
            fetch_held   <= '0;
        end else begin
            fetch_issued <= fetch_grant;
            if (fetch_grant) begin
                fetch_held <= fetch_sample;
            end
        end
    end

    // ------------------------------------------------------------------------
    // SRAM ports
    // ------------------------------------------------------------------------
    logic [3:0][7:0]  read_address;
    logic [7:0]       fifth_address;
    logic [3:0]       fifth_read;
    logic [3:0]       macro_enable;
    logic [3:0]       macro_write;
    logic [3:0][7:0]  macro_address;
    logic [47:0]      macro_read_data [4];
    logic [47:0]      read_register   [4];

    always_comb begin
        for (int m = 0; m < 4; m++) begin
            read_address[m] = first_word[9:2] + {7'd0, (2'(m) < first_word[1:0])};
        end
    end

    assign fifth_address = fetch_held[10:3] + 8'd1;

    always_comb begin
        for (int m = 0; m < 4; m++) begin
            fifth_read[m] = fetch_issued & fetch_held[0] & (fetch_held[2:1] == 2'(m));
        end
    end

    assign read_mask = {4{fetch_grant}} | fifth_read;

    // The write term of a macro's enable leaves out the read mask, since a
    // read of that macro enables it anyway. The grant is then one OR ahead
    // of the enable pin.
    always_comb begin
        for (int m = 0; m < 4; m++) begin
            macro_enable[m]  = read_mask[m] | (write_pending & (write_slot[1:0] == 2'(m)));
            macro_write[m]   = ~read_mask[m];
            macro_address[m] = write_slot[9:2];
            if (fetch_grant) begin
                macro_address[m] = read_address[m];
            end else if (read_mask[m]) begin
                macro_address[m] = fifth_address;
            end
        end
    end

    for (genvar m = 0; m < 4; m++) begin : gen_macro
        sram_256x48 u_sram (
            .clk        (clk),
            .enable     (macro_enable[m]),
            .write      (macro_write[m]),
            .address    (macro_address[m]),
            .write_data (write_data),
            .read_data  (macro_read_data[m])
        );

        // Read data goes straight into the read register, which keeps the
        // macro's held output between reads.
        always_ff @(posedge clk) begin
            read_register[m] <= macro_read_data[m];
        end
    end

    // ------------------------------------------------------------------------
    // Tap window
    // ------------------------------------------------------------------------
    // Sample s sits at position s mod 8 of the read registers, so the taps
    // are a rotation of the eight halves by the first tap's position. The
    // bus carries the on-time taps (m-1 to m+2) at G+3 and G+8 and the
    // mid-chip taps (m-5 to m-2) otherwise. The fifth read replaces sample
    // m-5 only after the interpolator has taken it at G+2. The read
    // registers then hold until the next grant's data arrives, because a
    // macro's output holds while it is not read.
    logic [7:0][23:0] window_sample;
    logic [2:0]       rotation_next;
    logic [7:0]       rotation;

    // The rotation is registered one-hot, because its select bits fan out
    // to every tap bit, and each tap bit is then one AND-OR of the eight
    // halves. Its top bit turns at G+2 (taps_valid) and at G+7, taken from
    // the interpolator's step sequence.
    assign rotation_next = fetch_grant ? fetch_sample[2:0]
                                       : {fetch_held[2] ^ (taps_valid | last_middle_step), fetch_held[1:0]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rotation <= 8'd1;
        end else begin
            for (int r = 0; r < 8; r++) begin
                rotation[r] <= (rotation_next == 3'(r));
            end
        end
    end

    always_comb begin
        for (int m = 0; m < 4; m++) begin
            window_sample[2 * m]     = read_register[m][23:0];
            window_sample[2 * m + 1] = read_register[m][47:24];
        end
        for (int j = 0; j < 4; j++) begin
            logic [23:0] tap;
            tap = '0;
            for (int r = 0; r < 8; r++) begin
                tap = tap | ({24{rotation[r]}} & window_sample[(j + r) % 8]);
            end
            tap_i[j] = tap[23:12];
            tap_q[j] = tap[11:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_arrival <= 1'b0;
            taps_valid  <= 1'b0;
        end else begin
            tap_arrival <= (fetch_issued & ~fetch_held[0]) | (taps_valid & fetch_held[0]);
            taps_valid  <= fetch_issued;
        end
    end

endmodule
