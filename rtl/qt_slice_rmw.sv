// Read-modify-write pipeline and port control of the four state banks.
module qt_slice_rmw #(
    parameter int DEPTH = 8
) (
    input  logic                  clk,
    input  logic                  reset,
    input  logic                  scan_en,

    // PICK
    input  logic [3:0]            pick,
    input  logic [3:0][DEPTH-1:0] head_slot,
    input  logic [3:0][7:0]       head_row,
    input  logic [3:0]            head_bind,
    output logic [3:0]            write_next,
    output logic [2:0]            updates_in_flight,

    // QUEUE PAYLOAD
    output logic [1:0][DEPTH-1:0] read_slot,
    input  logic [1:0]            read_bind,
    input  logic [1:0][9:0]       read_index,
    input  logic [1:0][15:0]      read_stamp,
    input  logic [1:0][127:0]     read_word,

    // QUERY READ
    input  logic                  query_go,
    input  logic [3:0]            query_bank,
    input  logic [7:0]            query_row,

    // STATE BANKS
    output logic [3:0]            ram_ce,
    output logic [3:0]            ram_we,
    output logic [3:0][7:0]       ram_addr,
    output logic [3:0][127:0]     ram_wdata,
    input  logic [3:0][127:0]     ram_rdata,

    // RECORDS
    output logic [1:0]            merge_may_record,
    output logic [1:0]            merge_record,
    output logic [1:0][125:0]     merge_record_data,
    output logic [1:0][125:0]     held_record_data,

    // COUNTS
    output logic [1:0]            count_update,
    output logic [1:0]            count_record,
    output logic [1:0]            count_alias,

    // STATUS
    output logic                  busy,
    output logic                  sweeping,
    output logic                  init_done
);

    // READ STAGE
    // One register set per bank. The slot pointer is the bank head, so only
    // the valid bits wait for the pick.
    logic [3:0]            read_valid;
    logic [3:0]            read_update;
    logic [3:0][DEPTH-1:0] read_pointer;

    always_ff @(posedge clk) begin
        if (reset) begin
            read_valid <= '0;
            read_update <= '0;
        end else begin
            read_valid <= pick;
            read_update <= pick & ~head_bind;
        end
    end

    always_ff @(posedge clk) begin
        read_pointer <= head_slot;
    end

    // PIPE ASSIGNMENT
    // Pipe 0 takes the lower picked bank and pipe 1 the higher one. The slots
    // are read here, a cycle after the pick, which is safe because a slot
    // freed by the pick is refilled at the end of this cycle at the earliest.
    logic [3:0]      lower_bank;
    logic [3:0]      upper_bank;
    logic [1:0][3:0] pipe_bank;
    logic            lower_seen;
    logic            upper_seen;

    always_comb begin
        lower_seen = 1'b0;
        upper_seen = 1'b0;
        for (int b = 0; b < 4; b++) begin
            lower_bank[b] = read_valid[b] & ~lower_seen;
            lower_seen = lower_seen | read_valid[b];
        end
        for (int b = 3; b >= 0; b--) begin
            upper_bank[b] = read_valid[b] & ~upper_seen;
            upper_seen = upper_seen | read_valid[b];
        end
    end

    assign pipe_bank[0] = lower_bank;
    assign pipe_bank[1] = upper_bank & ~lower_bank;

    always_comb begin
        for (int p = 0; p < 2; p++) begin
            read_slot[p] = '0;
            for (int b = 0; b < 4; b++) begin
                read_slot[p] = read_slot[p] | {DEPTH{pipe_bank[p][b]}} & read_pointer[b];
            end
        end
    end

    // MERGE STAGE REGISTERS
    logic [1:0][3:0]   merge_bank;          // one-hot, zero when the pipe is empty
    logic [1:0]        merge_valid;
    logic [1:0]        merge_bind;
    logic [1:0][9:0]   merge_index;
    logic [1:0][15:0]  merge_stamp;
    logic [1:0][127:0] merge_word;

    // Pipe 1 never holds bank 0, so that bit has no register.
    logic [3:0] lower_register;
    logic [3:1] upper_register;

    always_ff @(posedge clk) begin
        if (reset) begin
            lower_register <= '0;
            upper_register <= '0;
        end else begin
            lower_register <= pipe_bank[0];
            upper_register <= pipe_bank[1][3:1];
        end
    end

    assign merge_bank[0] = lower_register;
    assign merge_bank[1] = {upper_register, 1'b0};

    always_comb begin
        for (int p = 0; p < 2; p++) begin
            merge_valid[p] = |merge_bank[p];
        end
    end

    for (genvar p = 0; p < 2; p++) begin : g_merge_payload
        logic         merge_clk;
        logic         pipe_bind;
        logic [9:0]   pipe_index;
        logic [15:0]  pipe_stamp;
        logic [127:0] pipe_word;

        qt_clock_gate u_gate (
            .clk         (clk),
            .enable      (|pipe_bank[p] | reset),
            .test_enable (scan_en),
            .gated_clk   (merge_clk)
        );

        always_ff @(posedge merge_clk) begin
            pipe_bind <= read_bind[p];
            pipe_index <= read_index[p];
            pipe_stamp <= read_stamp[p];
            pipe_word <= read_word[p];
        end

        assign merge_bind[p] = pipe_bind;
        assign merge_index[p] = pipe_index;
        assign merge_stamp[p] = pipe_stamp;
        assign merge_word[p] = pipe_word;
    end

    // WRITE-BACK STAGE REGISTERS
    logic [1:0]        writeback_write;
    logic [1:0][9:0]   writeback_index;
    logic [1:0][127:0] writeback_word;

    // MERGE
    // An update leaves the series ID as it is, so the new state word is the
    // entry word itself, and a bind word carries zeros below the ID. The stored
    // word only decides whether to write and what to report. An update that
    // changes nothing is not written.
    //
    // The only result that a bank read can miss is that of the operation picked
    // one cycle earlier on the same bank, which sits in the write-back registers
    // now. Any earlier write has reached the bank before the read.
    logic [1:0][127:0] bank_word;
    logic [1:0][1:0]   forward;
    logic [1:0][127:0] stored;
    logic [1:0]        id_match;
    logic [1:0][3:0]   changed;
    logic [1:0]        update;
    logic [1:0]        alias_drop;
    logic [1:0]        record;
    logic [1:0]        write;

    always_comb begin
        for (int p = 0; p < 2; p++) begin
            bank_word[p] = '0;
            for (int b = 0; b < 4; b++) begin
                bank_word[p] = bank_word[p] | {128{merge_bank[p][b]}} & ram_rdata[b];
            end
            for (int q = 0; q < 2; q++) begin
                forward[p][q] = writeback_write[q] & writeback_index[q] == merge_index[p];
            end
            if (forward[p][0]) begin
                stored[p] = writeback_word[0];
            end else if (forward[p][1]) begin
                stored[p] = writeback_word[1];
            end else begin
                stored[p] = bank_word[p];
            end
            id_match[p] = stored[p][127:96] == merge_word[p][127:96];
            changed[p][3] = stored[p][95:64] != merge_word[p][95:64];
            changed[p][2] = stored[p][63:32] != merge_word[p][63:32];
            changed[p][1] = stored[p][31:16] != merge_word[p][31:16];
            changed[p][0] = stored[p][15:0] != merge_word[p][15:0];
            update[p] = merge_valid[p] & ~merge_bind[p] & id_match[p];
            alias_drop[p] = merge_valid[p] & ~merge_bind[p] & ~id_match[p];
            record[p] = update[p] & |changed[p];
            write[p] = merge_valid[p] & merge_bind[p] | record[p];
            merge_may_record[p] = merge_valid[p] & ~merge_bind[p];
            merge_record[p] = record[p];
            merge_record_data[p] = {merge_index[p], changed[p], merge_stamp[p], merge_word[p][95:0]};
        end
    end

    // WRITE-BACK STAGE
    always_ff @(posedge clk) begin
        if (reset) begin
            writeback_write <= '0;
            count_update <= '0;
            count_record <= '0;
            count_alias <= '0;
        end else begin
            writeback_write <= write;
            count_update <= update;
            count_record <= record;
            count_alias <= alias_drop;
        end
    end

    for (genvar p = 0; p < 2; p++) begin : g_writeback_payload
        logic         writeback_clk;
        logic [9:0]   pipe_index;
        logic [3:0]   pipe_changed;
        logic [15:0]  pipe_stamp;
        logic [127:0] pipe_word;

        qt_clock_gate u_gate (
            .clk         (clk),
            .enable      (merge_valid[p] | reset),
            .test_enable (scan_en),
            .gated_clk   (writeback_clk)
        );

        always_ff @(posedge writeback_clk) begin
            pipe_index <= merge_index[p];
            pipe_changed <= changed[p];
            pipe_stamp <= merge_stamp[p];
            pipe_word <= merge_word[p];
        end

        assign writeback_index[p] = pipe_index;
        assign writeback_word[p] = pipe_word;
        assign held_record_data[p] = {pipe_index, pipe_changed, pipe_stamp, pipe_word[95:0]};
    end

    // INITIAL SWEEP
    logic [7:0] sweep_row;

    always_ff @(posedge clk) begin
        if (reset) begin
            sweeping <= 1'b1;
            sweep_row <= '0;
            init_done <= 1'b0;
        end else if (sweeping) begin
            sweep_row <= sweep_row + 8'd1;
            if (sweep_row == 8'd255) begin
                sweeping <= 1'b0;
                init_done <= 1'b1;
            end
        end
    end

    // BANK PORTS
    // The port registers drive the macro pins directly. A merge always holds
    // its bank for the next cycle, whether or not it writes, so that the pick
    // never waits for the compare.
    logic [3:0]      merge_write;
    logic [3:0][7:0] merge_row;
    logic [3:0]      query_read;
    logic            port_clear;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            write_next[b] = merge_bank[0][b] | merge_bank[1][b];
            merge_write[b] = merge_bank[0][b] & write[0] | merge_bank[1][b] & write[1];
            merge_row[b] = merge_bank[0][b] ? merge_index[0][9:2] : merge_index[1][9:2];
            query_read[b] = query_go & query_bank[b];
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            ram_ce <= '0;
            ram_we <= '0;
            port_clear <= 1'b1;
        end else begin
            ram_ce <= {4{sweeping}} | merge_write | query_read | pick;
            ram_we <= {4{sweeping}} | merge_write;
            port_clear <= sweeping;
        end
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < 4; b++) begin
            if (sweeping) begin
                ram_addr[b] <= sweep_row;
            end else if (write_next[b]) begin
                ram_addr[b] <= merge_row[b];
            end else if (query_read[b]) begin
                ram_addr[b] <= query_row;
            end else begin
                ram_addr[b] <= head_row[b];
            end
        end
    end

    // WRITE DATA
    // A bank that is written takes the word of the pipe on that bank. Pipe 1
    // is only in use together with pipe 0, so the index of pipe 0 is current
    // whenever either writes. The choice for a bank without a write does not
    // matter.
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            if (port_clear) begin
                ram_wdata[b] = '0;
            end else if (writeback_index[0][1:0] == 2'(b)) begin
                ram_wdata[b] = writeback_word[0];
            end else begin
                ram_wdata[b] = writeback_word[1];
            end
        end
    end

    // STATUS
    logic [1:0] read_update_count;
    logic [1:0] merge_update_count;

    assign read_update_count = {1'b0, read_update[0]} + {1'b0, read_update[1]} + {1'b0, read_update[2]} + {1'b0, read_update[3]};
    assign merge_update_count = {1'b0, merge_may_record[0]} + {1'b0, merge_may_record[1]};
    assign updates_in_flight = {1'b0, read_update_count} + {1'b0, merge_update_count};

    assign busy = |read_valid | |merge_valid | |writeback_write | |count_update | |count_alias;

endmodule
