// Egress merge of slice records and top reply words into the output stream.
module qt_egress (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    input  logic [3:0]   record_valid,
    input  logic [3:0]   record_reply,
    input  logic [503:0] record_data,
    output logic [3:0]   record_credit,

    input  logic         counter_valid,
    input  logic [127:0] counter_data,
    output logic         counter_ready,

    output logic         out_valid,
    input  logic         out_ready,
    output logic [255:0] out_data,
    output logic [1:0]   out_word_valid,
    output logic [1:0]   out_word_reply
);

    localparam int SLICES = 4;
    localparam int SOURCES = SLICES + 1;          // slices, then the top counters
    localparam int SLOTS = 6;                     // equals the slices' record credit
    localparam int WORD_WIDTH = 1 + 126;          // reply flag and word bits [125:0]

    logic [SOURCES-1:0]        candidate_valid;
    logic [SOURCES-1:0][128:0] candidate_word;    // reply flag and word
    logic [SOURCES-1:0]        taken;
    logic                      beat_push;

    // BAND TRANSIT AND SLICE BUFFERS
    for (genvar slice = 0; slice < SLICES; slice++) begin : gen_slice
        logic                             transit_valid;
        logic [WORD_WIDTH-1:0]            transit_word;
        logic                             transit_clk;
        logic [2:0]                       write_pointer;
        logic [2:0]                       read_pointer;
        logic [2:0]                       count;
        logic                             buffer_write;
        logic                             buffer_pop;
        logic [SLOTS-1:0][WORD_WIDTH-1:0] slots;
        logic [WORD_WIDTH-1:0]            oldest_word;
        logic                             stored;         // count is nonzero
        logic [2:0]                       next_count;

        always_ff @(posedge clk) begin
            if (reset) begin
                transit_valid <= 1'b0;
            end else begin
                transit_valid <= record_valid[slice];
            end
        end

        qt_clock_gate transit_gate (
            .clk         (clk),
            .enable      (record_valid[slice]),
            .test_enable (scan_en),
            .gated_clk   (transit_clk)
        );

        always_ff @(posedge transit_clk) begin
            transit_word <= {record_reply[slice], record_data[126*slice +: 126]};
        end

        // The merge takes the oldest word, from the buffer or, with the
        // buffer empty, straight from the transit register. The slice number
        // goes in here, as index bits [127:126] of a record or source bits
        // [127:124] of a reply word, which the slice sends as zero.
        assign oldest_word = stored ? slots[read_pointer] : transit_word;
        assign candidate_valid[slice] = stored || transit_valid;
        assign candidate_word[slice] = oldest_word[126] ? {1'b1, 4'(slice + 1), oldest_word[123:0]}
                                                        : {1'b0, 2'(slice), oldest_word[125:0]};

        assign buffer_pop = taken[slice] && stored;
        assign buffer_write = transit_valid && !(taken[slice] && !stored);

        always_ff @(posedge clk) begin
            if (reset) begin
                write_pointer <= '0;
            end else if (buffer_write) begin
                write_pointer <= (write_pointer == 3'(SLOTS - 1)) ? '0 : write_pointer + 1'b1;
            end
        end

        always_ff @(posedge clk) begin
            if (reset) begin
                read_pointer <= '0;
            end else if (buffer_pop) begin
                read_pointer <= (read_pointer == 3'(SLOTS - 1)) ? '0 : read_pointer + 1'b1;
            end
        end

        assign next_count = count + 3'(buffer_write) - 3'(buffer_pop);

        always_ff @(posedge clk) begin
            if (reset) begin
                count <= '0;
            end else begin
                count <= next_count;
            end
        end

        // Kept as its own register so that the pick starts from a flop
        // output and not from a compare of the count.
        always_ff @(posedge clk) begin
            if (reset) begin
                stored <= 1'b0;
            end else begin
                stored <= (next_count != '0);
            end
        end

        for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_slot
            logic                  slot_clk;
            logic                  slot_write;
            logic [WORD_WIDTH-1:0] slot_word;

            assign slot_write = buffer_write && (write_pointer == slot);

            qt_clock_gate slot_gate (
                .clk         (clk),
                .enable      (slot_write),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always_ff @(posedge slot_clk) begin
                slot_word <= transit_word;
            end

            assign slots[slot] = slot_word;
        end

        always_ff @(posedge clk) begin
            if (reset) begin
                record_credit[slice] <= 1'b0;
            end else begin
                record_credit[slice] <= taken[slice];
            end
        end
    end

    // TOP REPLY WORDS
    // counter_ready is registered, so it follows the pick by one cycle while
    // the counters still hold the taken word. That word is masked from the
    // pick in the cycle its ready is high, to avoid sending it twice.
    assign candidate_valid[SLICES] = counter_valid && !counter_ready;
    assign candidate_word[SLICES] = {1'b1, counter_data};

    always_ff @(posedge clk) begin
        if (reset) begin
            counter_ready <= 1'b0;
        end else begin
            counter_ready <= taken[SLICES];
        end
    end

    // ROUND ROBIN PICK OF TWO WORDS
    // The valid flags are laid out twice, sources at or above the first one
    // to look at, then the rest, and the two lowest set bits are the picks.
    logic [SOURCES-1:0]   start_mask;        // sources at or above the first to look at
    logic [2*SOURCES-1:0] order;
    logic [2*SOURCES-1:0] first_order;
    logic [2*SOURCES-1:0] second_order;
    logic [SOURCES-1:0]   first_pick;
    logic [SOURCES-1:0]   second_pick;
    logic [SOURCES-1:0]   last_pick;
    logic                 first_found;
    logic                 second_found;
    logic                 tail_valid;

    assign order = {candidate_valid & ~start_mask, candidate_valid & start_mask};

    always_comb begin
        first_order = '0;
        second_order = '0;
        first_found = 1'b0;
        second_found = 1'b0;
        for (int position = 0; position < 2 * SOURCES; position++) begin
            if (order[position] && !first_found) begin
                first_order[position] = 1'b1;
                first_found = 1'b1;
            end else if (order[position] && !second_found) begin
                second_order[position] = 1'b1;
                second_found = 1'b1;
            end
        end
    end

    assign first_pick = first_order[SOURCES-1:0] | first_order[2*SOURCES-1:SOURCES];
    assign second_pick = second_order[SOURCES-1:0] | second_order[2*SOURCES-1:SOURCES];

    // The merge sees only the registered occupancy: a free entry exists
    // exactly when the second entry is empty.
    assign beat_push = first_found && !tail_valid;
    assign taken = beat_push ? (first_pick | second_pick) : '0;
    assign last_pick = second_found ? second_pick : first_pick;

    always_ff @(posedge clk) begin
        if (reset) begin
            start_mask <= '1;
        end else if (beat_push) begin
            for (int source = 0; source < SOURCES; source++) begin
                start_mask[source] <= |(last_pick & SOURCES'((1 << source) - 1));
            end
        end
    end

    // MERGED WORDS
    logic [128:0] first_word;
    logic [128:0] second_word;

    always_comb begin
        first_word = '0;
        second_word = '0;
        for (int source = 0; source < SOURCES; source++) begin
            first_word = first_word | ({129{first_pick[source]}} & candidate_word[source]);
            second_word = second_word | ({129{second_pick[source]}} & candidate_word[source]);
        end
    end

    // OUTPUT BUFFER
    // out_ready drives only the loads below. The head feeds the pins and
    // the tail holds the beat pushed while the head waits.
    logic [259:0] beat;
    logic [259:0] head_beat;
    logic [259:0] tail_beat;
    logic         head_load;
    logic         tail_load;
    logic         head_clk;
    logic         tail_clk;

    assign beat = {second_word[128],
                   first_word[128],
                   second_found,
                   first_found,
                   second_word[127:0],
                   first_word[127:0]};

    assign head_load = out_valid ? out_ready : beat_push;
    assign tail_load = beat_push && out_valid && !out_ready;

    always_ff @(posedge clk) begin
        if (reset) begin
            out_valid <= 1'b0;
        end else if (!out_valid || out_ready) begin
            out_valid <= tail_valid || beat_push;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            tail_valid <= 1'b0;
        end else if (tail_valid) begin
            tail_valid <= !out_ready;
        end else begin
            tail_valid <= tail_load;
        end
    end

    qt_clock_gate head_gate (
        .clk         (clk),
        .enable      (head_load || reset),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    qt_clock_gate tail_gate (
        .clk         (clk),
        .enable      (tail_load || reset),
        .test_enable (scan_en),
        .gated_clk   (tail_clk)
    );

    always_ff @(posedge head_clk) begin
        if (reset) begin
            head_beat[259:256] <= '0;
        end else begin
            head_beat[259:256] <= tail_valid ? tail_beat[259:256] : beat[259:256];
        end
    end

    always_ff @(posedge head_clk) begin
        head_beat[255:0] <= tail_valid ? tail_beat[255:0] : beat[255:0];
    end

    always_ff @(posedge tail_clk) begin
        if (reset) begin
            tail_beat[259:256] <= '0;
        end else begin
            tail_beat[259:256] <= beat[259:256];
        end
    end

    always_ff @(posedge tail_clk) begin
        tail_beat[255:0] <= beat[255:0];
    end

    assign out_word_reply = head_beat[259:258];
    assign out_word_valid = head_beat[257:256];
    assign out_data = head_beat[255:0];

endmodule
