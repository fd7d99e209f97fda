// Four row slices in a line along one row of partitions, column 0 at the west
module row_chain (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            scan_en,
    input  logic            test_mode,

    // dispatcher side
    input  logic            frame_valid,
    output logic            frame_ready,
    input  logic [63:0]     frame_data,
    input  logic            frame_last,
    input  logic [1:0]      frame_column,

    // collector side
    output logic            result_valid,
    input  logic            result_ready,
    output logic [63:0]     result_data,
    output logic            result_last,
    input  logic            grant_valid,
    input  logic [1:0]      grant_column,

    // status, by column
    output logic [3:0]      buffer_release_seen,
    output logic [3:0]      partition_busy,

    // partitions, by column
    output logic [3:0]      partition_clk,
    output logic [3:0]      partition_rst_n,
    output logic [3:0]      frame_in_valid,
    input  logic [3:0]      frame_in_ready,
    output logic [3:0][63:0] frame_in_data,
    output logic [3:0]      frame_in_last,
    input  logic [3:0]      buffer_release,
    input  logic [3:0]      result_in_valid,
    output logic [3:0]      result_in_ready,
    input  logic [3:0][63:0] result_in_data,
    input  logic [3:0]      result_in_last,
    input  logic [3:0]      clock_request,
    input  logic [3:0]      bist_clock_request
);

    // Links between slices, index c at the west side of column c
    logic [4:0]       link_frame_valid;
    logic [4:0]       link_frame_ready;
    logic [4:0][63:0] link_frame_data;
    logic [4:0]       link_frame_last;
    logic [4:0][1:0]  link_frame_column;
    logic [4:0]       link_result_valid;
    logic [4:0]       link_result_ready;
    logic [4:0][63:0] link_result_data;
    logic [4:0]       link_result_last;
    logic [4:0]       link_grant_valid;
    logic [4:0][1:0]  link_grant_column;
    logic [4:0][3:0]  link_release;
    logic [4:0][3:0]  link_busy;

    // West end
    assign link_frame_valid[0] = frame_valid;
    assign frame_ready = link_frame_ready[0];
    assign link_frame_data[0] = frame_data;
    assign link_frame_last[0] = frame_last;
    assign link_frame_column[0] = frame_column;

    assign result_valid = link_result_valid[0];
    assign link_result_ready[0] = result_ready;
    assign result_data = link_result_data[0];
    assign result_last = link_result_last[0];

    assign link_grant_valid[0] = grant_valid;
    assign link_grant_column[0] = grant_column;

    assign buffer_release_seen = link_release[0];
    assign partition_busy = link_busy[0];

    // East end
    assign link_frame_ready[4] = 1'b0;
    assign link_result_valid[4] = 1'b0;
    assign link_result_data[4] = 64'd0;
    assign link_result_last[4] = 1'b0;
    assign link_release[4] = 4'd0;
    assign link_busy[4] = 4'd0;

    for (genvar column = 0; column < 4; column++) begin : g_column
        row_slice #(
            .COLUMN (column)
        ) u_slice (
            .clk                (clk),
            .rst_n              (rst_n),
            .scan_en            (scan_en),
            .test_mode          (test_mode),
            .west_frame_valid   (link_frame_valid[column]),
            .west_frame_ready   (link_frame_ready[column]),
            .west_frame_data    (link_frame_data[column]),
            .west_frame_last    (link_frame_last[column]),
            .west_frame_column  (link_frame_column[column]),
            .east_frame_valid   (link_frame_valid[column + 1]),
            .east_frame_ready   (link_frame_ready[column + 1]),
            .east_frame_data    (link_frame_data[column + 1]),
            .east_frame_last    (link_frame_last[column + 1]),
            .east_frame_column  (link_frame_column[column + 1]),
            .east_result_valid  (link_result_valid[column + 1]),
            .east_result_ready  (link_result_ready[column + 1]),
            .east_result_data   (link_result_data[column + 1]),
            .east_result_last   (link_result_last[column + 1]),
            .west_result_valid  (link_result_valid[column]),
            .west_result_ready  (link_result_ready[column]),
            .west_result_data   (link_result_data[column]),
            .west_result_last   (link_result_last[column]),
            .west_grant_valid   (link_grant_valid[column]),
            .west_grant_column  (link_grant_column[column]),
            .east_grant_valid   (link_grant_valid[column + 1]),
            .east_grant_column  (link_grant_column[column + 1]),
            .east_release       (link_release[column + 1]),
            .east_busy          (link_busy[column + 1]),
            .west_release       (link_release[column]),
            .west_busy          (link_busy[column]),
            .partition_clk      (partition_clk[column]),
            .partition_rst_n    (partition_rst_n[column]),
            .frame_in_valid     (frame_in_valid[column]),
            .frame_in_ready     (frame_in_ready[column]),
            .frame_in_data      (frame_in_data[column]),
            .frame_in_last      (frame_in_last[column]),
            .buffer_release     (buffer_release[column]),
            .result_valid       (result_in_valid[column]),
            .result_ready       (result_in_ready[column]),
            .result_data        (result_in_data[column]),
            .result_last        (result_in_last[column]),
            .clock_request      (clock_request[column]),
            .bist_clock_request (bist_clock_request[column])
        );
    end

endmodule
