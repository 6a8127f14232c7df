// ============================================================================
// dcr_quad_list_read.v: record list read side, one word per cycle
// ============================================================================

module dcr_quad_list_read (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,

    input  wire [9:0]  write_word_gray,

    input  wire        reload,
    input  wire        fetch_enable,
    input  wire        fetched_take,
    input  wire        accepted,
    input  wire [4:0]  unheld_count,

    output wire        bank0_read,
    output wire [8:0]  bank0_addr,
    output wire        bank1_read,
    output wire [8:0]  bank1_addr,
    input  wire [31:0] bank0_data,
    input  wire [31:0] bank1_data,

    output reg         fetched_valid,
    output reg  [4:0]  fetched_tag,
    output reg  [63:0] fetched_records,

    output reg  [9:0]  read_word_gray,
    output wire        list_empty
);

    // ------------------------------------------------------------------------
    // Write pointer from the acquisition side
    // ------------------------------------------------------------------------

    wire [9:0] write_gray_sync;

    dcr_sync #(.WIDTH(10), .STAGES(3)) u_write_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (write_word_gray),
        .q     (write_gray_sync)
    );

    // Gray to binary in four XOR levels into the pointer's fourth stage
    reg [9:0] write_decoded;
    reg [9:0] write_word;
    integer   span;

    always @(*) begin
        write_decoded = write_gray_sync;
        for (span = 1; span < 10; span = span * 2)
            write_decoded = write_decoded ^ (write_decoded >> span);
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            write_word <= 10'd0;
        else
            write_word <= write_decoded;
    end

    // ------------------------------------------------------------------------
    // Read issue
    // ------------------------------------------------------------------------

    // The write side writes whole words, so every read takes one word, pair
    // 2j from bank 0 and pair 2j+1 from bank 1 at address j. A word that the
    // fetched register cannot take stays on the SRAM outputs, since neither
    // bank reads again until it is taken; the read enables therefore follow
    // the window's accept decision late in the cycle, and the addresses
    // stand in registers.
    reg  [9:0] fetch_word;
    reg  [9:0] commit_word;
    reg  [9:0] fetch_next;
    reg        output_valid;
    reg  [4:0] output_tag;

    wire fetched_load = output_valid & (~fetched_valid | fetched_take);
    wire read_word    = fetch_enable & (fetch_word != write_word) & (~output_valid | fetched_load);

    assign bank0_read = read_word;
    assign bank1_read = read_word;
    assign bank0_addr = fetch_word[8:0];
    assign bank1_addr = fetch_word[8:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_word     <= 10'd0;
            fetch_next     <= 10'd1;
            commit_word    <= 10'd0;
            read_word_gray <= 10'd0;
        end else begin
            if (reload) begin
                fetch_word  <= write_word;
                fetch_next  <= write_word + 10'd1;
                commit_word <= write_word;
            end else begin
                if (read_word) begin
                    fetch_word <= fetch_next;
                    fetch_next <= fetch_next + 10'd1;
                end
                if (accepted)
                    commit_word <= commit_word + 10'd1;
            end
            read_word_gray <= commit_word ^ (commit_word >> 1);
        end
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            output_valid  <= 1'b0;
            output_tag    <= 5'd0;
            fetched_valid <= 1'b0;
        end else if (reload) begin
            output_valid  <= 1'b0;
            fetched_valid <= 1'b0;
        end else begin
            output_valid  <= read_word | (output_valid & ~fetched_load);
            fetched_valid <= fetched_load | (fetched_valid & ~fetched_take);
            if (read_word)
                output_tag <= unheld_count;
        end
    end

    wire data_clk;

    dcr_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (fetched_load),
        .test_enable (test_enable),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk or negedge rst_n) begin
        if (!rst_n) begin
            fetched_tag     <= 5'd0;
            fetched_records <= 64'd0;
        end else begin
            fetched_tag     <= output_tag;
            fetched_records <= {bank1_data, bank0_data};
        end
    end

    assign list_empty = commit_word == write_word;

endmodule
