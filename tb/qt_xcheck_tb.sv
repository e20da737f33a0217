// Four-state power-up check: no control output of qt_top is unknown once reset has acted.
module qt_xcheck_tb;

    timeunit 1ps;
    timeprecision 1ps;

    logic         clk = 1'b0;
    logic         qclk = 1'b0;
    logic         rst_n;
    logic         qrst_n;
    logic         in_valid;
    logic         in_ready;
    logic [255:0] in_data;
    logic [1:0]   in_word_valid;
    logic [1:0]   in_header;
    logic         out_valid;
    logic         out_ready;
    logic [255:0] out_data;
    logic [1:0]   out_word_valid;
    logic [1:0]   out_word_reply;
    logic         q_req_valid;
    logic         q_req_ready;
    logic [11:0]  q_req_index;
    logic         q_resp_valid;
    logic         q_resp_ready;
    logic [11:0]  q_resp_index;
    logic [127:0] q_resp_data;
    logic         scan_en;
    logic [11:0]  scan_in;
    logic [11:0]  scan_out;

    qt_top dut (.*);

    // CLOCKS
    always #444 clk = ~clk;
    always #625 qclk = ~qclk;

    // CONTROL OUTPUTS
    logic [7:0] control;
    assign control = {in_ready, out_valid, out_word_valid, out_word_reply, q_req_ready, q_resp_valid};

    int unsigned errors = 0;
    bit checking = 1'b0;

    always @(posedge clk) begin
        if (checking && $isunknown(control)) begin
            errors++;
            if (errors <= 10) begin
                $display("unknown control output at %0t ps: in_ready %b out_valid %b out_word_valid %b out_word_reply %b q_req_ready %b q_resp_valid %b",
                         $time, in_ready, out_valid, out_word_valid, out_word_reply, q_req_ready, q_resp_valid);
            end
        end
    end

    // Inputs are quiet and known; every register starts unknown.
    initial begin
        rst_n = 1'b0;
        qrst_n = 1'b0;
        in_valid = 1'b0;
        in_data = '0;
        in_word_valid = '0;
        in_header = '0;
        out_ready = 1'b1;
        q_req_valid = 1'b0;
        q_req_index = '0;
        q_resp_ready = 1'b1;
        scan_en = 1'b0;
        scan_in = '0;

        // The reset handshake needs a few cycles of both clocks before the
        // clk domain is reset, so outputs are judged from cycle 40 on.
        repeat (40) @(posedge clk);
        checking = 1'b1;
        repeat (20) @(posedge clk);
        rst_n = 1'b1;
        qrst_n = 1'b1;

        // Through the sweep and past the opening of both ports
        repeat (2300) @(posedge clk);
        if (in_ready !== 1'b1) begin
            errors++;
            $display("in_ready is %b after the sweep", in_ready);
        end
        if (q_req_ready !== 1'b1) begin
            errors++;
            $display("q_req_ready is %b after the sweep", q_req_ready);
        end

        if (errors == 0) begin
            $display("xcheck: PASS");
        end else begin
            $error("xcheck: FAIL, %0d unknown or wrong control outputs", errors);
        end
        $finish;
    end

endmodule
