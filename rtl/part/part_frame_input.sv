// Frame loading into the ping-pong channel buffers. A descriptor beat gives
// log2 N, and the next N/8 channel words go to the free buffer whose turn it
// is. Buffers are decoded in the order they were filled.
module part_frame_input (
    input  logic        clk,
    input  logic        port_clk,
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
    output logic        between_frames,
    output logic        ready_change,
    output logic        buffer_release
);

    logic       load_select;
    logic       expect_descriptor;
    logic [3:0] load_stages;
    logic [6:0] word_count;
    logic       accept;
    logic       last_word;
    logic       write_pending;
    logic       write_select;
    logic       full_next [2];
    logic       select_next;
    logic       descriptor_next;

    assign accept    = frame_in_valid && frame_in_ready;
    assign last_word = (word_count == 7'((1 << (load_stages - 4'd3)) - 1));

    always_comb begin
        full_next[0]    = buffer_full[0];
        full_next[1]    = buffer_full[1];
        select_next     = load_select;
        descriptor_next = expect_descriptor;
        if (release_buffer) begin
            full_next[release_select] = 1'b0;
        end
        if (accept) begin
            if (expect_descriptor) begin
                descriptor_next = 1'b0;
            end else if (last_word) begin
                full_next[load_select] = 1'b1;
                select_next            = ~load_select;
                descriptor_next        = 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            load_select       <= 1'b0;
            expect_descriptor <= 1'b1;
            buffer_full[0]    <= 1'b0;
            buffer_full[1]    <= 1'b0;
            write_pending     <= 1'b0;
        end else begin
            load_select       <= select_next;
            expect_descriptor <= descriptor_next;
            buffer_full[0]    <= full_next[0];
            buffer_full[1]    <= full_next[1];
            write_pending     <= accept && !expect_descriptor;
        end
    end

    // Port flops run on the free clock, so their timing never depends on the
    // unit's gate.
    logic ready_next;

    // A BIST request waits for a frame boundary, so a frame is never cut in
    // half by the March test.
    assign ready_next = !full_next[select_next] && !(hold && descriptor_next);

    always_ff @(posedge port_clk) begin
        if (!rst_n) begin
            frame_in_ready <= 1'b0;
            buffer_release <= 1'b0;
        end else begin
            frame_in_ready <= ready_next;
            buffer_release <= release_buffer;
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            if (expect_descriptor) begin
                load_stages <= frame_in_data[19:16];
                word_count  <= '0;
            end else begin
                word_count <= word_count + 7'd1;
                if (last_word) begin
                    buffer_stages[load_select] <= load_stages;
                end
            end
            buffer_addr  <= word_count;
            buffer_wdata <= frame_in_data;
            write_select <= load_select;
        end
    end

    assign buffer_ce[0]   = write_pending && !write_select;
    assign buffer_ce[1]   = write_pending && write_select;
    assign between_frames = expect_descriptor;
    assign ready_change   = frame_in_ready != ready_next;

endmodule
