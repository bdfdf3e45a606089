// ============================================================================
// sample_capture.sv   input registers, sample count, word pairing
// ============================================================================

module sample_capture (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [11:0] smp_i,
    input  logic [11:0] smp_q,
    input  logic        smp_valid,

    output logic        live_valid,
    output logic [11:0] live_i,
    output logic [11:0] live_q,
    output logic [15:0] live_count,
    output logic [15:0] sample_total,
    output logic [23:0] even_sample,

    output logic        write_valid,
    output logic [47:0] write_word,
    output logic [14:0] write_index
);

    // ------------------------------------------------------------------------
    // Input registers and sample count
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            live_valid   <= 1'b0;
            live_i       <= '0;
            live_q       <= '0;
            live_count   <= '0;
            sample_total <= '0;
        end else begin
            live_valid <= smp_valid;
            if (smp_valid) begin
                live_i       <= smp_i;
                live_q       <= smp_q;
                live_count   <= sample_total;
                sample_total <= sample_total + 16'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Pairing into delay-buffer words
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            even_sample <= '0;
            write_valid <= 1'b0;
            write_word  <= '0;
            write_index <= '0;
        end else begin
            write_valid <= live_valid & live_count[0];
            if (live_valid & ~live_count[0]) begin
                even_sample <= {live_i, live_q};
            end
            if (live_valid & live_count[0]) begin
                write_word  <= {live_i, live_q, even_sample};
                write_index <= live_count[15:1];
            end
        end
    end

endmodule
