// Case-set storage and helpers, included inside both bench modules

localparam int CASE_WORDS = 1 << 16;
localparam int CASE_FRAMES = 2048;

logic [63:0] case_stream [0:CASE_WORDS-1];
logic [63:0] case_soft [0:CASE_WORDS-1];
logic [31:0] case_frames [0:CASE_FRAMES-1];
logic [31:0] case_count [0:3];

string case_set;
int case_frame_total;
int stream_start [0:CASE_FRAMES-1];
int soft_start [0:CASE_FRAMES-1];

task automatic fail(input string message);
    $display("BENCH FAIL %s at %0t ps", message, $time);
    $finish;
    forever #1000.0;
endtask

function automatic int frame_n(input int frame);
    return int'(case_frames[frame][31:28]);
endfunction

function automatic int frame_k(input int frame);
    return int'(case_frames[frame][27:16]);
endfunction

function automatic logic [15:0] frame_tag(input int frame);
    return case_frames[frame][15:0];
endfunction

function automatic int frame_soft_beats(input int frame);
    return (1 << frame_n(frame)) / 8;
endfunction

// Partition stream: descriptor and N/8 channel words. Top stream: descriptor,
// N/64 mask beats and N/8 LLR beats.
function automatic int frame_stream_beats(input int frame, input bit top_stream);
    int coded_bits;

    coded_bits = 1 << frame_n(frame);
    return top_stream ? 1 + coded_bits / 64 + coded_bits / 8 : 1 + coded_bits / 8;
endfunction

// A missing file leaves the arrays at their fill value, and $readmemh only
// warns, so every count is checked against the frames it describes.
task automatic load_cases(input string set, input bit top_stream);
    string folder;
    int stream_total;
    int soft_total;
    logic [63:0] descriptor;

    case_set = set;
    folder = {"tests/cases/", set, "/"};
    for (int index = 0; index < 4; index++) begin
        case_count[index] = 'x;
    end
    for (int index = 0; index < CASE_FRAMES; index++) begin
        case_frames[index] = 'x;
    end
    for (int index = 0; index < CASE_WORDS; index++) begin
        case_stream[index] = 'x;
        case_soft[index] = 'x;
    end

    $readmemh({folder, "count.hex"}, case_count);
    $readmemh({folder, "frames.hex"}, case_frames);
    $readmemh({folder, top_stream ? "top_in.hex" : "part_in.hex"}, case_stream);
    $readmemh({folder, "soft.hex"}, case_soft);

    if ($isunknown(case_count[0]) || case_count[0] == 0 || case_count[0] > CASE_FRAMES) begin
        fail({"cannot read the frame count of case set ", set});
    end
    case_frame_total = int'(case_count[0]);

    stream_total = 0;
    soft_total = 0;
    for (int frame = 0; frame < case_frame_total; frame++) begin
        if ($isunknown(case_frames[frame]) || frame_n(frame) < 6 || frame_n(frame) > 10) begin
            fail($sformatf("case set %s frame %0d has no valid entry in frames.hex", set, frame));
        end
        stream_start[frame] = stream_total;
        soft_start[frame] = soft_total;
        descriptor = case_stream[stream_total];
        if ($isunknown(descriptor) || descriptor[15:0] != frame_tag(frame)
            || int'(descriptor[19:16]) != frame_n(frame) || int'(descriptor[31:20]) != frame_k(frame)) begin
            fail($sformatf("case set %s frame %0d descriptor %h disagrees with frames.hex", set, frame, descriptor));
        end
        stream_total += frame_stream_beats(frame, top_stream);
        soft_total += frame_soft_beats(frame);
    end

    if (stream_total != int'(top_stream ? case_count[1] : case_count[2]) || soft_total != int'(case_count[3])
        || stream_total > CASE_WORDS || soft_total > CASE_WORDS) begin
        fail($sformatf("case set %s line counts disagree with its frames", set));
    end
    if ($isunknown(case_stream[stream_total - 1]) || $isunknown(case_soft[soft_total - 1])) begin
        fail($sformatf("case set %s is shorter than count.hex says", set));
    end
endtask
