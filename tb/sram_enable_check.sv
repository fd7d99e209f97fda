// SRAM enable check, bound into the sequencer of every partition. A macro's
// ce_in may be high only for a write, or for a read whose data a consumer
// captures in a later cycle, no later than the macro's next access (rd_out
// holds until then, so a stalled consumer may take it late). The consumers
// are the path units through the crossbar or the channel word, the sequencer's
// channel_first register and flag prefetch, the partial-sum landing registers,
// the soft-output codeword register and, while BIST owns the macros, its
// compare stage, each counted only in a cycle in which its clock gate is open.
module sram_enable_check #(
    parameter int LIST_SIZE = 8
) ();

    localparam int MACROS   = LIST_SIZE + 4;
    localparam int BUFFER_A = LIST_SIZE;
    localparam int BUFFER_B = LIST_SIZE + 1;
    localparam int SUM      = LIST_SIZE + 2;
    localparam int CODEWORD = LIST_SIZE + 3;

    logic clk;
    logic rst_n;
    logic scan_en;
    logic bist;
    logic ce [MACROS];
    logic we [MACROS];
    logic captured [MACROS];

    assign clk     = polar_part.clk;
    assign rst_n   = polar_part.rst_n;
    assign scan_en = polar_part.scan_en;
    assign bist    = polar_part.bist_select;

    // macro pins
    for (genvar path = 0; path < LIST_SIZE; path++) begin : g_path_pins
        assign ce[path] = polar_part.g_path_memory[path].u_memory.u_macro.ce_in;
        assign we[path] = polar_part.g_path_memory[path].u_memory.u_macro.we_in;
    end

    assign ce[BUFFER_A] = polar_part.g_channel_buffer[0].u_buffer.u_macro.ce_in;
    assign we[BUFFER_A] = polar_part.g_channel_buffer[0].u_buffer.u_macro.we_in;
    assign ce[BUFFER_B] = polar_part.g_channel_buffer[1].u_buffer.u_macro.ce_in;
    assign we[BUFFER_B] = polar_part.g_channel_buffer[1].u_buffer.u_macro.we_in;
    assign ce[SUM]      = polar_part.u_sum_memory.u_macro.ce_in;
    assign we[SUM]      = polar_part.u_sum_memory.u_macro.we_in;
    assign ce[CODEWORD] = polar_part.u_codeword_memory.u_macro.ce_in;
    assign we[CODEWORD] = polar_part.u_codeword_memory.u_macro.we_in;

    // consumers and their clock gates
    logic path_on [LIST_SIZE];
    logic path_loads [LIST_SIZE];
    logic sequencer_on;
    logic sum_on;
    logic soft_on;
    logic bist_on;
    logic flags_taken;
    logic first_taken;
    logic channel_taken;
    logic codeword_taken;

    always_comb begin
        for (int path = 0; path < LIST_SIZE; path++) begin
            path_on[path]    = polar_part.path_clock_enable[path] || scan_en;
            path_loads[path] = polar_part.load_first[path] || polar_part.load_single[path]
                            || (polar_part.load_operands[path] && !polar_part.second_from_node[path]);
        end
        sequencer_on = polar_part.sequencer_clock_enable || scan_en;
        sum_on       = polar_part.sum_clock_enable || scan_en;
        soft_on      = polar_part.soft_clock_enable || scan_en;
        bist_on      = polar_part.bist_clock_enable || scan_en;

        // A flag word that lands in INIT is dropped with the flags of the old frame.
        flags_taken    = polar_part.u_sequencer.fetch_landing
                      && polar_part.u_sequencer.phase.name() != "INIT";
        first_taken    = polar_part.u_sequencer.channel_land_a && !polar_part.u_sequencer.stall;
        channel_taken  = sequencer_on && (flags_taken || first_taken);
        codeword_taken = polar_part.u_soft_output.state.name() == "READ_HIGH"
                      || polar_part.u_soft_output.state.name() == "LAND";

        for (int memory = 0; memory < LIST_SIZE; memory++) begin
            captured[memory] = 1'b0;
        end
        for (int path = 0; path < LIST_SIZE; path++) begin
            if (path_on[path] && path_loads[path]) begin
                if (polar_part.select_channel[path]) begin
                    channel_taken = 1'b1;
                end else if (polar_part.crossbar_select[path] < 3'(LIST_SIZE)) begin
                    captured[polar_part.crossbar_select[path]] = 1'b1;
                end
            end
        end
        captured[BUFFER_A] = channel_taken && !polar_part.decode_select;
        captured[BUFFER_B] = channel_taken && polar_part.decode_select;
        captured[SUM]      = sum_on && polar_part.u_partial_sums.land_valid;
        captured[CODEWORD] = soft_on && codeword_taken;

        if (bist) begin
            for (int memory = 0; memory <= BUFFER_B; memory++) begin
                captured[memory] = bist_on && polar_part.u_mbist.wide_compare;
            end
            captured[SUM]      = bist_on && polar_part.u_mbist.narrow_compare;
            captured[CODEWORD] = bist_on && polar_part.u_mbist.narrow_compare;
        end
    end

    function automatic string macro_name(input int memory);
        case (memory)
            BUFFER_A: return "channel buffer A";
            BUFFER_B: return "channel buffer B";
            SUM:      return "partial-sum memory";
            CODEWORD: return "codeword memory";
            default:  return $sformatf("path memory %0d", memory);
        endcase
    endfunction

    // Checking starts at the first reset, since the partition runs from its
    // power-up state for a few edges before rst_n reaches it.
    bit      armed;
    bit      report;
    bit      waiting [MACROS];
    realtime read_time [MACROS];
    longint  read_cycle [MACROS];
    longint  cycles;
    longint  longest_wait;
    longint  wide_enabled;
    longint  narrow_enabled;
    longint  reads;
    longint  writes;
    longint  unused;
    longint  cut_by_reset;

    initial begin
        report = $test$plusargs("sram_enable_report");
        for (int memory = 0; memory < MACROS; memory++) begin
            waiting[memory] = 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            armed = 1'b1;
            for (int memory = 0; memory < MACROS; memory++) begin
                cut_by_reset += longint'(waiting[memory]);
                waiting[memory] = 1'b0;
            end
        end else if (armed) begin
            cycles++;
            for (int memory = 0; memory < MACROS; memory++) begin
                if (captured[memory] && waiting[memory]) begin
                    waiting[memory] = 1'b0;
                    if (cycles - read_cycle[memory] > longest_wait) begin
                        longest_wait = cycles - read_cycle[memory];
                    end
                end
                if (ce[memory]) begin
                    assert (!waiting[memory])
                        else $error("%s enabled at %0t for a read whose data nothing took", macro_name(memory),
                                    read_time[memory]);
                    unused += longint'(waiting[memory]);
                    if (memory < SUM) begin
                        wide_enabled++;
                    end else begin
                        narrow_enabled++;
                    end
                    if (we[memory]) begin
                        writes++;
                    end else begin
                        reads++;
                    end
                    waiting[memory] = !we[memory];
                    read_time[memory] = $realtime;
                    read_cycle[memory] = cycles;
                end
            end
        end
    end

    // The benches end well after the last frame has drained, so a read still
    // waiting then was never used.
    int open_reads;

    final begin
        open_reads = 0;
        for (int memory = 0; memory < MACROS; memory++) begin
            open_reads += int'(waiting[memory]);
            assert (!waiting[memory])
                else $error("%s enabled at %0t for a read whose data nothing took", macro_name(memory),
                            read_time[memory]);
        end
        if (report) begin
            $display("SRAM ENABLE %m cycles %0d enabled_128x64 %0d enabled_256x32 %0d reads %0d writes %0d",
                     cycles, wide_enabled, narrow_enabled, reads, writes);
            $display("SRAM ENABLE %m unused %0d open %0d cut_by_reset %0d longest_wait %0d",
                     unused, open_reads, cut_by_reset, longest_wait);
        end
    end

endmodule

bind part_sequencer sram_enable_check #(.LIST_SIZE(LIST_SIZE)) u_sram_enable_check ();
