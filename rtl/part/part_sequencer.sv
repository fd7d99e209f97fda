// Tree walk of a frame. Memory node operations stream one output word per
// three cycles in a fixed read, read, write slot pattern, or per two cycles at
// the root, which reads the channel buffer. Stage 3 and below run on the path
// registers, and a leaf takes one cycle when frozen and four through the sort.
// The codeword pass of a finished frame runs alongside the next first descent.
module part_sequencer #(
    parameter int LIST_SIZE = 8
) (
    input  logic        clk,
    input  logic        rst_n,

    // channel buffers
    input  logic        buffer_full [2],
    input  logic [3:0]  buffer_stages [2],
    output logic        decode_select,
    output logic        channel_ce,
    output logic [6:0]  channel_addr,
    input  logic [63:0] channel_rdata,
    output logic        release_buffer,

    // path memories
    output logic        path_ce [LIST_SIZE],
    output logic        path_we [LIST_SIZE],
    output logic [6:0]  path_addr,
    output logic [2:0]  crossbar_select [LIST_SIZE],

    // pointer table
    output logic        own_llr_stage,
    output logic [3:0]  llr_write_stage,
    output logic [3:0]  llr_read_stage,
    input  logic [2:0]  llr_pointer [LIST_SIZE],

    // path units
    output logic        select_channel,
    output logic [63:0] channel_first,
    output logic [63:0] channel_llr,
    output logic        load_first,
    output logic        load_operands,
    output logic        second_from_node,
    output logic        load_single,
    output logic [7:0]  operand_sums [LIST_SIZE],
    output logic        node_is_g,
    output logic        compute_low,
    output logic        compute_high,
    output logic        compute_stage3,
    output logic        stage3_from_node,
    output logic        compute_stage2,
    output logic        compute_leaf,
    output logic        decide_frozen,
    output logic        left_leaf,
    output logic [2:0]  trailing_ones,
    input  logic [7:0]  stage3_left [LIST_SIZE],

    // metrics and sort
    output logic        frame_start,
    output logic        decide_info,
    input  logic        clone,
    input  logic        clone_valid [LIST_SIZE],
    input  logic        path_valid [LIST_SIZE],

    // partial sums
    output logic        sum_start,
    output logic [3:0]  sum_stage,
    output logic        sum_codeword,
    output logic        entry_pop,
    input  logic        sum_busy,
    input  logic        entry_valid,
    input  logic [6:0]  entry_index,
    input  logic [7:0]  entry_sums [LIST_SIZE],

    // result
    input  logic        soft_busy,
    output logic        soft_load,
    output logic [3:0]  soft_stages,

    output logic        keep_pointer_copy,
    output logic        path_live [LIST_SIZE],
    output logic        active
);

    typedef enum logic [3:0] {
        IDLE,
        INIT,
        MEMORY,
        DRAIN,
        STAGE3_LOAD,
        STAGE3_COMPUTE,
        STAGE2,
        LEAF_LLR,
        DECIDE,
        SORT,
        FINISH
    } phase_t;

    typedef enum logic [1:0] {
        CODEWORD_IDLE,
        CODEWORD_PENDING,
        CODEWORD_RUN
    } codeword_t;

    phase_t     phase;
    codeword_t  codeword_state;
    logic [3:0] codeword_stages;
    logic       first_descent;
    logic [3:0] stages;
    logic [9:0] leaf;
    logic       low_is_g;

    function automatic logic [6:0] llr_base(input logic [3:0] stage);
        return 7'((1 << (stage - 4'd3)) - 1);
    endfunction

    // stage of the node that the decided leaf completes (its trailing ones),
    // capped at 4 for the path registers
    logic [2:0] completed_low;

    always_comb begin
        completed_low = 3'd4;
        for (int bit_index = 3; bit_index >= 0; bit_index--) begin
            if (!leaf[bit_index]) begin
                completed_low = 3'(bit_index);
            end
        end
    end

    logic [3:0] completed_stage;

    always_comb begin
        completed_stage = stages;
        for (int bit_index = 9; bit_index >= 0; bit_index--) begin
            if (!leaf[bit_index] && 4'(bit_index) < stages) begin
                completed_stage = 4'(bit_index);
            end
        end
    end

    assign trailing_ones = completed_low;
    assign left_leaf     = !leaf[0];

    logic last_leaf;

    assign last_leaf = (leaf == 10'((1 << stages) - 1));

    // The read that follows a leaf is issued in the decision cycle itself,
    // through the pointers as the clone leaves them.
    logic       decided;
    logic       launch;
    logic       launch_stage3;
    logic       launch_node;
    logic       launch_root;
    logic [3:0] launch_stage;
    logic [6:0] launch_words;
    logic [6:0] launch_addr;
    logic       reader_live [LIST_SIZE];

    assign launch        = decided && !last_leaf && completed_stage >= 4'd2;
    assign launch_stage3 = launch && completed_stage == 4'd2;
    assign launch_node   = launch && completed_stage >= 4'd3;
    assign launch_stage  = completed_stage + 4'd1;
    assign launch_root   = launch_node && launch_stage == stages;
    assign launch_words  = 7'((1 << (launch_stage - 4'd4)) - 1);
    assign launch_addr   = (launch_stage3 || launch_root) ? 7'd0 : llr_base(launch_stage);

    always_comb begin
        for (int path = 0; path < LIST_SIZE; path++) begin
            reader_live[path] = !launch ? path_live[path] : (clone ? clone_valid[path] : path_valid[path]);
        end
    end

    // frozen flags, eight per channel word
    logic [7:0] flags_current;
    logic [7:0] flags_next;
    logic       current_valid;
    logic       next_valid;
    logic [7:0] fetch_group;
    logic       fetch_landing;
    logic       fetch_issue;
    logic       advance_flags;
    logic       root_reading;

    // memory operation
    logic [3:0] node_stage;
    logic       node_g;
    logic       node_streamed;
    logic [6:0] node_count;
    logic       node_issued;
    logic [1:0] slot;
    logic [6:0] task_word;
    logic       node_root;
    logic [6:0] node_words;

    assign node_root  = (node_stage == stages);
    assign node_words = 7'((1 << (node_stage - 4'd4)) - 1);

    // task pipeline
    logic       read_b;
    logic [6:0] read_b_addr;
    logic       land_a;
    logic       land_b;
    logic       stage_low;
    logic       stage_high;
    logic       stage_write;
    logic       task_g_b;
    logic       task_streamed_b;
    logic [6:0] task_word_b;
    logic       task_g_low;
    logic       task_g_high;
    logic [6:0] write_addr_b;
    logic [6:0] write_addr_low;
    logic [6:0] write_addr_high;
    logic [6:0] write_addr;
    logic       channel_b;
    logic       channel_land_a;
    logic       channel_land_b;
    logic       stall;
    logic       pipeline_busy;
    logic       issue_a;
    logic [6:0] read_a_addr;
    logic       hazard;
    logic       forward_b;
    logic       task_forward_b;
    logic       forward_land_b;
    logic       last_slot;

    assign pipeline_busy = read_b || land_a || land_b || stage_low || stage_high || stage_write;
    assign stall         = land_b && task_streamed_b && !entry_valid;
    assign last_slot     = node_root ? (slot == 2'd1) : (slot == 2'd2);

    // bit-reversed word order of a g fed by the partial-sum unit
    always_comb begin
        task_word = node_count;
        if (node_streamed) begin
            for (int bit_index = 0; bit_index < 7; bit_index++) begin
                task_word[bit_index] = (4'(bit_index) < node_stage - 4'd4)
                    ? node_count[3'(node_stage - 4'd5 - 4'(bit_index))] : 1'b0;
            end
        end
    end

    assign read_a_addr = node_root ? task_word : llr_base(node_stage) + task_word;

    // A read may not pass the write still pending from the previous slot group.
    // When only the second read hits it, the word is taken from node_out of the
    // same path instead (every path reads its own memory right after a write).
    assign hazard    = !node_root && stage_low && (write_addr_low == read_a_addr);
    assign forward_b = !node_root && stage_low && (write_addr_low == read_a_addr + node_words + 7'd1);

    assign issue_a = (phase == MEMORY) && !stall && !node_issued && slot == 2'd0 && !hazard;

    // slot counter and operation progress
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot <= '0;
        end else if (launch_node) begin
            slot <= 2'd1;
        end else if (phase != MEMORY) begin
            slot <= '0;
        end else if (!stall) begin
            slot <= last_slot ? 2'd0 : slot + 2'd1;
        end
    end

    // pipeline registers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_b      <= 1'b0;
            land_a      <= 1'b0;
            land_b      <= 1'b0;
            stage_low   <= 1'b0;
            stage_high  <= 1'b0;
            stage_write <= 1'b0;
        end else if (!stall) begin
            read_b      <= issue_a || launch_node;
            land_a      <= issue_a || launch_node;
            land_b      <= read_b;
            stage_low   <= land_b;
            stage_high  <= stage_low;
            stage_write <= stage_high;
        end
    end

    always_ff @(posedge clk) begin
        if (!stall) begin
            if (issue_a) begin
                read_b_addr     <= read_a_addr + node_words + 7'd1;
                task_g_b        <= node_g;
                task_streamed_b <= node_streamed;
                task_word_b     <= task_word;
                write_addr_b    <= llr_base(node_stage - 4'd1) + task_word;
                channel_b       <= node_root;
                task_forward_b  <= forward_b;
            end else if (launch_node) begin
                read_b_addr     <= launch_addr + launch_words + 7'd1;
                task_g_b        <= 1'b1;
                task_streamed_b <= (completed_stage >= 4'd4);
                task_word_b     <= '0;
                write_addr_b    <= llr_base(completed_stage);
                channel_b       <= launch_root;
                task_forward_b  <= 1'b0;
            end
            forward_land_b  <= read_b && task_forward_b;
            channel_land_a  <= (issue_a && node_root) || launch_root;
            channel_land_b  <= read_b && channel_b;
            task_g_low      <= task_g_b;
            task_g_high     <= task_g_low;
            write_addr_low  <= write_addr_b;
            write_addr_high <= write_addr_low;
            write_addr      <= write_addr_high;
        end
    end

    // crossbar selects follow the read that they route
    logic read_path;

    assign read_path = (issue_a && !node_root) || (read_b && !channel_b && !task_forward_b && !stall)
                    || launch_stage3 || (launch_node && !launch_root);

    always_ff @(posedge clk) begin
        if (read_path) begin
            for (int path = 0; path < LIST_SIZE; path++) begin
                crossbar_select[path] <= llr_pointer[path];
            end
        end
    end

    assign llr_read_stage = !launch ? node_stage : (launch_stage3 ? 4'd3 : launch_stage);

    // Until the first leaf only path 0 carries data, and the previous frame's
    // valid flags may still be waiting for its codeword pass.
    always_comb begin
        for (int path = 0; path < LIST_SIZE; path++) begin
            path_live[path] = first_descent ? (path == 0) : path_valid[path];
        end
    end

    // path memory ports
    always_comb begin
        path_addr = read_a_addr;
        for (int path = 0; path < LIST_SIZE; path++) begin
            path_ce[path] = 1'b0;
            path_we[path] = 1'b0;
        end
        if (stage_write && !stall) begin
            path_addr = write_addr;
            for (int path = 0; path < LIST_SIZE; path++) begin
                path_ce[path] = path_live[path];
                path_we[path] = path_live[path];
            end
        end else if (read_path) begin
            if (launch) begin
                path_addr = launch_addr;
            end else if (read_b) begin
                path_addr = read_b_addr;
            end
            for (int path = 0; path < LIST_SIZE; path++) begin
                for (int reader = 0; reader < LIST_SIZE; reader++) begin
                    if (reader_live[reader] && llr_pointer[reader] == 3'(path)) begin
                        path_ce[path] = 1'b1;
                    end
                end
            end
        end
    end

    // channel buffer port: root reads, otherwise frozen flags
    assign root_reading = (issue_a && node_root) || (read_b && channel_b && !stall) || launch_root;
    assign fetch_issue  = !root_reading && (phase != IDLE) && (phase != INIT) && (phase != FINISH)
                       && !(phase == MEMORY && node_root) && !fetch_landing
                       && fetch_group != 8'(1 << (stages - 4'd3))
                       && (!current_valid || !next_valid);

    always_comb begin
        channel_ce   = root_reading || fetch_issue;
        channel_addr = fetch_group[6:0];
        if (launch_root) begin
            channel_addr = '0;
        end else if (issue_a && node_root) begin
            channel_addr = read_a_addr;
        end else if (read_b && channel_b) begin
            channel_addr = read_b_addr;
        end
    end

    assign select_channel = channel_land_b;

    // Path pairs load their first word as it lands. A root pair keeps it here,
    // shared by every path, because its next pair lands before the PEs are done.
    assign load_first    = land_a && !channel_land_a && !stall;

    // Channel bytes are {frozen flag, 7-bit two's complement LLR}. The paths
    // work in sign-magnitude, so the conversion is done once here for all.
    always_comb begin
        for (int index = 0; index < 8; index++) begin
            channel_llr[8*index + 7] = channel_rdata[8*index + 6];
            channel_llr[8*index +: 7] = channel_rdata[8*index + 6]
                ? 7'(-channel_rdata[8*index +: 7]) : channel_rdata[8*index +: 7];
        end
    end

    always_ff @(posedge clk) begin
        if (channel_land_a && !stall) begin
            channel_first <= channel_llr;
        end
    end
    assign load_operands = land_b && !stall;
    assign second_from_node = forward_land_b;
    assign load_single   = (phase == STAGE3_LOAD);
    assign compute_low   = stage_low && !stall;
    assign compute_high  = stage_high && !stall;
    assign entry_pop     = land_b && task_streamed_b && !stall;

    always_comb begin
        for (int path = 0; path < LIST_SIZE; path++) begin
            if (task_streamed_b) begin
                operand_sums[path] = entry_sums[path];
            end else if (task_g_b) begin
                operand_sums[path] = stage3_left[path];
            end else begin
                operand_sums[path] = '0;
            end
        end
    end

    always_comb begin
        node_is_g = low_is_g;
        if (stage3_from_node) begin
            node_is_g = 1'b0;
        end else if (stage_low) begin
            node_is_g = task_g_low;
        end else if (stage_high) begin
            node_is_g = task_g_high;
        end
    end

    // The stage-3 node that an operation at stage 4 has just produced is taken
    // straight from node_out in its write cycle, which saves the memory round trip.
    assign stage3_from_node = (phase == DRAIN) && (node_stage == 4'd4) && stage_write;
    assign compute_stage3   = (phase == STAGE3_COMPUTE) || stage3_from_node;
    assign compute_stage2 = (phase == STAGE2);
    assign compute_leaf   = (phase == LEAF_LLR);

    // leaf decisions
    logic flag_ready;
    logic frozen;

    // Decisions wait for the previous frame's codeword pass, which still reads
    // the partial-sum registers and takes the metrics.
    assign flag_ready    = current_valid && (codeword_state == CODEWORD_IDLE);
    assign frozen        = flags_current[leaf[2:0]];
    assign decide_frozen = (phase == DECIDE) && flag_ready && frozen;
    assign decide_info   = (phase == DECIDE) && flag_ready && !frozen;
    assign decided       = decide_frozen || ((phase == SORT) && clone);
    assign advance_flags = decided && (leaf[2:0] == 3'd7);

    logic codeword_start;

    assign codeword_start = (codeword_state == CODEWORD_PENDING) && !soft_busy && !sum_busy;
    assign frame_start    = ((phase == INIT) && (codeword_state == CODEWORD_IDLE)) || soft_load;
    assign sum_start     = (decided && !last_leaf && completed_stage >= 4'd4) || codeword_start;
    assign sum_stage     = codeword_start ? codeword_stages : completed_stage;
    assign sum_codeword  = codeword_start;

    assign release_buffer    = (phase == FINISH);
    assign keep_pointer_copy = (phase == FINISH);
    assign soft_load      = codeword_start;
    assign soft_stages    = codeword_stages;

    // stage write pointers: every path owns what it writes
    assign own_llr_stage   = (issue_a && node_count == '0) || launch_node;
    assign llr_write_stage = launch_node ? completed_stage : node_stage - 4'd1;

    // walk
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase         <= IDLE;
            decode_select <= 1'b0;
            node_issued     <= 1'b0;
        end else begin
            case (phase)
                IDLE: begin
                    if (buffer_full[decode_select]) begin
                        phase  <= INIT;
                        stages <= buffer_stages[decode_select];
                    end
                end
                INIT: begin
                    leaf          <= '0;
                    node_stage    <= stages;
                    node_g        <= 1'b0;
                    node_streamed <= 1'b0;
                    node_count    <= '0;
                    node_issued   <= 1'b0;
                    phase         <= MEMORY;
                end
                MEMORY: begin
                    if (issue_a) begin
                        node_count <= node_count + 7'd1;
                        if (node_count == node_words) begin
                            node_issued <= 1'b1;
                        end
                    end
                    if (node_issued && !stall && (node_root ? !read_b : last_slot)) begin
                        if (node_root || node_stage == 4'd4) begin
                            phase <= DRAIN;
                        end else begin
                            node_stage    <= node_stage - 4'd1;
                            node_g        <= 1'b0;
                            node_streamed <= 1'b0;
                            node_count    <= '0;
                            node_issued   <= 1'b0;
                        end
                    end
                end
                DRAIN: begin
                    if (node_stage == 4'd4) begin
                        if (stage3_from_node) begin
                            phase    <= STAGE2;
                            low_is_g <= 1'b0;
                        end
                    end else if (!pipeline_busy) begin
                        phase         <= MEMORY;
                        node_stage    <= node_stage - 4'd1;
                        node_g        <= 1'b0;
                        node_streamed <= 1'b0;
                        node_count    <= '0;
                        node_issued   <= 1'b0;
                    end
                end
                STAGE3_LOAD: begin
                    phase <= STAGE3_COMPUTE;
                end
                STAGE3_COMPUTE: begin
                    phase    <= STAGE2;
                    low_is_g <= 1'b0;
                end
                STAGE2: begin
                    phase <= LEAF_LLR;
                end
                LEAF_LLR: begin
                    phase <= DECIDE;
                end
                DECIDE: begin
                    if (decide_info) begin
                        phase <= SORT;
                    end
                end
                default: ;
            endcase

            if (decided) begin
                leaf <= leaf + 10'd1;
                if (last_leaf) begin
                    phase <= FINISH;
                end else begin
                    case (completed_stage)
                        4'd0: begin
                            phase <= DECIDE;
                        end
                        4'd1: begin
                            phase    <= STAGE2;
                            low_is_g <= 1'b1;
                        end
                        4'd2: begin
                            phase    <= STAGE3_LOAD;
                            low_is_g <= 1'b1;
                        end
                        default: begin
                            phase         <= MEMORY;
                            node_stage    <= launch_stage;
                            node_g        <= 1'b1;
                            node_streamed <= (completed_stage >= 4'd4);
                            node_count    <= 7'd1;
                            node_issued   <= (launch_words == '0);
                        end
                    endcase
                end
            end

            if (phase == FINISH) begin
                phase         <= IDLE;
                decode_select <= ~decode_select;
            end
        end
    end

    // codeword pass of the finished frame, overlapping the next frame's first descent
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            codeword_state <= CODEWORD_IDLE;
        end else begin
            case (codeword_state)
                CODEWORD_IDLE: begin
                    if (phase == FINISH) begin
                        codeword_state  <= CODEWORD_PENDING;
                        codeword_stages <= stages;
                    end
                end
                CODEWORD_PENDING: begin
                    if (codeword_start) begin
                        codeword_state <= CODEWORD_RUN;
                    end
                end
                CODEWORD_RUN: begin
                    if (!sum_busy) begin
                        codeword_state <= CODEWORD_IDLE;
                    end
                end
                default: codeword_state <= CODEWORD_IDLE;
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            first_descent <= 1'b0;
        end else if (phase == INIT) begin
            first_descent <= 1'b1;
        end else if (decided) begin
            first_descent <= 1'b0;
        end
    end

    // frozen flag prefetch
    logic [7:0] fetched_flags;

    always_comb begin
        for (int index = 0; index < 8; index++) begin
            fetched_flags[index] = channel_rdata[8*index + 7];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fetch_landing <= 1'b0;
        end else begin
            fetch_landing <= fetch_issue;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || phase == INIT) begin
            current_valid <= 1'b0;
            next_valid    <= 1'b0;
            fetch_group   <= '0;
        end else begin
            if (fetch_issue) begin
                fetch_group <= fetch_group + 8'd1;
            end
            if (advance_flags) begin
                flags_current <= flags_next;
                current_valid <= next_valid;
                next_valid    <= 1'b0;
                if (fetch_landing) begin
                    if (next_valid) begin
                        flags_next <= fetched_flags;
                        next_valid <= 1'b1;
                    end else begin
                        flags_current <= fetched_flags;
                        current_valid <= 1'b1;
                    end
                end
            end else if (fetch_landing) begin
                if (!current_valid) begin
                    flags_current <= fetched_flags;
                    current_valid <= 1'b1;
                end else begin
                    flags_next <= fetched_flags;
                    next_valid <= 1'b1;
                end
            end
        end
    end

    assign active = (phase != IDLE) || (codeword_state != CODEWORD_IDLE);

    // checks on macro reads and the pointer loop
    logic       path_read_q;
    logic       channel_read_q;
    logic [3:0] loop_cycles;
    logic       path_read;

    always_comb begin
        path_read = 1'b0;
        for (int path = 0; path < LIST_SIZE; path++) begin
            if (path_ce[path] && !path_we[path]) begin
                path_read = 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            path_read_q    <= 1'b0;
            channel_read_q <= 1'b0;
            loop_cycles    <= '0;
        end else begin
            path_read_q    <= path_read;
            channel_read_q <= channel_ce;
            if (decide_info) begin
                loop_cycles <= last_leaf ? 4'd0 : 4'd1;
            end else if (decide_frozen || path_read || root_reading) begin
                loop_cycles <= '0;
            end else if (loop_cycles != '0 && loop_cycles != 4'hf) begin
                loop_cycles <= loop_cycles + 4'd1;
            end
            assert (!entry_pop || entry_index == task_word_b)
                else $error("partial sums out of step with the g");
            assert (!path_read_q || land_a || land_b || load_single)
                else $error("path memory read with no consumer");
            assert (!channel_read_q || fetch_landing || channel_land_a || channel_land_b)
                else $error("channel buffer read with no consumer");
            // loop_cycles counts from the decision as cycle 1, and the read issued
            // now lands in the PE registers one cycle later.
            assert (!((path_read || root_reading) && loop_cycles != '0) || loop_cycles <= 4'd5)
                else $error("pointer loop longer than six cycles");
        end
    end

endmodule
