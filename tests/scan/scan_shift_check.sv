// Shifts a random pattern through every scan chain of a stitched netlist.
`timescale 1ns / 1ps

module scan_shift_check #(
    parameter int CHAINS = 2,
    parameter int PATTERN_BITS = 128,
    parameter int MAX_LENGTH = 8192
) (
    input  logic              clk,
    output logic              scan_en,
    output logic [CHAINS-1:0] scan_in,
    input  logic [CHAINS-1:0] scan_out
);

    int unsigned length [CHAINS];
    logic [PATTERN_BITS-1:0] pattern [CHAINS];
    int errors = 0;

    initial begin
        int unsigned longest;
        int unsigned edges;

        scan_en = 1'b0;
        scan_in = '0;

        // CHAIN LENGTHS
        // The stitching report gives each chain's flop count, passed as plusargs.
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            string name;
            name = $sformatf("length%0d=%%d", chain);
            if (!$value$plusargs(name, length[chain]) || length[chain] == 0 || length[chain] > MAX_LENGTH) begin
                $error("scan shift: no length given for chain %0d", chain);
                $finish;
            end
            if (length[chain] > longest) begin
                longest = length[chain];
            end
            for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index += 32) begin
                pattern[chain][bit_index +: 32] = $urandom;
            end
        end

        // FLUSH
        // Zeros fill every chain, so that no flop is left unknown.
        @(negedge clk);
        scan_en = 1'b1;
        repeat (longest + 2) begin
            @(negedge clk);
        end

        // SHIFT
        // Bit k enters at the k-th rising edge and, SDFH having QN alone,
        // leaves inverted once at each flop: after the edge k + length - 1 the
        // scan output shows it, inverted when the length is odd. Zeros follow
        // the pattern, so the whole window is known.
        edges = longest + PATTERN_BITS + 2;
        for (int edge_index = 0; edge_index < edges; edge_index++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = edge_index < PATTERN_BITS ? pattern[chain][edge_index] : 1'b0;
            end
            @(posedge clk);
            #1;
            for (int chain = 0; chain < CHAINS; chain++) begin
                int entered;
                logic expected;
                entered = edge_index - int'(length[chain]) + 1;
                expected = (entered >= 0 && entered < PATTERN_BITS) ? pattern[chain][entered] : 1'b0;
                expected = expected ^ length[chain][0];
                if (scan_out[chain] !== expected) begin
                    if (errors < 10) begin
                        $error("scan shift: chain %0d after edge %0d shows %b, expected %b", chain, edge_index, scan_out[chain], expected);
                    end
                    errors++;
                end
            end
            @(negedge clk);
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("scan shift: chain %0d of %0d flops shifted %0d bits", chain, length[chain], PATTERN_BITS);
        end
        if (errors) begin
            $error("scan shift: FAIL, %0d wrong output bits", errors);
        end else begin
            $display("scan shift: PASS");
        end
        $finish;
    end

endmodule
