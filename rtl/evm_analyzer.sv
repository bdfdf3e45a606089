// ============================================================================
// evm_analyzer.sv   802.11b modulation-quality analyzer, top level
// ============================================================================

module evm_analyzer #(
    parameter int LANES = 3
) (
    input  logic         core_clk,
    input  logic         core_rst_n,

    input  logic [11:0]  smp_i,
    input  logic [11:0]  smp_q,
    input  logic         smp_valid,

    input  logic [127:0] xin_data,
    input  logic         xin_valid,
    output logic [127:0] xout_data,
    output logic         xout_valid,

    output logic [31:0]  res_data,
    output logic         res_valid,
    input  logic         res_ready,

    input  logic         apb_clk,
    input  logic         apb_rst_n,
    input  logic [11:0]  apb_paddr,
    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [31:0]  apb_pwdata,
    input  logic [3:0]   apb_pstrb,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,
    output logic         apb_irq,

    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    // Chains are stitched after synthesis
    assign scan_out = 8'd0;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic core_reset_n;
    logic apb_reset_n;

    reset_synchronizer u_core_reset (
        .clk         (core_clk),
        .async_rst_n (core_rst_n),
        .scan_mode   (scan_mode),
        .sync_rst_n  (core_reset_n)
    );

    reset_synchronizer u_apb_reset (
        .clk         (apb_clk),
        .async_rst_n (apb_rst_n),
        .scan_mode   (scan_mode),
        .sync_rst_n  (apb_reset_n)
    );

    // ------------------------------------------------------------------------
    // Crossing
    // ------------------------------------------------------------------------

    raw_stream_pipe u_crossing (
        .clk        (core_clk),
        .xin_data   (xin_data),
        .xin_valid  (xin_valid),
        .xout_data  (xout_data),
        .xout_valid (xout_valid)
    );

    // ------------------------------------------------------------------------
    // Registers and host
    // ------------------------------------------------------------------------

    logic        ctrl_enable;
    logic        ctrl_mask_enable;
    logic [12:0] window_length_setting;
    logic [11:0] window_start_setting;
    logic [15:0] detect_power;
    logic [7:0]  detect_peak;
    logic [15:0] loops_setting;
    logic [15:0] mask_blocks;

    logic        request;
    logic [9:0]  held_address;
    logic        held_write;
    logic [31:0] held_wdata;
    logic [3:0]  held_strobe;
    logic        acknowledge;
    logic [31:0] core_rdata;
    logic        irq_level;

    logic        busy;
    logic        measuring;
    logic        skip_event;
    logic        header_error_event;
    logic        drop_event;
    logic        lag_valid;
    logic [15:0] lag;

    logic              record_valid;
    logic [13:0][31:0] record;
    logic [15:0]       sums_cycles;
    logic [15:0]       solve_cycles;
    logic [15:0]       residual_cycles;

    apb_interface u_apb (
        .clk          (apb_clk),
        .rst_n        (apb_reset_n),
        .core_rst_n   (core_rst_n),
        .scan_mode    (scan_mode),
        .apb_paddr    (apb_paddr),
        .apb_psel     (apb_psel),
        .apb_penable  (apb_penable),
        .apb_pwrite   (apb_pwrite),
        .apb_pwdata   (apb_pwdata),
        .apb_pstrb    (apb_pstrb),
        .apb_prdata   (apb_prdata),
        .apb_pready   (apb_pready),
        .apb_pslverr  (apb_pslverr),
        .apb_irq      (apb_irq),
        .request      (request),
        .held_address (held_address),
        .held_write   (held_write),
        .held_wdata   (held_wdata),
        .held_strobe  (held_strobe),
        .acknowledge  (acknowledge),
        .core_rdata   (core_rdata),
        .irq_level    (irq_level)
    );

    register_file #(
        .LANES (LANES)
    ) u_registers (
        .clk                (core_clk),
        .rst_n              (core_reset_n),
        .request            (request),
        .address            (held_address),
        .write              (held_write),
        .wdata              (held_wdata),
        .strobe             (held_strobe),
        .acknowledge        (acknowledge),
        .read_data          (core_rdata),
        .ctrl_enable        (ctrl_enable),
        .ctrl_mask_enable   (ctrl_mask_enable),
        .window_length      (window_length_setting),
        .window_start       (window_start_setting),
        .detect_power       (detect_power),
        .detect_peak        (detect_peak),
        .loops              (loops_setting),
        .mask_blocks        (mask_blocks),
        .busy               (busy),
        .measuring          (measuring),
        .skip_event         (skip_event),
        .header_error_event (header_error_event),
        .drop_event         (drop_event),
        .lag_valid          (lag_valid),
        .lag                (lag),
        .record_valid       (record_valid),
        .record             (record),
        .sums_cycles        (sums_cycles),
        .solve_cycles       (solve_cycles),
        .residual_cycles    (residual_cycles),
        .irq_level          (irq_level)
    );

    result_port u_result_port (
        .clk          (core_clk),
        .rst_n        (core_reset_n),
        .record_valid (record_valid),
        .record       (record),
        .drop_event   (drop_event),
        .res_data     (res_data),
        .res_valid    (res_valid),
        .res_ready    (res_ready)
    );

    // ------------------------------------------------------------------------
    // Capture and detection
    // ------------------------------------------------------------------------

    logic        live_valid;
    logic [11:0] live_i;
    logic [11:0] live_q;
    logic [15:0] live_count;
    logic [15:0] sample_total;
    logic        capture_write_valid;
    logic [47:0] capture_write_word;
    logic [14:0] capture_write_index;
    logic [23:0] capture_even_sample;

    logic        detect_valid;
    logic [15:0] detect_first_sample;
    logic        detect_late;
    logic [20:0] detect_frequency;
    logic [4:0]  detect_level;
    logic        packet_end;

    sample_capture u_capture (
        .clk          (core_clk),
        .rst_n        (core_reset_n),
        .smp_i        (smp_i),
        .smp_q        (smp_q),
        .smp_valid    (smp_valid),
        .live_valid   (live_valid),
        .live_i       (live_i),
        .live_q       (live_q),
        .live_count   (live_count),
        .sample_total (sample_total),
        .even_sample  (capture_even_sample),
        .write_valid  (capture_write_valid),
        .write_word   (capture_write_word),
        .write_index  (capture_write_index)
    );

    packet_detector u_detector (
        .clk                 (core_clk),
        .rst_n               (core_reset_n),
        .live_valid          (live_valid),
        .live_i              (live_i),
        .live_q              (live_q),
        .live_count          (live_count),
        .line_head_i         (capture_even_sample[23:18]),
        .line_head_q         (capture_even_sample[11:6]),
        .enable              (ctrl_enable),
        .detect_power        (detect_power),
        .detect_peak         (detect_peak),
        .detect_valid        (detect_valid),
        .detect_first_sample (detect_first_sample),
        .detect_late         (detect_late),
        .detect_frequency    (detect_frequency),
        .detect_level        (detect_level),
        .packet_end          (packet_end)
    );

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------

    logic        meas_start;
    logic        meas_start_late;
    logic [15:0] meas_first_sample;
    logic [20:0] meas_frequency;
    logic [3:0]  timing_kp;
    logic [3:0]  timing_ki;
    logic [3:0]  carrier_kp;
    logic [3:0]  carrier_ki;
    logic [11:0] window_start;
    logic [12:0] window_length;
    logic [15:0] window_last_chip;
    logic        meas_stop;
    logic        meas_stop_late;
    logic [15:0] meas_lag;
    logic        meas_overrun;

    logic        header_valid;
    logic [1:0]  rate;
    logic        short_preamble;
    logic [15:0] packet_last_chip;
    logic        header_error;
    logic        axis;
    logic        window_done;
    logic [12:0] window_chips;
    logic        packet_short;

    logic             fit_start;
    logic [12:0]      fit_chips;
    logic [1:0]       fit_rate;
    logic             fit_short;
    logic             fit_axis;
    logic             fit_mask_valid;
    logic [3:0][31:0] fit_mask;
    logic             residual_started;
    logic             fit_busy;

    logic             mask_valid;
    logic             mask_measured;
    logic [3:0][31:0] mask_ratio;
    logic [7:0]       mask_tag;

    analyzer_control u_control (
        .clk                   (core_clk),
        .rst_n                 (core_reset_n),
        .mask_enable           (ctrl_mask_enable),
        .window_start_setting  (window_start_setting),
        .window_length_setting (window_length_setting),
        .loops_setting         (loops_setting),
        .live_count            (live_count),
        .detect_valid          (detect_valid),
        .detect_first_sample   (detect_first_sample),
        .detect_late           (detect_late),
        .detect_frequency      (detect_frequency),
        .packet_end            (packet_end),
        .meas_start            (meas_start),
        .meas_start_late       (meas_start_late),
        .meas_first_sample     (meas_first_sample),
        .meas_frequency        (meas_frequency),
        .timing_kp             (timing_kp),
        .timing_ki             (timing_ki),
        .carrier_kp            (carrier_kp),
        .carrier_ki            (carrier_ki),
        .window_start          (window_start),
        .window_length         (window_length),
        .window_last_chip      (window_last_chip),
        .meas_stop             (meas_stop),
        .meas_stop_late        (meas_stop_late),
        .meas_lag              (meas_lag),
        .meas_overrun          (meas_overrun),
        .header_valid          (header_valid),
        .rate                  (rate),
        .short_preamble        (short_preamble),
        .packet_last_chip      (packet_last_chip),
        .header_error          (header_error),
        .axis                  (axis),
        .window_done           (window_done),
        .window_chips          (window_chips),
        .packet_short          (packet_short),
        .fit_start             (fit_start),
        .fit_chips             (fit_chips),
        .fit_rate              (fit_rate),
        .fit_short             (fit_short),
        .fit_axis              (fit_axis),
        .fit_mask_valid        (fit_mask_valid),
        .fit_mask              (fit_mask),
        .residual_started      (residual_started),
        .fit_busy              (fit_busy),
        .mask_valid            (mask_valid),
        .mask_measured         (mask_measured),
        .mask_ratio            (mask_ratio),
        .mask_tag              (mask_tag),
        .busy                  (busy),
        .measuring             (measuring),
        .skip_event            (skip_event),
        .header_error_event    (header_error_event),
        .lag_valid             (lag_valid),
        .lag                   (lag)
    );

    // ------------------------------------------------------------------------
    // Spectral mask
    // ------------------------------------------------------------------------

    mask_analyzer u_mask (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .scan_en       (scan_en),
        .live_valid    (live_valid),
        .live_i        (live_i),
        .live_q        (live_q),
        .detect_valid  (detect_valid),
        .packet_end    (packet_end),
        .mask_enable   (ctrl_mask_enable),
        .mask_blocks   (mask_blocks),
        .mask_valid    (mask_valid),
        .mask_measured (mask_measured),
        .mask_ratio    (mask_ratio),
        .mask_tag      (mask_tag)
    );

    // ------------------------------------------------------------------------
    // Measurement path
    // ------------------------------------------------------------------------

    logic             fetch_request;
    logic [15:0]      fetch_sample;
    logic             fetch_grant;
    logic             tap_arrival;
    logic             taps_valid;
    logic             last_middle_step;
    logic [3:0][11:0] tap_i;
    logic [3:0][11:0] tap_q;
    logic [7:0]       mu;
    logic [2:0]       input_shift;
    logic             point_valid;
    logic [19:0]      point_error;
    logic [17:0]      point_ontime_i;
    logic [17:0]      point_ontime_q;
    logic             ontime_valid;
    logic [15:0]      ontime_i;
    logic [15:0]      ontime_q;
    logic [15:0]      ontime_index;
    logic [12:0]      slope_count;
    logic [35:0]      theta_sum;
    logic [47:0]      theta_weighted_sum;
    logic             chip_valid;
    logic [11:0]      chip_i;
    logic [11:0]      chip_q;
    logic [15:0]      chip_index;
    logic [43:0]      phi_sum;
    logic [55:0]      phi_weighted_sum;

    delay_buffer u_delay_buffer (
        .clk               (core_clk),
        .rst_n             (core_reset_n),
        .write_valid       (capture_write_valid),
        .write_word        (capture_write_word),
        .write_index       (capture_write_index),
        .sample_total      (sample_total),
        .meas_start        (meas_start),
        .meas_start_late   (meas_start_late),
        .meas_first_sample (meas_first_sample),
        .meas_stop_late    (meas_stop_late),
        .meas_lag          (meas_lag),
        .meas_overrun      (meas_overrun),
        .fetch_request     (fetch_request),
        .fetch_sample      (fetch_sample),
        .fetch_grant       (fetch_grant),
        .tap_arrival       (tap_arrival),
        .taps_valid        (taps_valid),
        .last_middle_step  (last_middle_step),
        .tap_i             (tap_i),
        .tap_q             (tap_q)
    );

    cubic_interpolator u_interpolator (
        .clk              (core_clk),
        .rst_n            (core_reset_n),
        .taps_valid       (taps_valid),
        .tap_i            (tap_i),
        .tap_q            (tap_q),
        .mu               (mu),
        .input_shift      (input_shift),
        .point_valid      (point_valid),
        .last_middle_step (last_middle_step),
        .error            (point_error),
        .ontime_i         (point_ontime_i),
        .ontime_q         (point_ontime_q)
    );

    timing_loop u_timing_loop (
        .clk                (core_clk),
        .rst_n              (core_reset_n),
        .meas_start         (meas_start),
        .meas_start_late    (meas_start_late),
        .meas_first_sample  (meas_first_sample),
        .meas_stop_late     (meas_stop_late),
        .timing_kp          (timing_kp),
        .timing_ki          (timing_ki),
        .detect_level       (detect_level),
        .window_start       (window_start),
        .window_last_chip   (window_last_chip),
        .fetch_request      (fetch_request),
        .fetch_sample       (fetch_sample),
        .fetch_grant        (fetch_grant),
        .tap_arrival        (tap_arrival),
        .mu                 (mu),
        .input_shift        (input_shift),
        .point_valid        (point_valid),
        .point_error        (point_error),
        .point_ontime_i     (point_ontime_i),
        .point_ontime_q     (point_ontime_q),
        .ontime_valid       (ontime_valid),
        .ontime_i           (ontime_i),
        .ontime_q           (ontime_q),
        .ontime_index       (ontime_index),
        .slope_count        (slope_count),
        .theta_sum          (theta_sum),
        .theta_weighted_sum (theta_weighted_sum)
    );

    carrier_loop u_carrier_loop (
        .clk              (core_clk),
        .rst_n            (core_reset_n),
        .meas_start       (meas_start),
        .meas_frequency   (meas_frequency),
        .meas_stop        (meas_stop),
        .carrier_kp       (carrier_kp),
        .carrier_ki       (carrier_ki),
        .detect_level     (detect_level),
        .window_start     (window_start),
        .window_last_chip (window_last_chip),
        .ontime_valid     (ontime_valid),
        .ontime_i         (ontime_i),
        .ontime_q         (ontime_q),
        .ontime_index     (ontime_index),
        .chip_valid       (chip_valid),
        .chip_i           (chip_i),
        .chip_q           (chip_q),
        .chip_index       (chip_index),
        .phi_sum          (phi_sum),
        .phi_weighted_sum (phi_weighted_sum)
    );

    // ------------------------------------------------------------------------
    // Reference receiver
    // ------------------------------------------------------------------------

    logic        symbol_valid;
    logic        symbol_first;
    logic [1:0]  symbol_delta;
    logic [15:0] symbol_start_chip;
    logic        barker_ideal_valid;
    logic [15:0] barker_ideal_index;
    logic [1:0]  barker_ideal_chip;
    logic        cck_ideal_valid;
    logic [15:0] cck_ideal_index;
    logic [1:0]  cck_ideal_chip;
    logic        sfd_found;
    logic        header_done;
    logic        header_failed;
    logic        psdu_cck;
    logic        cck_expected;
    logic [15:0] psdu_first_chip;
    logic [15:0] last_chip;

    barker_demod u_barker (
        .clk               (core_clk),
        .rst_n             (core_reset_n),
        .meas_start        (meas_start),
        .meas_stop         (meas_stop),
        .chip_valid        (chip_valid),
        .chip_i            (chip_i),
        .chip_q            (chip_q),
        .chip_index        (chip_index),
        .sfd_found         (sfd_found),
        .header_done       (header_done),
        .header_failed     (header_failed),
        .psdu_cck          (psdu_cck),
        .last_chip         (last_chip),
        .symbol_valid      (symbol_valid),
        .symbol_first      (symbol_first),
        .symbol_delta      (symbol_delta),
        .symbol_start_chip (symbol_start_chip),
        .ideal_valid       (barker_ideal_valid),
        .ideal_index       (barker_ideal_index),
        .ideal_chip        (barker_ideal_chip),
        .axis              (axis)
    );

    cck_demod u_cck (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .scan_en         (scan_en),
        .meas_start      (meas_start),
        .meas_stop       (meas_stop),
        .chip_valid      (chip_valid),
        .chip_i          (chip_i),
        .chip_q          (chip_q),
        .chip_index      (chip_index),
        .cck_expected    (cck_expected),
        .psdu_cck        (psdu_cck),
        .psdu_first_chip (psdu_first_chip),
        .last_chip       (last_chip),
        .ideal_valid     (cck_ideal_valid),
        .ideal_index     (cck_ideal_index),
        .ideal_chip      (cck_ideal_chip)
    );

    plcp_decoder u_plcp (
        .clk               (core_clk),
        .rst_n             (core_reset_n),
        .meas_start        (meas_start),
        .meas_stop         (meas_stop),
        .symbol_valid      (symbol_valid),
        .symbol_first      (symbol_first),
        .symbol_delta      (symbol_delta),
        .symbol_start_chip (symbol_start_chip),
        .header_valid      (header_valid),
        .header_error      (header_error),
        .rate              (rate),
        .short_preamble    (short_preamble),
        .packet_last_chip  (packet_last_chip),
        .sfd_found         (sfd_found),
        .header_done       (header_done),
        .header_failed     (header_failed),
        .psdu_cck          (psdu_cck),
        .cck_expected      (cck_expected),
        .psdu_first_chip   (psdu_first_chip),
        .last_chip         (last_chip)
    );

    // ------------------------------------------------------------------------
    // Chip buffer
    // ------------------------------------------------------------------------

    logic                   chip_write_valid;
    logic [11:0]            chip_write_address;
    logic [30:0]            chip_write_word;
    logic                   chip_write_ready;
    logic                   chip_write_done;
    logic                   pass_start;
    logic [12:0]            pass_chips;
    logic [LANES-1:0]       lane_valid;
    logic [LANES-1:0][31:0] lane_word;
    logic [10:0]            lane_local;
    logic                   pass_last;

    chip_respreader u_respreader (
        .clk                (core_clk),
        .rst_n              (core_reset_n),
        .meas_start         (meas_start),
        .meas_stop          (meas_stop),
        .window_start       (window_start),
        .window_length      (window_length),
        .window_last_chip   (window_last_chip),
        .chip_valid         (chip_valid),
        .chip_i             (chip_i),
        .chip_q             (chip_q),
        .chip_index         (chip_index),
        .barker_ideal_valid (barker_ideal_valid),
        .barker_ideal_index (barker_ideal_index),
        .barker_ideal_chip  (barker_ideal_chip),
        .cck_ideal_valid    (cck_ideal_valid),
        .cck_ideal_index    (cck_ideal_index),
        .cck_ideal_chip     (cck_ideal_chip),
        .axis               (axis),
        .header_done        (header_done),
        .header_failed      (header_failed),
        .last_chip          (last_chip),
        .write_valid        (chip_write_valid),
        .write_address      (chip_write_address),
        .write_word         (chip_write_word),
        .write_ready        (chip_write_ready),
        .write_done         (chip_write_done),
        .window_done        (window_done),
        .window_chips       (window_chips),
        .packet_short       (packet_short)
    );

    chip_buffer #(
        .LANES (LANES)
    ) u_chip_buffer (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .write_valid   (chip_write_valid),
        .write_address (chip_write_address),
        .write_word    (chip_write_word),
        .write_ready   (chip_write_ready),
        .write_done    (chip_write_done),
        .pass_start    (pass_start),
        .pass_chips    (pass_chips),
        .lane_valid    (lane_valid),
        .lane_word     (lane_word),
        .lane_local    (lane_local),
        .pass_last     (pass_last)
    );

    // ------------------------------------------------------------------------
    // Fit engine
    // ------------------------------------------------------------------------

    logic                   pass_cycle;
    logic                   sums_clear;
    logic                   sums_mode;
    logic                   residual_clear;
    logic                   residual_mode;
    logic                   load_valid;
    logic [3:0]             load_select;
    logic [32:0]            load_data;
    logic                   next_sums_clear;
    logic                   next_load_valid;
    logic [3:0]             next_load_select;
    logic                   prestep_valid;
    logic [2:0]             prestep_index;
    logic [5:0]             read_select;
    logic [LANES-1:0][32:0] lane_read_data;
    logic [LANES-1:0][47:0] lane_evm_sum;
    logic [LANES-1:0][28:0] lane_peak_value;
    logic [LANES-1:0][10:0] lane_peak_local;
    logic [LANES-1:0][29:0] lane_gram_term;

    // Lane 0 holds a chip in every cycle of a pass
    assign pass_cycle = lane_valid[0];

    for (genvar k = 0; k < LANES; k++) begin : gen_lane
        fit_lane #(
            .LANES (LANES),
            .LANE  (k)
        ) u_lane (
            .clk              (core_clk),
            .rst_n            (core_reset_n),
            .test_enable      (scan_en),
            .cycle_valid      (pass_cycle),
            .chip_valid       (lane_valid[k]),
            .chip_word        (lane_word[k]),
            .chip_local       (lane_local),
            .sums_clear       (sums_clear),
            .sums_mode        (sums_mode),
            .residual_clear   (residual_clear),
            .residual_mode    (residual_mode),
            .load_valid       (load_valid),
            .load_select      (load_select),
            .load_data        (load_data),
            .next_sums_clear  (next_sums_clear),
            .next_load_valid  (next_load_valid),
            .next_load_select (next_load_select),
            .prestep_valid    (prestep_valid),
            .prestep_index    (prestep_index),
            .read_select      (read_select),
            .read_data        (lane_read_data[k]),
            .evm_sum          (lane_evm_sum[k]),
            .peak_value       (lane_peak_value[k]),
            .peak_local       (lane_peak_local[k]),
            .gram_term        (lane_gram_term[k])
        );
    end

    // The loops keep their applied sums in their own widths, sign-extended here
    fit_solver #(
        .LANES (LANES)
    ) u_solver (
        .clk                (core_clk),
        .rst_n              (core_reset_n),
        .test_enable        (scan_en),
        .fit_start          (fit_start),
        .fit_chips          (fit_chips),
        .fit_rate           (fit_rate),
        .fit_short          (fit_short),
        .fit_axis           (fit_axis),
        .fit_mask_valid     (fit_mask_valid),
        .fit_mask           (fit_mask),
        .residual_started   (residual_started),
        .fit_busy           (fit_busy),
        .slope_count        (slope_count),
        .theta_sum          (48'($signed(theta_sum))),
        .theta_weighted_sum (64'($signed(theta_weighted_sum))),
        .phi_sum            (48'($signed(phi_sum))),
        .phi_weighted_sum   (64'($signed(phi_weighted_sum))),
        .pass_start         (pass_start),
        .pass_chips         (pass_chips),
        .pass_cycle         (pass_cycle),
        .pass_last          (pass_last),
        .sums_clear         (sums_clear),
        .sums_mode          (sums_mode),
        .residual_clear     (residual_clear),
        .residual_mode      (residual_mode),
        .load_valid         (load_valid),
        .load_select        (load_select),
        .load_data          (load_data),
        .next_sums_clear    (next_sums_clear),
        .next_load_valid    (next_load_valid),
        .next_load_select   (next_load_select),
        .prestep_valid      (prestep_valid),
        .prestep_index      (prestep_index),
        .read_select        (read_select),
        .lane_read_data     (lane_read_data),
        .lane_evm_sum       (lane_evm_sum),
        .lane_peak_value    (lane_peak_value),
        .lane_peak_local    (lane_peak_local),
        .lane_gram_term     (lane_gram_term),
        .record_valid       (record_valid),
        .record             (record),
        .sums_cycles        (sums_cycles),
        .solve_cycles       (solve_cycles),
        .residual_cycles    (residual_cycles)
    );

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    // The loops' applied sums hold exactly the written window's chips
    applied_sums_window: assert property (@(posedge core_clk) disable iff (!core_reset_n)
        fit_start |-> (slope_count == fit_chips));

endmodule
