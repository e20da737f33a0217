// Slice partition holding the quote state of 1,024 series.
module qt_slice #(
    parameter int SLICE_QUEUE_DEPTH = 12
) (
    input  logic         clk,
    input  logic         reset,

    // LANES
    input  logic [1:0]   lane_valid,
    input  logic [1:0]   lane_bind,
    input  logic [19:0]  lane_index,
    input  logic [31:0]  lane_stamp,
    input  logic [255:0] lane_word,
    output logic [1:0]   lane_credit,

    // RECORDS
    output logic         record_valid,
    output logic         record_reply,
    output logic [125:0] record_data,
    input  logic         record_credit,

    // QUERIES
    input  logic         query_valid,
    input  logic [9:0]   query_index,
    output logic         answer_valid,
    output logic [9:0]   answer_index,
    output logic [127:0] answer_data,

    // COUNTERS AND STATUS
    input  logic         snapshot,
    input  logic [15:0]  snapshot_tag,
    output logic         idle,
    output logic         init_done,

    // SCAN
    input  logic         scan_en,
    input  logic [1:0]   scan_in,
    output logic [1:0]   scan_out
);

    localparam int DEPTH = SLICE_QUEUE_DEPTH;

    // Chains are stitched after placement.
    assign scan_out = 2'b00;

    // QUEUE
    logic [3:0]            bank_pending;
    logic [3:0]            oldest_bank;
    logic [3:0][DEPTH-1:0] head_slot;
    logic [3:0][7:0]       head_row;
    logic [3:0]            head_bind;
    logic [3:0]            pick;
    logic                  queue_empty;
    logic [1:0][DEPTH-1:0] read_slot;
    logic [1:0]            read_bind;
    logic [1:0][9:0]       read_index;
    logic [1:0][15:0]      read_stamp;
    logic [1:0][127:0]     read_word;

    qt_slice_queue #(
        .DEPTH (DEPTH)
    ) u_queue (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .lane_valid   (lane_valid),
        .lane_bind    (lane_bind),
        .lane_index   (lane_index),
        .lane_stamp   (lane_stamp),
        .lane_word    (lane_word),
        .lane_credit  (lane_credit),
        .bank_pending (bank_pending),
        .oldest_bank  (oldest_bank),
        .head_slot    (head_slot),
        .head_row     (head_row),
        .head_bind    (head_bind),
        .pick         (pick),
        .empty        (queue_empty),
        .read_slot    (read_slot),
        .read_bind    (read_bind),
        .read_index   (read_index),
        .read_stamp   (read_stamp),
        .read_word    (read_word)
    );

    // PICK
    logic       sweeping;
    logic [3:0] write_next;
    logic       query_pending;
    logic [3:0] query_bank;
    logic [7:0] query_row;
    logic       query_go;
    logic       room_one;
    logic       room_two;

    qt_slice_pick u_pick (
        .sweeping      (sweeping),
        .bank_pending  (bank_pending),
        .oldest_bank   (oldest_bank),
        .write_next    (write_next),
        .query_pending (query_pending),
        .query_bank    (query_bank),
        .room_one      (room_one),
        .room_two      (room_two),
        .query_go      (query_go),
        .pick          (pick)
    );

    // READ-MODIFY-WRITE
    logic [3:0]        ram_ce;
    logic [3:0]        ram_we;
    logic [3:0][7:0]   ram_addr;
    logic [3:0][127:0] ram_wdata;
    logic [3:0][127:0] ram_rdata;
    logic [2:0]        updates_in_flight;
    logic [1:0]        merge_may_record;
    logic [1:0]        merge_record;
    logic [1:0][125:0] merge_record_data;
    logic [1:0][125:0] held_record_data;
    logic [1:0]        count_update;
    logic [1:0]        count_record;
    logic [1:0]        count_alias;
    logic              pipeline_busy;

    qt_slice_rmw #(
        .DEPTH (DEPTH)
    ) u_rmw (
        .clk               (clk),
        .reset             (reset),
        .scan_en           (scan_en),
        .pick              (pick),
        .head_slot         (head_slot),
        .head_row          (head_row),
        .head_bind         (head_bind),
        .write_next        (write_next),
        .updates_in_flight (updates_in_flight),
        .read_slot         (read_slot),
        .read_bind         (read_bind),
        .read_index        (read_index),
        .read_stamp        (read_stamp),
        .read_word         (read_word),
        .query_go          (query_go),
        .query_bank        (query_bank),
        .query_row         (query_row),
        .ram_ce            (ram_ce),
        .ram_we            (ram_we),
        .ram_addr          (ram_addr),
        .ram_wdata         (ram_wdata),
        .ram_rdata         (ram_rdata),
        .merge_may_record  (merge_may_record),
        .merge_record      (merge_record),
        .merge_record_data (merge_record_data),
        .held_record_data  (held_record_data),
        .count_update      (count_update),
        .count_record      (count_record),
        .count_alias       (count_alias),
        .busy              (pipeline_busy),
        .sweeping          (sweeping),
        .init_done         (init_done)
    );

    // STATE BANKS
    for (genvar b = 0; b < 4; b++) begin : g_bank
        qt_state_ram u_ram (
            .clk     (clk),
            .scan_en (scan_en),
            .ce      (ram_ce[b]),
            .we      (ram_we[b]),
            .addr    (ram_addr[b]),
            .wdata   (ram_wdata[b]),
            .rdata   (ram_rdata[b])
        );
    end

    // QUERIES
    qt_slice_query u_query (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .query_valid  (query_valid),
        .query_index  (query_index),
        .pending      (query_pending),
        .bank         (query_bank),
        .row          (query_row),
        .go           (query_go),
        .ram_rdata    (ram_rdata),
        .answer_valid (answer_valid),
        .answer_index (answer_index),
        .answer_data  (answer_data)
    );

    // RECORDS
    logic [1:0][127:0] reply_word;
    logic              record_empty;

    qt_slice_record u_record (
        .clk               (clk),
        .reset             (reset),
        .scan_en           (scan_en),
        .merge_may_record  (merge_may_record),
        .merge_record      (merge_record),
        .merge_record_data (merge_record_data),
        .held_record_data  (held_record_data),
        .updates_in_flight (updates_in_flight),
        .room_one          (room_one),
        .room_two          (room_two),
        .snapshot          (snapshot),
        .reply_word        (reply_word),
        .record_valid      (record_valid),
        .record_reply      (record_reply),
        .record_data       (record_data),
        .record_credit     (record_credit),
        .empty             (record_empty)
    );

    // COUNTERS
    qt_slice_counters u_counters (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .count_update (count_update),
        .count_record (count_record),
        .count_alias  (count_alias),
        .count_query  (answer_valid),
        .snapshot     (snapshot),
        .snapshot_tag (snapshot_tag),
        .reply_word   (reply_word)
    );

    // IDLE
    // Operations arriving this cycle and a snapshot being taken both count
    // as work, so the top never sees idle from a stale cycle.
    always_ff @(posedge clk) begin
        if (reset) begin
            idle <= 1'b1;
        end else begin
            idle <= ~|lane_valid & queue_empty & ~pipeline_busy & record_empty & ~snapshot;
        end
    end

endmodule
