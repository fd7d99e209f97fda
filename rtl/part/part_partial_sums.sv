// Partial sums of a completed left subtree, formed while the sibling's g runs.
// They are the XOR of the stored halves along the subtree's right spine
// (stages 4 and up in the memory, 3 and below in the path registers). We walk
// the word pairs in bit-reversed order, so each stored word is read once, and
// each pair goes to the g and back to the memory as the subtree's own half.
// The same walk over the whole tree writes the codewords.
module part_partial_sums #(
    parameter int LIST_SIZE = 8
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        start,
    input  logic [3:0]  start_stage,
    input  logic        to_codeword,
    output logic        busy,

    input  logic [7:0]  stage3_sums [LIST_SIZE],
    input  logic [7:0]  stage3_left [LIST_SIZE],
    output logic [3:0]  sum_read_stage,
    input  logic [2:0]  sum_pointer [LIST_SIZE],
    output logic        codeword_busy,

    output logic        sum_ce,
    output logic        sum_we,
    output logic [7:0]  sum_addr,
    output logic [31:0] sum_wdata,
    input  logic [31:0] sum_rdata,

    output logic        codeword_ce,
    output logic [7:0]  codeword_addr,
    output logic [31:0] codeword_wdata,
    input  logic        codeword_reading,
    output logic [7:0]  pairs_written,

    output logic        entry_valid,
    output logic        entry_valid_next,
    output logic [6:0]  entry_index,
    output logic [7:0]  entry_sums [LIST_SIZE],
    input  logic        entry_pop
);

    logic       walking;
    logic       reading;
    logic [3:0] stage;
    logic       codeword;
    logic [2:0] depth_count;
    logic [6:0] step;
    logic [6:0] word_index;
    logic [2:0] read_depth;
    logic       read_half;
    logic       land_valid;
    logic [2:0] land_depth;
    logic       land_half;
    logic       last_read;
    logic       last_step;
    logic [7:0] node [1:6][LIST_SIZE];
    logic [3:0] landing [LIST_SIZE];
    logic [7:0] result [LIST_SIZE];

    function automatic logic [7:0] region_base(input logic [3:0] region_stage);
        return 8'((1 << (region_stage - 4'd2)) - 4);
    endfunction

    // first depth whose stored word changes at this step
    function automatic logic [2:0] first_new_depth(input logic [6:0] value, input logic [2:0] depths);
        logic [2:0] found;
        found = 3'd1;
        if (value != 7'd0) begin
            for (int bit_index = 6; bit_index >= 0; bit_index--) begin
                if (value[bit_index]) begin
                    found = depths - 3'(bit_index);
                end
            end
            if (found == 3'd0) begin
                found = 3'd1;
            end
        end
        return found;
    endfunction

    // word pair index in bit-reversed walk order
    always_comb begin
        for (int bit_index = 0; bit_index < 7; bit_index++) begin
            word_index[bit_index] = (3'(bit_index) < depth_count) ? step[depth_count - 3'd1 - 3'(bit_index)] : 1'b0;
        end
    end

    assign last_step = (step == 7'((1 << depth_count) - 1));
    assign last_read = read_half && (read_depth == depth_count - 3'd1);

    // stored halves, routed by each path's slot pointer
    assign sum_read_stage = 4'(land_depth) + 4'd3;

    always_comb begin
        for (int path = 0; path < LIST_SIZE; path++) begin
            for (int position = 0; position < 4; position++) begin
                landing[path][position] = sum_rdata[8*position + 32'(sum_pointer[path])];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (land_valid) begin
            for (int path = 0; path < LIST_SIZE; path++) begin
                for (int position = 0; position < 4; position++) begin
                    node[land_depth][path][4*land_half + position] <= landing[path][position];
                end
            end
        end
    end

    // Output of the current word pair. The word landing in this cycle is
    // taken from the macro directly, so the last read of a step is not waited for.
    logic [7:0] view [LIST_SIZE];

    always_comb begin
        for (int path = 0; path < LIST_SIZE; path++) begin
            result[path] = stage3_sums[path];
            if (!word_index[0]) begin
                result[path] ^= stage3_left[path];
            end
            for (int depth = 1; depth < 7; depth++) begin
                view[path] = node[depth][path];
                if (land_valid && land_depth == 3'(depth)) begin
                    if (land_half) begin
                        view[path][7:4] = landing[path];
                    end else begin
                        view[path][3:0] = landing[path];
                    end
                end
                if (3'(depth) < depth_count && !word_index[depth]) begin
                    result[path] ^= view[path];
                end
            end
        end
    end

    // walk
    logic       queue_room;
    logic       capture;
    logic [2:0] next_depth;

    assign next_depth = first_new_depth(step + 7'd1, depth_count);
    assign capture    = walking && !reading && queue_room;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            walking <= 1'b0;
            reading <= 1'b0;
        end else if (start && !walking) begin
            walking <= 1'b1;
            reading <= (start_stage > 4'd4);
        end else if (reading) begin
            if (last_read) begin
                reading <= 1'b0;
            end
        end else if (capture) begin
            if (last_step) begin
                walking <= 1'b0;
            end else if (next_depth < depth_count) begin
                reading <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start && !walking) begin
            stage       <= start_stage;
            codeword    <= to_codeword;
            depth_count <= 3'(start_stage - 4'd3);
            step        <= '0;
            read_depth  <= 3'd1;
            read_half   <= 1'b0;
        end else if (reading) begin
            read_half <= ~read_half;
            if (read_half) begin
                read_depth <= read_depth + 3'd1;
            end
        end else if (capture) begin
            step       <= step + 7'd1;
            read_depth <= next_depth;
            read_half  <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            land_valid <= 1'b0;
        end else begin
            land_valid <= reading;
        end
    end

    always_ff @(posedge clk) begin
        if (reading) begin
            land_depth <= read_depth;
            land_half  <= read_half;
        end
    end

    assign codeword_busy = codeword && busy;

    // Captured word pairs wait in a two-entry buffer for both the write-back
    // and the g, each of which takes them in order.
    logic [7:0] buffer_base [2];
    logic [6:0] buffer_index [2];
    logic [7:0] buffer_sums [2][LIST_SIZE];
    logic       tail;
    logic       write_head;
    logic       g_head;
    logic [1:0] write_count;
    logic [1:0] g_count;
    logic       write_half;
    logic       write_now;
    logic       write_done;
    logic [1:0] write_left;
    logic [1:0] g_left;
    logic [7:0] write_base;

    assign write_now  = (write_count != 2'd0) && (codeword ? !codeword_reading : !reading);
    assign write_done = write_now && write_half;
    assign write_left = write_count - 2'(write_done);
    assign g_left     = g_count - 2'(entry_pop);
    assign queue_room = (write_left != 2'd2) && (g_left != 2'd2);
    assign write_base = codeword ? {word_index, 1'b0} : region_base(stage) + {word_index[5:0], 1'b0};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tail        <= 1'b0;
            write_head  <= 1'b0;
            g_head      <= 1'b0;
            write_count <= '0;
            g_count     <= '0;
            write_half  <= 1'b0;
        end else begin
            write_count <= write_left + 2'(capture);
            g_count     <= g_left + 2'(capture && !codeword);
            if (capture) begin
                tail <= ~tail;
            end
            if (write_now) begin
                write_half <= ~write_half;
            end
            if (write_done) begin
                write_head <= ~write_head;
            end
            if (entry_pop) begin
                g_head <= ~g_head;
            end
        end
    end

    // codeword pairs already in the macro, in walk order, for the early readout
    always_ff @(posedge clk) begin
        if (start && !walking) begin
            pairs_written <= '0;
        end else if (write_done && codeword) begin
            pairs_written <= pairs_written + 8'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (capture) begin
            buffer_base[tail]  <= write_base;
            buffer_index[tail] <= word_index;
            for (int path = 0; path < LIST_SIZE; path++) begin
                buffer_sums[tail][path] <= result[path];
            end
        end
    end

    logic [31:0] write_word;

    always_comb begin
        write_word = '0;
        for (int path = 0; path < LIST_SIZE; path++) begin
            for (int position = 0; position < 4; position++) begin
                write_word[8*position + path] = buffer_sums[write_head][path][4*write_half + position];
            end
        end
    end

    assign busy = walking || (write_count != 2'd0);

    // memory ports
    always_comb begin
        sum_ce    = 1'b0;
        sum_we    = 1'b0;
        sum_addr  = buffer_base[write_head] + {7'd0, write_half};
        sum_wdata = write_word;
        if (reading) begin
            sum_ce   = 1'b1;
            sum_addr = region_base(4'(read_depth) + 4'd3) + {word_index[5:0] & 6'((1 << read_depth) - 1), read_half};
        end else if (write_now && !codeword) begin
            sum_ce = 1'b1;
            sum_we = 1'b1;
        end
    end

    assign codeword_ce    = write_now && codeword;
    assign codeword_addr  = buffer_base[write_head] + {7'd0, write_half};
    assign codeword_wdata = write_word;

    assign entry_valid      = (g_count != 2'd0);
    assign entry_valid_next = (g_left + 2'(capture && !codeword) != 2'd0);
    assign entry_index = buffer_index[g_head];
    always_comb begin
        for (int path = 0; path < LIST_SIZE; path++) begin
            entry_sums[path] = buffer_sums[g_head][path];
        end
    end

endmodule
