// Crossbar pair queue, slice credits, lane transit registers and the band registers at the slice ports.
module qt_xbar #(
    parameter int SLICE_QUEUE_DEPTH = 8,
    parameter int EVENT_WIDTH = 29
) (
    input  logic                   clk,
    input  logic                   reset_in,             // root of the domain reset
    output logic                   west_reset,           // reset transit to the map and the west units
    input  logic                   scan_en,

    input  logic                   result_present,
    input  logic [1:0]             result_valid,
    input  logic                   result_bind,
    input  logic [23:0]            result_index,
    input  logic [23:0]            result_second,
    input  logic [1:0]             result_first,
    input  logic [7:0]             result_parked,        // four bits a lane
    output logic [7:0]             head_parked,
    input  logic [31:0]            head_stamp,
    input  logic [255:0]           head_word,
    output logic [1:0]             taken_valid,          // lanes that the head took last cycle
    output logic [7:0]             taken_parked,
    output logic [2:0]             pair_free_next,       // bit k: at least k+1 pairs free next cycle, sends aside
    output logic                   drained,
    output logic                   slices_ready,

    input  logic                   snapshot_request,
    input  logic [15:0]            snapshot_tag,

    input  logic [EVENT_WIDTH-1:0] counter_event,
    output logic [EVENT_WIDTH-1:0] band_counter_event,
    input  logic                   reply_done,
    output logic                   band_reply_done,
    input  logic                   sweep_done,
    output logic                   band_sweep_done,

    input  logic [3:0]             query_valid,
    input  logic [39:0]            query_index,
    output logic [3:0]             answer_valid,
    output logic [39:0]            answer_index,
    output logic [511:0]           answer_data,

    output logic [3:0]             slice_reset,
    output logic [7:0]             slice_lane_valid,     // two bits a slice
    output logic [1:0]             band_bind,            // lane 0 of the north and south band
    output logic [39:0]            band_index,           // two lanes a band
    output logic [63:0]            band_stamp,
    output logic [511:0]           band_word,
    input  logic [7:0]             slice_lane_credit,
    output logic [3:0]             slice_query_valid,
    output logic [39:0]            slice_query_index,
    input  logic [3:0]             slice_answer_valid,
    input  logic [39:0]            slice_answer_index,
    input  logic [511:0]           slice_answer_data,
    output logic [1:0]             band_snapshot,
    output logic [31:0]            band_snapshot_tag,
    input  logic [3:0]             slice_idle,
    input  logic [3:0]             slice_init_done
);

    // A slice drops its idle register at the edge that takes a lane, and
    // idle_seen follows one edge later. Two quiet cycles after the last lane
    // cover that with a cycle to spare.
    localparam logic [2:0] SETTLE_CYCLES = 3'd2;

    // The issue limit counts a sent pair for one cycle more, so that it does
    // not wait for the send decision. Five pairs then cover the two in the
    // map stages, the pair being issued, the head and the pair just sent, so
    // a pair can issue every cycle. The head has its own register and four
    // slots queue behind it.
    localparam int PAIR_SLOTS = 5;
    localparam int QUEUE_SLOTS = PAIR_SLOTS - 1;

    // A queued pair keeps both candidate indexes of each lane and the flag
    // that picks one, and the band registers take the chosen index. The stamp
    // and the word wait in the expander's parked store, and the pair keeps
    // their entry numbers.
    typedef struct packed {
        logic         binding;
        logic [1:0]   first;
        logic [11:0]  index0;
        logic [11:0]  second0;
        logic [11:0]  index1;
        logic [11:0]  second1;
        logic [3:0]   parked0;
        logic [3:0]   parked1;
    } pair_t;

    // The head and the band registers keep the slice-local indexes only.
    typedef struct packed {
        logic         binding;
        logic [1:0]   first;
        logic [9:0]   index0;
        logic [9:0]   second0;
        logic [9:0]   index1;
        logic [9:0]   second1;
        logic [15:0]  stamp0;
        logic [15:0]  stamp1;
        logic [127:0] word0;
        logic [127:0] word1;
    } head_t;

    typedef struct packed {
        logic [9:0]   index;
        logic [15:0]  stamp;
        logic [127:0] word;
    } lane_t;

    // A bind carries the series ID in the top of its word and zeros below.
    function automatic head_t head_of(input pair_t pair, input logic [31:0] stamp, input logic [255:0] word);
        head_t head;
        head.binding = pair.binding;
        head.first = pair.first;
        head.index0 = pair.index0[9:0];
        head.second0 = pair.second0[9:0];
        head.index1 = pair.index1[9:0];
        head.second1 = pair.second1[9:0];
        head.stamp0 = pair.binding ? 16'd0 : stamp[15:0];
        head.stamp1 = stamp[31:16];
        head.word0 = pair.binding ? {word[31:0], 96'd0} : word[127:0];
        head.word1 = word[255:128];
        return head;
    endfunction

    // LOCAL RESET

    // The bands hold the transit stage of the domain reset. The column logic
    // takes its local reset from the north band's transit register.
    logic       reset;
    logic [1:0] band_local_reset;

    always_ff @(posedge clk) begin
        reset <= west_reset;
    end

    // PAIR QUEUE

    head_t                  head;
    logic [3:0]             head_to [2];         // one-hot slice of each head lane
    logic                   head_present;
    logic                   head_clk;
    pair_t                  queue_slot [QUEUE_SLOTS];
    logic [1:0]             queue_lanes [QUEUE_SLOTS];
    logic [QUEUE_SLOTS-1:0] queue_clk;
    logic [QUEUE_SLOTS-1:0] from_above;
    logic [QUEUE_SLOTS-1:0] from_result;
    logic [2:0]             queue_count;         // pairs behind the head
    logic [2:0]             write_base;
    logic [2:0]             pair_count;
    logic                   push;
    logic                   send;
    logic                   empty_after;         // nothing is left at the head after this cycle
    logic                   queue_pop;
    pair_t                  result_pair;

    assign result_pair.binding = result_bind;
    assign result_pair.first = result_first;
    assign result_pair.index0 = result_index[11:0];
    assign result_pair.second0 = result_second[11:0];
    assign result_pair.index1 = result_index[23:12];
    assign result_pair.second1 = result_second[23:12];
    assign result_pair.parked0 = result_parked[3:0];
    assign result_pair.parked1 = result_parked[7:4];

    // Every pair from the map takes a place, because the queue's controls
    // must not wait for the compare. A pair whose lanes all missed or went to
    // replay is dropped when it reaches the head.
    assign push = result_present;
    assign empty_after = (queue_count == 3'd0) && (send || !head_present);
    assign queue_pop = send && queue_count != 3'd0;
    assign write_base = queue_count - {2'd0, queue_pop};

    // The queue shifts towards slot 0, so the next head always sits in slot 0
    // and the head register needs only a two-way select. The lane flags of a
    // slot count only below queue_count, so they need no reset.
    for (genvar p = 0; p < QUEUE_SLOTS; p++) begin : gen_pair
        pair_t      held;
        logic [1:0] lanes;

        if (p + 1 < QUEUE_SLOTS) begin : gen_above
            assign from_above[p] = queue_pop && queue_count > 3'(p + 1);
        end else begin : gen_top
            assign from_above[p] = 1'b0;
        end

        assign from_result[p] = result_present && !empty_after && write_base == 3'(p);

        qt_clock_gate u_gate (
            .clk         (clk),
            .enable      (from_above[p] | from_result[p] | reset),
            .test_enable (scan_en),
            .gated_clk   (queue_clk[p])
        );

        // The select takes the arriving pair only for a slot that it is
        // written to, so that the input of an idle slot stays still instead
        // of following the map's results.
        if (p + 1 < QUEUE_SLOTS) begin : gen_shift
            always_ff @(posedge queue_clk[p]) begin
                held <= from_result[p] ? result_pair : queue_slot[p+1];
                lanes <= from_result[p] ? result_valid : queue_lanes[p+1];
            end
        end else begin : gen_last
            always_ff @(posedge queue_clk[p]) begin
                held <= result_pair;
                lanes <= result_valid;
            end
        end

        assign queue_slot[p] = held;
        assign queue_lanes[p] = lanes;
    end

    // A queue that empties takes the arriving pair into the head. The head's
    // lane flags count only while head_present is set. The head loads from
    // the arriving pair only when the queue is empty and from slot 0 only
    // when it is not, so the registered count selects the source and the
    // late send decision drives only the load.
    logic  queue_empty;
    logic  head_take;
    pair_t head_source;

    assign queue_empty = queue_count == 3'd0;
    assign head_take = (empty_after & result_present) | queue_pop;
    assign head_source = queue_empty ? result_pair : queue_slot[0];
    assign head_parked = {head_source.parked1, head_source.parked0};

    qt_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_take | reset),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
        head <= head_of(head_source, head_stamp, head_word);
        taken_parked <= head_parked;
    end

    // The lanes that the head takes free their parked entries. A lane that
    // missed or went to replay is not valid here and keeps its entry.
    always_ff @(posedge clk) begin
        if (reset) begin
            taken_valid <= 2'b00;
        end else if (head_take) begin
            taken_valid <= queue_empty ? result_valid : queue_lanes[0];
        end else begin
            taken_valid <= 2'b00;
        end
    end

    // The fields that steer the head have a copy of their own, away from the
    // wide load of the band registers on the head register. Its candidate
    // slices are kept decoded, and only the late lane and choice flags are
    // left to apply.
    typedef struct packed {
        logic [1:0] lanes;
        logic [1:0] first;
        logic [3:0] index0;
        logic [3:0] second0;
        logic [3:0] index1;
        logic [3:0] second1;
    } steer_t;

    function automatic steer_t steer_of(input logic [1:0] lanes, input logic [1:0] first, input logic [7:0] slices);
        steer_t steer;
        steer.lanes = lanes;
        steer.first = first;
        steer.index0 = 4'b0001 << slices[1:0];
        steer.second0 = 4'b0001 << slices[3:2];
        steer.index1 = 4'b0001 << slices[5:4];
        steer.second1 = 4'b0001 << slices[7:6];
        return steer;
    endfunction

    steer_t head_steer;

    always_ff @(posedge head_clk) begin
        head_steer <= queue_empty
                    ? steer_of(result_valid, result_first, {result_second[23:22], result_index[23:22], result_second[11:10], result_index[11:10]})
                    : steer_of(queue_lanes[0], queue_slot[0].first, {queue_slot[0].second1[11:10], queue_slot[0].index1[11:10], queue_slot[0].second0[11:10], queue_slot[0].index0[11:10]});
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            head_present <= 1'b0;
        end else if (empty_after) begin
            head_present <= push;
        end else if (send) begin
            head_present <= 1'b1;
        end
    end

    // The lane flags and the index choice arrive late from the compare, so
    // they are registered as they are and decoded here.
    assign head_to[0] = head_steer.lanes[0] ? (head_steer.first[0] ? head_steer.index0 : head_steer.second0) : 4'd0;
    assign head_to[1] = head_steer.lanes[1] ? (head_steer.first[1] ? head_steer.index1 : head_steer.second1) : 4'd0;

    // The free count for the expander leaves out this cycle's send.
    logic [2:0] count_stay;
    logic [2:0] pair_count_next;

    assign count_stay = pair_count + {2'd0, push};
    assign pair_count_next = count_stay - {2'd0, send};

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            pair_free_next[k] = count_stay <= 3'(PAIR_SLOTS - 1 - k);
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            queue_count <= 3'd0;
            pair_count <= 3'd0;
        end else begin
            queue_count <= write_base + {2'd0, push && !empty_after};
            pair_count <= pair_count_next;
        end
    end

    // SLICE CREDITS

    logic [3:0] credit [4];
    logic [3:0] credit_some;                    // at least one credit
    logic [3:0] credit_two;                     // at least two credits
    logic [1:0] credit_returned [4];
    logic [3:0] credit_ok;

    // The three possible next counts and their flags come from registers
    // alone, so the late send decision only selects among them.
    for (genvar s = 0; s < 4; s++) begin : gen_credit
        logic       need_one;
        logic       need_two;
        logic [3:0] credit_base;
        logic [3:0] credit_less_one;
        logic [3:0] credit_less_two;

        assign need_one = head_to[0][s] ^ head_to[1][s];
        assign need_two = head_to[0][s] & head_to[1][s];
        assign credit_ok[s] = need_two ? credit_two[s] : (!need_one || credit_some[s]);

        assign credit_base = credit[s] + {2'd0, credit_returned[s]};
        assign credit_less_one = credit_base - 4'd1;
        assign credit_less_two = credit_base - 4'd2;

        always_ff @(posedge clk) begin
            if (reset) begin
                credit[s] <= 4'(SLICE_QUEUE_DEPTH);
                credit_some[s] <= 1'b1;
                credit_two[s] <= 1'b1;
            end else if (send && need_two) begin
                credit[s] <= credit_less_two;
                credit_some[s] <= credit_less_two != 4'd0;
                credit_two[s] <= credit_less_two >= 4'd2;
            end else if (send && need_one) begin
                credit[s] <= credit_less_one;
                credit_some[s] <= credit_less_one != 4'd0;
                credit_two[s] <= credit_less_one >= 4'd2;
            end else begin
                credit[s] <= credit_base;
                credit_some[s] <= credit_base != 4'd0;
                credit_two[s] <= credit_base >= 4'd2;
            end
        end
    end

    // Both lanes of a pair go together or wait together, which keeps the
    // order of two entries of one series that sit in consecutive pairs. A
    // head without lanes needs no credit and leaves at once.
    assign send = head_present && (&credit_ok);

    // BANDS

    lane_t      head_lane [2];
    logic [7:0] lane_go;                        // two lanes a slice, sent this cycle
    logic [3:0] lane_load;                      // two lanes a band
    logic [3:0] lane_clk;
    logic [3:0] idle_seen;
    logic [3:0] init_done_seen;

    // Each lane of a band register takes its lane of the head whenever that
    // lane goes to a slice of the band, sent or not, so that the late send
    // decision reaches the bands only as the eight lane flags. A pair that
    // waits is loaded again. The other lane keeps older data, which no slice
    // reads without its lane_valid.
    for (genvar k = 0; k < 2; k++) begin : gen_lane_go
        for (genvar t = 0; t < 4; t++) begin : gen_slice
            assign lane_go[2*t+k] = send && head_to[k][t];
        end
    end

    assign head_lane[0].index = head.first[0] ? head.index0 : head.second0;
    assign head_lane[0].stamp = head.stamp0;
    assign head_lane[0].word = head.word0;
    assign head_lane[1].index = head.first[1] ? head.index1 : head.second1;
    assign head_lane[1].stamp = head.stamp1;
    assign head_lane[1].word = head.word1;

    // Band b serves slices 2b and 2b+1. The lane registers of both bands stand
    // with the head in the logic column, and every other register that meets
    // a slice port stands in the band of its slice.
    for (genvar b = 0; b < 2; b++) begin : gen_band
        logic       reset_transit;
        logic       band_reset;
        logic       bind_held;                  // the bind flag goes with lane 0
        logic [3:0] lane_valid;                 // two lanes for each slice of the band
        logic [1:0] slice_reset_held;
        logic [1:0] query_valid_held;
        logic [9:0] query_index_held [2];
        logic [1:0] credit_held [2];
        logic [1:0] idle_held;
        logic [1:0] init_done_held;
        logic       snapshot_held;
        logic [15:0] snapshot_tag_held;

        // Reset transit and local reset of the band
        always_ff @(posedge clk) begin
            reset_transit <= reset_in;
            band_reset <= reset_transit;
            slice_reset_held <= {2{band_reset}};
        end

        assign band_local_reset[b] = band_reset;
        assign slice_reset[2*b +: 2] = slice_reset_held;

        // Lane registers
        for (genvar k = 0; k < 2; k++) begin : gen_lane
            lane_t held;

            assign lane_load[2*b+k] = head_present && |head_to[k][2*b +: 2];

            qt_clock_gate u_gate (
                .clk         (clk),
                .enable      (lane_load[2*b+k] | band_reset),
                .test_enable (scan_en),
                .gated_clk   (lane_clk[2*b+k])
            );

            always_ff @(posedge lane_clk[2*b+k]) begin
                held <= head_lane[k];
            end

            assign band_index[20*b+10*k +: 10] = held.index;
            assign band_stamp[32*b+16*k +: 16] = held.stamp;
            assign band_word[256*b+128*k +: 128] = held.word;
        end

        always_ff @(posedge lane_clk[2*b]) begin
            bind_held <= head.binding;
        end

        assign band_bind[b] = bind_held;

        always_ff @(posedge clk) begin
            if (band_reset) begin
                lane_valid <= 4'd0;
            end else begin
                lane_valid <= lane_go[4*b +: 4];
            end
        end

        assign slice_lane_valid[4*b +: 4] = lane_valid;

        // Credits and status from the slices
        always_ff @(posedge clk) begin
            if (band_reset) begin
                credit_held[0] <= 2'd0;
                credit_held[1] <= 2'd0;
                idle_held <= 2'd0;
                init_done_held <= 2'd0;
            end else begin
                credit_held[0] <= slice_lane_credit[4*b +: 2];
                credit_held[1] <= slice_lane_credit[4*b+2 +: 2];
                idle_held <= slice_idle[2*b +: 2];
                init_done_held <= slice_init_done[2*b +: 2];
            end
        end

        assign credit_returned[2*b] = credit_held[0];
        assign credit_returned[2*b+1] = credit_held[1];
        assign idle_seen[2*b +: 2] = idle_held;
        assign init_done_seen[2*b +: 2] = init_done_held;

        // Counter snapshot
        always_ff @(posedge clk) begin
            if (band_reset) begin
                snapshot_held <= 1'b0;
            end else begin
                snapshot_held <= snapshot_request;
            end
        end

        always_ff @(posedge clk) begin
            snapshot_tag_held <= snapshot_tag;
        end

        assign band_snapshot[b] = snapshot_held;
        assign band_snapshot_tag[16*b +: 16] = snapshot_tag_held;

        // Queries
        always_ff @(posedge clk) begin
            if (band_reset) begin
                query_valid_held <= 2'd0;
            end else begin
                query_valid_held <= query_valid[2*b +: 2];
            end
        end

        always_ff @(posedge clk) begin
            query_index_held[0] <= query_index[20*b +: 10];
            query_index_held[1] <= query_index[20*b+10 +: 10];
        end

        assign slice_query_valid[2*b +: 2] = query_valid_held;
        assign slice_query_index[20*b +: 10] = query_index_held[0];
        assign slice_query_index[20*b+10 +: 10] = query_index_held[1];

        // The north band also carries the signals between the west and the
        // east region, which have no other way round the slice block.
        if (b == 0) begin : gen_north
            logic [EVENT_WIDTH-1:0] event_held;
            logic                   reply_done_held;
            logic                   sweep_done_held;

            always_ff @(posedge clk) begin
                event_held <= counter_event;
                reply_done_held <= reply_done;
                sweep_done_held <= sweep_done;
            end

            assign west_reset = reset_transit;
            assign band_counter_event = event_held;
            assign band_reply_done = reply_done_held;
            assign band_sweep_done = sweep_done_held;
        end
    end

    // SLICE CONTROL

    logic [2:0] quiet;

    always_ff @(posedge clk) begin
        if (reset) begin
            quiet <= 3'd0;
            drained <= 1'b0;
        end else begin
            if (slice_lane_valid != 8'd0) begin
                quiet <= 3'd0;
            end else if (quiet != SETTLE_CYCLES) begin
                quiet <= quiet + 3'd1;
            end
            drained <= (pair_count == 3'd0) && (slice_lane_valid == 8'd0) && (quiet == SETTLE_CYCLES) && (&idle_seen);
        end
    end

    assign slices_ready = &init_done_seen;

    // ANSWER TRANSIT REGISTERS

    // The answer registers of a slice stand in its band as well.
    for (genvar s = 0; s < 4; s++) begin : gen_answer
        logic         answer_clk;
        logic         held_valid;
        logic [9:0]   held_index;
        logic [127:0] held_data;

        always_ff @(posedge clk) begin
            if (band_local_reset[s/2]) begin
                held_valid <= 1'b0;
            end else begin
                held_valid <= slice_answer_valid[s];
            end
        end

        qt_clock_gate u_gate (
            .clk         (clk),
            .enable      (slice_answer_valid[s] | band_local_reset[s/2]),
            .test_enable (scan_en),
            .gated_clk   (answer_clk)
        );

        always_ff @(posedge answer_clk) begin
            held_index <= slice_answer_index[10*s +: 10];
            held_data <= slice_answer_data[128*s +: 128];
        end

        assign answer_valid[s] = held_valid;
        assign answer_index[10*s +: 10] = held_index;
        assign answer_data[128*s +: 128] = held_data;
    end

endmodule
