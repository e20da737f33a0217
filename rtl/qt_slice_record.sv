// Record buffer and credit control of the slice record port.
module qt_slice_record (
    input  logic              clk,
    input  logic              reset,
    input  logic              scan_en,

    // MERGE STAGE
    input  logic [1:0]        merge_may_record,
    input  logic [1:0]        merge_record,
    input  logic [1:0][125:0] merge_record_data,

    // WRITE-BACK STAGE
    input  logic [1:0][125:0] held_record_data,

    // ROOM
    input  logic [2:0]        updates_in_flight,
    output logic              room_one,
    output logic              room_two,

    // REPLIES
    input  logic              snapshot,
    input  logic [1:0][127:0] reply_word,

    // RECORD PORT
    output logic              record_valid,
    output logic              record_reply,
    output logic [125:0]      record_data,
    input  logic              record_credit,

    output logic              empty
);

    localparam int FIFO_DEPTH = 6;
    localparam logic [2:0] RECORD_SLOTS = 3'd6;

    logic [1:0]                   held;             // write-back stage record not yet sent
    logic [1:0]                   reply_pending;
    logic [FIFO_DEPTH-1:0][125:0] fifo;
    logic [FIFO_DEPTH-1:0]        write_pointer;    // one-hot
    logic [FIFO_DEPTH-1:0]        read_pointer;     // one-hot
    logic [2:0]                   fifo_count;
    logic [2:0]                   credits;
    logic                         fifo_empty;
    logic [125:0]                 fifo_head;

    assign fifo_empty = fifo_count == 3'd0;

    always_comb begin
        fifo_head = '0;
        for (int k = 0; k < FIFO_DEPTH; k++) begin
            fifo_head = fifo_head | {126{read_pointer[k]}} & fifo[k];
        end
    end

    // SOURCE ORDER
    // Reply words go first, then the FIFO, the held records and the merge
    // stage, which keeps the records of one series in order. Only the merge
    // valid bits are late, so every data select below is made from registers.
    logic credit_ok;
    logic no_reply;
    logic take_fifo;
    logic take_held0;
    logic take_held1;
    logic direct;
    logic send_reply;
    logic send_fifo;
    logic send_held0;
    logic send_held1;
    logic send_merge0;
    logic send_merge1;
    logic send;

    assign credit_ok = credits != 3'd0;
    assign no_reply = ~|reply_pending;
    assign take_fifo = no_reply & ~fifo_empty;
    assign take_held0 = no_reply & fifo_empty & held[0];
    assign take_held1 = no_reply & fifo_empty & ~held[0] & held[1];
    assign direct = no_reply & fifo_empty & ~|held;

    assign send_reply = credit_ok & ~no_reply;
    assign send_fifo = credit_ok & take_fifo;
    assign send_held0 = credit_ok & take_held0;
    assign send_held1 = credit_ok & take_held1;
    assign send_merge0 = credit_ok & direct & merge_record[0];
    assign send_merge1 = credit_ok & direct & ~merge_may_record[0] & merge_record[1];
    assign send = send_reply | send_fifo | send_held0 | send_held1 | send_merge0 | send_merge1;

    // OUTPUT REGISTER
    logic         output_clk;
    logic         output_load;
    logic [125:0] output_data;              // bits 127:126 are zero in both word kinds
    logic [125:0] data_register;

    assign output_load = credit_ok & (~no_reply | ~fifo_empty | |held | |merge_may_record);

    always_comb begin
        if (~no_reply) begin
            output_data = reply_pending[0] ? reply_word[0][125:0] : reply_word[1][125:0];
        end else if (take_fifo) begin
            output_data = fifo_head;
        end else if (held[0]) begin
            output_data = held_record_data[0];
        end else if (held[1]) begin
            output_data = held_record_data[1];
        end else if (merge_may_record[0]) begin
            output_data = merge_record_data[0];
        end else begin
            output_data = merge_record_data[1];
        end
    end

    qt_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (output_load | reset),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
        data_register <= output_data;
    end

    assign record_data = data_register;

    always_ff @(posedge clk) begin
        if (reset) begin
            record_valid <= 1'b0;
            record_reply <= 1'b0;
        end else begin
            record_valid <= send;
            record_reply <= send_reply;
        end
    end

    // HELD RECORDS
    always_ff @(posedge clk) begin
        if (reset) begin
            held <= '0;
        end else begin
            held[0] <= merge_record[0] & ~send_merge0;
            held[1] <= merge_record[1] & ~send_merge1;
        end
    end

    // FIFO WRITE
    // Held records that are not sent move into the FIFO, up to two a cycle.
    logic                  write0;
    logic                  write1;
    logic                  write_any;
    logic                  write_both;
    logic [125:0]          first_data;
    logic [FIFO_DEPTH-1:0] second_pointer;
    logic [FIFO_DEPTH-1:0] slot_write;

    assign write0 = held[0] & ~send_held0;
    assign write1 = held[1] & ~send_held1;
    assign write_any = write0 | write1;
    assign write_both = write0 & write1;
    assign first_data = write0 ? held_record_data[0] : held_record_data[1];
    assign second_pointer = {write_pointer[FIFO_DEPTH-2:0], write_pointer[FIFO_DEPTH-1]};
    assign slot_write = {FIFO_DEPTH{write_any}} & write_pointer | {FIFO_DEPTH{write_both}} & second_pointer;

    for (genvar k = 0; k < FIFO_DEPTH; k++) begin : g_fifo
        logic         slot_clk;
        logic [125:0] slot_data;

        qt_clock_gate u_gate (
            .clk         (clk),
            .enable      (slot_write[k] | reset),
            .test_enable (scan_en),
            .gated_clk   (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            slot_data <= write_pointer[k] ? first_data : held_record_data[1];
        end

        assign fifo[k] = slot_data;
    end

    // FIFO POINTERS
    always_ff @(posedge clk) begin
        if (reset) begin
            write_pointer <= FIFO_DEPTH'(1);
            read_pointer <= FIFO_DEPTH'(1);
            fifo_count <= '0;
        end else begin
            if (write_both) begin
                write_pointer <= {second_pointer[FIFO_DEPTH-2:0], second_pointer[FIFO_DEPTH-1]};
            end else if (write_any) begin
                write_pointer <= second_pointer;
            end
            if (send_fifo) begin
                read_pointer <= {read_pointer[FIFO_DEPTH-2:0], read_pointer[FIFO_DEPTH-1]};
            end
            fifo_count <= fifo_count + {2'b00, write_any} + {2'b00, write_both} - {2'b00, send_fifo};
        end
    end

    // REPLIES
    always_ff @(posedge clk) begin
        if (reset) begin
            reply_pending <= '0;
        end else if (snapshot) begin
            reply_pending <= 2'b11;
        end else if (send_reply) begin
            reply_pending <= {reply_pending[1] & reply_pending[0], 1'b0};
        end
    end

    // CREDITS
    // Both sums are formed ahead of the late send bit, which only selects.
    logic [2:0] credits_kept;
    logic [2:0] credits_spent;

    assign credits_kept = credits + {2'b00, record_credit};
    assign credits_spent = credits_kept - 3'd1;

    always_ff @(posedge clk) begin
        if (reset) begin
            credits <= RECORD_SLOTS;
        end else if (send) begin
            credits <= credits_spent;
        end else begin
            credits <= credits_kept;
        end
    end

    // ROOM
    // Every update in the read or merge stage may still make a record, and
    // each pick counts as one, so the FIFO can never overflow.
    logic [3:0] reserved;

    assign reserved = {1'b0, fifo_count} + {3'b000, held[0]} + {3'b000, held[1]} + {1'b0, updates_in_flight};
    assign room_one = reserved < 4'(FIFO_DEPTH);
    assign room_two = reserved < 4'(FIFO_DEPTH - 1);

    assign empty = fifo_empty & ~|held & no_reply;

endmodule
