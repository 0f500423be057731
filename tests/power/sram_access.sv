// -----------------------------------------------------------------------------
// sram_access.sv
// SRAM reads and writes by sequencer phase
// -----------------------------------------------------------------------------

module sram_access (
    input wire       core_rst_n,
    input wire       pulse_active,
    input wire       update_busy,
    input wire [7:0] macro_clock,
    input wire [7:0] macro_enable,
    input wire [7:0] macro_read,
    input wire [7:0] macro_write
);

    localparam int PULSE  = 0;
    localparam int UPDATE = 1;
    localparam int IDLE   = 2;

    // Macro 2m is table m and macro 2m+1 is record m
    string macro_name [8] = '{"memory_pair[0].u_table", "memory_pair[0].u_record",
                              "memory_pair[1].u_table", "memory_pair[1].u_record",
                              "memory_pair[2].u_table", "memory_pair[2].u_record",
                              "memory_pair[3].u_table", "memory_pair[3].u_record"};

    longint reads  [8][3];
    longint writes [8][3];
    longint cycles [8][3];
    longint overlap_cycles [8];
    longint reset_cycles   [8];
    longint unknown_cycles [8];
    bit     window_open;
    realtime window_from_ns;

    initial begin
        foreach (reads[macro, phase]) begin
            reads[macro][phase]  = 0;
            writes[macro][phase] = 0;
            cycles[macro][phase] = 0;
        end
        foreach (overlap_cycles[macro]) begin
            overlap_cycles[macro] = 0;
            reset_cycles[macro]   = 0;
            unknown_cycles[macro] = 0;
        end
        window_open = 0;
    end

    // window
    always @(posedge core_rst_n) begin
        if (!window_open) begin
            window_open    = 1;
            window_from_ns = $realtime;
        end
    end

    // A pulse hands over to its automatic update without a gap, so a cycle
    // with both set would count as pulse. Such cycles are listed apart.
    function automatic int phase_of(input logic pulse, input logic update);
        if (pulse === 1'b1) return PULSE;
        if (update === 1'b1) return UPDATE;
        return IDLE;
    endfunction

    for (genvar macro = 0; macro < 8; macro++) begin : g_macro
        always @(posedge macro_clock[macro]) begin
            if (window_open) begin
                if (core_rst_n !== 1'b1) begin
                    reset_cycles[macro]++;
                end else if ($isunknown({pulse_active, update_busy, macro_enable[macro],
                                         macro_read[macro], macro_write[macro]})) begin
                    unknown_cycles[macro]++;
                end else begin
                    int phase;
                    phase = phase_of(pulse_active, update_busy);
                    cycles[macro][phase]++;
                    if (pulse_active && update_busy) overlap_cycles[macro]++;
                    if (macro_enable[macro] && macro_read[macro]) reads[macro][phase]++;
                    if (macro_enable[macro] && macro_write[macro]) writes[macro][phase]++;
                end
            end
        end
    end

    // report
    final begin
        longint total;
        total = cycles[0][PULSE] + cycles[0][UPDATE] + cycles[0][IDLE];
        $display("SRAM window from %0.0f ns to %0.0f ns, %0d macro clock cycles",
                 window_from_ns, $realtime, total);
        $display("SRAM phase  pulse %0d cycles (%0.2f%%), update %0d cycles (%0.2f%%), idle %0d cycles (%0.2f%%)",
                 cycles[0][PULSE], 100.0 * cycles[0][PULSE] / total,
                 cycles[0][UPDATE], 100.0 * cycles[0][UPDATE] / total,
                 cycles[0][IDLE], 100.0 * cycles[0][IDLE] / total);
        $display("SRAM %9s %9s %9s %9s %9s %9s %9s %7s %7s %7s  %s",
                 "pulse_rd", "pulse_wr", "update_rd", "update_wr", "idle_rd", "idle_wr",
                 "cycles", "both", "reset", "unknown", "macro");
        foreach (macro_name[macro]) begin
            $display("SRAM %9d %9d %9d %9d %9d %9d %9d %7d %7d %7d  %s",
                     reads[macro][PULSE], writes[macro][PULSE], reads[macro][UPDATE],
                     writes[macro][UPDATE], reads[macro][IDLE], writes[macro][IDLE],
                     cycles[macro][PULSE] + cycles[macro][UPDATE] + cycles[macro][IDLE],
                     overlap_cycles[macro], reset_cycles[macro], unknown_cycles[macro],
                     macro_name[macro]);
        end
    end

endmodule

bind field_regulator sram_access u_sram_access (
    .core_rst_n   (core_rst_n),
    .pulse_active (pulse_active),
    .update_busy  (update_busy),
    .macro_clock  ({memory_pair[3].u_record.u_sram.A_CLK, memory_pair[3].u_table.u_sram.A_CLK,
                    memory_pair[2].u_record.u_sram.A_CLK, memory_pair[2].u_table.u_sram.A_CLK,
                    memory_pair[1].u_record.u_sram.A_CLK, memory_pair[1].u_table.u_sram.A_CLK,
                    memory_pair[0].u_record.u_sram.A_CLK, memory_pair[0].u_table.u_sram.A_CLK}),
    .macro_enable ({memory_pair[3].u_record.u_sram.A_MEN, memory_pair[3].u_table.u_sram.A_MEN,
                    memory_pair[2].u_record.u_sram.A_MEN, memory_pair[2].u_table.u_sram.A_MEN,
                    memory_pair[1].u_record.u_sram.A_MEN, memory_pair[1].u_table.u_sram.A_MEN,
                    memory_pair[0].u_record.u_sram.A_MEN, memory_pair[0].u_table.u_sram.A_MEN}),
    .macro_read   ({memory_pair[3].u_record.u_sram.A_REN, memory_pair[3].u_table.u_sram.A_REN,
                    memory_pair[2].u_record.u_sram.A_REN, memory_pair[2].u_table.u_sram.A_REN,
                    memory_pair[1].u_record.u_sram.A_REN, memory_pair[1].u_table.u_sram.A_REN,
                    memory_pair[0].u_record.u_sram.A_REN, memory_pair[0].u_table.u_sram.A_REN}),
    .macro_write  ({memory_pair[3].u_record.u_sram.A_WEN, memory_pair[3].u_table.u_sram.A_WEN,
                    memory_pair[2].u_record.u_sram.A_WEN, memory_pair[2].u_table.u_sram.A_WEN,
                    memory_pair[1].u_record.u_sram.A_WEN, memory_pair[1].u_table.u_sram.A_WEN,
                    memory_pair[0].u_record.u_sram.A_WEN, memory_pair[0].u_table.u_sram.A_WEN})
);
