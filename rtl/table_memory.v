// -----------------------------------------------------------------------------
// table_memory.v
// 512x64 SRAM wrapper with half-word writes
// -----------------------------------------------------------------------------

module table_memory (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        access,
    input  wire        write,
    input  wire [8:0]  address,
    input  wire [31:0] write_data,
    input  wire [1:0]  write_half,

    input  wire        capture,
    output wire [63:0] read_data
);

    // -------------------------------------------------------------------------
    // Macro controls
    // -------------------------------------------------------------------------

    // The write bus and the two half selects stay single nets up to here, so
    // hold padding for the macro pins can be placed ahead of the fan-out.
    wire        macro_enable;
    wire        macro_write;
    wire        macro_read;
    wire [63:0] macro_din;
    wire [63:0] macro_mask;
    wire [63:0] macro_dout;

    assign macro_enable = access;
    assign macro_write  = access & write;
    assign macro_read   = access & ~write;
    assign macro_din    = {write_data, write_data};
    assign macro_mask   = {{32{write_half[1]}}, {32{write_half[0]}}};

    // -------------------------------------------------------------------------
    // SRAM macro
    // -------------------------------------------------------------------------

    RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
        .A_CLK       (clk),
        .A_MEN       (macro_enable),
        .A_WEN       (macro_write),
        .A_REN       (macro_read),
        .A_ADDR      (address),
        .A_DIN       (macro_din),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        (macro_mask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

    // -------------------------------------------------------------------------
    // Read capture
    // -------------------------------------------------------------------------

    // The whole word is captured straight from the macro's output pins, with
    // no cell between: the load condition is the enable of the capture
    // registers' clock gates, which comes from a flip-flop. The half that a
    // reader wants is selected after the register.
    //
    // The update engine writes a sum of the captured word back, so the
    // capture registers reach the SRAM inputs and must not be cleared by the
    // reset pin. They have no reset, because a synchronous clear would put a
    // gate on the read path. A flag with a synchronous reset makes the word
    // read 0 from the reset to the first capture.
    reg [63:0] capture_word;
    reg        captured;

    always @(posedge clk) begin
        if (capture) begin
            capture_word <= macro_dout;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            captured <= 1'b0;
        end else if (capture) begin
            captured <= 1'b1;
        end
    end

    assign read_data = capture_word & {64{captured}};

endmodule
