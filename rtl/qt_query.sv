// Query port: clock crossing, slice routing and answer collection.
module qt_query (
    input  logic         clk,
    input  logic         qclk,
    input  logic         rst_n,
    input  logic         qrst_n,
    input  logic         scan_en,
    output logic         clk_reset,
    input  logic         sweep_done,

    input  logic         q_req_valid,
    output logic         q_req_ready,
    input  logic [11:0]  q_req_index,
    output logic         q_resp_valid,
    input  logic         q_resp_ready,
    output logic [11:0]  q_resp_index,
    output logic [127:0] q_resp_data,

    output logic [3:0]   query_valid,
    output logic [39:0]  query_index,
    input  logic [3:0]   answer_valid,
    input  logic [39:0]  answer_index,
    input  logic [511:0] answer_data
);

    localparam int SLICES = 4;
    localparam int ANSWER_SLOTS = 4;              // equals the limit of queries per slice
    localparam int ANSWER_WIDTH = 10 + 128;
    localparam int RESPONSE_WIDTH = 12 + 128;

    // RESET HANDSHAKE
    logic       clk_reset_request;
    logic       q_reset_request;
    logic       clk_stop;
    logic       clk_cleared;
    logic       clk_resetting;
    logic       clk_open;
    logic       q_stop;
    logic       q_cleared;
    logic       q_open;
    logic       q_next_open;
    logic [1:0] q_levels_at_clk;
    logic [2:0] clk_levels_at_q;
    logic       slices_idle;

    qt_reset_sync clk_reset_sync (
        .clk           (clk),
        .reset_n       (rst_n),
        .reset_request (clk_reset_request)
    );

    qt_reset_sync q_reset_sync (
        .clk           (qclk),
        .reset_n       (qrst_n),
        .reset_request (q_reset_request)
    );

    qt_sync #(.WIDTH(2)) q_levels_sync (
        .clk (clk),
        .d   ({q_stop, q_cleared}),
        .q   (q_levels_at_clk)
    );

    qt_sync #(.WIDTH(3)) clk_levels_sync (
        .clk (qclk),
        .d   ({clk_stop, clk_cleared, clk_resetting}),
        .q   (clk_levels_at_q)
    );

    qt_query_clk_control clk_control (
        .clk           (clk),
        .reset_request (clk_reset_request),
        .peer_stop     (q_levels_at_clk[1]),
        .peer_cleared  (q_levels_at_clk[0]),
        .sweep_done    (sweep_done),
        .slices_idle   (slices_idle),
        .stop          (clk_stop),
        .cleared       (clk_cleared),
        .open          (clk_open),
        .resetting     (clk_resetting),
        .clk_reset     (clk_reset)
    );

    qt_query_qclk_control qclk_control (
        .qclk           (qclk),
        .reset_request  (q_reset_request),
        .peer_stop      (clk_levels_at_q[2]),
        .peer_cleared   (clk_levels_at_q[1]),
        .peer_resetting (clk_levels_at_q[0]),
        .stop           (q_stop),
        .cleared        (q_cleared),
        .open           (q_open),
        .next_open      (q_next_open)
    );

    // REQUEST BOUNDARY REGISTERS
    logic        request_taken;
    logic [11:0] request_index;
    logic [3:0]  request_free;
    logic [3:0]  request_needed;

    always_ff @(posedge qclk) begin
        if (q_cleared) begin
            request_taken <= 1'b0;
        end else begin
            request_taken <= q_req_valid && q_req_ready;
        end
    end

    always_ff @(posedge qclk) begin
        request_index <= q_req_index;
    end

    // Room is kept for the request being written and for one more transfer
    // while q_req_ready is high, because the ready flop decides a cycle ahead.
    assign request_needed = 4'd1 + 4'(request_taken) + 4'(q_req_ready);

    always_ff @(posedge qclk) begin
        q_req_ready <= q_next_open && (request_free >= request_needed);
    end

    // REQUEST FIFO
    logic        request_valid;
    logic [11:0] request_head;
    logic        issue;

    qt_async_fifo #(.WIDTH(12), .DEPTH_LOG2(3)) request_fifo (
        .scan_en       (scan_en),
        .write_clk     (qclk),
        .write_clear   (q_cleared),
        .write_stopped (!q_open),
        .write_enable  (request_taken),
        .write_data    (request_index),
        .write_free    (request_free),
        .read_clk      (clk),
        .read_clear    (clk_cleared),
        .read_stopped  (!clk_open),
        .read_enable   (issue),
        .read_valid    (request_valid),
        .read_data     (request_head)
    );

    // ROUTING TO SLICES
    logic [1:0]        head_slice;
    logic [SLICES-1:0] slice_issue;
    logic [SLICES-1:0] slice_full;
    logic [SLICES-1:0] answer_pop;
    logic [2:0]        outstanding [SLICES];

    assign head_slice = request_head[11:10];
    assign issue = request_valid && !slice_full[head_slice];

    for (genvar slice = 0; slice < SLICES; slice++) begin : gen_route
        assign slice_issue[slice] = issue && (head_slice == slice);
        assign slice_full[slice] = outstanding[slice][2];

        always_ff @(posedge clk) begin
            if (clk_reset) begin
                query_valid[slice] <= 1'b0;
            end else begin
                query_valid[slice] <= slice_issue[slice];
            end
        end

        always_ff @(posedge clk) begin
            if (slice_issue[slice]) begin
                query_index[10*slice +: 10] <= request_head[9:0];
            end
        end

        // A query counts until its answer leaves the answer buffer.
        always_ff @(posedge clk) begin
            if (clk_reset) begin
                outstanding[slice] <= '0;
            end else begin
                outstanding[slice] <= outstanding[slice] + 3'(slice_issue[slice]) - 3'(answer_pop[slice]);
            end
        end
    end

    assign slices_idle = (outstanding[0] == '0) && (outstanding[1] == '0) && (outstanding[2] == '0) && (outstanding[3] == '0);

    // ANSWER BUFFERS
    // Every slice has one slot for each query it may hold, because answers
    // have no ready and up to four arrive in one cycle.
    logic [SLICES-1:0]                   answer_present;
    logic [SLICES-1:0][ANSWER_WIDTH-1:0] answer_head;

    for (genvar slice = 0; slice < SLICES; slice++) begin : gen_answer
        logic [2:0]                                write_pointer;
        logic [2:0]                                read_pointer;
        logic [2:0]                                next_write_pointer;
        logic [2:0]                                next_read_pointer;
        logic [ANSWER_SLOTS-1:0][ANSWER_WIDTH-1:0] slots;

        assign next_write_pointer = write_pointer + 3'(answer_valid[slice]);
        assign next_read_pointer = read_pointer + 3'(answer_pop[slice]);

        always_ff @(posedge clk) begin
            if (clk_reset) begin
                write_pointer <= '0;
            end else if (answer_valid[slice]) begin
                write_pointer <= write_pointer + 1'b1;
            end
        end

        always_ff @(posedge clk) begin
            if (clk_reset) begin
                read_pointer <= '0;
            end else if (answer_pop[slice]) begin
                read_pointer <= read_pointer + 1'b1;
            end
        end

        for (genvar slot = 0; slot < ANSWER_SLOTS; slot++) begin : gen_slot
            logic                    slot_clk;
            logic                    slot_write;
            logic [ANSWER_WIDTH-1:0] slot_word;

            assign slot_write = answer_valid[slice] && (write_pointer[1:0] == slot);

            qt_clock_gate slot_gate (
                .clk         (clk),
                .enable      (slot_write),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always_ff @(posedge slot_clk) begin
                slot_word <= {answer_index[10*slice +: 10], answer_data[128*slice +: 128]};
            end

            assign slots[slot] = slot_word;
        end

        // The merge starts from this flag and not from a pointer compare.
        always_ff @(posedge clk) begin
            if (clk_reset) begin
                answer_present[slice] <= 1'b0;
            end else begin
                answer_present[slice] <= (next_write_pointer != next_read_pointer);
            end
        end

        assign answer_head[slice] = slots[read_pointer[1:0]];
    end

    // ANSWER MERGE
    // While the handshake has the crossing stopped, answers are dropped at
    // the full rate of every slice so that the outstanding counts drain.
    logic [3:0]                response_free;
    logic                      response_room;
    logic [SLICES-1:0]         start_mask;   // slices at or above the first to look at
    logic [2*SLICES-1:0]       order;
    logic [2*SLICES-1:0]       order_pick;
    logic [SLICES-1:0]         pick;
    logic [SLICES-1:0]         grant;
    logic [RESPONSE_WIDTH-1:0] response_word;

    // The room flag is registered and leaves out the word written in its
    // cycle. The free count it misses can only grow meanwhile, because the
    // read pointer only moves on.
    always_ff @(posedge clk) begin
        if (clk_reset) begin
            response_room <= 1'b0;
        end else begin
            response_room <= (response_free > 4'(grant != '0));
        end
    end

    // The present flags are laid out twice, slices at or above the first one
    // to look at, then the rest, and the lowest set bit is the pick.
    assign order = {answer_present & ~start_mask, answer_present & start_mask};

    always_comb begin
        order_pick = '0;
        for (int position = 2 * SLICES - 1; position >= 0; position--) begin
            if (order[position]) begin
                order_pick = (2 * SLICES)'(1 << position);
            end
        end
    end

    assign pick = order_pick[SLICES-1:0] | order_pick[2*SLICES-1:SLICES];
    assign grant = (clk_open && response_room) ? pick : '0;
    assign answer_pop = clk_open ? grant : answer_present;

    always_ff @(posedge clk) begin
        if (clk_reset) begin
            start_mask <= 4'b1110;
        end else if (grant != '0) begin
            for (int slice = 0; slice < SLICES; slice++) begin
                start_mask[slice] <= |(grant & SLICES'((1 << slice) - 1));
            end
        end
    end

    always_comb begin
        response_word = '0;
        for (int slice = 0; slice < SLICES; slice++) begin
            response_word = response_word | ({RESPONSE_WIDTH{pick[slice]}} & {2'(slice), answer_head[slice]});
        end
    end

    // RESPONSE FIFO
    logic                      response_valid;
    logic [RESPONSE_WIDTH-1:0] response_head;
    logic                      response_load;
    logic                      response_pop;

    qt_async_fifo #(.WIDTH(RESPONSE_WIDTH), .DEPTH_LOG2(3)) response_fifo (
        .scan_en       (scan_en),
        .write_clk     (clk),
        .write_clear   (clk_cleared),
        .write_stopped (!clk_open),
        .write_enable  (grant != '0),
        .write_data    (response_word),
        .write_free    (response_free),
        .read_clk      (qclk),
        .read_clear    (q_cleared),
        .read_stopped  (!q_open),
        .read_enable   (response_pop),
        .read_valid    (response_valid),
        .read_data     (response_head)
    );

    // RESPONSE BOUNDARY REGISTERS
    // q_resp_ready drives only the load of these registers and the FIFO pop.
    logic response_clk;

    assign response_load = !q_resp_valid || q_resp_ready;
    assign response_pop = response_load && response_valid;

    always_ff @(posedge qclk) begin
        q_resp_valid <= q_next_open && ((q_resp_valid && !q_resp_ready) || response_valid);
    end

    qt_clock_gate response_gate (
        .clk         (qclk),
        .enable      (response_pop),
        .test_enable (scan_en),
        .gated_clk   (response_clk)
    );

    always_ff @(posedge response_clk) begin
        q_resp_index <= response_head[139:128];
        q_resp_data <= response_head[127:0];
    end

endmodule
