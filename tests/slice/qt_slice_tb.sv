module qt_slice_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int DEPTH = 12;                    // SLICE_QUEUE_DEPTH as built
  localparam int RECORD_SLOTS = 6;

  // CLOCK
  real  clk_period_ns = 0.888889;
  logic clk = 1'b0;

  initial begin : clk_generator
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 0.888889;
    end
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  // DEVICE UNDER TEST
  logic         reset = 1'b1;
  logic [1:0]   lane_valid = '0;
  logic [1:0]   lane_bind = '0;
  logic [19:0]  lane_index = '0;
  logic [31:0]  lane_stamp = '0;
  logic [255:0] lane_word = '0;
  logic [1:0]   lane_credit;
  logic         record_valid;
  logic         record_reply;
  logic [125:0] record_data;
  logic         record_credit = 1'b0;
  logic         query_valid = 1'b0;
  logic [9:0]   query_index = '0;
  logic         answer_valid;
  logic [9:0]   answer_index;
  logic [127:0] answer_data;
  logic         snapshot = 1'b0;
  logic [15:0]  snapshot_tag = '0;
  logic         idle;
  logic         init_done;
  logic         scan_en = 1'b0;
  logic [1:0]   scan_in = '0;
  logic [1:0]   scan_out;

  qt_slice dut (
    .clk           (clk),
    .reset         (reset),
    .lane_valid    (lane_valid),
    .lane_bind     (lane_bind),
    .lane_index    (lane_index),
    .lane_stamp    (lane_stamp),
    .lane_word     (lane_word),
    .lane_credit   (lane_credit),
    .record_valid  (record_valid),
    .record_reply  (record_reply),
    .record_data   (record_data),
    .record_credit (record_credit),
    .query_valid   (query_valid),
    .query_index   (query_index),
    .answer_valid  (answer_valid),
    .answer_index  (answer_index),
    .answer_data   (answer_data),
    .snapshot      (snapshot),
    .snapshot_tag  (snapshot_tag),
    .idle          (idle),
    .init_done     (init_done),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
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

  // RESULT
  int    cycle = 0;
  int    error_count = 0;
  string test_name = "random";

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 12) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // REFERENCE STATE
  // The state words of one index change in stream order, so every record is
  // known when its operation is sent. Changes are kept for the query check.
  logic [127:0] state [1024];
  logic [125:0] owed [$];                       // records expected and not yet seen
  int           operations_sent = 0;
  int           records_in_cycle = 0;           // records owed by the cycle being driven
  int           updates_total = 0;
  int           records_total = 0;
  int           alias_total = 0;
  int           answers_total = 0;
  logic [9:0]   change_index [$];
  logic [127:0] change_old [$];
  int           change_sequence [$];

  initial begin
    for (int i = 0; i < 1024; i++) begin
      state[i] = '0;
    end
  end

  function automatic logic [3:0] field_changes(logic [127:0] stored, logic [127:0] word);
    return {stored[95:64] != word[95:64], stored[63:32] != word[63:32],
            stored[31:16] != word[31:16], stored[15:0] != word[15:0]};
  endfunction

  // Returns 1 when the operation makes a record, which is then owed.
  function automatic bit apply_operation(bit is_bind, logic [9:0] index, logic [15:0] stamp,
                                         logic [127:0] word, output logic [125:0] record);
    logic [127:0] next;
    logic [3:0]   changed;

    record = '0;
    next = state[index];
    if (is_bind) begin
      next = {word[127:96], 96'd0};
    end else if (word[127:96] != state[index][127:96]) begin
      alias_total++;
    end else begin
      updates_total++;
      changed = field_changes(state[index], word);
      if (changed != 4'd0) begin
        records_total++;
        record = {index, changed, stamp, word[95:0]};
        owed.push_back(record);
        records_in_cycle++;
        next = word;
      end
    end
    operations_sent++;
    if (next != state[index]) begin
      change_index.push_back(index);
      change_old.push_back(state[index]);
      change_sequence.push_back(operations_sent);
    end
    state[index] = next;
    return record != '0;
  endfunction

  // Kinds of operation: 0 changes fields, 1 changes nothing, 2 alias, 3 bind.
  function automatic logic [127:0] operation_word(logic [9:0] index, int kind);
    logic [127:0] word;
    logic [3:0]   pick;

    word = state[index];
    case (kind)
      0: begin
        pick = 4'(random_below(15) + 1);
        if (pick[3]) word[95:64] = chance(50) ? ~word[95:64] : word[95:64] + 32'(random_below(1000) + 1);
        if (pick[2]) word[63:32] = chance(50) ? ~word[63:32] : word[63:32] + 32'(random_below(1000) + 1);
        if (pick[1]) word[31:16] = chance(50) ? ~word[31:16] : word[31:16] + 16'(random_below(500) + 1);
        if (pick[0]) word[15:0] = chance(50) ? ~word[15:0] : word[15:0] + 16'(random_below(500) + 1);
      end
      2: begin
        word[127:96] = word[127:96] ^ (random_word() | 32'd1);
        word[95:0] = {random_word(), random_word(), random_word()};
      end
      3: begin
        word = {random_word() | 32'h8000_0000, 96'd0};
      end
      default: ;
    endcase
    return word;
  endfunction

  // DRIVE
  // Inputs change at the falling edge and the slice takes them at the next
  // rising edge, as from the top's registers.
  int  lane_tokens = DEPTH;
  bit  credit_scheduled = 1'b0;                 // the test drives record_credit itself
  int  drain_percent = 100;
  int  egress_words = 0;                        // words taken and not yet freed
  int  sequence_at_cycle = 0;                   // operations sent before the cycle being driven
  bit  snapshot_busy = 1'b0;
  int  queries_open = 0;
  logic [9:0] query_expected [$];
  int  query_floor [$];
  int  floor_sequence = 0;                      // every operation up to here has finished

  task automatic next_cycle();
    @(negedge clk);
    sequence_at_cycle = operations_sent;
    records_in_cycle = 0;
    lane_valid = '0;
    lane_bind = '0;
    query_valid = 1'b0;
    snapshot = 1'b0;
    if (!credit_scheduled) begin
      record_credit = 1'b0;
      if (egress_words > 0 && chance(drain_percent)) begin
        record_credit = 1'b1;
        egress_words--;
      end
    end
  endtask

  function automatic bit put_lane(int lane, int kind, logic [9:0] index, output logic [125:0] record);
    logic [127:0] word;
    logic [15:0]  stamp;

    word = operation_word(index, kind);
    stamp = 16'(random_word());
    lane_valid[lane] = 1'b1;
    lane_bind[lane] = kind == 3;
    lane_index[10*lane +: 10] = index;
    lane_stamp[16*lane +: 16] = stamp;
    lane_word[128*lane +: 128] = word;
    lane_tokens--;
    return apply_operation(kind == 3, index, stamp, word, record);
  endfunction

  // Exact counts are expected only when the slice is quiet.
  bit          reply_exact;
  logic [31:0] reply_expected [4];
  logic [15:0] reply_tag;
  int          reply_word_number = 0;
  logic [31:0] last_counts [4] = '{default: 32'd0};

  task automatic take_snapshot(bit exact);
    snapshot = 1'b1;
    snapshot_tag = 16'(random_word());
    reply_tag = snapshot_tag;
    reply_exact = exact;
    reply_expected[0] = 32'(updates_total);
    reply_expected[1] = 32'(records_total);
    reply_expected[2] = 32'(alias_total);
    reply_expected[3] = 32'(answers_total);
    reply_word_number = 0;
    snapshot_busy = 1'b1;
  endtask

  task automatic issue_query(logic [9:0] index);
    query_valid = 1'b1;
    query_index = index;
    query_expected.push_back(index);
    query_floor.push_back(floor_sequence);
    queries_open++;
  endtask

  // MONITOR
  // Every check runs on the values of the cycle that ends at this edge.
  bit           checking = 1'b0;
  int           record_credits = RECORD_SLOTS;  // the slice's own count in this cycle
  int           replies_pending = 0;
  int           entries_out_until = -8;         // last cycle with a queue entry not yet returned
  int           words_left = 0;                 // records and reply words owed at the end of the cycle
  bit           idle_expected;
  bit           last_lane = 1'b0;
  bit           last_snapshot = 1'b0;
  bit           last_record_credit = 1'b0;
  bit           record_data_held = 1'b0;
  logic [125:0] last_record_data;
  bit           answered = 1'b0;
  logic [9:0]   last_answer_index;
  logic [127:0] last_answer_data;

  // Timing of one directed trial's records, from the port rule.
  bit           trial_armed = 1'b0;
  int           trial_merge = 0;
  bit [1:0]     trial_has = '0;
  logic [125:0] trial_record [2];
  bit           trial_pipe0_update = 1'b0;
  logic [125:0] waiting [$];

  function automatic void check_record(logic [125:0] data);
    for (int k = 0; k < owed.size(); k++) begin
      if (owed[k][125:116] == data[125:116]) begin
        if (owed[k] != data) begin
          fail($sformatf("record %h for index %0d, expected %h", data, data[125:116], owed[k]));
        end
        owed.delete(k);
        return;
      end
    end
    fail($sformatf("record %h for index %0d, none owed", data, data[125:116]));
  endfunction

  function automatic void check_reply(logic [125:0] data);
    logic [31:0] counts [4];

    if (data[125:120] != 6'(reply_word_number) || data[119:112] != 8'd0 || data[111:96] != reply_tag) begin
      fail($sformatf("reply word %h, expected word %0d with tag %h", data, reply_word_number, reply_tag));
    end
    if (reply_word_number == 0) begin
      counts[0] = data[95:64];
      counts[1] = data[63:32];
      counts[2] = data[31:0];
      for (int c = 0; c < 3; c++) begin
        if (reply_exact ? counts[c] != reply_expected[c] : counts[c] > reply_expected[c] || counts[c] < last_counts[c]) begin
          fail($sformatf("counter %0d reads %0d, expected %s%0d", c, counts[c], reply_exact ? "" : "at most ", reply_expected[c]));
        end
        last_counts[c] = counts[c];
      end
    end else begin
      if (data[63:0] != 64'd0) begin
        fail($sformatf("reply word 1 %h has nonzero unused counters", data));
      end
      if (reply_exact ? data[95:64] != reply_expected[3] : data[95:64] < last_counts[3]) begin
        fail($sformatf("query counter reads %0d, expected %0d", data[95:64], reply_expected[3]));
      end
      last_counts[3] = data[95:64];
      snapshot_busy = 1'b0;
    end
    reply_word_number++;
  endfunction

  function automatic void check_answer();
    logic [9:0] index;
    int         floor;
    bit         found;

    if (query_expected.size() == 0) begin
      fail($sformatf("answer for index %0d, no query open", answer_index));
      return;
    end
    index = query_expected.pop_front();
    floor = query_floor.pop_front();
    queries_open--;
    answers_total++;
    if (answer_index != index) begin
      fail($sformatf("answer for index %0d, expected the answer for index %0d", answer_index, index));
    end
    found = answer_data == state[index];
    for (int k = 0; k < change_index.size() && !found; k++) begin
      found = change_index[k] == index && change_sequence[k] > floor && change_old[k] == answer_data;
    end
    if (!found) begin
      fail($sformatf("answer %h for index %0d is no state that the index had", answer_data, index));
    end
    while (change_sequence.size() > 0 && change_sequence[0] <= (query_floor.size() > 0 ? query_floor[0] : floor_sequence)) begin
      void'(change_index.pop_front());
      void'(change_old.pop_front());
      void'(change_sequence.pop_front());
    end
  endfunction

  function automatic void check_trial(int credits_before, int replies_before);
    bit           send;
    bit           reply;
    logic [125:0] data;
    int           decided;

    decided = cycle - 1;
    send = 1'b0;
    reply = 1'b0;
    data = '0;
    if (credits_before > 0) begin
      if (replies_before > 0) begin
        send = 1'b1;
        reply = 1'b1;
      end else if (waiting.size() > 0) begin
        send = 1'b1;
        data = waiting.pop_front();
      end else if (decided == trial_merge && trial_has[0]) begin
        send = 1'b1;
        data = trial_record[0];
        trial_has[0] = 1'b0;
      end else if (decided == trial_merge && trial_has[1] && !trial_pipe0_update) begin
        send = 1'b1;
        data = trial_record[1];
        trial_has[1] = 1'b0;
      end
    end
    if (decided == trial_merge) begin
      for (int p = 0; p < 2; p++) begin
        if (trial_has[p]) waiting.push_back(trial_record[p]);
      end
      trial_has = '0;
    end
    if (record_valid != send || (send && record_reply != reply) || (send && !reply && record_data != data)) begin
      fail($sformatf("record port: valid %b reply %b data %h, expected valid %b reply %b data %h (merge in cycle %0d)",
                     record_valid, record_reply, record_data, send, reply, data, trial_merge));
    end
  endfunction

  always @(posedge clk) begin : monitor
    int credits_before;
    int replies_before;
    int lanes_now;

    cycle++;
    lanes_now = int'(lane_valid[0]) + int'(lane_valid[1]);
    if (checking) begin
      // Record credits and reply priority
      credits_before = record_credits;
      replies_before = replies_pending;
      if (record_valid && credits_before == 0) begin
        fail("record port sent a word without a credit");
      end
      if (record_reply && !record_valid) begin
        fail("record_reply high without record_valid");
      end
      if (replies_before > 0 && credits_before > 0 && !(record_valid && record_reply)) begin
        fail("a reply word waited although the port had a credit");
      end
      record_credits = credits_before - int'(record_valid) + int'(last_record_credit);
      replies_pending = replies_before - int'(record_valid && record_reply) + (last_snapshot ? 2 : 0);

      if (trial_armed) begin
        check_trial(credits_before, replies_before);
      end

      // Words
      if (record_valid) begin
        egress_words++;
        if (record_reply) begin
          if (replies_before == 0) begin
            fail("reply word without a snapshot");
          end
          check_reply(record_data);
        end else begin
          check_record(record_data);
        end
      end

      // Data held while not valid
      if (record_data_held && record_data != last_record_data) begin
        fail($sformatf("record_data changed from %h to %h with no credit or while idle", last_record_data, record_data));
      end
      record_data_held = (record_credits == 0 || idle) && !reset;
      last_record_data = record_data;

      if (answer_valid) begin
        check_answer();
        answered = 1'b1;
      end else if (answered && (answer_index != last_answer_index || answer_data != last_answer_data)) begin
        fail("answer_index or answer_data changed while answer_valid was low");
      end
      last_answer_index = answer_index;
      last_answer_data = answer_data;

      // Queue credits
      lane_tokens += int'(lane_credit);
      if (lane_tokens + lanes_now > DEPTH) begin
        fail($sformatf("lane_credit returned more entries than were sent (%0d)", lane_tokens + lanes_now));
      end

      // Idle
      idle_expected = !last_lane && !last_snapshot && entries_out_until <= cycle - 5 && words_left == 0;
      if (idle != idle_expected) begin
        fail($sformatf("idle %b, expected %b (lane or snapshot before: %b, entries out until cycle %0d, %0d words owed)",
                       idle, idle_expected, last_lane || last_snapshot, entries_out_until, words_left));
      end
      if (lane_tokens < DEPTH) begin
        entries_out_until = cycle;
      end
      words_left = owed.size() - records_in_cycle + replies_pending;
      if (idle) begin
        floor_sequence = sequence_at_cycle;
      end
    end
    last_lane = lanes_now != 0;
    last_snapshot = snapshot;
    last_record_credit = record_credit;
  end

  // SEQUENCES
  function automatic bit slice_quiet();
    return idle && owed.size() == 0 && replies_pending == 0 && !snapshot_busy && queries_open == 0
           && lane_tokens == DEPTH && waiting.size() == 0;
  endfunction

  task automatic wait_quiet();
    do begin
      next_cycle();
    end while (!slice_quiet());
  endtask

  task automatic exact_snapshot();
    wait_quiet();
    next_cycle();
    take_snapshot(1'b1);
    wait_quiet();
  endtask

  logic [9:0] pool [32];

  task automatic bind_pool();
    logic [125:0] record;

    for (int i = 0; i < 32; i++) begin
      pool[i] = {8'(random_below(64) * 4 + i / 4), 2'(i % 4)};
    end
    for (int i = 0; i < 32; i += 2) begin
      next_cycle();
      void'(put_lane(0, 3, pool[i], record));
      void'(put_lane(1, 3, pool[i + 1], record));
    end
    wait_quiet();
  endtask

  task automatic run_random();
    int           send_percent [6] = '{85, 60, 90, 40, 75, 95};
    int           drain [6] = '{100, 40, 12, 3, 70, 25};
    int           pattern;
    int           kind;
    int           roll;
    logic [125:0] record;

    bind_pool();
    for (int phase = 0; phase < 6; phase++) begin
      drain_percent = drain[phase];
      for (int n = 0; n < 350; n++) begin
        next_cycle();
        if (chance(send_percent[phase]) && lane_tokens > 0) begin
          pattern = lane_tokens >= 2 ? random_below(3) + 1 : random_below(2) + 1;
          for (int lane = 0; lane < 2; lane++) begin
            if (pattern[lane]) begin
              roll = random_below(100);
              kind = roll < 8 ? 3 : roll < 16 ? 2 : roll < 36 ? 1 : 0;
              void'(put_lane(lane, kind, pool[random_below(phase < 3 ? 32 : 8)], record));
            end
          end
        end
        if (!snapshot_busy && chance(2)) begin
          take_snapshot(1'b0);
        end
        if (queries_open < 4 && chance(25)) begin
          issue_query(pool[random_below(32)]);
        end
      end
      drain_percent = 100;
      exact_snapshot();
    end
  endtask

  // One trial: one or two operations reach a quiet slice, and the records,
  // credits and reply words around them are compared cycle by cycle.
  task automatic trial(int low_kind, int high_kind, bit swap, int credit_at, int snapshot_at);
    int           low_bank;
    int           high_bank;
    logic [9:0]   low_index;
    logic [9:0]   high_index;
    logic [125:0] low_record;
    logic [125:0] high_record;
    bit           low_makes;
    bit           high_makes;
    int           start;
    int           words;
    int           returned;

    wait_quiet();
    low_bank = random_below(3);
    high_bank = low_bank + 1 + random_below(3 - low_bank);
    low_index = {8'(random_below(4)), 2'(low_bank)};
    high_index = {8'(random_below(4)), 2'(high_bank)};

    next_cycle();
    start = cycle + 1;
    low_makes = 1'b0;
    high_makes = 1'b0;
    if (low_kind >= 0 && high_kind >= 0) begin
      low_makes = put_lane(int'(swap), low_kind, low_index, low_record);
      high_makes = put_lane(int'(!swap), high_kind, high_index, high_record);
    end else if (low_kind >= 0) begin
      low_makes = put_lane(int'(swap), low_kind, low_index, low_record);
    end else begin
      high_makes = put_lane(int'(swap), high_kind, high_index, high_record);
    end

    // The lower bank goes to pipe 0, a lone operation always does.
    trial_merge = start + 3;
    if (low_kind >= 0) begin
      trial_has = {high_makes, low_makes};
      trial_record[0] = low_record;
      trial_record[1] = high_record;
      trial_pipe0_update = low_kind != 3;
    end else begin
      trial_has = {1'b0, high_makes};
      trial_record[0] = high_record;
      trial_pipe0_update = 1'b1;
    end
    trial_armed = 1'b1;

    words = int'(low_makes) + int'(high_makes) + (snapshot_at >= 0 ? 2 : 0);
    returned = 0;
    for (int n = 1; n < 40; n++) begin
      next_cycle();
      if (snapshot_at == n) begin
        take_snapshot(1'b0);
      end
      if (credit_scheduled) begin
        record_credit = credit_at >= 0 && n >= credit_at && returned < words;
        returned += int'(record_credit);
      end
    end
    wait_quiet();
    trial_armed = 1'b0;
  endtask

  task automatic run_record_timing();
    logic [125:0] record;
    int           low_kinds [5] = '{0, 1, 2, 3, -1};
    int           high_kinds [3] = '{0, 1, -1};
    int           low_kind;
    int           high_kind;

    for (int i = 0; i < 16; i += 2) begin
      next_cycle();
      void'(put_lane(0, 3, 10'(i), record));
      void'(put_lane(1, 3, 10'(i + 1), record));
    end
    wait_quiet();

    // Without a credit at the start: credits come back from a chosen cycle.
    credit_scheduled = 1'b1;
    record_credit = 1'b0;
    while (record_credits > 0) begin
      next_cycle();
      record_credit = 1'b0;
      if (lane_tokens > 0 && record_credits > owed.size()) begin
        void'(put_lane(0, 0, 10'd1023, record));
      end
    end
    for (int l = 0; l < 5; l++) begin
      for (int h = 0; h < 3; h++) begin
        low_kind = low_kinds[l];
        high_kind = high_kinds[h];
        if (low_kind < 0 && high_kind < 0) continue;
        for (int credit_at = 1; credit_at <= 7; credit_at++) begin
          trial(low_kind, high_kind, credit_at[0], credit_at, -1);
        end
        trial(low_kind, high_kind, 1'b0, 3, 2);
        trial(low_kind, high_kind, 1'b1, 4, 4);
      end
    end

    // With every credit free.
    for (int n = record_credits; n < RECORD_SLOTS; n++) begin
      next_cycle();
      record_credit = 1'b1;
    end
    next_cycle();
    record_credit = 1'b0;
    credit_scheduled = 1'b0;
    egress_words = 0;
    drain_percent = 100;
    for (int l = 0; l < 5; l++) begin
      for (int h = 0; h < 3; h++) begin
        low_kind = low_kinds[l];
        high_kind = high_kinds[h];
        if (low_kind < 0 && high_kind < 0) continue;
        trial(low_kind, high_kind, 1'b0, -1, -1);
        for (int snapshot_at = 1; snapshot_at <= 4; snapshot_at++) begin
          trial(low_kind, high_kind, snapshot_at[0], -1, snapshot_at);
        end
      end
    end
  endtask

  // RUN
  int limit_cycles = 20000;

  initial begin : watchdog
    #1;
    #(limit_cycles * clk_period_ns);
    $display("ERROR: watchdog, run %s not finished after %0d cycles", test_name, limit_cycles);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : main
    int seed;

    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = random_state + 64'(seed) * 64'h6a09_e667_f3bc_c909;
    end

    repeat (4) next_cycle();
    reset = 1'b0;
    checking = 1'b1;
    do begin
      next_cycle();
    end while (!init_done);

    case (test_name)
      "random": run_random();
      "record_timing": run_record_timing();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    credit_scheduled = 1'b0;
    drain_percent = 100;
    exact_snapshot();
    if (owed.size() != 0 || queries_open != 0) begin
      fail($sformatf("%0d records and %0d answers missing at the end", owed.size(), queries_open));
    end
    $display("run %s: %0d cycles, %0d operations, %0d records, %0d answers",
             test_name, cycle, operations_sent, records_total, answers_total);
    $display("%s", error_count == 0 ? "BENCH PASS" : "BENCH FAIL");
    $finish;
  end

endmodule
