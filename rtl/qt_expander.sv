// Issue window, pair pick, configuration barrier and map address registers.
module qt_expander (
    input  logic         clk,
    input  logic         reset_in,
    input  logic         scan_en,

    input  logic [255:0] frame_data,
    input  logic [1:0]   frame_quote,
    input  logic [1:0]   frame_entry,
    input  logic [1:0]   frame_configuration,
    input  logic [3:0]   frame_bank,
    input  logic [21:0]  frame_row,
    input  logic [11:0]  frame_fingerprint,
    input  logic [21:0]  frame_secondary_row,
    output logic         window_room,
    output logic         sweep_done,

    input  logic         replay_valid_next,
    input  logic [3:0]   replay_bank_next,    // one-hot
    input  logic [10:0]  replay_row,
    input  logic [5:0]   replay_fingerprint,
    input  logic [3:0]   replay_parked,
    output logic         issue_open_next,
    input  logic         replay_staged,

    input  logic [1:0]   read_valid,
    input  logic         read_bind,
    input  logic [2:0]   pair_free_next,      // bit k: at least k+1 crossbar pairs free next cycle, sends aside
    input  logic         crossbar_drained,
    input  logic         slices_ready,
    input  logic         counter_reply_done,

    input  logic [7:0]   head_parked,         // four bits a lane
    output logic [31:0]  head_stamp,
    output logic [255:0] head_word,
    input  logic [1:0]   taken_valid,
    input  logic [7:0]   taken_parked,
    input  logic [1:0]   dropped_valid,
    input  logic [7:0]   dropped_parked,

    output logic [3:0]   map_enable,
    output logic [3:0]   map_write,
    output logic [43:0]  map_row,
    output logic [38:0]  map_data,

    output logic [1:0]   lookup_valid,
    output logic         lookup_secondary,
    output logic         lookup_bind,
    output logic [7:0]   lookup_bank,         // one-hot, four bits a lane
    output logic [11:0]  lookup_fingerprint,
    output logic [21:0]  lookup_secondary_row,
    output logic [7:0]   lookup_parked,
    output logic [11:0]  bind_index,

    output logic         config_done,
    output logic         snapshot_take,
    output logic         snapshot_request,
    output logic [15:0]  snapshot_tag
);

    localparam int WINDOW_SLOTS = 6;
    localparam int PICK_SLOTS = 4;
    localparam int PAYLOAD_ENTRIES = WINDOW_SLOTS;
    localparam int PARKED_ENTRIES = 16;

    localparam logic [1:0] KIND_ENTRY = 2'd0;
    localparam logic [1:0] KIND_MAP_WRITE = 2'd1;
    localparam logic [1:0] KIND_BIND = 2'd2;
    localparam logic [1:0] KIND_COUNTER_READ = 2'd3;

    typedef struct packed {
        logic [1:0]                 kind;
        logic [3:0]                 bank;       // one-hot
        logic [10:0]                row;
        logic [PAYLOAD_ENTRIES-1:0] pointer;    // one-hot payload entry
        logic [3:0]                 parked;     // parked entry
    } slot_t;

    typedef struct packed {
        logic [5:0]  fingerprint;
        logic [10:0] secondary_row;
    } payload_t;

    typedef struct packed {
        logic [15:0]  stamp;
        logic [127:0] word;
    } parked_t;

    typedef struct packed {
        logic [3:0]  bank;
        logic [5:0]  fingerprint;
        logic [10:0] secondary_row;
        logic [3:0]  parked;
    } lane_t;

    // LOCAL RESET

    logic reset;

    always_ff @(posedge clk) begin
        reset <= reset_in;
    end

    // HEADER CAPTURE AND STAMPING

    logic [15:0] stamp;
    logic [15:0] second_stamp;

    assign second_stamp = frame_quote[0] ? frame_data[15:0] : stamp;

    always_ff @(posedge clk) begin
        if (frame_quote[1]) begin
            stamp <= frame_data[143:128];
        end else if (frame_quote[0]) begin
            stamp <= frame_data[15:0];
        end
    end

    // INCOMING ITEMS

    function automatic logic [1:0] item_kind(input logic entry, input logic [3:0] message_type);
        logic [1:0] kind;
        if (entry) begin
            kind = KIND_ENTRY;
        end else if (message_type == 4'd2) begin
            kind = KIND_MAP_WRITE;
        end else if (message_type == 4'd3) begin
            kind = KIND_BIND;
        end else begin
            kind = KIND_COUNTER_READ;
        end
        return kind;
    endfunction

    slot_t      incoming [2];
    payload_t   incoming_payload [2];
    parked_t    incoming_parked [2];
    logic [1:0] incoming_valid;

    assign incoming_valid = frame_entry | frame_configuration;

    assign incoming[0].kind = item_kind(frame_entry[0], frame_data[127:124]);
    assign incoming[0].bank = 4'b0001 << frame_bank[1:0];
    assign incoming[0].row = frame_row[10:0];
    assign incoming[0].pointer = '0;
    assign incoming[0].parked = '0;
    assign incoming_payload[0].fingerprint = frame_fingerprint[5:0];
    assign incoming_payload[0].secondary_row = frame_secondary_row[10:0];
    assign incoming_parked[0].stamp = stamp;
    assign incoming_parked[0].word = frame_data[127:0];

    assign incoming[1].kind = item_kind(frame_entry[1], frame_data[255:252]);
    assign incoming[1].bank = 4'b0001 << frame_bank[3:2];
    assign incoming[1].row = frame_row[21:11];
    assign incoming[1].pointer = '0;
    assign incoming[1].parked = '0;
    assign incoming_payload[1].fingerprint = frame_fingerprint[11:6];
    assign incoming_payload[1].secondary_row = frame_secondary_row[21:11];
    assign incoming_parked[1].stamp = second_stamp;
    assign incoming_parked[1].word = frame_data[255:128];

    // The items are packed before they reach the window, so that where they
    // land depends on the window alone and not on the framing, which comes
    // late from the ingress.
    slot_t    item [2];
    payload_t item_payload [2];
    parked_t  item_parked [2];

    logic [PAYLOAD_ENTRIES-1:0] first_free;
    logic [PAYLOAD_ENTRIES-1:0] second_free;
    logic [3:0]                 parked_first;
    logic [3:0]                 parked_second;

    always_comb begin
        item[0] = incoming_valid[0] ? incoming[0] : incoming[1];
        item[1] = incoming[1];
        item[0].pointer = first_free;
        item[1].pointer = second_free;
        item[0].parked = parked_first;
        item[1].parked = parked_second;
    end

    assign item_payload[0] = incoming_valid[0] ? incoming_payload[0] : incoming_payload[1];
    assign item_payload[1] = incoming_payload[1];
    assign item_parked[0] = incoming_valid[0] ? incoming_parked[0] : incoming_parked[1];
    assign item_parked[1] = incoming_parked[1];

    // WINDOW STATE

    slot_t                   window [WINDOW_SLOTS];
    slot_t                   window_next [WINDOW_SLOTS];
    logic [WINDOW_SLOTS-1:0] window_load;
    logic [WINDOW_SLOTS-1:0] window_clk;
    logic [2:0]              occupancy;
    logic [2:0]              occupancy_next;
    logic [WINDOW_SLOTS-1:0] occupied;           // slot i holds an item, kept beside the count
    logic                    parked_room;        // two parked entries free


    assign window_room = occupancy <= 3'(WINDOW_SLOTS - 2) && parked_room;

    // ISSUE LIMIT

    // An operation is issued only when the crossbar pair queue can still hold
    // it and every operation ahead of it in the map stages. A replay is issued
    // under the same limit, so the queue never needs room reserved for it.
    // The issue flag is registered: the next cycle's lookup and read stages
    // hold what issues now and what is in the lookup stage now. The map keeps
    // a copy of it and of the replay flag, to take its replays by itself.
    logic       stage_any;
    logic       stage_lookup;
    logic       read_lookup;
    logic       sweeping;
    logic       issue_open;
    logic       replay_valid;
    logic       replay_take;
    logic [3:0] replay_bank;
    logic       issuing;

    assign stage_any = |lookup_valid;
    assign stage_lookup = lookup_valid[1] | (lookup_valid[0] & ~lookup_bind);
    assign read_lookup = read_valid[1] | (read_valid[0] & ~read_bind);


    // PAIR PICK

    logic [PICK_SLOTS-1:0] is_entry;
    logic [PICK_SLOTS-1:0] eligible;
    logic [PICK_SLOTS-1:0] beside_replay;       // eligible and off the replay's bank
    logic [PICK_SLOTS-1:0] first_eligible;
    logic [PICK_SLOTS-1:0] second_eligible;
    logic [PICK_SLOTS-1:0] first_beside;
    logic [PICK_SLOTS-1:0] lane0_pick;
    logic [PICK_SLOTS-1:0] lane1_pick;

    // Only the oldest window entry of each bank may go, and nothing passes a
    // configuration item. Two eligible entries are therefore on two banks.
    always_comb begin
        for (int i = 0; i < PICK_SLOTS; i++) begin
            is_entry[i] = occupied[i] && window[i].kind == KIND_ENTRY;
        end
        for (int i = 0; i < PICK_SLOTS; i++) begin
            eligible[i] = is_entry[i] && issue_open;
            for (int j = 0; j < i; j++) begin
                if (occupied[j] && window[j].kind != KIND_ENTRY) begin
                    eligible[i] = 1'b0;
                end
                if (is_entry[j] && (window[j].bank & window[i].bank) != 4'd0) begin
                    eligible[i] = 1'b0;
                end
            end
            beside_replay[i] = eligible[i] && (window[i].bank & replay_bank) == 4'd0;
        end
    end

    always_comb begin
        first_eligible = '0;
        second_eligible = '0;
        first_beside = '0;
        for (int i = 0; i < PICK_SLOTS; i++) begin
            if (eligible[i] && first_eligible == '0) begin
                first_eligible[i] = 1'b1;
            end else if (eligible[i] && second_eligible == '0) begin
                second_eligible[i] = 1'b1;
            end
            if (beside_replay[i] && first_beside == '0) begin
                first_beside[i] = 1'b1;
            end
        end
    end

    // A pending replay is older than every window entry, so it takes lane 0.
    assign replay_take = replay_valid & issue_open;
    assign lane0_pick = replay_take ? '0 : first_eligible;
    assign lane1_pick = replay_take ? first_beside : second_eligible;

    // CONFIGURATION BARRIER

    logic       head_command;
    logic [1:0] head_kind;
    logic       lookups_settled;
    logic       settled_seen;
    logic       map_write_go;
    logic       bind_go;
    logic       counter_read_go;
    logic       command_go;
    logic       command_release;                // a map write or counter read frees its parked entry

    assign head_command = occupied[0] && window[0].kind != KIND_ENTRY;
    assign head_kind = window[0].kind;
    assign lookups_settled = ~sweeping & ~stage_lookup & ~read_lookup & ~replay_staged & ~replay_valid;

    // COUNTER READ

    // The crossbar's drained flag, registered again here, and the replay
    // queue show a lookup by the fifth cycle after its issue, so a counter
    // read waits for four cycles without issue before it trusts them. A read
    // stays pending until the counters report its reply words sent.
    localparam logic [2:0] READ_QUIET_CYCLES = 3'd4;

    logic [2:0] issue_quiet;                    // cycles since the last issue, saturating
    logic       counter_read_pending;
    logic       drained_seen;

    assign map_write_go = head_command && head_kind == KIND_MAP_WRITE && settled_seen;
    assign bind_go = head_command && head_kind == KIND_BIND && settled_seen && issue_open;
    assign counter_read_go = head_command && head_kind == KIND_COUNTER_READ && settled_seen && issue_quiet == READ_QUIET_CYCLES && drained_seen && !counter_read_pending;
    assign command_go = map_write_go | bind_go | counter_read_go;

    assign snapshot_take = counter_read_go;
    assign command_release = map_write_go | counter_read_go;

    // WINDOW UPDATE

    logic [WINDOW_SLOTS-1:0] removed;
    logic [1:0]              removed_through [WINDOW_SLOTS];
    logic [2:0]              kept;

    always_comb begin
        removed = '0;
        for (int i = 0; i < PICK_SLOTS; i++) begin
            removed[i] = lane0_pick[i] | lane1_pick[i];
        end
        removed[0] = removed[0] | command_go;
        for (int i = 0; i < WINDOW_SLOTS; i++) begin
            if (i == 0) begin
                removed_through[i] = {1'b0, removed[i]};
            end else begin
                removed_through[i] = removed_through[i-1] + {1'b0, removed[i]};
            end
        end
    end

    assign kept = occupancy - {1'b0, removed_through[WINDOW_SLOTS-1]};
    assign occupancy_next = kept + {2'd0, incoming_valid[0]} + {2'd0, incoming_valid[1]};

    slot_t                   next_slot [WINDOW_SLOTS];
    slot_t                   skip_slot [WINDOW_SLOTS];
    logic [WINDOW_SLOTS-1:0] from_next;
    logic [WINDOW_SLOTS-1:0] from_skip;
    logic [WINDOW_SLOTS-1:0] to_first;
    logic [WINDOW_SLOTS-1:0] to_second;

    // Each slot takes the next or the one after when older slots leave. The
    // two free slots behind the kept items take the packed items, and the
    // count says which of them hold one.
    for (genvar j = 0; j < WINDOW_SLOTS; j++) begin : gen_shift
        if (j + 2 < WINDOW_SLOTS) begin : gen_both
            assign next_slot[j] = window[j+1];
            assign skip_slot[j] = window[j+2];
            assign from_next[j] = occupied[j+1] && !removed[j+1] && removed_through[j+1] == 2'd1;
            assign from_skip[j] = occupied[j+2] && !removed[j+2] && removed_through[j+2] == 2'd2;
        end else if (j + 1 < WINDOW_SLOTS) begin : gen_next
            assign next_slot[j] = window[j+1];
            assign skip_slot[j] = '0;
            assign from_next[j] = occupied[j+1] && !removed[j+1] && removed_through[j+1] == 2'd1;
            assign from_skip[j] = 1'b0;
        end else begin : gen_last
            assign next_slot[j] = '0;
            assign skip_slot[j] = '0;
            assign from_next[j] = 1'b0;
            assign from_skip[j] = 1'b0;
        end

        assign to_first[j] = kept == 3'(j);
        assign to_second[j] = kept + 3'd1 == 3'(j);
        assign window_load[j] = from_next[j] | from_skip[j] | (to_first[j] & |incoming_valid) | (to_second[j] & &incoming_valid);
        assign window_next[j] = (from_next[j] ? next_slot[j] : '0)
                              | (from_skip[j] ? skip_slot[j] : '0)
                              | (to_first[j] ? item[0] : '0)
                              | (to_second[j] ? item[1] : '0);
    end

    for (genvar j = 0; j < WINDOW_SLOTS; j++) begin : gen_window
        qt_clock_gate u_gate (
            .clk         (clk),
            .enable      (window_load[j] | reset),
            .test_enable (scan_en),
            .gated_clk   (window_clk[j])
        );

        slot_t held;

        always_ff @(posedge window_clk[j]) begin
            held <= window_next[j];
        end

        assign window[j] = held;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            occupancy <= 3'd0;
            occupied <= '0;
        end else begin
            occupancy <= occupancy_next;
            for (int i = 0; i < WINDOW_SLOTS; i++) begin
                occupied[i] <= occupancy_next > 3'(i);
            end
        end
    end

    // PAYLOAD STORE

    // The lookup fields stay in one entry from arrival to issue, and only the
    // slots shift, each with a pointer to its entry. An entry is busy while an
    // occupied slot points at it, so one freed by an issue is taken again from
    // the next cycle on. Items arrive only while window_room holds, with four
    // slots or fewer taken, so at least two entries are free for them.
    payload_t                   payload [PAYLOAD_ENTRIES];
    logic [PAYLOAD_ENTRIES-1:0] payload_busy;
    logic [PAYLOAD_ENTRIES-1:0] payload_write;
    logic [PAYLOAD_ENTRIES-1:0] payload_clk;

    always_comb begin
        payload_busy = '0;
        for (int i = 0; i < WINDOW_SLOTS; i++) begin
            if (occupied[i]) begin
                payload_busy = payload_busy | window[i].pointer;
            end
        end
    end

    always_comb begin
        first_free = '0;
        second_free = '0;
        for (int e = 0; e < PAYLOAD_ENTRIES; e++) begin
            if (!payload_busy[e] && first_free == '0) begin
                first_free[e] = 1'b1;
            end else if (!payload_busy[e] && second_free == '0) begin
                second_free[e] = 1'b1;
            end
        end
    end

    assign payload_write = (first_free & {PAYLOAD_ENTRIES{|incoming_valid}}) | (second_free & {PAYLOAD_ENTRIES{&incoming_valid}});

    for (genvar e = 0; e < PAYLOAD_ENTRIES; e++) begin : gen_payload
        qt_clock_gate u_gate (
            .clk         (clk),
            .enable      (payload_write[e] | reset),
            .test_enable (scan_en),
            .gated_clk   (payload_clk[e])
        );

        payload_t held;

        always_ff @(posedge payload_clk[e]) begin
            held <= first_free[e] ? item_payload[0] : item_payload[1];
        end

        assign payload[e] = held;
    end

    // PARKED STORE

    // The stamp and the word of an item are written once into a parked entry
    // and stay there until the crossbar head takes them, so only the entry's
    // number travels with the lane through the map and the pair queue. An
    // entry is freed when the head takes its lane, when its lookup misses or
    // when its command goes. Binds are freed by the head like entries. Items
    // are taken only while two entries are free. The sustained workload holds
    // at most 12 entries, so 16 leave its intake alone, and only a long run
    // of replays waits on the store.
    logic [PARKED_ENTRIES-1:0] parked_busy;
    logic [PARKED_ENTRIES-1:0] parked_first_free;
    logic [PARKED_ENTRIES-1:0] parked_second_free;
    logic [PARKED_ENTRIES-1:0] parked_write;
    logic [PARKED_ENTRIES-1:0] parked_release;
    logic [53:0]               command_word;    // fields of the window head's command

    always_comb begin
        parked_first_free = '0;
        parked_second_free = '0;
        parked_first = '0;
        parked_second = '0;
        for (int e = 0; e < PARKED_ENTRIES; e++) begin
            if (!parked_busy[e] && parked_first_free == '0) begin
                parked_first_free[e] = 1'b1;
                parked_first = 4'(e);
            end else if (!parked_busy[e] && parked_second_free == '0) begin
                parked_second_free[e] = 1'b1;
                parked_second = 4'(e);
            end
        end
    end

    assign parked_write = (parked_first_free & {PARKED_ENTRIES{|incoming_valid}}) | (parked_second_free & {PARKED_ENTRIES{&incoming_valid}});

    always_comb begin
        for (int e = 0; e < PARKED_ENTRIES; e++) begin
            parked_release[e] = (command_release && window[0].parked == 4'(e))
                              || (taken_valid[0] && taken_parked[3:0] == 4'(e))
                              || (taken_valid[1] && taken_parked[7:4] == 4'(e))
                              || (dropped_valid[0] && dropped_parked[3:0] == 4'(e))
                              || (dropped_valid[1] && dropped_parked[7:4] == 4'(e));
        end
    end

    // The room flag is taken from the next busy flags, so it is exact.
    logic [PARKED_ENTRIES-1:0] parked_busy_next;
    logic                      one_free_next;
    logic                      two_free_next;

    assign parked_busy_next = (parked_busy & ~parked_release) | parked_write;

    always_comb begin
        one_free_next = 1'b0;
        two_free_next = 1'b0;
        for (int e = 0; e < PARKED_ENTRIES; e++) begin
            if (!parked_busy_next[e]) begin
                two_free_next = two_free_next | one_free_next;
                one_free_next = 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            parked_busy <= '0;
            parked_room <= 1'b1;
        end else begin
            parked_busy <= parked_busy_next;
            parked_room <= two_free_next;
        end
    end

    // The store module keeps its border through synthesis. Optimized across
    // it, the selects were pulled into the crossbar, and every entry bit
    // crossed the west map bank, more wires than the router could fit there.
    qt_parked_store #(
        .ENTRIES (PARKED_ENTRIES)
    ) u_parked (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (scan_en),
        .write          (parked_write),
        .first_free     (parked_first_free),
        .second_free    (parked_second_free),
        .first_item     (item_parked[0]),
        .second_item    (item_parked[1]),
        .head_parked    (head_parked),
        .head_stamp     (head_stamp),
        .head_word      (head_word),
        .command_read   (head_command),
        .command_parked (window[0].parked),
        .command_word   (command_word)
    );

    // LANE SELECT

    lane_t                      lane0_next;
    lane_t                      lane1_next;
    logic [PAYLOAD_ENTRIES-1:0] lane0_entry;
    logic [PAYLOAD_ENTRIES-1:0] lane1_entry;
    logic [1:0]                 lane_issue;
    logic [11:0]                bind_index_next;

    assign lane_issue[0] = replay_take | (|lane0_pick) | bind_go;
    assign lane_issue[1] = |lane1_pick;
    assign bind_index_next = command_word[43:32];

    always_comb begin
        lane0_entry = '0;
        lane1_entry = '0;
        for (int i = 0; i < PICK_SLOTS; i++) begin
            if (lane0_pick[i]) begin
                lane0_entry = lane0_entry | window[i].pointer;
            end
            if (lane1_pick[i]) begin
                lane1_entry = lane1_entry | window[i].pointer;
            end
        end
    end

    always_comb begin
        lane0_next = '0;
        lane1_next = '0;
        if (replay_take) begin
            lane0_next.bank = replay_bank;
            lane0_next.fingerprint = replay_fingerprint;
            lane0_next.parked = replay_parked;
        end
        if (bind_go) begin
            lane0_next.parked = window[0].parked;
        end
        for (int i = 0; i < PICK_SLOTS; i++) begin
            if (lane0_pick[i]) begin
                lane0_next.bank = lane0_next.bank | window[i].bank;
                lane0_next.parked = lane0_next.parked | window[i].parked;
            end
            if (lane1_pick[i]) begin
                lane1_next.bank = lane1_next.bank | window[i].bank;
                lane1_next.parked = lane1_next.parked | window[i].parked;
            end
        end
        for (int e = 0; e < PAYLOAD_ENTRIES; e++) begin
            if (lane0_entry[e]) begin
                lane0_next.fingerprint = lane0_next.fingerprint | payload[e].fingerprint;
                lane0_next.secondary_row = lane0_next.secondary_row | payload[e].secondary_row;
            end
            if (lane1_entry[e]) begin
                lane1_next.fingerprint = lane1_next.fingerprint | payload[e].fingerprint;
                lane1_next.secondary_row = lane1_next.secondary_row | payload[e].secondary_row;
            end
        end
    end

    // REPLAY FLAG

    always_ff @(posedge clk) begin
        if (reset) begin
            replay_valid <= 1'b0;
        end else begin
            replay_valid <= replay_valid_next;
        end
    end

    always_ff @(posedge clk) begin
        replay_bank <= replay_bank_next;
    end

    // ISSUE FLAG

    logic lookup_issuing;
    logic issue_room_next;
    logic sweeping_next;

    assign issuing = |lane_issue;
    assign lookup_issuing = lane_issue[1] | replay_take | (|lane0_pick);

    always_comb begin
        case ({issuing, stage_any})
            2'b00: issue_room_next = pair_free_next[0];
            2'b11: issue_room_next = pair_free_next[2];
            default: issue_room_next = pair_free_next[1];
        endcase
    end

    assign issue_open_next = issue_room_next & ~sweeping_next & ~reset;

    always_ff @(posedge clk) begin
        issue_open <= issue_open_next;
    end

    // SETTLED STATE

    // Commands go on the settled state of the cycle before, when no lookup
    // was issued in it, so that the map's flags stay off the window update.
    // No lookup can enter the map stages in between, so the state still
    // holds. Binds are no lookups and can still go every cycle.
    always_ff @(posedge clk) begin
        if (reset) begin
            settled_seen <= 1'b0;
        end else begin
            settled_seen <= lookups_settled & ~lookup_issuing;
        end
    end

    // COUNTER READ STATE

    always_ff @(posedge clk) begin
        if (reset) begin
            issue_quiet <= 3'd0;
            drained_seen <= 1'b0;
            counter_read_pending <= 1'b0;
            config_done <= 1'b0;
            snapshot_request <= 1'b0;
        end else begin
            if (issuing) begin
                issue_quiet <= 3'd0;
            end else if (issue_quiet != READ_QUIET_CYCLES) begin
                issue_quiet <= issue_quiet + 3'd1;
            end
            drained_seen <= crossbar_drained;
            if (counter_read_go) begin
                counter_read_pending <= 1'b1;
            end else if (counter_reply_done) begin
                counter_read_pending <= 1'b0;
            end
            config_done <= command_go;
            snapshot_request <= counter_read_go;
        end
    end

    always_ff @(posedge clk) begin
        if (counter_read_go) begin
            snapshot_tag <= command_word[15:0];
        end
    end

    // LANE REGISTERS

    lane_t stage_lane0;
    lane_t stage_lane1;
    logic  lane0_clk;
    logic  lane1_clk;

    qt_clock_gate u_lane0_gate (
        .clk         (clk),
        .enable      (lane_issue[0] | reset),
        .test_enable (scan_en),
        .gated_clk   (lane0_clk)
    );

    qt_clock_gate u_lane1_gate (
        .clk         (clk),
        .enable      (lane_issue[1] | reset),
        .test_enable (scan_en),
        .gated_clk   (lane1_clk)
    );

    always_ff @(posedge lane0_clk) begin
        stage_lane0 <= lane0_next;
        bind_index <= bind_index_next;
    end

    always_ff @(posedge lane1_clk) begin
        stage_lane1 <= lane1_next;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            lookup_valid <= 2'b00;
            lookup_secondary <= 1'b0;
            lookup_bind <= 1'b0;
        end else begin
            lookup_valid <= lane_issue;
            lookup_secondary <= replay_take;
            lookup_bind <= bind_go;
        end
    end

    assign lookup_bank = {stage_lane1.bank, stage_lane0.bank};
    assign lookup_fingerprint = {stage_lane1.fingerprint, stage_lane0.fingerprint};
    assign lookup_secondary_row = {stage_lane1.secondary_row, stage_lane0.secondary_row};
    assign lookup_parked = {stage_lane1.parked, stage_lane0.parked};

    // MAP SWEEP

    logic [10:0] sweep_row;

    assign sweeping_next = reset | (sweeping & sweep_row != 11'd2047);

    always_ff @(posedge clk) begin
        sweeping <= sweeping_next;
        if (reset) begin
            sweep_row <= 11'd0;
        end else if (sweeping) begin
            sweep_row <= sweep_row + 11'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            sweep_done <= 1'b0;
        end else if (!sweeping && slices_ready) begin
            sweep_done <= 1'b1;
        end
    end

    // MAP ADDRESS REGISTERS

    logic [1:0]  write_bank;
    logic [3:0]  enable_next;
    logic [3:0]  write_next;
    logic [10:0] row_next [4];
    logic        data_clk;

    assign write_bank = command_word[53:52];

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            enable_next[b] = sweeping;
            write_next[b] = sweeping;
            row_next[b] = sweeping ? sweep_row : 11'd0;
            if (replay_take && replay_bank[b]) begin
                enable_next[b] = 1'b1;
                row_next[b] = row_next[b] | replay_row;
            end
            if (map_write_go && write_bank == 2'(b)) begin
                enable_next[b] = 1'b1;
                write_next[b] = 1'b1;
                row_next[b] = row_next[b] | command_word[50:40];
            end
            for (int i = 0; i < PICK_SLOTS; i++) begin
                if ((lane0_pick[i] || lane1_pick[i]) && window[i].bank[b]) begin
                    enable_next[b] = 1'b1;
                    row_next[b] = row_next[b] | window[i].row;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            map_enable <= 4'd0;
            map_write <= 4'd0;
        end else begin
            map_enable <= enable_next;
            map_write <= write_next;
        end
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < 4; b++) begin
            map_row[11*b +: 11] <= row_next[b];
        end
    end

    qt_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (sweeping | map_write_go | reset),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
        map_data <= sweeping ? 39'd0 : command_word[38:0];
    end

    // ASSERTIONS
    // As in the map, the check waits for the first reset, after which every
    // arriving item must find a free parked entry.
    logic [15:0] reset_mark;

    always_ff @(posedge clk) begin
        if (reset) begin
            reset_mark <= 16'hc3a5;
        end
    end

    parked_entry_free: assert property (@(posedge clk) disable iff (reset !== 1'b0) (reset_mark === 16'hc3a5) |-> ((|incoming_valid) -> parked_first_free != '0) && ((&incoming_valid) -> parked_second_free != '0));

endmodule
