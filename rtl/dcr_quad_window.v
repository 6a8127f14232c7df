// ============================================================================
// dcr_quad_window.v: record window, oldest four records presented
// ============================================================================

module dcr_quad_window #(
    parameter LOOKAHEAD = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,

    input  wire         clear,
    input  wire         decoded_valid,
    input  wire [4:0]   decoded_tag,
    input  wire [131:0] record_time,
    input  wire [15:0]  record_level,
    input  wire [15:0]  record_edge,
    input  wire [3:0]   consumed,
    input  wire [2:0]   consume_count,

    input  wire [4*LOOKAHEAD+3:0] incoming_reached,
    input  wire [32:0]  refill_boundary,
    input  wire         shift,

    output wire         accept,
    output reg          accepted_word,
    output wire [4*LOOKAHEAD+3:0] present_reached,
    output wire [63:0]  present_time,
    output wire [15:0]  present_level,
    output wire [15:0]  present_edge,
    output wire [19:0]  present_tag,
    output wire [3:0]   present_valid,
    output wire         window_empty,
    output wire         window_backlog
);

    localparam L     = LOOKAHEAD;
    localparam WIDTH = 46;

    // Eight entries in a ring. Records stay where they were written and the
    // head moves by the consumed count.
    reg [2:0] head;
    reg [3:0] count;

    wire [2:0] tail = head + count[2:0];

    // ------------------------------------------------------------------------
    // Accept decision
    // ------------------------------------------------------------------------

    // The room counts this cycle's consumption, so a window that keeps four
    // records presented takes the next word in the same cycle as it consumes
    // four, and a held-back quad resumes at full rate. A word is taken whole
    // or not at all.
    wire room = (count <= 4'd4) |
                ((count == 4'd5) & consumed[0]) |
                ((count == 4'd6) & consumed[1]) |
                ((count == 4'd7) & consumed[2]) |
                ((count == 4'd8) & consumed[3]);

    assign accept = decoded_valid & room & ~clear;

    wire [2:0] accepted = {accept, 2'b00};

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    wire [8*29-1:0]    visible;
    wire [8*(L+1)-1:0] flags;

    genvar slot;

    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : g_entry
            localparam [2:0] SLOT = slot;

            wire [2:0]       distance = SLOT - tail;
            wire             written  = distance < accepted;
            wire [1:0]       pick     = distance[1:0];
            wire             entry_clk;
            reg  [WIDTH-1:0] entry;
            reg  [WIDTH-1:0] incoming;

            always @(*) begin
                case (pick)
                    2'd0:    incoming = {decoded_tag, record_edge[3:0], record_level[3:0], record_time[32:0]};
                    2'd1:    incoming = {decoded_tag, record_edge[7:4], record_level[7:4], record_time[65:33]};
                    2'd2:    incoming = {decoded_tag, record_edge[11:8], record_level[11:8], record_time[98:66]};
                    default: incoming = {decoded_tag, record_edge[15:12], record_level[15:12], record_time[131:99]};
                endcase
            end

            dcr_clock_gate u_gate (
                .clk         (clk),
                .enable      (written),
                .test_enable (test_enable),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk or negedge rst_n) begin
                if (!rst_n)
                    entry <= {WIDTH{1'b0}};
                else
                    entry <= incoming;
            end

            assign visible[29*slot +: 29] = {entry[45:33], entry[15:0]};

            // Flag j holds whether the entry has reached b(c+j). A boundary
            // shift moves the flags down and compares the entry with the new
            // b(c+L), so no compare sits between the window and the decision.
            wire        refill_borrow = entry[31:0] < refill_boundary[31:0];
            wire        refill_hit    = ~(entry[32] ^ refill_boundary[32] ^ refill_borrow);
            wire        flag_clk;
            reg  [L:0]  flag;

            dcr_clock_gate u_flag_gate (
                .clk         (clk),
                .enable      (written | shift),
                .test_enable (test_enable),
                .gated_clk   (flag_clk)
            );

            always @(posedge flag_clk or negedge rst_n) begin
                if (!rst_n)
                    flag <= {(L+1){1'b0}};
                else if (written)
                    flag <= incoming_reached[(L+1)*pick +: L+1];
                else
                    flag <= {refill_hit, flag[L:1]};
            end

            assign flags[(L+1)*slot +: L+1] = flag;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head          <= 3'd0;
            count         <= 4'd0;
            accepted_word <= 1'b0;
        end else if (clear) begin
            head          <= 3'd0;
            count         <= 4'd0;
            accepted_word <= 1'b0;
        end else begin
            head          <= head + consume_count;
            count         <= count - {1'b0, consume_count} + {1'b0, accepted};
            accepted_word <= accept;
        end
    end

    // ------------------------------------------------------------------------
    // Presented records
    // ------------------------------------------------------------------------

    // Each presented record has two one-hot copies of its slot, one for the
    // flags and one for the data, so the read muxes are AND-OR selects with
    // small fanout straight from flip-flops. Every copy rotates itself, so
    // synthesis keeps them apart.
    genvar record;

    generate
        for (record = 0; record < 4; record = record + 1) begin : g_present
            localparam [3:0] INDEX = record;
            localparam [7:0] FIRST = 8'd1 << record;

            reg  [7:0]       flag_select;
            reg  [7:0]       data_select;
            reg  [L:0]       chosen_flags;
            reg  [28:0]      chosen;
            integer          slot_index;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    flag_select <= FIRST;
                    data_select <= FIRST;
                end else if (clear) begin
                    flag_select <= FIRST;
                    data_select <= FIRST;
                end else begin
                    case (consume_count)
                        3'd1:    flag_select <= {flag_select[6:0], flag_select[7]};
                        3'd2:    flag_select <= {flag_select[5:0], flag_select[7:6]};
                        3'd3:    flag_select <= {flag_select[4:0], flag_select[7:5]};
                        3'd4:    flag_select <= {flag_select[3:0], flag_select[7:4]};
                        default: flag_select <= flag_select;
                    endcase
                    case (consume_count)
                        3'd1:    data_select <= {data_select[6:0], data_select[7]};
                        3'd2:    data_select <= {data_select[5:0], data_select[7:6]};
                        3'd3:    data_select <= {data_select[4:0], data_select[7:5]};
                        3'd4:    data_select <= {data_select[3:0], data_select[7:4]};
                        default: data_select <= data_select;
                    endcase
                end
            end

            always @(*) begin
                chosen_flags = {(L+1){1'b0}};
                chosen       = 29'd0;
                for (slot_index = 0; slot_index < 8; slot_index = slot_index + 1) begin
                    chosen_flags = chosen_flags | ({(L+1){flag_select[slot_index]}} & flags[(L+1)*slot_index +: L+1]);
                    chosen       = chosen | ({29{data_select[slot_index]}} & visible[29*slot_index +: 29]);
                end
            end

            assign present_reached[(L+1)*record +: L+1] = chosen_flags;
            assign present_time[16*record +: 16]        = chosen[15:0];
            assign present_level[4*record +: 4]         = chosen[19:16];
            assign present_edge[4*record +: 4]          = chosen[23:20];
            assign present_tag[5*record +: 5]           = chosen[28:24];
            assign present_valid[record]                = count > INDEX;
        end
    endgenerate

    assign window_empty   = count == 4'd0;
    assign window_backlog = count > 4'd4;

endmodule
