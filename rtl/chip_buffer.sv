// ============================================================================
// chip_buffer.sv   window store in eight SRAMs, lane read port
// ============================================================================

module chip_buffer #(
    parameter int LANES = 4
) (
    input  logic                   clk,
    input  logic                   rst_n,

    input  logic                   write_valid,
    input  logic [11:0]            write_address,
    input  logic [30:0]            write_word,
    output logic                   write_ready,
    output logic                   write_done,

    input  logic                   pass_start,
    input  logic [12:0]            pass_chips,
    output logic [LANES-1:0]       lane_valid,
    output logic [LANES-1:0][31:0] lane_word,
    output logic [10:0]            lane_local,
    output logic                   pass_last
);

    localparam int MACROS = 8;

    // ------------------------------------------------------------------------
    // Write holding register
    // ------------------------------------------------------------------------

    // The macros take their write data straight from hold_word, so the writer
    // is held off for one more cycle while a write is at the macro pins.
    logic        hold_valid;
    logic [11:0] hold_address;
    logic [30:0] hold_word;
    logic [31:0] macro_write_word;
    logic        write_issue;

    // write_done is high while a write is at the macro pins
    assign write_ready = !hold_valid && !write_done;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_valid <= 1'b0;
            write_done <= 1'b0;
        end else begin
            write_done <= write_issue;
            if (write_valid) begin
                hold_valid <= 1'b1;
            end else if (write_issue) begin
                hold_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (write_valid) begin
            hold_address <= write_address;
            hold_word    <= write_word;
        end
    end

    // Every stored word has its valid flag (bit 30) set. The flag is a
    // constant at the macro pins rather than a held bit, so that the pins
    // are defined before the first write.
    assign macro_write_word = {hold_word[30], 1'b1, hold_word[29:0]};

    // ------------------------------------------------------------------------
    // Pass requests
    // ------------------------------------------------------------------------

    // pass_start is registered into the request state, which then asks for
    // chips request_base .. request_base + LANES - 1 in each cycle.
    logic             request_active;
    logic [LANES-1:0] request_lanes;
    logic [11:0]      request_base;
    logic [12:0]      request_left;
    logic [10:0]      request_local;
    logic             request_final;

    assign request_final = (request_left <= 13'(LANES));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_active <= 1'b0;
            request_lanes  <= '0;
        end else if (pass_start) begin
            request_active <= (pass_chips != 13'd0);
            for (int k = 0; k < LANES; k++) begin
                request_lanes[k] <= (pass_chips > 13'(k));
            end
        end else if (request_active) begin
            request_active <= !request_final;
            for (int k = 0; k < LANES; k++) begin
                request_lanes[k] <= (request_left > 13'(LANES + k));
            end
        end
    end

    always_ff @(posedge clk) begin
        if (pass_start) begin
            request_base  <= 12'd0;
            request_left  <= pass_chips;
            request_local <= 11'd0;
        end else if (request_active) begin
            request_base  <= request_base + 12'(LANES);
            request_left  <= request_left - 13'(LANES);
            request_local <= request_local + 11'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Macros
    // ------------------------------------------------------------------------

    // Chip n lies in macro n mod 8 at address n / 8. Reads win, and a write
    // waits for a cycle in which its macro is not read.
    logic [MACROS-1:0] macro_read;
    logic [MACROS-1:0] macro_write;
    logic [MACROS-1:0] macro_enable;
    logic [MACROS-1:0] macro_write_enable;
    logic [8:0]        macro_address [MACROS];
    logic [8:0]        read_address [MACROS];
    logic [8:0]        request_row;
    logic [8:0]        request_row_next;
    logic [31:0]       macro_read_data [MACROS];
    logic [31:0]       read_register [MACROS];

    assign request_row      = request_base[11:3];
    assign request_row_next = request_base[11:3] + 9'd1;

    always_comb begin
        for (int m = 0; m < MACROS; m++) begin
            logic [2:0] offset;
            offset          = 3'(m) - request_base[2:0];
            macro_read[m]   = request_active && (int'(offset) < LANES) && request_lanes[offset];
            read_address[m] = (3'(m) < request_base[2:0]) ? request_row_next : request_row;
            macro_write[m]  = hold_valid && (hold_address[2:0] == 3'(m)) && !macro_read[m];
        end
    end

    assign write_issue = |macro_write;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            macro_enable       <= '0;
            macro_write_enable <= '0;
        end else begin
            macro_enable       <= macro_read | macro_write;
            macro_write_enable <= macro_write;
        end
    end

    always_ff @(posedge clk) begin
        for (int m = 0; m < MACROS; m++) begin
            macro_address[m] <= macro_read[m] ? read_address[m] : hold_address[11:3];
        end
    end

    for (genvar m = 0; m < MACROS; m++) begin : gen_macro
        sram_512x32 u_sram (
            .clk        (clk),
            .enable     (macro_enable[m]),
            .write      (macro_write_enable[m]),
            .address    (macro_address[m]),
            .write_data (macro_write_word),
            .read_data  (macro_read_data[m])
        );

        always_ff @(posedge clk) begin
            read_register[m] <= macro_read_data[m];
        end
    end

    // ------------------------------------------------------------------------
    // Pass control, aligned with the read registers
    // ------------------------------------------------------------------------

    // Request, macro read and read register take one cycle each
    logic [LANES-1:0] sram_lanes, read_lanes;
    logic [2:0]       sram_base, read_base;
    logic [10:0]      sram_local, read_local;
    logic             sram_last, read_last;
    logic [LANES-1:0] issued_lanes;
    logic [2:0]       issued_base;
    logic [10:0]      issued_local;
    logic             issued_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issued_lanes <= '0;
            issued_last  <= 1'b0;
            sram_lanes   <= '0;
            sram_last    <= 1'b0;
            read_lanes   <= '0;
            read_last    <= 1'b0;
        end else begin
            issued_lanes <= request_active ? request_lanes : '0;
            issued_last  <= request_active && request_final;
            sram_lanes   <= issued_lanes;
            sram_last    <= issued_last;
            read_lanes   <= sram_lanes;
            read_last    <= sram_last;
        end
    end

    always_ff @(posedge clk) begin
        issued_base  <= request_base[2:0];
        issued_local <= request_local;
        sram_base    <= issued_base;
        sram_local   <= issued_local;
        read_base    <= sram_base;
        read_local   <= sram_local;
    end

    // ------------------------------------------------------------------------
    // Lane selection
    // ------------------------------------------------------------------------

    if (LANES == 4) begin : gen_pair_select
        // Lane k alternates between macros k and k + 4
        for (genvar k = 0; k < LANES; k++) begin : gen_lane
            assign lane_word[k] = read_base[2] ? read_register[k + 4] : read_register[k];
        end

        assign lane_valid = read_lanes;
        assign lane_local = read_local;
        assign pass_last  = read_last;
    end else begin : gen_registered_select
        // Every lane can need every macro, so the selection gets its own stage
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                lane_valid <= '0;
                pass_last  <= 1'b0;
            end else begin
                lane_valid <= read_lanes;
                pass_last  <= read_last;
            end
        end

        always_ff @(posedge clk) begin
            lane_local <= read_local;
            for (int k = 0; k < LANES; k++) begin
                lane_word[k] <= read_register[3'(read_base + 3'(k))];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    write_overrun: assert property (@(posedge clk) disable iff (!rst_n)
        !(write_valid && !write_ready));

endmodule
