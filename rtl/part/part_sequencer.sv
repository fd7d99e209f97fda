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
    output logic [6:0]  path_addr [LIST_SIZE],
    output logic [2:0]  crossbar_select [LIST_SIZE],

    // pointer table
    output logic        own_llr_stage,
    output logic [3:0]  llr_write_stage,
    output logic [3:0]  llr_read_stage,
    input  logic [2:0]  llr_pointer [LIST_SIZE],

    // path units, one copy of each control per path
    output logic        select_channel [LIST_SIZE],
    output logic [63:0] channel_first,
    output logic [63:0] channel_llr,
    output logic        load_first [LIST_SIZE],
    output logic        load_operands [LIST_SIZE],
    output logic        second_from_node [LIST_SIZE],
    output logic        load_single [LIST_SIZE],
    output logic [7:0]  operand_sums [LIST_SIZE],
    output logic        node_is_g [LIST_SIZE],
    output logic        compute_low [LIST_SIZE],
    output logic        compute_high [LIST_SIZE],
    output logic        compute_stage3 [LIST_SIZE],
    output logic        stage3_from_node [LIST_SIZE],
    output logic        compute_stage2 [LIST_SIZE],
    output logic        compute_leaf [LIST_SIZE],
    output logic        path_decide_frozen [LIST_SIZE],
    output logic        left_leaf [LIST_SIZE],
    output logic [2:0]  trailing_ones [LIST_SIZE],
    input  logic [7:0]  stage3_left [LIST_SIZE],

    // metrics and sort
    output logic        frame_start,
    output logic        decide_frozen,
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
    input  logic        entry_valid_next,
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

    // next state of the walk
    phase_t     phase_next;
    logic       decode_select_next;
    logic [3:0] stages_next;
    logic [9:0] leaf_next;
    logic       low_is_g_next;

    // Everything below that follows from the leaf index is registered from
    // the next leaf, so the decision cycle starts from flops.
    logic [2:0] completed_low;
    logic [3:0] completed_stage;
    logic       last_leaf;
    logic [2:0] completed_low_next;
    logic [3:0] completed_stage_next;
    logic       last_leaf_next;

    always_comb begin
        completed_low_next = 3'd4;
        for (int bit_index = 3; bit_index >= 0; bit_index--) begin
            if (!leaf_next[bit_index]) begin
                completed_low_next = 3'(bit_index);
            end
        end
        completed_stage_next = stages_next;
        for (int bit_index = 9; bit_index >= 0; bit_index--) begin
            if (!leaf_next[bit_index] && 4'(bit_index) < stages_next) begin
                completed_stage_next = 4'(bit_index);
            end
        end
        last_leaf_next = (leaf_next == 10'((1 << stages_next) - 1));
    end

    // The read that follows a leaf is issued in the decision cycle itself,
    // through the pointers as the clone leaves them.
    logic       decided;
    logic       launch;
    logic       launch_stage3;
    logic       launch_node;
    logic       launch_root;
    logic       launch_to_root;
    logic [3:0] launch_stage;
    logic [6:0] launch_words;
    logic [6:0] launch_addr;
    logic [6:0] launch_addr_next;
    logic [6:0] launch_write_base;
    logic       reader_live [LIST_SIZE];

    assign launch_addr_next = (completed_stage_next == 4'd2 || completed_stage_next + 4'd1 == stages_next)
                            ? 7'd0 : llr_base(completed_stage_next + 4'd1);

    always_ff @(posedge clk) begin
        if (rst_n) begin
            completed_low     <= completed_low_next;
            completed_stage   <= completed_stage_next;
            last_leaf         <= last_leaf_next;
            launch_stage      <= completed_stage_next + 4'd1;
            launch_words      <= 7'((1 << (completed_stage_next - 4'd3)) - 1);
            launch_to_root    <= (completed_stage_next + 4'd1 == stages_next);
            launch_addr       <= launch_addr_next;
            launch_write_base <= llr_base(completed_stage_next);
        end
    end

    assign launch        = decided && !last_leaf && completed_stage >= 4'd2;
    assign launch_stage3 = launch && completed_stage == 4'd2;
    assign launch_node   = launch && completed_stage >= 4'd3;
    assign launch_root   = launch_node && launch_to_root;

    always_comb begin
        for (int path = 0; path < LIST_SIZE; path++) begin
            reader_live[path] = !launch ? path_live[path] : (clone ? clone_valid[path] : path_valid[path]);
        end
    end

    // frozen flags, eight per channel word
    logic [7:0] flags_current;
    logic [7:0] flags_current_next;
    logic       current_valid_next;
    codeword_t  codeword_state_next;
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
    logic [3:0] node_stage_next;
    logic       node_g_next;
    logic       node_streamed_next;
    logic [6:0] node_count_next;
    logic       node_issued_next;
    logic [6:0] task_word_next;

    // node constants, registered with the node stage
    logic       node_root;
    logic [6:0] node_words;
    logic [6:0] node_base;
    logic [6:0] node_write_base;
    logic       node_root_next;
    logic [6:0] node_base_next;

    assign node_root_next = (node_stage_next == stages_next);
    assign node_base_next = llr_base(node_stage_next);

    always_ff @(posedge clk) begin
        if (rst_n) begin
            node_root       <= node_root_next;
            node_words      <= 7'((1 << (node_stage_next - 4'd4)) - 1);
            node_base       <= node_base_next;
            node_write_base <= llr_base(node_stage_next - 4'd1);
            task_word       <= task_word_next;
        end
    end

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
        task_word_next = node_count_next;
        if (node_streamed_next) begin
            for (int bit_index = 0; bit_index < 7; bit_index++) begin
                task_word_next[bit_index] = (4'(bit_index) < node_stage_next - 4'd4)
                    ? node_count_next[3'(node_stage_next - 4'd5 - 4'(bit_index))] : 1'b0;
            end
        end
    end

    assign read_a_addr = node_root ? task_word : node_base + task_word;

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
    logic       stall_next;
    logic       read_b_next;
    logic       land_a_next;
    logic       land_b_next;
    logic       stage_low_next;
    logic       stage_high_next;
    logic       stage_write_next;

    always_comb begin
        read_b_next      = read_b;
        land_a_next      = land_a;
        land_b_next      = land_b;
        stage_low_next   = stage_low;
        stage_high_next  = stage_high;
        stage_write_next = stage_write;
        if (!stall) begin
            read_b_next      = issue_a || launch_node;
            land_a_next      = issue_a || launch_node;
            land_b_next      = read_b;
            stage_low_next   = land_b;
            stage_high_next  = stage_low;
            stage_write_next = stage_high;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_b      <= 1'b0;
            land_a      <= 1'b0;
            land_b      <= 1'b0;
            stage_low   <= 1'b0;
            stage_high  <= 1'b0;
            stage_write <= 1'b0;
        end else begin
            read_b      <= read_b_next;
            land_a      <= land_a_next;
            land_b      <= land_b_next;
            stage_low   <= stage_low_next;
            stage_high  <= stage_high_next;
            stage_write <= stage_write_next;
        end
    end

    logic [6:0] read_b_addr_next;
    logic       task_streamed_b_next;
    logic       forward_land_b_next;
    logic       channel_land_a_next;
    logic       channel_land_b_next;
    logic       task_g_low_next;
    logic       task_g_high_next;
    logic [6:0] write_addr_next;

    always_comb begin
        read_b_addr_next     = read_b_addr;
        task_streamed_b_next = task_streamed_b;
        forward_land_b_next  = forward_land_b;
        channel_land_a_next  = channel_land_a;
        channel_land_b_next  = channel_land_b;
        task_g_low_next      = task_g_low;
        task_g_high_next     = task_g_high;
        write_addr_next      = write_addr;
        if (!stall) begin
            if (issue_a) begin
                read_b_addr_next     = read_a_addr + node_words + 7'd1;
                task_streamed_b_next = node_streamed;
            end else if (launch_node) begin
                read_b_addr_next     = launch_addr + launch_words + 7'd1;
                task_streamed_b_next = (completed_stage >= 4'd4);
            end
            forward_land_b_next = read_b && task_forward_b;
            channel_land_a_next = (issue_a && node_root) || launch_root;
            channel_land_b_next = read_b && channel_b;
            task_g_low_next     = task_g_b;
            task_g_high_next    = task_g_low;
            write_addr_next     = write_addr_high;
        end
    end

    always_ff @(posedge clk) begin
        read_b_addr     <= read_b_addr_next;
        task_streamed_b <= task_streamed_b_next;
        forward_land_b  <= forward_land_b_next;
        channel_land_a  <= channel_land_a_next;
        channel_land_b  <= channel_land_b_next;
        task_g_low      <= task_g_low_next;
        task_g_high     <= task_g_high_next;
        write_addr      <= write_addr_next;
        if (!stall) begin
            if (issue_a) begin
                task_g_b       <= node_g;
                task_word_b    <= task_word;
                write_addr_b   <= node_write_base + task_word;
                channel_b      <= node_root;
                task_forward_b <= forward_b;
            end else if (launch_node) begin
                task_g_b       <= 1'b1;
                task_word_b    <= '0;
                write_addr_b   <= launch_write_base;
                channel_b      <= launch_root;
                task_forward_b <= 1'b0;
            end
            write_addr_low  <= write_addr_b;
            write_addr_high <= write_addr_low;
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
    logic [6:0] path_address;
    logic [6:0] path_address_next;

    always_comb begin
        path_address = read_a_addr;
        for (int path = 0; path < LIST_SIZE; path++) begin
            path_ce[path] = 1'b0;
            path_we[path] = 1'b0;
        end
        if (stage_write && !stall) begin
            path_address = write_addr;
            for (int path = 0; path < LIST_SIZE; path++) begin
                path_ce[path] = path_live[path];
                path_we[path] = path_live[path];
            end
        end else if (read_path) begin
            if (launch) begin
                path_address = launch_addr;
            end else if (read_b) begin
                path_address = read_b_addr;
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

    // The address is registered from the next state, one copy per memory
    // (kept apart in synthesis like the controls). Leaf decisions only launch
    // reads, so the launch address is taken for the whole of a decision.
    always_comb begin
        path_address_next = node_root_next ? task_word_next : node_base_next + task_word_next;
        if (stage_write_next && !stall_next) begin
            path_address_next = write_addr_next;
        end else if (phase_next == DECIDE || phase_next == SORT) begin
            path_address_next = launch_addr_next;
        end else if (read_b_next) begin
            path_address_next = read_b_addr_next;
        end
    end

    (* keep *) logic [6:0] path_addr_copy [LIST_SIZE];

    always_ff @(posedge clk) begin
        for (int path = 0; path < LIST_SIZE; path++) begin
            path_addr_copy[path] <= path_address_next;
        end
    end

    assign path_addr = path_addr_copy;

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
    assign entry_pop = land_b && task_streamed_b && !stall;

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

    // path unit controls
    typedef struct packed {
        logic       select_channel;
        logic       load_first;
        logic       load_operands;
        logic       second_from_node;
        logic       load_single;
        logic       node_is_g;
        logic       compute_low;
        logic       compute_high;
        logic       compute_stage3;
        logic       stage3_from_node;
        logic       compute_stage2;
        logic       compute_leaf;
        logic       decide_frozen;
        logic       left_leaf;
        logic [2:0] trailing_ones;
    } path_controls_t;

    // The same function gives this cycle's controls and, from the next state,
    // the next cycle's, which the per-path copies register.
    function automatic path_controls_t controls_of(
        input phase_t     phase_value,
        input logic [3:0] node_stage_value,
        input logic       stall_value,
        input logic       land_a_value,
        input logic       land_b_value,
        input logic       channel_land_a_value,
        input logic       channel_land_b_value,
        input logic       forward_land_b_value,
        input logic       stage_low_value,
        input logic       stage_high_value,
        input logic       stage_write_value,
        input logic       task_g_low_value,
        input logic       task_g_high_value,
        input logic       low_is_g_value,
        input logic       flag_ready_value,
        input logic       frozen_value,
        input logic       left_leaf_value,
        input logic [2:0] completed_low_value
    );
        path_controls_t controls;

        controls.select_channel   = channel_land_b_value;

        // Path pairs load their first word as it lands. A root pair keeps it
        // in channel_first, shared by every path, because its next pair lands
        // before the PEs are done.
        controls.load_first       = land_a_value && !channel_land_a_value && !stall_value;
        controls.load_operands    = land_b_value && !stall_value;
        controls.second_from_node = forward_land_b_value;
        controls.load_single      = (phase_value == STAGE3_LOAD);
        controls.compute_low      = stage_low_value && !stall_value;
        controls.compute_high     = stage_high_value && !stall_value;

        // The stage-3 node that an operation at stage 4 has just produced is
        // taken straight from node_out in its write cycle, which saves the
        // memory round trip.
        controls.stage3_from_node = (phase_value == DRAIN) && (node_stage_value == 4'd4) && stage_write_value;
        controls.compute_stage3   = (phase_value == STAGE3_COMPUTE) || controls.stage3_from_node;
        controls.compute_stage2   = (phase_value == STAGE2);
        controls.compute_leaf     = (phase_value == LEAF_LLR);

        controls.node_is_g = low_is_g_value;
        if (controls.stage3_from_node) begin
            controls.node_is_g = 1'b0;
        end else if (stage_low_value) begin
            controls.node_is_g = task_g_low_value;
        end else if (stage_high_value) begin
            controls.node_is_g = task_g_high_value;
        end

        controls.decide_frozen = (phase_value == DECIDE) && flag_ready_value && frozen_value;
        controls.left_leaf     = left_leaf_value;
        controls.trailing_ones = completed_low_value;
        return controls;
    endfunction

    // leaf decisions
    logic           flag_ready;
    logic           frozen;
    logic           flag_ready_next;
    logic           frozen_next;
    path_controls_t controls;
    path_controls_t controls_next;

    // Decisions wait for the previous frame's codeword pass, which still reads
    // the partial-sum registers and takes the metrics.
    assign flag_ready      = current_valid && (codeword_state == CODEWORD_IDLE);
    assign frozen          = flags_current[leaf[2:0]];
    assign stall_next      = land_b_next && task_streamed_b_next && !entry_valid_next;
    assign flag_ready_next = current_valid_next && (codeword_state_next == CODEWORD_IDLE);
    assign frozen_next     = flags_current_next[leaf_next[2:0]];

    assign controls = controls_of(phase, node_stage, stall, land_a, land_b, channel_land_a, channel_land_b,
                                  forward_land_b, stage_low, stage_high, stage_write, task_g_low, task_g_high,
                                  low_is_g, flag_ready, frozen, !leaf[0], completed_low);

    assign controls_next = controls_of(phase_next, node_stage_next, stall_next, land_a_next, land_b_next,
                                       channel_land_a_next, channel_land_b_next, forward_land_b_next,
                                       stage_low_next, stage_high_next, stage_write_next, task_g_low_next,
                                       task_g_high_next, low_is_g_next, flag_ready_next, frozen_next,
                                       !leaf_next[0], completed_low_next);

    // Every path unit gets its own copy, placed beside it, so that no control
    // register drives all the paths across the two memory columns. Synthesis
    // must not merge the copies back into one. read_slang drops the keep on
    // the way to the flops, so the synthesis script has to mark them keep.
    (* keep *) path_controls_t path_controls [LIST_SIZE];

    // The next state above leaves out the reset, so that rst_n stays off
    // these paths, and the copies take the state after a reset instead.
    path_controls_t controls_after_reset;

    assign controls_after_reset = controls_of(IDLE, node_stage, 1'b0, 1'b0, 1'b0, channel_land_a_next,
                                              channel_land_b_next, forward_land_b_next, 1'b0, 1'b0, 1'b0,
                                              task_g_low_next, task_g_high_next, low_is_g, 1'b0, frozen,
                                              !leaf[0], completed_low);

    always_ff @(posedge clk) begin
        for (int path = 0; path < LIST_SIZE; path++) begin
            path_controls[path] <= rst_n ? controls_next : controls_after_reset;
        end
    end

    always_comb begin
        for (int path = 0; path < LIST_SIZE; path++) begin
            select_channel[path]     = path_controls[path].select_channel;
            load_first[path]         = path_controls[path].load_first;
            load_operands[path]      = path_controls[path].load_operands;
            second_from_node[path]   = path_controls[path].second_from_node;
            load_single[path]        = path_controls[path].load_single;
            node_is_g[path]          = path_controls[path].node_is_g;
            compute_low[path]        = path_controls[path].compute_low;
            compute_high[path]       = path_controls[path].compute_high;
            compute_stage3[path]     = path_controls[path].compute_stage3;
            stage3_from_node[path]   = path_controls[path].stage3_from_node;
            compute_stage2[path]     = path_controls[path].compute_stage2;
            compute_leaf[path]       = path_controls[path].compute_leaf;
            path_decide_frozen[path] = path_controls[path].decide_frozen;
            left_leaf[path]          = path_controls[path].left_leaf;
            trailing_ones[path]      = path_controls[path].trailing_ones;
        end
    end

    assign decide_frozen = controls.decide_frozen;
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
    always_comb begin
        phase_next = phase;
        decode_select_next = decode_select;
        stages_next = stages;
        leaf_next = leaf;
        node_stage_next = node_stage;
        node_g_next = node_g;
        node_streamed_next = node_streamed;
        node_count_next = node_count;
        node_issued_next = node_issued;
        low_is_g_next = low_is_g;

        case (phase)
            IDLE: begin
                if (buffer_full[decode_select]) begin
                    phase_next = INIT;
                    stages_next = buffer_stages[decode_select];
                end
            end
            INIT: begin
                leaf_next = '0;
                node_stage_next = stages;
                node_g_next = 1'b0;
                node_streamed_next = 1'b0;
                node_count_next = '0;
                node_issued_next = 1'b0;
                phase_next = MEMORY;
            end
            MEMORY: begin
                if (issue_a) begin
                    node_count_next = node_count + 7'd1;
                    if (node_count == node_words) begin
                        node_issued_next = 1'b1;
                    end
                end
                if (node_issued && !stall && (node_root ? !read_b : last_slot)) begin
                    if (node_root || node_stage == 4'd4) begin
                        phase_next = DRAIN;
                    end else begin
                        node_stage_next = node_stage - 4'd1;
                        node_g_next = 1'b0;
                        node_streamed_next = 1'b0;
                        node_count_next = '0;
                        node_issued_next = 1'b0;
                    end
                end
            end
            DRAIN: begin
                if (node_stage == 4'd4) begin
                    if (controls.stage3_from_node) begin
                        phase_next = STAGE2;
                        low_is_g_next = 1'b0;
                    end
                end else if (!pipeline_busy) begin
                    phase_next = MEMORY;
                    node_stage_next = node_stage - 4'd1;
                    node_g_next = 1'b0;
                    node_streamed_next = 1'b0;
                    node_count_next = '0;
                    node_issued_next = 1'b0;
                end
            end
            STAGE3_LOAD: begin
                phase_next = STAGE3_COMPUTE;
            end
            STAGE3_COMPUTE: begin
                phase_next = STAGE2;
                low_is_g_next = 1'b0;
            end
            STAGE2: begin
                phase_next = LEAF_LLR;
            end
            LEAF_LLR: begin
                phase_next = DECIDE;
            end
            DECIDE: begin
                if (decide_info) begin
                    phase_next = SORT;
                end
            end
            default: ;
        endcase

        if (decided) begin
            leaf_next = leaf + 10'd1;
            if (last_leaf) begin
                phase_next = FINISH;
            end else begin
                case (completed_stage)
                    4'd0: begin
                        phase_next = DECIDE;
                    end
                    4'd1: begin
                        phase_next = STAGE2;
                        low_is_g_next = 1'b1;
                    end
                    4'd2: begin
                        phase_next = STAGE3_LOAD;
                        low_is_g_next = 1'b1;
                    end
                    default: begin
                        phase_next = MEMORY;
                        node_stage_next = launch_stage;
                        node_g_next = 1'b1;
                        node_streamed_next = (completed_stage >= 4'd4);
                        node_count_next = 7'd1;
                        node_issued_next = (launch_words == '0);
                    end
                endcase
            end
        end

        if (phase == FINISH) begin
            phase_next = IDLE;
            decode_select_next = ~decode_select;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase         <= IDLE;
            decode_select <= 1'b0;
            node_issued   <= 1'b0;
        end else begin
            phase         <= phase_next;
            decode_select <= decode_select_next;
            stages        <= stages_next;
            leaf          <= leaf_next;
            node_stage    <= node_stage_next;
            node_g        <= node_g_next;
            node_streamed <= node_streamed_next;
            node_count    <= node_count_next;
            node_issued   <= node_issued_next;
            low_is_g      <= low_is_g_next;
        end
    end

    // codeword pass of the finished frame, overlapping the next frame's first descent
    always_comb begin
        codeword_state_next = codeword_state;
        case (codeword_state)
            CODEWORD_IDLE: begin
                if (phase == FINISH) begin
                    codeword_state_next = CODEWORD_PENDING;
                end
            end
            CODEWORD_PENDING: begin
                if (codeword_start) begin
                    codeword_state_next = CODEWORD_RUN;
                end
            end
            CODEWORD_RUN: begin
                if (!sum_busy) begin
                    codeword_state_next = CODEWORD_IDLE;
                end
            end
            default: codeword_state_next = CODEWORD_IDLE;
        endcase
    end

    always_ff @(posedge clk) begin
        codeword_state <= rst_n ? codeword_state_next : CODEWORD_IDLE;
        if (rst_n && codeword_state == CODEWORD_IDLE && phase == FINISH) begin
            codeword_stages <= stages;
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

    always_comb begin
        flags_current_next = flags_current;
        current_valid_next = current_valid;
        if (phase == INIT) begin
            current_valid_next = 1'b0;
        end else if (advance_flags) begin
            flags_current_next = flags_next;
            current_valid_next = next_valid;
            if (fetch_landing && !next_valid) begin
                flags_current_next = fetched_flags;
                current_valid_next = 1'b1;
            end
        end else if (fetch_landing && !current_valid) begin
            flags_current_next = fetched_flags;
            current_valid_next = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n) begin
            flags_current <= flags_current_next;
        end
        current_valid <= rst_n && current_valid_next;
        if (!rst_n || phase == INIT) begin
            next_valid  <= 1'b0;
            fetch_group <= '0;
        end else begin
            if (fetch_issue) begin
                fetch_group <= fetch_group + 8'd1;
            end
            if (advance_flags) begin
                next_valid <= 1'b0;
                if (fetch_landing && next_valid) begin
                    flags_next <= fetched_flags;
                    next_valid <= 1'b1;
                end
            end else if (fetch_landing && current_valid) begin
                flags_next <= fetched_flags;
                next_valid <= 1'b1;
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
            for (int path = 0; path < LIST_SIZE; path++) begin
                assert (path_controls[path] == controls)
                    else $error("path %0d controls out of step", path);
                assert (!path_ce[path] || path_addr[path] == path_address)
                    else $error("path memory %0d address out of step", path);
            end
            assert (!path_read_q || land_a || land_b || controls.load_single)
                else $error("path memory read with no consumer");
            assert (!channel_read_q || fetch_landing || channel_land_a || channel_land_b)
                else $error("channel buffer read with no consumer");
            // The decision is cycle 1 and loop_cycles is 1 in cycle 2, so a read
            // issued with loop_cycles at k lands in the PE registers in cycle
            // k + 2. Six cycles allow k up to 4.
            assert (!((path_read || root_reading) && loop_cycles != '0) || loop_cycles <= 4'd4)
                else $error("pointer loop longer than six cycles");
        end
    end

endmodule
