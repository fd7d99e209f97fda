// Frame loading into the ping-pong channel buffers. A descriptor beat gives
// log2 N, and the next N/8 channel words go to the free buffer whose turn it
// is. Buffers are decoded in the order they were filled. The port pins land in
// flops first, so a word is written to its buffer in the cycle after the one
// in which it was taken, and the ready flop works from what was taken two
// cycles back.
module part_frame_input (
    input  logic        clk,
    input  logic        port_clk,
    input  logic        scan_en,
    input  logic        rst_n,

    input  logic        frame_in_valid,
    input  logic [63:0] frame_in_data,
    output logic        frame_in_ready,
    input  logic        hold,

    output logic        buffer_ce [2],
    output logic [6:0]  buffer_addr,
    output logic [63:0] buffer_wdata,

    input  logic        release_buffer,
    input  logic        release_select,
    output logic        buffer_full [2],
    output logic [3:0]  buffer_stages [2],
    output logic        accept,
    output logic        between_frames,
    output logic        input_closed,
    output logic        buffer_release
);

    // Port flops
    logic        port_valid;
    logic        port_ready;
    logic [63:0] port_data;
    logic        capture_clk;

    always_ff @(posedge port_clk) begin
        port_valid <= frame_in_valid;
    end

    always_ff @(posedge port_clk) begin
        if (!rst_n) begin
            port_ready <= 1'b0;
        end else begin
            port_ready <= frame_in_ready;
        end
    end

    // Data is only worth capturing after a cycle with ready high
    clock_gate u_capture_gate (
        .clk         (port_clk),
        .enable      (frame_in_ready),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        port_data <= frame_in_data;
    end

    // Loading
    logic       load_select;
    logic       expect_descriptor;
    logic [3:0] load_stages;
    logic [6:0] word_count;
    logic [6:0] frame_words;
    logic       last_word;
    logic       second_last_word;
    logic       full_next [2];
    logic       select_next;
    logic       descriptor_next;
    logic       one_word_left_next;

    assign accept           = port_valid && port_ready;
    assign frame_words      = 7'((1 << (load_stages - 4'd3)) - 1);
    assign last_word        = word_count == frame_words;
    assign second_last_word = word_count == frame_words - 7'd1;

    always_comb begin
        full_next[0]       = buffer_full[0];
        full_next[1]       = buffer_full[1];
        select_next        = load_select;
        descriptor_next    = expect_descriptor;
        one_word_left_next = !expect_descriptor && last_word;
        if (release_buffer) begin
            full_next[release_select] = 1'b0;
        end
        if (accept) begin
            if (expect_descriptor) begin
                descriptor_next    = 1'b0;
                one_word_left_next = 1'b0;
            end else if (last_word) begin
                full_next[load_select] = 1'b1;
                select_next            = ~load_select;
                descriptor_next        = 1'b1;
                one_word_left_next     = 1'b0;
            end else begin
                one_word_left_next = second_last_word;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            load_select       <= 1'b0;
            expect_descriptor <= 1'b1;
            buffer_full[0]    <= 1'b0;
            buffer_full[1]    <= 1'b0;
        end else begin
            load_select       <= select_next;
            expect_descriptor <= descriptor_next;
            buffer_full[0]    <= full_next[0];
            buffer_full[1]    <= full_next[1];
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            if (expect_descriptor) begin
                load_stages <= port_data[19:16];
                word_count  <= '0;
            end else begin
                word_count <= word_count + 7'd1;
                if (last_word) begin
                    buffer_stages[load_select] <= load_stages;
                end
            end
        end
    end

    assign buffer_ce[0] = accept && !expect_descriptor && !load_select;
    assign buffer_ce[1] = accept && !expect_descriptor && load_select;
    assign buffer_addr  = word_count;
    assign buffer_wdata = port_data;

    // Ready
    //
    // A word taken in the last cycle is not known yet when ready is set, so
    // ready stays high while two or more words are owed, and a descriptor is
    // only invited when the next buffer is free. With one word owed after a
    // cycle of ready high, that word may already be here and the next beat may
    // be a descriptor, so ready then also needs a free next buffer, or else it
    // is high only every other cycle. A BIST request waits for a frame
    // boundary, so a frame is never cut in half by the March test.
    logic descriptor_welcome;
    logic next_descriptor_welcome;
    logic ready_next;

    assign descriptor_welcome      = !full_next[select_next] && !hold;
    assign next_descriptor_welcome = !full_next[!select_next] && !hold;

    always_comb begin
        if (descriptor_next) begin
            ready_next = descriptor_welcome;
        end else if (one_word_left_next) begin
            ready_next = !frame_in_ready || next_descriptor_welcome;
        end else begin
            ready_next = 1'b1;
        end
    end

    always_ff @(posedge port_clk) begin
        if (!rst_n) begin
            frame_in_ready <= 1'b0;
            buffer_release <= 1'b0;
        end else begin
            frame_in_ready <= ready_next;
            buffer_release <= release_buffer;
        end
    end

    // No beat can still be on its way once ready has been low for two cycles
    assign between_frames = expect_descriptor && !accept;
    assign input_closed   = expect_descriptor && !frame_in_ready && !port_ready;

endmodule
