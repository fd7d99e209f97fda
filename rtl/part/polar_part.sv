// Soft-output polar list decoder partition
module polar_part #(
    parameter int LIST_SIZE = 6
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

    // chains are stitched after synthesis
    assign scan_out = '0;

    // unit and path clocks
    logic path_clock_enable [LIST_SIZE];
    logic path_clk [LIST_SIZE];
    logic sequencer_clock_enable;
    logic sequencer_clk;
    logic sort_clock_enable;
    logic sort_clk;
    logic sum_clock_enable;
    logic sum_clk;
    logic soft_clock_enable;
    logic soft_clk;
    logic frame_clock_enable;
    logic frame_clk;
    logic bist_clock_enable;
    logic bist_clk;

    for (genvar path = 0; path < LIST_SIZE; path++) begin : g_path_clock
        clock_gate u_gate (
            .clk         (clk),
            .enable      (path_clock_enable[path]),
            .test_enable (scan_en),
            .gated_clk   (path_clk[path])
        );
    end

    clock_gate u_sequencer_gate (
        .clk         (clk),
        .enable      (sequencer_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (sequencer_clk)
    );

    clock_gate u_sort_gate (
        .clk         (clk),
        .enable      (sort_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (sort_clk)
    );

    clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (sum_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    clock_gate u_soft_gate (
        .clk         (clk),
        .enable      (soft_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (soft_clk)
    );

    clock_gate u_frame_gate (
        .clk         (clk),
        .enable      (frame_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (frame_clk)
    );

    clock_gate u_bist_gate (
        .clk         (clk),
        .enable      (bist_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (bist_clk)
    );

    // BIST side of the macros
    logic        bist_select;
    logic        bist_start;
    logic        bist_busy;
    logic        bist_done;
    logic [11:0] bist_fail;
    logic        bist_hold;
    logic        bist_run;
    logic        wide_ce;
    logic        wide_we;
    logic [6:0]  wide_addr;
    logic [63:0] wide_wdata;
    logic [63:0] wide_rdata [10];
    logic        narrow_ce;
    logic        narrow_we;
    logic [7:0]  narrow_addr;
    logic [31:0] narrow_wdata;
    logic [31:0] narrow_rdata [2];

    // frame input
    logic        buffer_write_ce [2];
    logic [6:0]  buffer_write_addr;
    logic [63:0] buffer_write_data;
    logic        buffer_full [2];
    logic [3:0]  buffer_stages [2];
    logic        frame_accept;
    logic        between_frames;
    logic        input_closed;
    logic        release_buffer;
    logic        decode_select;

    part_frame_input u_frame_input (
        .clk            (frame_clk),
        .port_clk       (clk),
        .scan_en        (scan_en),
        .rst_n          (rst_n),
        .frame_in_valid (frame_in_valid),
        .frame_in_data  (frame_in_data),
        .frame_in_ready (frame_in_ready),
        .hold           (bist_hold),
        .buffer_ce      (buffer_write_ce),
        .buffer_addr    (buffer_write_addr),
        .buffer_wdata   (buffer_write_data),
        .release_buffer (release_buffer),
        .release_select (decode_select),
        .buffer_full    (buffer_full),
        .buffer_stages  (buffer_stages),
        .accept         (frame_accept),
        .between_frames (between_frames),
        .input_closed   (input_closed),
        .buffer_release (buffer_release)
    );

    // channel buffers
    logic        channel_ce;
    logic [6:0]  channel_addr;
    logic [63:0] buffer_rdata [2];
    logic [63:0] channel_rdata;

    for (genvar buffer = 0; buffer < 2; buffer++) begin : g_channel_buffer
        logic read_ce;

        assign read_ce = channel_ce && (decode_select == 1'(buffer));

        sram_128x64 u_buffer (
            .clk         (clk),
            .ce          (buffer_write_ce[buffer] || read_ce),
            .we          (buffer_write_ce[buffer]),
            .addr        (buffer_write_ce[buffer] ? buffer_write_addr : channel_addr),
            .wdata       (buffer_write_data),
            .rdata       (buffer_rdata[buffer]),
            .bist_select (bist_select),
            .bist_ce     (wide_ce),
            .bist_we     (wide_we),
            .bist_addr   (wide_addr),
            .bist_wdata  (wide_wdata)
        );
    end

    assign channel_rdata = decode_select ? buffer_rdata[1] : buffer_rdata[0];
    assign wide_rdata[8] = buffer_rdata[0];
    assign wide_rdata[9] = buffer_rdata[1];

    // path memories
    logic        path_ce [LIST_SIZE];
    logic        path_we [LIST_SIZE];
    logic [6:0]  path_addr [LIST_SIZE];
    logic [63:0] path_rdata [LIST_SIZE];
    logic [63:0] node_out [LIST_SIZE];

    for (genvar path = 0; path < LIST_SIZE; path++) begin : g_path_memory
        sram_128x64 u_memory (
            .clk         (clk),
            .ce          (path_ce[path]),
            .we          (path_we[path]),
            .addr        (path_addr[path]),
            .wdata       (node_out[path]),
            .rdata       (path_rdata[path]),
            .bist_select (bist_select),
            .bist_ce     (wide_ce),
            .bist_we     (wide_we),
            .bist_addr   (wide_addr),
            .bist_wdata  (wide_wdata)
        );

        assign wide_rdata[path] = path_rdata[path];
    end

    for (genvar path = LIST_SIZE; path < 8; path++) begin : g_absent_memory
        assign wide_rdata[path] = '0;
    end

    // partial-sum and codeword memories
    logic        sum_ce;
    logic        sum_we;
    logic [7:0]  sum_addr;
    logic [31:0] sum_wdata;
    logic [31:0] sum_rdata;
    logic        codeword_write_ce;
    logic [7:0]  codeword_write_addr;
    logic [31:0] codeword_wdata;
    logic        codeword_read_ce;
    logic [7:0]  pairs_written;
    logic [7:0]  codeword_read_addr;
    logic [31:0] codeword_rdata;

    sram_256x32 u_sum_memory (
        .clk         (clk),
        .ce          (sum_ce),
        .we          (sum_we),
        .addr        (sum_addr),
        .wdata       (sum_wdata),
        .rdata       (sum_rdata),
        .bist_select (bist_select),
        .bist_ce     (narrow_ce),
        .bist_we     (narrow_we),
        .bist_addr   (narrow_addr),
        .bist_wdata  (narrow_wdata)
    );

    sram_256x32 u_codeword_memory (
        .clk         (clk),
        .ce          (codeword_write_ce || codeword_read_ce),
        .we          (codeword_write_ce),
        .addr        (codeword_read_ce ? codeword_read_addr : codeword_write_addr),
        .wdata       (codeword_wdata),
        .rdata       (codeword_rdata),
        .bist_select (bist_select),
        .bist_ce     (narrow_ce),
        .bist_we     (narrow_we),
        .bist_addr   (narrow_addr),
        .bist_wdata  (narrow_wdata)
    );

    assign narrow_rdata[0] = sum_rdata;
    assign narrow_rdata[1] = codeword_rdata;

    // pointer table and crossbar
    logic       own_llr_stage;
    logic [3:0] llr_write_stage;
    logic [3:0] llr_read_stage;
    logic [2:0] llr_pointer [LIST_SIZE];
    logic       keep_pointer_copy;
    logic       codeword_pass_busy;
    logic [3:0] sum_read_stage;
    logic [2:0] sum_pointer [LIST_SIZE];
    logic       clone;
    logic [2:0] clone_parent [LIST_SIZE];
    logic       clone_bit [LIST_SIZE];
    logic       clone_valid [LIST_SIZE];
    logic [2:0] crossbar_select [LIST_SIZE];
    logic [63:0] crossbar_word [LIST_SIZE];

    part_pointer_table #(
        .LIST_SIZE (LIST_SIZE)
    ) u_pointer_table (
        .clk             (sequencer_clk),
        .rst_n           (rst_n),
        .own_stage       (own_llr_stage),
        .write_stage     (llr_write_stage),
        .clone           (clone),
        .clone_parent    (clone_parent),
        .keep_copy       (keep_pointer_copy),
        .use_copy        (codeword_pass_busy),
        .llr_read_stage  (llr_read_stage),
        .sum_read_stage  (sum_read_stage),
        .llr_pointer     (llr_pointer),
        .sum_pointer     (sum_pointer)
    );

    part_crossbar #(
        .LIST_SIZE (LIST_SIZE)
    ) u_crossbar (
        .memory_word (path_rdata),
        .select      (crossbar_select),
        .path_word   (crossbar_word)
    );

    // sequencer
    logic       select_channel [LIST_SIZE];
    logic [63:0] channel_first;
    logic [63:0] channel_llr;
    logic       load_first [LIST_SIZE];
    logic       load_operands [LIST_SIZE];
    logic       second_from_node [LIST_SIZE];
    logic       load_single [LIST_SIZE];
    logic [7:0] operand_sums [LIST_SIZE];
    logic       node_is_g [LIST_SIZE];
    logic       compute_low [LIST_SIZE];
    logic       compute_high [LIST_SIZE];
    logic       compute_stage3 [LIST_SIZE];
    logic       stage3_from_node [LIST_SIZE];
    logic       compute_stage2 [LIST_SIZE];
    logic       compute_leaf [LIST_SIZE];
    logic       decide_frozen;
    logic       path_decide_frozen [LIST_SIZE];
    logic       left_leaf [LIST_SIZE];
    logic [2:0] trailing_ones [LIST_SIZE];
    logic [7:0] stage3_sums [LIST_SIZE];
    logic [7:0] stage3_left [LIST_SIZE];
    logic       frame_start;
    logic       decide_info;
    logic       metric_busy;
    logic       path_valid [LIST_SIZE];
    logic [9:0] path_metric [LIST_SIZE];
    logic       sum_start;
    logic [3:0] sum_stage;
    logic       sum_codeword;
    logic       entry_pop;
    logic       sum_busy;
    logic       entry_valid;
    logic       entry_valid_next;
    logic [6:0] entry_index;
    logic [7:0] entry_sums [LIST_SIZE];
    logic       soft_busy;
    logic       soft_load;
    logic [3:0] soft_stages;
    logic       decoding;
    logic       path_live [LIST_SIZE];

    part_sequencer #(
        .LIST_SIZE (LIST_SIZE)
    ) u_sequencer (
        .clk             (sequencer_clk),
        .rst_n           (rst_n),
        .buffer_full     (buffer_full),
        .buffer_stages   (buffer_stages),
        .decode_select   (decode_select),
        .channel_ce      (channel_ce),
        .channel_addr    (channel_addr),
        .channel_rdata   (channel_rdata),
        .release_buffer  (release_buffer),
        .path_ce         (path_ce),
        .path_we         (path_we),
        .path_addr       (path_addr),
        .crossbar_select (crossbar_select),
        .own_llr_stage   (own_llr_stage),
        .llr_write_stage (llr_write_stage),
        .llr_read_stage  (llr_read_stage),
        .llr_pointer     (llr_pointer),
        .select_channel  (select_channel),
        .channel_first   (channel_first),
        .channel_llr     (channel_llr),
        .load_first      (load_first),
        .load_operands   (load_operands),
        .second_from_node (second_from_node),
        .load_single     (load_single),
        .operand_sums    (operand_sums),
        .node_is_g         (node_is_g),
        .compute_low     (compute_low),
        .compute_high    (compute_high),
        .compute_stage3  (compute_stage3),
        .stage3_from_node (stage3_from_node),
        .compute_stage2  (compute_stage2),
        .compute_leaf    (compute_leaf),
        .path_decide_frozen (path_decide_frozen),
        .left_leaf       (left_leaf),
        .trailing_ones   (trailing_ones),
        .stage3_left     (stage3_left),
        .frame_start     (frame_start),
        .decide_frozen   (decide_frozen),
        .decide_info     (decide_info),
        .clone           (clone),
        .clone_valid     (clone_valid),
        .path_valid      (path_valid),
        .sum_start      (sum_start),
        .sum_stage      (sum_stage),
        .sum_codeword   (sum_codeword),
        .entry_pop       (entry_pop),
        .sum_busy       (sum_busy),
        .entry_valid     (entry_valid),
        .entry_valid_next (entry_valid_next),
        .entry_index     (entry_index),
        .entry_sums      (entry_sums),
        .soft_busy       (soft_busy),
        .soft_load       (soft_load),
        .soft_stages     (soft_stages),
        .keep_pointer_copy (keep_pointer_copy),
        .path_live       (path_live),
        .active          (decoding)
    );

    // paths
    logic [63:0] clone_state [LIST_SIZE];
    logic [7:0]  leaf_llr [LIST_SIZE];

    for (genvar path = 0; path < LIST_SIZE; path++) begin : g_path
        part_path_unit #(
            .LIST_SIZE (LIST_SIZE)
        ) u_path (
            .clk                  (path_clk[path]),
            .rst_n                (rst_n),
            .crossbar_word        (crossbar_word[path]),
            .channel_word         (channel_llr),
            .channel_first        (channel_first),
            .select_channel       (select_channel[path]),
            .load_first           (load_first[path]),
            .load_operands        (load_operands[path]),
            .second_from_node     (second_from_node[path]),
            .load_single          (load_single[path]),
            .operand_partial_sums (operand_sums[path]),
            .node_is_g              (node_is_g[path]),
            .compute_low          (compute_low[path]),
            .compute_high         (compute_high[path]),
            .compute_stage3       (compute_stage3[path]),
            .stage3_from_node     (stage3_from_node[path]),
            .compute_stage2       (compute_stage2[path]),
            .compute_leaf         (compute_leaf[path]),
            .decide_frozen        (path_decide_frozen[path]),
            .clone                (clone),
            .clone_parent         (clone_parent[path]),
            .clone_bit            (clone_bit[path]),
            .left_leaf            (left_leaf[path]),
            .trailing_ones        (trailing_ones[path]),
            .clone_state_in       (clone_state),
            .clone_state          (clone_state[path]),
            .node_out             (node_out[path]),
            .leaf_llr             (leaf_llr[path]),
            .stage3_sums          (stage3_sums[path]),
            .stage3_left          (stage3_left[path])
        );
    end

    // metrics and sort
    part_metric_sort #(
        .LIST_SIZE (LIST_SIZE)
    ) u_metric_sort (
        .clk           (sort_clk),
        .rst_n         (rst_n),
        .frame_start   (frame_start),
        .leaf_llr      (leaf_llr),
        .decide_frozen (decide_frozen),
        .decide_info   (decide_info),
        .busy          (metric_busy),
        .clone         (clone),
        .clone_parent  (clone_parent),
        .clone_bit     (clone_bit),
        .clone_valid   (clone_valid),
        .path_valid    (path_valid),
        .path_metric   (path_metric)
    );

    // partial sums
    part_partial_sums #(
        .LIST_SIZE (LIST_SIZE)
    ) u_partial_sums (
        .clk            (sum_clk),
        .rst_n          (rst_n),
        .start          (sum_start),
        .start_stage    (sum_stage),
        .to_codeword    (sum_codeword),
        .busy           (sum_busy),
        .stage3_sums    (stage3_sums),
        .stage3_left    (stage3_left),
        .sum_read_stage (sum_read_stage),
        .sum_pointer    (sum_pointer),
        .codeword_busy  (codeword_pass_busy),
        .sum_ce         (sum_ce),
        .sum_we         (sum_we),
        .sum_addr       (sum_addr),
        .sum_wdata      (sum_wdata),
        .sum_rdata      (sum_rdata),
        .codeword_ce    (codeword_write_ce),
        .codeword_addr  (codeword_write_addr),
        .codeword_wdata (codeword_wdata),
        .codeword_reading (codeword_read_ce),
        .pairs_written  (pairs_written),
        .entry_valid    (entry_valid),
        .entry_valid_next (entry_valid_next),
        .entry_index    (entry_index),
        .entry_sums     (entry_sums),
        .entry_pop      (entry_pop)
    );


    // soft output
    part_soft_output #(
        .LIST_SIZE (LIST_SIZE)
    ) u_soft_output (
        .clk            (soft_clk),
        .port_clk       (clk),
        .scan_en        (scan_en),
        .rst_n          (rst_n),
        .load           (soft_load),
        .load_stages    (soft_stages),
        .pairs_written  (pairs_written),
        .codeword_writing (codeword_pass_busy),
        .path_valid     (path_valid),
        .path_metric    (path_metric),
        .busy           (soft_busy),
        .codeword_ce    (codeword_read_ce),
        .codeword_addr  (codeword_read_addr),
        .codeword_rdata (codeword_rdata),
        .result_valid   (result_valid),
        .result_data    (result_data),
        .result_last    (result_last),
        .result_ready   (result_ready)
    );

    // memory BIST and its test access
    logic work_idle;
    logic partition_idle;

    assign work_idle      = !buffer_full[0] && !buffer_full[1] && !decoding && !soft_busy && !sum_busy;
    assign partition_idle = work_idle && input_closed;

    part_bist_request u_bist_request (
        .clk            (clk),
        .rst_n          (rst_n),
        .bist_run       (bist_run),
        .partition_idle (partition_idle),
        .bist_busy      (bist_busy),
        .start          (bist_start),
        .hold           (bist_hold)
    );

    mbist_controller #(
        .LIST_SIZE (LIST_SIZE)
    ) u_mbist (
        .clk          (bist_clk),
        .rst_n        (rst_n),
        .start        (bist_start),
        .busy         (bist_busy),
        .done         (bist_done),
        .fail         (bist_fail),
        .bist_select  (bist_select),
        .wide_ce      (wide_ce),
        .wide_we      (wide_we),
        .wide_addr    (wide_addr),
        .wide_wdata   (wide_wdata),
        .wide_rdata   (wide_rdata),
        .narrow_ce    (narrow_ce),
        .narrow_we    (narrow_we),
        .narrow_addr  (narrow_addr),
        .narrow_wdata (narrow_wdata),
        .narrow_rdata (narrow_rdata)
    );

    ijtag_segment u_ijtag (
        .tck           (tck),
        .ijtag_reset   (ijtag_reset),
        .ijtag_select  (ijtag_select),
        .ijtag_capture (ijtag_capture),
        .ijtag_shift   (ijtag_shift),
        .ijtag_update  (ijtag_update),
        .ijtag_si      (ijtag_si),
        .ijtag_so      (ijtag_so),
        .bist_run      (bist_run),
        .bist_busy     (bist_busy),
        .bist_done     (bist_done),
        .bist_fail     (bist_fail)
    );

    assign bist_clock_request = bist_run;

    // Every gate opens during reset, so the synchronous resets act.
    always_comb begin
        for (int path = 0; path < LIST_SIZE; path++) begin
            path_clock_enable[path] = !rst_n || (decoding && path_live[path]) || metric_busy || frame_start;
        end
    end

    assign sequencer_clock_enable = !rst_n || decoding || buffer_full[decode_select] || sum_busy;
    assign sort_clock_enable      = !rst_n || frame_start || decide_frozen || metric_busy;
    assign sum_clock_enable      = !rst_n || sum_start || sum_busy || entry_valid;
    assign soft_clock_enable      = !rst_n || soft_load || soft_busy;
    assign frame_clock_enable     = !rst_n || frame_accept || release_buffer;
    assign bist_clock_enable      = !rst_n || bist_start || bist_busy;

    // clock request, held high through reset
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            clock_request <= 1'b1;
        end else begin
            clock_request <= !work_idle || bist_hold || !between_frames;
        end
    end

endmodule
