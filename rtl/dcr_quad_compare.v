// ============================================================================
// dcr_quad_compare.v: comparator array and close-and-advance decision
// ============================================================================

module dcr_quad_compare #(
    parameter LOOKAHEAD = 4
) (
    input  wire                      clk,
    input  wire                      rst_n,
    input  wire                      test_enable,

    input  wire                      start,
    input  wire                      clear,
    input  wire                      init_step,
    input  wire                      compare_enable,
    input  wire                      force_close,
    input  wire                      can_close,
    input  wire [15:0]               cfg_col_width,
    input  wire [30:0]               cfg_start_time,

    input  wire [131:0]              record_time,
    output wire [4*LOOKAHEAD+3:0]    incoming_reached,
    output wire [32:0]               refill_boundary,
    output wire                      shift,

    input  wire [4*LOOKAHEAD+3:0]    present_reached,
    input  wire [63:0]               present_time,
    input  wire [19:0]               present_tag,
    input  wire [3:0]                present_valid,
    input  wire                      window_backlog,

    output wire [3:0]                consumed,
    output reg  [2:0]                consume_count,
    output wire                      close,
    output wire [4*LOOKAHEAD-1:0]    column_select,
    output wire [3:0]                before_start,
    output wire [64*LOOKAHEAD-1:0]   offsets,
    output wire                      close_pending,
    output reg                       column_reached,

    output reg  [4:0]                unheld_count,
    output reg  [4:0]                close_tag,
    output wire                      close_tracked
);

    localparam L = LOOKAHEAD;

    // ------------------------------------------------------------------------
    // Boundaries b(c) to b(c+L+1)
    // ------------------------------------------------------------------------

    reg  [33*(L+2)-1:0] boundary;
    reg  [15:0]         width;

    wire [32:0]         farthest_next = boundary[33*(L+1) +: 33] + {17'd0, width};

    wire boundary_clk;
    wire width_clk;

    assign shift = close | init_step;

    dcr_clock_gate u_boundary_gate (
        .clk         (clk),
        .enable      (start | shift),
        .test_enable (test_enable),
        .gated_clk   (boundary_clk)
    );

    dcr_clock_gate u_width_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (test_enable),
        .gated_clk   (width_clk)
    );

    always @(posedge width_clk or negedge rst_n) begin
        if (!rst_n)
            width <= 16'd1;
        else
            width <= cfg_col_width;
    end

    // Start loads every boundary with START_TIME. The L+1 init steps that follow
    // shift it down to b(c), so the boundaries are built without a multiplier.
    always @(posedge boundary_clk or negedge rst_n) begin
        if (!rst_n)
            boundary <= {33*(L+2){1'b0}};
        else if (start)
            boundary <= {(L+2){2'b00, cfg_start_time}};
        else
            boundary <= {farthest_next, boundary[33*(L+2)-1:33]};
    end

    // ------------------------------------------------------------------------
    // Flags of incoming records
    // ------------------------------------------------------------------------

    // The decode stage registers every record's absolute time, so each flag
    // of an entering record is one compare of two registers. Both flag sets
    // are formed and the boundary shift picks one late.
    wire [4*(L+2)-1:0] incoming_hit;

    genvar record;
    genvar column;

    generate
        for (record = 0; record < 4; record = record + 1) begin : g_hit
            wire [32:0] entering = record_time[33*record +: 33];

            for (column = 0; column <= L + 1; column = column + 1) begin : g_column
                wire [32:0] edge_time = boundary[33*column +: 33];
                wire        borrow    = entering[31:0] < edge_time[31:0];

                assign incoming_hit[(L+2)*record + column] = ~(entering[32] ^ edge_time[32] ^ borrow);
            end
        end

        for (record = 0; record < 4; record = record + 1) begin : g_incoming
            for (column = 0; column <= L; column = column + 1) begin : g_column
                assign incoming_reached[(L+1)*record + column] =
                    shift ? incoming_hit[(L+2)*record + column + 1] : incoming_hit[(L+2)*record + column];
            end
        end
    endgenerate

    assign refill_boundary = boundary[33*(L+1) +: 33];

    // ------------------------------------------------------------------------
    // Presented records against the open columns
    // ------------------------------------------------------------------------

    wire [4*(L+1)-1:0] reached = present_reached;

    generate
        for (record = 0; record < 4; record = record + 1) begin : g_record
            wire [15:0] time_low = present_time[16*record +: 16];

            for (column = 0; column < L; column = column + 1) begin : g_column
                assign offsets[16*(L*record + column) +: 16] = time_low - boundary[33*column +: 16];
                assign column_select[L*record + column] = reached[(L+1)*record + column] &
                                                          ~reached[(L+1)*record + column + 1];
            end

            assign before_start[record] = ~reached[(L+1)*record];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Consumed prefix
    // ------------------------------------------------------------------------

    wire [3:0] in_reach;

    generate
        for (record = 0; record < 4; record = record + 1) begin : g_in_reach
            assign in_reach[record] = compare_enable & present_valid[record] & ~reached[(L+1)*record + L];
        end
    endgenerate

    assign consumed[0] = in_reach[0];
    assign consumed[1] = in_reach[1] & consumed[0];
    assign consumed[2] = in_reach[2] & consumed[1];
    assign consumed[3] = in_reach[3] & consumed[2];

    always @(*) begin
        case (consumed)
            4'b0001: consume_count = 3'd1;
            4'b0011: consume_count = 3'd2;
            4'b0111: consume_count = 3'd3;
            4'b1111: consume_count = 3'd4;
            default: consume_count = 3'd0;
        endcase
    end

    // ------------------------------------------------------------------------
    // Time base flags and close decision
    // ------------------------------------------------------------------------

    // Flag j records that a consumed record has reached b(c+j). Columns it
    // passed still close one per cycle after the record itself has left.
    reg  [L-1:1] reached_flag;
    reg  [5*L-1:5] flag_tag;

    wire [3:0] next_reached;

    generate
        for (record = 0; record < 4; record = record + 1) begin : g_next
            assign next_reached[record] = present_valid[record] & reached[(L+1)*record + 1];
        end
    endgenerate

    // A cycle is held while a record waits in the window, presented or
    // behind the presented four, or a close waits for a tile
    wire close_wanted = reached_flag[1] | (|next_reached) | force_close;
    wire held         = compare_enable & ((|(present_valid & ~consumed)) | window_backlog |
                                          (close_wanted & ~can_close));

    assign close         = compare_enable & close_wanted & can_close;
    assign close_pending = |reached_flag;
    assign close_tracked = reached_flag[1] | (|next_reached);

    reg [L-1:1] flag_raw;
    reg [L-1:1] flag_next;
    reg [5*L-1:5] tag_raw;
    reg [5*L-1:5] tag_next;
    integer       level;
    integer       index;

    always @(*) begin
        for (level = 1; level < L; level = level + 1) begin
            flag_raw[level]       = reached_flag[level];
            tag_raw[5*level +: 5] = flag_tag[5*level +: 5];
            for (index = 3; index >= 0; index = index - 1) begin
                if (consumed[index] && reached[(L+1)*index + level]) begin
                    flag_raw[level] = 1'b1;
                    if (!reached_flag[level])
                        tag_raw[5*level +: 5] = present_tag[5*index +: 5];
                end
            end
        end

        for (level = 1; level < L; level = level + 1) begin
            if (!close) begin
                flag_next[level]       = flag_raw[level];
                tag_next[5*level +: 5] = tag_raw[5*level +: 5];
            end else if (level < L - 1) begin
                flag_next[level]       = flag_raw[level+1];
                tag_next[5*level +: 5] = tag_raw[5*(level+1) +: 5];
            end else begin
                flag_next[level]       = 1'b0;
                tag_next[5*level +: 5] = 5'd0;
            end
        end

        close_tag = flag_tag[9:5];
        if (!reached_flag[1]) begin
            for (index = 3; index >= 0; index = index - 1) begin
                if (next_reached[index])
                    close_tag = present_tag[5*index +: 5];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Oldest open column reached
    // ------------------------------------------------------------------------

    // Column c holds the time base once a consumed record has reached b(c),
    // or when it was opened by a close of the time base. A stop must send
    // it, so its tile counts as begun even before it closes.
    wire [3:0] consumed_in_column;

    generate
        for (record = 0; record < 4; record = record + 1) begin : g_in_column
            assign consumed_in_column[record] = consumed[record] & reached[(L+1)*record];
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            column_reached <= 1'b0;
        else if (clear)
            column_reached <= 1'b0;
        else if (close)
            column_reached <= close_tracked;
        else if (|consumed_in_column)
            column_reached <= 1'b1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reached_flag <= {(L-1){1'b0}};
            flag_tag     <= {5*(L-1){1'b0}};
            unheld_count <= 5'd0;
        end else begin
            reached_flag <= clear ? {(L-1){1'b0}} : flag_next;
            flag_tag     <= tag_next;
            unheld_count <= unheld_count + {4'd0, ~held};
        end
    end

endmodule
