// Crossbar pair queue, slice credits and the band registers at the slice ports.
module qt_xbar #(
    parameter int SLICE_QUEUE_DEPTH = 8
) (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    input  logic         result_present,
    input  logic [1:0]   result_valid,
    input  logic         result_bind,
    input  logic [23:0]  result_index,
    input  logic [31:0]  result_stamp,
    input  logic [255:0] result_word,
    output logic [2:0]   pair_space,
    output logic         drained,
    output logic         slices_ready,

    input  logic         snapshot_take,
    input  logic [15:0]  snapshot_tag,

    input  logic [3:0]   query_valid,
    input  logic [39:0]  query_index,
    output logic [3:0]   answer_valid,
    output logic [39:0]  answer_index,
    output logic [511:0] answer_data,

    output logic [3:0]   slice_reset,
    output logic [7:0]   slice_lane_valid,      // two bits a slice
    output logic [1:0]   band_bind,             // lane 0 of the north and south band
    output logic [39:0]  band_index,            // two lanes a band
    output logic [63:0]  band_stamp,
    output logic [511:0] band_word,
    input  logic [7:0]   slice_lane_credit,
    output logic [3:0]   slice_query_valid,
    output logic [39:0]  slice_query_index,
    input  logic [3:0]   slice_answer_valid,
    input  logic [39:0]  slice_answer_index,
    input  logic [511:0] slice_answer_data,
    output logic [1:0]   band_snapshot,
    output logic [31:0]  band_snapshot_tag,
    input  logic [3:0]   slice_idle,
    input  logic [3:0]   slice_init_done
);

    // A slice drops its idle register at the edge that takes a lane, and
    // idle_seen follows one edge later. Two quiet cycles after the last lane
    // cover that with a cycle to spare.
    localparam logic [2:0] SETTLE_CYCLES = 3'd2;

    // Four slots cover the two pairs in the map stages, the pair being issued
    // and the pair waiting at the head, so a pair can issue every cycle.
    localparam int PAIR_SLOTS = 4;

    typedef struct packed {
        logic         binding;
        logic [11:0]  index0;
        logic [11:0]  index1;
        logic [15:0]  stamp0;
        logic [15:0]  stamp1;
        logic [127:0] word0;
        logic [127:0] word1;
    } pair_t;

    // PAIR QUEUE

    pair_t                 pair_slot [PAIR_SLOTS];
    logic [1:0]            pair_lanes [PAIR_SLOTS];
    logic [PAIR_SLOTS-1:0] pair_clk;
    logic [PAIR_SLOTS-1:0] pair_write;
    logic [1:0]            pair_head;
    logic [1:0]            pair_tail;
    logic [2:0]            pair_count;
    logic                  push;
    logic                  send;
    pair_t                 result_pair;

    assign result_pair.binding = result_bind;
    assign result_pair.index0 = result_index[11:0];
    assign result_pair.index1 = result_index[23:12];
    assign result_pair.stamp0 = result_stamp[15:0];
    assign result_pair.stamp1 = result_stamp[31:16];
    assign result_pair.word0 = result_word[127:0];
    assign result_pair.word1 = result_word[255:128];

    // A pair whose lanes all missed or went to replay takes no slot: the tail
    // does not move, and the slot is written again by the next pair.
    assign push = |result_valid;

    for (genvar p = 0; p < PAIR_SLOTS; p++) begin : gen_pair
        assign pair_write[p] = result_present && pair_tail == 2'(p);

        qt_clock_gate u_gate (
            .clk         (clk),
            .enable      (pair_write[p] | reset),
            .test_enable (scan_en),
            .gated_clk   (pair_clk[p])
        );

        pair_t      held;
        logic [1:0] lanes;

        always_ff @(posedge pair_clk[p]) begin
            held <= result_pair;
        end

        always_ff @(posedge clk) begin
            if (reset) begin
                lanes <= 2'b00;
            end else if (pair_write[p]) begin
                lanes <= result_valid;
            end
        end

        assign pair_slot[p] = held;
        assign pair_lanes[p] = lanes;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            pair_head <= 2'd0;
            pair_tail <= 2'd0;
            pair_count <= 3'd0;
        end else begin
            if (push) begin
                pair_tail <= pair_tail + 2'd1;
            end
            if (send) begin
                pair_head <= pair_head + 2'd1;
            end
            pair_count <= pair_count + {2'd0, push} - {2'd0, send};
        end
    end

    assign pair_space = 3'(PAIR_SLOTS) - pair_count;

    // SLICE CREDITS

    pair_t      head;
    pair_t      second;
    logic [1:0] head_lanes;                    // lanes of the head pair, none when empty
    logic [1:0] head_slice [2];
    logic [1:0] need [4];
    logic [3:0] credit [4];
    logic [1:0] credit_returned [4];
    logic [3:0] credit_ok;

    assign head = pair_slot[pair_head];
    assign second = pair_slot[pair_head + 2'd1];

    // The lanes and slices of the head pair are kept in registers, so the
    // credit check starts from flops and not from the queue's read
    // multiplexer. A queue that empties takes the arriving pair, whose lanes
    // are all clear when nothing is pushed.
    always_ff @(posedge clk) begin
        if (reset) begin
            head_lanes <= 2'b00;
            head_slice[0] <= 2'd0;
            head_slice[1] <= 2'd0;
        end else if (pair_count - {2'd0, send} == 3'd0) begin
            head_lanes <= result_valid;
            head_slice[0] <= result_index[11:10];
            head_slice[1] <= result_index[23:22];
        end else if (send) begin
            head_lanes <= pair_lanes[pair_head + 2'd1];
            head_slice[0] <= second.index0[11:10];
            head_slice[1] <= second.index1[11:10];
        end
    end

    // The three possible next counts come from registers alone, so the late
    // send decision only selects among them.
    for (genvar s = 0; s < 4; s++) begin : gen_credit
        logic [3:0] credit_base;
        logic [3:0] credit_less_one;
        logic [3:0] credit_less_two;
        logic [3:0] credit_next;

        assign need[s] = {1'b0, head_lanes[0] && head_slice[0] == 2'(s)} + {1'b0, head_lanes[1] && head_slice[1] == 2'(s)};
        assign credit_ok[s] = (need[s] == 2'd0) || (need[s] == 2'd1 && credit[s] != 4'd0) || credit[s] >= 4'd2;

        assign credit_base = credit[s] + {2'd0, credit_returned[s]};
        assign credit_less_one = credit_base - 4'd1;
        assign credit_less_two = credit_base - 4'd2;

        always_comb begin
            credit_next = credit_base;
            if (send && need[s] == 2'd1) begin
                credit_next = credit_less_one;
            end
            if (send && need[s] == 2'd2) begin
                credit_next = credit_less_two;
            end
        end

        always_ff @(posedge clk) begin
            if (reset) begin
                credit[s] <= 4'(SLICE_QUEUE_DEPTH);
                credit_returned[s] <= 2'd0;
            end else begin
                credit[s] <= credit_next;
                credit_returned[s] <= slice_lane_credit[2*s +: 2];
            end
        end
    end

    // Both lanes of a pair go together or wait together, which keeps the
    // order of two entries of one series that sit in consecutive pairs.
    assign send = (head_lanes != 2'b00) && (&credit_ok);

    // BAND TRANSIT REGISTERS

    pair_t      band_pair [2];
    logic [1:0] band_load;
    logic [1:0] band_clk;
    logic [1:0] lane_to_band [2];

    for (genvar k = 0; k < 2; k++) begin : gen_lane_band
        assign lane_to_band[k][0] = head_lanes[k] && !head_slice[k][1];
        assign lane_to_band[k][1] = head_lanes[k] && head_slice[k][1];
    end

    for (genvar b = 0; b < 2; b++) begin : gen_band
        assign band_load[b] = send && (lane_to_band[0][b] || lane_to_band[1][b]);

        qt_clock_gate u_gate (
            .clk         (clk),
            .enable      (band_load[b] | reset),
            .test_enable (scan_en),
            .gated_clk   (band_clk[b])
        );

        pair_t held;

        always_ff @(posedge band_clk[b]) begin
            held <= head;
        end

        assign band_pair[b] = held;

        assign band_bind[b] = band_pair[b].binding;
        assign band_index[20*b +: 10] = band_pair[b].index0[9:0];
        assign band_index[20*b+10 +: 10] = band_pair[b].index1[9:0];
        assign band_stamp[32*b +: 16] = band_pair[b].stamp0;
        assign band_stamp[32*b+16 +: 16] = band_pair[b].stamp1;
        assign band_word[256*b +: 128] = band_pair[b].word0;
        assign band_word[256*b+128 +: 128] = band_pair[b].word1;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            slice_lane_valid <= 8'd0;
        end else begin
            for (int s = 0; s < 4; s++) begin
                for (int k = 0; k < 2; k++) begin
                    slice_lane_valid[2*s+k] <= send && head_lanes[k] && head_slice[k] == 2'(s);
                end
            end
        end
    end

    // SLICE CONTROL

    logic [3:0] idle_seen;
    logic [3:0] init_done_seen;
    logic [2:0] quiet;

    always_ff @(posedge clk) begin
        slice_reset <= {4{reset}};
        band_snapshot_tag <= {2{snapshot_tag}};
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            band_snapshot <= 2'b00;
            idle_seen <= 4'd0;
            init_done_seen <= 4'd0;
            quiet <= 3'd0;
        end else begin
            band_snapshot <= {2{snapshot_take}};
            idle_seen <= slice_idle;
            init_done_seen <= slice_init_done;
            if (slice_lane_valid != 8'd0) begin
                quiet <= 3'd0;
            end else if (quiet != SETTLE_CYCLES) begin
                quiet <= quiet + 3'd1;
            end
        end
    end

    assign slices_ready = &init_done_seen;
    assign drained = (pair_count == 3'd0) && (slice_lane_valid == 8'd0) && (quiet == SETTLE_CYCLES) && (&idle_seen);

    // QUERY TRANSIT REGISTERS

    logic [3:0] answer_clk;

    always_ff @(posedge clk) begin
        slice_query_index <= query_index;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            slice_query_valid <= 4'd0;
            answer_valid <= 4'd0;
        end else begin
            slice_query_valid <= query_valid;
            answer_valid <= slice_answer_valid;
        end
    end

    for (genvar s = 0; s < 4; s++) begin : gen_answer
        qt_clock_gate u_gate (
            .clk         (clk),
            .enable      (slice_answer_valid[s] | reset),
            .test_enable (scan_en),
            .gated_clk   (answer_clk[s])
        );

        logic [9:0]   held_index;
        logic [127:0] held_data;

        always_ff @(posedge answer_clk[s]) begin
            held_index <= slice_answer_index[10*s +: 10];
            held_data <= slice_answer_data[128*s +: 128];
        end

        assign answer_index[10*s +: 10] = held_index;
        assign answer_data[128*s +: 128] = held_data;
    end

endmodule
