// One decoding path. Memory node operations stream word pairs through
// first_word and second_word into node_out, four PE results a cycle. Stages 2
// to 0 and the leaves work on registers, and an information leaf reloads them
// from the parent path through the clone map.
module part_path_unit #(
    parameter int LIST_SIZE = 8
) (
    input  logic        clk,
    input  logic        rst_n,

    // operand source
    input  logic [63:0] crossbar_word,
    input  logic [63:0] channel_word,
    input  logic [63:0] channel_first,
    input  logic        select_channel,
    input  logic        load_first,
    input  logic        load_operands,
    input  logic        second_from_node,
    input  logic        load_single,
    input  logic [7:0]  operand_partial_sums,

    // operation
    input  logic        node_is_g,
    input  logic        compute_low,
    input  logic        compute_high,
    input  logic        compute_stage3,
    input  logic        stage3_from_node,
    input  logic        compute_stage2,
    input  logic        compute_leaf,

    // leaf decision
    input  logic        decide_frozen,
    input  logic        clone,
    input  logic [2:0]  clone_parent,
    input  logic        clone_bit,
    input  logic        left_leaf,
    input  logic [2:0]  trailing_ones,
    input  logic [63:0] clone_state_in [LIST_SIZE],

    output logic [63:0] clone_state,
    output logic [63:0] node_out,
    output logic [7:0]  leaf_llr,
    output logic [7:0]  stage3_sums,
    output logic [7:0]  stage3_left
);

    logic [63:0] first_word;
    logic [63:0] second_word;
    logic [7:0]  partial_sums;
    logic [63:0] source_word;

    logic [7:0]  stage2_llr [4];
    logic [7:0]  stage1_llr [2];
    logic [7:0]  right_llr0;
    logic [7:0]  right_llr1;

    logic        last_bit;
    logic        sums0;
    logic [1:0]  sums1;
    logic [3:0]  sums2;
    logic [7:0]  sums3;

    logic [7:0]  pe_first [4];
    logic [7:0]  pe_second [4];
    logic        pe_sum [4];
    logic        pe_is_g [4];
    logic [7:0]  pe_result [4];

    assign source_word = select_channel ? channel_word : crossbar_word;

    // operand registers
    always_ff @(posedge clk) begin
        if (load_first || load_single) begin
            first_word <= source_word;
        end else if (load_operands && select_channel) begin
            first_word <= channel_first;
        end
        if (load_operands) begin
            second_word  <= second_from_node ? node_out : source_word;
            partial_sums <= operand_partial_sums;
        end
    end

    // PE operand select
    always_comb begin
        for (int pe = 0; pe < 4; pe++) begin
            pe_first[pe]  = first_word[8*pe +: 8];
            pe_second[pe] = second_word[8*pe +: 8];
            pe_sum[pe]    = partial_sums[pe];
            pe_is_g[pe]   = node_is_g;
            if (compute_high) begin
                pe_first[pe]  = first_word[8*(pe+4) +: 8];
                pe_second[pe] = second_word[8*(pe+4) +: 8];
                pe_sum[pe]    = partial_sums[pe+4];
            end else if (compute_stage3) begin
                pe_first[pe]  = stage3_from_node ? node_out[8*pe +: 8] : first_word[8*pe +: 8];
                pe_second[pe] = stage3_from_node ? node_out[8*(pe+4) +: 8] : first_word[8*(pe+4) +: 8];
                pe_sum[pe]    = sums2[pe];
            end else if (compute_stage2) begin
                pe_first[pe]  = stage2_llr[pe%2];
                pe_second[pe] = stage2_llr[pe%2+2];
                pe_sum[pe]    = sums1[pe%2];
            end else if (compute_leaf) begin
                pe_first[pe]  = stage1_llr[0];
                pe_second[pe] = stage1_llr[1];
                pe_sum[pe]    = (pe == 2);
                pe_is_g[pe]   = (pe != 0);
            end
        end
    end

    for (genvar pe = 0; pe < 4; pe++) begin : g_pe
        part_min_sum_pe u_pe (
            .first       (pe_first[pe]),
            .second      (pe_second[pe]),
            .partial_sum (pe_sum[pe]),
            .is_g        (pe_is_g[pe]),
            .result      (pe_result[pe])
        );
    end

    // node output word
    always_ff @(posedge clk) begin
        if (compute_low) begin
            for (int pe = 0; pe < 4; pe++) begin
                node_out[8*pe +: 8] <= pe_result[pe];
            end
        end
        if (compute_high) begin
            for (int pe = 0; pe < 4; pe++) begin
                node_out[8*(pe+4) +: 8] <= pe_result[pe];
            end
        end
    end

    // clone state: {right1, right0, sums3, sums2, sums1, sums0, last_bit, stage 2 LLRs}
    assign clone_state = {right_llr1, right_llr0, sums3, sums2, sums1, sums0, last_bit,
                          stage2_llr[3], stage2_llr[2], stage2_llr[1], stage2_llr[0]};

    logic [63:0] parent_state;
    logic        base_sums0;
    logic [1:0]  base_sums1;
    logic [3:0]  base_sums2;
    logic [7:0]  base_sums3;
    logic        decided_bit;
    logic [7:0]  combined;

    assign parent_state  = clone ? clone_state_in[clone_parent] : clone_state;
    assign base_sums0    = parent_state[33];
    assign base_sums1    = parent_state[35:34];
    assign base_sums2    = parent_state[39:36];
    assign base_sums3    = parent_state[47:40];
    assign decided_bit   = clone & clone_bit;

    // partial sums of the node that the decided bit completes
    always_comb begin
        for (int position = 0; position < 8; position++) begin
            combined[position] = decided_bit;
            if (position % 2 == 0) begin
                combined[position] ^= base_sums0;
            end
            if ((position / 2) % 2 == 0 && trailing_ones >= 3'd2) begin
                combined[position] ^= base_sums1[position % 2];
            end
            if ((position / 4) % 2 == 0 && trailing_ones >= 3'd3) begin
                combined[position] ^= base_sums2[position % 4];
            end
        end
    end

    // stage 3 partial sums for the partial-sum unit, from the current state
    always_comb begin
        for (int position = 0; position < 8; position++) begin
            stage3_sums[position] = last_bit;
            if (position % 2 == 0) begin
                stage3_sums[position] ^= sums0;
            end
            if ((position / 2) % 2 == 0) begin
                stage3_sums[position] ^= sums1[position % 2];
            end
            if ((position / 4) % 2 == 0) begin
                stage3_sums[position] ^= sums2[position % 4];
            end
        end
    end

    assign stage3_left = sums3;

    // low-stage registers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            last_bit <= 1'b0;
            sums0    <= 1'b0;
            sums1    <= '0;
            sums2    <= '0;
            sums3    <= '0;
        end else if (clone || decide_frozen) begin
            last_bit <= decided_bit;
            sums0    <= base_sums0;
            sums1    <= base_sums1;
            sums2    <= base_sums2;
            sums3    <= base_sums3;
            case (trailing_ones)
                3'd0: sums0 <= decided_bit;
                3'd1: sums1 <= combined[1:0];
                3'd2: sums2 <= combined[3:0];
                3'd3: sums3 <= combined;
                default: ;
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (clone) begin
            for (int index = 0; index < 4; index++) begin
                stage2_llr[index] <= parent_state[8*index +: 8];
            end
        end else if (compute_stage3) begin
            for (int index = 0; index < 4; index++) begin
                stage2_llr[index] <= pe_result[index];
            end
        end
        if (compute_stage2) begin
            stage1_llr[0] <= pe_result[0];
            stage1_llr[1] <= pe_result[1];
        end
    end

    // leaf LLR, with the right sibling's LLR ready for both values of the left bit
    always_ff @(posedge clk) begin
        if (compute_leaf) begin
            leaf_llr   <= pe_result[0];
            right_llr0 <= pe_result[1];
            right_llr1 <= pe_result[2];
        end else if ((clone || decide_frozen) && left_leaf) begin
            leaf_llr <= decided_bit ? parent_state[63:56] : parent_state[55:48];
        end
    end

endmodule
