// Gray-pointer FIFO between two unrelated clocks.
module qt_async_fifo #(
    parameter int WIDTH = 12,
    parameter int DEPTH_LOG2 = 3
) (
    input  logic                  scan_en,

    input  logic                  write_clk,
    input  logic                  write_clear,
    input  logic                  write_stopped,
    input  logic                  write_enable,
    input  logic [WIDTH-1:0]      write_data,
    output logic [DEPTH_LOG2:0]   write_free,

    input  logic                  read_clk,
    input  logic                  read_clear,
    input  logic                  read_stopped,
    input  logic                  read_enable,
    output logic                  read_valid,
    output logic [WIDTH-1:0]      read_data
);

    localparam int DEPTH = 1 << DEPTH_LOG2;

    function automatic logic [DEPTH_LOG2:0] gray_to_binary(input logic [DEPTH_LOG2:0] gray);
        logic [DEPTH_LOG2:0] binary;
        binary[DEPTH_LOG2] = gray[DEPTH_LOG2];
        for (int position = DEPTH_LOG2 - 1; position >= 0; position--) begin
            binary[position] = binary[position + 1] ^ gray[position];
        end
        return binary;
    endfunction

    logic [DEPTH_LOG2:0] write_pointer;
    logic [DEPTH_LOG2:0] write_pointer_next;
    logic [DEPTH_LOG2:0] write_gray;
    logic [DEPTH_LOG2:0] write_gray_at_read;
    logic                write_accept;
    logic [DEPTH-1:0]    entry_write;

    logic [DEPTH_LOG2:0] read_pointer;
    logic [DEPTH_LOG2:0] read_pointer_next;
    logic [DEPTH_LOG2:0] read_gray;
    logic [DEPTH_LOG2:0] read_gray_at_write;
    logic [DEPTH_LOG2:0] read_pointer_at_write;

    logic [DEPTH-1:0][WIDTH-1:0] entries;

    // WRITE HALF
    assign write_accept = write_enable && !write_stopped && !write_clear;
    assign write_pointer_next = write_pointer + 1'b1;

    always_ff @(posedge write_clk) begin
        if (write_clear) begin
            write_pointer <= '0;
            write_gray <= '0;
        end else if (write_accept) begin
            write_pointer <= write_pointer_next;
            write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
        end
    end

    qt_sync #(.WIDTH(DEPTH_LOG2 + 1)) read_pointer_sync (
        .clk (write_clk),
        .d   (read_gray),
        .q   (read_gray_at_write)
    );

    assign read_pointer_at_write = gray_to_binary(read_gray_at_write);

    always_comb begin
        write_free = '0;
        if (!write_stopped) begin
            write_free = (DEPTH_LOG2 + 1)'(DEPTH) - (write_pointer - read_pointer_at_write);
        end
    end

    // STORAGE
    for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
        logic             entry_clk;
        logic [WIDTH-1:0] entry_word;

        assign entry_write[entry] = write_accept && (write_pointer[DEPTH_LOG2-1:0] == entry);

        qt_clock_gate entry_gate (
            .clk         (write_clk),
            .enable      (entry_write[entry]),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_word <= write_data;
        end

        assign entries[entry] = entry_word;
    end

    // READ HALF
    assign read_valid = !read_stopped && (read_gray != write_gray_at_read);
    assign read_data = entries[read_pointer[DEPTH_LOG2-1:0]];
    assign read_pointer_next = read_pointer + 1'b1;

    always_ff @(posedge read_clk) begin
        if (read_clear) begin
            read_pointer <= '0;
            read_gray <= '0;
        end else if (read_enable && read_valid) begin
            read_pointer <= read_pointer_next;
            read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
        end
    end

    qt_sync #(.WIDTH(DEPTH_LOG2 + 1)) write_pointer_sync (
        .clk (read_clk),
        .d   (write_gray),
        .q   (write_gray_at_read)
    );

endmodule
