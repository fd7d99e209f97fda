s/(order_push || buffer_release != 8'd0 || !rst_n)/(order_push || !rst_n)/
