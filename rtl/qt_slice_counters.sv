// Slice event counters and their snapshot for the counter reply.
module qt_slice_counters (
    input  logic              clk,
    input  logic              reset,
    input  logic              scan_en,

    // EVENTS
    input  logic [1:0]        count_update,
    input  logic [1:0]        count_record,
    input  logic [1:0]        count_alias,
    input  logic              count_query,

    // SNAPSHOT
    input  logic              snapshot,
    input  logic [15:0]       snapshot_tag,
    output logic [1:0][127:0] reply_word
);

    // COUNTERS
    // Index 0 updates, 1 records, 2 alias drops, 3 queries answered.
    logic [3:0][1:0]  events;
    logic [3:0][31:0] counter;

    assign events[0] = count_update;
    assign events[1] = count_record;
    assign events[2] = count_alias;
    assign events[3] = {1'b0, count_query};

    for (genvar c = 0; c < 4; c++) begin : g_counter
        logic        counter_clk;
        logic [1:0]  amount;
        logic [31:0] count;

        assign amount = {1'b0, events[c][0]} + {1'b0, events[c][1]};

        qt_clock_gate u_gate (
            .clk         (clk),
            .enable      (|events[c] | reset),
            .test_enable (scan_en),
            .gated_clk   (counter_clk)
        );

        always_ff @(posedge counter_clk) begin
            if (reset) begin
                count <= '0;
            end else begin
                count <= count + {30'd0, amount};
            end
        end

        assign counter[c] = count;
    end

    // SNAPSHOT COPY
    logic             snapshot_clk;
    logic [3:0][31:0] copy;
    logic [15:0]      tag;

    qt_clock_gate u_snapshot_gate (
        .clk         (clk),
        .enable      (snapshot | reset),
        .test_enable (scan_en),
        .gated_clk   (snapshot_clk)
    );

    always_ff @(posedge snapshot_clk) begin
        copy <= counter;
        tag <= snapshot_tag;
    end

    // REPLY WORDS
    // The source field stays zero and is filled in by the egress.
    assign reply_word[0] = {4'd0, 4'd0, 8'd0, tag, copy[0], copy[1], copy[2]};
    assign reply_word[1] = {4'd0, 4'd1, 8'd0, tag, copy[3], 32'd0, 32'd0};

endmodule
