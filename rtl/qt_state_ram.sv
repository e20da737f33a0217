// One 256x128 bank of slice quote state.
module qt_state_ram (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         ce,
    input  logic         we,
    input  logic [7:0]   addr,
    input  logic [127:0] wdata,
    output logic [127:0] rdata
);

    // CLOCK GATE
    // The macro is clocked only in cycles that access it. The chip enable
    // comes from a register, so the gate sees it a whole cycle ahead. The
    // macro has no state that reset clears, so reset is not ORed in.
    logic ram_clk;

    qt_clock_gate u_gate (
        .clk         (clk),
        .enable      (ce),
        .test_enable (scan_en),
        .gated_clk   (ram_clk)
    );

    // MACRO
    fakeram_256x128 macro (
        .clk     (ram_clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
