// ============================================================================
// register_file.sv   host registers, counters and result view
// ============================================================================

module register_file #(
    parameter int LANES = 4
) (
    input  logic             clk,
    input  logic             rst_n,

    input  logic             request,
    input  logic [9:0]       address,
    input  logic             write,
    input  logic [31:0]      wdata,
    input  logic [3:0]       strobe,
    output logic             acknowledge,
    output logic [31:0]      read_data,

    output logic             ctrl_enable,
    output logic             ctrl_mask_enable,
    output logic [12:0]      window_length,
    output logic [11:0]      window_start,
    output logic [15:0]      detect_power,
    output logic [7:0]       detect_peak,
    output logic [15:0]      loops,
    output logic [15:0]      mask_blocks,

    input  logic             busy,
    input  logic             measuring,
    input  logic             skip_event,
    input  logic             header_error_event,
    input  logic             drop_event,
    input  logic             lag_valid,
    input  logic [15:0]      lag,

    input  logic             record_valid,
    input  logic [13:0][31:0] record,
    input  logic [15:0]      sums_cycles,
    input  logic [15:0]      solve_cycles,
    input  logic [15:0]      residual_cycles,

    output logic             irq_level
);

    // ------------------------------------------------------------------------
    // Word offsets
    // ------------------------------------------------------------------------

    localparam logic [9:0] ID              = 10'h000;
    localparam logic [9:0] CTRL            = 10'h001;
    localparam logic [9:0] WINDOW          = 10'h002;
    localparam logic [9:0] DETECT          = 10'h003;
    localparam logic [9:0] LOOPS           = 10'h004;
    localparam logic [9:0] MASK            = 10'h005;
    localparam logic [9:0] IRQ_ENABLE      = 10'h006;
    localparam logic [9:0] STATUS          = 10'h007;
    localparam logic [9:0] PACKETS         = 10'h008;
    localparam logic [9:0] SKIPPED         = 10'h009;
    localparam logic [9:0] HEADER_ERRORS   = 10'h00A;
    localparam logic [9:0] DROPPED         = 10'h00B;
    localparam logic [9:0] SUMS_CYCLES     = 10'h00C;
    localparam logic [9:0] SOLVE_CYCLES    = 10'h00D;
    localparam logic [9:0] RESIDUAL_CYCLES = 10'h00E;
    localparam logic [9:0] LAG             = 10'h00F;
    localparam logic [9:0] RESULT0         = 10'h010;

    localparam logic [7:0] REVISION = 8'h01;

    // ------------------------------------------------------------------------
    // Request handshake
    // ------------------------------------------------------------------------

    // The request synchronizer resets to 1, so after a core reset the request
    // must be seen low before anything executes. A request raised before the
    // reset is never executed afterwards.
    logic request_seen;
    logic armed;
    logic execute;

    synchronizer #(.RESET_VALUE(1'b1)) u_request_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (request),
        .data_out (request_seen)
    );

    assign execute = armed && request_seen && !acknowledge;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed       <= 1'b0;
            acknowledge <= 1'b0;
        end else begin
            if (!request_seen) begin
                armed <= 1'b1;
            end
            if (execute) begin
                acknowledge <= 1'b1;
            end else if (!request_seen) begin
                acknowledge <= 1'b0;
            end
        end
    end

    logic write_strobe;
    logic [31:0] byte_mask;

    assign write_strobe = execute && write;
    assign byte_mask    = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};


    // ------------------------------------------------------------------------
    // Control registers
    // ------------------------------------------------------------------------

    logic [31:0] ctrl_word;
    logic [31:0] window_word;
    logic [31:0] detect_word;
    logic [31:0] loops_word;
    logic [31:0] mask_word;
    logic [31:0] irq_word;
    logic [3:0]  irq_enable;

    assign ctrl_word   = {30'd0, ctrl_mask_enable, ctrl_enable};
    assign window_word = {4'd0, window_start, 3'd0, window_length};
    assign detect_word = {8'd0, detect_peak, detect_power};
    assign loops_word  = {16'd0, loops};
    assign mask_word   = {16'd0, mask_blocks};
    assign irq_word    = {28'd0, irq_enable};

    // Byte strobes merged into the current value
    logic [31:0] ctrl_next;
    logic [31:0] window_next;
    logic [31:0] detect_next;
    logic [31:0] loops_next;
    logic [31:0] mask_next;
    logic [31:0] irq_next;

    assign ctrl_next   = (ctrl_word & ~byte_mask) | (wdata & byte_mask);
    assign window_next = (window_word & ~byte_mask) | (wdata & byte_mask);
    assign detect_next = (detect_word & ~byte_mask) | (wdata & byte_mask);
    assign loops_next  = (loops_word & ~byte_mask) | (wdata & byte_mask);
    assign mask_next   = (mask_word & ~byte_mask) | (wdata & byte_mask);
    assign irq_next    = (irq_word & ~byte_mask) | (wdata & byte_mask);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctrl_enable      <= 1'b1;
            ctrl_mask_enable <= 1'b1;
            window_length    <= 13'h1000;
            window_start     <= 12'h100;
            detect_power     <= 16'h0040;
            detect_peak      <= 8'h64;
            loops            <= 16'h93A4;
            mask_blocks      <= 16'h0100;
            irq_enable       <= 4'h0;
        end else if (write_strobe) begin
            case (address)
                CTRL: begin
                    {ctrl_mask_enable, ctrl_enable} <= ctrl_next[1:0];
                end
                WINDOW: begin
                    window_length <= window_next[12:0];
                    window_start  <= window_next[27:16];
                end
                DETECT: begin
                    detect_power <= detect_next[15:0];
                    detect_peak  <= detect_next[23:16];
                end
                LOOPS: begin
                    loops <= loops_next[15:0];
                end
                MASK: begin
                    mask_blocks <= mask_next[15:0];
                end
                IRQ_ENABLE: begin
                    irq_enable <= irq_next[3:0];
                end
                default: begin
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Status and interrupt
    // ------------------------------------------------------------------------

    logic [3:0] status_events;
    logic [3:0] status_sticky;
    logic [3:0] status_clear;

    assign status_events = {drop_event, header_error_event, skip_event, record_valid};
    assign status_clear  = (write_strobe && (address == STATUS) && strobe[0]) ? wdata[3:0] : 4'd0;

    // An event in the cycle of the clearing write wins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_sticky <= 4'd0;
            irq_level     <= 1'b0;
        end else begin
            status_sticky <= status_events | (status_sticky & ~status_clear);
            irq_level     <= |(status_sticky & irq_enable);
        end
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    logic [31:0] packets_count;
    logic [31:0] skipped_count;
    logic [31:0] header_error_count;
    logic [31:0] dropped_count;
    logic [15:0] lag_value;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            packets_count      <= 32'd0;
            skipped_count      <= 32'd0;
            header_error_count <= 32'd0;
            dropped_count      <= 32'd0;
            lag_value          <= 16'd0;
        end else begin
            if (record_valid) begin
                packets_count <= packets_count + 32'd1;
            end
            if (skip_event) begin
                skipped_count <= skipped_count + 32'd1;
            end
            if (header_error_event) begin
                header_error_count <= header_error_count + 32'd1;
            end
            if (drop_event) begin
                dropped_count <= dropped_count + 32'd1;
            end
            if (lag_valid) begin
                lag_value <= lag;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    // The held address is decoded into a one-hot select register while the
    // synchronized request is low. Its last load is at the edge at which the
    // request leaves the synchronizer, at least one period after the address
    // was launched, and read_data loads from it only in the cycle after.
    // RESULT reads the solver's record in place. The solver changes it only
    // in the record_valid cycle, so a read never sees a half-formed record.
    localparam int SOURCES     = 30;
    localparam int GROUPS      = 4;
    localparam int GROUP_WORDS = 8;

    logic [SOURCES-1:0] read_select;
    logic [31:0]        read_source [SOURCES];
    logic [31:0]        read_value;

    always_ff @(posedge clk) begin
        if (!request_seen) begin
            for (int k = 0; k < SOURCES; k++) begin
                read_select[k] <= (address == 10'(k));
            end
        end
    end

    always_comb begin
        read_source[int'(ID)]                     = {16'h0B11, REVISION, 8'(LANES)};
        read_source[int'(CTRL)]                   = ctrl_word;
        read_source[int'(WINDOW)]                 = window_word;
        read_source[int'(DETECT)]                 = detect_word;
        read_source[int'(LOOPS)]                  = loops_word;
        read_source[int'(MASK)]                   = mask_word;
        read_source[int'(IRQ_ENABLE)]             = irq_word;
        read_source[int'(STATUS)]                 = {22'd0, measuring, busy, 4'd0, status_sticky};
        read_source[int'(PACKETS)]                = packets_count;
        read_source[int'(SKIPPED)]                = skipped_count;
        read_source[int'(HEADER_ERRORS)]          = header_error_count;
        read_source[int'(DROPPED)]                = dropped_count;
        read_source[int'(SUMS_CYCLES)]            = {16'd0, sums_cycles};
        read_source[int'(SOLVE_CYCLES)]           = {16'd0, solve_cycles};
        read_source[int'(RESIDUAL_CYCLES)]        = {16'd0, residual_cycles};
        read_source[int'(LAG)]                    = {16'd0, lag_value};
        for (int w = 0; w < 14; w++) begin
            read_source[int'(RESULT0) + w] = record[w];
        end
    end

    // Each group of eight words is muxed on its own kept net, next to its
    // sources. As one flat AND-OR, synthesis strung the 30 sources into a
    // chain of nine gates that zigzagged across the north band, 9.2 ns at
    // placement.
    logic [31:0] group_value [GROUPS];

    for (genvar g = 0; g < GROUPS; g++) begin : gen_group
        (* keep *) logic [31:0] node;

        always_comb begin
            node = 32'd0;
            for (int w = 0; w < GROUP_WORDS && g * GROUP_WORDS + w < SOURCES; w++) begin
                node = node | (read_source[g * GROUP_WORDS + w] & {32{read_select[g * GROUP_WORDS + w]}});
            end
        end

        assign group_value[g] = node;
    end

    always_comb begin
        read_value = 32'd0;
        for (int g = 0; g < GROUPS; g++) begin
            read_value = read_value | group_value[g];
        end
    end

    // No reset: a read acknowledged just before a core reset must still
    // return its data, because the APB side may complete it from the
    // acknowledge already in its synchronizer.
    always_ff @(posedge clk) begin
        if (execute && !write) begin
            read_data <= read_value;
        end
    end

endmodule
