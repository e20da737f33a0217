// Occupancy of the expander's parked store over a bench run, bound into qt_expander.
module qt_parked_monitor #(
    parameter int ENTRIES = 16
) (
    input logic               clk,
    input logic               reset,
    input logic [ENTRIES-1:0] busy,
    input logic [1:0]         arriving,
    input logic               room
);
    timeunit 1ns;
    timeprecision 1ps;

    localparam int SHOWN = 3;                   // lines printed of each kind of error

    string  run_name = "workload";
    bit     reset_seen = 1'b0;
    int     most_busy = 0;
    longint busy_sum = 0;
    longint cycles = 0;
    longint held_cycles = 0;
    int     overflows = 0;
    int     room_errors = 0;
    int     unknowns = 0;

    initial begin
        void'($value$plusargs("test=%s", run_name));
    end

    function automatic string entries(int count);
        return $sformatf("%0d %s", count, count == 1 ? "entry" : "entries");
    endfunction

    // SAMPLE
    // Counting starts at the first reset, as the store's own assertion does,
    // and pauses while the expander is in reset.
    always @(posedge clk) begin
        int busy_count;
        int free_count;
        int arrival_count;

        if (reset === 1'b1) begin
            reset_seen = 1'b1;
        end else if (reset_seen) begin
            if ($isunknown({reset, busy, arriving, room})) begin
                if (unknowns < SHOWN) begin
                    $display("ERROR at %0.3f ns: parked store state unknown, reset %b busy %h arriving %b room %b",
                             $realtime, reset, busy, arriving, room);
                end
                unknowns++;
            end else begin
                busy_count = $countones(busy);
                free_count = ENTRIES - busy_count;
                arrival_count = $countones(arriving);

                cycles++;
                busy_sum += busy_count;
                if (busy_count > most_busy) begin
                    most_busy = busy_count;
                end
                if (!room) begin
                    held_cycles++;
                end

                if (arrival_count > free_count) begin
                    if (overflows < SHOWN) begin
                        $display("ERROR at %0.3f ns: parked store overflow, %0d items arrive with %s free",
                                 $realtime, arrival_count, entries(free_count));
                    end
                    overflows++;
                end

                // The room flag is registered from the next busy flags, so it
                // agrees with the count in every cycle.
                if (room != (free_count >= 2)) begin
                    if (room_errors < SHOWN) begin
                        $display("ERROR at %0.3f ns: parked store room flag %b with %s free",
                                 $realtime, room, entries(free_count));
                    end
                    room_errors++;
                end
            end
        end
    end

    // SUMMARY
    final begin
        $display("parked store, run %s: most busy %0d of %0d, mean %0.2f, %0d cycles, intake held by the store %0d cycles, overflows %0d, errors %0d",
                 run_name, most_busy, ENTRIES, cycles > 0 ? real'(busy_sum) / real'(cycles) : 0.0,
                 cycles, held_cycles, overflows, overflows + room_errors + unknowns);
    end

endmodule

bind qt_expander qt_parked_monitor #(
    .ENTRIES (PARKED_ENTRIES)
) u_parked_monitor (
    .clk      (clk),
    .reset    (reset),
    .busy     (parked_busy),
    .arriving (incoming_valid),
    .room     (parked_room)
);
