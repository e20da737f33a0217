// Age-ordered queue of update and bind operations in a slice.
module qt_slice_queue #(
    parameter int DEPTH = 8
) (
    input  logic                        clk,
    input  logic                        reset,
    input  logic                        scan_en,

    // LANES
    input  logic [1:0]                  lane_valid,
    input  logic [1:0]                  lane_bind,
    input  logic [19:0]                 lane_index,
    input  logic [31:0]                 lane_stamp,
    input  logic [255:0]                lane_word,
    output logic [1:0]                  lane_credit,

    // BANK HEADS
    output logic [3:0]                  bank_pending,
    output logic [3:0]                  oldest_bank,
    output logic [3:0][DEPTH-1:0]       head_slot,     // oldest slot of each bank, one-hot
    output logic [3:0][7:0]             head_row,
    output logic [3:0]                  head_bind,
    input  logic [3:0]                  pick,
    output logic                        empty,

    // PAYLOAD READ
    input  logic [1:0][DEPTH-1:0]       read_slot,
    output logic [1:0]                  read_bind,
    output logic [1:0][9:0]             read_index,
    output logic [1:0][15:0]            read_stamp,
    output logic [1:0][127:0]           read_word
);

    logic [DEPTH-1:0]             valid;
    logic [DEPTH-1:0]             is_bind;
    logic [DEPTH-1:0][9:0]        index;
    logic [DEPTH-1:0][15:0]       stamp;
    logic [DEPTH-1:0][127:0]      word;
    logic [DEPTH-1:0][DEPTH-1:0]  older;       // [i][j]: slot j is older than slot i
    logic [DEPTH-1:0][DEPTH-1:0]  blocker;     // [i][j]: slot j is older and on the same bank

    // SLOT BANKS
    logic [DEPTH-1:0][3:0] slot_bank;     // one-hot copy of the index bank bits
    logic [3:0][DEPTH-1:0] bank_slots;

    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            for (int b = 0; b < 4; b++) begin
                bank_slots[b][i] = valid[i] & slot_bank[i][b];
            end
        end
    end

    // HEADS
    logic [DEPTH-1:0] head;
    logic [DEPTH-1:0] oldest;

    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            head[i] = valid[i] & ~|blocker[i];
            oldest[i] = valid[i] & ~|older[i];
        end
    end

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            bank_pending[b] = |bank_slots[b];
            head_slot[b] = bank_slots[b] & head;
            oldest_bank[b] = |(bank_slots[b] & oldest);
            head_bind[b] = |(head_slot[b] & is_bind);
            head_row[b] = '0;
            for (int i = 0; i < DEPTH; i++) begin
                head_row[b] = head_row[b] | ({8{head_slot[b][i]}} & index[i][9:2]);
            end
        end
    end

    assign empty = ~|valid;

    // LANE BANKS
    logic [3:0] lane0_bank;
    logic [3:0] lane1_bank;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            lane0_bank[b] = lane_index[1:0] == 2'(b);
            lane1_bank[b] = lane_index[11:10] == 2'(b);
        end
    end

    // SLOT ALLOCATION
    // Lane 0 takes the lowest free slot and lane 1 the highest. The top sends
    // only against credit, so the two never meet on one slot.
    logic [DEPTH-1:0] lowest_free;
    logic [DEPTH-1:0] highest_free;
    logic             seen_low;
    logic             seen_high;

    always_comb begin
        seen_low = 1'b0;
        seen_high = 1'b0;
        for (int i = 0; i < DEPTH; i++) begin
            lowest_free[i] = ~valid[i] & ~seen_low;
            seen_low = seen_low | ~valid[i];
        end
        for (int i = DEPTH - 1; i >= 0; i--) begin
            highest_free[i] = ~valid[i] & ~seen_high;
            seen_high = seen_high | ~valid[i];
        end
    end

    logic [DEPTH-1:0] enqueue0;
    logic [DEPTH-1:0] enqueue1;
    logic [DEPTH-1:0] enqueue;

    assign enqueue0 = {DEPTH{lane_valid[0]}} & lowest_free;
    assign enqueue1 = {DEPTH{lane_valid[1]}} & highest_free;
    assign enqueue = enqueue0 | enqueue1;

    // The payload select is kept apart from the enqueue strobes, so that its
    // wide fan-out does not lie on the path into the age matrices.
    logic [DEPTH-1:0] take_lane1;

    assign take_lane1 = highest_free & ~enqueue0;

    // SLOT PAYLOAD
    for (genvar i = 0; i < DEPTH; i++) begin : g_slot
        logic         slot_clk;
        logic         slot_is_bind;
        logic [3:0]   slot_bank_bits;
        logic [9:0]   slot_index;
        logic [15:0]  slot_stamp;
        logic [127:0] slot_word;

        qt_clock_gate u_gate (
            .clk         (clk),
            .enable      (enqueue[i] | reset),
            .test_enable (scan_en),
            .gated_clk   (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            if (take_lane1[i]) begin
                slot_is_bind <= lane_bind[1];
                slot_bank_bits <= lane1_bank;
                slot_index <= lane_index[19:10];
                slot_stamp <= lane_stamp[31:16];
                slot_word <= lane_word[255:128];
            end else begin
                slot_is_bind <= lane_bind[0];
                slot_bank_bits <= lane0_bank;
                slot_index <= lane_index[9:0];
                slot_stamp <= lane_stamp[15:0];
                slot_word <= lane_word[127:0];
            end
        end

        assign is_bind[i] = slot_is_bind;
        assign slot_bank[i] = slot_bank_bits;
        assign index[i] = slot_index;
        assign stamp[i] = slot_stamp;
        assign word[i] = slot_word;
    end

    // DEQUEUE
    logic [DEPTH-1:0] leave;

    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            leave[i] = head[i] & |(pick & slot_bank[i]);
        end
    end

    // AGE MATRICES
    logic                        lanes_same_bank;
    logic [DEPTH-1:0][DEPTH-1:0] older_next;
    logic [DEPTH-1:0][DEPTH-1:0] blocker_next;

    assign lanes_same_bank = lane_index[1:0] == lane_index[11:10];

    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            for (int j = 0; j < DEPTH; j++) begin
                if (enqueue0[i]) begin
                    older_next[i][j] = valid[j];
                    blocker_next[i][j] = valid[j] & |(slot_bank[j] & lane0_bank);
                end else if (enqueue1[i]) begin
                    older_next[i][j] = valid[j] | enqueue0[j];
                    blocker_next[i][j] = valid[j] & |(slot_bank[j] & lane1_bank) | enqueue0[j] & lanes_same_bank;
                end else begin
                    older_next[i][j] = older[i][j];
                    blocker_next[i][j] = blocker[i][j];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            valid <= '0;
        end else begin
            valid <= valid & ~leave | enqueue;
        end
    end

    // A slot is never older than itself, so the diagonal has no register.
    for (genvar i = 0; i < DEPTH; i++) begin : g_age_row
        for (genvar j = 0; j < DEPTH; j++) begin : g_age_bit
            if (i == j) begin : g_diagonal
                assign older[i][j] = 1'b0;
                assign blocker[i][j] = 1'b0;
            end else begin : g_register
                logic older_bit;
                logic blocker_bit;

                always_ff @(posedge clk) begin
                    if (reset) begin
                        older_bit <= 1'b0;
                        blocker_bit <= 1'b0;
                    end else begin
                        older_bit <= older_next[i][j] & ~leave[j];
                        blocker_bit <= blocker_next[i][j] & ~leave[j];
                    end
                end

                assign older[i][j] = older_bit;
                assign blocker[i][j] = blocker_bit;
            end
        end
    end

    // CREDITS
    logic [1:0] leave_count;

    assign leave_count = {1'b0, pick[0]} + {1'b0, pick[1]} + {1'b0, pick[2]} + {1'b0, pick[3]};

    always_ff @(posedge clk) begin
        if (reset) begin
            lane_credit <= '0;
        end else begin
            lane_credit <= leave_count;
        end
    end

    // PAYLOAD READ
    always_comb begin
        for (int p = 0; p < 2; p++) begin
            read_bind[p] = |(read_slot[p] & is_bind);
            read_index[p] = '0;
            read_stamp[p] = '0;
            read_word[p] = '0;
            for (int i = 0; i < DEPTH; i++) begin
                read_index[p] = read_index[p] | ({10{read_slot[p][i]}} & index[i]);
                read_stamp[p] = read_stamp[p] | ({16{read_slot[p][i]}} & stamp[i]);
                read_word[p] = read_word[p] | ({128{read_slot[p][i]}} & word[i]);
            end
        end
    end

endmodule
