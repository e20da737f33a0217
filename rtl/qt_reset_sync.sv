// Reset pin synchronizer giving an active-high reset request.
module qt_reset_sync (
    input  logic clk,
    input  logic reset_n,
    output logic reset_request
);

    // The pin is sampled, not used as an asynchronous reset, because the
    // scan flops have no asynchronous reset. The clock must run during reset.
    logic meta;

    always_ff @(posedge clk) begin
        meta <= ~reset_n;
        reset_request <= meta;
    end

endmodule
