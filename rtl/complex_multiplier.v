// -----------------------------------------------------------------------------
// complex_multiplier.v
// Exact signed complex product
// -----------------------------------------------------------------------------

module complex_multiplier #(
    parameter A_WIDTH = 12,
    parameter B_WIDTH = 19
) (
    input  wire [A_WIDTH-1:0]         a_i,
    input  wire [A_WIDTH-1:0]         a_q,
    input  wire [B_WIDTH-1:0]         b_i,
    input  wire [B_WIDTH-1:0]         b_q,
    output wire [A_WIDTH+B_WIDTH:0]   product_i,
    output wire [A_WIDTH+B_WIDTH:0]   product_q
);

    wire signed [A_WIDTH-1:0]         a_i_signed;
    wire signed [A_WIDTH-1:0]         a_q_signed;
    wire signed [B_WIDTH-1:0]         b_i_signed;
    wire signed [B_WIDTH-1:0]         b_q_signed;
    wire signed [A_WIDTH+B_WIDTH:0]   real_part;
    wire signed [A_WIDTH+B_WIDTH:0]   imaginary_part;

    assign a_i_signed = a_i;
    assign a_q_signed = a_q;
    assign b_i_signed = b_i;
    assign b_q_signed = b_q;

    assign real_part = a_i_signed * b_i_signed - a_q_signed * b_q_signed;
    assign imaginary_part = a_i_signed * b_q_signed + a_q_signed * b_i_signed;

    assign product_i = real_part;
    assign product_q = imaginary_part;

endmodule
