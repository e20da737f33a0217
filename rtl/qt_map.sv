// Series map banks, fingerprint compare and the overflow replay buffer.
module qt_map (
    input  logic         clk,
    input  logic         reset_in,
    input  logic         scan_en,

    input  logic [3:0]   map_enable,
    input  logic [3:0]   map_write,
    input  logic [43:0]  map_row,
    input  logic [38:0]  map_data,

    input  logic [1:0]   lookup_valid,
    input  logic         lookup_secondary,
    input  logic         lookup_bind,
    input  logic [7:0]   lookup_bank,         // one-hot, four bits a lane
    input  logic [11:0]  lookup_fingerprint,
    input  logic [21:0]  lookup_secondary_row,
    input  logic [7:0]   lookup_parked,       // four bits a lane
    input  logic [11:0]  bind_index,

    output logic [1:0]   read_valid,
    output logic         read_bind,

    output logic         result_present,
    output logic [1:0]   result_valid,
    output logic         result_bind,
    output logic [23:0]  result_index,        // index of slot 0, or of the bind
    output logic [23:0]  result_second,       // index of slot 1
    output logic [1:0]   result_first,        // slot 0 matched, or a bind: take result_index
    output logic [7:0]   result_parked,

    output logic         replay_valid_next,
    output logic [3:0]   replay_bank_next,
    output logic [10:0]  replay_row,
    output logic [5:0]   replay_fingerprint,
    output logic [3:0]   replay_parked,
    input  logic         issue_open_next,
    output logic         replay_staged,
    output logic [1:0]   dropped_valid,
    output logic [7:0]   dropped_parked,

    output logic [1:0]   misses_add,
    output logic [1:0]   replays_add
);

    // Two new lookups a cycle while no replay waits, and one beside a replay,
    // with the three cycles from issue to the replay queue and issue stalls at
    // the crossbar, leave at most eight replays pending.
    localparam int REPLAY_SLOTS = 8;

    typedef struct packed {
        logic [3:0]  bank;
        logic [5:0]  fingerprint;
        logic [10:0] secondary_row;
        logic [3:0]  parked;
    } lane_t;

    typedef struct packed {
        logic [3:0]  bank;
        logic [10:0] row;
        logic [5:0]  fingerprint;
        logic [3:0]  parked;
    } replay_t;

    // LOCAL RESET

    logic reset;

    always_ff @(posedge clk) begin
        reset <= reset_in;
    end

    // MAP BANKS

    logic [38:0] bank_data [4];

    qt_map_ram u_bank0 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (map_enable[0]),
        .we      (map_write[0]),
        .addr    (map_row[10:0]),
        .wdata   (map_data),
        .rdata   (bank_data[0])
    );

    qt_map_ram u_bank1 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (map_enable[1]),
        .we      (map_write[1]),
        .addr    (map_row[21:11]),
        .wdata   (map_data),
        .rdata   (bank_data[1])
    );

    qt_map_ram u_bank2 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (map_enable[2]),
        .we      (map_write[2]),
        .addr    (map_row[32:22]),
        .wdata   (map_data),
        .rdata   (bank_data[2])
    );

    qt_map_ram u_bank3 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (map_enable[3]),
        .we      (map_write[3]),
        .addr    (map_row[43:33]),
        .wdata   (map_data),
        .rdata   (bank_data[3])
    );

    // READ STAGE REGISTERS

    lane_t       read_lane [2];
    lane_t       read_lane0;
    lane_t       read_lane1;
    logic        read_secondary;
    logic [11:0] read_bind_index;
    logic        lane0_clk;
    logic        lane1_clk;

    qt_clock_gate u_lane0_gate (
        .clk         (clk),
        .enable      (lookup_valid[0] | reset),
        .test_enable (scan_en),
        .gated_clk   (lane0_clk)
    );

    qt_clock_gate u_lane1_gate (
        .clk         (clk),
        .enable      (lookup_valid[1] | reset),
        .test_enable (scan_en),
        .gated_clk   (lane1_clk)
    );

    always_ff @(posedge lane0_clk) begin
        read_lane0.bank <= lookup_bank[3:0];
        read_lane0.fingerprint <= lookup_fingerprint[5:0];
        read_lane0.secondary_row <= lookup_secondary_row[10:0];
        read_lane0.parked <= lookup_parked[3:0];
        read_bind_index <= bind_index;
    end

    always_ff @(posedge lane1_clk) begin
        read_lane1.bank <= lookup_bank[7:4];
        read_lane1.fingerprint <= lookup_fingerprint[11:6];
        read_lane1.secondary_row <= lookup_secondary_row[21:11];
        read_lane1.parked <= lookup_parked[7:4];
    end

    assign read_lane[0] = read_lane0;
    assign read_lane[1] = read_lane1;

    always_ff @(posedge clk) begin
        if (reset) begin
            read_valid <= 2'b00;
            read_secondary <= 1'b0;
            read_bind <= 1'b0;
        end else begin
            read_valid <= lookup_valid;
            read_secondary <= lookup_secondary;
            read_bind <= lookup_bind;
        end
    end

    // FINGERPRINT COMPARE

    logic [1:0]  lane_secondary;
    logic [1:0]  lane_bind;
    logic [1:0]  hit;
    logic [1:0]  overflow;
    logic [1:0]  replay;
    logic [1:0]  miss;
    logic [1:0]  slot0_found;
    logic [11:0] first_index [2];

    assign lane_secondary = {1'b0, read_secondary};
    assign lane_bind = {1'b0, read_bind};

    for (genvar k = 0; k < 2; k++) begin : gen_compare
        logic [38:0] bucket;
        logic        slot0_match;
        logic        slot1_match;

        assign bucket = (read_lane[k].bank[0] ? bank_data[0] : 39'd0)
                      | (read_lane[k].bank[1] ? bank_data[1] : 39'd0)
                      | (read_lane[k].bank[2] ? bank_data[2] : 39'd0)
                      | (read_lane[k].bank[3] ? bank_data[3] : 39'd0);
        assign slot0_match = bucket[18] && bucket[17:12] == read_lane[k].fingerprint;
        assign slot1_match = bucket[37] && bucket[36:31] == read_lane[k].fingerprint;
        assign hit[k] = slot0_match | slot1_match;
        assign overflow[k] = bucket[38];
        assign slot0_found[k] = slot0_match;
        assign first_index[k] = bucket[11:0];
        assign result_second[12*k +: 12] = bucket[30:19];

        assign replay[k] = read_valid[k] & ~lane_bind[k] & ~lane_secondary[k] & ~hit[k] & overflow[k];
        assign miss[k] = read_valid[k] & ~lane_bind[k] & ~hit[k] & (lane_secondary[k] | ~overflow[k]);
        assign result_valid[k] = read_valid[k] & (lane_bind[k] | hit[k]);
        assign result_parked[4*k +: 4] = read_lane[k].parked;
    end

    assign result_present = |read_valid;
    assign result_bind = read_bind;
    // Both candidate indexes go to the crossbar with the slot 0 match, and the
    // crossbar chooses as the pair leaves its head. The compare result then
    // drives only a few flags, because the bank outputs arrive late from the
    // far end of the column.
    assign result_index[11:0] = read_bind ? read_bind_index : first_index[0];
    assign result_index[23:12] = first_index[1];
    assign result_first = {slot0_found[1], read_bind | slot0_found[0]};


    // REPLAY STAGING

    // A lookup that goes to replay is first registered here, so that the
    // compare result drives only these flags and not the queue's select.
    // The lane is loaded for every lookup but a bind, whatever its result.
    // That includes a replayed lookup, so that its miss names the parked entry
    // to free.
    replay_t    replay_in [2];
    logic [1:0] staged_replay;
    logic [1:0] staged_miss;
    logic [1:0] staging_clk;

    for (genvar k = 0; k < 2; k++) begin : gen_staging
        replay_t held;

        qt_clock_gate u_gate (
            .clk         (clk),
            .enable      ((read_valid[k] & ~lane_bind[k]) | reset),
            .test_enable (scan_en),
            .gated_clk   (staging_clk[k])
        );

        always_ff @(posedge staging_clk[k]) begin
            held.bank <= {read_lane[k].bank[1:0], read_lane[k].bank[3:2]};
            held.row <= read_lane[k].secondary_row;
            held.fingerprint <= read_lane[k].fingerprint;
            held.parked <= read_lane[k].parked;
        end

        assign replay_in[k] = held;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            staged_replay <= 2'b00;
            staged_miss <= 2'b00;
        end else begin
            staged_replay <= replay;
            staged_miss <= miss;
        end
    end

    assign replay_staged = |staged_replay;
    assign dropped_valid = staged_miss;
    assign dropped_parked = {replay_in[1].parked, replay_in[0].parked};

    // COUNTER EVENTS

    // The staging flags are the source registers of the map's counter events.
    assign misses_add = {1'b0, staged_miss[0]} + {1'b0, staged_miss[1]};
    assign replays_add = {1'b0, staged_replay[0]} + {1'b0, staged_replay[1]};

    // REPLAY BUFFER

    // The queue shifts towards slot 0, so the oldest replay always sits in a
    // register and reaches the expander without a read multiplexer.
    replay_t                 replay_slot [REPLAY_SLOTS];
    replay_t                 first_in;
    replay_t                 slot_above [REPLAY_SLOTS];
    logic [REPLAY_SLOTS-1:0] replay_clk;
    logic [REPLAY_SLOTS-1:0] from_above;
    logic [REPLAY_SLOTS-1:0] from_first;
    logic [REPLAY_SLOTS-1:0] from_second;
    logic [3:0]              replay_count;
    logic [3:0]              write_base;
    logic [1:0]              push_count;

    // The expander takes the oldest replay when it is valid and the issue is
    // open. Both flags have copies here, so the take is known beside the
    // queue. The expander's own copies take the same next values.
    logic       replay_valid;
    logic       issue_open;
    logic       replay_take;
    logic [3:0] replay_count_next;

    always_ff @(posedge clk) begin
        if (reset) begin
            replay_valid <= 1'b0;
        end else begin
            replay_valid <= replay_valid_next;
        end
    end

    always_ff @(posedge clk) begin
        issue_open <= issue_open_next;
    end

    assign replay_take = replay_valid & issue_open;

    // Lane 0 is the older entry, so it is queued first.
    assign first_in = staged_replay[0] ? replay_in[0] : replay_in[1];
    assign push_count = {1'b0, staged_replay[0]} + {1'b0, staged_replay[1]};
    assign write_base = replay_count - {3'd0, replay_take};

    for (genvar s = 0; s < REPLAY_SLOTS; s++) begin : gen_replay_slot
        replay_t held;

        if (s + 1 < REPLAY_SLOTS) begin : gen_above
            assign slot_above[s] = replay_slot[s+1];
            assign from_above[s] = replay_take && replay_count > 4'(s + 1);
        end else begin : gen_top
            assign slot_above[s] = '0;
            assign from_above[s] = 1'b0;
        end

        assign from_first[s] = push_count != 2'd0 && write_base == 4'(s);
        assign from_second[s] = push_count == 2'd2 && write_base + 4'd1 == 4'(s);

        qt_clock_gate u_gate (
            .clk         (clk),
            .enable      (from_above[s] | from_first[s] | from_second[s] | reset),
            .test_enable (scan_en),
            .gated_clk   (replay_clk[s])
        );

        always_ff @(posedge replay_clk[s]) begin
            if (from_above[s]) begin
                held <= slot_above[s];
            end else if (from_second[s]) begin
                held <= replay_in[1];
            end else begin
                held <= first_in;
            end
        end

        assign replay_slot[s] = held;
    end

    assign replay_count_next = write_base + {2'd0, push_count};

    always_ff @(posedge clk) begin
        if (reset) begin
            replay_count <= 4'd0;
        end else begin
            replay_count <= replay_count_next;
        end
    end

    // The expander keeps the valid flag and the bank of the oldest replay in
    // registers of its own, so that its pick starts from flops beside it.
    logic [3:0] oldest_bank;

    assign oldest_bank = from_above[0] ? replay_slot[1].bank : from_second[0] ? replay_in[1].bank : first_in.bank;
    assign replay_valid_next = replay_count_next != 4'd0;
    assign replay_bank_next = (from_above[0] | from_first[0] | from_second[0] | reset) ? oldest_bank : replay_slot[0].bank;

    assign replay_row = replay_slot[0].row;
    assign replay_fingerprint = replay_slot[0].fingerprint;
    assign replay_parked = replay_slot[0].parked;

    // ASSERTIONS
    // The check waits for the first reset, because from a random start the
    // replay count holds any value until then. The mark is sixteen bits wide
    // because a single flag can start set, and a random start matches this
    // value once in 65,536. The mark is an antecedent and not part of the
    // disable, because the disable sees values after the edge, while the
    // checked values are sampled before it. The mark has no other load.
    logic [15:0] reset_mark;

    always_ff @(posedge clk) begin
        if (reset) begin
            reset_mark <= 16'hc3a5;
        end
    end

    replay_room: assert property (@(posedge clk) disable iff (reset !== 1'b0) (reset_mark === 16'hc3a5) |-> {1'b0, write_base} + {3'd0, push_count} <= 5'(REPLAY_SLOTS));

endmodule
