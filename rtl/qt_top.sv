// Top level of the quote tracker.
module qt_top (
    input  logic         clk,
    input  logic         qclk,
    input  logic         rst_n,
    input  logic         qrst_n,

    input  logic         in_valid,
    output logic         in_ready,
    input  logic [255:0] in_data,
    input  logic [1:0]   in_word_valid,
    input  logic [1:0]   in_header,

    output logic         out_valid,
    input  logic         out_ready,
    output logic [255:0] out_data,
    output logic [1:0]   out_word_valid,
    output logic [1:0]   out_word_reply,

    input  logic         q_req_valid,
    output logic         q_req_ready,
    input  logic [11:0]  q_req_index,
    output logic         q_resp_valid,
    input  logic         q_resp_ready,
    output logic [11:0]  q_resp_index,
    output logic [127:0] q_resp_data,

    input  logic         scan_en,
    input  logic [11:0]  scan_in,
    output logic [11:0]  scan_out
);

    // Must equal the default of qt_slice, which is instantiated without override.
    localparam int SLICE_QUEUE_DEPTH = 12;

    // RESET

    // The clk domain reset reaches the logic through three register stages:
    // the root beside the query controller, a transit register in the east
    // region or in the north band, and a local register in every unit. All
    // branches have the same depth, so every unit leaves reset on one edge.
    logic clk_reset;
    logic domain_reset;                         // root
    logic east_reset;                           // transit to the counters and the egress
    logic egress_reset;                         // local register of the egress
    logic west_reset;                           // transit in the north band to the map and the west

    always_ff @(posedge clk) begin
        domain_reset <= clk_reset;
        east_reset <= domain_reset;
        egress_reset <= east_reset;
    end

    // SWEEP FLAG

    // The sweep flag comes back from the expander through a band register and
    // one register here. It is masked for five cycles after clk_reset falls,
    // which covers the three reset stages down to the expander, the flag and
    // the two stages back, so the query controller never sees a flag from
    // before the reset.
    localparam logic [2:0] RESET_ROUND_TRIP = 3'd5;

    logic       sweep_done;
    logic       band_sweep_done;
    logic       sweep_done_seen;
    logic [2:0] reset_settle;
    logic       query_sweep_done;

    always_ff @(posedge clk) begin
        sweep_done_seen <= band_sweep_done;
        if (clk_reset) begin
            reset_settle <= RESET_ROUND_TRIP;
        end else if (reset_settle != 3'd0) begin
            reset_settle <= reset_settle - 3'd1;
        end
    end

    assign query_sweep_done = sweep_done_seen & ~clk_reset & (reset_settle == 3'd0);

    // INGRESS

    logic [255:0] frame_data;
    logic [1:0]   frame_quote;
    logic [1:0]   frame_entry;
    logic [1:0]   frame_configuration;
    logic [3:0]   frame_bank;
    logic [21:0]  frame_row;
    logic [11:0]  frame_fingerprint;
    logic [21:0]  frame_secondary_row;
    logic         window_room;
    logic         snapshot_take;
    logic [15:0]  snapshot_tag;
    logic [1:0]   entries_add;
    logic [1:0]   quotes_add;
    logic [2:0]   errors_add;

    qt_ingress u_ingress (
        .clk                 (clk),
        .reset_in            (west_reset),
        .scan_en             (scan_en),
        .sweep_done          (sweep_done),
        .in_valid            (in_valid),
        .in_ready            (in_ready),
        .in_data             (in_data),
        .in_word_valid       (in_word_valid),
        .in_header           (in_header),
        .window_room         (window_room),
        .counter_read_done   (snapshot_take),
        .frame_data          (frame_data),
        .frame_quote         (frame_quote),
        .frame_entry         (frame_entry),
        .frame_configuration (frame_configuration),
        .frame_bank          (frame_bank),
        .frame_row           (frame_row),
        .frame_fingerprint   (frame_fingerprint),
        .frame_secondary_row (frame_secondary_row),
        .entries_add         (entries_add),
        .quotes_add          (quotes_add),
        .errors_add          (errors_add)
    );

    // EXPANDER

    logic         replay_valid_next;
    logic [3:0]   replay_bank_next;
    logic [10:0]  replay_row;
    logic [5:0]   replay_fingerprint;
    logic [3:0]   replay_parked;
    logic         issue_open_next;
    logic [1:0]   read_valid;
    logic         read_bind;
    logic [2:0]   pair_free_next;
    logic         drained;
    logic         slices_ready;
    logic         replay_staged;
    logic         band_reply_done;
    logic [7:0]   head_parked;
    logic [31:0]  head_stamp;
    logic [255:0] head_word;
    logic [1:0]   taken_valid;
    logic [7:0]   taken_parked;
    logic [1:0]   dropped_valid;
    logic [7:0]   dropped_parked;
    logic [3:0]   map_enable;
    logic [3:0]   map_write;
    logic [43:0]  map_row;
    logic [38:0]  map_data;
    logic [1:0]   lookup_valid;
    logic         lookup_secondary;
    logic         lookup_bind;
    logic [7:0]   lookup_bank;
    logic [11:0]  lookup_fingerprint;
    logic [21:0]  lookup_secondary_row;
    logic [7:0]   lookup_parked;
    logic [11:0]  bind_index;
    logic         config_done;
    logic         snapshot_request;

    qt_expander u_expander (
        .clk                  (clk),
        .reset_in             (west_reset),
        .scan_en              (scan_en),
        .frame_data           (frame_data),
        .frame_quote          (frame_quote),
        .frame_entry          (frame_entry),
        .frame_configuration  (frame_configuration),
        .frame_bank           (frame_bank),
        .frame_row            (frame_row),
        .frame_fingerprint    (frame_fingerprint),
        .frame_secondary_row  (frame_secondary_row),
        .window_room          (window_room),
        .sweep_done           (sweep_done),
        .replay_valid_next    (replay_valid_next),
        .replay_bank_next     (replay_bank_next),
        .replay_row           (replay_row),
        .replay_fingerprint   (replay_fingerprint),
        .replay_parked        (replay_parked),
        .issue_open_next      (issue_open_next),
        .replay_staged        (replay_staged),
        .read_valid           (read_valid),
        .read_bind            (read_bind),
        .pair_free_next       (pair_free_next),
        .crossbar_drained     (drained),
        .slices_ready         (slices_ready),
        .counter_reply_done   (band_reply_done),
        .head_parked          (head_parked),
        .head_stamp           (head_stamp),
        .head_word            (head_word),
        .taken_valid          (taken_valid),
        .taken_parked         (taken_parked),
        .dropped_valid        (dropped_valid),
        .dropped_parked       (dropped_parked),
        .map_enable           (map_enable),
        .map_write            (map_write),
        .map_row              (map_row),
        .map_data             (map_data),
        .lookup_valid         (lookup_valid),
        .lookup_secondary     (lookup_secondary),
        .lookup_bind          (lookup_bind),
        .lookup_bank          (lookup_bank),
        .lookup_fingerprint   (lookup_fingerprint),
        .lookup_secondary_row (lookup_secondary_row),
        .lookup_parked        (lookup_parked),
        .bind_index           (bind_index),
        .config_done          (config_done),
        .snapshot_take        (snapshot_take),
        .snapshot_request     (snapshot_request),
        .snapshot_tag         (snapshot_tag)
    );

    // SERIES MAP

    logic         result_present;
    logic [1:0]   result_valid;
    logic         result_bind;
    logic [23:0]  result_index;
    logic [23:0]  result_second;
    logic [1:0]   result_first;
    logic [7:0]   result_parked;
    logic [1:0]   misses_add;
    logic [1:0]   replays_add;

    qt_map u_map (
        .clk                  (clk),
        .reset_in             (west_reset),
        .scan_en              (scan_en),
        .map_enable           (map_enable),
        .map_write            (map_write),
        .map_row              (map_row),
        .map_data             (map_data),
        .lookup_valid         (lookup_valid),
        .lookup_secondary     (lookup_secondary),
        .lookup_bind          (lookup_bind),
        .lookup_bank          (lookup_bank),
        .lookup_fingerprint   (lookup_fingerprint),
        .lookup_secondary_row (lookup_secondary_row),
        .lookup_parked        (lookup_parked),
        .bind_index           (bind_index),
        .read_valid           (read_valid),
        .read_bind            (read_bind),
        .result_present       (result_present),
        .result_valid         (result_valid),
        .result_bind          (result_bind),
        .result_index         (result_index),
        .result_second        (result_second),
        .result_first         (result_first),
        .result_parked        (result_parked),
        .replay_valid_next    (replay_valid_next),
        .replay_bank_next     (replay_bank_next),
        .replay_row           (replay_row),
        .replay_fingerprint   (replay_fingerprint),
        .replay_parked        (replay_parked),
        .issue_open_next      (issue_open_next),
        .replay_staged        (replay_staged),
        .dropped_valid        (dropped_valid),
        .dropped_parked       (dropped_parked),
        .misses_add           (misses_add),
        .replays_add          (replays_add)
    );

    // COUNTER EVENTS

    // The events, the counter read and its tag all take one register at
    // their source and one in the north band on the way to the counters, so
    // a snapshot counts exactly the events ahead of it in the stream.
    localparam int EVENT_WIDTH = 29;

    logic [EVENT_WIDTH-1:0] counter_event;
    logic [EVENT_WIDTH-1:0] band_counter_event;
    logic                   counter_reply_done;

    assign counter_event = {snapshot_tag, snapshot_request, config_done, replays_add, misses_add, errors_add, quotes_add, entries_add};

    // CROSSBAR AND BANDS

    logic [3:0]   query_valid;
    logic [39:0]  query_index;
    logic [3:0]   answer_valid;
    logic [39:0]  answer_index;
    logic [511:0] answer_data;
    logic [3:0]   slice_reset;
    logic [7:0]   slice_lane_valid;
    logic [1:0]   band_bind;
    logic [39:0]  band_index;
    logic [63:0]  band_stamp;
    logic [511:0] band_word;
    logic [7:0]   slice_lane_credit;
    logic [3:0]   slice_query_valid;
    logic [39:0]  slice_query_index;
    logic [3:0]   slice_answer_valid;
    logic [39:0]  slice_answer_index;
    logic [511:0] slice_answer_data;
    logic [1:0]   band_snapshot;
    logic [31:0]  band_snapshot_tag;
    logic [3:0]   slice_idle;
    logic [3:0]   slice_init_done;

    qt_xbar #(
        .SLICE_QUEUE_DEPTH (SLICE_QUEUE_DEPTH),
        .EVENT_WIDTH       (EVENT_WIDTH)
    ) u_xbar (
        .clk                (clk),
        .reset_in           (domain_reset),
        .west_reset         (west_reset),
        .scan_en            (scan_en),
        .result_present     (result_present),
        .result_valid       (result_valid),
        .result_bind        (result_bind),
        .result_index       (result_index),
        .result_second      (result_second),
        .result_first       (result_first),
        .result_parked      (result_parked),
        .head_parked        (head_parked),
        .head_stamp         (head_stamp),
        .head_word          (head_word),
        .taken_valid        (taken_valid),
        .taken_parked       (taken_parked),
        .pair_free_next     (pair_free_next),
        .drained            (drained),
        .slices_ready       (slices_ready),
        .snapshot_request   (snapshot_request),
        .snapshot_tag       (snapshot_tag),
        .counter_event      (counter_event),
        .band_counter_event (band_counter_event),
        .reply_done         (counter_reply_done),
        .band_reply_done    (band_reply_done),
        .sweep_done         (sweep_done),
        .band_sweep_done    (band_sweep_done),
        .query_valid        (query_valid),
        .query_index        (query_index),
        .answer_valid       (answer_valid),
        .answer_index       (answer_index),
        .answer_data        (answer_data),
        .slice_reset        (slice_reset),
        .slice_lane_valid   (slice_lane_valid),
        .band_bind          (band_bind),
        .band_index         (band_index),
        .band_stamp         (band_stamp),
        .band_word          (band_word),
        .slice_lane_credit  (slice_lane_credit),
        .slice_query_valid  (slice_query_valid),
        .slice_query_index  (slice_query_index),
        .slice_answer_valid (slice_answer_valid),
        .slice_answer_index (slice_answer_index),
        .slice_answer_data  (slice_answer_data),
        .band_snapshot      (band_snapshot),
        .band_snapshot_tag  (band_snapshot_tag),
        .slice_idle         (slice_idle),
        .slice_init_done    (slice_init_done)
    );

    // SLICES

    logic [3:0]   record_valid;
    logic [3:0]   record_reply;
    logic [503:0] record_data;
    logic [3:0]   record_credit;

    qt_slice u_slice0 (
        .clk           (clk),
        .reset         (slice_reset[0]),
        .lane_valid    (slice_lane_valid[1:0]),
        .lane_bind     ({1'b0, band_bind[0]}),
        .lane_index    (band_index[19:0]),
        .lane_stamp    (band_stamp[31:0]),
        .lane_word     (band_word[255:0]),
        .lane_credit   (slice_lane_credit[1:0]),
        .record_valid  (record_valid[0]),
        .record_reply  (record_reply[0]),
        .record_data   (record_data[125:0]),
        .record_credit (record_credit[0]),
        .query_valid   (slice_query_valid[0]),
        .query_index   (slice_query_index[9:0]),
        .answer_valid  (slice_answer_valid[0]),
        .answer_index  (slice_answer_index[9:0]),
        .answer_data   (slice_answer_data[127:0]),
        .snapshot      (band_snapshot[0]),
        .snapshot_tag  (band_snapshot_tag[15:0]),
        .idle          (slice_idle[0]),
        .init_done     (slice_init_done[0]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[1:0]),
        .scan_out      (scan_out[1:0])
    );

    qt_slice u_slice1 (
        .clk           (clk),
        .reset         (slice_reset[1]),
        .lane_valid    (slice_lane_valid[3:2]),
        .lane_bind     ({1'b0, band_bind[0]}),
        .lane_index    (band_index[19:0]),
        .lane_stamp    (band_stamp[31:0]),
        .lane_word     (band_word[255:0]),
        .lane_credit   (slice_lane_credit[3:2]),
        .record_valid  (record_valid[1]),
        .record_reply  (record_reply[1]),
        .record_data   (record_data[251:126]),
        .record_credit (record_credit[1]),
        .query_valid   (slice_query_valid[1]),
        .query_index   (slice_query_index[19:10]),
        .answer_valid  (slice_answer_valid[1]),
        .answer_index  (slice_answer_index[19:10]),
        .answer_data   (slice_answer_data[255:128]),
        .snapshot      (band_snapshot[0]),
        .snapshot_tag  (band_snapshot_tag[15:0]),
        .idle          (slice_idle[1]),
        .init_done     (slice_init_done[1]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[3:2]),
        .scan_out      (scan_out[3:2])
    );

    qt_slice u_slice2 (
        .clk           (clk),
        .reset         (slice_reset[2]),
        .lane_valid    (slice_lane_valid[5:4]),
        .lane_bind     ({1'b0, band_bind[1]}),
        .lane_index    (band_index[39:20]),
        .lane_stamp    (band_stamp[63:32]),
        .lane_word     (band_word[511:256]),
        .lane_credit   (slice_lane_credit[5:4]),
        .record_valid  (record_valid[2]),
        .record_reply  (record_reply[2]),
        .record_data   (record_data[377:252]),
        .record_credit (record_credit[2]),
        .query_valid   (slice_query_valid[2]),
        .query_index   (slice_query_index[29:20]),
        .answer_valid  (slice_answer_valid[2]),
        .answer_index  (slice_answer_index[29:20]),
        .answer_data   (slice_answer_data[383:256]),
        .snapshot      (band_snapshot[1]),
        .snapshot_tag  (band_snapshot_tag[31:16]),
        .idle          (slice_idle[2]),
        .init_done     (slice_init_done[2]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[5:4]),
        .scan_out      (scan_out[5:4])
    );

    qt_slice u_slice3 (
        .clk           (clk),
        .reset         (slice_reset[3]),
        .lane_valid    (slice_lane_valid[7:6]),
        .lane_bind     ({1'b0, band_bind[1]}),
        .lane_index    (band_index[39:20]),
        .lane_stamp    (band_stamp[63:32]),
        .lane_word     (band_word[511:256]),
        .lane_credit   (slice_lane_credit[7:6]),
        .record_valid  (record_valid[3]),
        .record_reply  (record_reply[3]),
        .record_data   (record_data[503:378]),
        .record_credit (record_credit[3]),
        .query_valid   (slice_query_valid[3]),
        .query_index   (slice_query_index[39:30]),
        .answer_valid  (slice_answer_valid[3]),
        .answer_index  (slice_answer_index[39:30]),
        .answer_data   (slice_answer_data[511:384]),
        .snapshot      (band_snapshot[1]),
        .snapshot_tag  (band_snapshot_tag[31:16]),
        .idle          (slice_idle[3]),
        .init_done     (slice_init_done[3]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[7:6]),
        .scan_out      (scan_out[7:6])
    );

    assign scan_out[11:8] = 4'd0;

    // COUNTERS

    logic         counter_valid;
    logic [127:0] counter_data;
    logic         counter_ready;

    qt_counters u_counters (
        .clk           (clk),
        .reset_in      (east_reset),
        .scan_en       (scan_en),
        .entries_add   (band_counter_event[1:0]),
        .quotes_add    (band_counter_event[3:2]),
        .errors_add    (band_counter_event[6:4]),
        .misses_add    (band_counter_event[8:7]),
        .replays_add   (band_counter_event[10:9]),
        .config_add    (band_counter_event[11]),
        .snapshot_take (band_counter_event[12]),
        .snapshot_tag  (band_counter_event[28:13]),
        .reply_done    (counter_reply_done),
        .counter_valid (counter_valid),
        .counter_data  (counter_data),
        .counter_ready (counter_ready)
    );

    // EGRESS

    qt_egress u_egress (
        .clk            (clk),
        .reset          (egress_reset),
        .scan_en        (scan_en),
        .record_valid   (record_valid),
        .record_reply   (record_reply),
        .record_data    (record_data),
        .record_credit  (record_credit),
        .counter_valid  (counter_valid),
        .counter_data   (counter_data),
        .counter_ready  (counter_ready),
        .out_valid      (out_valid),
        .out_ready      (out_ready),
        .out_data       (out_data),
        .out_word_valid (out_word_valid),
        .out_word_reply (out_word_reply)
    );

    // QUERY PORT

    qt_query u_query (
        .clk           (clk),
        .qclk          (qclk),
        .rst_n         (rst_n),
        .qrst_n        (qrst_n),
        .scan_en       (scan_en),
        .clk_reset     (clk_reset),
        .sweep_done    (query_sweep_done),
        .q_req_valid   (q_req_valid),
        .q_req_ready   (q_req_ready),
        .q_req_index   (q_req_index),
        .q_resp_valid  (q_resp_valid),
        .q_resp_ready  (q_resp_ready),
        .q_resp_index  (q_resp_index),
        .q_resp_data   (q_resp_data),
        .query_valid   (query_valid),
        .query_index   (query_index),
        .answer_valid  (answer_valid),
        .answer_index  (answer_index),
        .answer_data   (answer_data)
    );

endmodule
