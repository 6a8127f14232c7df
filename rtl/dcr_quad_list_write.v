// ============================================================================
// dcr_quad_list_write.v: record list write side and gap repair
// ============================================================================

module dcr_quad_list_write (
    input  wire        clk_acq,
    input  wire        rst_acq_n,
    input  wire        test_enable,

    input  wire        rec_valid,
    input  wire [63:0] rec_data,
    input  wire        cfg_arm,

    input  wire        reader_alive,
    input  wire [9:0]  read_word_gray,

    output reg         bank_write,
    output reg  [8:0]  bank_addr,
    output reg  [63:0] bank_data,

    output reg  [9:0]  write_word_gray,
    output reg  [31:0] dropped_gray,
    output reg         write_open,
    output reg         overflow,
    output reg         acq_alive
);

    // ------------------------------------------------------------------------
    // Crossings from the raster side
    // ------------------------------------------------------------------------

    wire       reader_alive_sync;
    wire [9:0] read_gray_sync;

    dcr_sync #(.WIDTH(1), .STAGES(2)) u_alive_sync (
        .clk   (clk_acq),
        .rst_n (rst_acq_n),
        .d     (reader_alive),
        .q     (reader_alive_sync)
    );

    dcr_sync #(.WIDTH(10), .STAGES(4)) u_read_sync (
        .clk   (clk_acq),
        .rst_n (rst_acq_n),
        .d     (read_word_gray),
        .q     (read_gray_sync)
    );

    // The read pointer is converted to binary in a register stage of its
    // own, which keeps the XOR chain out of the full flag and gap update.
    // The list then looks full one cycle longer, which is safe.
    reg [9:0] read_binary;
    reg [9:0] read_word;
    integer   bit_index;

    always @(*) begin
        read_binary[9] = read_gray_sync[9];
        for (bit_index = 8; bit_index >= 0; bit_index = bit_index - 1)
            read_binary[bit_index] = read_binary[bit_index+1] ^ read_gray_sync[bit_index];
    end

    always @(posedge clk_acq or negedge rst_acq_n) begin
        if (!rst_acq_n)
            read_word <= 10'd0;
        else
            read_word <= read_binary;
    end

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------

    wire       input_clk;
    reg        word_valid;
    reg [63:0] word_data;

    dcr_clock_gate u_input_gate (
        .clk         (clk_acq),
        .enable      (rec_valid),
        .test_enable (test_enable),
        .gated_clk   (input_clk)
    );

    always @(posedge input_clk or negedge rst_acq_n) begin
        if (!rst_acq_n)
            word_data <= 64'd0;
        else
            word_data <= rec_data;
    end

    always @(posedge clk_acq or negedge rst_acq_n) begin
        if (!rst_acq_n) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= rec_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Time and last levels of the held word
    // ------------------------------------------------------------------------

    reg [63:0] word_steps;
    reg        word_has_transition;
    reg [3:0]  word_levels;
    integer    record;

    always @(*) begin
        word_has_transition = 1'b0;
        word_levels         = 4'd0;
        for (record = 0; record < 4; record = record + 1) begin
            // A delta of 0 marks an escape or null, so the low bits of a step
            // are the delta in every case
            word_steps[16*record +: 12] = word_data[16*record +: 12];
            if (word_data[16*record +: 12] != 12'd0) begin
                word_steps[16*record+12 +: 4] = 4'd0;
                word_has_transition           = 1'b1;
                word_levels                   = word_data[16*record+12 +: 4];
            end else begin
                word_steps[16*record+12 +: 4] = word_data[16*record+12 +: 4];
            end
        end
    end

    // ------------------------------------------------------------------------
    // List state
    // ------------------------------------------------------------------------

    reg  [9:0]  write_word;
    reg  [32:0] gap;
    reg  [3:0]  kept_levels;
    reg         gap_levels;
    reg  [31:0] dropped_count;

    wire [20:0] gap_units = gap[32:12];
    wire [11:0] gap_rest  = gap[11:0];

    // ------------------------------------------------------------------------
    // Gap folded into the held word
    // ------------------------------------------------------------------------

    // A null in the word's first record takes a gap below one unit as the
    // repair's tail, a delta of R with the kept levels. Where no dropped word
    // of the repair held a transition, the gap is whole units, and an escape
    // or a null there takes it as units. A carry out of the raised units
    // means the gap does not fit. Without a repair the gap is 0 and the word
    // passes unchanged, and a word that does not fit is dropped, so the
    // raised record needs no select.
    wire [15:0] first_record = word_data[15:0];
    wire        first_delta  = first_record[11:0] != 12'd0;
    wire        first_null   = first_record == 16'd0;
    wire [4:0]  units_sum    = {1'b0, first_record[15:12]} + {1'b0, gap[15:12]};

    wire        units_none   = gap_units == 21'd0;
    wire        units_small  = gap_units[20:4] == 17'd0;
    wire        rest_none    = gap_rest == 12'd0;
    wire        null_tail    = first_null & units_none & ~rest_none;
    wire        escape_fits  = ~first_delta & rest_none & units_small & ~units_sum[4] & ~gap_levels;
    wire        fold_fits    = null_tail | escape_fits;

    wire [3:0]  folded_levels = units_sum[3:0] | ({4{null_tail}} & kept_levels);
    wire [63:0] folded_word   = {word_data[63:16], folded_levels, first_record[11:0] | gap_rest};

    // ------------------------------------------------------------------------
    // Write decisions
    // ------------------------------------------------------------------------

    wire        list_full   = (write_word[9] != read_word[9]) & (write_word[8:0] == read_word[8:0]);
    wire        repair_due  = gap != 33'd0;
    wire        offered     = word_valid & write_open;
    wire        write_slot  = write_open & ~list_full;
    wire        fold        = offered & repair_due & fold_fits;
    wire        put_repair  = write_slot & repair_due & ~fold;
    wire        put_word    = write_slot & offered & (~repair_due | fold_fits);
    wire        drop_word   = offered & ~put_word;

    // ------------------------------------------------------------------------
    // Time of the repair
    // ------------------------------------------------------------------------

    // A repair word carries the gap and the time of the word dropped beside
    // it, so that a repair ends while a word is offered in every cycle. The
    // word's four steps are reduced to a sum and a carry vector ahead of the
    // gap, and the repair decisions look only at the low 18 bits of the sum
    // and a flag for the units above them.
    wire [17:0] step0 = {2'd0, word_steps[15:0]};
    wire [17:0] step1 = {2'd0, word_steps[31:16]};
    wire [17:0] step2 = {2'd0, word_steps[47:32]};
    wire [17:0] step3 = {2'd0, word_steps[63:48]};

    wire [17:0] three_sum   = step0 ^ step1 ^ step2;
    wire [17:0] three_carry = {(step0[16:0] & step1[16:0]) | (step0[16:0] & step2[16:0]) |
                               (step1[16:0] & step2[16:0]), 1'b0};
    wire [17:0] time_sum    = three_sum ^ three_carry ^ step3;
    wire [17:0] time_carry  = {(three_sum[16:0] & three_carry[16:0]) | (three_sum[16:0] & step3[16:0]) |
                               (three_carry[16:0] & step3[16:0]), 1'b0};

    wire [17:0] offered_sum   = {18{offered}} & time_sum;
    wire [17:0] offered_carry = {18{offered}} & time_carry;

    wire [18:0] total_low  = {1'b0, gap[17:0]} + {1'b0, offered_sum} + {1'b0, offered_carry};
    wire [15:0] total_high = {1'b0, gap[32:18]} + {15'd0, total_low[18]};
    wire [33:0] total      = {total_high, total_low[17:0]};
    wire [32:0] total_less = gap + {15'd0, offered_sum} + {15'd0, offered_carry} - 33'd245760;

    // Units of the total: above 63 when the gap's high bits or the carry say so
    wire        units_high   = (gap[32:18] != 15'd0) | total_low[18];
    wire [5:0]  units_low    = total_low[17:12];
    wire [11:0] total_rest   = total_low[11:0];

    wire [3:0]  tail_levels  = (offered & word_has_transition) ? word_levels : kept_levels;

    // ------------------------------------------------------------------------
    // Repair word
    // ------------------------------------------------------------------------

    wire        two_tails     = total_rest == 12'd0;
    wire [5:0]  units_left    = two_tails ? units_low - 6'd1 : units_low;
    wire        tail_fits     = ~units_high & (two_tails ? (units_low <= 6'd31) : (units_low <= 6'd45));
    wire        escapes_full  = units_high | (two_tails ? (units_low >= 6'd61) : (units_low >= 6'd60));
    wire [5:0]  escape_units  = escapes_full ? 6'd60 : units_left;

    // Rest after one, two or three full escapes (15, 30, 45 units), modulo 16
    wire [3:0]  rest_after_one   = escape_units[3:0] - 4'd15;
    wire [3:0]  rest_after_two   = escape_units[3:0] - 4'd14;
    wire [3:0]  rest_after_three = escape_units[3:0] - 4'd13;

    reg  [2:0]  escape_count;
    reg  [3:0]  escape_last;

    always @(*) begin
        if (escape_units == 6'd0) begin
            escape_count = 3'd0;
            escape_last  = 4'd0;
        end else if (escape_units <= 6'd15) begin
            escape_count = 3'd1;
            escape_last  = escape_units[3:0];
        end else if (escape_units <= 6'd30) begin
            escape_count = 3'd2;
            escape_last  = rest_after_one;
        end else if (escape_units <= 6'd45) begin
            escape_count = 3'd3;
            escape_last  = rest_after_two;
        end else begin
            escape_count = 3'd4;
            escape_last  = rest_after_three;
        end
    end

    wire [2:0]  tail_length = tail_fits ? (two_tails ? 3'd2 : 3'd1) : 3'd0;
    wire [2:0]  tail_end    = escape_count + tail_length;
    wire [63:0] repair_word;

    genvar slot;

    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_repair
            localparam [2:0] POSITION = slot;

            wire is_escape = POSITION < escape_count;
            wire is_last   = POSITION == escape_count - 3'd1;
            wire is_tail   = POSITION >= escape_count && POSITION < tail_end;

            assign repair_word[16*slot +: 12]   = is_tail ? (two_tails ? 12'd2048 : total_rest) : 12'd0;
            assign repair_word[16*slot+12 +: 4] = is_escape ? (is_last ? escape_last : 4'd15) :
                                                  is_tail   ? tail_levels : 4'd0;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Gap update
    // ------------------------------------------------------------------------

    // After a repair word the gap is 0, the total less 60 units, or the
    // part that the tail would have taken (R, or one unit with two tails)
    wire [32:0] repaired_gap = tail_fits    ? 33'd0 :
                               escapes_full ? total_less : {20'd0, two_tails, total_rest};

    wire [32:0] gap_next = put_repair ? repaired_gap :
                           put_word   ? 33'd0 : total[32:0];

    // ------------------------------------------------------------------------
    // Gap limit
    // ------------------------------------------------------------------------

    // A gap of 2^33 ticks or more cannot be repaired, so the stream is lost:
    // the write side closes and acq_alive falls, which the raster side takes
    // as it takes an acquisition reset (DR-26). acq_alive rises again once
    // the raster side has dropped reader_alive. A repair word takes at least
    // the 60 units that a dropped word can bring, or the whole sum, so only
    // a drop with the list full can reach the limit.
    wire gap_limit  = write_open & ~put_repair & total[33];
    wire alive_next = acq_alive ? ~gap_limit : ~reader_alive_sync;

    // ------------------------------------------------------------------------
    // Write, gap and drop bookkeeping
    // ------------------------------------------------------------------------

    wire data_clk;

    dcr_clock_gate u_data_gate (
        .clk         (clk_acq),
        .enable      (put_repair | put_word),
        .test_enable (test_enable),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk or negedge rst_acq_n) begin
        if (!rst_acq_n)
            bank_data <= 64'd0;
        else
            bank_data <= put_repair ? repair_word : folded_word;
    end

    // A drop is counted one cycle late, which keeps the drop decision out of
    // the 32-bit increment. The count reaches the raster side only through
    // its synchronizer, so the cycle is not seen there.
    reg word_dropped;

    always @(posedge clk_acq or negedge rst_acq_n) begin
        if (!rst_acq_n) begin
            write_open      <= 1'b0;
            acq_alive       <= 1'b0;
            bank_write      <= 1'b0;
            bank_addr       <= 9'd0;
            write_word      <= 10'd0;
            write_word_gray <= 10'd0;
            gap             <= 33'd0;
            kept_levels     <= 4'd0;
            gap_levels      <= 1'b0;
            word_dropped    <= 1'b0;
            dropped_count   <= 32'd0;
            dropped_gray    <= 32'd0;
            overflow        <= 1'b0;
        end else begin
            write_open      <= cfg_arm & reader_alive_sync & alive_next;
            acq_alive       <= alive_next;
            bank_write      <= put_repair | put_word;
            bank_addr       <= write_word[8:0];
            write_word_gray <= write_word ^ (write_word >> 1);
            word_dropped    <= drop_word;
            dropped_gray    <= dropped_count ^ (dropped_count >> 1);

            if (put_repair | put_word)
                write_word <= write_word + 10'd1;

            if (word_dropped)
                dropped_count <= dropped_count + 32'd1;

            if (!write_open) begin
                gap         <= 33'd0;
                kept_levels <= 4'd0;
                gap_levels  <= 1'b0;
                overflow    <= 1'b0;
            end else begin
                gap <= gap_next;
                if ((put_word | drop_word) && word_has_transition)
                    kept_levels <= word_levels;
                if (put_word || (put_repair && tail_fits))
                    gap_levels <= 1'b0;
                else if (drop_word && word_has_transition)
                    gap_levels <= 1'b1;
                if (drop_word)
                    overflow <= 1'b1;
            end
        end
    end

endmodule
