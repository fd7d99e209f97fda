// Reference for tests/formal/dispatcher_gating: rtl/top/frame_dispatcher.sv before commit 5750009, copied by git show
// The frame dispatcher frames the LLR stream by the descriptor's n alone. It
// keeps the frozen mask of the frame in flight and merges one flag into every
// saturated LLR byte, so the partition receives channel words. Each frame goes,
// round robin, to an enabled partition that holds a credit, and llr_tready is
// held low in front of a descriptor while none can be chosen.
module frame_dispatcher (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // LLR stream
    input  logic [63:0] llr_tdata,
    input  logic        llr_tvalid,
    output logic        llr_tready,
    input  logic        llr_tlast,

    // settings
    input  logic        dispatch_enable,
    input  logic [7:0]  partition_enable,

    // credit returns
    input  logic [7:0]  buffer_release,

    // order FIFO
    input  logic        order_full,
    output logic        order_push,
    output logic [2:0]  order_partition,
    output logic [15:0] order_tag,

    // row chains
    output logic        south_valid,
    input  logic        south_ready,
    output logic        north_valid,
    input  logic        north_ready,
    output logic [63:0] frame_data,
    output logic        frame_last,
    output logic [1:0]  frame_column,

    // events and status
    output logic        descriptor_error,
    output logic        tlast_error,
    output logic        between_frames
);

    typedef enum logic [1:0] {
        PHASE_DESCRIPTOR = 2'd0,
        PHASE_MASK       = 2'd1,
        PHASE_LLR        = 2'd2
    } phase_t;

    typedef struct packed {
        phase_t      kind;
        logic [6:0]  index;
        logic [2:0]  partition;
        logic        last;
        logic [63:0] data;
    } beat_t;

    function automatic logic [6:0] saturate(input logic signed [7:0] value);
        if (value > 8'sd63) begin
            return 7'h3F;
        end else if (value < -8'sd63) begin
            return 7'h41;
        end
        return value[6:0];
    endfunction

    // Partition choice
    //
    // The choice is registered, and llr_tready for a descriptor is computed
    // from the same next-state value, so a descriptor accepted in a cycle
    // always goes to the partition chosen for that cycle.
    logic [7:0][1:0] credit;
    logic [2:0]      last_partition;
    logic [7:0]      eligible;
    logic            choice_found;
    logic [2:0]      choice_next;
    logic            choice_valid_next;
    logic [2:0]      choice_partition;

    for (genvar partition = 0; partition < 8; partition++) begin : g_eligible
        assign eligible[partition] = partition_enable[partition] && credit[partition] != 2'd0;
    end

    always_comb begin
        logic [2:0] candidate;

        choice_found = 1'b0;
        choice_next = last_partition;
        for (int step = 1; step <= 8; step++) begin
            candidate = last_partition + 3'(step);
            if (!choice_found && eligible[candidate]) begin
                choice_found = 1'b1;
                choice_next = candidate;
            end
        end
    end

    assign choice_valid_next = dispatch_enable && !order_full && choice_found;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            choice_partition <= 3'd0;
        end else begin
            choice_partition <= choice_next;
        end
    end

    // Port framing
    phase_t      phase;
    phase_t      phase_next;
    logic [6:0]  beat_count;
    logic [6:0]  beat_count_next;
    logic [3:0]  mask_last_index;
    logic [6:0]  llr_last_index;
    logic [2:0]  frame_partition;
    logic [3:0]  descriptor_n;
    logic        descriptor_good;
    logic        take;
    logic        at_mask_end;
    logic        at_llr_end;
    logic        dispatch;

    assign descriptor_n = llr_tdata[19:16];
    assign descriptor_good = descriptor_n >= 4'd6 && descriptor_n <= 4'd10;
    assign take = llr_tvalid && llr_tready;
    assign llr_last_index = {mask_last_index, 3'b111};
    assign at_mask_end = beat_count[3:0] == mask_last_index;
    assign at_llr_end = beat_count == llr_last_index;
    assign dispatch = take && phase == PHASE_DESCRIPTOR && descriptor_good;

    always_comb begin
        phase_next = phase;
        beat_count_next = beat_count;
        if (take) begin
            case (phase)
                PHASE_DESCRIPTOR: begin
                    if (descriptor_good) begin
                        phase_next = PHASE_MASK;
                        beat_count_next = 7'd0;
                    end
                end
                PHASE_MASK: begin
                    if (at_mask_end) begin
                        phase_next = PHASE_LLR;
                        beat_count_next = 7'd0;
                    end else begin
                        beat_count_next = beat_count + 7'd1;
                    end
                end
                default: begin
                    if (at_llr_end) begin
                        phase_next = PHASE_DESCRIPTOR;
                    end else begin
                        beat_count_next = beat_count + 7'd1;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase <= PHASE_DESCRIPTOR;
            beat_count <= 7'd0;
        end else begin
            phase <= phase_next;
            beat_count <= beat_count_next;
        end
    end

    // N/64 mask beats, and eight LLR beats for each of them
    always_ff @(posedge clk) begin
        if (dispatch) begin
            mask_last_index <= 4'hF >> (4'd10 - descriptor_n);
            frame_partition <= choice_partition;
        end
    end

    assign between_frames = phase == PHASE_DESCRIPTOR;

    // Errors
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            descriptor_error <= 1'b0;
            tlast_error <= 1'b0;
        end else begin
            descriptor_error <= take && phase == PHASE_DESCRIPTOR && !descriptor_good;
            tlast_error <= take && llr_tlast != (phase == PHASE_LLR && at_llr_end);
        end
    end

    // Dispatch bookkeeping, one cycle after the descriptor
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            order_push <= 1'b0;
        end else begin
            order_push <= dispatch;
        end
    end

    always_ff @(posedge clk) begin
        if (dispatch) begin
            order_partition <= choice_partition;
            order_tag <= llr_tdata[15:0];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            last_partition <= 3'd7;
        end else if (order_push) begin
            last_partition <= order_partition;
        end
    end

    for (genvar partition = 0; partition < 8; partition++) begin : g_credit
        logic spend;

        assign spend = order_push && order_partition == partition;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                credit[partition] <= 2'd2;
            end else if (spend != buffer_release[partition]) begin
                credit[partition] <= spend ? credit[partition] - 2'd1 : credit[partition] + 2'd1;
            end
        end
    end

    // Port stage
    beat_t port_beat;
    beat_t stage_main;
    beat_t stage_skid;
    beat_t stage_main_next;
    logic  stage_main_valid;
    logic  stage_skid_valid;
    logic  stage_skid_valid_next;
    logic  port_push;
    logic  stage_fire;
    logic  stage_main_free;
    logic  stage_main_load;
    logic  stage_skid_load;
    logic  stage_main_clk;
    logic  stage_skid_clk;

    assign port_beat.kind = phase;
    assign port_beat.index = beat_count;
    assign port_beat.partition = phase == PHASE_DESCRIPTOR ? choice_partition : frame_partition;
    assign port_beat.last = phase == PHASE_LLR && at_llr_end;
    assign port_beat.data = llr_tdata;

    assign port_push = take && (phase != PHASE_DESCRIPTOR || descriptor_good);

    assign stage_main_free = !stage_main_valid || stage_fire;
    assign stage_main_load = stage_main_free && (stage_skid_valid || port_push);
    assign stage_skid_load = port_push && !stage_main_free;
    assign stage_main_next = stage_skid_valid ? stage_skid : port_beat;
    assign stage_skid_valid_next = stage_skid_valid ? !stage_main_free : stage_skid_load;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_main_valid <= 1'b0;
            stage_skid_valid <= 1'b0;
            llr_tready <= 1'b0;
        end else begin
            stage_main_valid <= stage_main_free ? stage_main_load : 1'b1;
            stage_skid_valid <= stage_skid_valid_next;
            llr_tready <= !stage_skid_valid_next && (phase_next != PHASE_DESCRIPTOR || choice_valid_next);
        end
    end

    clock_gate u_stage_main_gate (
        .clk         (clk),
        .enable      (stage_main_load),
        .test_enable (scan_en),
        .gated_clk   (stage_main_clk)
    );

    always_ff @(posedge stage_main_clk) begin
        stage_main <= stage_main_next;
    end

    clock_gate u_stage_skid_gate (
        .clk         (clk),
        .enable      (stage_skid_load),
        .test_enable (scan_en),
        .gated_clk   (stage_skid_clk)
    );

    always_ff @(posedge stage_skid_clk) begin
        stage_skid <= port_beat;
    end

    // Mask store
    wire  [15:0][63:0] mask;
    logic              mask_write;

    assign mask_write = stage_fire && stage_main.kind == PHASE_MASK;

    for (genvar word = 0; word < 16; word++) begin : g_mask_word
        logic        word_write;
        logic        word_clk;
        logic [63:0] word_value;

        assign word_write = mask_write && stage_main.index[3:0] == word;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (word_write),
            .test_enable (scan_en),
            .gated_clk   (word_clk)
        );

        always_ff @(posedge word_clk) begin
            word_value <= stage_main.data;
        end

        assign mask[word] = word_value;
    end

    // Channel word merge
    logic [63:0] mask_word;
    logic [7:0]  flags;
    logic [63:0] channel_word;

    assign mask_word = mask[stage_main.index[6:3]];
    assign flags = mask_word[stage_main.index[2:0] * 8 +: 8];

    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
        assign channel_word[lane * 8 + 7] = flags[lane];
        assign channel_word[lane * 8 +: 7] = saturate(stage_main.data[lane * 8 +: 8]);
    end

    // Output register
    logic        out_south_valid;
    logic        out_north_valid;
    logic        out_fire;
    logic        out_free;
    logic        out_load;
    logic        out_clk;

    assign out_fire = (out_south_valid && south_ready) || (out_north_valid && north_ready);
    assign out_free = !(out_south_valid || out_north_valid) || out_fire;
    assign stage_fire = stage_main_valid && (stage_main.kind == PHASE_MASK || out_free);
    assign out_load = stage_fire && stage_main.kind != PHASE_MASK;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_south_valid <= 1'b0;
            out_north_valid <= 1'b0;
        end else if (out_free) begin
            out_south_valid <= out_load && !stage_main.partition[2];
            out_north_valid <= out_load && stage_main.partition[2];
        end
    end

    clock_gate u_out_gate (
        .clk         (clk),
        .enable      (out_load),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    // The descriptor beat is forwarded as it came
    always_ff @(posedge out_clk) begin
        frame_data <= stage_main.kind == PHASE_DESCRIPTOR ? stage_main.data : channel_word;
        frame_last <= stage_main.last;
        frame_column <= stage_main.partition[1:0];
    end

    assign south_valid = out_south_valid;
    assign north_valid = out_north_valid;

endmodule
