// Behavioural stand-in for polar_part in the top's unit tests. It loads frames
// into two channel buffers, "decodes" each for a while, and returns every
// channel word unchanged as a result beat, so the bench can check the words
// that the dispatcher built. Its IJTAG segment is a single segment_cell, and the
// segment_cell's update value drives bist_clock_request.
module polar_part #(
    parameter int LIST_SIZE = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        tck,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out,
    input  logic        frame_in_valid,
    output logic        frame_in_ready,
    input  logic [63:0] frame_in_data,
    input  logic        frame_in_last,
    output logic        buffer_release,
    output logic        result_valid,
    input  logic        result_ready,
    output logic [63:0] result_data,
    output logic        result_last,
    output logic        clock_request,
    input  logic        ijtag_reset,
    input  logic        ijtag_select,
    input  logic        ijtag_capture,
    input  logic        ijtag_shift,
    input  logic        ijtag_update,
    input  logic        ijtag_si,
    output logic        ijtag_so,
    output logic        bist_clock_request
);

    assign scan_out = 4'd0;

    // Decode time is 20 to 20 + N/4 cycles, drawn per frame, unless
    // +stub_decode=CYCLES fixes it. +stub_stall=PERCENT drops frame_in_ready
    // in that share of the cycles where the partition may drop it: in front
    // of a descriptor, and with one word owed after a cycle of ready high.
    int fixed_decode;
    int stall_percent;

    initial begin
        if (!$value$plusargs("stub_decode=%d", fixed_decode)) begin
            fixed_decode = -1;
        end
        if (!$value$plusargs("stub_stall=%d", stall_percent)) begin
            stall_percent = 0;
        end
    end

    // Internal state uses blocking assignments, so a result that finishes in
    // a cycle can be offered in the next one. Outputs are registered.
    typedef enum int {EMPTY, LOADING, FULL} buffer_state_t;

    buffer_state_t buffer_state [2];
    logic [63:0]   buffer_word [2][128];
    int            buffer_words [2];
    int            buffer_n [2];
    int            load_buffer;
    int            decode_buffer;
    int            decode_left;
    logic          decoding;

    logic [63:0] result_word [2][128];
    int          result_words [2];
    int          result_count;
    int          result_head;
    int          result_beat;

    int frames_loaded = 0;
    int frames_returned = 0;

    // Port flops, as in the partition
    logic        valid_seen;
    logic        ready_seen;
    logic        last_seen;
    logic [63:0] data_seen;
    logic        result_gap;
    logic [1:0]  request_delay;

    always @(posedge clk) begin
        valid_seen <= frame_in_valid;
        last_seen <= frame_in_last;
        data_seen <= frame_in_data;
        ready_seen <= frame_in_ready;
    end

    // Seen by the bench, which checks that a partition holding work is clocked
    logic holds_work;

    assign holds_work = buffer_state[0] == FULL || buffer_state[1] == FULL || decoding || result_count != 0;

    always @(posedge clk) begin
        if (!rst_n) begin
            buffer_state[0] = EMPTY;
            buffer_state[1] = EMPTY;
            load_buffer = 0;
            decode_buffer = 0;
            decoding = 1'b0;
            decode_left = 0;
            result_count = 0;
            result_head = 0;
            result_beat = 0;
            frame_in_ready <= 1'b0;
            result_valid <= 1'b0;
            result_last <= 1'b0;
            result_data <= 64'd0;
            buffer_release <= 1'b0;
            clock_request <= 1'b1;
            request_delay <= 2'b11;
            result_gap = 1'b0;
        end else begin
            automatic logic busy_before;
            automatic int owed;

            busy_before = holds_work || (valid_seen && ready_seen);
            result_gap = 1'b0;

            // Result readout
            if (result_valid && result_ready) begin
                if (result_last) begin
                    result_gap = 1'b1;
                    result_count = result_count - 1;
                    result_head = 1 - result_head;
                    result_beat = 0;
                    frames_returned = frames_returned + 1;
                end else begin
                    result_beat = result_beat + 1;
                end
            end

            // Load
            if (valid_seen && ready_seen) begin
                if (buffer_state[load_buffer] == EMPTY) begin
                    if (last_seen) begin
                        $error("stub %m: frame_in_last on a descriptor");
                    end
                    if (data_seen[19:16] < 6 || data_seen[19:16] > 10) begin
                        $error("stub %m: descriptor with n = %0d", data_seen[19:16]);
                    end
                    buffer_state[load_buffer] = LOADING;
                    buffer_n[load_buffer] = int'(data_seen[19:16]);
                    buffer_words[load_buffer] = 0;
                end else if (buffer_state[load_buffer] == LOADING) begin
                    automatic int count = buffer_words[load_buffer];
                    automatic int expected = (1 << buffer_n[load_buffer]) / 8;

                    buffer_word[load_buffer][count] = data_seen;
                    buffer_words[load_buffer] = count + 1;
                    if (last_seen != (count + 1 == expected)) begin
                        $error("stub %m: frame_in_last %0d on word %0d of %0d", last_seen, count, expected);
                    end
                    if (last_seen) begin
                        buffer_state[load_buffer] = FULL;
                        load_buffer = 1 - load_buffer;
                        frames_loaded = frames_loaded + 1;
                    end
                end else begin
                    $error("stub %m: beat taken with no free buffer");
                end
            end

            // Decode
            buffer_release <= 1'b0;
            if (!decoding && buffer_state[decode_buffer] == FULL && result_count < 2) begin
                decoding = 1'b1;
                decode_left = fixed_decode >= 0 ? fixed_decode : 20 + int'($urandom_range(0, (1 << buffer_n[decode_buffer]) / 4));
            end else if (decoding && decode_left > 0) begin
                decode_left = decode_left - 1;
            end else if (decoding) begin
                automatic int slot = (result_head + result_count) % 2;

                result_word[slot] = buffer_word[decode_buffer];
                result_words[slot] = buffer_words[decode_buffer];
                result_count = result_count + 1;
                buffer_state[decode_buffer] = EMPTY;
                decode_buffer = 1 - decode_buffer;
                decoding = 1'b0;
                buffer_release <= 1'b1;
            end

            // Registered outputs. A result's first beat never follows the
            // previous result's last beat in the next cycle.
            result_valid <= result_count > 0 && !result_gap;
            result_last <= result_count > 0 && result_beat == result_words[result_head] - 1;
            result_data <= result_word[result_head][result_beat];
            owed = buffer_state[load_buffer] == LOADING ? (1 << buffer_n[load_buffer]) / 8 - buffer_words[load_buffer] : 0;
            if (owed >= 2) begin
                frame_in_ready <= 1'b1;
            end else if (owed == 1 && !frame_in_ready) begin
                frame_in_ready <= 1'b1;
            end else if (owed == 1) begin
                frame_in_ready <= buffer_state[1 - load_buffer] == EMPTY && $urandom_range(99) >= stall_percent;
            end else begin
                frame_in_ready <= buffer_state[load_buffer] == EMPTY && $urandom_range(99) >= stall_percent;
            end

            // The request comes on the third edge after the one that took a
            // beat at the pins, the slowest a partition may be, so the top's
            // hold after the last transfer is what keeps this clock running.
            request_delay <= {request_delay[0], busy_before};
            clock_request <= request_delay[1];
        end
    end

    // IJTAG stand-in
    logic segment_cell;

    always_ff @(posedge tck or posedge ijtag_reset) begin
        if (ijtag_reset) begin
            segment_cell <= 1'b0;
            bist_clock_request <= 1'b0;
        end else begin
            if (ijtag_select && ijtag_capture) begin
                segment_cell <= 1'b1;
            end else if (ijtag_select && ijtag_shift) begin
                segment_cell <= ijtag_si;
            end
            if (ijtag_select && ijtag_update) begin
                bist_clock_request <= segment_cell;
            end
        end
    end

    assign ijtag_so = segment_cell;

endmodule
