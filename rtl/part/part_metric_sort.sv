// Path metrics and the sort-and-prune of an information leaf. Each path offers
// two candidates, and the best LIST_SIZE by (invalid, metric, candidate index)
// become the new logical paths in order, after three registered steps:
// candidate metrics, pairwise comparisons, then ranks and survivors. A frozen
// leaf updates and normalises the metrics in one cycle.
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

    // frozen leaf: every path takes bit 0
    logic [10:0] frozen_total [LIST_SIZE];
    logic [11:0] frozen_gap [LIST_SIZE][LIST_SIZE];
    logic        lowest [LIST_SIZE];
    logic [11:0] frozen_offset [LIST_SIZE];

    always_comb begin
        for (int path = 0; path < LIST_SIZE; path++) begin
            frozen_total[path] = 11'(path_metric[path]) + (hard_bit[path] ? 11'(magnitude[path]) : 11'd0);
        end
    end

    // The one-cycle loop is kept shallow: every difference between two totals
    // is formed in parallel, its sign orders the pair, and the difference to
    // the lowest valid total (first on a tie) is the normalised metric.
    always_comb begin
        for (int path = 0; path < LIST_SIZE; path++) begin
            for (int other = 0; other < LIST_SIZE; other++) begin
                frozen_gap[path][other] = {1'b0, frozen_total[path]} - {1'b0, frozen_total[other]};
            end
        end
        for (int path = 0; path < LIST_SIZE; path++) begin
            lowest[path] = path_valid[path];
            for (int other = 0; other < LIST_SIZE; other++) begin
                if (other < path && path_valid[other] && !frozen_gap[path][other][11]) begin
                    lowest[path] = 1'b0;
                end
                if (other > path && path_valid[other] && !frozen_gap[path][other][11] && frozen_gap[path][other] != '0) begin
                    lowest[path] = 1'b0;
                end
            end
        end
        for (int path = 0; path < LIST_SIZE; path++) begin
            frozen_offset[path] = '0;
            for (int other = 0; other < LIST_SIZE; other++) begin
                frozen_offset[path] |= lowest[other] ? frozen_gap[path][other] : 12'd0;
            end
        end
    end

    // step 1: candidate metrics
    logic        candidate_stage;
    logic [10:0] candidate_metric [CANDIDATES];
    logic        candidate_valid [CANDIDATES];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            candidate_stage <= 1'b0;
        end else begin
            candidate_stage <= decide_info;
        end
    end

    always_ff @(posedge clk) begin
        if (decide_info) begin
            for (int path = 0; path < LIST_SIZE; path++) begin
                for (int value = 0; value < 2; value++) begin
                    candidate_metric[2*path+value] <= 11'(path_metric[path])
                        + ((value[0] != hard_bit[path]) ? 11'(magnitude[path]) : 11'd0);
                    candidate_valid[2*path+value] <= path_valid[path];
                end
            end
        end
    end

    // step 2: pairwise order, ties to the lower candidate index
    logic        compare_stage;
    logic        ahead [CANDIDATES][CANDIDATES];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            compare_stage <= 1'b0;
        end else begin
            compare_stage <= candidate_stage;
        end
    end

    always_ff @(posedge clk) begin
        if (candidate_stage) begin
            for (int low = 0; low < CANDIDATES; low++) begin
                for (int high = 0; high < CANDIDATES; high++) begin
                    if (high > low) begin
                        ahead[low][high] <= !({~candidate_valid[high], candidate_metric[high]}
                                              < {~candidate_valid[low], candidate_metric[low]});
                    end
                end
            end
        end
    end

    // step 3: ranks and survivors (the candidate registers hold until the next
    // information leaf, so the survivors are picked from them directly)
    logic [4:0]  rank [CANDIDATES];
    logic        select_stage;
    logic [2:0]  survivor_parent [LIST_SIZE];
    logic        survivor_bit [LIST_SIZE];
    logic [10:0] survivor_metric [LIST_SIZE];
    logic        survivor_valid [LIST_SIZE];

    always_comb begin
        for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
            rank[candidate] = '0;
            for (int other = 0; other < CANDIDATES; other++) begin
                if (other < candidate && ahead[other][candidate]) begin
                    rank[candidate] += 5'd1;
                end
                if (other > candidate && !ahead[candidate][other]) begin
                    rank[candidate] += 5'd1;
                end
            end
        end
    end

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
    logic [10:0] picked_metric [LIST_SIZE];
    logic        picked_valid [LIST_SIZE];

    always_comb begin
        for (int slot = 0; slot < LIST_SIZE; slot++) begin
            picked_parent[slot] = '0;
            picked_bit[slot]    = 1'b0;
            picked_metric[slot] = '0;
            picked_valid[slot]  = 1'b0;
            for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
                if (rank[candidate] == 5'(slot)) begin
                    picked_parent[slot] |= 3'(candidate / 2);
                    picked_bit[slot]    |= candidate[0];
                    picked_metric[slot] |= candidate_metric[candidate];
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
                survivor_metric[slot] <= picked_metric[slot];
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

    logic [10:0] survivor_offset [LIST_SIZE];

    always_comb begin
        for (int slot = 0; slot < LIST_SIZE; slot++) begin
            survivor_offset[slot] = survivor_metric[slot] - survivor_metric[0];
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
                if (!survivor_valid[slot]) begin
                    path_metric[slot] <= '0;
                end else if (survivor_offset[slot][10]) begin
                    path_metric[slot] <= 10'd1023;
                end else begin
                    path_metric[slot] <= survivor_offset[slot][9:0];
                end
            end
        end else if (decide_frozen) begin
            for (int path = 0; path < LIST_SIZE; path++) begin
                if (!path_valid[path]) begin
                    path_metric[path] <= '0;
                end else if (frozen_offset[path][10]) begin
                    path_metric[path] <= 10'd1023;
                end else begin
                    path_metric[path] <= frozen_offset[path][9:0];
                end
            end
        end
    end

endmodule
