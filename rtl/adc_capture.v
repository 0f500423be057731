// -----------------------------------------------------------------------------
// adc_capture.v
// ADC bus register, cavity numbering and frame check
// -----------------------------------------------------------------------------

module adc_capture (
    input  wire        clk,
    input  wire        rst_n,

    // ADC bus
    input  wire        adc_valid,
    input  wire        adc_frame,
    input  wire [71:0] adc_data,

    // input FIFO write side
    output wire        fifo_valid,
    output wire [75:0] fifo_data,
    input  wire        fifo_ready,

    // one-cycle event
    output wire        frame_error
);

    reg         valid_in;
    reg         frame_in;
    reg  [71:0] data_in;
    reg         in_frame;
    reg  [2:0]  cavity;
    reg         realign_pending;
    wire        marker;
    wire        follower;
    wire        early_marker;
    wire        late_marker;
    wire        next_word;
    wire        accept;
    wire [2:0]  word_cavity;
    wire        word_realign;

    // pin register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_in <= 1'b0;
            frame_in <= 1'b0;
            data_in  <= 72'd0;
        end else begin
            valid_in <= adc_valid;
            frame_in <= adc_frame;
            data_in  <= adc_data;
        end
    end

    // frame check
    assign marker       = valid_in & frame_in;
    assign follower     = valid_in & ~frame_in;
    assign early_marker = marker & in_frame & (cavity != 3'd7);
    assign late_marker  = follower & in_frame & (cavity == 3'd7);
    assign next_word    = follower & in_frame & (cavity != 3'd7);
    assign accept       = marker | next_word;
    assign word_cavity  = marker ? 3'd0 : cavity + 3'd1;
    assign word_realign = marker & (realign_pending | early_marker);
    assign frame_error  = early_marker | late_marker;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_frame <= 1'b0;
            cavity   <= 3'd0;
        end else if (accept) begin
            in_frame <= 1'b1;
            cavity   <= word_cavity;
        end else if (late_marker) begin
            in_frame <= 1'b0;
        end
    end

    // The realign mark stays pending until a marked word is actually
    // written, because the FIFO drops words while it is closed or full.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            realign_pending <= 1'b1;
        end else if (marker) begin
            realign_pending <= word_realign & ~fifo_ready;
        end else if (late_marker) begin
            realign_pending <= 1'b1;
        end
    end

    // FIFO word
    assign fifo_valid = accept;
    assign fifo_data  = {word_realign, word_cavity, data_in};

endmodule
