// Ungated and gated frame_dispatcher on the same inputs
module dispatcher_gating_pair (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        first_step,
    input  logic [63:0] llr_tdata,
    input  logic        llr_tvalid,
    input  logic        llr_tlast,
    input  logic        dispatch_enable,
    input  logic [7:0]  partition_enable,
    input  logic [7:0]  buffer_release,
    input  logic        order_full,
    input  logic        south_ready,
    input  logic        north_ready,
    output logic        order_push,
    output logic        south_valid,
    output logic        frame_last,
    output logic        llr_tready
);

    logic        llr_tready_reference;
    logic        llr_tready_candidate;
    logic        order_push_reference;
    logic        order_push_candidate;
    logic [2:0]  order_partition_reference;
    logic [2:0]  order_partition_candidate;
    logic [15:0] order_tag_reference;
    logic [15:0] order_tag_candidate;
    logic        south_valid_reference;
    logic        south_valid_candidate;
    logic        north_valid_reference;
    logic        north_valid_candidate;
    logic [63:0] frame_data_reference;
    logic [63:0] frame_data_candidate;
    logic        frame_last_reference;
    logic        frame_last_candidate;
    logic [1:0]  frame_column_reference;
    logic [1:0]  frame_column_candidate;
    logic        descriptor_error_reference;
    logic        descriptor_error_candidate;
    logic        tlast_error_reference;
    logic        tlast_error_candidate;
    logic        between_frames_reference;
    logic        between_frames_candidate;

    frame_dispatcher_reference u_reference (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .llr_tdata        (llr_tdata),
        .llr_tvalid       (llr_tvalid),
        .llr_tready       (llr_tready_reference),
        .llr_tlast        (llr_tlast),
        .dispatch_enable  (dispatch_enable),
        .partition_enable (partition_enable),
        .buffer_release   (buffer_release),
        .order_full       (order_full),
        .order_push       (order_push_reference),
        .order_partition  (order_partition_reference),
        .order_tag        (order_tag_reference),
        .south_valid      (south_valid_reference),
        .south_ready      (south_ready),
        .north_valid      (north_valid_reference),
        .north_ready      (north_ready),
        .frame_data       (frame_data_reference),
        .frame_last       (frame_last_reference),
        .frame_column     (frame_column_reference),
        .descriptor_error (descriptor_error_reference),
        .tlast_error      (tlast_error_reference),
        .between_frames   (between_frames_reference)
    );

    frame_dispatcher u_candidate (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .llr_tdata        (llr_tdata),
        .llr_tvalid       (llr_tvalid),
        .llr_tready       (llr_tready_candidate),
        .llr_tlast        (llr_tlast),
        .dispatch_enable  (dispatch_enable),
        .partition_enable (partition_enable),
        .buffer_release   (buffer_release),
        .order_full       (order_full),
        .order_push       (order_push_candidate),
        .order_partition  (order_partition_candidate),
        .order_tag        (order_tag_candidate),
        .south_valid      (south_valid_candidate),
        .south_ready      (south_ready),
        .north_valid      (north_valid_candidate),
        .north_ready      (north_ready),
        .frame_data       (frame_data_candidate),
        .frame_last       (frame_last_candidate),
        .frame_column     (frame_column_candidate),
        .descriptor_error (descriptor_error_candidate),
        .tlast_error      (tlast_error_candidate),
        .between_frames   (between_frames_candidate)
    );

    assign order_push = order_push_reference;
    assign south_valid = south_valid_reference;
    assign frame_last = frame_last_reference;
    assign llr_tready = llr_tready_reference;

    // Every register of the ungated version has a namesake in the gated one.
    // Both start from one common state, so the proof holds from every state
    // that reset can leave, and the pairs are asserted as well because output
    // equality alone is not inductive.
    logic registers_equal;

    assign registers_equal =
        u_candidate.choice_partition == u_reference.choice_partition &&
        u_candidate.phase == u_reference.phase &&
        u_candidate.beat_count == u_reference.beat_count &&
        u_candidate.mask_last_index == u_reference.mask_last_index &&
        u_candidate.frame_partition == u_reference.frame_partition &&
        u_candidate.descriptor_error == u_reference.descriptor_error &&
        u_candidate.tlast_error == u_reference.tlast_error &&
        u_candidate.order_push == u_reference.order_push &&
        u_candidate.order_partition == u_reference.order_partition &&
        u_candidate.order_tag == u_reference.order_tag &&
        u_candidate.last_partition == u_reference.last_partition &&
        u_candidate.credit == u_reference.credit &&
        u_candidate.stage_main_valid == u_reference.stage_main_valid &&
        u_candidate.stage_skid_valid == u_reference.stage_skid_valid &&
        u_candidate.llr_tready == u_reference.llr_tready &&
        u_candidate.stage_main == u_reference.stage_main &&
        u_candidate.stage_skid == u_reference.stage_skid &&
        u_candidate.mask == u_reference.mask &&
        u_candidate.out_south_valid == u_reference.out_south_valid &&
        u_candidate.out_north_valid == u_reference.out_north_valid &&
        u_candidate.frame_data == u_reference.frame_data &&
        u_candidate.frame_last == u_reference.frame_last &&
        u_candidate.frame_column == u_reference.frame_column;

    always_comb begin
        if (first_step) begin
            assume (registers_equal);
        end
    end

    // Outputs
    always_comb begin
        assert (llr_tready_candidate == llr_tready_reference);
        assert (order_push_candidate == order_push_reference);
        assert (order_partition_candidate == order_partition_reference);
        assert (order_tag_candidate == order_tag_reference);
        assert (south_valid_candidate == south_valid_reference);
        assert (north_valid_candidate == north_valid_reference);
        assert (frame_data_candidate == frame_data_reference);
        assert (frame_last_candidate == frame_last_reference);
        assert (frame_column_candidate == frame_column_reference);
        assert (descriptor_error_candidate == descriptor_error_reference);
        assert (tlast_error_candidate == tlast_error_reference);
        assert (between_frames_candidate == between_frames_reference);
        assert (registers_equal);
    end

endmodule
