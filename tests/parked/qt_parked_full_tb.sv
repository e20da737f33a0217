// Directed testbench of commands and resets that meet a full parked store.
module qt_parked_full_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import qt_model::*;

  // CLOCKS
  real  clk_period_ns = 0.888889;
  real  qclk_period_ns = 1.25;
  real  qclk_phase_ns = 0.0;
  logic clk = 1'b0;
  logic qclk = 1'b0;

  initial begin : clk_generator
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Each seed takes its own qclk phase unless one is given
  initial begin : qclk_generator
    int phase_ps;
    int unsigned seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    phase_ps = int'((seed * 397) % 1250);
    void'($value$plusargs("qclk_phase_ps=%d", phase_ps));
    qclk_phase_ns = real'(phase_ps) / 1000.0;
    #(qclk_phase_ns);
    forever begin
      qclk = 1'b1;
      #(qclk_period_ns / 2.0);
      qclk = 1'b0;
      #(qclk_period_ns / 2.0);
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
  logic         out_ready = 1'b1;
  logic [255:0] out_data;
  logic [1:0]   out_word_valid;
  logic [1:0]   out_word_reply;
  logic         q_req_valid = 1'b0;
  logic         q_req_ready;
  logic [11:0]  q_req_index = '0;
  logic         q_resp_valid;
  logic         q_resp_ready = 1'b1;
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
  // The egress draws its ready pattern from a state of its own, so that the
  // stimulus does not depend on the order of blocks at one clock edge.
  logic [63:0] random_state = 64'hd1b5_4a32_d192_ed03;
  logic [63:0] ready_state = 64'h8cb9_2ba7_2f3d_8dd7;

  function automatic logic [31:0] next_random(ref logic [63:0] state);
    state = state ^ (state >> 12);
    state = state ^ (state << 25);
    state = state ^ (state >> 27);
    return 32'((state * 64'h2545_f491_4f6c_dd1d) >> 32);
  endfunction

  function automatic logic [31:0] random_word();
    return next_random(random_state);
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  // RESULT
  string case_name = "commands";
  int    error_count = 0;
  bit    finished = 1'b0;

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

  task automatic abort(string text);
    fail(text);
    finish_fail();
    #1ms;
  endtask

  // MODELS
  tracker_model model = new(1'b0);              // words as accepted on in_
  tracker_model planner = new(1'b1);            // words as queued, for the stimulus
  map_loader    loader = new();

  // STREAM DRIVER
  // Words go out two a beat in the order pushed, and a word marked as the end
  // of its beat goes alone. The source drops what it holds while rst_n is
  // low, as the sequence arbiter is reset with the block.
  logic [129:0] stream_words [$];               // {end of beat, header, word}
  int           stream_cycle = 0;
  bit           in_held = 1'b0;
  logic [259:0] in_held_beat;

  always @(posedge clk) begin : stream_driver
    logic [129:0] first;
    logic [129:0] second;
    stream_cycle++;

    if (in_held && rst_n && (!in_valid || {in_data, in_word_valid, in_header} != in_held_beat)) begin
      fail("bench changed an in_ beat before it was taken");
    end
    if (in_valid && in_ready) begin
      for (int w = 0; w < 2; w++) begin
        if (in_word_valid[w]) begin
          void'(model.take_word(in_header[w], in_data[w*128 +: 128], $realtime, stream_cycle));
        end
      end
    end
    in_held = in_valid && !in_ready;
    in_held_beat = {in_data, in_word_valid, in_header};

    if (!rst_n) begin
      stream_words.delete();
      in_valid <= 1'b0;
      in_word_valid <= 2'b00;
      in_header <= 2'b00;
    end else if (!(in_valid && !in_ready)) begin
      if (stream_words.size() > 0) begin
        first = stream_words.pop_front();
        second = '0;
        in_word_valid <= 2'b01;
        if (!first[129] && stream_words.size() > 0) begin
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

  // RESET WATCH AND EGRESS MONITOR
  // The clk domain is in reset at the latest 16 cycles after rst_n falls.
  // Records owed from before may leave until then, and none after. The
  // model restarts at that point, and the records it owed are kept to name
  // one that leaves late.
  int           ready_percent = 100;
  int           reset_phase = 0;                // 0 running, 1 rst_n fell, 2 in reset until in_ready rises
  int           edges_since_fall = 0;
  int           edges_since_rise = 0;
  bit           quiet = 1'b0;                   // nothing is owed on out_ since the reset
  logic [127:0] stale_records [$];
  bit           out_held = 1'b0;
  logic [259:0] out_held_beat;
  int           records_checked = 0;
  int           records_in_reset = 0;           // records out between rst_n falling and the reset
  int           replies_checked = 0;
  int           resets = 0;

  function automatic void keep_stale_records();
    stale_records.delete();
    for (int i = 0; i < 4096; i++) begin
      for (int k = 0; k < model.owed_record[i].size(); k++) begin
        stale_records.push_back(model.owed_record[i][k]);
      end
    end
  endfunction

  function automatic bit is_stale(logic [127:0] word);
    foreach (stale_records[k]) begin
      if (stale_records[k] == word) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin : egress_monitor
    string problem;
    logic [127:0] word;

    // Reset rules
    if (rst_n) begin
      edges_since_rise++;
    end else begin
      edges_since_rise = 0;
    end
    if (reset_phase == 1) begin
      edges_since_fall++;
      if (edges_since_fall > 16 && in_ready) begin
        fail("in_ready still high 16 clk cycles after rst_n fell");
      end
      if (edges_since_fall == 17) begin
        keep_stale_records();
        model.clear();
        reset_phase = 2;
        quiet = 1'b1;
      end
    end else if (reset_phase == 2 && in_ready) begin
      if (edges_since_rise < 2048) begin
        fail($sformatf("in_ready rose %0d clk cycles after rst_n rose, inside the sweep", edges_since_rise));
      end
      reset_phase = 0;
    end

    // Transfers
    if (out_held && out_valid && {out_data, out_word_valid, out_word_reply} != out_held_beat) begin
      fail("out_ beat changed before it was taken");
    end
    if (out_valid && quiet) begin
      fail($sformatf("out_valid high after rst_n with nothing owed, word 0 %h", out_data[127:0]));
    end
    if (out_valid && out_ready) begin
      for (int w = 0; w < 2; w++) begin
        if (out_word_valid[w]) begin
          word = out_data[w*128 +: 128];
          if (out_word_reply[w]) begin
            problem = model.check_reply(word);
            replies_checked++;
          end else begin
            problem = model.check_record(word, stream_cycle);
            records_checked++;
            records_in_reset += int'(reset_phase == 1);
          end
          if (problem != "" && !out_word_reply[w] && is_stale(word)) begin
            problem = $sformatf("record %h from before the reset left after it", word);
          end
          if (problem != "") begin
            fail(problem);
          end
        end
      end
    end
    out_held = out_valid && !out_ready && rst_n;
    out_held_beat = {out_data, out_word_valid, out_word_reply};
    out_ready <= next_random(ready_state) % 100 < 32'(ready_percent);
  end

  // QUERY DRIVER AND ANSWER MONITOR
  // The answers follow the model's rule for a query that meets updates in
  // flight. Queries accepted before a qrst_n pulse are owed nothing once the
  // query side has closed.
  int query_words [$];
  int answers_checked = 0;
  int qrst_edges = 0;
  bit qrst_closing = 1'b0;

  always @(negedge qrst_n) begin
    if (rst_n) begin
      qrst_closing = 1'b1;
      qrst_edges = 0;
    end
  end

  always @(posedge qclk) begin : query_monitor
    string problem;
    if (qrst_closing) begin
      qrst_edges++;
      if (qrst_edges >= 4) begin
        if (q_req_ready || q_resp_valid) begin
          fail("query side still open 4 qclk cycles after qrst_n fell");
        end
        model.clear_queries();
        qrst_closing = 1'b0;
      end
    end
    if (q_req_valid && q_req_ready) begin
      model.take_query(int'(q_req_index));
    end
    if (q_resp_valid && q_resp_ready && !qrst_closing) begin
      problem = model.check_answer(int'(q_resp_index), q_resp_data, $realtime);
      answers_checked++;
      if (problem != "") begin
        fail(problem);
      end
    end
    if (!qrst_n || !rst_n) begin
      query_words.delete();
      q_req_valid <= 1'b0;
    end else if (!(q_req_valid && !q_req_ready)) begin
      if (query_words.size() > 0) begin
        q_req_index <= 12'(query_words.pop_front());
        q_req_valid <= 1'b1;
      end else begin
        q_req_valid <= 1'b0;
      end
    end
  end

  // PARKED STORE WATCH
  // The store's flags are read through the hierarchy. From the first reset
  // on, every release must find its entry busy, the store must be empty when
  // the expander leaves reset, and it is counted full with 15 or 16 entries
  // busy.
  localparam int ENTRIES = 16;
  localparam int FULL_BUSY = 15;

  logic [ENTRIES-1:0] store_busy;
  logic [ENTRIES-1:0] store_release;
  logic               store_room;
  logic               store_reset;
  logic               head_command;

  assign store_busy = dut.u_expander.parked_busy;
  assign store_release = dut.u_expander.parked_release;
  assign store_room = dut.u_expander.parked_room;
  assign store_reset = dut.u_expander.reset;
  assign head_command = dut.u_expander.head_command;

  bit store_reset_seen = 1'b0;
  bit store_in_reset = 1'b0;
  int store_count = 0;
  int most_busy = 0;
  int full_cycles = 0;
  int held_cycles = 0;
  int command_cycles = 0;                       // full, with a command at the window head
  int double_releases = 0;
  int fewest_at_reset = ENTRIES;                // entries busy when rst_n falls
  int most_at_reset = 0;

  always @(posedge clk) begin : store_watch
    if (store_reset === 1'b1) begin
      store_reset_seen = 1'b1;
      store_in_reset = 1'b1;
    end else if (store_reset_seen) begin
      if ($isunknown({store_busy, store_release, store_room, head_command})) begin
        fail($sformatf("parked store state unknown, busy %h release %h room %b", store_busy, store_release, store_room));
      end
      if (store_in_reset && store_busy != '0) begin
        fail($sformatf("parked store not empty after reset, busy flags %h", store_busy));
      end
      store_in_reset = 1'b0;
      store_count = $countones(store_busy);
      if (store_count > most_busy) begin
        most_busy = store_count;
      end
      if (store_count >= FULL_BUSY) begin
        full_cycles++;
        command_cycles += int'(head_command);
      end
      if (!store_room) begin
        held_cycles++;
      end
      if ((store_release & ~store_busy) != '0) begin
        double_releases++;
        fail($sformatf("parked store released free entries, release %h busy %h", store_release, store_busy));
      end
    end
  end

  // STIMULUS
  logic [31:0] series [4][4][$];                // [slice][map bank] four series, the third replays
  logic [31:0] strays [4][$];                   // per slice, series that miss in the map
  int          index_of [logic [31:0]];
  logic [15:0] next_stamp = 16'h0100;
  logic [15:0] next_tag = 16'h0001;
  int          spare_row = 0;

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

  // An entry that moves at least one field of its series
  function automatic logic [127:0] make_entry(logic [31:0] id);
    int index;
    logic [95:0] fields;
    logic [3:0] moved;
    index = planner.tracked_index(id);
    fields = index >= 0 ? planner.state[index][95:0] : {random_word(), random_word(), random_word()};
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
    return {id, fields};
  endfunction

  // The header goes alone in its beat, so that the entries arrive two a beat
  function automatic void send_quote(logic [31:0] ids [$]);
    push_word(1'b1, quote_header(ids.size(), next_stamp, {random_word(), random_word(), random_word(), 6'd0}), 1'b1);
    next_stamp++;
    foreach (ids[k]) begin
      push_word(1'b0, make_entry(ids[k]));
    end
  endfunction

  function automatic void send_bind(int index, logic [31:0] id);
    push_word(1'b1, bind_header(12'(index), id, {random_word(), random_word(), 16'd0}));
  endfunction

  function automatic void send_map_write(int address, logic [38:0] bucket);
    push_word(1'b1, map_write_header(2'(address >> 11), 11'(address), bucket, {random_word(), random_word(), 8'd0}));
  endfunction

  function automatic void send_counter_read();
    push_word(1'b1, counter_read_header(next_tag, {random_word(), random_word(), random_word(), 12'd0}));
    next_tag++;
  endfunction

  function automatic void send_map_updates();
    foreach (loader.dirty_list[k]) begin
      send_map_write(loader.dirty_list[k], loader.bucket[loader.dirty_list[k]]);
      loader.dirty[loader.dirty_list[k]] = 1'b0;
    end
    loader.dirty_list.delete();
  endfunction

  // LOADING
  // A series with the same primary bucket as the given one and another fingerprint
  function automatic logic [31:0] neighbour_id(logic [31:0] id, logic [5:0] avoid);
    logic [31:0] hash;
    logic [31:0] other;
    logic [31:0] upper;
    hash = series_hash(id);
    do begin
      upper = random_word();
      other = series_unhash({upper[31:19], upper[18:13], hash[12:0]});
    end while (upper[18:13] == hash[18:13] || upper[18:13] == avoid || other == 32'd0 || index_of.exists(other));
    return other;
  endfunction

  function automatic void place_series(logic [31:0] id, int index, int slice, int bank);
    void'(loader.place(id, 12'(index)));
    index_of[id] = index;
    series[slice][bank].push_back(id);
    send_bind(index, id);
  endfunction

  // Each slice gets four series on each map bank, one on each state bank, at
  // rows 0 to 3. Two share a primary bucket, and the third series of that
  // bucket sits in its secondary bucket, so its entries replay. Rows from 8
  // on are spare indexes for the map writes. Two untracked series a map bank
  // miss, one in its primary bucket and one after a replay.
  function automatic void load_series();
    logic [31:0] base;
    logic [31:0] neighbour;
    logic [31:0] spill;
    logic [31:0] single;
    logic [31:0] stray;
    int address;
    index_of.delete();
    for (int slice = 0; slice < 4; slice++) begin
      strays[slice].delete();
      for (int bank = 0; bank < 4; bank++) begin
        series[slice][bank].delete();
        do begin
          base = random_word();
          address = int'(primary_bucket(base));
        end while (base == 32'd0 || index_of.exists(base) || address >> 11 != bank || loader.bucket[address] != '0);
        place_series(base, 1024 * slice + 4 * bank, slice, bank);
        neighbour = neighbour_id(base, 6'd0);
        place_series(neighbour, 1024 * slice + 4 * bank + 1, slice, bank);
        do begin
          spill = neighbour_id(base, fingerprint(neighbour));
        end while (loader.free_slot(int'(secondary_bucket(spill))) < 0
                   || loader.holds_print(int'(secondary_bucket(spill)), fingerprint(spill)));
        place_series(spill, 1024 * slice + 4 * bank + 2, slice, bank);
        do begin
          single = random_word();
          address = int'(primary_bucket(single));
        end while (single == 32'd0 || index_of.exists(single) || address >> 11 != bank
                   || loader.free_slot(address) < 0 || loader.holds_print(address, fingerprint(single)));
        place_series(single, 1024 * slice + 4 * bank + 3, slice, bank);
        do begin
          stray = random_word();
          address = int'(primary_bucket(stray));
        end while (stray == 32'd0 || index_of.exists(stray) || address >> 11 != bank
                   || loader.bucket[address][38] || loader.lookup(stray) >= 0);
        strays[slice].push_back(stray);
        do begin
          stray = neighbour_id(base, fingerprint(neighbour));
        end while (fingerprint(stray) == fingerprint(spill) || loader.lookup(stray) >= 0);
        strays[slice].push_back(stray);
      end
    end
    send_map_updates();
    spare_row = 8;
  endfunction

  // Moves a series to a spare index of its slice. The bind goes now and the
  // map write is returned, to be sent later.
  function automatic void prepare_move(logic [31:0] id, output int address, output logic [38:0] bucket);
    int index;
    index = 1024 * (index_of[id] >> 10) + 4 * spare_row + index_of[id] % 4;
    spare_row++;
    send_bind(index, id);
    loader.move(id, 12'(index));
    address = int'(primary_bucket(id));
    bucket = loader.bucket[address];
    loader.dirty[address] = 1'b0;
    loader.dirty_list.delete();
    index_of[id] = index;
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
        abort($sformatf("stream not taken after %0d clk cycles, %0d words left", limit, stream_words.size()));
      end
    end
  endtask

  // Every record, reply word and answer is out, and the store is empty again
  task automatic wait_drained(int limit);
    int waited;
    wait_stream_sent(limit);
    waited = 0;
    while (!model.drained() || query_words.size() > 0 || q_req_valid) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        abort($sformatf("not drained after %0d clk cycles: %s", limit, model.owed_summary()));
      end
    end
    wait_clk(64);
    if (!model.drained()) begin
      fail($sformatf("output after drain: %s", model.owed_summary()));
    end
    if (store_busy != '0) begin
      fail($sformatf("parked store entries still busy with traffic idle, busy flags %h", store_busy));
    end
    model.settle();
  endtask

  // RESETS
  task automatic power_up();
    int waited;
    rst_n = 1'b0;
    qrst_n = 1'b0;
    wait_clk(24);
    rst_n = 1'b1;
    qrst_n = 1'b1;
    waited = 0;
    while (!in_ready || !q_req_ready) begin
      @(posedge clk);
      waited++;
      if (waited > 2600) begin
        abort("in_ready and q_req_ready not high 2,600 clk cycles after power-up");
      end
    end
  endtask

  // Low for the minimum of four clk cycles, starting a fraction of a cycle after an edge
  task automatic pulse_rst(real offset_fraction);
    @(posedge clk);
    #(offset_fraction * clk_period_ns);
    rst_n = 1'b0;
    reset_phase = 1;
    edges_since_fall = 0;
    resets++;
    fewest_at_reset = store_count < fewest_at_reset ? store_count : fewest_at_reset;
    most_at_reset = store_count > most_at_reset ? store_count : most_at_reset;
    #(4.0 * clk_period_ns);
    rst_n = 1'b1;
  endtask

  task automatic pulse_qrst(real offset_fraction);
    @(posedge qclk);
    #(offset_fraction * qclk_period_ns);
    qrst_n = 1'b0;
    #(4.0 * qclk_period_ns);
    qrst_n = 1'b1;
  endtask

  // The map and the state are cleared by the reset, so the host loads them
  // again once in_ready rises. Nothing may leave on out_ before the first
  // quote after the reset.
  task automatic reload_after_reset();
    int waited;
    while (reset_phase == 1) begin
      @(posedge clk);
    end
    planner.clear();
    loader.clear();
    ready_percent = 100;
    waited = 0;
    while (reset_phase != 0) begin
      @(posedge clk);
      waited++;
      if (waited > 2600) begin
        abort("in_ready not high 2,600 clk cycles after rst_n");
      end
    end
    load_series();
    wait_stream_sent(2000);
    wait_clk(64);
    quiet = 1'b0;
    stale_records.delete();
  endtask

  // FILLING THE STORE
  // With out_ready low the records stop in the slice and the egress, and the
  // slice's queue and its credits run out. The crossbar head frees the
  // entries of a pair when it takes it, even while the pair waits there for
  // credits, so the queue behind it holds at most eight entries and the
  // window six. The store fills only with replays whose pairs have left the
  // queue: four pairs of entries that all replay pass the head and are
  // dropped there. Their replays issue one a cycle, the first pair of the
  // slice stays at the head, and the queue and the window fill behind it
  // while some replays still wait.
  //
  // Spaced pairs of one slice run out its credits first. The number that the
  // slice takes before one stays at the head is measured once from an idle
  // block, and each fill sends that many, so the head is empty with no
  // credit left.
  localparam int STALL_GAP_CYCLES = 16;
  localparam int BURST_ENTRIES = 20;

  int pairs_taken [4] = '{-1, -1, -1, -1};      // spaced pairs that a slice takes with out_ready low

  function automatic void send_spaced_pair(int slice, int pair);
    logic [31:0] ids [$];
    ids = '{series[slice][(2 * pair) % 4][3], series[slice][(2 * pair + 1) % 4][3]};
    send_quote(ids);
  endfunction

  task automatic measure_credit_pairs(int slice);
    int idle_count;
    wait_stream_sent(2000);
    ready_percent = 0;
    idle_count = store_count;
    for (int pair = 0; pair < 64; pair++) begin
      send_spaced_pair(slice, pair);
      wait_clk(STALL_GAP_CYCLES);
      // The head frees the entries of the pair that it holds, so the pair
      // behind it shows the stall
      if (store_count >= idle_count + 2) begin
        pairs_taken[slice] = pair - 1;
        ready_percent = 100;
        wait_drained(20000);
        return;
      end
    end
    abort($sformatf("crossbar head never stalled on slice %0d with out_ready low", slice));
  endtask

  task automatic use_credits(int slice);
    int idle_count;
    if (pairs_taken[slice] < 0) begin
      measure_credit_pairs(slice);
    end
    wait_stream_sent(2000);
    ready_percent = 0;
    idle_count = store_count;
    for (int pair = 0; pair < pairs_taken[slice]; pair++) begin
      send_spaced_pair(slice, pair);
      wait_clk(STALL_GAP_CYCLES);
    end
    if (store_count != idle_count) begin
      fail($sformatf("slice %0d took only part of its %0d spaced pairs", slice, pairs_taken[slice]));
    end
  endtask

  // Four pairs that replay, then pairs for the queue and, unless a command
  // is to take the window head, for the window, on the map banks in turn
  function automatic void send_burst(int slice, bit replays, int entries);
    logic [31:0] ids [$];
    for (int k = 0; k < 8; k++) begin
      ids.push_back(series[slice][k % 4][2]);
    end
    for (int k = 8; k < entries; k++) begin
      ids.push_back(series[slice][k % 4][replays && k % 3 == 0 ? 2 : (k / 4) % 2]);
    end
    send_quote(ids);
  endfunction

  task automatic wait_store_full(int limit);
    int waited;
    waited = 0;
    while (!(store_count >= FULL_BUSY && !store_room && in_valid && !in_ready)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        abort($sformatf("parked store never filled: %0d of %0d entries busy, most %0d, room %b, in_ready %b",
                        store_count, ENTRIES, most_busy, store_room, in_ready));
      end
    end
  endtask

  // COMMANDS
  // The map write moves one series of the fill to a spare index and the bind
  // clears another, and both series have entries just before and just after
  // each command. The first command either enters the window as the queue
  // closes, where it waits at the window head, or waits on in_ behind the
  // full store with the others.
  localparam int MAP_WRITE = 0;
  localparam int BIND = 1;
  localparam int COUNTER_READ = 2;

  int command_orders [6][3] = '{'{0, 1, 2}, '{1, 2, 0}, '{2, 0, 1}, '{0, 2, 1}, '{1, 0, 2}, '{2, 1, 0}};

  logic [31:0] moved;
  logic [31:0] cleared;
  int          move_address;
  logic [38:0] move_bucket;

  function automatic void send_command(int kind);
    logic [31:0] ids [$];
    case (kind)
      MAP_WRITE: send_map_write(move_address, move_bucket);
      BIND: send_bind(index_of[cleared], cleared);
      default: send_counter_read();
    endcase
    ids = '{moved, strays[index_of[moved] >> 10][random_below(8)], cleared};
    send_quote(ids);
  endfunction

  // Fills the store with one slice's traffic and the three commands in the
  // stream, the first of them in the window when in_window is set
  task automatic fill_with_commands(int slice, int order, bit in_window, bit replays);
    logic [31:0] ids [$];
    moved = series[slice][order % 4][3];
    cleared = series[slice][(order + 1) % 4][1];
    prepare_move(moved, move_address, move_bucket);
    use_credits(slice);
    if (!in_window) begin
      send_burst(slice, replays, BURST_ENTRIES);
    end else if (command_orders[order % 6][0] == COUNTER_READ) begin
      send_burst(slice, replays, BURST_ENTRIES - 3);
    end else begin
      send_burst(slice, replays, BURST_ENTRIES - 7);
    end
    if (in_window) begin
      send_command(command_orders[order % 6][0]);
    end
    ids = '{series[slice][2][0], series[slice][3][1], moved, cleared};
    send_quote(ids);
    for (int k = in_window ? 1 : 0; k < 3; k++) begin
      send_command(command_orders[order % 6][k]);
    end
    wait_store_full(400);
  endtask

  // TRIALS
  int trials_full = 0;

  task automatic note_full(int trial);
    if (store_count >= FULL_BUSY && !store_room) begin
      trials_full++;
    end else begin
      fail($sformatf("trial %0d: parked store not full at the event, %0d entries busy, room %b",
                     trial, store_count, store_room));
    end
  endtask

  // Commands meet the full store, then out_ready opens at full or partial rate
  task automatic run_commands(int trials);
    for (int trial = 0; trial < trials; trial++) begin
      fill_with_commands(trial % 4, trial, trial % 2 == 0, trial % 4 == 3);
      note_full(trial);
      wait_clk(20 + random_below(40));
      ready_percent = trial % 3 == 2 ? 30 : 100;
      wait_drained(20000);
      ready_percent = 100;
    end
  endtask

  // Traffic after a reset: the store fills again with commands, and the
  // counters start from zero
  task automatic run_after_reset(int trial);
    fill_with_commands((trial + 1) % 4, trial + 3, trial % 2 == 1, trial % 3 == 0);
    wait_clk(16);
    ready_percent = 100;
    wait_drained(20000);
    send_counter_read();
    wait_drained(20000);
  endtask

  // rst_n while the store is full. out_ready opens before, at or after the
  // point where the reset is applied.
  task automatic run_reset_full(int trials);
    for (int trial = 0; trial < trials; trial++) begin
      fill_with_commands(trial % 4, trial, trial % 2 == 0, trial % 4 == 3);
      wait_clk(random_below(8));
      note_full(trial);
      fork
        pulse_rst(real'(random_below(100)) / 100.0);
        begin
          wait_clk(trial % 3 == 0 ? 1 : (trial % 3 == 1 ? 12 : 24));
          ready_percent = 100;
        end
      join
      reload_after_reset();
      run_after_reset(trial);
    end
  endtask

  // rst_n a few cycles after out_ready opens on a full store, while records
  // leave and entries are freed
  task automatic run_reset_draining(int trials);
    int delays [8] = '{1, 2, 4, 7, 11, 16, 24, 40};
    for (int trial = 0; trial < trials; trial++) begin
      fill_with_commands(trial % 4, trial, trial % 2 == 0, trial % 4 == 3);
      note_full(trial);
      ready_percent = 100;
      wait_clk(delays[trial % 8]);
      pulse_rst(real'(random_below(100)) / 100.0);
      reload_after_reset();
      run_after_reset(trial);
    end
  endtask

  // qrst_n alone while the store is full. Queries go before and after the
  // pulse, and the store must still hold its entries once the query side has
  // closed.
  task automatic run_qrst_full(int trials);
    logic [ENTRIES-1:0] busy_before;
    int slice;
    for (int trial = 0; trial < trials; trial++) begin
      slice = trial % 4;
      fill_with_commands(slice, trial, trial % 2 == 0, trial % 4 == 3);
      note_full(trial);
      for (int k = 0; k < 4; k++) begin
        query_words.push_back(index_of[series[(slice + k) % 4][k][random_below(4)]]);
      end
      repeat (2 + trial % 5) @(posedge qclk);
      busy_before = store_busy;
      pulse_qrst(real'(random_below(100)) / 100.0);
      while (qrst_closing) begin
        @(posedge qclk);
      end
      repeat (4) @(posedge qclk);
      if (store_busy != busy_before) begin
        fail($sformatf("parked store changed across qrst_n with out_ready low, busy flags %h before and %h after",
                       busy_before, store_busy));
      end
      for (int k = 0; k < 4; k++) begin
        query_words.push_back(index_of[series[slice][k][random_below(4)]]);
      end
      wait_clk(20);
      ready_percent = 100;
      wait_drained(20000);
    end
  endtask

  // SUMMARY
  int          trials = 8;
  int unsigned seed = 1;

  final begin
    string resets_text;
    resets_text = resets == 0 ? "no rst_n pulse"
                              : $sformatf("%0d rst_n pulses at %0d to %0d entries busy with %0d records out before the reset",
                                          resets, fewest_at_reset, most_at_reset, records_in_reset);
    $display("parked full, case %s, seed %0d: %0d of %0d trials full, most busy %0d of %0d, full %0d cycles, %0d of them with a command at the window head, intake held by the store %0d cycles, %s, %0d records %0d reply words %0d answers checked, double releases %0d, errors %0d",
             case_name, seed, trials_full, trials, most_busy, ENTRIES, full_cycles, command_cycles, held_cycles,
             resets_text, records_checked, replies_checked, answers_checked, double_releases, error_count);
  end

  // MAIN
  initial begin : main
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trials=%d", trials));
    random_state = random_state ^ {32'd0, seed};
    ready_state = ready_state ^ {seed, 32'd0};
    void'(random_word());

    fork
      begin : watchdog
        #(20000.0 * clk_period_ns * real'(trials + 2));
        abort("watchdog: run not finished");
      end
    join_none

    power_up();
    load_series();
    wait_drained(4000);

    case (case_name)
      "commands": run_commands(trials);
      "reset_full": run_reset_full(trials);
      "reset_draining": run_reset_draining(trials);
      "qrst_full": run_qrst_full(trials);
      default: abort($sformatf("unknown case %s", case_name));
    endcase
    send_counter_read();
    wait_drained(20000);

    if (error_count != 0 || finished) begin
      finish_fail();
    end else begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
