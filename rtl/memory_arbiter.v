// -----------------------------------------------------------------------------
// memory_arbiter.v
// Table and record access for sequencer, update and host
// -----------------------------------------------------------------------------

module memory_arbiter (
    input  wire         clk,
    input  wire         rst_n,

    // ownership
    input  wire         pulse_active,
    input  wire         pulse_active_next,
    input  wire         update_busy,
    output wire         host_busy,

    // sequencer
    input  wire         seq_table_read,
    input  wire [8:0]   seq_table_address,
    input  wire         seq_table_capture_next,
    output wire [255:0] seq_table_data,
    input  wire         seq_record_write,
    input  wire [2:0]   seq_record_cavity,
    input  wire [8:0]   seq_record_address,
    input  wire [31:0]  seq_record_data,

    // update engine
    input  wire         upd_record_read,
    input  wire [2:0]   upd_record_cavity,
    input  wire [8:0]   upd_record_address,
    output wire [31:0]  upd_record_data,
    input  wire         upd_table_read,
    input  wire         upd_table_write,
    input  wire [2:0]   upd_table_cavity,
    input  wire [8:0]   upd_table_address,
    input  wire [31:0]  upd_table_wdata,
    output wire [31:0]  upd_table_data,

    // host
    input  wire         host_mem_req,
    input  wire         host_mem_write,
    input  wire         host_mem_record,
    input  wire [2:0]   host_mem_cavity,
    input  wire [8:0]   host_mem_address,
    input  wire [31:0]  host_mem_wdata,
    output reg          host_mem_done,
    output reg          host_mem_error,
    output wire [31:0]  host_mem_rdata,

    // feedforward tables
    output reg  [3:0]   table_access,
    output reg          table_write,
    output reg  [8:0]   table_address,
    output reg  [31:0]  table_wdata,
    output reg  [1:0]   table_write_half,
    output reg  [3:0]   table_capture,
    input  wire [255:0] table_rdata,

    // error records
    output reg  [3:0]   record_access,
    output reg          record_write,
    output reg  [8:0]   record_address,
    output reg  [31:0]  record_wdata,
    output reg  [1:0]   record_write_half,
    output reg  [3:0]   record_capture,
    input  wire [255:0] record_rdata
);

    // -------------------------------------------------------------------------
    // Host access sequence
    // -------------------------------------------------------------------------

    // An accepted host access keeps the memories until it is done, even if a
    // pulse becomes pending meanwhile. The sequencer waits for host_busy. The
    // bridge holds the request fields until it has seen the answer, so they
    // are used here as they come, without a copy.
    reg       host_active;
    reg [1:0] host_step;

    wire host_refused;
    wire host_issue;
    wire host_accept;
    wire host_finish;

    assign host_refused = pulse_active | update_busy;
    assign host_issue   = host_active & (host_step == 2'd0);
    assign host_accept  = host_mem_req & ~host_active & ~host_refused;
    assign host_finish  = host_active & (host_mem_write | (host_step == 2'd1));
    assign host_busy    = host_active;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_mem_done  <= 1'b0;
            host_mem_error <= 1'b0;
        end else begin
            host_mem_done  <= host_finish | (host_mem_req & ~host_active & host_refused);
            host_mem_error <= host_mem_req & ~host_active & host_refused;
        end
    end

    // Every register that reaches an SRAM pin through logic only has a
    // synchronous reset, so that a core reset changes the pins only at a
    // clock edge. An access issued in the cycle in which the reset falls
    // is still made whole at the next edge.
    always @(posedge clk) begin
        if (!rst_n) begin
            host_active <= 1'b0;
            host_step   <= 2'd0;
        end else if (host_accept) begin
            host_active <= 1'b1;
            host_step   <= 2'd0;
        end else if (host_active) begin
            host_active <= ~host_finish;
            host_step   <= host_step + 2'd1;
        end
    end

    // -------------------------------------------------------------------------
    // Owner
    // -------------------------------------------------------------------------

    wire owner_sequencer;
    wire owner_update;

    assign owner_sequencer = ~host_active & pulse_active;
    assign owner_update    = ~host_active & ~pulse_active & update_busy;

    // -------------------------------------------------------------------------
    // Table port
    // -------------------------------------------------------------------------

    wire [3:0] update_table_select;
    wire [3:0] host_table_select;
    wire       host_table_issue;
    wire       update_table_access;

    assign update_table_select = 4'b0001 << upd_table_cavity[2:1];
    assign host_table_select   = 4'b0001 << host_mem_cavity[2:1];
    assign host_table_issue    = host_issue & ~host_mem_record;
    assign update_table_access = upd_table_read | upd_table_write;

    always @(*) begin
        table_access     = 4'b0000;
        table_write      = 1'b0;
        table_address    = seq_table_address;
        table_wdata      = upd_table_wdata;
        table_write_half = {upd_table_cavity[0], ~upd_table_cavity[0]};
        if (host_active) begin
            table_access     = host_table_issue ? host_table_select : 4'b0000;
            table_write      = host_mem_write;
            table_address    = host_mem_address;
            table_wdata      = host_mem_wdata;
            table_write_half = {host_mem_cavity[0], ~host_mem_cavity[0]};
        end else if (owner_sequencer) begin
            table_access     = {4{seq_table_read}};
        end else if (owner_update) begin
            table_access     = update_table_access ? update_table_select : 4'b0000;
            table_write      = upd_table_write;
            table_address    = upd_table_address;
        end
    end

    // -------------------------------------------------------------------------
    // Record port
    // -------------------------------------------------------------------------

    wire [3:0] sequencer_record_select;
    wire [3:0] update_record_select;
    wire [3:0] host_record_select;
    wire       host_record_issue;

    assign sequencer_record_select = 4'b0001 << seq_record_cavity[2:1];
    assign update_record_select    = 4'b0001 << upd_record_cavity[2:1];
    assign host_record_select      = 4'b0001 << host_mem_cavity[2:1];
    assign host_record_issue       = host_issue & host_mem_record;

    always @(*) begin
        record_access     = 4'b0000;
        record_write      = 1'b0;
        record_address    = seq_record_address;
        record_wdata      = seq_record_data;
        record_write_half = {seq_record_cavity[0], ~seq_record_cavity[0]};
        if (host_active) begin
            record_access     = host_record_issue ? host_record_select : 4'b0000;
            record_write      = host_mem_write;
            record_address    = host_mem_address;
            record_wdata      = host_mem_wdata;
            record_write_half = {host_mem_cavity[0], ~host_mem_cavity[0]};
        end else if (owner_sequencer) begin
            record_access     = seq_record_write ? sequencer_record_select : 4'b0000;
            record_write      = 1'b1;
        end else if (owner_update) begin
            record_access     = upd_record_read ? update_record_select : 4'b0000;
            record_address    = upd_record_address;
        end
    end

    // -------------------------------------------------------------------------
    // Read tags
    // -------------------------------------------------------------------------

    // Tags follow a read of the update engine or the host: the first stage
    // marks the cycle in which the capture register loads, the second selects
    // the memory and the half on the way back. Sequencer table reads are
    // captured under its own control.
    wire       table_read_issue;
    wire       record_read_issue;
    wire [2:0] table_read_cavity;
    wire [2:0] record_read_cavity;

    assign table_read_issue   = host_active ? (host_table_issue & ~host_mem_write) : (owner_update & upd_table_read);
    assign record_read_issue  = host_active ? (host_record_issue & ~host_mem_write) : (owner_update & upd_record_read);
    assign table_read_cavity  = host_active ? host_mem_cavity : upd_table_cavity;
    assign record_read_cavity = host_active ? host_mem_cavity : upd_record_cavity;

    reg       table_tag_valid;
    reg [2:0] table_tag_cavity;
    reg [2:0] table_data_cavity;
    reg       record_tag_valid;
    reg [2:0] record_tag_cavity;
    reg [2:0] record_data_cavity;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_tag_valid    <= 1'b0;
            table_tag_cavity   <= 3'd0;
            record_tag_valid   <= 1'b0;
            record_tag_cavity  <= 3'd0;
            record_data_cavity <= 3'd0;
        end else begin
            table_tag_valid  <= table_read_issue;
            record_tag_valid <= record_read_issue;
            if (table_read_issue) begin
                table_tag_cavity <= table_read_cavity;
            end
            if (record_read_issue) begin
                record_tag_cavity <= record_read_cavity;
            end
            if (record_tag_valid) begin
                record_data_cavity <= record_tag_cavity;
            end
        end
    end

    // The table half feeds the update engine's write data
    always @(posedge clk) begin
        if (!rst_n) begin
            table_data_cavity <= 3'd0;
        end else if (table_tag_valid) begin
            table_data_cavity <= table_tag_cavity;
        end
    end

    // Capture enables, registered so that each drives the clock gates of its
    // capture registers straight from a flip-flop. Each takes in this cycle
    // the value that the owner and the read tags give it in the next: the
    // sequencer's capture of a point change while it owns the tables, else
    // the capture of a tagged read of the update engine or the host.
    wire       host_active_next;
    wire       owner_sequencer_next;
    wire [3:0] table_read_select;
    wire [3:0] record_read_select;

    assign host_active_next     = host_accept | (host_active & ~host_finish);
    assign owner_sequencer_next = ~host_active_next & pulse_active_next;
    assign table_read_select    = 4'b0001 << table_read_cavity[2:1];
    assign record_read_select   = 4'b0001 << record_read_cavity[2:1];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_capture  <= 4'b0000;
            record_capture <= 4'b0000;
        end else begin
            table_capture  <= owner_sequencer_next ? {4{seq_table_capture_next}} :
                              (table_read_issue ? table_read_select : 4'b0000);
            record_capture <= record_read_issue ? record_read_select : 4'b0000;
        end
    end

    // -------------------------------------------------------------------------
    // Read data
    // -------------------------------------------------------------------------

    wire [63:0] table_word;
    wire [63:0] record_word;
    wire [31:0] table_half;
    wire [31:0] record_half;

    assign table_word  = table_rdata[64*table_data_cavity[2:1] +: 64];
    assign record_word = record_rdata[64*record_data_cavity[2:1] +: 64];
    assign table_half  = table_data_cavity[0] ? table_word[63:32] : table_word[31:0];
    assign record_half = record_data_cavity[0] ? record_word[63:32] : record_word[31:0];

    assign seq_table_data  = table_rdata;
    assign upd_table_data  = table_half;
    assign upd_record_data = record_half;
    assign host_mem_rdata  = host_mem_record ? record_half : table_half;

endmodule
