// Path metrics and the sort-and-prune of an information leaf. Each path offers
// two candidates, and the best LIST_SIZE by (invalid, metric, candidate index)
// become the new logical paths in order, after three registered steps: the
// pairwise order of the candidates, then their ranks and normalised metrics,
// then the survivors. A frozen leaf updates and normalises the metrics in one
// cycle from the same pairwise differences.
module part_metric_sort #(
    parameter int LIST_SIZE = 8
) (
    input  logic       clk,
    input  logic       rst_n,

    input  logic       frame_start,
    input  logic [7:0] leaf_llr [LIST_SIZE],
    input  logic       decide_frozen,
    input  logic       decide_info,

    output logic       busy,
    output logic       clone,
    output logic [2:0] clone_parent [LIST_SIZE],
    output logic       clone_bit [LIST_SIZE],
    output logic       clone_valid [LIST_SIZE],
    output logic       path_valid [LIST_SIZE],
    output logic [9:0] path_metric [LIST_SIZE]
);

    localparam int CANDIDATES = 2 * LIST_SIZE;

    logic [6:0]  magnitude [LIST_SIZE];
    logic        hard_bit [LIST_SIZE];

    // leaf LLRs are sign-magnitude with a positive zero
    always_comb begin
        for (int path = 0; path < LIST_SIZE; path++) begin
            hard_bit[path]  = leaf_llr[path][7];
            magnitude[path] = leaf_llr[path][6:0];
        end
    end

    // candidate metrics, candidate 2*path + value
    logic [10:0] penalty [CANDIDATES];
    logic [10:0] total [CANDIDATES];
    logic        total_valid [CANDIDATES];

    always_comb begin
        for (int path = 0; path < LIST_SIZE; path++) begin
            for (int value = 0; value < 2; value++) begin
                penalty[2*path+value]     = (value[0] != hard_bit[path]) ? 11'(magnitude[path]) : 11'd0;
                total[2*path+value]       = 11'(path_metric[path]) + penalty[2*path+value];
                total_valid[2*path+value] = path_valid[path];
            end
        end
    end

    // Every difference between two candidate metrics is a single four-operand
    // sum of the registered metrics and penalties, so no carry chain waits for
    // another. A sign orders a pair, and the differences to the lowest valid
    // total are the normalised metrics of a frozen leaf.
    function automatic logic [11:0] difference(input int first, input int second);
        return 12'(path_metric[first / 2]) + 12'(penalty[first]) - 12'(path_metric[second / 2]) - 12'(penalty[second]);
    endfunction

    logic [11:0] frozen_gap [LIST_SIZE][LIST_SIZE];
    logic        lowest [LIST_SIZE];
    logic [9:0]  frozen_offset [LIST_SIZE];

    always_comb begin
        for (int path = 0; path < LIST_SIZE; path++) begin
            for (int other = 0; other < LIST_SIZE; other++) begin
                frozen_gap[path][other] = (path == other) ? 12'd0 : difference(2 * path, 2 * other);
            end
        end
        for (int path = 0; path < LIST_SIZE; path++) begin
            lowest[path] = path_valid[path];
            for (int other = 0; other < LIST_SIZE; other++) begin
                if (other < path && path_valid[other] && !frozen_gap[path][other][11]) begin
                    lowest[path] = 1'b0;
                end
                if (other > path && path_valid[other] && frozen_gap[other][path][11]) begin
                    lowest[path] = 1'b0;
                end
            end
        end
        // each difference is saturated before the pick, off the sign path
        for (int path = 0; path < LIST_SIZE; path++) begin
            frozen_offset[path] = '0;
            for (int other = 0; other < LIST_SIZE; other++) begin
                if (lowest[other]) begin
                    frozen_offset[path] |= frozen_gap[path][other][10] ? 10'd1023 : frozen_gap[path][other][9:0];
                end
            end
        end
    end

    // pair_order[low][high] is set when candidate high has the lower metric
    logic [11:0] pair_difference [CANDIDATES][CANDIDATES];
    logic        pair_order [CANDIDATES][CANDIDATES];

    always_comb begin
        for (int low = 0; low < CANDIDATES; low++) begin
            for (int high = 0; high < CANDIDATES; high++) begin
                pair_difference[low][high] = (high > low) ? difference(high, low) : 12'd0;
                pair_order[low][high]      = pair_difference[low][high][11];
            end
        end
    end

    // step 1: candidate metrics and pairwise order, ties to the lower index
    logic        candidate_stage;
    logic [10:0] candidate_metric [CANDIDATES];
    logic        candidate_valid [CANDIDATES];
    logic        ahead [CANDIDATES][CANDIDATES];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            candidate_stage <= 1'b0;
        end else begin
            candidate_stage <= decide_info;
        end
    end

    always_ff @(posedge clk) begin
        if (decide_info) begin
            for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
                candidate_metric[candidate] <= total[candidate];
                candidate_valid[candidate]  <= total_valid[candidate];
            end
            for (int low = 0; low < CANDIDATES; low++) begin
                for (int high = 0; high < CANDIDATES; high++) begin
                    if (high > low) begin
                        if (total_valid[low] != total_valid[high]) begin
                            ahead[low][high] <= total_valid[low];
                        end else begin
                            ahead[low][high] <= !pair_order[low][high];
                        end
                    end
                end
            end
        end
    end

    // step 2: ranks, and every metric less the lowest valid one
    logic [4:0]  rank [CANDIDATES];
    logic        first [CANDIDATES];
    logic [10:0] lowest_metric;
    logic [10:0] candidate_gap [CANDIDATES];
    logic        compare_stage;
    logic        chosen [LIST_SIZE][CANDIDATES];
    logic [9:0]  candidate_offset [CANDIDATES];

    always_comb begin
        for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
            rank[candidate]  = '0;
            first[candidate] = 1'b1;
            for (int other = 0; other < CANDIDATES; other++) begin
                if (other < candidate && ahead[other][candidate]) begin
                    rank[candidate] += 5'd1;
                    first[candidate] = 1'b0;
                end
                if (other > candidate && !ahead[candidate][other]) begin
                    rank[candidate] += 5'd1;
                    first[candidate] = 1'b0;
                end
            end
        end
        lowest_metric = '0;
        for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
            lowest_metric |= first[candidate] ? candidate_metric[candidate] : 11'd0;
        end
        for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
            candidate_gap[candidate] = candidate_metric[candidate] - lowest_metric;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            compare_stage <= 1'b0;
        end else begin
            compare_stage <= candidate_stage;
        end
    end

    always_ff @(posedge clk) begin
        if (candidate_stage) begin
            for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
                for (int slot = 0; slot < LIST_SIZE; slot++) begin
                    chosen[slot][candidate] <= (rank[candidate] == 5'(slot));
                end
                candidate_offset[candidate] <= candidate_gap[candidate][10] ? 10'd1023 : candidate_gap[candidate][9:0];
            end
        end
    end

    // step 3: survivors (the candidate registers hold until the next
    // information leaf, so the survivors are picked from them directly)
    logic        select_stage;
    logic [2:0]  survivor_parent [LIST_SIZE];
    logic        survivor_bit [LIST_SIZE];
    logic [9:0]  survivor_offset [LIST_SIZE];
    logic        survivor_valid [LIST_SIZE];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            select_stage <= 1'b0;
        end else begin
            select_stage <= compare_stage;
        end
    end

    // exactly one candidate holds each rank, so the survivors are OR-ed together
    logic [2:0]  picked_parent [LIST_SIZE];
    logic        picked_bit [LIST_SIZE];
    logic [9:0]  picked_offset [LIST_SIZE];
    logic        picked_valid [LIST_SIZE];

    always_comb begin
        for (int slot = 0; slot < LIST_SIZE; slot++) begin
            picked_parent[slot] = '0;
            picked_bit[slot]    = 1'b0;
            picked_offset[slot] = '0;
            picked_valid[slot]  = 1'b0;
            for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
                if (chosen[slot][candidate]) begin
                    picked_parent[slot] |= 3'(candidate / 2);
                    picked_bit[slot]    |= candidate[0];
                    picked_offset[slot] |= candidate_offset[candidate];
                    picked_valid[slot]  |= candidate_valid[candidate];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (compare_stage) begin
            for (int slot = 0; slot < LIST_SIZE; slot++) begin
                survivor_parent[slot] <= picked_parent[slot];
                survivor_bit[slot]    <= picked_bit[slot];
                survivor_offset[slot] <= picked_offset[slot];
                survivor_valid[slot]  <= picked_valid[slot];
            end
        end
    end

    // step 4: clone and normalise
    assign clone = select_stage;
    assign busy  = decide_info | candidate_stage | compare_stage | select_stage;

    always_comb begin
        for (int slot = 0; slot < LIST_SIZE; slot++) begin
            clone_parent[slot] = survivor_parent[slot];
            clone_bit[slot]    = survivor_bit[slot];
            clone_valid[slot]  = survivor_valid[slot];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || frame_start) begin
            for (int path = 0; path < LIST_SIZE; path++) begin
                path_metric[path] <= '0;
                path_valid[path]  <= (path == 0);
            end
        end else if (select_stage) begin
            for (int slot = 0; slot < LIST_SIZE; slot++) begin
                path_valid[slot] <= survivor_valid[slot];
                path_metric[slot] <= survivor_valid[slot] ? survivor_offset[slot] : 10'd0;
            end
        end else if (decide_frozen) begin
            for (int path = 0; path < LIST_SIZE; path++) begin
                path_metric[path] <= path_valid[path] ? frozen_offset[path] : 10'd0;
            end
        end
    end

endmodule
