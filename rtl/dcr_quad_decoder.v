// ============================================================================
// dcr_quad_decoder.v: decode stage, record types and absolute times
// ============================================================================

module dcr_quad_decoder (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,

    input  wire         start,
    input  wire         reload,
    input  wire         fetched_valid,
    input  wire [4:0]   fetched_tag,
    input  wire [63:0]  fetched_records,
    output wire         fetched_take,
    input  wire         accepted,

    output reg          decoded_valid,
    output reg  [4:0]   decoded_tag,
    output wire [131:0] record_time,
    output reg  [15:0]  record_level,
    output reg  [15:0]  record_edge
);

    // Time and level after the last decoded record. Every decoded group
    // enters the window in order, and only a reload of the read side, which
    // never leaves a decoded group behind outside a lost stream, discards one.
    // The time's upper bits are kept as base_upper plus base_carry, so that
    // the carry out of the low sum is registered as it is and added a cycle
    // later, away from the carry chain.
    reg  [17:0] base_low;
    reg  [14:0] base_upper;
    reg         base_carry;
    reg  [3:0]  run_level;

    // ------------------------------------------------------------------------
    // Time step and levels of each record
    // ------------------------------------------------------------------------

    wire [63:0] records = fetched_records;

    wire [15:0] step [0:3];
    wire [3:0]  level_after [0:3];
    wire [3:0]  level_before [0:3];
    wire [15:0] level_next;
    wire [15:0] edge_next;

    genvar record;

    generate
        for (record = 0; record < 4; record = record + 1) begin : g_record
            wire [11:0] delta      = records[16*record +: 12];
            wire [3:0]  field      = records[16*record+12 +: 4];
            wire        transition = delta != 12'd0;

            // The delta of an escape or null is 0, so only the upper four bits
            // of a step wait for the transition decode
            assign step[record]        = {transition ? 4'd0 : field, delta};
            assign level_after[record] = transition ? field : level_before[record];

            if (record == 0) begin : g_first
                assign level_before[record] = run_level;
            end else begin : g_next
                assign level_before[record] = level_after[record-1];
            end

            assign level_next[4*record +: 4] = level_after[record];
            assign edge_next[4*record +: 4]  = level_after[record] ^ level_before[record];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Prefix sums and absolute times
    // ------------------------------------------------------------------------

    // The low 18 bits of the base and the steps are added in carry-save
    // stages, so each record has one carry-propagate adder. Each record keeps
    // the carry out of its low sum, which picks its upper bits after the
    // register.
    wire [18:0] base_sum = {1'b0, base_low};
    wire [18:0] step0    = {3'd0, step[0]};
    wire [18:0] step1    = {3'd0, step[1]};
    wire [18:0] step2    = {3'd0, step[2]};
    wire [18:0] step3    = {3'd0, step[3]};

    wire [18:0] sum1   = base_sum ^ step0 ^ step1;
    wire [18:0] carry1 = {(base_sum[17:0] & step0[17:0]) | (base_sum[17:0] & step1[17:0]) |
                          (step0[17:0] & step1[17:0]), 1'b0};
    wire [18:0] sum2   = sum1 ^ carry1 ^ step2;
    wire [18:0] carry2 = {(sum1[17:0] & carry1[17:0]) | (sum1[17:0] & step2[17:0]) |
                          (carry1[17:0] & step2[17:0]), 1'b0};
    wire [18:0] sum3   = sum2 ^ carry2 ^ step3;
    wire [18:0] carry3 = {(sum2[17:0] & carry2[17:0]) | (sum2[17:0] & step3[17:0]) |
                          (carry2[17:0] & step3[17:0]), 1'b0};

    wire [18:0] low0 = base_sum + step0;
    wire [18:0] low1 = sum1 + carry1;
    wire [18:0] low2 = sum2 + carry2;
    wire [18:0] low3 = sum3 + carry3;

    wire [75:0] low_next   = {low3, low2, low1, low0};
    wire [14:0] upper_now  = base_upper + {14'd0, base_carry};
    wire [14:0] upper_plus = upper_now + 15'd1;

    // ------------------------------------------------------------------------
    // Decoded group register
    // ------------------------------------------------------------------------

    // The register loads when it is empty or its group enters the window in
    // this cycle. That accept decision is late, so it only enables clocks.
    wire decoded_leaves = decoded_valid & accepted;
    wire load           = fetched_valid & (~decoded_valid | decoded_leaves) & ~reload;

    assign fetched_take = load;

    reg  [75:0] decoded_low;
    reg  [14:0] decoded_upper;
    reg  [14:0] decoded_plus;
    wire        group_clk;

    dcr_clock_gate u_group_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (test_enable),
        .gated_clk   (group_clk)
    );

    always @(posedge group_clk or negedge rst_n) begin
        if (!rst_n) begin
            decoded_tag   <= 5'd0;
            decoded_low   <= 76'd0;
            decoded_upper <= 15'd0;
            decoded_plus  <= 15'd0;
            record_level  <= 16'd0;
            record_edge   <= 16'd0;
        end else begin
            decoded_tag   <= fetched_tag;
            decoded_low   <= low_next;
            decoded_upper <= upper_now;
            decoded_plus  <= upper_plus;
            record_level  <= level_next;
            record_edge   <= edge_next;
        end
    end

    genvar index;

    generate
        for (index = 0; index < 4; index = index + 1) begin : g_time
            wire [18:0] low = decoded_low[19*index +: 19];

            assign record_time[33*index +: 33] = {low[18] ? decoded_plus : decoded_upper, low[17:0]};
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            decoded_valid <= 1'b0;
        else if (reload)
            decoded_valid <= 1'b0;
        else if (load)
            decoded_valid <= 1'b1;
        else if (decoded_leaves)
            decoded_valid <= 1'b0;
    end

    // ------------------------------------------------------------------------
    // Running time and level of the decoded records
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            base_low   <= 18'd0;
            base_upper <= 15'd0;
            base_carry <= 1'b0;
            run_level  <= 4'd0;
        end else if (start) begin
            base_low   <= 18'd0;
            base_upper <= 15'd0;
            base_carry <= 1'b0;
            run_level  <= 4'd0;
        end else if (load) begin
            base_low   <= low3[17:0];
            base_upper <= upper_now;
            base_carry <= low3[18];
            run_level  <= level_after[3];
        end
    end

endmodule
