// -----------------------------------------------------------------------------
// saturate.v
// Two's complement saturation to a narrower width
// -----------------------------------------------------------------------------

module saturate #(
    parameter IN_WIDTH  = 18,
    parameter OUT_WIDTH = 16
) (
    input  wire [IN_WIDTH-1:0]  value,
    output wire [OUT_WIDTH-1:0] result
);

    wire                          sign;
    wire [IN_WIDTH-OUT_WIDTH:0]   upper;
    wire                          overflow;

    assign sign = value[IN_WIDTH-1];
    assign upper = value[IN_WIDTH-1:OUT_WIDTH-1];
    assign overflow = ~((&upper) | ~(|upper));

    // clamp when the bits above the result disagree with its sign
    assign result = overflow ? {sign, {(OUT_WIDTH-1){~sign}}} : value[OUT_WIDTH-1:0];

endmodule
