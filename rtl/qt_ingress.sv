// Ingress boundary registers, two-beat skid buffer and message framing.
module qt_ingress (
    input  logic         clk,
    input  logic         reset_in,            // the local reset one cycle early
    input  logic         scan_en,
    input  logic         sweep_done,

    input  logic         in_valid,
    output logic         in_ready,
    input  logic [255:0] in_data,
    input  logic [1:0]   in_word_valid,
    input  logic [1:0]   in_header,

    input  logic         window_room,
    input  logic         counter_read_done,
    output logic [255:0] frame_data,
    output logic [1:0]   frame_quote,
    output logic [1:0]   frame_entry,
    output logic [1:0]   frame_configuration,
    output logic [3:0]   frame_bank,
    output logic [21:0]  frame_row,
    output logic [11:0]  frame_fingerprint,
    output logic [21:0]  frame_secondary_row,
    output logic [1:0]   entries_add,
    output logic [1:0]   quotes_add,
    output logic [2:0]   errors_add
);

    typedef struct packed {
        logic [1:0]   header;
        logic [1:0]   word_valid;
        logic [255:0] data;
    } beat_t;

    typedef struct packed {
        logic [5:0] remaining;
        logic       due;                        // entries are still due after this word
        logic       quote;
        logic       entry;
        logic       configuration;
        logic       counter_read;
        logic [1:0] errors;
    } framing_t;

    // LOCAL RESET

    logic reset;

    always_ff @(posedge clk) begin
        reset <= reset_in;
    end

    // BOUNDARY REGISTERS

    beat_t boundary_beat;
    logic  boundary_offered;
    logic  ready_seen;                          // in_ready as the arbiter saw it
    logic  boundary_valid;

    always_ff @(posedge clk) begin
        boundary_beat.header <= in_header;
        boundary_beat.word_valid <= in_word_valid;
        boundary_beat.data <= in_data;
        boundary_offered <= in_valid;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            ready_seen <= 1'b0;
        end else begin
            ready_seen <= in_ready;
        end
    end

    assign boundary_valid = boundary_offered & ready_seen;

    // SKID BUFFER

    beat_t      skid_first;
    beat_t      skid_second;
    beat_t      skid_first_next;
    logic [1:0] skid_count;
    logic [1:0] skid_count_next;
    logic       load_first;
    logic       load_second;
    logic       shift_second;
    logic       first_clk;
    logic       second_clk;
    beat_t      head_beat;
    logic       head_valid;
    logic       pop;

    assign head_valid = (skid_count != 2'd0) | boundary_valid;
    assign head_beat = (skid_count != 2'd0) ? skid_first : boundary_beat;

    always_comb begin
        skid_count_next = skid_count;
        load_first = 1'b0;
        load_second = 1'b0;
        shift_second = 1'b0;
        case (skid_count)
            2'd0: begin
                if (boundary_valid && !pop) begin
                    load_first = 1'b1;
                    skid_count_next = 2'd1;
                end
            end
            2'd1: begin
                if (pop && boundary_valid) begin
                    load_first = 1'b1;
                end else if (pop) begin
                    skid_count_next = 2'd0;
                end else if (boundary_valid) begin
                    load_second = 1'b1;
                    skid_count_next = 2'd2;
                end
            end
            default: begin
                if (pop) begin
                    load_first = 1'b1;
                    shift_second = 1'b1;
                    if (boundary_valid) begin
                        load_second = 1'b1;
                    end else begin
                        skid_count_next = 2'd1;
                    end
                end
            end
        endcase
    end

    assign skid_first_next = shift_second ? skid_second : boundary_beat;

    qt_clock_gate u_first_gate (
        .clk         (clk),
        .enable      (load_first | reset),
        .test_enable (scan_en),
        .gated_clk   (first_clk)
    );

    qt_clock_gate u_second_gate (
        .clk         (clk),
        .enable      (load_second | reset),
        .test_enable (scan_en),
        .gated_clk   (second_clk)
    );

    always_ff @(posedge first_clk) begin
        skid_first <= skid_first_next;
    end

    always_ff @(posedge second_clk) begin
        skid_second <= boundary_beat;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            skid_count <= 2'd0;
        end else begin
            skid_count <= skid_count_next;
        end
    end

    // READY

    // Ready is raised only when the skid buffer will be empty, so the two
    // beats that can still arrive before the arbiter sees it fall both fit.
    // It falls with the early reset, so it is already low in the first cycle
    // in which the logic behind it is reset.
    always_ff @(posedge clk) begin
        if (reset) begin
            in_ready <= 1'b0;
        end else begin
            in_ready <= ~reset_in & sweep_done & (skid_count_next == 2'd0);
        end
    end

    // FRAMING

    // The due flag is carried beside the count, so that word 1 is classified
    // from a few gates of word 0 and not from its count arithmetic.
    function automatic framing_t frame_word(
        input logic [5:0]   remaining_in,
        input logic         due_in,
        input logic         present,
        input logic         header,
        input logic [127:0] word
    );
        framing_t   result;
        logic [3:0] message_type;
        logic [5:0] entry_count;
        logic       count_legal;
        message_type = word[127:124];
        entry_count = word[123:118];
        count_legal = (entry_count != 6'd0) && (entry_count <= 6'd32);
        result = '0;
        result.remaining = remaining_in;
        result.due = due_in;
        if (present && !header) begin
            if (!due_in) begin
                result.errors = 2'd1;
            end else begin
                result.entry = 1'b1;
                result.remaining = remaining_in - 6'd1;
                result.due = remaining_in != 6'd1;
            end
        end else if (present) begin
            // a header inside a quote ends it early and is then read as a header
            result.errors = {1'b0, due_in};
            result.remaining = 6'd0;
            result.due = 1'b0;
            if (message_type == 4'd1 && count_legal) begin
                result.quote = 1'b1;
                result.remaining = entry_count;
                result.due = 1'b1;
            end else if (message_type == 4'd2 || message_type == 4'd3) begin
                result.configuration = 1'b1;
            end else if (message_type == 4'd4) begin
                result.configuration = 1'b1;
                result.counter_read = 1'b1;
            end else begin
                result.errors = result.errors + 2'd1;
            end
        end
        return result;
    endfunction

    logic [5:0] remaining;                      // entries still due, 0 while a header is due
    logic       first_done;                     // word 0 of the head beat was read
    logic       hold;                           // a counter read waits for its snapshot
    logic       due;
    logic       advance;
    logic       split;
    framing_t   boundary_first;
    framing_t   boundary_second;
    framing_t   skid_first_word;
    framing_t   skid_second_word;
    framing_t   first_word;
    framing_t   second_word;

    assign advance = head_valid & window_room & ~hold;

    // Both candidate head beats are framed, and the result is chosen last, so
    // the wide head multiplexer stays off the path into the window.
    assign due = remaining != 6'd0;
    assign boundary_first = frame_word(remaining, due, boundary_beat.word_valid[0] & ~first_done, boundary_beat.header[0], boundary_beat.data[127:0]);
    assign boundary_second = frame_word(boundary_first.remaining, boundary_first.due, boundary_beat.word_valid[1] & ~boundary_first.counter_read, boundary_beat.header[1], boundary_beat.data[255:128]);
    assign skid_first_word = frame_word(remaining, due, skid_first.word_valid[0] & ~first_done, skid_first.header[0], skid_first.data[127:0]);
    assign skid_second_word = frame_word(skid_first_word.remaining, skid_first_word.due, skid_first.word_valid[1] & ~skid_first_word.counter_read, skid_first.header[1], skid_first.data[255:128]);

    assign first_word = (skid_count != 2'd0) ? skid_first_word : boundary_first;
    assign second_word = (skid_count != 2'd0) ? skid_second_word : boundary_second;

    // Words behind a counter read stay in the beat until the snapshot is
    // taken, so the framing counters hold exactly what precedes the read.
    assign split = first_word.counter_read & head_beat.word_valid[1];
    assign pop = advance & ~split;

    always_ff @(posedge clk) begin
        if (reset) begin
            remaining <= 6'd0;
            first_done <= 1'b0;
            hold <= 1'b0;
        end else begin
            if (advance) begin
                remaining <= second_word.remaining;
                first_done <= split;
            end
            if (counter_read_done) begin
                hold <= 1'b0;
            end else if (advance && (first_word.counter_read || second_word.counter_read)) begin
                hold <= 1'b1;
            end
        end
    end

    // HASH

    // Like the framing, the series IDs of both candidate head beats are
    // hashed and the result is chosen last.
    typedef struct packed {
        logic [1:0]  bank;
        logic [10:0] row;
        logic [5:0]  fingerprint;
        logic [10:0] secondary_row;
    } hash_t;

    hash_t boundary_hash [2];
    hash_t skid_hash [2];
    hash_t head_hash [2];

    for (genvar w = 0; w < 2; w++) begin : gen_hash
        qt_hash u_boundary_hash (
            .series_id     (boundary_beat.data[128*w+96 +: 32]),
            .primary_bank  (boundary_hash[w].bank),
            .primary_row   (boundary_hash[w].row),
            .fingerprint   (boundary_hash[w].fingerprint),
            .secondary_row (boundary_hash[w].secondary_row)
        );

        qt_hash u_skid_hash (
            .series_id     (skid_first.data[128*w+96 +: 32]),
            .primary_bank  (skid_hash[w].bank),
            .primary_row   (skid_hash[w].row),
            .fingerprint   (skid_hash[w].fingerprint),
            .secondary_row (skid_hash[w].secondary_row)
        );

        assign head_hash[w] = (skid_count != 2'd0) ? skid_hash[w] : boundary_hash[w];
        assign frame_bank[2*w +: 2] = head_hash[w].bank;
        assign frame_row[11*w +: 11] = head_hash[w].row;
        assign frame_fingerprint[6*w +: 6] = head_hash[w].fingerprint;
        assign frame_secondary_row[11*w +: 11] = head_hash[w].secondary_row;
    end

    // FRAMED WORDS

    assign frame_data = head_beat.data;
    assign frame_quote = advance ? {second_word.quote, first_word.quote} : 2'b00;
    assign frame_entry = advance ? {second_word.entry, first_word.entry} : 2'b00;
    assign frame_configuration = advance ? {second_word.configuration, first_word.configuration} : 2'b00;

    // COUNTER EVENTS

    always_ff @(posedge clk) begin
        if (reset) begin
            entries_add <= 2'd0;
            quotes_add <= 2'd0;
            errors_add <= 3'd0;
        end else begin
            entries_add <= {1'b0, frame_entry[0]} + {1'b0, frame_entry[1]};
            quotes_add <= {1'b0, frame_quote[0]} + {1'b0, frame_quote[1]};
            errors_add <= advance ? ({1'b0, first_word.errors} + {1'b0, second_word.errors}) : 3'd0;
        end
    end

    // ASSERTIONS
    // Judged only once reset has acted: registers start random in gate-level
    // runs, and a one-bit flag can power up set, so a wide mark that only the
    // reset loads stands in for it. The mark has no other load.
    logic [15:0] reset_mark;

    always_ff @(posedge clk) begin
        if (reset) begin
            reset_mark <= 16'hc3a5;
        end
    end

    skid_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0) (reset_mark === 16'hc3a5) |-> !(skid_count == 2'd2 && boundary_valid && !pop));

endmodule
