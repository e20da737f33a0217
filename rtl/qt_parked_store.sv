// Parked stamps and words of the issue window's items, and their reads.
(* keep_hierarchy *)
module qt_parked_store #(
    parameter int ENTRIES = 16
) (
    input  logic               clk,
    input  logic               reset,
    input  logic               scan_en,

    input  logic [ENTRIES-1:0] write,
    input  logic [ENTRIES-1:0] first_free,          // one-hot, the entry for the first item
    input  logic [ENTRIES-1:0] second_free,         // one-hot, the entry for the second item
    input  logic [143:0]       first_item,          // stamp over word
    input  logic [143:0]       second_item,

    input  logic [7:0]         head_parked,         // four bits a lane
    output logic [31:0]        head_stamp,
    output logic [255:0]       head_word,

    input  logic               command_read,
    input  logic [3:0]         command_parked,
    output logic [53:0]        command_word
);

    // ENTRIES

    // Only the two entries that can take an item this cycle see the item
    // words. The others see zeros, so that the words, which change with
    // every beat, do not toggle the inputs of every entry.
    logic [143:0]       entry [ENTRIES];
    logic [ENTRIES-1:0] entry_clk;

    for (genvar e = 0; e < ENTRIES; e++) begin : gen_entry
        qt_clock_gate u_gate (
            .clk         (clk),
            .enable      (write[e] | reset),
            .test_enable (scan_en),
            .gated_clk   (entry_clk[e])
        );

        logic [143:0] held;

        always_ff @(posedge entry_clk[e]) begin
            held <= ({144{first_free[e]}} & first_item) | ({144{second_free[e]}} & second_item);
        end

        assign entry[e] = held;
    end

    // HEAD READ

    always_comb begin
        head_stamp = '0;
        head_word = '0;
        for (int k = 0; k < 2; k++) begin
            for (int e = 0; e < ENTRIES; e++) begin
                if (head_parked[4*k +: 4] == 4'(e)) begin
                    head_stamp[16*k +: 16] = head_stamp[16*k +: 16] | entry[e][143:128];
                    head_word[128*k +: 128] = head_word[128*k +: 128] | entry[e][127:0];
                end
            end
        end
    end

    // COMMAND READ

    // The window head changes every cycle, so the read is closed while the
    // head holds no command.
    always_comb begin
        command_word = '0;
        for (int e = 0; e < ENTRIES; e++) begin
            if (command_read && command_parked == 4'(e)) begin
                command_word = command_word | entry[e][53:0];
            end
        end
    end

endmodule
