// State bank arbitration between queued operations and queries.
module qt_slice_pick (
    input  logic       sweeping,
    input  logic [3:0] bank_pending,
    input  logic [3:0] oldest_bank,
    input  logic [3:0] write_next,      // a write-back holds the bank next cycle
    input  logic       query_pending,
    input  logic [3:0] query_bank,
    input  logic       room_one,
    input  logic       room_two,
    output logic       query_go,
    output logic [3:0] pick
);

    // BANK BUSY NEXT CYCLE
    // The waiting query masks its bank even when a write-back blocks it. The
    // mask is the same as with query_go, one gate level shorter.
    logic [3:0] busy;
    logic [3:0] ready;

    assign busy = write_next | {4{query_pending}} & query_bank;
    assign query_go = query_pending & ~sweeping & ~|(query_bank & write_next);
    assign ready = bank_pending & ~busy & {4{~sweeping}};

    // OLDEST OPERATION FIRST
    logic [3:0] first;
    logic       first_taken;
    logic [3:0] rest;

    assign first = ready & oldest_bank;
    assign first_taken = |first;
    assign rest = ready & ~oldest_bank;

    // REMAINING BANKS IN ORDER
    logic [3:0] rest_first;
    logic [3:0] rest_second;
    logic       none_before;
    logic       one_before;

    always_comb begin
        none_before = 1'b1;
        one_before = 1'b0;
        for (int b = 0; b < 4; b++) begin
            rest_first[b] = rest[b] & none_before;
            rest_second[b] = rest[b] & one_before;
            one_before = one_before & ~rest[b] | none_before & rest[b];
            none_before = none_before & ~rest[b];
        end
    end

    // RECORD ROOM
    always_comb begin
        if (room_two) begin
            pick = first | rest_first | rest_second & {4{~first_taken}};
        end else if (room_one) begin
            pick = first | rest_first & {4{~first_taken}};
        end else begin
            pick = '0;
        end
    end

endmodule
