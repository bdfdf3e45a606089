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

    // Types whose terms are -1, 0 or +1
    function automatic bit is_unit(input int t);
        return t <= 2 || t == 7 || t == 8;
    endfunction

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
                logic signed [2:0] term;
                term       = is_unit(t) ? 3'(signed'(lane_term[k][t][1:0])) : signed'(lane_term[k][t]);
                plain_sum  = plain_sum + 5'(term);
                first_sum  = first_sum + 6'(term) * 6'(LANES - 1 - k);
                second_sum = second_sum + 7'(term) * 7'((LANES - 1 - k) * (LANES - 2 - k) / 2);
            end
            cycle_plain[t]  <= plain_sum;
            cycle_first[t]  <= first_sum;
            cycle_second[t] <= second_sum;
        end
    end

    // ------------------------------------------------------------------------
    // Moments
    // ------------------------------------------------------------------------

    // With a = cycles to go after a step, the moments are X0 = sum T,
    // X1 = LANES S + Q and X2 = LANES^2 SS + LANES QQ + LANES(LANES-1)/2 S + W,
    // where per step S += X0, Q += U, SS += S, QQ += Q and W += V, all from
    // the old values. Every update is then a two-operand add, and the read
    // port forms X1 and X2. Only types 3, 4 and 9 keep SS, QQ and W.
    //
    // Each register holds its true value, so the read is exact. The widths
    // follow from a window of at most 4,096 chips in CYCLES steps and terms
    // of at most 1 in size for ci*cq, ci, cq and s, and 2 for the others.
    localparam longint CYCLES = (4096 + LANES - 1) / LANES;

    function automatic int signed_bits(input longint bound);
        return $clog2(bound + 1) + 1;
    endfunction

    function automatic longint plain_bound(input int size);
        return size * 4096;
    endfunction

    function automatic longint sum_bound(input int size);
        return size * LANES * CYCLES * (CYCLES - 1) / 2;
    endfunction

    function automatic longint first_bound(input int size);
        return size * CYCLES * LANES * (LANES - 1) / 2;
    endfunction

    localparam int PLAIN_BITS   = signed_bits(plain_bound(2));
    localparam int SUM_BITS     = signed_bits(sum_bound(2));
    localparam int FIRST_BITS   = signed_bits(first_bound(2));
    localparam int UNIT_PLAIN   = signed_bits(plain_bound(1));
    localparam int UNIT_SUM     = signed_bits(sum_bound(1));
    localparam int UNIT_FIRST   = signed_bits(first_bound(1));
    localparam int SUM_2_BITS   = signed_bits(2 * LANES * CYCLES * (CYCLES - 1) * (CYCLES - 2) / 6);
    localparam int FIRST_2_BITS = signed_bits(first_bound(2) * (CYCLES - 1) / 2);
    localparam int THIRD_BITS   = signed_bits(2 * CYCLES * LANES * (LANES - 1) * (LANES - 2) / 6);

    // Most moments add with a ripple carry, because the prefix adder that
    // synthesis builds for a plain + costs about two cells more per bit.
    // S of every type and QQ use a plain +, because the ripple through
    // their loaded carry chains took the whole cycle.
    function automatic logic [35:0] ripple(input logic [35:0] a, input logic [35:0] b);
        logic [35:0] sum;
        logic        carry;
        carry = 1'b0;
        for (int i = 0; i < 36; i++) begin
            sum[i] = a[i] ^ b[i] ^ carry;
            carry  = (a[i] & b[i]) | (carry & (a[i] ^ b[i]));
        end
        return sum;
    endfunction

    // SS adds in two halves, with the carry between them registered, so
    // that its carry chain is half as long. SS is then its register plus
    // the pending carry at SUM_2_SPLIT, which the read adds. The register
    // alone stays more than 2^SUM_2_SPLIT inside its range, so its value
    // as a signed number is exact.
    localparam int SUM_2_SPLIT = SUM_2_BITS / 2;

    // Upper half of S as an addend of SS, sign-extended
    function automatic logic [SUM_2_BITS-SUM_2_SPLIT-1:0] sum_2_addend(input logic signed [SUM_BITS-1:0] sum);
        logic signed [SUM_2_BITS-1:0] extended;
        extended = SUM_2_BITS'(sum);
        return extended[SUM_2_BITS-1:SUM_2_SPLIT];
    endfunction

    function automatic int second_index(input int t);
        return (t == 9) ? 2 : t - 3;
    endfunction

    function automatic bit is_second(input int t);
        return t == 3 || t == 4 || t == 9;
    endfunction

    logic signed [PLAIN_BITS-1:0]   moment_0  [TYPES];
    logic signed [SUM_BITS-1:0]     sum_1     [TYPES];
    logic signed [FIRST_BITS-1:0]   first_sum [TYPES];
    logic signed [SUM_2_BITS-1:0]   sum_2     [3];
    logic [2:0]                     sum_2_carry;
    logic signed [FIRST_2_BITS-1:0] first_2   [3];
    logic signed [THIRD_BITS-1:0]   third_sum [3];

    // The moments change only in a step or a clear, on a clock of their own
    logic moment_enable;
    logic moment_clk;

    assign moment_enable = clear || cycle_step;

    clock_gate u_moment_gate (
        .clk         (clk),
        .enable      (moment_enable),
        .test_enable (test_enable),
        .gated_clk   (moment_clk)
    );

    always_ff @(posedge moment_clk) begin
        logic [36:0] sum_2_low;
        logic [36:0] sum_2_high;

        for (int t = 0; t < TYPES; t++) begin
            if (clear) begin
                moment_0[t]  <= '0;
                sum_1[t]     <= '0;
                first_sum[t] <= '0;
            end else if (is_unit(t)) begin
                moment_0[t]  <= PLAIN_BITS'(signed'(UNIT_PLAIN'(ripple(36'(moment_0[t]), 36'(cycle_plain[t])))));
                sum_1[t]     <= SUM_BITS'(signed'(UNIT_SUM'(sum_1[t] + SUM_BITS'(moment_0[t]))));
                first_sum[t] <= FIRST_BITS'(signed'(UNIT_FIRST'(ripple(36'(first_sum[t]), 36'(cycle_first[t])))));
            end else if (!is_second(t)) begin
                moment_0[t]  <= PLAIN_BITS'(ripple(36'(moment_0[t]), 36'(cycle_plain[t])));
                sum_1[t]     <= SUM_BITS'(ripple(36'(sum_1[t]), 36'(moment_0[t])));
                first_sum[t] <= FIRST_BITS'(ripple(36'(first_sum[t]), 36'(cycle_first[t])));
            end else begin
                moment_0[t]  <= PLAIN_BITS'(ripple(36'(moment_0[t]), 36'(cycle_plain[t])));
                sum_1[t]     <= sum_1[t] + SUM_BITS'(moment_0[t]);
                first_sum[t] <= FIRST_BITS'(ripple(36'(first_sum[t]), 36'(cycle_first[t])));
            end
        end
        for (int t = 0; t < TYPES; t++) begin
            if (is_second(t)) begin
                if (clear) begin
                    sum_2[second_index(t)]       <= '0;
                    sum_2_carry[second_index(t)] <= 1'b0;
                    first_2[second_index(t)]     <= '0;
                    third_sum[second_index(t)]   <= '0;
                end else begin
                    sum_2_low  = 37'(sum_2[second_index(t)][SUM_2_SPLIT-1:0]) + 37'(sum_1[t][SUM_2_SPLIT-1:0]);
                    sum_2_high = 37'(sum_2[second_index(t)][SUM_2_BITS-1:SUM_2_SPLIT]) + 37'(sum_2_addend(sum_1[t]))
                               + 37'(sum_2_carry[second_index(t)]);
                    sum_2[second_index(t)]       <= {sum_2_high[SUM_2_BITS-SUM_2_SPLIT-1:0],
                                                     sum_2_low[SUM_2_SPLIT-1:0]};
                    sum_2_carry[second_index(t)] <= sum_2_low[SUM_2_SPLIT];
                    first_2[second_index(t)]     <= first_2[second_index(t)] + FIRST_2_BITS'(first_sum[t]);
                    third_sum[second_index(t)]   <= THIRD_BITS'(ripple(36'(third_sum[second_index(t)]),
                                                                       36'(cycle_second[t])));
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read port
    // ------------------------------------------------------------------------

    // The solver holds a select for at least three cycles before it takes
    // the first moment, and the moments are still by then, so X1 is read
    // through two register stages: the selection, then LANES S + Q.
    logic signed [SUM_BITS-1:0]   read_sum;
    logic signed [FIRST_BITS-1:0] read_index;

    always_ff @(posedge clk) begin
        read_sum   <= '0;
        read_index <= '0;
        for (int t = 0; t < TYPES; t++) begin
            if (select == 4'(t)) begin
                read_sum   <= sum_1[t];
                read_index <= first_sum[t];
            end
        end
        first <= 26'(read_sum) * 26'(LANES) + 26'(read_index);
    end

    always_comb begin
        plain = '0;
        for (int t = 0; t < TYPES; t++) begin
            if (select == 4'(t)) begin
                plain = moment_0[t];
            end
        end
    end

    // X2 is summed as rows in carry-save form down to two rows, which a
    // prefix adder of kept nodes resolves into a register. Written as
    // products it mapped to carry chains in series, and a plain + on the
    // two rows still became a ripple carry.
    localparam int SQUARE_WEIGHT = LANES * LANES;
    localparam int PAIR_WEIGHT   = LANES * (LANES - 1) / 2;
    localparam int SECOND_ROWS   = 2 + 2 * $countones(SQUARE_WEIGHT) + $countones(LANES) + $countones(PAIR_WEIGHT);

    // Each row enters with its sign bit inverted and no sign extension,
    // which adds 2^(width - 1) to it, and one constant row takes all of
    // these back. The rows' upper bits are then constants.
    function automatic logic [35:0] offset_row(input logic [35:0] value, input int width, input int shift);
        logic [35:0] row;
        row            = value & ((36'd1 << width) - 36'd1);
        row[width - 1] = !row[width - 1];
        return row << shift;
    endfunction

    function automatic logic [35:0] row_correction();
        logic [35:0] total;
        total = -(36'd1 << (THIRD_BITS - 1));
        for (int i = 0; i < 16; i++) begin
            if (SQUARE_WEIGHT & (1 << i)) begin
                total = total - (36'd1 << (SUM_2_BITS - 1 + i));
            end
            if (LANES & (1 << i)) begin
                total = total - (36'd1 << (FIRST_2_BITS - 1 + i));
            end
            if (PAIR_WEIGHT & (1 << i)) begin
                total = total - (36'd1 << (SUM_BITS - 1 + i));
            end
        end
        return total;
    endfunction
    localparam int PREFIX_LEVELS = 6;

    function automatic logic [1:0][35:0] second_rows(input logic [35:0] square_sum, input logic square_carry,
                                                     input logic [35:0] index_sum, input logic [35:0] pair_sum,
                                                     input logic [35:0] third);
        logic [3*SECOND_ROWS-5:0][35:0] row;
        logic [35:0]                    a;
        logic [35:0]                    b;
        logic [35:0]                    c;
        int                             count;
        row      = '0;
        row[0]   = offset_row(third, THIRD_BITS, 0);
        row[1]   = row_correction();
        count    = 2;
        for (int i = 0; i < 16; i++) begin
            if (SQUARE_WEIGHT & (1 << i)) begin
                row[count]     = offset_row(square_sum, SUM_2_BITS, i);
                row[count + 1] = 36'(square_carry) << (SUM_2_SPLIT + i);
                count += 2;
            end
        end
        for (int i = 0; i < 16; i++) begin
            if (LANES & (1 << i)) begin
                row[count] = offset_row(index_sum, FIRST_2_BITS, i);
                count++;
            end
        end
        for (int i = 0; i < 16; i++) begin
            if (PAIR_WEIGHT & (1 << i)) begin
                row[count] = offset_row(pair_sum, SUM_BITS, i);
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

    logic [35:0]                      second_square;
    logic                             second_carry;
    logic [35:0]                      second_index_sum;
    logic [35:0]                      second_pair;
    logic [35:0]                      second_third;
    logic [1:0][35:0]                 rows;
    logic [2*PREFIX_LEVELS-1:0][35:0] group_generate;
    logic [PREFIX_LEVELS:0][35:0]     group_propagate;

    // The select of X2 is decoded into a register of its own, so X2 follows
    // the select two cycles later, as X1 does
    logic [TYPES-1:0] second_select;

    always_ff @(posedge clk) begin
        for (int t = 0; t < TYPES; t++) begin
            second_select[t] <= is_second(t) && (select == 4'(t));
        end
    end

    always_comb begin
        second_square    = '0;
        second_carry     = 1'b0;
        second_index_sum = '0;
        second_pair      = '0;
        second_third     = '0;
        for (int t = 0; t < TYPES; t++) begin
            if (is_second(t) && second_select[t]) begin
                second_square    = 36'(sum_2[second_index(t)]);
                second_carry     = sum_2_carry[second_index(t)];
                second_index_sum = 36'(first_2[second_index(t)]);
                second_pair      = 36'(sum_1[t]);
                second_third     = 36'(third_sum[second_index(t)]);
            end
        end
    end

    // Sum and carry rows into a Brent-Kung prefix: groups of 2, 4, ... 32
    // bits on the way up, then the bits between them on the way down
    assign rows               = second_rows(second_square, second_carry, second_index_sum, second_pair,
                                            second_third);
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
                assign node                     = group_generate[STAGE - 1][i]
                                                | (group_propagate[LEVEL][i] & group_generate[STAGE - 1][J]);
                assign group_generate[STAGE][i] = node;
            end else begin : gen_pass
                assign group_generate[STAGE][i] = group_generate[STAGE - 1][i];
            end
        end
    end

    always_ff @(posedge clk) begin
        second <= group_propagate[0] ^ {group_generate[2*PREFIX_LEVELS-1][34:0], 1'b0};
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    logic signed [25:0] first_direct;

    always_comb begin
        first_direct = '0;
        for (int t = 0; t < TYPES; t++) begin
            if (select == 4'(t)) begin
                first_direct = 26'(sum_1[t]) * 26'(LANES) + 26'(first_sum[t]);
            end
        end
    end

    first_settled: assert property (@(posedge clk)
        (select == $past(select, 1)) && (select == $past(select, 2))
        && !$past(moment_enable, 1) && !$past(moment_enable, 2)
        |-> (first == first_direct));

endmodule
