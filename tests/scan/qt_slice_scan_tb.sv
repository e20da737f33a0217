// Shift test of the scan chains in a stitched qt_slice netlist.
`timescale 1ns / 1ps

module qt_slice_scan_tb;

    logic       clk = 1'b0;
    logic       scan_en;
    logic [1:0] scan_in;
    logic [1:0] scan_out;

    always #5 clk = ~clk;

    // Functional inputs stay open: with scan_en high every flop takes SI and
    // every clock gate is open, whatever the other pins carry.
    qt_slice dut (
        .clk      (clk),
        .scan_en  (scan_en),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    scan_shift_check #(.CHAINS(2)) check (
        .clk      (clk),
        .scan_en  (scan_en),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

endmodule
