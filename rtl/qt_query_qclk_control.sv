// Query clock side of the query reset handshake.
module qt_query_qclk_control (
    input  logic qclk,
    input  logic reset_request,
    input  logic peer_stop,
    input  logic peer_cleared,
    input  logic peer_resetting,
    output logic stop,
    output logic cleared,
    output logic open,
    output logic next_open
);

    // Same state encoding as the clk side. This side leaves released only
    // when the clk side shows not cleared, and its own reset never moves it
    // out of released, because the clk side may still act on a stale view of
    // that state.
    //
    // While the clk side is in its own reset, this side is forced to stopped
    // from any state, so that a four-state simulation settles at power-up.
    // The clk side never releases while it is in reset and then waits for
    // the sweep, which outlasts every stale view of the forced jump.
    logic pending;                // reset request held until applied
    logic reset_wanted;
    logic next_stop;
    logic next_cleared;

    assign reset_wanted = reset_request || pending;

    // NEXT STATE
    assign next_stop = peer_resetting || (stop ? !(cleared && !reset_wanted && peer_cleared)
                                               : (!cleared && (reset_wanted || peer_stop)));
    assign next_cleared = !peer_resetting && (cleared ? (stop || peer_cleared) : (stop && peer_stop));
    assign next_open = !next_stop && !next_cleared && !reset_wanted && !peer_stop && !peer_cleared && !peer_resetting;

    // STATE
    always_ff @(posedge qclk) begin
        stop <= next_stop;
        cleared <= next_cleared;
        open <= next_open;
    end

    always_ff @(posedge qclk) begin
        if (reset_request) begin
            pending <= 1'b1;
        end else if (stop && cleared) begin
            pending <= 1'b0;
        end
    end

endmodule
