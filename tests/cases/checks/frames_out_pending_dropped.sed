s/frames_out + {31'd0, frame_sent_pending}/frames_out/
