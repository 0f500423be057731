// -----------------------------------------------------------------------------
// ahb_bridge.v
// AHB-Lite slave and host crossing into the core clock
// -----------------------------------------------------------------------------

module ahb_bridge (
    // AHB-Lite slave
    input  wire        hclk,
    input  wire        hresetn,
    input  wire        ahb_sel,
    input  wire [15:0] ahb_addr,
    input  wire [1:0]  ahb_trans,
    input  wire        ahb_write,
    input  wire [2:0]  ahb_size,
    input  wire        ahb_ready,
    input  wire [31:0] ahb_wdata,
    output wire [31:0] ahb_rdata,
    output wire        ahb_readyout,
    output wire        ahb_resp,

    // core side
    input  wire        clk,
    input  wire        rst_n,
    output wire        host_req,
    output wire [15:0] host_addr,
    output wire        host_write,
    output wire [31:0] host_wdata,
    input  wire        host_done,
    input  wire [31:0] host_rdata,
    input  wire        host_error
);

    localparam [2:0] STATE_IDLE      = 3'd0;
    localparam [2:0] STATE_DATA      = 3'd1;
    localparam [2:0] STATE_WAIT      = 3'd2;
    localparam [2:0] STATE_ACKED     = 3'd3;
    localparam [2:0] STATE_SETTLE    = 3'd4;
    localparam [2:0] STATE_ERROR     = 3'd5;
    localparam [2:0] STATE_LATE      = 3'd6;

    localparam [1:0] TRANS_NONSEQ    = 2'b10;
    localparam [1:0] TRANS_SEQ       = 2'b11;

    // host side
    reg  [2:0]  state;
    reg         readyout;
    reg         resp;
    reg  [15:0] address;
    reg         write;
    reg  [2:0]  size;
    reg  [31:0] write_data;
    reg  [31:0] read_data;
    reg         core_error;
    reg         request_toggle;
    reg         acknowledge_seen;
    wire        acknowledge_sync;
    wire        acknowledge_change;
    wire        host_clear;
    wire        core_clearing;
    wire        host_clearing;
    wire        address_phase;
    wire        transfer_start;
    wire        bad_format;
    wire        send_request;
    wire        address_capture;
    wire        data_capture;
    wire        answer_capture;

    // core side
    reg         request_seen;
    reg         pending;
    reg         request_pulse;
    reg         busy;
    reg         abandon;
    reg         acknowledge_toggle;
    reg         error_hold;
    reg  [15:0] request_address;
    reg         request_write;
    wire        request_sync;
    wire        request_change;
    wire        core_clear;
    wire        core_peer_clearing;
    wire        core_own_clearing;
    wire        core_closed;
    wire        issue;
    wire        answer;

    // ---------------------------------------------------------------------
    // Reset handshake between hresetn and the core reset
    // ---------------------------------------------------------------------

    clear_handshake u_clear (
        .clk_a           (hclk),
        .rst_a_n         (hresetn),
        .a_clear         (host_clear),
        .a_peer_clearing (core_clearing),
        .a_own_clearing  (host_clearing),
        .clk_b           (clk),
        .rst_b_n         (rst_n),
        .b_clear         (core_clear),
        .b_peer_clearing (core_peer_clearing),
        .b_own_clearing  (core_own_clearing)
    );

    // =====================================================================
    // Host side (hclk)
    // =====================================================================

    sync_bit u_acknowledge_sync (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (acknowledge_toggle),
        .q     (acknowledge_sync)
    );

    assign acknowledge_change = acknowledge_sync ^ acknowledge_seen;
    assign address_phase      = (state == STATE_IDLE);
    assign transfer_start     = ahb_sel & ahb_ready & (ahb_trans == TRANS_NONSEQ || ahb_trans == TRANS_SEQ);
    assign bad_format         = (size != 3'b010) || (address[1:0] != 2'b00);

    // While the own reset handshake runs, the transfer waits in its data
    // phase, so the first transfer after hresetn is still served. While the
    // core is in reset or clearing, every transfer ends with ERROR.
    assign send_request = (state == STATE_DATA) & ~core_clearing & ~bad_format & ~host_clearing;

    // transfer state
    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            state    <= STATE_IDLE;
            readyout <= 1'b1;
            resp     <= 1'b0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    resp <= 1'b0;
                    if (transfer_start) begin
                        state    <= STATE_DATA;
                        readyout <= 1'b0;
                    end else begin
                        state    <= STATE_IDLE;
                        readyout <= 1'b1;
                    end
                end
                STATE_DATA: begin
                    if (core_clearing || bad_format) begin
                        state <= STATE_ERROR;
                        resp  <= 1'b1;
                    end else if (!host_clearing) begin
                        state <= STATE_WAIT;
                    end
                end
                STATE_WAIT: begin
                    if (core_clearing) begin
                        state <= STATE_ERROR;
                        resp  <= 1'b1;
                    end else if (acknowledge_change) begin
                        state <= STATE_ACKED;
                    end
                end
                // A core reset clears the read data in the register file at
                // once, but is seen here two cycles later, or three when the
                // first flop of its synchronizer settles late. The answer
                // taken in WAIT is therefore given only after three more
                // cycles, so that data cleared before it was taken ends with
                // ERROR.
                STATE_ACKED: begin
                    if (core_clearing) begin
                        state <= STATE_ERROR;
                        resp  <= 1'b1;
                    end else begin
                        state <= STATE_SETTLE;
                    end
                end
                STATE_SETTLE: begin
                    if (core_clearing || core_error) begin
                        state <= STATE_ERROR;
                        resp  <= 1'b1;
                    end else begin
                        state <= STATE_LATE;
                    end
                end
                STATE_LATE: begin
                    if (core_clearing) begin
                        state <= STATE_ERROR;
                        resp  <= 1'b1;
                    end else begin
                        state    <= STATE_IDLE;
                        readyout <= 1'b1;
                    end
                end
                // first ERROR cycle, then readyout rises with resp held
                STATE_ERROR: begin
                    state    <= STATE_IDLE;
                    readyout <= 1'b1;
                end
                default: begin
                    state    <= STATE_IDLE;
                    readyout <= 1'b1;
                    resp     <= 1'b0;
                end
            endcase
        end
    end

    // Address, write flag and write data have no reset. The core copies the
    // address and write flag when it issues the request and reads the write
    // data until the request is done, and hresetn must not move them under it.
    // A request that the core issued just before it saw hresetn still runs
    // for up to 58 ns after hresetn falls, so hresetn must stay low for three
    // hclk cycles before the next address phase can replace them.
    assign address_capture = address_phase & transfer_start;
    assign data_capture    = (state == STATE_DATA);

    // address phase
    always @(posedge hclk) begin
        if (address_capture) begin
            address <= ahb_addr;
            write   <= ahb_write;
            size    <= ahb_size;
        end
    end

    // write data, held while the request is open
    always @(posedge hclk) begin
        if (data_capture) begin
            write_data <= ahb_wdata;
        end
    end

    // request toggle
    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            request_toggle <= 1'b0;
        end else if (host_clear) begin
            request_toggle <= 1'b0;
        end else if (send_request) begin
            request_toggle <= ~request_toggle;
        end
    end

    // The register file holds its read data from done until its next
    // request, so the answer is taken from there under the acknowledge.
    assign answer_capture = (state == STATE_WAIT) & acknowledge_change;

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            acknowledge_seen <= 1'b0;
        end else begin
            acknowledge_seen <= acknowledge_sync;
        end
    end

    // answer from the core
    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            read_data  <= 32'd0;
            core_error <= 1'b0;
        end else if (answer_capture) begin
            read_data  <= host_rdata;
            core_error <= error_hold;
        end
    end

    assign ahb_rdata    = read_data;
    assign ahb_readyout = readyout;
    assign ahb_resp     = resp;

    // =====================================================================
    // Core side (clk)
    // =====================================================================

    sync_bit u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request_toggle),
        .q     (request_sync)
    );

    assign request_change = request_sync ^ request_seen;
    assign core_closed    = core_peer_clearing | core_own_clearing;

    // A toggle seen in one cycle is run in the next one, and only if the
    // crossing is still open. hresetn moves the toggle and the clearing
    // request together, and their synchronizers may differ by one cycle.
    assign issue  = pending & ~busy & ~core_closed;
    assign answer = host_done & busy & ~abandon & ~core_closed;

    // request pulse
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_seen  <= 1'b0;
            request_pulse <= 1'b0;
        end else begin
            request_seen  <= request_sync;
            request_pulse <= issue;
        end
    end

    // request state
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
            busy    <= 1'b0;
            abandon <= 1'b0;
        end else begin
            if (request_change) begin
                pending <= 1'b1;
            end else if (core_closed || issue) begin
                pending <= 1'b0;
            end

            if (issue) begin
                busy <= 1'b1;
            end else if (host_done) begin
                busy <= 1'b0;
            end

            // A request already running in the register file is finished
            // there, and its answer is dropped.
            if (host_done) begin
                abandon <= 1'b0;
            end else if (busy && core_closed) begin
                abandon <= 1'b1;
            end
        end
    end

    // The request's address and write flag are copied into the core clock
    // when it is issued, so that the register file's write enables read only
    // core registers and become clock gates. They stay until the next issue.
    // They reach the SRAM pins through logic only, so their reset is
    // synchronous.
    always @(posedge clk) begin
        if (!rst_n) begin
            request_address <= 16'd0;
            request_write   <= 1'b0;
        end else if (issue) begin
            request_address <= address;
            request_write   <= write;
        end
    end

    // answer and acknowledge toggle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_hold         <= 1'b0;
            acknowledge_toggle <= 1'b0;
        end else begin
            if (answer) begin
                error_hold <= host_error;
            end
            if (core_clear) begin
                acknowledge_toggle <= 1'b0;
            end else if (answer) begin
                acknowledge_toggle <= ~acknowledge_toggle;
            end
        end
    end

    // The write data stays on the host side, stable from the request toggle
    // until the acknowledge has been seen there.
    assign host_req   = request_pulse;
    assign host_addr  = request_address;
    assign host_write = request_write;
    assign host_wdata = write_data;

endmodule
