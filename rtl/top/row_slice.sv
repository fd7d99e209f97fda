// One column of a row chain, placed at the pins of the partition in that
// column. Channel words travel east and results travel west through full-rate
// register slices (a main register and a skid register each), so every ready
// between slices comes from a flop. The slice also registers the partition's
// status outputs, pipelines its reset and owns its clock gate.
module row_slice #(
    parameter int COLUMN = 0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        test_mode,

    // channel words from the west
    input  logic        west_frame_valid,
    output logic        west_frame_ready,
    input  logic [63:0] west_frame_data,
    input  logic        west_frame_last,
    input  logic [1:0]  west_frame_column,

    // channel words to the east
    output logic        east_frame_valid,
    input  logic        east_frame_ready,
    output logic [63:0] east_frame_data,
    output logic        east_frame_last,
    output logic [1:0]  east_frame_column,

    // results from the east
    input  logic        east_result_valid,
    output logic        east_result_ready,
    input  logic [63:0] east_result_data,
    input  logic        east_result_last,

    // results to the west
    output logic        west_result_valid,
    input  logic        west_result_ready,
    output logic [63:0] west_result_data,
    output logic        west_result_last,

    // collector grants, travelling east
    input  logic        west_grant_valid,
    input  logic [1:0]  west_grant_column,
    output logic        east_grant_valid,
    output logic [1:0]  east_grant_column,

    // partition status, travelling west
    input  logic [3:0]  east_release,
    input  logic [3:0]  east_busy,
    output logic [3:0]  west_release,
    output logic [3:0]  west_busy,

    // partition in this column
    output logic        partition_clk,
    output logic        partition_rst_n,
    output logic        frame_in_valid,
    input  logic        frame_in_ready,
    output logic [63:0] frame_in_data,
    output logic        frame_in_last,
    input  logic        buffer_release,
    input  logic        result_valid,
    output logic        result_ready,
    input  logic [63:0] result_data,
    input  logic        result_last,
    input  logic        clock_request,
    input  logic        bist_clock_request
);

    localparam logic [1:0] COLUMN_INDEX = 2'(COLUMN);

    // Cycles the partition clock stays on after the last transfer. The
    // partition raises clock_request from a register, and we register it
    // again here, so it needs a few edges before it holds the gate open.
    localparam logic [2:0] HOLD_CYCLES = 3'd7;

    // Channel word slice
    logic [66:0] frame_in_payload;
    logic [66:0] frame_main;
    logic [66:0] frame_skid;
    logic [66:0] frame_main_next;
    logic        frame_main_local;
    logic        frame_main_onward;
    logic        frame_skid_valid;
    logic        frame_skid_valid_next;
    logic        frame_take;
    logic        frame_main_fire;
    logic        frame_main_free;
    logic        frame_main_load;
    logic        frame_skid_load;
    logic        frame_next_local;
    logic        frame_main_clk;
    logic        frame_skid_clk;

    assign frame_in_payload = {west_frame_column, west_frame_last, west_frame_data};
    assign frame_take = west_frame_valid && west_frame_ready;

    // frame_in_ready is used in the cycle it arrives, not registered first.
    // The partition takes a word whenever valid and ready meet at its pins, so
    // a late copy of ready would drop or repeat words.
    assign frame_main_fire = (frame_main_local && frame_in_ready) || (frame_main_onward && east_frame_ready);
    assign frame_main_free = !(frame_main_local || frame_main_onward) || frame_main_fire;
    assign frame_main_load = frame_main_free && (frame_skid_valid || frame_take);
    assign frame_skid_load = frame_take && !frame_main_free;

    assign frame_main_next = frame_skid_valid ? frame_skid : frame_in_payload;
    assign frame_next_local = frame_main_next[66:65] == COLUMN_INDEX;
    assign frame_skid_valid_next = frame_skid_valid ? !frame_main_free : frame_skid_load;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            frame_main_local <= 1'b0;
            frame_main_onward <= 1'b0;
            frame_skid_valid <= 1'b0;
            west_frame_ready <= 1'b0;
        end else begin
            if (frame_main_free) begin
                frame_main_local <= frame_main_load && frame_next_local;
                frame_main_onward <= frame_main_load && !frame_next_local;
            end
            frame_skid_valid <= frame_skid_valid_next;
            west_frame_ready <= !frame_skid_valid_next;
        end
    end

    clock_gate u_frame_main_gate (
        .clk         (clk),
        .enable      (frame_main_load),
        .test_enable (scan_en),
        .gated_clk   (frame_main_clk)
    );

    always_ff @(posedge frame_main_clk) begin
        frame_main <= frame_main_next;
    end

    clock_gate u_frame_skid_gate (
        .clk         (clk),
        .enable      (frame_skid_load),
        .test_enable (scan_en),
        .gated_clk   (frame_skid_clk)
    );

    always_ff @(posedge frame_skid_clk) begin
        frame_skid <= frame_in_payload;
    end

    // The main register drives the partition and the next slice alike
    assign frame_in_valid = frame_main_local;
    assign frame_in_data = frame_main[63:0];
    assign frame_in_last = frame_main[64];
    assign east_frame_valid = frame_main_onward;
    assign east_frame_data = frame_main[63:0];
    assign east_frame_last = frame_main[64];
    assign east_frame_column = frame_main[66:65];

    // Grants
    logic grant_here;

    assign grant_here = west_grant_valid && west_grant_column == COLUMN_INDEX;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            east_grant_valid <= 1'b0;
        end else begin
            east_grant_valid <= west_grant_valid && !grant_here;
        end
    end

    always_ff @(posedge clk) begin
        east_grant_column <= west_grant_column;
    end

    // Result slice
    //
    // Only the granted partition sends at any time, and the collector grants
    // the next one after the previous result has left the chain, so the
    // local port and the east neighbour never offer a beat together.
    logic [64:0] result_in_payload;
    logic [64:0] result_main;
    logic [64:0] result_skid;
    logic [64:0] result_main_next;
    logic        result_main_valid;
    logic        result_skid_valid;
    logic        result_skid_valid_next;
    logic        result_armed;
    logic        result_armed_next;
    logic        local_take;
    logic        east_take;
    logic        result_take;
    logic        result_main_fire;
    logic        result_main_free;
    logic        result_main_load;
    logic        result_skid_load;
    logic        result_main_clk;
    logic        result_skid_clk;

    assign local_take = result_valid && result_ready;
    assign east_take = east_result_valid && east_result_ready;
    assign result_take = local_take || east_take;
    assign result_in_payload = result_ready ? {result_last, result_data} : {east_result_last, east_result_data};

    assign result_main_fire = result_main_valid && west_result_ready;
    assign result_main_free = !result_main_valid || result_main_fire;
    assign result_main_load = result_main_free && (result_skid_valid || result_take);
    assign result_skid_load = result_take && !result_main_free;

    assign result_main_next = result_skid_valid ? result_skid : result_in_payload;
    assign result_skid_valid_next = result_skid_valid ? !result_main_free : result_skid_load;
    assign result_armed_next = grant_here || (result_armed && !(local_take && result_last));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            result_main_valid <= 1'b0;
            result_skid_valid <= 1'b0;
            result_armed <= 1'b0;
            result_ready <= 1'b0;
            east_result_ready <= 1'b0;
        end else begin
            result_main_valid <= result_main_free ? result_main_load : 1'b1;
            result_skid_valid <= result_skid_valid_next;
            result_armed <= result_armed_next;
            result_ready <= result_armed_next && !result_skid_valid_next;
            east_result_ready <= !result_skid_valid_next;
        end
    end

    clock_gate u_result_main_gate (
        .clk         (clk),
        .enable      (result_main_load),
        .test_enable (scan_en),
        .gated_clk   (result_main_clk)
    );

    always_ff @(posedge result_main_clk) begin
        result_main <= result_main_next;
    end

    clock_gate u_result_skid_gate (
        .clk         (clk),
        .enable      (result_skid_load),
        .test_enable (scan_en),
        .gated_clk   (result_skid_clk)
    );

    always_ff @(posedge result_skid_clk) begin
        result_skid <= result_in_payload;
    end

    assign west_result_valid = result_main_valid;
    assign west_result_data = result_main[63:0];
    assign west_result_last = result_main[64];

    // Partition status
    logic       clock_request_q;
    logic [3:0] release_next;
    logic [3:0] busy_next;

    always_comb begin
        release_next = east_release;
        release_next[COLUMN] = buffer_release;
        busy_next = east_busy;
        busy_next[COLUMN] = clock_request_q;
    end

    // clock_request resets to 1 in the partition, so its copy here does too
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            clock_request_q <= 1'b1;
            west_release <= 4'd0;
            west_busy <= 4'd0;
        end else begin
            clock_request_q <= clock_request;
            west_release <= release_next;
            west_busy <= busy_next;
        end
    end

    // Partition reset
    always_ff @(posedge clk) begin
        partition_rst_n <= rst_n;
    end

    // Partition clock gate
    logic       bist_request;
    logic       transfer_active;
    logic [2:0] hold_count;
    logic       clock_enable;

    sync_2ff u_bist_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (bist_clock_request),
        .sync_out (bist_request)
    );

    assign transfer_active = frame_main_local || result_armed;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hold_count <= 3'd0;
        end else if (transfer_active) begin
            hold_count <= HOLD_CYCLES;
        end else if (hold_count != 3'd0) begin
            hold_count <= hold_count - 3'd1;
        end
    end

    assign clock_enable = clock_request_q
                       || bist_request
                       || transfer_active
                       || hold_count != 3'd0
                       || !partition_rst_n
                       || test_mode;

    clock_gate u_partition_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (scan_en),
        .gated_clk   (partition_clk)
    );

endmodule
