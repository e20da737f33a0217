// Map bank wrapper around the 2048x39 SRAM macro.
module qt_map_ram (
    input         clk,
    input         scan_en,
    input         ce,
    input         we,
    input  [10:0] addr,
    input  [38:0] wdata,
    output [38:0] rdata
);

    // CLOCK GATE
    // The macro is clocked only in cycles that access it. The chip enable
    // comes from a register, so the gate sees it a whole cycle ahead. The
    // macro has no state that reset clears, so reset is not ORed in.
    wire ram_clk;

    qt_clock_gate u_gate (
        .clk         (clk),
        .enable      (ce),
        .test_enable (scan_en),
        .gated_clk   (ram_clk)
    );

    // MACRO
    fakeram7_2048x39 u_macro (
        .clk     (ram_clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
