// Self-checking top-level testbench of the quote tracker.
module qt_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import qt_model::*;

  // CLOCKS
  real  clk_period_ns = 0.888889;
  real  qclk_period_ns = 1.25;
  real  qclk_phase_ns = 0.3;
  real  qclk_stretch_ns = 0.0;                 // added once to the next low phase of qclk
  logic clk = 1'b0;
  logic qclk = 1'b0;

  initial begin : clk_generator
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 0.888889;
    end
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin : qclk_generator
    #(qclk_phase_ns);
    forever begin
      qclk = 1'b1;
      #(qclk_period_ns / 2.0);
      qclk = 1'b0;
      #(qclk_period_ns / 2.0 + qclk_stretch_ns);
      qclk_stretch_ns = 0.0;
    end
  end

  // DEVICE UNDER TEST
  logic         rst_n = 1'b0;
  logic         qrst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [255:0] in_data = '0;
  logic [1:0]   in_word_valid = '0;
  logic [1:0]   in_header = '0;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [255:0] out_data;
  logic [1:0]   out_word_valid;
  logic [1:0]   out_word_reply;
  logic         q_req_valid = 1'b0;
  logic         q_req_ready;
  logic [11:0]  q_req_index = '0;
  logic         q_resp_valid;
  logic         q_resp_ready = 1'b0;
  logic [11:0]  q_resp_index;
  logic [127:0] q_resp_data;
  logic         scan_en = 1'b0;
  logic [11:0]  scan_in = '0;
  logic [11:0]  scan_out;

  qt_top dut (
    .clk            (clk),
    .qclk           (qclk),
    .rst_n          (rst_n),
    .qrst_n         (qrst_n),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_word_valid  (in_word_valid),
    .in_header      (in_header),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .out_word_valid (out_word_valid),
    .out_word_reply (out_word_reply),
    .q_req_valid    (q_req_valid),
    .q_req_ready    (q_req_ready),
    .q_req_index    (q_req_index),
    .q_resp_valid   (q_resp_valid),
    .q_resp_ready   (q_resp_ready),
    .q_resp_index   (q_resp_index),
    .q_resp_data    (q_resp_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RANDOM NUMBERS
  logic [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return 32'((random_state * 64'h2545_f491_4f6c_dd1d) >> 32);
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // MODELS
  tracker_model model = new(1'b0);              // words as accepted on in_
  tracker_model planner = new(1'b1);            // words as queued, for the stimulus
  map_loader    loader = new();

  // RESULT
  int    error_count = 0;
  bit    finished = 1'b0;
  string test_name = "workload";

  function automatic void finish_fail();
    if (!finished) begin
      $display("BENCH FAIL");
    end
    finished = 1'b1;
    $finish;
  endfunction

  function automatic void fail(string text);
    if (!finished) begin
      $display("ERROR at %0.3f ns: %s", $realtime, text);
    end
    error_count++;
    if (error_count >= 10) begin
      finish_fail();
    end
  endfunction

  // Stops the calling process for good once the run has failed
  task automatic abort(string text);
    fail(text);
    finish_fail();
    #1ms;
  endtask

  // STREAM DRIVER
  logic [129:0] stream_words [$];              // {end of beat, header, word}
  int  beat_gap_percent = 0;
  int  single_word_percent = 0;
  bit  stream_flush = 1'b0;
  int  stream_cycle = 0;
  int  beats_accepted = 0;
  int  in_ready_low_run = 0;
  bit  window_open = 1'b0;
  int  window_cycles = 0;
  int  window_updates = 0;
  int  window_idle_cycles = 0;
  bit  in_held = 1'b0;
  logic [259:0] in_held_beat;

  // Reset watch on the clk side: 0 idle, 1 rst_n fell, 2 reset applied until in_ready rises
  int  clk_reset_phase = 0;
  int  edges_since_rst_fall = 0;
  int  edges_since_rst_rise = 0;
  bit  query_close_due = 1'b0;
  bit  accepted_at_in_rise = 1'b0;
  int  in_rise_count = 0;
  bit  in_ready_fall_seen = 1'b0;
  int  worst_in_ready_fall = 0;
  int  shortest_sweep = 1 << 30;

  always @(posedge clk) begin : stream_driver
    int outcome;
    logic [129:0] first;
    logic [129:0] second;
    stream_cycle++;
    if (rst_n) begin
      edges_since_rst_rise++;
    end else begin
      edges_since_rst_rise = 0;
    end

    // Reset rules
    if (clk_reset_phase == 1) begin
      edges_since_rst_fall++;
      if (!in_ready && !in_ready_fall_seen) begin
        in_ready_fall_seen = 1'b1;
        if (edges_since_rst_fall - 1 > worst_in_ready_fall) begin
          worst_in_ready_fall = edges_since_rst_fall - 1;
        end
      end
      if (edges_since_rst_fall > 16 && in_ready) begin
        fail("in_ready still high 16 clk cycles after rst_n fell");
      end
      if (edges_since_rst_fall == 17) begin
        model.reset_state();
        clk_reset_phase = 2;
        query_close_due = 1'b1;
        stream_flush = 1'b0;
      end
    end else if (clk_reset_phase == 2 && in_ready) begin
      if (edges_since_rst_rise < 2048) begin
        fail($sformatf("in_ready rose %0d clk cycles after rst_n rose, inside the 2,048-cycle sweep",
                       edges_since_rst_rise));
      end
      model.drop_owed();
      clk_reset_phase = 0;
      if (edges_since_rst_rise < shortest_sweep) begin
        shortest_sweep = edges_since_rst_rise;
      end
      accepted_at_in_rise = in_valid;
      in_rise_count++;
    end

    // The bench keeps its own beat stable until it is taken, except when its source is reset
    if (in_held && !stream_flush && (!in_valid || {in_data, in_word_valid, in_header} != in_held_beat)) begin
      fail("bench changed an in_ beat before it was taken");
    end
    in_held = in_valid && !in_ready;
    in_held_beat = {in_data, in_word_valid, in_header};

    // Transfer
    if (in_valid && in_ready) begin
      for (int w = 0; w < 2; w++) begin
        if (in_word_valid[w]) begin
          outcome = model.take_word(in_header[w], in_data[w*128 +: 128], $realtime, stream_cycle);
          if (outcome == WORD_UPDATE && window_open) begin
            window_updates++;
          end
        end
      end
      beats_accepted++;
    end
    if (window_open) begin
      window_cycles++;
      if (!in_valid) begin
        window_idle_cycles++;
      end
    end
    if (in_ready) begin
      in_ready_low_run = 0;
    end else begin
      in_ready_low_run++;
    end

    // Next beat; a beat already offered stays until it is taken
    if (stream_flush) begin
      stream_words.delete();
      in_valid <= 1'b0;
      in_word_valid <= 2'b00;
      in_header <= 2'b00;
    end else if (!(in_valid && !in_ready)) begin
      if (stream_words.size() > 0 && !chance(beat_gap_percent)) begin
        first = stream_words.pop_front();
        second = {2'b00, {4{random_word()}}};
        in_word_valid <= 2'b01;
        if (!first[129] && stream_words.size() > 0 && !chance(single_word_percent)) begin
          second = stream_words.pop_front();
          in_word_valid <= 2'b11;
        end
        in_data <= {second[127:0], first[127:0]};
        in_header <= {second[128], first[128]};
        in_valid <= 1'b1;
      end else begin
        in_valid <= 1'b0;
        in_word_valid <= 2'b00;
        in_header <= 2'b00;
      end
    end
  end

  // EGRESS MONITOR
  int      out_ready_percent = 100;
  bit      checking = 1'b0;
  int      egress_cycle = 0;
  bit      out_held = 1'b0;
  logic [259:0] out_held_beat;
  int      records_seen = 0;
  int      replies_seen = 0;
  int      last_latency_cycles = 0;

  always @(posedge clk) begin : egress_monitor
    string problem;
    egress_cycle++;
    if (checking) begin
      // A reset may withdraw a beat, but never change it
      if (out_held && out_valid && {out_data, out_word_valid, out_word_reply} != out_held_beat) begin
        fail("out_ beat changed before it was taken");
      end
      if (out_held && !out_valid && clk_reset_phase == 0) begin
        fail("out_ beat withdrawn before it was taken");
      end
      if (out_valid && (out_word_valid == 2'b00 || out_word_valid == 2'b10)) begin
        fail($sformatf("out_ beat with word_valid %b", out_word_valid));
      end
      if (out_valid && out_ready) begin
        for (int w = 0; w < 2; w++) begin
          if (out_word_valid[w]) begin
            if (out_word_reply[w]) begin
              problem = model.check_reply(out_data[w*128 +: 128]);
              replies_seen++;
            end else begin
              problem = model.check_record(out_data[w*128 +: 128], egress_cycle);
              last_latency_cycles = model.last_latency_cycles;
              records_seen++;
            end
            if (problem != "") begin
              fail(problem);
            end
          end
        end
      end
    end
    out_held = out_valid && !out_ready;
    out_held_beat = {out_data, out_word_valid, out_word_reply};
    out_ready <= chance(out_ready_percent);
  end

  // DATA HELD WHILE NOT VALID
  // out_ data may change at the edge that takes the last beat, then hold
  // until out_valid rises. An answer on q_resp_ holds until the next one.
  // Both skip the cycles around a reset, which loads the registers.
  int           clk_edges_since_reset = 0;
  int           qclk_edges_since_reset = 0;
  bit           out_was_low = 1'b0;
  logic [259:0] out_low_beat;
  logic [139:0] resp_last_beat;

  always @(negedge rst_n or negedge qrst_n) begin
    clk_edges_since_reset = 0;
    qclk_edges_since_reset = 0;
  end

  always @(posedge clk) begin : out_hold_monitor
    if (!rst_n) begin
      clk_edges_since_reset = 0;
    end else if (clk_edges_since_reset < 16) begin
      clk_edges_since_reset++;
    end
    if (clk_edges_since_reset == 16 && out_was_low && !out_valid && {out_data, out_word_valid, out_word_reply} != out_low_beat) begin
      fail("out_data, out_word_valid or out_word_reply changed while out_valid stayed low");
    end
    out_was_low = !out_valid;
    out_low_beat = {out_data, out_word_valid, out_word_reply};
  end

  always @(posedge qclk) begin : answer_hold_monitor
    if (!rst_n || !qrst_n) begin
      qclk_edges_since_reset = 0;
    end else if (qclk_edges_since_reset < 16) begin
      qclk_edges_since_reset++;
    end
    if (qclk_edges_since_reset == 16 && !q_resp_valid && {q_resp_index, q_resp_data} != resp_last_beat) begin
      fail("q_resp_index or q_resp_data changed while q_resp_valid was low");
    end
    resp_last_beat = {q_resp_index, q_resp_data};
  end

  // QUERY DRIVER AND ANSWER MONITOR
  int  query_words [$];
  int  query_gap_percent = 0;
  int  resp_ready_percent = 100;
  bit  query_flush = 1'b0;
  int  queries_sent = 0;
  int  answers_taken = 0;
  bit  resp_held = 1'b0;
  logic [139:0] resp_held_beat;

  // Reset watch on the qclk side
  int      qrst_phase = 0;
  int      qclk_edges_since_qrst_fall = 0;
  bit      query_fall_seen = 1'b0;
  int      worst_query_fall = 0;
  int      query_cycle = 0;
  int      query_accept_cycle [4][$];
  int      query_latency_min = 1 << 30;
  int      query_latency_max = 0;
  realtime sweep_end_time = 0.0;
  bit      query_rise_watch = 1'b0;
  bit      query_closed_by_rst = 1'b0;
  bit      accepted_at_query_rise = 1'b0;
  int      query_rise_count = 0;

  function automatic void clear_query_times();
    for (int s = 0; s < 4; s++) begin
      query_accept_cycle[s].delete();
    end
  endfunction

  function automatic void note_query_latency(int slice);
    int cycles;
    if (query_accept_cycle[slice].size() > 0) begin
      cycles = query_cycle - query_accept_cycle[slice].pop_front();
      if (cycles < query_latency_min) begin
        query_latency_min = cycles;
      end
      if (cycles > query_latency_max) begin
        query_latency_max = cycles;
      end
    end
  endfunction

  always @(posedge qclk) begin : query_driver
    string problem;
    query_cycle++;
    if (qrst_phase == 1) begin
      qclk_edges_since_qrst_fall++;
      if (!q_req_ready && !query_fall_seen) begin
        query_fall_seen = 1'b1;
        if (qclk_edges_since_qrst_fall - 1 > worst_query_fall) begin
          worst_query_fall = qclk_edges_since_qrst_fall - 1;
        end
      end
      if (qclk_edges_since_qrst_fall > 3 && q_req_ready) begin
        fail("q_req_ready still high 3 qclk cycles after qrst_n fell");
      end
      if (qclk_edges_since_qrst_fall > 3 && q_resp_valid) begin
        fail("q_resp_valid still high 3 qclk cycles after qrst_n fell");
      end
      if (qclk_edges_since_qrst_fall == 4) begin
        model.clear_queries();
        clear_query_times();
        qrst_phase = 0;
        query_rise_watch = 1'b1;
        resp_held = 1'b0;
      end
    end
    if (query_close_due) begin
      if (q_req_ready || q_resp_valid) begin
        fail("query side still open 16 clk cycles after rst_n fell");
      end
      model.clear_queries();
      clear_query_times();
      query_close_due = 1'b0;
      query_rise_watch = 1'b1;
      query_closed_by_rst = 1'b1;
      resp_held = 1'b0;
    end
    if (query_closed_by_rst && q_req_ready) begin
      if ($realtime < sweep_end_time) begin
        fail("q_req_ready high during the sweep after rst_n");
      end
      query_closed_by_rst = 1'b0;
    end
    if (query_rise_watch && q_req_ready) begin
      query_rise_watch = 1'b0;
      accepted_at_query_rise = q_req_valid;
      query_rise_count++;
    end

    // Request transfer and next request
    if (q_req_valid && q_req_ready) begin
      model.take_query(int'(q_req_index));
      query_accept_cycle[q_req_index[11:10]].push_back(query_cycle);
      queries_sent++;
    end
    if (query_flush) begin
      query_words.delete();
      q_req_valid <= 1'b0;
    end else if (!(q_req_valid && !q_req_ready)) begin
      if (query_words.size() > 0 && !chance(query_gap_percent)) begin
        q_req_index <= 12'(query_words.pop_front());
        q_req_valid <= 1'b1;
      end else begin
        q_req_valid <= 1'b0;
      end
    end

    // Answers
    if (checking) begin
      if (resp_held && q_resp_valid && {q_resp_index, q_resp_data} != resp_held_beat) begin
        fail("q_resp_ answer changed before it was taken");
      end
      if (resp_held && !q_resp_valid && qrst_phase == 0 && clk_reset_phase != 1 && !query_close_due) begin
        fail("q_resp_ answer withdrawn before it was taken");
      end
      if (q_resp_valid && q_resp_ready) begin
        problem = model.check_answer(int'(q_resp_index), q_resp_data, $realtime);
        note_query_latency(int'(q_resp_index[11:10]));
        answers_taken++;
        if (problem != "") begin
          fail(problem);
        end
      end
    end
    resp_held = q_resp_valid && !q_resp_ready;
    resp_held_beat = {q_resp_index, q_resp_data};
    q_resp_ready <= chance(resp_ready_percent);
  end

  // STIMULUS
  logic [31:0] tracked_ids [$];
  int          index_of [logic [31:0]];
  int          secondary_ids [$];
  bit          in_secondary [logic [31:0]];
  logic [15:0] next_stamp = 16'h0100;
  logic [15:0] next_tag = 16'h0001;

  function automatic void push_word(bit header, logic [127:0] word, bit end_of_beat = 1'b0);
    stream_words.push_back({end_of_beat, header, word});
    void'(planner.take_word(header, word, 0.0, 0));
  endfunction

  function automatic logic [31:0] random_field(logic [31:0] old);
    logic [31:0] value;
    value = random_word();
    if (value == old) begin
      value = ~old;
    end
    return value;
  endfunction

  // An entry for a series, moving the top of book with the given chance
  function automatic logic [127:0] make_entry(logic [31:0] id, int change_percent);
    int index;
    logic [95:0] fields;
    logic [3:0] moved;
    index = planner.tracked_index(id);
    if (index >= 0) begin
      fields = planner.state[index][95:0];
    end else begin
      fields = {random_word(), random_word(), random_word()};
    end
    if (chance(change_percent)) begin
      moved = 4'(random_below(15) + 1);
      if (moved[3]) begin
        fields[95:64] = random_field(fields[95:64]);
      end
      if (moved[2]) begin
        fields[63:32] = random_field(fields[63:32]);
      end
      if (moved[1]) begin
        fields[31:16] = 16'(random_field({16'd0, fields[31:16]}));
      end
      if (moved[0]) begin
        fields[15:0] = 16'(random_field({16'd0, fields[15:0]}));
      end
    end
    return {id, fields};
  endfunction

  function automatic void send_quote(logic [31:0] ids [$], int change_percent);
    push_word(1'b1, quote_header(ids.size(), next_stamp, {random_word(), random_word(), random_word(), 6'd0}));
    next_stamp++;
    foreach (ids[k]) begin
      push_word(1'b0, make_entry(ids[k], change_percent));
    end
  endfunction

  function automatic void send_counter_read();
    push_word(1'b1, counter_read_header(next_tag, {random_word(), random_word(), random_word(), 12'd0}));
    next_tag++;
  endfunction

  function automatic void send_bind(int index, logic [31:0] id);
    push_word(1'b1, bind_header(12'(index), id, {random_word(), random_word(), 16'd0}));
  endfunction

  function automatic void send_map_write(int address, logic [38:0] bucket);
    push_word(1'b1, map_write_header(2'(address >> 11), 11'(address), bucket,
                                     {random_word(), random_word(), 8'd0}));
  endfunction

  // LOADING
  function automatic logic [31:0] fresh_id();
    logic [31:0] id;
    do begin
      id = random_word();
    end while (id == 32'd0 || index_of.exists(id));
    return id;
  endfunction

  // A series with the same primary bucket and fingerprint as the given one, so it finds that one's index
  function automatic logic [31:0] colliding_id(logic [31:0] id);
    logic [31:0] h;
    logic [31:0] other;
    logic [31:0] upper;
    h = series_hash(id);
    do begin
      upper = random_word();
      other = series_unhash({upper[12:0], h[18:0]});
    end while (other == id || other == 32'd0 || index_of.exists(other));
    return other;
  endfunction

  // A series with the same primary bucket as the given one and another fingerprint
  function automatic logic [31:0] neighbour_id(logic [31:0] id, logic [5:0] avoid);
    logic [31:0] h;
    logic [31:0] other;
    logic [31:0] upper;
    logic [5:0] print;
    h = series_hash(id);
    do begin
      upper = random_word();
      print = upper[18:13];
      other = series_unhash({upper[31:19], print, h[12:0]});
    end while (print == h[18:13] || print == avoid || other == 32'd0 || index_of.exists(other));
    return other;
  endfunction

  // A series whose primary bucket has the overflow flag set and that misses in both buckets
  function automatic logic [31:0] replay_miss_id(logic [31:0] id);
    logic [31:0] other;
    do begin
      other = neighbour_id(id, 6'd0);
    end while (loader.lookup(other) >= 0);
    return other;
  endfunction

  // Fills an empty primary bucket with two series and overflows a third into its secondary bucket
  function automatic logic [31:0] track_secondary(int first, int second, int third);
    logic [31:0] base;
    logic [31:0] neighbour;
    logic [31:0] spill;
    do begin
      base = fresh_id();
    end while (loader.bucket[int'(primary_bucket(base))] != '0);
    void'(track(base, first));
    neighbour = neighbour_id(base, 6'd0);
    void'(track(neighbour, second));
    do begin
      spill = neighbour_id(base, fingerprint(neighbour));
    end while (loader.free_slot(int'(secondary_bucket(spill))) < 0
               || loader.holds_print(int'(secondary_bucket(spill)), fingerprint(spill)));
    if (track(spill, third) != 1) begin
      fail("series not placed in its secondary bucket");
    end
    return spill;
  endfunction

  // Places a series at an index and binds it; returns 0 primary, 1 secondary, -1 not tracked
  function automatic int track(logic [31:0] id, int index);
    int where;
    where = loader.place(id, 12'(index));
    if (where >= 0) begin
      tracked_ids.push_back(id);
      index_of[id] = index;
      send_bind(index, id);
      if (where == 1) begin
        secondary_ids.push_back(int'(tracked_ids.size()) - 1);
        in_secondary[id] = 1'b1;
      end
    end
    return where;
  endfunction

  function automatic void send_map_updates();
    foreach (loader.dirty_list[k]) begin
      send_map_write(loader.dirty_list[k], loader.bucket[loader.dirty_list[k]]);
      loader.dirty[loader.dirty_list[k]] = 1'b0;
    end
    loader.dirty_list.delete();
  endfunction

  // Random series at consecutive indexes from first
  function automatic void track_random(int count, int first);
    int placed;
    placed = 0;
    while (placed < count) begin
      if (track(fresh_id(), first + placed) >= 0) begin
        placed++;
      end
    end
    send_map_updates();
  endfunction

  function automatic void forget_series();
    tracked_ids.delete();
    index_of.delete();
    secondary_ids.delete();
    in_secondary.delete();
    loader.clear();
    planner.clear();
  endfunction

  // WAITING
  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_stream_sent(int limit);
    int waited;
    waited = 0;
    while (stream_words.size() > 0 || in_valid) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        abort($sformatf("stream not taken after %0d cycles (%0d words left)", limit, stream_words.size()));
      end
    end
  endtask

  // Waits until every owed record, reply and answer has arrived, then marks all state as written
  task automatic wait_drained(int limit);
    int waited;
    wait_stream_sent(limit);
    waited = 0;
    while (!model.drained() || query_words.size() > 0 || q_req_valid) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        abort($sformatf("not drained after %0d cycles: %s", limit, model.owed_summary()));
      end
    end
    wait_clk(64);
    if (!model.drained()) begin
      fail($sformatf("output after drain: %s", model.owed_summary()));
    end
    model.settle();
  endtask

  // RESETS
  task automatic pulse_rst(int cycles, real offset_fraction);
    @(posedge clk);
    #(offset_fraction * clk_period_ns);
    rst_n = 1'b0;
    stream_flush = 1'b1;
    query_flush = 1'b1;
    clk_reset_phase = 1;
    edges_since_rst_fall = 0;
    in_ready_fall_seen = 1'b0;
    sweep_end_time = 1.0e12;
    query_closed_by_rst = 1'b0;
    #(cycles * clk_period_ns);
    rst_n = 1'b1;
    sweep_end_time = $realtime + 2048.0 * clk_period_ns;
  endtask

  task automatic pulse_qrst(int cycles, real offset_fraction);
    @(posedge qclk);
    #(offset_fraction * qclk_period_ns);
    qrst_n = 1'b0;
    query_flush = 1'b1;
    qrst_phase = 1;
    qclk_edges_since_qrst_fall = 0;
    query_fall_seen = 1'b0;
    #(cycles * qclk_period_ns);
    qrst_n = 1'b1;
  endtask

  task automatic wait_reset_applied();
    while (clk_reset_phase == 1 || query_close_due || qrst_phase != 0) begin
      @(posedge clk);
    end
  endtask

  // Offers a query as soon as the query side has closed after qrst_n, before q_req_ready rises
  task automatic query_after_qrst(int index);
    wait (qrst_phase == 1);
    wait (qrst_phase == 0);
    query_flush = 1'b0;
    query_words.push_back(index);
  endtask

  task automatic wait_ready(int limit);
    int waited;
    waited = 0;
    while (!in_ready || !q_req_ready || clk_reset_phase != 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        abort($sformatf("in_ready %b q_req_ready %b after %0d cycles", in_ready, q_req_ready, limit));
      end
    end
  endtask

  // Random qclk phase against clk
  task automatic shift_qclk();
    qclk_stretch_ns = real'(random_below(1250)) / 1000.0;
    @(posedge qclk);
    @(posedge qclk);
  endtask

  // Power-up: both resets low together, longer than the minimum, with the checks off
  task automatic power_up();
    rst_n = 1'b0;
    qrst_n = 1'b0;
    wait_clk(24);
    rst_n = 1'b1;
    qrst_n = 1'b1;
    sweep_end_time = $realtime + 2048.0 * clk_period_ns;
    clk_reset_phase = 2;
    checking = 1'b1;
    wait_ready(2600);
  endtask

  // TRAFFIC
  function automatic logic [31:0] pick_tracked();
    return tracked_ids[random_below(tracked_ids.size())];
  endfunction

  // One quote of the sustained workload
  function automatic void send_workload_quote(int untracked_percent, int change_percent);
    logic [31:0] ids [$];
    int count;
    count = 8 + random_below(25);
    for (int k = 0; k < count; k++) begin
      if (chance(untracked_percent)) begin
        ids.push_back(fresh_id());
      end else begin
        ids.push_back(pick_tracked());
      end
    end
    send_quote(ids, change_percent);
  endfunction

  task automatic run_traffic(int cycles, int untracked_percent, int change_percent, int low_water);
    int end_cycle;
    end_cycle = stream_cycle + cycles;
    while (stream_cycle < end_cycle) begin
      while (stream_words.size() < low_water) begin
        send_workload_quote(untracked_percent, change_percent);
      end
      @(posedge clk);
    end
  endtask

  // RUNS
  localparam int DRAIN_LIMIT = 20000;

  task automatic run_workload();
    real rate;
    realtime window_start;
    track_random(4096, 0);
    wait_drained(DRAIN_LIMIT);

    // The window opens 300 cycles into the traffic, once the slice queues and the egress are in
    // steady state, and spans 3,000 cycles in which the source always has a beat to offer
    out_ready_percent = 100;
    run_traffic(300, 5, 50, 96);
    window_open = 1'b1;
    window_start = $realtime;
    run_traffic(3000, 5, 50, 96);
    window_open = 1'b0;
    rate = real'(window_updates) / real'(window_cycles);
    $display("FIGURE steady_start_ns %0.1f", window_start);
    $display("FIGURE steady_end_ns %0.1f", $realtime);
    $display("FIGURE sustained_updates_per_cycle %0.3f", rate);
    $display("window: %0d updates in %0d cycles, %0d cycles without a beat offered",
             window_updates, window_cycles, window_idle_cycles);
    if (window_idle_cycles != 0) begin
      fail("the source ran dry inside the throughput window");
    end
    if (rate < 1.5) begin
      fail($sformatf("sustained rate %0.3f updates a cycle, below 1.5", rate));
    end
    wait_drained(DRAIN_LIMIT);
    send_counter_read();
    wait_drained(DRAIN_LIMIT);
  endtask

  task automatic measure_entry(logic [31:0] id, bit entry_first_in_beat, output int cycles);
    push_word(1'b1, quote_header(1, next_stamp), entry_first_in_beat);
    next_stamp++;
    push_word(1'b0, make_entry(id, 100), 1'b1);
    wait_drained(2000);
    cycles = last_latency_cycles;
    if (model.last_latency_index != index_of[id]) begin
      fail("latency taken from another record");
    end
  endtask

  task automatic run_latency();
    logic [31:0] near;
    logic [31:0] far;
    logic [31:0] other;
    int primary_cycles [2];
    int secondary_cycles [2];
    int other_cycles;
    int worst;
    far = track_secondary(1030, 1031, 2051);
    near = tracked_ids[0];
    track_random(1, 3);
    other = tracked_ids[tracked_ids.size() - 1];
    wait_drained(DRAIN_LIMIT);
    out_ready_percent = 100;
    for (int first = 0; first < 2; first++) begin
      measure_entry(near, first[0], primary_cycles[first]);
      measure_entry(far, first[0], secondary_cycles[first]);
    end
    measure_entry(other, 1'b0, other_cycles);
    worst = secondary_cycles[0] > secondary_cycles[1] ? secondary_cycles[0] : secondary_cycles[1];
    $display("primary bucket entry to record: %0d cycles (entry in word 1), %0d (word 0), %0d (slice 0)",
             primary_cycles[0], primary_cycles[1], other_cycles);
    $display("secondary bucket entry to record: %0d cycles (entry in word 1), %0d (word 0)",
             secondary_cycles[0], secondary_cycles[1]);
    $display("FIGURE entry_to_record_cycles %0d", worst);
    if (worst > 17) begin
      fail($sformatf("entry to record takes %0d cycles, over 17", worst));
    end
    if (primary_cycles[0] > 17 || primary_cycles[1] > 17 || other_cycles > 17) begin
      fail("primary bucket entry to record over 17 cycles");
    end

    compare_slices(0);
    compare_slices(60);
  endtask

  // One set of series is moved from slice to slice, and each slice gets the same stream of
  // full-length quotes at full rate. The four slices are identical, so each must take the same
  // number of cycles to accept the stream, within a small allowance for the top's own paths.
  task automatic compare_slices(int change_percent);
    logic [31:0] members [$];
    logic [31:0] ids [$];
    logic [63:0] stream_seed;
    int cycles [4];
    int updates [4];
    int fastest;
    int slowest;
    while (members.size() < 96) begin
      void'(track(fresh_id(), 512 + members.size()));
      members.push_back(tracked_ids[tracked_ids.size() - 1]);
    end
    stream_seed = random_state;
    for (int slice = 0; slice < 4; slice++) begin
      foreach (members[k]) begin
        loader.move(members[k], 12'(1024 * slice + 512 + k));
        index_of[members[k]] = 1024 * slice + 512 + k;
        send_bind(1024 * slice + 512 + k, members[k]);
      end
      send_map_updates();
      wait_drained(DRAIN_LIMIT);

      random_state = stream_seed;
      for (int q = 0; q < 36; q++) begin
        ids.delete();
        for (int k = 0; k < 32; k++) begin
          ids.push_back(members[random_below(members.size())]);
        end
        send_quote(ids, change_percent);
      end
      window_updates = 0;
      window_cycles = 0;
      window_open = 1'b1;
      wait_stream_sent(DRAIN_LIMIT);
      window_open = 1'b0;
      cycles[slice] = window_cycles;
      updates[slice] = window_updates;
      wait_drained(DRAIN_LIMIT);
    end

    fastest = cycles[0];
    slowest = cycles[0];
    for (int slice = 1; slice < 4; slice++) begin
      fastest = cycles[slice] < fastest ? cycles[slice] : fastest;
      slowest = cycles[slice] > slowest ? cycles[slice] : slowest;
    end
    $display("one slice at full rate, %0d%% changing: %0d updates in %0d, %0d, %0d and %0d cycles",
             change_percent, updates[0], cycles[0], cycles[1], cycles[2], cycles[3]);
    if (change_percent == 0) begin
      $display("FIGURE slice_updates_per_cycle %0.3f", real'(updates[0]) / real'(slowest));
    end
    if (slowest > fastest + 4) begin
      fail($sformatf("slices differ on the same stream: %0d to %0d cycles", fastest, slowest));
    end
  endtask

  function automatic void send_full_slice_traffic(logic [31:0] full_slice [$], logic [31:0] others [$]);
    logic [31:0] id;
    int count;
    while (stream_words.size() < 64) begin
      count = 2 + random_below(11);
      push_word(1'b1, quote_header(count, next_stamp));
      next_stamp++;
      for (int k = 0; k < count; k++) begin
        if (chance(65)) begin
          id = full_slice[random_below(full_slice.size())];
          push_word(1'b0, make_entry(id, 100));
          if (k + 1 < count && chance(30)) begin
            push_word(1'b0, make_entry(id, 100));
            k++;
          end
        end else begin
          push_word(1'b0, make_entry(others[random_below(others.size())], 0));
        end
      end
    end
  endfunction

  // Fills the queue of one slice with updates whose records can't leave, while the other slices
  // see only updates that move nothing, so only that slice backs up. Each round takes another slice.
  task automatic run_order_full();
    logic [31:0] full_slice [$];
    logic [31:0] others [$];
    int slice;
    for (int round = 0; round < 4; round++) begin
      slice = (2 + round) % 4;
      full_slice.delete();
      others.delete();
      for (int k = 0; k < 6; k++) begin
        track_random(1, 1024 * slice + 5 * k + 64 * round);
        full_slice.push_back(tracked_ids[tracked_ids.size() - 1]);
      end
      full_slice.push_back(track_secondary(1024 * slice + 700 + round, 1024 * ((slice + 1) % 4) + 800 + round,
                                           1024 * slice + 900 + round));
      for (int k = 0; k < 6; k++) begin
        track_random(1, 1024 * ((slice + 1 + k % 3) % 4) + 7 * k + 64 * round + 1);
        others.push_back(tracked_ids[tracked_ids.size() - 1]);
      end
      send_map_updates();
      wait_drained(DRAIN_LIMIT);

      out_ready_percent = 0;
      while (in_ready_low_run < 64) begin
        send_full_slice_traffic(full_slice, others);
        @(posedge clk);
        if (stream_cycle > 100000) begin
          abort("in_ready never stayed low, so the slice queue never filled");
        end
      end
      wait_clk(200);
      $display("round %0d: slice %0d held in_ready low for %0d cycles with out_ready low", round, slice,
               in_ready_low_run);

      // Release, then keep the slice close to full with a slow egress
      out_ready_percent = 100;
      wait_clk(20 * round);
      out_ready_percent = 25;
      for (int step = 0; step < 600; step++) begin
        send_full_slice_traffic(full_slice, others);
        @(posedge clk);
      end
      out_ready_percent = round == 1 ? 50 : 100;
      wait_drained(DRAIN_LIMIT);
    end
  endtask

  task automatic run_random_ready();
    track_random(1024, 0);
    wait_drained(DRAIN_LIMIT);
    beat_gap_percent = 10;
    single_word_percent = 10;
    resp_ready_percent = 50;
    for (int phase = 0; phase < 8; phase++) begin
      case (phase % 4)
        0: out_ready_percent = 50;
        1: out_ready_percent = 90;
        2: out_ready_percent = 10;
        default: out_ready_percent = 70;
      endcase
      for (int k = 0; k < 4; k++) begin
        query_words.push_back(index_of[pick_tracked()]);
      end
      run_traffic(300, 5, 60, 32);
    end
    send_counter_read();
    out_ready_percent = 60;
    wait_drained(DRAIN_LIMIT);
  endtask

  // Many series in their secondary bucket, behind full primary buckets
  task automatic run_replay_load();
    logic [31:0] base;
    logic [31:0] id;
    logic [31:0] busy [$];
    logic [31:0] strays [$];
    logic [31:0] ids [$];
    int count;
    for (int k = 0; k < 64; k++) begin
      busy.push_back(track_secondary(4 * k, 1024 + 4 * k + 1, 2048 + 4 * k + 2));
      base = tracked_ids[tracked_ids.size() - 3];
      id = neighbour_id(base, fingerprint(tracked_ids[tracked_ids.size() - 2]));
      if (loader.lookup(id) < 0 && track(id, 3072 + 4 * k + 3) == 1) begin
        busy.push_back(id);
      end
      strays.push_back(replay_miss_id(base));
    end
    send_map_updates();
    $display("%0d series tracked, %0d in their secondary bucket", tracked_ids.size(), secondary_ids.size());
    wait_drained(DRAIN_LIMIT);

    out_ready_percent = 100;
    for (int step = 0; step < 2600; step++) begin
      while (stream_words.size() < 96) begin
        ids.delete();
        count = 8 + random_below(25);
        for (int k = 0; k < count; k++) begin
          if (chance(70)) begin
            ids.push_back(busy[random_below(busy.size())]);
          end else if (chance(85)) begin
            ids.push_back(pick_tracked());
          end else begin
            ids.push_back(strays[random_below(strays.size())]);
          end
        end
        send_quote(ids, 70);
      end
      if (step == 1800) begin
        out_ready_percent = 60;
      end
      @(posedge clk);
    end
    send_counter_read();
    wait_drained(DRAIN_LIMIT);

    // Entries that all replay, while records can't leave and the crossbar waits for slice credits
    for (int round = 0; round < 8; round++) begin
      out_ready_percent = 0;
      for (int step = 0; step < 300; step++) begin
        while (stream_words.size() < 64) begin
          ids.delete();
          count = 8 + random_below(25);
          for (int k = 0; k < count; k++) begin
            ids.push_back(chance(90) ? busy[random_below(busy.size())] : strays[random_below(strays.size())]);
          end
          send_quote(ids, 100);
        end
        if (step == 200) begin
          out_ready_percent = 5 + 10 * round;
        end
        @(posedge clk);
      end
    end
    out_ready_percent = 100;
    send_counter_read();
    wait_drained(DRAIN_LIMIT);

    // Stalls that catch the replay queue in its steady state, where every issue takes one replay
    // and adds one, so that the lookups still in flight land one at a time on top of it
    for (int trial = 0; trial < 16; trial++) begin
      out_ready_percent = 0;
      while (in_ready_low_run < 20) begin
        while (stream_words.size() < 64) begin
          ids.delete();
          count = 8 + random_below(25);
          for (int k = 0; k < count; k++) begin
            ids.push_back(chance(90) ? busy[random_below(busy.size())] : strays[random_below(strays.size())]);
          end
          send_quote(ids, 100);
        end
        @(posedge clk);
      end
      out_ready_percent = 100;
      wait_drained(DRAIN_LIMIT);
    end

    // An update stalled at the crossbar head with replays queued behind it. Each trial sends one
    // more update ahead, so that in some trial the update that stalls is issued beside a replaying
    // entry and followed by three pairs that all replay.
    for (int fill = 16; fill < 40; fill++) begin
      stall_behind_replays(fill % 2, fill, busy);
    end
    send_counter_read();
    wait_drained(DRAIN_LIMIT);
  endtask

  function automatic logic [31:0] series_on_bank(logic [31:0] pool [$], int slice, int bank, bit secondary);
    logic [31:0] found [$];
    foreach (pool[k]) begin
      if (index_of[pool[k]] >> 10 == slice && int'(primary_bucket(pool[k]) >> 11) == bank
          && in_secondary.exists(pool[k]) == secondary) begin
        found.push_back(pool[k]);
      end
    end
    if (found.size() == 0) begin
      fail($sformatf("no series of slice %0d on map bank %0d", slice, bank));
      return pool[0];
    end
    return found[random_below(found.size())];
  endfunction

  // Spaced updates that change fields use up the credits of one slice while records can't leave.
  // The replaying entries change nothing, so no other slice runs out of credits.
  task automatic stall_behind_replays(int slice, int fill, logic [31:0] busy [$]);
    logic [31:0] ids [$];
    out_ready_percent = 0;
    for (int k = 0; k < fill; k++) begin
      ids = '{series_on_bank(tracked_ids, slice, k % 2, 1'b0)};
      send_quote(ids, 100);
      wait_clk(6);
    end

    // A map write that changes nothing empties the window, so the next quote is paired as written
    send_map_write(8191, planner.map_word[8191]);
    ids.delete();
    ids.push_back(series_on_bank(busy, 2 + random_below(2), 2, 1'b1));
    ids.push_back(series_on_bank(tracked_ids, slice, 3, 1'b0));
    for (int k = 0; k < 6; k++) begin
      ids.push_back(series_on_bank(busy, 2 + random_below(2), k % 2, 1'b1));
    end
    push_word(1'b1, quote_header(ids.size(), next_stamp));
    next_stamp++;
    push_word(1'b0, make_entry(ids[0], 0));
    push_word(1'b0, make_entry(ids[1], 100));
    for (int k = 2; k < ids.size(); k++) begin
      push_word(1'b0, make_entry(ids[k], 0));
    end
    while ((stream_words.size() > 0 || in_valid) && in_ready_low_run < 40) begin
      @(posedge clk);
    end
    wait_clk(40);
    out_ready_percent = 100;
    wait_drained(DRAIN_LIMIT);
  endtask

  // REPLAY QUEUE FULL
  // Spaced updates to slice 1 use up its queue credits while records can't leave, so the pair
  // that follows waits at the crossbar head. Four pairs of entries that all replay then fill the
  // crossbar pair queue behind it, and their eight replays reach the replay queue after the issue
  // has closed. Of the four trials, those with 25 and 26 spaced updates keep all eight replay slots
  // filled through the hold.
  localparam int REPLAY_HOLD_CYCLES = 24;

  // Once out_ready rises, the credit loop from the egress back to the crossbar head takes about
  // ten cycles, the eighth replay issues seven cycles after the first, and a replay reaches out_
  // ten cycles after its issue.
  localparam int REPLAY_RELEASE_LIMIT = 32;

  int replay_release_worst = 0;

  task automatic fill_replay_queue(int fill, logic [31:0] stall [2], logic [31:0] spill [4]);
    logic [31:0] ids [$];
    int indexes [4];
    int waited;
    out_ready_percent = 0;
    for (int k = 0; k < fill; k++) begin
      ids = '{stall[k % 2]};
      send_quote(ids, 100);
      wait_clk(6);
    end

    // A map write that changes nothing empties the window, so the quote is paired as written
    send_map_write(8191, planner.map_word[8191]);
    ids = '{stall[0], stall[1], spill[0], spill[1], spill[2], spill[3], spill[0], spill[1], spill[2], spill[3]};
    push_word(1'b1, quote_header(ids.size(), next_stamp));
    next_stamp++;
    push_word(1'b0, make_entry(ids[0], 100));
    push_word(1'b0, make_entry(ids[1], 0));
    for (int k = 2; k < ids.size(); k++) begin
      push_word(1'b0, make_entry(ids[k], 100));
    end
    while (stream_words.size() > 0 || in_valid) begin
      @(posedge clk);
    end
    wait_clk(REPLAY_HOLD_CYCLES);

    // Each series has two replayed entries, whose records the model holds to stream order
    foreach (spill[k]) begin
      indexes[k] = index_of[spill[k]];
    end
    out_ready_percent = 100;
    waited = 0;
    while (model.owed_record[indexes[0]].size() + model.owed_record[indexes[1]].size()
           + model.owed_record[indexes[2]].size() + model.owed_record[indexes[3]].size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > 1000) begin
        abort("records of the replayed entries not out 1,000 cycles after out_ready rose");
      end
    end
    if (waited > REPLAY_RELEASE_LIMIT) begin
      fail($sformatf("%0d spaced updates: last replayed record out %0d cycles after out_ready rose, over %0d",
                     fill, waited, REPLAY_RELEASE_LIMIT));
    end
    if (waited > replay_release_worst) begin
      replay_release_worst = waited;
    end
    wait_drained(DRAIN_LIMIT);
  endtask

  task automatic run_replay_full();
    logic [31:0] stall [2];
    logic [31:0] spill [4];
    logic [31:0] id;
    int banks_found;
    int attempt;

    // One series in its secondary bucket on each primary map bank, in slices 2 and 3
    banks_found = 0;
    attempt = 0;
    while (banks_found != 15) begin
      id = track_secondary(3800 - 4 * attempt, 3801 - 4 * attempt, 2560 + 512 * (attempt % 2) + attempt);
      if ((banks_found & (1 << int'(primary_bucket(id) >> 11))) == 0) begin
        spill[primary_bucket(id) >> 11] = id;
        banks_found = banks_found | (1 << int'(primary_bucket(id) >> 11));
      end
      attempt++;
    end
    stall[0] = track_on_map_bank(0, 1536);
    stall[1] = track_on_map_bank(1, 1541);
    send_map_updates();
    wait_drained(DRAIN_LIMIT);

    for (int fill = 24; fill < 28; fill++) begin
      fill_replay_queue(fill, stall, spill);
    end
    $display("replay queue full: last replayed record out at most %0d cycles after out_ready rose",
             replay_release_worst);
    send_counter_read();
    wait_drained(DRAIN_LIMIT);
  endtask

  // Configuration messages between quotes, all in flight together
  task automatic run_config_mid();
    logic [31:0] base [$];
    logic [31:0] ids [$];
    logic [31:0] same_bank [$];
    logic [31:0] moved;
    logic [31:0] stranger;
    logic [31:0] far;
    int index;
    int address;
    int spare;
    logic [38:0] bucket;
    for (int k = 0; k < 40; k++) begin
      track_random(1, 97 * k + 13);
      base.push_back(tracked_ids[tracked_ids.size() - 1]);
    end
    far = track_secondary(4000, 4001, 4002);
    send_map_updates();
    wait_drained(DRAIN_LIMIT);
    out_ready_percent = 100;

    // Rebind to a series outside the map, then map it to the same index
    index = index_of[base[0]];
    stranger = fresh_id();
    ids = '{base[0], base[1], base[0], base[0]};
    send_quote(ids, 100);
    send_bind(index, stranger);
    ids = '{base[0], base[2], base[0]};
    send_quote(ids, 100);
    address = int'(primary_bucket(stranger));
    bucket = planner.map_word[address];
    spare = bucket[18] ? 1 : 0;
    bucket[spare*19 +: 19] = slot_word(fingerprint(stranger), 12'(index));
    send_map_write(address, bucket);
    ids = '{stranger, base[1], stranger};
    send_quote(ids, 100);

    // Rebind to the same series clears its fields
    ids = '{base[4], base[4]};
    send_quote(ids, 100);
    send_bind(index_of[base[4]], base[4]);
    ids = '{base[4]};
    send_quote(ids, 0);

    // Remove a series from the map behind entries waiting on its bank, then map it at another index
    moved = base[5];
    address = int'(primary_bucket(moved));
    same_bank.delete();
    foreach (base[k]) begin
      if (primary_bucket(base[k]) >> 11 == address >> 11) begin
        same_bank.push_back(base[k]);
      end
    end
    for (int k = 0; k < 3; k++) begin
      ids.delete();
      for (int j = 0; j < 12; j++) begin
        ids.push_back(same_bank[random_below(same_bank.size())]);
      end
      send_quote(ids, 80);
    end
    bucket = planner.map_word[address];
    for (int s = 0; s < 2; s++) begin
      if (bucket[s*19+18] && bucket[s*19+12 +: 6] == fingerprint(moved)) begin
        bucket[s*19+18] = 1'b0;
      end
    end
    send_map_write(address, bucket);
    ids = '{moved, base[6], moved};
    send_quote(ids, 100);
    send_bind(3333, moved);
    ids = '{moved};
    send_quote(ids, 100);
    for (int s = 0; s < 2; s++) begin
      if (!bucket[s*19+18]) begin
        bucket[s*19 +: 19] = slot_word(fingerprint(moved), 12'd3333);
        break;
      end
    end
    send_map_write(address, bucket);
    ids = '{moved, moved, base[7]};
    send_quote(ids, 100);

    // A replay finishes its lookup before a later map write clears its secondary slot
    ids = '{far, base[3], far};
    send_quote(ids, 100);
    address = int'(secondary_bucket(far));
    bucket = planner.map_word[address];
    send_map_write(address, '0);
    ids = '{far};
    send_quote(ids, 100);
    send_map_write(address, bucket);
    ids = '{far};
    send_quote(ids, 100);

    // A replay against a map write that clears the overflow flag of its primary bucket
    address = int'(primary_bucket(far));
    bucket = planner.map_word[address];
    ids = '{far, far};
    send_quote(ids, 100);
    send_map_write(address, {1'b0, bucket[37:0]});
    ids = '{far};
    send_quote(ids, 100);
    send_map_write(address, bucket);
    ids = '{far, far};
    send_quote(ids, 100);
    wait_drained(DRAIN_LIMIT);

    // Random mix over the same series
    out_ready_percent = 80;
    single_word_percent = 10;
    for (int step = 0; step < 400; step++) begin
      case (random_below(10))
        0: send_bind(index_of[base[random_below(base.size())]], base[random_below(base.size())]);
        1: begin
          address = int'(primary_bucket(base[random_below(base.size())]));
          bucket = loader.bucket[address];
          if (chance(50)) begin
            bucket = {bucket[38], bucket[18:0], bucket[37:19]};
          end
          if (chance(30)) begin
            bucket[random_below(2)*19+18] = 1'b0;
          end
          send_map_write(address, bucket);
        end
        2: send_map_write(int'(primary_bucket(base[random_below(base.size())])),
                          loader.bucket[int'(primary_bucket(base[random_below(base.size())]))]);
        3: send_counter_read();
        default: begin
          ids.delete();
          spare = 1 + random_below(8);
          for (int j = 0; j < spare; j++) begin
            ids.push_back(chance(10) ? far : base[random_below(base.size())]);
          end
          send_quote(ids, 70);
        end
      endcase
      if (stream_words.size() > 48) begin
        wait_clk(8);
      end
    end
    wait_drained(DRAIN_LIMIT);
  endtask

  // A quote whose entries all change a series of one slice
  function automatic void send_slice_burst(int slice, int count);
    logic [31:0] members [$];
    logic [31:0] ids [$];
    foreach (tracked_ids[k]) begin
      if (index_of[tracked_ids[k]] >> 10 == slice) begin
        members.push_back(tracked_ids[k]);
      end
    end
    for (int k = 0; k < count; k++) begin
      ids.push_back(members[random_below(members.size())]);
    end
    send_quote(ids, 100);
  endfunction

  // Framing errors, misses, aliases and counter reads, with exact counts checked by the model
  task automatic run_counters();
    logic [31:0] ids [$];
    logic [31:0] id;
    logic [31:0] alias_ids [$];
    logic [31:0] replay_misses [$];
    int count;
    track_random(48, 0);
    for (int k = 0; k < 16; k++) begin
      void'(track_secondary(1024 + 64 * k, 2048 + 64 * k, 3072 + 64 * k));
      replay_misses.push_back(replay_miss_id(tracked_ids[tracked_ids.size() - 3]));
      alias_ids.push_back(colliding_id(tracked_ids[k + 16]));
    end
    send_map_updates();
    send_counter_read();
    out_ready_percent = 70;
    single_word_percent = 15;
    beat_gap_percent = 5;
    for (int step = 0; step < 700; step++) begin
      case (random_below(20))
        0: push_word(1'b1, {4'd0, random_word(), random_word(), random_word(), 28'(random_word())});
        1: push_word(1'b1, {4'(5 + random_below(11)), random_word(), random_word(), random_word(), 28'(random_word())});
        2: push_word(1'b1, quote_header(0, next_stamp));
        3: push_word(1'b1, quote_header(33 + random_below(31), next_stamp));
        4: push_word(1'b0, make_entry(pick_tracked(), 100));
        5: begin
          count = 2 + random_below(8);
          push_word(1'b1, quote_header(count, next_stamp));
          next_stamp++;
          count = random_below(count);
          for (int k = 0; k < count; k++) begin
            push_word(1'b0, make_entry(pick_tracked(), 60));
          end
        end
        6: send_counter_read();
        7: send_bind(index_of[tracked_ids[random_below(8)]], tracked_ids[random_below(8)]);
        8: send_map_write(int'(primary_bucket(pick_tracked())), loader.bucket[int'(primary_bucket(pick_tracked()))]);
        9: query_words.push_back(index_of[pick_tracked()]);
        default: begin
          ids.delete();
          count = 1 + random_below(32);
          for (int k = 0; k < count; k++) begin
            case (random_below(10))
              0: ids.push_back(fresh_id());
              1: ids.push_back(alias_ids[random_below(alias_ids.size())]);
              2: ids.push_back(replay_misses[random_below(replay_misses.size())]);
              default: ids.push_back(pick_tracked());
            endcase
          end
          send_quote(ids, 60);
        end
      endcase
      if (stream_words.size() > 64) begin
        wait_clk(16);
      end
    end

    // Counter reads back to back, right behind a burst of records from one slice
    wait_drained(DRAIN_LIMIT);
    single_word_percent = 0;
    beat_gap_percent = 0;
    for (int trial = 0; trial < 24; trial++) begin
      send_slice_burst(trial % 4, 8 + random_below(25));
      for (int k = 0; k < 2 + trial % 3; k++) begin
        send_counter_read();
      end
      out_ready_percent = trial < 8 ? 100 : 60;
      wait_clk(random_below(40));
    end

    // Every top counter past 65,536, at one event a cycle. Quotes of one entry that replays and
    // misses count in four counters, and a stray word beside a map write in two.
    foreach (replay_misses[k]) begin
      send_map_write(int'(primary_bucket(replay_misses[k])), loader.bucket[int'(primary_bucket(replay_misses[k]))]);
    end
    wait_drained(DRAIN_LIMIT);
    out_ready_percent = 100;
    for (int phase = 0; phase < 2; phase++) begin
      for (int sent = 0; sent < 66000; sent++) begin
        while (stream_words.size() > 64) begin
          @(posedge clk);
        end
        if (phase == 0) begin
          push_word(1'b1, quote_header(1, next_stamp));
          next_stamp++;
          push_word(1'b0, make_entry(replay_misses[random_below(replay_misses.size())], 100), 1'b1);
        end else begin
          push_word(1'b0, {4{random_word()}});
          send_map_write(8191, planner.map_word[8191]);
        end
      end
    end

    // Quiet queries then a read, so that the query counts are exact
    wait_drained(DRAIN_LIMIT);
    for (int k = 0; k < 12; k++) begin
      query_words.push_back(random_below(4096));
    end
    wait_drained(DRAIN_LIMIT);
    send_counter_read();
    wait_drained(DRAIN_LIMIT);
    $display("counters: entries %0d quotes %0d map_misses %0d replays %0d framing_errors %0d config_ops %0d",
             model.entries, model.quotes, model.map_misses, model.replays, model.framing_errors,
             model.config_ops);
    for (int s = 0; s < 4; s++) begin
      $display("slice %0d: updates %0d records %0d alias_drops %0d queries %0d", s, model.updates[s],
               model.records[s], model.alias_drops[s], model.answers_seen[s]);
    end
    if (model.framing_errors == 0 || model.map_misses == 0 || model.replays == 0
        || model.alias_drops[0] == 0) begin
      fail("a counter was never exercised");
    end
  endtask

  task automatic run_queries();
    logic [31:0] hot [$];
    track_random(1024, 0);
    for (int k = 0; k < 48; k++) begin
      hot.push_back(tracked_ids[random_below(1024)]);
    end
    wait_drained(DRAIN_LIMIT);
    resp_ready_percent = 60;
    out_ready_percent = 90;
    for (int step = 0; step < 2400; step++) begin
      while (stream_words.size() < 64) begin
        begin
          logic [31:0] ids [$];
          int count;
          count = 8 + random_below(16);
          for (int k = 0; k < count; k++) begin
            ids.push_back(chance(60) ? hot[random_below(hot.size())] : pick_tracked());
          end
          send_quote(ids, 80);
        end
      end
      if (query_words.size() < 4) begin
        query_words.push_back(chance(70) ? index_of[hot[random_below(hot.size())]] : random_below(4096));
      end
      if (step == 1200) begin
        send_counter_read();
      end
      @(posedge clk);
    end
    wait_drained(DRAIN_LIMIT);
    for (int k = 0; k < 64; k++) begin
      query_words.push_back(index_of[hot[k % hot.size()]]);
    end
    wait_drained(DRAIN_LIMIT);
    send_counter_read();
    wait_drained(DRAIN_LIMIT);
    $display("queries: %0d sent, %0d answered", queries_sent, answers_taken);
    if (answers_taken != queries_sent || answers_taken < 500) begin
      fail("too few queries answered under load");
    end
  endtask

  // After a reset: an entry of a series that was tracked before and a query of its old index, both
  // offered before ready rises, then a counter read that shows the cleared map and counters
  task automatic check_after_reset(logic [31:0] id, int index);
    int rises_in;
    int rises_query;
    wait_reset_applied();
    forget_series();
    rises_in = in_rise_count;
    rises_query = query_rise_count;
    push_word(1'b1, quote_header(1, next_stamp));
    next_stamp++;
    push_word(1'b0, make_entry(id, 100));
    query_words.push_back(index);
    query_flush = 1'b0;
    wait_ready(4000);
    while (query_rise_count == rises_query) begin
      @(posedge clk);
    end
    if (!accepted_at_in_rise || in_rise_count != rises_in + 1) begin
      fail("the first beat after reset was not taken in the first cycle in_ready was high");
    end
    if (!accepted_at_query_rise) begin
      fail("the first query after reset was not taken in the first cycle q_req_ready was high");
    end
    send_counter_read();
    wait_drained(DRAIN_LIMIT);
    if (model.entries != 1 || model.map_misses != 1) begin
      fail("entry after reset was not counted as a map miss");
    end
  endtask

  task automatic run_reset_clk();
    logic [31:0] old_id;
    int old_index;
    for (int trial = 0; trial < 2; trial++) begin
      track_random(128, 1000);
      old_id = tracked_ids[5];
      old_index = index_of[old_id];
      wait_drained(DRAIN_LIMIT);
      out_ready_percent = trial == 0 ? 100 : 20;
      resp_ready_percent = 70;
      for (int k = 0; k < 40; k++) begin
        query_words.push_back(index_of[pick_tracked()]);
      end
      run_traffic(150 + random_below(200), 5, 60, 64);
      pulse_rst(4, 0.1 + real'(random_below(80)) / 100.0);
      check_after_reset(old_id, old_index);
      shift_qclk();
    end
    track_random(64, 0);
    out_ready_percent = 100;
    run_traffic(400, 5, 60, 64);
    for (int k = 0; k < 16; k++) begin
      query_words.push_back(index_of[pick_tracked()]);
    end
    send_counter_read();
    wait_drained(DRAIN_LIMIT);
  endtask

  // One query in flight, qrst_n at each qclk offset from its transfer
  task automatic run_reset_q();
    int sent;
    int rises;
    logic [31:0] busy [$];
    track_random(256, 0);
    for (int k = 0; k < 4; k++) begin
      busy.push_back(tracked_ids[4 * k]);
    end
    wait_drained(DRAIN_LIMIT);
    out_ready_percent = 100;
    resp_ready_percent = 100;
    for (int offset = 0; offset < 24; offset++) begin
      run_traffic(20, 5, 60, 32);
      sent = queries_sent;
      query_words.push_back(index_of[tracked_ids[random_below(256)]]);
      while (queries_sent == sent) begin
        @(posedge qclk);
      end
      repeat (offset) @(posedge qclk);
      rises = query_rise_count;
      fork
        pulse_qrst(4, 0.05 + real'(random_below(90)) / 100.0);
        run_traffic(30, 5, 60, 32);
        query_after_qrst(index_of[tracked_ids[random_below(256)]]);
      join
      while (query_rise_count == rises) begin
        @(posedge qclk);
      end
      if (!accepted_at_query_rise) begin
        fail("the first query after qrst_n was not taken in the first cycle q_req_ready was high");
      end
      run_traffic(20, 5, 60, 32);
      if (offset % 3 == 2) begin
        shift_qclk();
      end
    end
    wait_drained(DRAIN_LIMIT);

    // Two pulses back to back while queries wait behind write-backs on state bank 0 of slice 0,
    // which every entry of the burst below updates
    for (int trial = 0; trial < 3; trial++) begin
      fork
        begin
          logic [31:0] ids [$];
          for (int q = 0; q < 6; q++) begin
            ids.delete();
            for (int k = 0; k < 30; k++) begin
              ids.push_back(busy[k % 4]);
            end
            send_quote(ids, 100);
          end
        end
        begin
          repeat (20) @(posedge qclk);
          sent = queries_sent;
          for (int k = 0; k < 4; k++) begin
            query_words.push_back(index_of[busy[k]]);
          end
          while (queries_sent < sent + 2) begin
            @(posedge qclk);
          end
          repeat (trial) @(posedge qclk);
          pulse_qrst(4, 0.5);
          repeat (trial) @(posedge qclk);
          pulse_qrst(4, 0.3);
        end
      join
      while (qrst_phase != 0) begin
        @(posedge qclk);
      end
      query_flush = 1'b0;
      query_words.push_back(index_of[busy[trial]]);
      wait_drained(DRAIN_LIMIT);
    end

    // Queries held in slice 0 through two pulses, the first at each qclk offset from the last query
    for (int trial = 0; trial < 24; trial++) begin
      hold_query_across_pulses(trial % 8);
    end
    send_counter_read();
    wait_drained(DRAIN_LIMIT);
  endtask

  // Updates that change nothing keep state banks 0 and 1 of slice 0 busy, and four queries
  // alternate between those banks. A query waits for the write-backs already picked on its bank,
  // while the bank of the next query is still picked, so the waits add up and the last query
  // stays about nine clk cycles in the slice. The second pulse starts one qclk edge after the
  // first ends, so both fall while that query is still there.
  task automatic hold_query_across_pulses(int offset);
    int sent;
    logic [31:0] ids [$];
    logic [31:0] by_map_bank [4][$];
    foreach (tracked_ids[k]) begin
      if (index_of[tracked_ids[k]] < 1024 && index_of[tracked_ids[k]] % 4 < 2
          && !in_secondary.exists(tracked_ids[k])) begin
        by_map_bank[primary_bucket(tracked_ids[k]) >> 11].push_back(tracked_ids[k]);
      end
    end
    for (int q = 0; q < 8; q++) begin
      ids.delete();
      for (int k = 0; k < 32; k++) begin
        ids.push_back(by_map_bank[k % 4][random_below(by_map_bank[k % 4].size())]);
      end
      send_quote(ids, 0);
    end
    wait_clk(60);

    sent = queries_sent;
    for (int k = 0; k < 4; k++) begin
      query_words.push_back(4 * random_below(64) + k % 2);
    end
    while (queries_sent < sent + 4) begin
      @(posedge qclk);
    end
    repeat (offset) @(posedge qclk);
    pulse_qrst(4, 0.9);
    pulse_qrst(4, 0.05);
    while (qrst_phase != 0) begin
      @(posedge qclk);
    end

    // A held answer let out after the release would come where this query's answer is due
    query_flush = 1'b0;
    query_words.push_back(4 * random_below(64) + 2);
    wait_drained(DRAIN_LIMIT);
  endtask

  task automatic run_reset_both();
    logic [31:0] old_id;
    int old_index;
    int stagger;
    for (int trial = 0; trial < 3; trial++) begin
      track_random(64, 2000);
      old_id = tracked_ids[3];
      old_index = index_of[old_id];
      wait_drained(DRAIN_LIMIT);
      shift_qclk();
      resp_ready_percent = 80;
      out_ready_percent = 70;
      for (int k = 0; k < 24; k++) begin
        query_words.push_back(index_of[pick_tracked()]);
      end
      run_traffic(100 + random_below(100), 5, 60, 64);
      stagger = trial == 0 ? 0 : (trial == 1 ? 3 : -2);
      fork
        begin
          if (stagger < 0) begin
            wait_clk(-stagger);
          end
          pulse_rst(4, 0.3);
        end
        begin
          if (stagger > 0) begin
            wait_clk(stagger);
          end
          pulse_qrst(4, 0.6);
        end
      join
      check_after_reset(old_id, old_index);
    end
  endtask

  // Framing corners and same-series pairs in one beat
  task automatic run_framing();
    logic [31:0] ids [$];
    logic [31:0] pair;
    track_random(64, 0);
    wait_drained(DRAIN_LIMIT);
    out_ready_percent = 100;
    pair = tracked_ids[0];
    for (int k = 0; k < 40; k++) begin
      single_word_percent = (k % 4) * 20;
      push_word(1'b1, quote_header(2, next_stamp), k % 2 == 0);
      next_stamp++;
      push_word(1'b0, make_entry(pair, 100));
      push_word(1'b0, make_entry(pair, 100), 1'b1);
      ids.delete();
      for (int j = 0; j < 32; j++) begin
        ids.push_back(tracked_ids[(j / 2) % 8]);
      end
      send_quote(ids, 90);
      push_word(1'b1, quote_header(5, next_stamp));
      push_word(1'b0, make_entry(pair, 100));
      push_word(1'b1, quote_header(0, next_stamp));
      push_word(1'b0, make_entry(pair, 100));
      push_word(1'b0, make_entry(tracked_ids[1], 100), 1'b1);
      push_word(1'b1, {4'd9, 124'd0});
      if (k % 8 == 0) begin
        send_counter_read();
      end
      wait_clk(random_below(20));
    end
    single_word_percent = 0;
    send_counter_read();
    wait_drained(DRAIN_LIMIT);
  endtask

  // PEAK RATE OF ONE SLICE
  logic [31:0] peak_series [4][2][$];          // by state bank and map bank

  // A series placed in its primary bucket, on the given map bank
  function automatic logic [31:0] track_on_map_bank(int bank, int index);
    logic [31:0] id;
    int address;
    do begin
      id = fresh_id();
      address = int'(primary_bucket(id));
    end while (address >> 11 != bank || loader.free_slot(address) < 0
               || loader.holds_print(address, fingerprint(id)));
    void'(track(id, index));
    return id;
  endfunction

  // Sends 16 quotes of 32 entries that visit the state banks in the given order and the map banks
  // in turn, and counts the beats that had to wait for in_ready
  task automatic send_peak_stream(int order [4], output int waits);
    int entry;
    entry = 0;
    for (int q = 0; q < 16; q++) begin
      push_word(1'b1, quote_header(32, next_stamp));
      next_stamp++;
      for (int k = 0; k < 32; k++) begin
        push_word(1'b0, make_entry(peak_series[order[entry % 4]][entry % 2][(entry / 4) % 8], 0));
        entry++;
      end
    end
    waits = 0;
    while (stream_words.size() > 0 || in_valid) begin
      @(posedge clk);
      if (in_valid && !in_ready) begin
        waits++;
      end
    end
    wait_drained(DRAIN_LIMIT);
  endtask

  // Updates that change nothing, all for one slice, spread evenly over its four state banks and
  // alternating between two map banks. At the ingress rate of 64 entries in 33 beats this needs two
  // lookups a cycle on different map banks, two operations a cycle into the slice and, on each state
  // bank, a read and a write-back for less than one update every other cycle. That is within every
  // stated rate, so no beat may wait for in_ready. All 24 orders of the banks run on slice 0, and
  // the first order on each other slice.
  task automatic run_peak_banks();
    int order [4];
    int used;
    int waits;
    int orders_tried;
    int index;
    for (int bank = 0; bank < 4; bank++) begin
      for (int map_bank = 0; map_bank < 2; map_bank++) begin
        for (int k = 0; k < 8; k++) begin
          peak_series[bank][map_bank].push_back(track_on_map_bank(map_bank, 256 + 4 * (8 * map_bank + k) + bank));
        end
      end
    end
    send_map_updates();
    wait_drained(DRAIN_LIMIT);
    out_ready_percent = 100;

    orders_tried = 0;
    for (int code = 0; code < 256; code++) begin
      used = 0;
      for (int p = 0; p < 4; p++) begin
        order[p] = (code >> (2 * p)) % 4;
        used = used | (1 << order[p]);
      end
      if (used != 15) begin
        continue;
      end
      send_peak_stream(order, waits);
      orders_tried++;
      if (waits != 0) begin
        fail($sformatf("slice 0, bank order %0d %0d %0d %0d: %0d beats waited for in_ready",
                       order[0], order[1], order[2], order[3], waits));
      end
    end

    order = '{0, 1, 2, 3};
    for (int slice = 1; slice < 4; slice++) begin
      for (int bank = 0; bank < 4; bank++) begin
        for (int map_bank = 0; map_bank < 2; map_bank++) begin
          foreach (peak_series[bank][map_bank][k]) begin
            index = 1024 * slice + index_of[peak_series[bank][map_bank][k]] % 1024;
            loader.move(peak_series[bank][map_bank][k], 12'(index));
            index_of[peak_series[bank][map_bank][k]] = index;
            send_bind(index, peak_series[bank][map_bank][k]);
          end
        end
      end
      send_map_updates();
      wait_drained(DRAIN_LIMIT);
      send_peak_stream(order, waits);
      if (waits != 0) begin
        fail($sformatf("slice %0d, bank order 0 1 2 3: %0d beats waited for in_ready", slice, waits));
      end
    end
    $display("peak stream into one slice: %0d bank orders on slice 0 and one on each other slice", orders_tried);
  endtask

  // BIND BEHIND A BLOCKED RECORD PATH
  // Changing updates on one state bank fill the record path while out_ready is low, and a bind to a
  // lower bank of the same slice queues behind them. As the egress opens slowly, the bind and an
  // update are picked together while older records still wait in the slice.
  task automatic run_bind_backlog();
    logic [31:0] movers [$];
    logic [31:0] bound [$];
    logic [31:0] ids [$];
    int slice;
    int bind_bank;
    int update_bank;
    for (int round = 0; round < 8; round++) begin
      slice = round % 4;
      bind_bank = round / 4;
      update_bank = 2 + round % 2;
      movers.delete();
      bound.delete();
      for (int k = 0; k < 6; k++) begin
        track_random(1, 1024 * slice + 384 + 32 * round + 4 * k + update_bank);
        movers.push_back(tracked_ids[tracked_ids.size() - 1]);
        track_random(1, 1024 * slice + 384 + 32 * round + 4 * k + bind_bank);
        bound.push_back(tracked_ids[tracked_ids.size() - 1]);
      end
      wait_drained(DRAIN_LIMIT);

      out_ready_percent = 0;
      for (int q = 0; q < 3; q++) begin
        ids.delete();
        for (int k = 0; k < 8; k++) begin
          ids.push_back(movers[random_below(movers.size())]);
        end
        send_quote(ids, 100);
        send_bind(index_of[bound[q]], bound[q]);
        ids = '{bound[q], movers[q]};
        send_quote(ids, 100);
      end
      while ((stream_words.size() > 0 || in_valid) && in_ready_low_run < 40) begin
        @(posedge clk);
      end
      wait_clk(40);
      out_ready_percent = 5 + 5 * round;
      wait_clk(300);
      out_ready_percent = 100;
      wait_drained(DRAIN_LIMIT);
    end
  endtask

  // MAIN
  initial begin : main
    int unsigned seed;
    int limit_cycles;
    string tests [$];
    string first_test;
    int start;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end

    // A run may name several tests, separated by commas, which follow one another after one
    // power-up, so that the bench keeps within twelve runs. The first name alone seeds the random
    // numbers, so a run keeps its stimulus when a test is added behind it.
    start = 0;
    for (int k = 0; k <= test_name.len(); k++) begin
      if (k == test_name.len() || test_name[k] == ",") begin
        tests.push_back(test_name.substr(start, k - 1));
        start = k + 1;
      end
    end
    first_test = tests[0];
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ {32'd0, seed} ^ {32'(first_test.len()), 32'd0};
    foreach (first_test[k]) begin
      random_state = random_state * 64'd1099511628211 + 64'(first_test[k]);
    end
    void'(random_word());
    qclk_phase_ns = real'(random_below(1250)) / 1000.0;
    limit_cycles = first_test == "counters" ? 250000 : 120000;

    fork
      begin : watchdog
        #(limit_cycles * clk_period_ns);
        abort($sformatf("watchdog: run %s not finished after %0d clk cycles", test_name, limit_cycles));
      end
    join_none

    power_up();
    foreach (tests[t]) begin
      case (tests[t])
        "workload": run_workload();
        "latency": run_latency();
        "order_full": run_order_full();
        "random_ready": run_random_ready();
        "replay_load": run_replay_load();
        "replay_full": run_replay_full();
        "config_mid": run_config_mid();
        "counters": run_counters();
        "queries": run_queries();
        "reset_clk": run_reset_clk();
        "reset_q": run_reset_q();
        "reset_both": run_reset_both();
        "framing": run_framing();
        "peak_banks": run_peak_banks();
        "bind_backlog": run_bind_backlog();
        default: abort($sformatf("unknown test %s", tests[t]));
      endcase
    end

    $display("run %s: %0d beats in, %0d records and %0d reply words out, %0d answers",
             test_name, beats_accepted, records_seen, replies_seen, answers_taken);
    if (answers_taken > 0) begin
      $display("query to answer: %0d to %0d qclk cycles", query_latency_min, query_latency_max);
    end
    if (in_rise_count > 1) begin
      $display("rst_n fall to in_ready low: at most %0d clk cycles; rst_n rise to in_ready high: at least %0d",
               worst_in_ready_fall, shortest_sweep);
    end
    if (worst_query_fall > 0) begin
      $display("qrst_n fall to q_req_ready low: at most %0d qclk cycles", worst_query_fall);
    end
    $display("FIGURE cycles %0d", stream_cycle);
    if (error_count != 0 || finished) begin
      finish_fail();
    end else begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
