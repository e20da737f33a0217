// Reference model of the quote tracker, applied word by word in stream order.
package qt_model;

  // MESSAGE TYPES
  localparam logic [3:0] TYPE_QUOTE     = 4'd1;
  localparam logic [3:0] TYPE_MAP_WRITE = 4'd2;
  localparam logic [3:0] TYPE_BIND      = 4'd3;
  localparam logic [3:0] TYPE_COUNTERS  = 4'd4;

  // Outcome of one stream word, as returned by take_word
  localparam int WORD_DROPPED  = 0;
  localparam int WORD_HEADER   = 1;
  localparam int WORD_MISS     = 2;
  localparam int WORD_ALIAS    = 3;
  localparam int WORD_UPDATE   = 4;

  // HASH
  function automatic logic [31:0] series_hash(input logic [31:0] id);
    logic [31:0] h;
    h = id ^ (id << 13);
    h = h ^ (h >> 17);
    h = h ^ (h << 5);
    return h;
  endfunction

  // Each shift step is undone by repeating it until the shifted bits fall off the word
  function automatic logic [31:0] series_unhash(input logic [31:0] h);
    logic [31:0] x;
    logic [31:0] y;
    x = h;
    for (int i = 0; i < 7; i++) begin
      x = h ^ (x << 5);
    end
    x = x ^ (x >> 17);
    y = x;
    for (int i = 0; i < 3; i++) begin
      y = x ^ (y << 13);
    end
    return y;
  endfunction

  function automatic logic [12:0] primary_bucket(input logic [31:0] id);
    logic [31:0] h;
    h = series_hash(id);
    return {h[1:0], h[12:2]};
  endfunction

  function automatic logic [12:0] secondary_bucket(input logic [31:0] id);
    logic [31:0] h;
    h = series_hash(id);
    return {h[1] ^ 1'b1, h[0], h[29:19]};
  endfunction

  function automatic logic [5:0] fingerprint(input logic [31:0] id);
    logic [31:0] h;
    h = series_hash(id);
    return h[18:13];
  endfunction

  // MESSAGE WORDS
  function automatic logic [127:0] quote_header(input int count, input logic [15:0] stamp,
                                                input logic [101:0] filler = '0);
    logic [5:0] count_field;
    count_field = 6'(count);
    return {TYPE_QUOTE, count_field, filler, stamp};
  endfunction

  function automatic logic [127:0] map_write_header(input logic [1:0] bank, input logic [10:0] row,
                                                    input logic [38:0] bucket,
                                                    input logic [71:0] filler = '0);
    return {TYPE_MAP_WRITE, filler[69:0], bank, filler[70], row, filler[71], bucket};
  endfunction

  function automatic logic [127:0] bind_header(input logic [11:0] index, input logic [31:0] id,
                                               input logic [79:0] filler = '0);
    return {TYPE_BIND, filler, index, id};
  endfunction

  function automatic logic [127:0] counter_read_header(input logic [15:0] tag,
                                                       input logic [107:0] filler = '0);
    return {TYPE_COUNTERS, filler, tag};
  endfunction

  function automatic logic [18:0] slot_word(input logic [5:0] print, input logic [11:0] index);
    return {1'b1, print, index};
  endfunction

  function automatic logic [127:0] record_word(input logic [11:0] index, input logic [3:0] changed,
                                               input logic [15:0] stamp, input logic [95:0] fields);
    return {index, changed, stamp, fields};
  endfunction

  // HOST MAP LOADER
  class map_loader;
    logic [38:0] bucket [8192];
    bit          dirty [8192];
    int          dirty_list [$];

    function new();
      clear();
    endfunction

    function void clear();
      for (int b = 0; b < 8192; b++) begin
        bucket[b] = '0;
        dirty[b] = 1'b0;
      end
      dirty_list.delete();
    endfunction

    function bit holds_print(int address, logic [5:0] print);
      for (int s = 0; s < 2; s++) begin
        if (bucket[address][s*19+18] && bucket[address][s*19+12 +: 6] == print) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function int free_slot(int address);
      for (int s = 0; s < 2; s++) begin
        if (!bucket[address][s*19+18]) begin
          return s;
        end
      end
      return -1;
    endfunction

    function void touch(int address);
      if (!dirty[address]) begin
        dirty[address] = 1'b1;
        dirty_list.push_back(address);
      end
    endfunction

    // Returns 0 for the primary bucket, 1 for the secondary, -1 when the series can't be tracked
    function int place(logic [31:0] id, logic [11:0] index);
      int primary;
      int secondary;
      int slot;
      logic [5:0] print;
      primary = int'(primary_bucket(id));
      secondary = int'(secondary_bucket(id));
      print = fingerprint(id);
      slot = free_slot(primary);
      if (slot >= 0 && !holds_print(primary, print)) begin
        bucket[primary][slot*19 +: 19] = slot_word(print, index);
        touch(primary);
        return 0;
      end
      slot = free_slot(secondary);
      if (slot >= 0 && !holds_print(primary, print) && !holds_print(secondary, print)) begin
        bucket[primary][38] = 1'b1;
        bucket[secondary][slot*19 +: 19] = slot_word(print, index);
        touch(primary);
        touch(secondary);
        return 1;
      end
      // The overflow flag is set only when the series is placed, so an untracked series costs no replays
      return -1;
    endfunction

    // Points the slot that a placed series finds first at another index
    function void move(logic [31:0] id, logic [11:0] index);
      int address;
      logic [5:0] print;
      print = fingerprint(id);
      address = int'(primary_bucket(id));
      for (int probe = 0; probe < 2; probe++) begin
        for (int s = 0; s < 2; s++) begin
          if (bucket[address][s*19+18] && bucket[address][s*19+12 +: 6] == print) begin
            bucket[address][s*19 +: 12] = index;
            touch(address);
            return;
          end
        end
        address = int'(secondary_bucket(id));
      end
    endfunction

    // Host view of a lookup, without counters
    function int lookup(logic [31:0] id);
      int address;
      logic [5:0] print;
      print = fingerprint(id);
      address = int'(primary_bucket(id));
      for (int s = 0; s < 2; s++) begin
        if (bucket[address][s*19+18] && bucket[address][s*19+12 +: 6] == print) begin
          return int'(bucket[address][s*19 +: 12]);
        end
      end
      if (!bucket[address][38]) begin
        return -1;
      end
      address = int'(secondary_bucket(id));
      for (int s = 0; s < 2; s++) begin
        if (bucket[address][s*19+18] && bucket[address][s*19+12 +: 6] == print) begin
          return int'(bucket[address][s*19 +: 12]);
        end
      end
      return -1;
    endfunction
  endclass

  // EXPECTED COUNTER REPLY
  class reply_set;
    logic [15:0]  tag;
    logic [127:0] word [10];
    bit           seen [10];
    int           queries_low [4];
    int           written [4096];     // last state version made by an update before the read
    int           left;
  endclass

  // TRACKER
  class tracker_model;
    // When shadow is set the model only follows map, state and framing, for the stimulus generator
    bit           shadow;

    logic [38:0]  map_word [8192];
    logic [127:0] state [4096];

    bit           in_quote;
    int           entries_left;
    logic [15:0]  stamp;

    logic [31:0]  entries;
    logic [31:0]  quotes;
    logic [31:0]  map_misses;
    logic [31:0]  replays;
    logic [31:0]  framing_errors;
    logic [31:0]  config_ops;
    logic [31:0]  updates [4];
    logic [31:0]  records [4];
    logic [31:0]  alias_drops [4];

    int           queries_accepted [4];
    int           answers_seen [4];

    // Records owed on out_, per index in stream order
    logic [127:0] owed_record [4096][$];
    int           owed_version [4096][$];
    int           owed_cycle [4096][$];
    int           records_owed;
    bit           leftover;

    // States each index has held since reset, with the time the changing word was accepted
    logic [127:0] version_word [4096][$];
    realtime      version_time [4096][$];
    int           applied_version [4096];
    int           update_version [4096];
    int           answered_version [4096];

    reply_set     replies [$];

    // Queries waiting for their answer, per slice
    int           query_index [4][$];
    int           query_floor [4][$];
    int           queries_owed;

    // Figures
    int           last_latency_cycles;
    int           last_latency_index;

    function new(bit shadow_only = 1'b0);
      shadow = shadow_only;
      clear();
    endfunction

    function void clear();
      reset_state();
      drop_owed();
      clear_queries();
    endfunction

    // Records and replies still owed from before a reset may leave until drop_owed
    function void drop_owed();
      for (int i = 0; i < 4096; i++) begin
        owed_record[i].delete();
        owed_version[i].delete();
        owed_cycle[i].delete();
      end
      records_owed = 0;
      replies.delete();
      leftover = 1'b0;
    endfunction

    function void reset_state();
      for (int b = 0; b < 8192; b++) begin
        map_word[b] = '0;
      end
      for (int i = 0; i < 4096; i++) begin
        state[i] = '0;
        version_word[i].delete();
        version_time[i].delete();
        if (!shadow) begin
          version_word[i].push_back('0);
          version_time[i].push_back(0.0);
        end
        applied_version[i] = 0;
        update_version[i] = 0;
        answered_version[i] = 0;
      end
      leftover = 1'b1;
      in_quote = 1'b0;
      entries_left = 0;
      stamp = '0;
      entries = '0;
      quotes = '0;
      map_misses = '0;
      replays = '0;
      framing_errors = '0;
      config_ops = '0;
      for (int s = 0; s < 4; s++) begin
        updates[s] = '0;
        records[s] = '0;
        alias_drops[s] = '0;
        queries_accepted[s] = 0;
        answers_seen[s] = 0;
      end
    endfunction

    // The query side drops every query that it accepted before its reset
    function void clear_queries();
      for (int s = 0; s < 4; s++) begin
        query_index[s].delete();
        query_floor[s].delete();
      end
      queries_owed = 0;
    endfunction

    // LOOKUP
    function int lookup(logic [31:0] id, output bit replayed);
      int address;
      logic [5:0] print;
      replayed = 1'b0;
      print = fingerprint(id);
      address = int'(primary_bucket(id));
      for (int s = 0; s < 2; s++) begin
        if (map_word[address][s*19+18] && map_word[address][s*19+12 +: 6] == print) begin
          return int'(map_word[address][s*19 +: 12]);
        end
      end
      if (!map_word[address][38]) begin
        return -1;
      end
      replayed = 1'b1;
      address = int'(secondary_bucket(id));
      for (int s = 0; s < 2; s++) begin
        if (map_word[address][s*19+18] && map_word[address][s*19+12 +: 6] == print) begin
          return int'(map_word[address][s*19 +: 12]);
        end
      end
      return -1;
    endfunction

    // Index whose state an entry of this series would update, or -1
    function int tracked_index(logic [31:0] id);
      bit replayed;
      int index;
      index = lookup(id, replayed);
      if (index >= 0 && state[index][127:96] != id) begin
        return -1;
      end
      return index;
    endfunction

    // STATE CHANGES
    function void new_version(int index, logic [127:0] word, realtime now);
      if (!shadow && word != state[index]) begin
        version_word[index].push_back(word);
        version_time[index].push_back(now);
      end
      state[index] = word;
    endfunction

    function int take_entry(logic [127:0] word, realtime now, int cycle);
      int index;
      int slice;
      bit replayed;
      logic [127:0] old;
      logic [3:0] changed;
      if (!shadow) begin
        entries++;
      end
      index = lookup(word[127:96], replayed);
      if (replayed && !shadow) begin
        replays++;
      end
      if (index < 0) begin
        if (!shadow) begin
          map_misses++;
        end
        return WORD_MISS;
      end
      slice = index >> 10;
      old = state[index];
      if (old[127:96] != word[127:96]) begin
        if (!shadow) begin
          alias_drops[slice]++;
        end
        return WORD_ALIAS;
      end
      changed[3] = old[95:64] != word[95:64];
      changed[2] = old[63:32] != word[63:32];
      changed[1] = old[31:16] != word[31:16];
      changed[0] = old[15:0] != word[15:0];
      if (!shadow) begin
        updates[slice]++;
        if (changed != 4'b0000) begin
          records[slice]++;
          owed_record[index].push_back(record_word(12'(index), changed, stamp, word[95:0]));
          owed_version[index].push_back(version_word[index].size());
          owed_cycle[index].push_back(cycle);
          records_owed++;
        end
      end
      new_version(index, word, now);
      if (!shadow && changed != 4'b0000) begin
        update_version[index] = version_word[index].size() - 1;
      end
      return WORD_UPDATE;
    endfunction

    function void take_counter_read(logic [15:0] tag);
      reply_set reply;
      reply = new();
      reply.tag = tag;
      reply.word[0] = {4'd0, 4'd0, 8'd0, tag, entries, quotes, map_misses};
      reply.word[1] = {4'd0, 4'd1, 8'd0, tag, replays, framing_errors, config_ops};
      for (int s = 0; s < 4; s++) begin
        reply.word[2+2*s] = {4'(s+1), 4'd0, 8'd0, tag, updates[s], records[s], alias_drops[s]};
        reply.word[3+2*s] = {4'(s+1), 4'd1, 8'd0, tag, 32'd0, 32'd0, 32'd0};
        reply.queries_low[s] = answers_seen[s];
      end
      for (int i = 0; i < 4096; i++) begin
        reply.written[i] = update_version[i];
      end
      for (int k = 0; k < 10; k++) begin
        reply.seen[k] = 1'b0;
      end
      reply.left = 10;
      replies.push_back(reply);
    endfunction

    function int take_header(logic [127:0] word, realtime now);
      int count;
      case (word[127:124])
        TYPE_QUOTE: begin
          count = int'(word[123:118]);
          if (count == 0 || count > 32) begin
            framing_errors++;
            return WORD_DROPPED;
          end
          quotes++;
          in_quote = 1'b1;
          entries_left = count;
          stamp = word[15:0];
        end
        TYPE_MAP_WRITE: begin
          config_ops++;
          map_word[{word[53:52], word[50:40]}] = word[38:0];
        end
        TYPE_BIND: begin
          config_ops++;
          new_version(int'(word[43:32]), {word[31:0], 96'd0}, now);
        end
        TYPE_COUNTERS: begin
          config_ops++;
          if (!shadow) begin
            take_counter_read(word[15:0]);
          end
        end
        default: begin
          framing_errors++;
          return WORD_DROPPED;
        end
      endcase
      return WORD_HEADER;
    endfunction

    // FRAMING
    function int take_word(bit header, logic [127:0] word, realtime now, int cycle);
      if (in_quote) begin
        if (!header) begin
          entries_left--;
          if (entries_left == 0) begin
            in_quote = 1'b0;
          end
          return take_entry(word, now, cycle);
        end
        framing_errors++;
        in_quote = 1'b0;
      end
      if (!header) begin
        framing_errors++;
        return WORD_DROPPED;
      end
      return take_header(word, now);
    endfunction

    // CHECKS ON out_
    function string check_record(logic [127:0] word, int cycle);
      int index;
      index = int'(word[127:116]);
      if (owed_record[index].size() == 0) begin
        return $sformatf("unexpected record %h for index %0d", word, index);
      end
      if (word != owed_record[index][0]) begin
        return $sformatf("record %h for index %0d, expected %h (%0d owed for that index)",
                         word, index, owed_record[index][0], owed_record[index].size());
      end
      if (!leftover && owed_version[index][0] > applied_version[index]) begin
        applied_version[index] = owed_version[index][0];
      end
      last_latency_cycles = cycle - owed_cycle[index][0];
      last_latency_index = index;
      void'(owed_record[index].pop_front());
      void'(owed_version[index].pop_front());
      void'(owed_cycle[index].pop_front());
      records_owed--;
      return "";
    endfunction

    function string check_reply(logic [127:0] word);
      int source;
      int number;
      int k;
      logic [31:0] queries;
      reply_set reply;
      source = int'(word[127:124]);
      number = int'(word[123:120]);
      if (source > 4 || number > 1 || word[119:112] != 8'd0) begin
        return $sformatf("malformed reply word %h", word);
      end
      k = 2 * source + number;
      foreach (replies[r]) begin
        reply = replies[r];
        if (reply.tag == word[111:96] && !reply.seen[k]) begin
          if (source > 0 && number == 1) begin
            queries = word[95:64];
            if (word[63:0] != 64'd0 || int'(queries) < reply.queries_low[source-1]
                || int'(queries) > queries_accepted[source-1]) begin
              return $sformatf("reply %h: queries of slice %0d outside %0d to %0d",
                               word, source - 1, reply.queries_low[source-1],
                               queries_accepted[source-1]);
            end
          end else if (word != reply.word[k]) begin
            return $sformatf("reply %h, expected %h", word, reply.word[k]);
          end else if (source > 0 && !leftover) begin
            // A slice counts an update once it is applied, so its reply shows every earlier update written
            for (int i = 1024 * (source - 1); i < 1024 * source; i++) begin
              if (reply.written[i] > applied_version[i]) begin
                applied_version[i] = reply.written[i];
              end
            end
          end
          reply.seen[k] = 1'b1;
          reply.left--;
          if (reply.left == 0) begin
            replies.delete(r);
          end
          return "";
        end
      end
      return $sformatf("unexpected reply word %h", word);
    endfunction

    // QUERIES
    function void take_query(int index);
      int slice;
      slice = index >> 10;
      queries_accepted[slice]++;
      query_index[slice].push_back(index);
      query_floor[slice].push_back(applied_version[index]);
      queries_owed++;
    endfunction

    // The answer must be one whole state that the index held after the last one known applied
    // when the query was taken, and accepted on in_ before the answer left. The state of an index
    // never goes back, and a slice answers in order, so no answer is older than an earlier one.
    function string check_answer(int index, logic [127:0] data, realtime now);
      int slice;
      int expected_index;
      int first;
      slice = index >> 10;
      if (query_index[slice].size() == 0) begin
        return $sformatf("unexpected answer for index %0d", index);
      end
      expected_index = query_index[slice][0];
      first = query_floor[slice][0];
      if (answered_version[index] > first) begin
        first = answered_version[index];
      end
      void'(query_index[slice].pop_front());
      void'(query_floor[slice].pop_front());
      queries_owed--;
      answers_seen[slice]++;
      if (index != expected_index) begin
        return $sformatf("answer for index %0d, expected the answer for index %0d", index, expected_index);
      end
      for (int v = first; v < version_word[index].size() && version_time[index][v] < now; v++) begin
        if (version_word[index][v] == data) begin
          answered_version[index] = v;
          return "";
        end
      end
      return $sformatf("answer %h for index %0d is no state held since version %0d (latest %h)",
                       data, index, first, version_word[index][version_word[index].size()-1]);
    endfunction

    // Every state word is known to be written once the pipeline has drained
    function void settle();
      for (int i = 0; i < 4096; i++) begin
        applied_version[i] = version_word[i].size() - 1;
      end
    endfunction

    function int replies_owed();
      int total;
      total = 0;
      foreach (replies[r]) begin
        total += replies[r].left;
      end
      return total;
    endfunction

    function bit drained();
      return records_owed == 0 && replies.size() == 0 && queries_owed == 0;
    endfunction

    function string owed_summary();
      string text;
      int shown;
      text = $sformatf("%0d records, %0d reply words and %0d answers owed", records_owed,
                       replies_owed(), queries_owed);
      shown = 0;
      for (int i = 0; i < 4096 && shown < 4; i++) begin
        if (owed_record[i].size() > 0) begin
          text = {text, $sformatf("; index %0d owes %h", i, owed_record[i][0])};
          shown++;
        end
      end
      foreach (replies[r]) begin
        text = {text, $sformatf("; tag %h owes %0d words", replies[r].tag, replies[r].left)};
      end
      return text;
    endfunction
  endclass

endpackage
