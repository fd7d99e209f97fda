// Partition unit bench: case vectors in, result beats and copy-on-write pointers checked
`timescale 1ns/1ps
module polar_part_unit_tb #(
    parameter int LIST_SIZE = 8
);

    localparam int MAX_LINES = 1 << 16;

    logic        clk = 1'b0;
    logic        tck = 1'b0;
    logic        rst_n = 1'b0;
    logic        frame_in_valid = 1'b0;
    logic        frame_in_ready;
    logic [63:0] frame_in_data = '0;
    logic        frame_in_last = 1'b0;
    logic        buffer_release;
    logic        result_valid;
    logic        result_ready = 1'b0;
    logic [63:0] result_data;
    logic        result_last;
    logic        clock_request;
    logic        ijtag_so;
    logic        bist_clock_request;
    logic [3:0]  scan_out;

    always #0.588 clk = ~clk;
    always #10 tck = ~tck;

    polar_part #(
        .LIST_SIZE (LIST_SIZE)
    ) dut (
        .clk                (clk),
        .rst_n              (rst_n),
        .tck                (tck),
        .scan_en            (1'b0),
        .test_mode          (1'b0),
        .scan_in            (4'd0),
        .scan_out           (scan_out),
        .frame_in_valid     (frame_in_valid),
        .frame_in_ready     (frame_in_ready),
        .frame_in_data      (frame_in_data),
        .frame_in_last      (frame_in_last),
        .buffer_release     (buffer_release),
        .result_valid       (result_valid),
        .result_ready       (result_ready),
        .result_data        (result_data),
        .result_last        (result_last),
        .clock_request      (clock_request),
        .ijtag_reset        (1'b1),
        .ijtag_select       (1'b0),
        .ijtag_capture      (1'b0),
        .ijtag_shift        (1'b0),
        .ijtag_update       (1'b0),
        .ijtag_si           (1'b0),
        .ijtag_so           (ijtag_so),
        .bist_clock_request (bist_clock_request)
    );

    logic [63:0] input_beats [MAX_LINES];
    logic [63:0] expected [MAX_LINES];
    logic [31:0] counts [4];
    string       cases;
    int          input_count;
    int          expected_count;
    int          frame_count;
    int          gaps;
    int          stalls;
    int          errors = 0;
    int          cycle = 0;
    int          received = 0;
    int          frames_seen = 0;
    int          last_first_beat = -1;
    int          first_frame_loaded = -1;
    int          worst = 0;
    int          beat_in_frame = 0;

    always @(posedge clk) cycle <= cycle + 1;

    initial begin
        if (!$value$plusargs("cases=%s", cases)) begin
            cases = "tests/cases/part_smoke";
        end
        gaps = $test$plusargs("gaps");
        stalls = $test$plusargs("stalls");
        $readmemh({cases, "/count.hex"}, counts);
        $readmemh({cases, "/part_in.hex"}, input_beats);
        $readmemh({cases, "/soft.hex"}, expected);
        frame_count    = counts[0];
        input_count    = counts[2];
        expected_count = counts[3];
        repeat (20) @(posedge clk);
        rst_n <= 1'b1;
    end

    // frame input
    int input_index = 0;
    int remaining = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            if (frame_in_valid && frame_in_ready) begin
                if (remaining == 1 && first_frame_loaded < 0) begin
                    first_frame_loaded = cycle;
                end
                remaining = (remaining == 0) ? (1 << (input_beats[input_index][19:16] - 3)) : remaining - 1;
                input_index++;
            end
            if (input_index < input_count && (!gaps || ($urandom % 4 != 0))) begin
                frame_in_valid <= 1'b1;
                frame_in_data  <= input_beats[input_index];
            end else begin
                frame_in_valid <= 1'b0;
            end
        end
    end

    // result check
    always @(posedge clk) begin
        result_ready <= !stalls || ($urandom % 3 != 0);
        if (result_valid && result_ready) begin
            if (beat_in_frame == 0) begin
                if (frames_seen == 0) begin
                    worst = cycle - first_frame_loaded;
                end else if (cycle - last_first_beat > worst) begin
                    worst = cycle - last_first_beat;
                end
                $display("frame %0d first beat at cycle %0d (%0d since previous)", frames_seen, cycle,
                         frames_seen == 0 ? cycle - first_frame_loaded : cycle - last_first_beat);
                last_first_beat = cycle;
            end
            if (result_data !== expected[received]) begin
                errors++;
                if (errors < 10) begin
                    $display("BENCH FAIL beat %0d: got %016x expected %016x", received, result_data, expected[received]);
                end
            end
            beat_in_frame++;
            if (result_last) begin
                beat_in_frame = 0;
                frames_seen++;
            end
            received++;
        end
    end

    // Copy-on-write check. Every write of a stage gives each writing path a
    // version of its own, a clone copies its parent's versions, and every read through the
    // pointers must find, for each live path, the version that path last took.
    int llr_version [8][11];
    int llr_memory_version [8][11];
    int sum_version [8][11];
    int sum_slot_version [8][11];
    int version_count = 0;
    int pointer_errors = 0;

    function automatic int llr_stage(input int address);
        return $clog2(address + 2) + 2;
    endfunction

    function automatic int sum_stage(input int address);
        return $clog2(address + 5) + 1;
    endfunction

    always @(posedge clk) begin
        int stage;
        if (!rst_n) begin
            for (int path = 0; path < 8; path++) begin
                for (int index = 0; index < 11; index++) begin
                    llr_version[path][index] = 0;
                    llr_memory_version[path][index] = 0;
                    sum_version[path][index] = 0;
                    sum_slot_version[path][index] = 0;
                end
            end
        end else begin
            // a read in a clone cycle already goes through the new pointers
            if (dut.clone) begin
                int llr_copy [8][11];
                int sum_copy [8][11];
                llr_copy = llr_version;
                sum_copy = sum_version;
                for (int path = 0; path < LIST_SIZE; path++) begin
                    llr_version[path] = llr_copy[dut.clone_parent[path]];
                    sum_version[path] = sum_copy[dut.clone_parent[path]];
                end
            end
            if (dut.u_sequencer.read_path) begin
                stage = dut.llr_read_stage;
                for (int path = 0; path < LIST_SIZE; path++) begin
                    if (dut.u_sequencer.reader_live[path] && llr_memory_version[dut.llr_pointer[path]][stage] != llr_version[path][stage]) begin
                        pointer_errors++;
                        if (pointer_errors < 5) begin
                            $display("BENCH FAIL path %0d reads stage %0d from memory %0d, which holds another version",
                                     path, stage, dut.llr_pointer[path]);
                        end
                    end
                end
            end
            if (dut.u_partial_sums.land_valid && !dut.codeword_pass_busy) begin
                stage = dut.sum_read_stage;
                for (int path = 0; path < LIST_SIZE; path++) begin
                    if (dut.path_valid[path] && sum_slot_version[dut.sum_pointer[path]][stage] != sum_version[path][stage]) begin
                        pointer_errors++;
                        if (pointer_errors < 5) begin
                            $display("BENCH FAIL path %0d reads partial sums of stage %0d from slot %0d, which holds another version",
                                     path, stage, dut.sum_pointer[path]);
                        end
                    end
                end
            end
            version_count++;
            for (int path = 0; path < LIST_SIZE; path++) begin
                if (dut.path_we[path]) begin
                    stage = llr_stage(dut.path_addr[path]);
                    llr_version[path][stage] = 8 * version_count + path;
                    llr_memory_version[path][stage] = 8 * version_count + path;
                end
            end
            if (dut.sum_ce && dut.sum_we && !dut.codeword_pass_busy) begin
                stage = sum_stage(dut.sum_addr);
                for (int path = 0; path < LIST_SIZE; path++) begin
                    sum_version[path][stage] = 8 * version_count + path;
                    sum_slot_version[path][stage] = 8 * version_count + path;
                end
            end
        end
    end

    initial begin
        wait (rst_n);
        wait (received == expected_count);
        repeat (10) @(posedge clk);
        $display("FIGURE frame_cycles %0d", worst);
        if (errors == 0 && pointer_errors == 0 && frames_seen == frame_count) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL errors %0d pointer errors %0d frames %0d of %0d", errors, pointer_errors, frames_seen, frame_count);
        end
        $finish;
    end

    initial begin
        #2000000;
        $display("BENCH FAIL watchdog, %0d beats of %0d", received, expected_count);
        $finish;
    end

endmodule
