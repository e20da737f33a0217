// Query queue and state reads for the query port of a slice.
module qt_slice_query (
    input  logic                  clk,
    input  logic                  reset,
    input  logic                  scan_en,

    // REQUESTS
    input  logic                  query_valid,
    input  logic [9:0]            query_index,

    // BANK READ
    output logic                  pending,
    output logic [3:0]            bank,
    output logic [7:0]            row,
    input  logic                  go,
    input  logic [3:0][127:0]     ram_rdata,

    // ANSWERS
    output logic                  answer_valid,
    output logic [9:0]            answer_index,
    output logic [127:0]          answer_data
);

    // REQUEST QUEUE
    // A shifting queue of four entries, which covers every query that the top
    // may have outstanding. The head and its bank come straight from registers
    // because they feed the bank arbitration.
    logic [3:0]      entry_valid;
    logic [3:0][9:0] entry_index;
    logic [3:0][3:0] entry_bank;
    logic [3:0]      moved_valid;
    logic [3:0][9:0] moved_index;
    logic [3:0][3:0] moved_bank;
    logic [3:0]      insert;
    logic [3:0]      request_bank;
    logic [9:0]      head;

    assign head = entry_index[0];
    assign pending = entry_valid[0];
    assign bank = entry_bank[0];
    assign row = head[9:2];

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            request_bank[b] = query_index[1:0] == 2'(b);
        end
    end

    always_comb begin
        if (go) begin
            moved_valid = {1'b0, entry_valid[3:1]};
            moved_index = {10'd0, entry_index[3:1]};
            moved_bank = {4'd0, entry_bank[3:1]};
        end else begin
            moved_valid = entry_valid;
            moved_index = entry_index;
            moved_bank = entry_bank;
        end
    end

    assign insert = {4{query_valid}} & ~moved_valid & {moved_valid[2:0], 1'b1};

    always_ff @(posedge clk) begin
        if (reset) begin
            entry_valid <= '0;
        end else begin
            entry_valid <= moved_valid | insert;
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < 4; k++) begin
            if (insert[k]) begin
                entry_index[k] <= query_index;
                entry_bank[k] <= request_bank;
            end else begin
                entry_index[k] <= moved_index[k];
                entry_bank[k] <= moved_bank[k];
            end
        end
    end

    // READ PIPELINE
    logic       read_valid;
    logic [9:0] read_index;
    logic       data_valid;
    logic [9:0] data_index;
    logic [3:0] data_bank;

    always_ff @(posedge clk) begin
        if (reset) begin
            read_valid <= 1'b0;
            data_valid <= 1'b0;
            answer_valid <= 1'b0;
        end else begin
            read_valid <= go;
            data_valid <= read_valid;
            answer_valid <= data_valid;
        end
    end

    always_ff @(posedge clk) begin
        read_index <= head;
        data_index <= read_index;
    end

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            data_bank[b] = data_index[1:0] == 2'(b);
        end
    end

    // ANSWER
    logic         answer_clk;
    logic [127:0] bank_word;

    always_comb begin
        bank_word = '0;
        for (int b = 0; b < 4; b++) begin
            bank_word = bank_word | {128{data_bank[b]}} & ram_rdata[b];
        end
    end

    qt_clock_gate u_answer_gate (
        .clk         (clk),
        .enable      (data_valid | reset),
        .test_enable (scan_en),
        .gated_clk   (answer_clk)
    );

    always_ff @(posedge answer_clk) begin
        answer_index <= data_index;
        answer_data <= bank_word;
    end

endmodule
