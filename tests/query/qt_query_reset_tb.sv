// Directed testbench of qrst_n pulses that fall while queries wait in a slice.
module qt_query_reset_tb;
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
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 0.888889;
    end
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin : qclk_generator
    int phase_ps;
    if ($value$plusargs("qclk_phase_ps=%d", phase_ps)) begin
      qclk_phase_ns = real'(phase_ps) / 1000.0;
    end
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
  logic [63:0] random_state = 64'h2545_f491_4f6c_dd1d;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return 32'((random_state * 64'h9e37_79b9_7f4a_7c15) >> 32);
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  // RESULT
  int error_count = 0;
  bit finished = 1'b0;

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

  // STREAM DRIVER
  // Words go out two a beat in the order pushed.
  logic [128:0] stream_words [$];               // {header, word}
  int           entries_sent = 0;

  always @(posedge clk) begin : stream_driver
    logic [128:0] first;
    logic [128:0] second;
    if (!(in_valid && !in_ready)) begin
      if (stream_words.size() > 0) begin
        first = stream_words.pop_front();
        second = '0;
        in_word_valid <= 2'b01;
        if (stream_words.size() > 0) begin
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

  // QUERIES AND ANSWERS
  int           expected [4][$];
  int           answers_taken = 0;
  int           old_answers = 0;
  int           edges_since_qrst_fall = 0;
  bit           closing = 1'b0;
  bit           dropped [int];                  // indexes of queries dropped by a reset
  logic [127:0] state_word [int];               // bound word of each index

  // QUERY DRIVER
  // Offers stop when qrst_n falls, so that only the queries of the current
  // trial are ever in flight.
  int      query_words [$];
  int      queries_taken = 0;
  realtime last_taken_time = 0.0;

  always @(posedge qclk) begin : query_driver
    if (q_req_valid && q_req_ready) begin
      expected[q_req_index[11:10]].push_back(int'(q_req_index));
      last_taken_time = $realtime;
      queries_taken++;
    end
    if (!qrst_n) begin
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

  // ANSWER MONITOR
  // Queries to one slice are answered in the order accepted. Once the query
  // side has closed after qrst_n, the queries accepted before are owed
  // nothing, and an answer to one of them is an error.
  always @(negedge qrst_n) begin
    closing = 1'b1;
    edges_since_qrst_fall = 0;
  end

  always @(posedge qclk) begin : answer_monitor
    int slice;
    logic [127:0] want;
    if (closing) begin
      edges_since_qrst_fall++;
      if (edges_since_qrst_fall >= 4) begin
        if (q_req_ready || q_resp_valid) begin
          fail("query side still open 4 qclk cycles after qrst_n fell");
        end
        for (int s = 0; s < 4; s++) begin
          foreach (expected[s][k]) begin
            dropped[expected[s][k]] = 1'b1;
          end
          expected[s].delete();
        end
        closing = 1'b0;
      end
    end
    if (q_resp_valid && q_resp_ready) begin
      slice = int'(q_resp_index[11:10]);
      want = state_word.exists(int'(q_resp_index)) ? state_word[int'(q_resp_index)] : '0;
      if (expected[slice].size() > 0 && int'(q_resp_index) == expected[slice][0]) begin
        void'(expected[slice].pop_front());
        if (q_resp_data != want) begin
          fail($sformatf("answer for index %0d is %h, state word %h", q_resp_index, q_resp_data, want));
        end
      end else if (dropped.exists(int'(q_resp_index))) begin
        old_answers++;
        fail($sformatf("answer for index %0d, a query accepted before the last qrst_n pulse, on q_resp_ after it",
                       q_resp_index));
      end else begin
        fail($sformatf("answer for index %0d, not the next query owed by slice %0d", q_resp_index, slice));
      end
      answers_taken++;
    end
  end

  // EGRESS MONITOR
  // The updates change nothing, so the only words out are the reply words of
  // the final counter read.
  logic [127:0] reply_words [$];

  always @(posedge clk) begin : egress_monitor
    if (out_valid && out_ready) begin
      for (int w = 0; w < 2; w++) begin
        if (out_word_valid[w]) begin
          if (!out_word_reply[w]) begin
            fail($sformatf("change record %h from an update that changes nothing", out_data[w*128 +: 128]));
          end else begin
            reply_words.push_back(out_data[w*128 +: 128]);
          end
        end
      end
    end
  end

  // STIMULUS
  map_loader    loader = new();
  logic [31:0]  busy_ids [4][4][$];             // [state bank][map bank] series in slice 0
  int           config_messages = 0;
  logic [15:0]  next_stamp = 16'h0100;

  function automatic void push_word(bit header, logic [127:0] word);
    stream_words.push_back({header, word});
  endfunction

  // Series in slice 0, eight on each state bank, two of them on each map bank
  function automatic void load_series();
    logic [31:0] id;
    int          index;
    int          map_bank;
    for (int bank = 0; bank < 4; bank++) begin
      for (int row = 0; row < 8; row++) begin
        map_bank = row % 4;
        do begin
          id = random_word();
        end while (id == 32'd0 || primary_bucket(id) >> 11 != 13'(map_bank)
                   || loader.free_slot(int'(primary_bucket(id))) < 0
                   || loader.holds_print(int'(primary_bucket(id)), fingerprint(id)));
        index = 4 * (16 + 8 * bank + row) + bank;
        void'(loader.place(id, 12'(index)));
        busy_ids[bank][map_bank].push_back(id);
        state_word[index] = {id, 96'd0};
        push_word(1'b1, bind_header(12'(index), id, {random_word(), random_word(), 16'd0}));
        config_messages++;
      end
    end
    foreach (loader.dirty_list[k]) begin
      push_word(1'b1, map_write_header(2'(loader.dirty_list[k] >> 11), 11'(loader.dirty_list[k]),
                                       loader.bucket[loader.dirty_list[k]], {random_word(), random_word(), 8'd0}));
      config_messages++;
    end
    loader.dirty_list.delete();
  endfunction

  // Quotes of updates that change nothing, spread over the map banks and
  // alternating between two state banks, so both banks are picked as often
  // as their write-backs allow
  function automatic void send_updates(int quotes, int bank_a, int bank_b);
    logic [31:0] id;
    for (int q = 0; q < quotes; q++) begin
      push_word(1'b1, quote_header(32, next_stamp, {random_word(), random_word(), random_word(), 6'd0}));
      next_stamp++;
      for (int k = 0; k < 32; k++) begin
        id = busy_ids[k % 2 == 0 ? bank_a : bank_b][k % 4][random_below(2)];
        push_word(1'b0, {id, 96'd0});
        entries_sent++;
      end
    end
  endfunction

  // Queries before a pulse read rows 0 to 3 of a bank's series, and those after it rows 4 to 7
  function automatic int index_on(int bank, bit after_pulse);
    return 4 * (16 + 8 * bank + 4 * int'(after_pulse) + random_below(4)) + bank;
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

  task automatic wait_answers(int limit);
    int waited;
    waited = 0;
    while (query_words.size() > 0 || q_req_valid
           || expected[0].size() + expected[1].size() + expected[2].size() + expected[3].size() > 0) begin
      @(posedge qclk);
      waited++;
      if (waited > limit) begin
        abort($sformatf("queries not answered after %0d qclk cycles", limit));
      end
    end
  endtask

  task automatic wait_query_open(int limit);
    int waited;
    waited = 0;
    while (closing || !q_req_ready) begin
      @(posedge qclk);
      waited++;
      if (waited > limit) begin
        abort($sformatf("q_req_ready not high %0d qclk cycles after qrst_n", limit));
      end
    end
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
    closing = 1'b0;
    for (int s = 0; s < 4; s++) begin
      expected[s].delete();
    end
  endtask

  // Low for the minimum of four qclk cycles
  task automatic pulse_qrst();
    qrst_n = 1'b0;
    #(4.0 * qclk_period_ns);
    qrst_n = 1'b1;
  endtask

  // TRIALS
  // Four queries alternate between two state banks that the updates keep
  // busy. Each waits for the write-backs already picked on its bank, while
  // the bank of the next one is still picked, so the last stays longest.
  // The pulse falls 0 to 2.25 ns after the first query is taken. The fourth
  // is then still taken, and the clk side stops two or three cycles after
  // sending it, while it waits behind the other three.
  int trials = 48;

  task automatic run_trial(int trial);
    int bank_a;
    int bank_b;
    int taken;
    bank_a = trial % 4;
    bank_b = (trial + 1 + (trial / 4) % 3) % 4;
    send_updates(6, bank_a, bank_b);
    wait_clk(40 + trial % 7);

    taken = queries_taken;
    for (int k = 0; k < 4; k++) begin
      query_words.push_back(index_on(k % 2 == 0 ? bank_a : bank_b, 1'b0));
    end
    wait (queries_taken > taken);
    #(last_taken_time + qclk_period_ns + 0.15 * real'(trial % 16) - $realtime);
    pulse_qrst();
    wait_query_open(200);

    // An old answer let out after the release shows before these
    for (int k = 0; k < 4; k++) begin
      query_words.push_back(index_on(k % 2 == 0 ? bank_a : bank_b, 1'b1));
    end
    wait_answers(400);
    wait_stream_sent(2000);
  endtask

  // Counters at the end: every update reached slice 0 and none changed a field
  task automatic check_counters();
    logic [31:0] entries;
    logic [31:0] config_ops;
    logic [31:0] updates;
    logic [31:0] records;
    logic [31:0] alias_drops;
    int waited;
    reply_words.delete();
    push_word(1'b1, counter_read_header(16'h5a5a, {random_word(), random_word(), random_word(), 12'd0}));
    config_messages++;
    waited = 0;
    while (reply_words.size() < 10) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) begin
        abort($sformatf("%0d of 10 reply words after 2,000 clk cycles", reply_words.size()));
      end
    end
    foreach (reply_words[k]) begin
      case (reply_words[k][127:120])
        8'h00: entries = reply_words[k][95:64];
        8'h01: config_ops = reply_words[k][31:0];
        8'h10: begin
          updates = reply_words[k][95:64];
          records = reply_words[k][63:32];
          alias_drops = reply_words[k][31:0];
        end
        default: ;
      endcase
    end
    if (entries != 32'(entries_sent) || updates != 32'(entries_sent) || records != 0 || alias_drops != 0) begin
      fail($sformatf("counters: entries %0d, slice 0 updates %0d, records %0d, alias drops %0d for %0d entries sent",
                     entries, updates, records, alias_drops, entries_sent));
    end
    if (config_ops != 32'(config_messages)) begin
      fail($sformatf("config_ops %0d for %0d messages", config_ops, config_messages));
    end
  endtask

  // MAIN
  initial begin : main
    int unsigned seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trials=%d", trials));
    random_state = random_state ^ {32'd0, seed};
    void'(random_word());

    fork
      begin : watchdog
        #(40000.0 * clk_period_ns + 600.0 * clk_period_ns * real'(trials));
        abort("watchdog: run not finished");
      end
    join_none

    power_up();
    load_series();
    wait_stream_sent(2000);
    wait_clk(64);

    for (int trial = 0; trial < trials; trial++) begin
      run_trial(trial);
    end
    check_counters();

    $display("%0d trials: %0d queries taken, %0d answers, %0d of them to a query from before a pulse, %0d entries",
             trials, queries_taken, answers_taken, old_answers, entries_sent);
    if (error_count != 0 || finished) begin
      finish_fail();
    end else begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
