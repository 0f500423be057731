// -----------------------------------------------------------------------------
// clear_handshake.v
// Four-phase reset handshake between two clock domains
// -----------------------------------------------------------------------------

module clear_handshake (
    // side A
    input  wire clk_a,
    input  wire rst_a_n,
    output wire a_clear,
    output wire a_peer_clearing,
    output wire a_own_clearing,

    // side B
    input  wire clk_b,
    input  wire rst_b_n,
    output wire b_clear,
    output wire b_peer_clearing,
    output wire b_own_clearing
);

    reg  a_request;
    reg  a_acknowledge;
    wire b_request_at_a;
    wire b_acknowledge_at_a;

    reg  b_request;
    reg  b_acknowledge;
    wire a_request_at_b;
    wire a_acknowledge_at_b;

    // ---------------------------------------------------------------------
    // Side A
    // ---------------------------------------------------------------------

    sync_bit u_b_request_at_a (
        .clk   (clk_a),
        .rst_n (rst_a_n),
        .d     (b_request),
        .q     (b_request_at_a)
    );

    sync_bit u_b_acknowledge_at_a (
        .clk   (clk_a),
        .rst_n (rst_a_n),
        .d     (b_acknowledge),
        .q     (b_acknowledge_at_a)
    );

    // The request is set by the reset itself, so a short reset is never lost
    always @(posedge clk_a or negedge rst_a_n) begin
        if (!rst_a_n) begin
            a_request     <= 1'b1;
            a_acknowledge <= 1'b0;
        end else begin
            if (b_acknowledge_at_a) begin
                a_request <= 1'b0;
            end
            a_acknowledge <= b_request_at_a;
        end
    end

    assign a_clear         = b_request_at_a;
    assign a_peer_clearing = b_request_at_a | a_acknowledge;
    assign a_own_clearing  = a_request | b_acknowledge_at_a;

    // ---------------------------------------------------------------------
    // Side B
    // ---------------------------------------------------------------------

    sync_bit u_a_request_at_b (
        .clk   (clk_b),
        .rst_n (rst_b_n),
        .d     (a_request),
        .q     (a_request_at_b)
    );

    sync_bit u_a_acknowledge_at_b (
        .clk   (clk_b),
        .rst_n (rst_b_n),
        .d     (a_acknowledge),
        .q     (a_acknowledge_at_b)
    );

    always @(posedge clk_b or negedge rst_b_n) begin
        if (!rst_b_n) begin
            b_request     <= 1'b1;
            b_acknowledge <= 1'b0;
        end else begin
            if (a_acknowledge_at_b) begin
                b_request <= 1'b0;
            end
            b_acknowledge <= a_request_at_b;
        end
    end

    assign b_clear         = a_request_at_b;
    assign b_peer_clearing = a_request_at_b | b_acknowledge;
    assign b_own_clearing  = b_request | a_acknowledge_at_b;

endmodule
