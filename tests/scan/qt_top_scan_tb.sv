// Shift test of the scan chains in the stitched qt_top and qt_slice netlists.
`timescale 1ns / 1ps

module qt_top_scan_tb;

    logic        clk = 1'b0;
    logic        scan_en;
    logic [11:0] scan_in;
    logic [11:0] scan_out;

    always #5 clk = ~clk;

    // Both clocks shift at the same rate. Chains 0 to 7 pass through the
    // slices, chain 11 runs on qclk and the others on clk. The functional
    // inputs are held quiet.
    qt_top dut (
        .clk          (clk),
        .qclk         (clk),
        .rst_n        (1'b1),
        .qrst_n       (1'b1),
        .in_valid     (1'b0),
        .in_ready     (),
        .in_data      ('0),
        .in_word_valid('0),
        .in_header    ('0),
        .out_valid    (),
        .out_ready    (1'b0),
        .out_data     (),
        .out_word_valid(),
        .out_word_reply(),
        .q_req_valid  (1'b0),
        .q_req_ready  (),
        .q_req_index  ('0),
        .q_resp_valid (),
        .q_resp_ready (1'b0),
        .q_resp_index (),
        .q_resp_data  (),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    scan_shift_check #(.CHAINS(12)) check (
        .clk      (clk),
        .scan_en  (scan_en),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

endmodule
