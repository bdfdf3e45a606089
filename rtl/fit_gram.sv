// ============================================================================
// fit_gram.sv   index-weighted Gram sums of the whole window
// ============================================================================

module fit_gram #(
    parameter int LANES = 4
) (
    input  logic                       clk,
    input  logic                       test_enable,
    input  logic                       clear,
    input  logic                       step,
    input  logic [LANES-1:0][9:0][2:0] lane_term,

    input  logic [3:0]                 select,
    output logic signed [14:0]         plain,
    output logic signed [25:0]         first,
    output logic signed [35:0]         second
);

    // Types as in fit_lane: 0 ci*cq, 1 ci, 2 cq, 3-4 conj(c) s, 5-6 c s,
    // 7-8 s, 9 abs(s)^2. Only 3, 4 and 9 need the second moment.
    localparam int TYPES = 10;

    // ------------------------------------------------------------------------
    // Cycle terms
    // ------------------------------------------------------------------------

    // With g = LANES J - 1 - n the reversed chip index and r = LANES - 1 - k
    // the lane's place from the end of its cycle, one cycle adds
    // T = sum t, U = sum r t and V = sum r(r-1)/2 t over the lanes.
    logic               cycle_step;
    logic signed [4:0]  cycle_plain  [TYPES];
    logic signed [5:0]  cycle_first  [TYPES];
    logic signed [6:0]  cycle_second [TYPES];

    always_ff @(posedge clk) begin
        cycle_step <= step && !clear;
        for (int t = 0; t < TYPES; t++) begin
            logic signed [4:0] plain_sum;
            logic signed [5:0] first_sum;
            logic signed [6:0] second_sum;
            plain_sum  = '0;
            first_sum  = '0;
            second_sum = '0;
            for (int k = 0; k < LANES; k++) begin
                plain_sum  = plain_sum + 5'(signed'(lane_term[k][t]));
                first_sum  = first_sum + 6'(signed'(lane_term[k][t])) * 6'(LANES - 1 - k);
                second_sum = second_sum
                           + 7'(signed'(lane_term[k][t])) * 7'((LANES - 1 - k) * (LANES - 2 - k) / 2);
            end
            cycle_plain[t]  <= plain_sum;
            cycle_first[t]  <= first_sum;
            cycle_second[t] <= second_sum;
        end
    end

    // ------------------------------------------------------------------------
    // Moments
    // ------------------------------------------------------------------------

    // Per cycle X0 += T, X1 += LANES X0 + U and
    // X2 += LANES X1 + LANES(LANES-1)/2 X0 + V, all from the old values.
    // At the end X0 = sum x, X1 = sum g x and X2 = sum g(g-1)/2 x.
    //
    // A type without a second moment keeps X1 as LANES S + Q instead, with
    // S += X0 and Q += U, so that every update is a two-operand add, and
    // the read port forms X1. S wraps like X1, so the read is exact while
    // X1 fits its 26 bits, and Q stays below 4,096 (LANES - 1) in size.
    localparam int FIRST_BITS = 16;

    // The plain sums, S and Q add with a ripple carry. Their paths end well
    // inside the cycle, and the prefix adder that synthesis builds for a
    // plain + costs about two cells more per bit.
    function automatic logic [25:0] ripple(input logic [25:0] a, input logic [25:0] b);
        logic [25:0] sum;
        logic        carry;
        carry = 1'b0;
        for (int i = 0; i < 26; i++) begin
            sum[i] = a[i] ^ b[i] ^ carry;
            carry  = (a[i] & b[i]) | (carry & (a[i] ^ b[i]));
        end
        return sum;
    endfunction

    // The X2 update is summed as rows in carry-save form down to two rows,
    // which a prefix adder of kept nodes resolves. Written as products it
    // mapped to three carry chains in series, 8.6 ns at placement, and a
    // plain + on the two rows still became a ripple carry.
    localparam int WEIGHT_0      = LANES * (LANES - 1) / 2;
    localparam int SECOND_ROWS   = 2 + $countones(LANES) + $countones(WEIGHT_0);
    localparam int PREFIX_LEVELS = 6;

    function automatic logic [1:0][35:0] second_rows(input logic [35:0] x2, input logic [25:0] x1,
                                                     input logic [14:0] x0, input logic [6:0] v);
        logic [3*SECOND_ROWS-5:0][35:0] row;
        logic [35:0]                    a;
        logic [35:0]                    b;
        logic [35:0]                    c;
        int                             count;
        row      = '0;
        row[0]   = x2;
        row[1]   = 36'(signed'(v));
        count    = 2;
        for (int i = 0; i < 16; i++) begin
            if (LANES & (1 << i)) begin
                row[count] = 36'(signed'(x1)) << i;
                count++;
            end
        end
        for (int i = 0; i < 16; i++) begin
            if (WEIGHT_0 & (1 << i)) begin
                row[count] = 36'(signed'(x0)) << i;
                count++;
            end
        end

        // Three rows in, two out, until two are left
        for (int s = 0; s < SECOND_ROWS - 2; s++) begin
            a = row[3 * s];
            b = row[3 * s + 1];
            c = row[3 * s + 2];
            row[SECOND_ROWS + 2 * s]     = a ^ b ^ c;
            row[SECOND_ROWS + 2 * s + 1] = ((a & b) | (a & c) | (b & c)) << 1;
        end
        return {row[3 * SECOND_ROWS - 5], row[3 * SECOND_ROWS - 6]};
    endfunction

    function automatic bit is_second(input int t);
        return t == 3 || t == 4 || t == 9;
    endfunction

    logic signed [14:0]           moment_0 [TYPES];
    logic signed [25:0]           moment_1 [TYPES];
    logic signed [FIRST_BITS-1:0] first_sum [TYPES];
    logic signed [35:0]           moment_2 [3];
    logic                         moment_clk;

    // The moments change only in a step or a clear, on a clock of their own
    logic moment_enable;

    assign moment_enable = clear || cycle_step;

    clock_gate u_moment_gate (
        .clk         (clk),
        .enable      (moment_enable),
        .test_enable (test_enable),
        .gated_clk   (moment_clk)
    );

    // Sum and carry rows into a Brent-Kung prefix: groups of 2, 4, ... 32
    // bits on the way up, then the bits between them on the way down
    logic [35:0] second_next [3];

    // Whether a join on the way up or down reads the propagate of the group
    // of 2^level bits that ends at bit i
    function automatic bit propagate_read(input int level, input int i);
        bit up_own;
        bit up_lower;
        bit down;
        up_own   = level < PREFIX_LEVELS && (i + 1) % (2 << level) == 0;
        up_lower = level < PREFIX_LEVELS && i + (1 << level) < 36 && (i + 1 + (1 << level)) % (2 << level) == 0;
        down     = level <= PREFIX_LEVELS - 2 && (i + 1) % (2 << level) == (1 << level) && i >= (2 << level);
        return up_own || up_lower || down;
    endfunction

    for (genvar m = 0; m < 3; m++) begin : gen_second
        localparam int T = (m == 2) ? 9 : m + 3;

        logic [1:0][35:0]                     rows;
        logic [2*PREFIX_LEVELS-1:0][35:0]     group_generate;
        logic [PREFIX_LEVELS:0][35:0]         group_propagate;

        assign rows               = second_rows(moment_2[m], moment_1[T], moment_0[T], cycle_second[T]);
        assign group_generate[0]  = rows[0] & rows[1];
        assign group_propagate[0] = rows[0] ^ rows[1];

        for (genvar level = 0; level < PREFIX_LEVELS; level++) begin : gen_up
            for (genvar i = 0; i < 36; i++) begin : gen_bit
                if ((i + 1) % (2 << level) == 0) begin : gen_join
                    localparam int J = i - (1 << level);
                    (* keep *) logic node;
                    assign node                          = group_generate[level][i]
                                                         | (group_propagate[level][i] & group_generate[level][J]);
                    assign group_generate[level + 1][i]  = node;
                    if (propagate_read(level + 1, i)) begin : gen_read
                        (* keep *) logic propagate_node;
                        assign propagate_node                = group_propagate[level][i] & group_propagate[level][J];
                        assign group_propagate[level + 1][i] = propagate_node;
                    end else begin : gen_unread
                        assign group_propagate[level + 1][i] = 1'b0;
                    end
                end else begin : gen_pass
                    assign group_generate[level + 1][i]  = group_generate[level][i];
                    assign group_propagate[level + 1][i] = group_propagate[level][i];
                end
            end
        end

        for (genvar step = 0; step < PREFIX_LEVELS - 1; step++) begin : gen_down
            localparam int STAGE = PREFIX_LEVELS + 1 + step;
            localparam int LEVEL = PREFIX_LEVELS - 2 - step;
            for (genvar i = 0; i < 36; i++) begin : gen_bit
                if ((i + 1) % (2 << LEVEL) == (1 << LEVEL) && i >= (2 << LEVEL)) begin : gen_join
                    localparam int J = i - (1 << LEVEL);
                    (* keep *) logic node;
                    assign node                      = group_generate[STAGE - 1][i]
                                                     | (group_propagate[LEVEL][i] & group_generate[STAGE - 1][J]);
                    assign group_generate[STAGE][i] = node;
                end else begin : gen_pass
                    assign group_generate[STAGE][i] = group_generate[STAGE - 1][i];
                end
            end
        end

        assign second_next[m] = group_propagate[0] ^ {group_generate[2*PREFIX_LEVELS-1][34:0], 1'b0};
    end

    always_ff @(posedge moment_clk) begin
        for (int t = 0; t < TYPES; t++) begin
            if (clear) begin
                moment_0[t] <= '0;
                moment_1[t] <= '0;
                if (!is_second(t)) begin
                    first_sum[t] <= '0;
                end
            end else if (is_second(t)) begin
                moment_0[t] <= 15'(ripple(26'(moment_0[t]), 26'(cycle_plain[t])));
                moment_1[t] <= moment_1[t] + 26'(moment_0[t]) * 26'(LANES) + 26'(cycle_first[t]);
            end else begin
                moment_0[t]  <= 15'(ripple(26'(moment_0[t]), 26'(cycle_plain[t])));
                moment_1[t]  <= ripple(moment_1[t], 26'(moment_0[t]));
                first_sum[t] <= FIRST_BITS'(ripple(26'(first_sum[t]), 26'(cycle_first[t])));
            end
        end
        for (int m = 0; m < 3; m++) begin
            if (clear) begin
                moment_2[m] <= '0;
            end else begin
                moment_2[m] <= second_next[m];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read port
    // ------------------------------------------------------------------------

    // The solver holds a select for at least three cycles before it takes
    // the first moment, and the moments are still by then, so X1 is read
    // through two register stages: the selection, then LANES S + Q.
    logic signed [25:0]           read_sum;
    logic signed [FIRST_BITS-1:0] read_index;
    logic                         read_split;

    always_ff @(posedge clk) begin
        read_sum   <= '0;
        read_index <= '0;
        read_split <= 1'b0;
        for (int t = 0; t < TYPES; t++) begin
            if (select == 4'(t)) begin
                read_sum <= moment_1[t];
                if (!is_second(t)) begin
                    read_index <= first_sum[t];
                    read_split <= 1'b1;
                end
            end
        end
        first <= read_split ? read_sum * 26'(LANES) + 26'(read_index) : read_sum;
    end

    always_comb begin
        plain = '0;
        for (int t = 0; t < TYPES; t++) begin
            if (select == 4'(t)) begin
                plain = moment_0[t];
            end
        end
        case (select)
            4'd3:    second = moment_2[0];
            4'd4:    second = moment_2[1];
            4'd9:    second = moment_2[2];
            default: second = '0;
        endcase
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    logic signed [25:0] first_direct;

    always_comb begin
        first_direct = '0;
        for (int t = 0; t < TYPES; t++) begin
            if (select == 4'(t)) begin
                first_direct = is_second(t) ? moment_1[t] : moment_1[t] * 26'(LANES) + 26'(first_sum[t]);
            end
        end
    end

    first_settled: assert property (@(posedge clk)
        (select == $past(select, 1)) && (select == $past(select, 2))
        && !$past(moment_enable, 1) && !$past(moment_enable, 2)
        |-> (first == first_direct));

endmodule
