// Main clock side of the query reset handshake, and the clk domain reset.
module qt_query_clk_control (
    input  logic clk,
    input  logic reset_request,
    input  logic peer_stop,
    input  logic peer_cleared,
    input  logic sweep_done,
    input  logic slices_idle,
    output logic stop,
    output logic cleared,
    output logic open,
    output logic resetting,
    output logic clk_reset
);

    // The state is the pair {stop, cleared} and steps through normal 00,
    // stopped 10, cleared 11 and released 01, one bit at a time, so the qclk
    // side only ever samples a state that really occurred. Every encoding is
    // legal.
    logic       pending;          // reset request held until applied
    logic [1:0] hold_count;       // cycles of clk_reset after the request
    logic       reset_wanted;
    logic       reset_applied;
    logic       release_ready;
    logic       next_stop;
    logic       next_cleared;
    logic       next_open;

    assign reset_wanted = reset_request || pending;
    assign reset_applied = clk_reset && !reset_request && (hold_count == 2'd3);
    assign release_ready = !reset_wanted && !clk_reset && sweep_done && slices_idle && peer_cleared;

    // NEXT STATE
    // Released goes back to cleared on a new reset, so that clk_reset follows
    // rst_n at once even while the qclk side is held in its own reset. The
    // qclk side cannot leave its released state while this side shows
    // cleared, so the step back is safe. A peer that is seen not cleared
    // while this side is released has been reset, or the block has just
    // powered up, and this side takes the same step.
    assign next_stop = stop ? !(cleared && release_ready)
                            : (cleared ? (reset_wanted || !peer_cleared) : (reset_wanted || peer_stop));
    assign next_cleared = cleared ? (stop || reset_wanted || !peer_cleared || peer_stop)
                                  : (stop && peer_stop);

    assign next_open = !next_stop && !next_cleared && !reset_wanted && !peer_stop;

    // STATE AND RESET
    always_ff @(posedge clk) begin
        stop <= next_stop;
        cleared <= next_cleared;
        open <= next_open;
        resetting <= reset_request || (pending && !reset_applied);
    end

    always_ff @(posedge clk) begin
        if (reset_request) begin
            pending <= 1'b1;
        end else if (reset_applied) begin
            pending <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (clk_reset && !reset_request) begin
            hold_count <= hold_count + 1'b1;
        end else begin
            hold_count <= '0;
        end
    end

    always_ff @(posedge clk) begin
        clk_reset <= next_stop && next_cleared && reset_wanted && !reset_applied;
    end

endmodule
