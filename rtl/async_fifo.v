// -----------------------------------------------------------------------------
// async_fifo.v
// Eight-word clock-crossing FIFO with Gray pointers
// -----------------------------------------------------------------------------

module async_fifo #(
    parameter WIDTH = 36
) (
    // write side
    input  wire             wr_clk,
    input  wire             wr_rst_n,
    input  wire             wr_valid,
    input  wire [WIDTH-1:0] wr_data,
    output wire             wr_ready,
    output wire             wr_closed,

    // read side
    input  wire             rd_clk,
    input  wire             rd_rst_n,
    output wire             rd_valid,
    output wire [WIDTH-1:0] rd_data,
    input  wire             rd_ready,
    output wire             rd_closed
);

    localparam DEPTH = 8;

    wire               wr_clear;
    wire               wr_peer_clearing;
    wire               wr_own_clearing;
    wire               rd_clear;
    wire               rd_peer_clearing;
    wire               rd_own_clearing;
    reg  [3:0]         wr_binary;
    reg  [3:0]         wr_gray;
    wire [3:0]         wr_binary_next;
    wire [3:0]         rd_gray_at_wr;
    wire               wr_full;
    wire               wr_push;
    reg  [3:0]         rd_binary;
    reg  [3:0]         rd_gray;
    wire [3:0]         rd_binary_next;
    wire [3:0]         wr_gray_at_rd;
    reg  [3:0]         wr_gray_seen;
    wire               rd_empty;
    wire               rd_pop;
    wire [DEPTH*WIDTH-1:0] storage;

    // ---------------------------------------------------------------------
    // Reset handshake
    // ---------------------------------------------------------------------

    clear_handshake u_clear (
        .clk_a           (wr_clk),
        .rst_a_n         (wr_rst_n),
        .a_clear         (wr_clear),
        .a_peer_clearing (wr_peer_clearing),
        .a_own_clearing  (wr_own_clearing),
        .clk_b           (rd_clk),
        .rst_b_n         (rd_rst_n),
        .b_clear         (rd_clear),
        .b_peer_clearing (rd_peer_clearing),
        .b_own_clearing  (rd_own_clearing)
    );

    assign wr_closed = wr_peer_clearing | wr_own_clearing;
    assign rd_closed = rd_peer_clearing | rd_own_clearing;

    // ---------------------------------------------------------------------
    // Write side
    // ---------------------------------------------------------------------

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : rd_pointer_sync
            sync_bit u_sync (
                .clk   (wr_clk),
                .rst_n (wr_rst_n),
                .d     (rd_gray[i]),
                .q     (rd_gray_at_wr[i])
            );
        end
    endgenerate

    assign wr_full        = (wr_gray == {~rd_gray_at_wr[3:2], rd_gray_at_wr[1:0]});
    assign wr_ready       = ~wr_full & ~wr_closed;
    assign wr_push        = wr_valid & wr_ready;
    assign wr_binary_next = wr_binary + 4'd1;

    always @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_binary <= 4'd0;
            wr_gray   <= 4'd0;
        end else if (wr_clear) begin
            wr_binary <= 4'd0;
            wr_gray   <= 4'd0;
        end else if (wr_push) begin
            wr_binary <= wr_binary_next;
            wr_gray   <= wr_binary_next ^ {1'b0, wr_binary_next[3:1]};
        end
    end

    // storage, written on the write clock, one enable for each word
    // The words have no reset on purpose. The read side keeps reading for
    // a few cycles after a write-side reset asserts, and a reset here would
    // hand it cleared words in that window.
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : entry
            localparam [2:0] INDEX = i;
            reg  [WIDTH-1:0] word;
            wire             word_write;

            assign word_write = wr_push & (wr_binary[2:0] == INDEX);

            always @(posedge wr_clk) begin
                if (word_write) begin
                    word <= wr_data;
                end
            end

            assign storage[i*WIDTH +: WIDTH] = word;
        end
    endgenerate

    // ---------------------------------------------------------------------
    // Read side
    // ---------------------------------------------------------------------

    generate
        for (i = 0; i < 4; i = i + 1) begin : wr_pointer_sync
            sync_bit u_sync (
                .clk   (rd_clk),
                .rst_n (rd_rst_n),
                .d     (wr_gray[i]),
                .q     (wr_gray_at_rd[i])
            );
        end
    endgenerate

    // The write pointer is seen one cycle after the clearing request would
    // be, so that the jump of a write-side reset always finds the read side
    // closed.
    always @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            wr_gray_seen <= 4'd0;
        end else begin
            wr_gray_seen <= wr_gray_at_rd;
        end
    end

    assign rd_empty       = (rd_gray == wr_gray_seen);
    assign rd_valid       = ~rd_empty & ~rd_closed;
    assign rd_pop         = rd_valid & rd_ready;
    assign rd_binary_next = rd_binary + 4'd1;
    assign rd_data        = storage[rd_binary[2:0]*WIDTH +: WIDTH];

    always @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_binary <= 4'd0;
            rd_gray   <= 4'd0;
        end else if (rd_clear) begin
            rd_binary <= 4'd0;
            rd_gray   <= 4'd0;
        end else if (rd_pop) begin
            rd_binary <= rd_binary_next;
            rd_gray   <= rd_binary_next ^ {1'b0, rd_binary_next[3:1]};
        end
    end

endmodule
