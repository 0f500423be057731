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
    reg         frame_dropped;
    reg  [2:0]  marker_phase;
    wire        marker;
    wire        follower;
    wire        early_marker;
    wire        late_marker;
    wire        next_word;
    wire        shifted_marker;
    wire        counted;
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
    assign counted      = marker | next_word;
    assign accept       = (marker & ~early_marker) | (next_word & ~frame_dropped);
    assign word_cavity  = marker ? 3'd0 : cavity + 3'd1;
    assign word_realign = marker & (realign_pending | shifted_marker);
    assign frame_error  = early_marker | late_marker;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_frame <= 1'b0;
            cavity   <= 3'd0;
        end else if (counted) begin
            in_frame <= 1'b1;
            cavity   <= word_cavity;
        end else if (late_marker) begin
            in_frame <= 1'b0;
        end
    end

    // A follower after a gap inside its frame would reach the output schedule
    // after its slot and could wait at the FIFO head into the next round,
    // holding later words back. The rest of that frame is therefore dropped,
    // though still counted for the frame check. An idle cycle outside a frame
    // sets the same flag to no effect, because only a marker clears it.
    //
    // An early marker's own frame is dropped whole. Its cavity-0 word would
    // wait in the engine for the cavity it cuts short, reach the output
    // schedule late and phase it late, so the realign is left to the next
    // marker that is not early, which comes at least one frame later.
    //
    // So is the frame of a marker that the FIFO does not take, closed by a
    // reset handshake or full. Its followers would otherwise reach the output
    // schedule ahead of the next marked word and phase it late.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_dropped <= 1'b0;
        end else if (early_marker) begin
            frame_dropped <= 1'b1;
        end else if (marker) begin
            frame_dropped <= ~fifo_ready;
        end else if (!valid_in) begin
            frame_dropped <= 1'b1;
        end
    end

    // ADC cycles since the last marker, modulo one frame. A marker at another
    // phase follows a gap that moved the frames against the output schedule,
    // so it carries the realign mark. Lost whole frames keep the phase.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            marker_phase <= 3'd0;
        end else if (marker) begin
            marker_phase <= 3'd1;
        end else begin
            marker_phase <= marker_phase + 3'd1;
        end
    end

    assign shifted_marker = (marker_phase != 3'd0);

    // The realign mark stays pending until a marked word is actually
    // written, because the FIFO drops words while it is closed or full.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            realign_pending <= 1'b1;
        end else if (early_marker) begin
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
