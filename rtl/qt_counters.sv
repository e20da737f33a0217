// Top-level event counters and the two top reply words of a counter read.
module qt_counters (
    input  logic         clk,
    input  logic         reset_in,
    input  logic         scan_en,

    input  logic [1:0]   entries_add,
    input  logic [1:0]   quotes_add,
    input  logic [2:0]   errors_add,
    input  logic [1:0]   misses_add,
    input  logic [1:0]   replays_add,
    input  logic         config_add,

    input  logic         snapshot_take,
    input  logic [15:0]  snapshot_tag,
    output logic         reply_done,

    output logic         counter_valid,
    output logic [127:0] counter_data,
    input  logic         counter_ready
);

    localparam int COUNTERS = 6;

    localparam int ENTRIES = 0;
    localparam int QUOTES = 1;
    localparam int MAP_MISSES = 2;
    localparam int REPLAYS = 3;
    localparam int FRAMING_ERRORS = 4;
    localparam int CONFIG_OPS = 5;

    // LOCAL RESET

    logic reset;

    always_ff @(posedge clk) begin
        reset <= reset_in;
    end

    // EVENT REGISTERS

    logic [2:0] event_add [COUNTERS];
    logic [2:0] event_seen [COUNTERS];

    assign event_add[ENTRIES] = {1'b0, entries_add};
    assign event_add[QUOTES] = {1'b0, quotes_add};
    assign event_add[MAP_MISSES] = {1'b0, misses_add};
    assign event_add[REPLAYS] = {1'b0, replays_add};
    assign event_add[FRAMING_ERRORS] = errors_add;
    assign event_add[CONFIG_OPS] = {2'd0, config_add};

    // COUNTERS

    // Each counter is kept as four 8-bit chunks with the carries between them
    // held in registers, so no add is wider than 8 bits. The true count is the
    // chunks plus the pending carries.
    localparam int CHUNKS = 4;

    logic [7:0] chunk [COUNTERS][CHUNKS];
    logic       carry [COUNTERS][CHUNKS-1];
    logic [8:0] chunk_sum [COUNTERS][CHUNKS];

    for (genvar c = 0; c < COUNTERS; c++) begin : gen_counter
        for (genvar k = 0; k < CHUNKS; k++) begin : gen_chunk
            if (k == 0) begin : gen_low
                assign chunk_sum[c][k] = {1'b0, chunk[c][k]} + {6'd0, event_seen[c]};
            end else begin : gen_high
                assign chunk_sum[c][k] = {1'b0, chunk[c][k]} + {8'd0, carry[c][k-1]};
            end

            always_ff @(posedge clk) begin
                if (reset) begin
                    chunk[c][k] <= 8'd0;
                end else begin
                    chunk[c][k] <= chunk_sum[c][k][7:0];
                end
            end

            if (k + 1 < CHUNKS) begin : gen_carry
                always_ff @(posedge clk) begin
                    if (reset) begin
                        carry[c][k] <= 1'b0;
                    end else begin
                        carry[c][k] <= chunk_sum[c][k][8];
                    end
                end
            end
        end

        always_ff @(posedge clk) begin
            if (reset) begin
                event_seen[c] <= 3'd0;
            end else begin
                event_seen[c] <= event_add[c];
            end
        end
    end

    // SNAPSHOT

    // A counter read is taken at edge e. Its own config_ops event is added at
    // e+1, and the first event behind it only at e+2, so the counters are
    // captured from their next values at e+1. Three more edges fold the
    // pending carries into the held chunks before the reply is offered.
    logic        capture;
    logic [1:0]  settle;
    logic        held_clk;
    logic        tag_clk;
    logic [7:0]  held_chunk [COUNTERS][CHUNKS];
    logic [15:0] held_tag;

    always_ff @(posedge clk) begin
        if (reset) begin
            capture <= 1'b0;
            settle <= 2'd0;
        end else begin
            capture <= snapshot_take;
            if (capture) begin
                settle <= 2'd3;
            end else if (settle != 2'd0) begin
                settle <= settle - 2'd1;
            end
        end
    end

    qt_clock_gate u_tag_gate (
        .clk         (clk),
        .enable      (snapshot_take | reset),
        .test_enable (scan_en),
        .gated_clk   (tag_clk)
    );

    qt_clock_gate u_held_gate (
        .clk         (clk),
        .enable      (capture | (settle != 2'd0) | reset),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    always_ff @(posedge tag_clk) begin
        held_tag <= snapshot_tag;
    end

    for (genvar c = 0; c < COUNTERS; c++) begin : gen_held
        logic [7:0] word_chunk [CHUNKS];
        logic       word_carry [CHUNKS-1];
        logic [8:0] fold_sum [CHUNKS];

        assign fold_sum[0] = {1'b0, word_chunk[0]};

        for (genvar k = 1; k < CHUNKS; k++) begin : gen_fold
            assign fold_sum[k] = {1'b0, word_chunk[k]} + {8'd0, word_carry[k-1]};
        end

        for (genvar k = 0; k < CHUNKS; k++) begin : gen_chunk
            always_ff @(posedge held_clk) begin
                if (capture) begin
                    word_chunk[k] <= chunk_sum[c][k][7:0];
                end else begin
                    word_chunk[k] <= fold_sum[k][7:0];
                end
            end

            if (k + 1 < CHUNKS) begin : gen_carry
                always_ff @(posedge held_clk) begin
                    if (capture) begin
                        word_carry[k] <= chunk_sum[c][k][8];
                    end else begin
                        word_carry[k] <= fold_sum[k][8];
                    end
                end
            end

            assign held_chunk[c][k] = word_chunk[k];
        end
    end

    // REPLY WORDS

    logic        second_word;
    logic [31:0] held [COUNTERS];

    // The egress decides counter_ready late in the cycle, so the next values
    // for a taken and for a waiting word come from registers, and the ready
    // only selects between them.
    logic valid_taken;
    logic valid_waiting;
    logic second_taken;
    logic second_waiting;
    logic done_taken;

    assign valid_taken = ~reset & ((settle == 2'd1) | (counter_valid & ~second_word));
    assign valid_waiting = ~reset & ((settle == 2'd1) | counter_valid);
    assign second_taken = ~reset & (settle != 2'd1) & (second_word ^ counter_valid);
    assign second_waiting = ~reset & (settle != 2'd1) & second_word;
    assign done_taken = ~reset & counter_valid & second_word;

    always_ff @(posedge clk) begin
        counter_valid <= counter_ready ? valid_taken : valid_waiting;
        second_word <= counter_ready ? second_taken : second_waiting;
    end

    // The expander holds the next counter read until this pulse comes back,
    // so the held words are never overwritten while they wait to be sent.
    always_ff @(posedge clk) begin
        reply_done <= counter_ready & done_taken;
    end

    for (genvar c = 0; c < COUNTERS; c++) begin : gen_word
        assign held[c] = {held_chunk[c][3], held_chunk[c][2], held_chunk[c][1], held_chunk[c][0]};
    end

    assign counter_data[127:124] = 4'd0;
    assign counter_data[123:120] = {3'd0, second_word};
    assign counter_data[119:112] = 8'd0;
    assign counter_data[111:96] = held_tag;
    assign counter_data[95:64] = second_word ? held[REPLAYS] : held[ENTRIES];
    assign counter_data[63:32] = second_word ? held[FRAMING_ERRORS] : held[QUOTES];
    assign counter_data[31:0] = second_word ? held[CONFIG_OPS] : held[MAP_MISSES];

endmodule
