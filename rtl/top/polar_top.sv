// Top level of the decoder: eight polar_part partitions in two rows of four,
// the frame dispatcher and result collector on the west, a row chain of
// register slices along the outer edge of each row, the passing bus on the
// spine, and the register port and TAP on the south.
module polar_top (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         reg_clk,
    input  logic         reg_rst_n,
    input  logic         tck,
    input  logic         tms,
    input  logic         tdi,
    output logic         tdo,
    input  logic         trst_n,

    // LLR input stream
    input  logic [63:0]  llr_tdata,
    input  logic         llr_tvalid,
    output logic         llr_tready,
    input  logic         llr_tlast,

    // soft output stream
    output logic [63:0]  soft_tdata,
    output logic         soft_tvalid,
    input  logic         soft_tready,
    output logic         soft_tlast,
    output logic [15:0]  soft_tuser,

    // passing bus
    input  logic [511:0] pass_in_data,
    input  logic         pass_in_valid,
    output logic [511:0] pass_out_data,
    output logic         pass_out_valid,

    // register port
    input  logic         reg_req,
    output logic         reg_ack,
    input  logic         reg_write,
    input  logic [9:0]   reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic [31:0]  reg_rdata,

    // scan
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    // Chains are stitched after synthesis, which connects scan_in and scan_out
    assign scan_out = 16'd0;

    // Resets
    logic core_rst_n;
    logic reg_side_rst_n;

    reset_sync u_core_reset_sync (
        .clk       (clk),
        .raw_rst_n (rst_n),
        .test_mode (test_mode),
        .rst_n     (core_rst_n)
    );

    reset_sync u_reg_reset_sync (
        .clk       (reg_clk),
        .raw_rst_n (reg_rst_n),
        .test_mode (test_mode),
        .rst_n     (reg_side_rst_n)
    );

    // Passing bus
    logic         pass_middle_valid;
    logic [511:0] pass_middle_data;

    passing_stage u_pass_stage1 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .in_valid  (pass_in_valid),
        .in_data   (pass_in_data),
        .out_valid (pass_middle_valid),
        .out_data  (pass_middle_data)
    );

    passing_stage u_pass_stage2 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .in_valid  (pass_middle_valid),
        .in_data   (pass_middle_data),
        .out_valid (pass_out_valid),
        .out_data  (pass_out_data)
    );

    // Register port
    logic        request;
    logic        request_write;
    logic [9:0]  request_address;
    logic [31:0] request_wdata;
    logic        acknowledge;
    logic [31:0] read_data;
    logic        dispatch_enable;
    logic [7:0]  partition_enable;

    register_port u_register_port (
        .reg_clk         (reg_clk),
        .rst_n           (reg_side_rst_n),
        .scan_en         (scan_en),
        .reg_req         (reg_req),
        .reg_ack         (reg_ack),
        .reg_write       (reg_write),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_rdata       (reg_rdata),
        .request         (request),
        .request_write   (request_write),
        .request_address (request_address),
        .request_wdata   (request_wdata),
        .acknowledge     (acknowledge),
        .read_data       (read_data)
    );

    // Partition ports
    logic [7:0]       partition_clk;
    logic [7:0]       partition_rst_n;
    logic [7:0]       frame_in_valid;
    logic [7:0]       frame_in_ready;
    logic [7:0][63:0] frame_in_data;
    logic [7:0]       frame_in_last;
    logic [7:0]       buffer_release;
    logic [7:0]       result_valid;
    logic [7:0]       result_ready;
    logic [7:0][63:0] result_data;
    logic [7:0]       result_last;
    logic [7:0]       clock_request;
    logic [7:0]       bist_clock_request;
    logic [7:0]       ijtag_chain;

    // Dispatcher and order FIFO
    logic        south_frame_valid;
    logic        south_frame_ready;
    logic        north_frame_valid;
    logic        north_frame_ready;
    logic [63:0] frame_data;
    logic        frame_last;
    logic [1:0]  frame_column;
    logic        order_push;
    logic [2:0]  order_push_partition;
    logic [15:0] order_push_tag;
    logic        order_pop;
    logic [2:0]  order_head_partition;
    logic [15:0] order_head_tag;
    logic        order_empty;
    logic        order_full;
    logic [7:0]  release_seen;
    logic [7:0]  partition_busy;
    logic        descriptor_error;
    logic        tlast_error;
    logic        between_frames;

    frame_dispatcher u_dispatcher (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .llr_tdata        (llr_tdata),
        .llr_tvalid       (llr_tvalid),
        .llr_tready       (llr_tready),
        .llr_tlast        (llr_tlast),
        .dispatch_enable  (dispatch_enable),
        .partition_enable (partition_enable),
        .buffer_release   (release_seen),
        .order_full       (order_full),
        .order_push       (order_push),
        .order_partition  (order_push_partition),
        .order_tag        (order_push_tag),
        .south_valid      (south_frame_valid),
        .south_ready      (south_frame_ready),
        .north_valid      (north_frame_valid),
        .north_ready      (north_frame_ready),
        .frame_data       (frame_data),
        .frame_last       (frame_last),
        .frame_column     (frame_column),
        .descriptor_error (descriptor_error),
        .tlast_error      (tlast_error),
        .between_frames   (between_frames)
    );

    order_fifo u_order_fifo (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .push           (order_push),
        .push_partition (order_push_partition),
        .push_tag       (order_push_tag),
        .pop            (order_pop),
        .head_partition (order_head_partition),
        .head_tag       (order_head_tag),
        .empty          (order_empty),
        .full           (order_full)
    );

    // Collector
    logic        south_grant_valid;
    logic        north_grant_valid;
    logic [1:0]  grant_column;
    logic        south_result_valid;
    logic        south_result_ready;
    logic [63:0] south_result_data;
    logic        south_result_last;
    logic        north_result_valid;
    logic        north_result_ready;
    logic [63:0] north_result_data;
    logic        north_result_last;
    logic        frame_sent;
    logic        collector_idle;

    result_collector u_collector (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .order_empty       (order_empty),
        .order_partition   (order_head_partition),
        .order_tag         (order_head_tag),
        .order_pop         (order_pop),
        .south_grant_valid (south_grant_valid),
        .north_grant_valid (north_grant_valid),
        .grant_column      (grant_column),
        .south_valid       (south_result_valid),
        .south_ready       (south_result_ready),
        .south_data        (south_result_data),
        .south_last        (south_result_last),
        .north_valid       (north_result_valid),
        .north_ready       (north_result_ready),
        .north_data        (north_result_data),
        .north_last        (north_result_last),
        .soft_tdata        (soft_tdata),
        .soft_tvalid       (soft_tvalid),
        .soft_tready       (soft_tready),
        .soft_tlast        (soft_tlast),
        .soft_tuser        (soft_tuser),
        .frame_sent        (frame_sent),
        .idle              (collector_idle)
    );

    // Registers
    control_registers u_registers (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .request          (request),
        .request_write    (request_write),
        .request_address  (request_address),
        .request_wdata    (request_wdata),
        .acknowledge      (acknowledge),
        .read_data        (read_data),
        .frame_accepted   (order_push),
        .frame_sent       (frame_sent),
        .descriptor_error (descriptor_error),
        .tlast_error      (tlast_error),
        .partition_busy   (partition_busy),
        .order_full       (order_full),
        .between_frames   (between_frames),
        .collector_idle   (collector_idle),
        .dispatch_enable  (dispatch_enable),
        .partition_enable (partition_enable)
    );

    // Row chains, partitions 0 to 3 on the south and 4 to 7 on the north
    row_chain u_south_chain (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .test_mode           (test_mode),
        .frame_valid         (south_frame_valid),
        .frame_ready         (south_frame_ready),
        .frame_data          (frame_data),
        .frame_last          (frame_last),
        .frame_column        (frame_column),
        .result_valid        (south_result_valid),
        .result_ready        (south_result_ready),
        .result_data         (south_result_data),
        .result_last         (south_result_last),
        .grant_valid         (south_grant_valid),
        .grant_column        (grant_column),
        .buffer_release_seen (release_seen[3:0]),
        .partition_busy      (partition_busy[3:0]),
        .partition_clk       (partition_clk[3:0]),
        .partition_rst_n     (partition_rst_n[3:0]),
        .frame_in_valid      (frame_in_valid[3:0]),
        .frame_in_ready      (frame_in_ready[3:0]),
        .frame_in_data       (frame_in_data[3:0]),
        .frame_in_last       (frame_in_last[3:0]),
        .buffer_release      (buffer_release[3:0]),
        .result_in_valid     (result_valid[3:0]),
        .result_in_ready     (result_ready[3:0]),
        .result_in_data      (result_data[3:0]),
        .result_in_last      (result_last[3:0]),
        .clock_request       (clock_request[3:0]),
        .bist_clock_request  (bist_clock_request[3:0])
    );

    row_chain u_north_chain (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .test_mode           (test_mode),
        .frame_valid         (north_frame_valid),
        .frame_ready         (north_frame_ready),
        .frame_data          (frame_data),
        .frame_last          (frame_last),
        .frame_column        (frame_column),
        .result_valid        (north_result_valid),
        .result_ready        (north_result_ready),
        .result_data         (north_result_data),
        .result_last         (north_result_last),
        .grant_valid         (north_grant_valid),
        .grant_column        (grant_column),
        .buffer_release_seen (release_seen[7:4]),
        .partition_busy      (partition_busy[7:4]),
        .partition_clk       (partition_clk[7:4]),
        .partition_rst_n     (partition_rst_n[7:4]),
        .frame_in_valid      (frame_in_valid[7:4]),
        .frame_in_ready      (frame_in_ready[7:4]),
        .frame_in_data       (frame_in_data[7:4]),
        .frame_in_last       (frame_in_last[7:4]),
        .buffer_release      (buffer_release[7:4]),
        .result_in_valid     (result_valid[7:4]),
        .result_in_ready     (result_ready[7:4]),
        .result_in_data      (result_data[7:4]),
        .result_in_last      (result_last[7:4]),
        .clock_request       (clock_request[7:4]),
        .bist_clock_request  (bist_clock_request[7:4])
    );

    // Test access
    logic ijtag_reset;
    logic ijtag_select;
    logic ijtag_capture;
    logic ijtag_shift;
    logic ijtag_update;

    tap_controller u_tap (
        .tck           (tck),
        .trst_n        (trst_n),
        .tms           (tms),
        .tdi           (tdi),
        .tdo           (tdo),
        .ijtag_reset   (ijtag_reset),
        .ijtag_select  (ijtag_select),
        .ijtag_capture (ijtag_capture),
        .ijtag_shift   (ijtag_shift),
        .ijtag_update  (ijtag_update),
        .ijtag_return  (ijtag_chain[7])
    );

    // Partitions. Their scan_in and scan_out are joined to the top-level
    // chains by scan insertion, so scan_in is tied low and scan_out left open
    // until then.
    polar_part u_part0 (
        .clk                (partition_clk[0]),
        .rst_n              (partition_rst_n[0]),
        .tck                (tck),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (4'd0),
        .scan_out           (),
        .frame_in_valid     (frame_in_valid[0]),
        .frame_in_ready     (frame_in_ready[0]),
        .frame_in_data      (frame_in_data[0]),
        .frame_in_last      (frame_in_last[0]),
        .buffer_release     (buffer_release[0]),
        .result_valid       (result_valid[0]),
        .result_ready       (result_ready[0]),
        .result_data        (result_data[0]),
        .result_last        (result_last[0]),
        .clock_request      (clock_request[0]),
        .ijtag_reset        (ijtag_reset),
        .ijtag_select       (ijtag_select),
        .ijtag_capture      (ijtag_capture),
        .ijtag_shift        (ijtag_shift),
        .ijtag_update       (ijtag_update),
        .ijtag_si           (tdi),
        .ijtag_so           (ijtag_chain[0]),
        .bist_clock_request (bist_clock_request[0])
    );

    polar_part u_part1 (
        .clk                (partition_clk[1]),
        .rst_n              (partition_rst_n[1]),
        .tck                (tck),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (4'd0),
        .scan_out           (),
        .frame_in_valid     (frame_in_valid[1]),
        .frame_in_ready     (frame_in_ready[1]),
        .frame_in_data      (frame_in_data[1]),
        .frame_in_last      (frame_in_last[1]),
        .buffer_release     (buffer_release[1]),
        .result_valid       (result_valid[1]),
        .result_ready       (result_ready[1]),
        .result_data        (result_data[1]),
        .result_last        (result_last[1]),
        .clock_request      (clock_request[1]),
        .ijtag_reset        (ijtag_reset),
        .ijtag_select       (ijtag_select),
        .ijtag_capture      (ijtag_capture),
        .ijtag_shift        (ijtag_shift),
        .ijtag_update       (ijtag_update),
        .ijtag_si           (ijtag_chain[0]),
        .ijtag_so           (ijtag_chain[1]),
        .bist_clock_request (bist_clock_request[1])
    );

    polar_part u_part2 (
        .clk                (partition_clk[2]),
        .rst_n              (partition_rst_n[2]),
        .tck                (tck),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (4'd0),
        .scan_out           (),
        .frame_in_valid     (frame_in_valid[2]),
        .frame_in_ready     (frame_in_ready[2]),
        .frame_in_data      (frame_in_data[2]),
        .frame_in_last      (frame_in_last[2]),
        .buffer_release     (buffer_release[2]),
        .result_valid       (result_valid[2]),
        .result_ready       (result_ready[2]),
        .result_data        (result_data[2]),
        .result_last        (result_last[2]),
        .clock_request      (clock_request[2]),
        .ijtag_reset        (ijtag_reset),
        .ijtag_select       (ijtag_select),
        .ijtag_capture      (ijtag_capture),
        .ijtag_shift        (ijtag_shift),
        .ijtag_update       (ijtag_update),
        .ijtag_si           (ijtag_chain[1]),
        .ijtag_so           (ijtag_chain[2]),
        .bist_clock_request (bist_clock_request[2])
    );

    polar_part u_part3 (
        .clk                (partition_clk[3]),
        .rst_n              (partition_rst_n[3]),
        .tck                (tck),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (4'd0),
        .scan_out           (),
        .frame_in_valid     (frame_in_valid[3]),
        .frame_in_ready     (frame_in_ready[3]),
        .frame_in_data      (frame_in_data[3]),
        .frame_in_last      (frame_in_last[3]),
        .buffer_release     (buffer_release[3]),
        .result_valid       (result_valid[3]),
        .result_ready       (result_ready[3]),
        .result_data        (result_data[3]),
        .result_last        (result_last[3]),
        .clock_request      (clock_request[3]),
        .ijtag_reset        (ijtag_reset),
        .ijtag_select       (ijtag_select),
        .ijtag_capture      (ijtag_capture),
        .ijtag_shift        (ijtag_shift),
        .ijtag_update       (ijtag_update),
        .ijtag_si           (ijtag_chain[2]),
        .ijtag_so           (ijtag_chain[3]),
        .bist_clock_request (bist_clock_request[3])
    );

    polar_part u_part4 (
        .clk                (partition_clk[4]),
        .rst_n              (partition_rst_n[4]),
        .tck                (tck),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (4'd0),
        .scan_out           (),
        .frame_in_valid     (frame_in_valid[4]),
        .frame_in_ready     (frame_in_ready[4]),
        .frame_in_data      (frame_in_data[4]),
        .frame_in_last      (frame_in_last[4]),
        .buffer_release     (buffer_release[4]),
        .result_valid       (result_valid[4]),
        .result_ready       (result_ready[4]),
        .result_data        (result_data[4]),
        .result_last        (result_last[4]),
        .clock_request      (clock_request[4]),
        .ijtag_reset        (ijtag_reset),
        .ijtag_select       (ijtag_select),
        .ijtag_capture      (ijtag_capture),
        .ijtag_shift        (ijtag_shift),
        .ijtag_update       (ijtag_update),
        .ijtag_si           (ijtag_chain[3]),
        .ijtag_so           (ijtag_chain[4]),
        .bist_clock_request (bist_clock_request[4])
    );

    polar_part u_part5 (
        .clk                (partition_clk[5]),
        .rst_n              (partition_rst_n[5]),
        .tck                (tck),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (4'd0),
        .scan_out           (),
        .frame_in_valid     (frame_in_valid[5]),
        .frame_in_ready     (frame_in_ready[5]),
        .frame_in_data      (frame_in_data[5]),
        .frame_in_last      (frame_in_last[5]),
        .buffer_release     (buffer_release[5]),
        .result_valid       (result_valid[5]),
        .result_ready       (result_ready[5]),
        .result_data        (result_data[5]),
        .result_last        (result_last[5]),
        .clock_request      (clock_request[5]),
        .ijtag_reset        (ijtag_reset),
        .ijtag_select       (ijtag_select),
        .ijtag_capture      (ijtag_capture),
        .ijtag_shift        (ijtag_shift),
        .ijtag_update       (ijtag_update),
        .ijtag_si           (ijtag_chain[4]),
        .ijtag_so           (ijtag_chain[5]),
        .bist_clock_request (bist_clock_request[5])
    );

    polar_part u_part6 (
        .clk                (partition_clk[6]),
        .rst_n              (partition_rst_n[6]),
        .tck                (tck),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (4'd0),
        .scan_out           (),
        .frame_in_valid     (frame_in_valid[6]),
        .frame_in_ready     (frame_in_ready[6]),
        .frame_in_data      (frame_in_data[6]),
        .frame_in_last      (frame_in_last[6]),
        .buffer_release     (buffer_release[6]),
        .result_valid       (result_valid[6]),
        .result_ready       (result_ready[6]),
        .result_data        (result_data[6]),
        .result_last        (result_last[6]),
        .clock_request      (clock_request[6]),
        .ijtag_reset        (ijtag_reset),
        .ijtag_select       (ijtag_select),
        .ijtag_capture      (ijtag_capture),
        .ijtag_shift        (ijtag_shift),
        .ijtag_update       (ijtag_update),
        .ijtag_si           (ijtag_chain[5]),
        .ijtag_so           (ijtag_chain[6]),
        .bist_clock_request (bist_clock_request[6])
    );

    polar_part u_part7 (
        .clk                (partition_clk[7]),
        .rst_n              (partition_rst_n[7]),
        .tck                (tck),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (4'd0),
        .scan_out           (),
        .frame_in_valid     (frame_in_valid[7]),
        .frame_in_ready     (frame_in_ready[7]),
        .frame_in_data      (frame_in_data[7]),
        .frame_in_last      (frame_in_last[7]),
        .buffer_release     (buffer_release[7]),
        .result_valid       (result_valid[7]),
        .result_ready       (result_ready[7]),
        .result_data        (result_data[7]),
        .result_last        (result_last[7]),
        .clock_request      (clock_request[7]),
        .ijtag_reset        (ijtag_reset),
        .ijtag_select       (ijtag_select),
        .ijtag_capture      (ijtag_capture),
        .ijtag_shift        (ijtag_shift),
        .ijtag_update       (ijtag_update),
        .ijtag_si           (ijtag_chain[6]),
        .ijtag_so           (ijtag_chain[7]),
        .bist_clock_request (bist_clock_request[7])
    );

endmodule
