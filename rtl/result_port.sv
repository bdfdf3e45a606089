// ============================================================================
// result_port.sv   one-record valid/ready result output
// ============================================================================

module result_port (
    input  logic              clk,
    input  logic              rst_n,

    input  logic              record_valid,
    input  logic [13:0][31:0] record,
    output logic              drop_event,

    output logic [31:0]       res_data,
    output logic              res_valid,
    input  logic              res_ready
);

    logic [13:0][31:0] words;
    logic [3:0]        word_index;
    logic              load;
    logic              advance;

    // A record enters only when the previous one has left whole
    assign load       = record_valid && !res_valid;
    assign advance    = res_valid && res_ready;
    assign drop_event = record_valid && res_valid;
    assign res_data   = words[0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_index <= 4'd0;
            res_valid  <= 1'b0;
        end else if (load) begin
            word_index <= 4'd0;
            res_valid  <= 1'b1;
        end else if (advance) begin
            word_index <= (word_index == 4'd13) ? 4'd0 : word_index + 4'd1;
            res_valid  <= (word_index != 4'd13);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            words <= '0;
        end else if (load) begin
            words <= record;
        end else if (advance) begin
            words <= {32'd0, words[13:1]};
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    index_in_record: assert property (@(posedge clk) disable iff (!rst_n)
        word_index <= 4'd13);

endmodule
