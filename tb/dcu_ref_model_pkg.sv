package dcu_ref_model_pkg;
  import dcu_tb_pkg::*;

  typedef struct {
    longint     seq;
    line_data_t data;
  } version_t;

  typedef struct {
    longint      cycle;
    logic [15:0] enables;
  } store_note_t;

  class dcu_ref_model;

    longint      cycle;
    int unsigned memory_seed;
    int          error_count;
    string       first_error;
    int          error_limit;
    bit          trace;

    // SETTINGS IN THE CLK DOMAIN
    bit          alloc_enable;
    bit          ecc_enable;
    bit          parity_enable;
    bit [1:0]    way_lock;
    bit          retain;
    bit          settings_settled;   // no settings word is crossing
    bit          errors_injected;    // residency and quiet rules are off
    bit          reset_bypassed;     // test_mode took the reset synchronizers out at the last release
    bit          kept_possible;      // a line-fill buffer may be kept from earlier settings

    // BACKING MEMORY OF THE BUS INTERFACE UNIT
    line_data_t  backing_data [line_t];
    bit [1:0]    backing_poison [line_t];
    longint      backing_seq [line_t];

    // MEMORY SEEN BY THE CORE
    version_t    history [line_t][$];  // newest last
    longint      store_seq;
    store_note_t store_notes [line_t][$];
    line_t       tail_line;                  // line and merged byte enables of the last store
    logic [15:0] tail_enables;
    longint      tail_cycle;
    longint      poison_cycle [word_key_t];  // loads accepted from this cycle on must see error
    bit          poison_maybe [word_key_t];  // loads may see error
    bit          poison_clean [word_key_t];  // poisoned word in a line the walk made clean
    bit          poison_dropped [word_key_t]; // evicted as read with the ECC check off, so memory holds it clean
    int          ecc_fault [word_key_t];     // injected error in the cached copy: 1 single, 2 double
    logic [63:0] ecc_flip [word_key_t];      // bits flipped by that error
    bit          parity_fault [set_key_t];   // injected tag parity error in the set
    longint      beat_cycle [word_key_t];    // last fill beat of the word
    longint      left_cycle [line_t];        // last eviction of the line
    longint      tags_cleared_cycle;         // last reset or memory test that emptied the tags

    // CACHE CONTENT SEEN FROM THE PORTS
    bit          requested [line_t];         // fetched or stored since the tags were last cleared
    bit          dropped_lines [line_t];     // written only by stores with no byte enable
    longint      request_cycle [line_t];
    int unsigned resident_epoch [line_t];
    int unsigned set_epoch [set_key_t];
    longint      disturb_cycles [$];

    // FILL-PATH ACTIVITY AND STORES, FOR THE NO-RETRY RULE
    longint      activity_first [$];         // merged intervals of cycles
    longint      activity_last [$];
    longint      activity_forgotten;         // intervals up to this cycle were dropped
    longint      store_cycles [$];
    longint      stores_forgotten;

    // COUNTS
    longint      loads_accepted;
    longint      hits;
    longint      error_hits;
    longint      misses;
    longint      retries;
    longint      stores_accepted;
    longint      fill_requests;
    longint      evictions;
    longint      wakes;

    function new();
      cycle = 0;
      memory_seed = 1;
      error_count = 0;
      first_error = "";
      error_limit = 12;
      trace = 1'b0;
      alloc_enable = 1'b1;
      ecc_enable = 1'b1;
      parity_enable = 1'b1;
      way_lock = 2'b00;
      retain = 1'b0;
      settings_settled = 1'b1;
      errors_injected = 1'b0;
      kept_possible = 1'b0;
      store_seq = 0;
      tail_cycle = -1;
      tags_cleared_cycle = -1;
      activity_forgotten = 0;
      stores_forgotten = -1;
      loads_accepted = 0;
      hits = 0;
      error_hits = 0;
      reset_bypassed = 1'b0;
      misses = 0;
      retries = 0;
      stores_accepted = 0;
      fill_requests = 0;
      evictions = 0;
      wakes = 0;
    endfunction

    // ERRORS
    function void report(string text);
      error_count++;
      if (error_count == 1) first_error = text;
      if (error_count <= error_limit) $display("ERROR cycle %0d %s", cycle, text);
    endfunction

    function void trace_note(string text);
      if (trace) $display("TRACE %0d %s", cycle, text);
    endfunction

    // BACKING MEMORY
    function line_data_t backing_line(line_t line);
      if (backing_data.exists(line)) return backing_data[line];
      return initial_line(line, memory_seed);
    endfunction

    function bit [1:0] backing_poison_of(line_t line);
      if (backing_poison.exists(line)) return backing_poison[line];
      return 2'b00;
    endfunction

    function longint backing_seq_of(line_t line);
      if (backing_seq.exists(line)) return backing_seq[line];
      return 0;
    endfunction

    // MEMORY SEEN BY THE CORE
    function line_data_t core_line(line_t line);
      if (history.exists(line) && history[line].size() > 0) return history[line][$].data;
      return backing_line(line);
    endfunction

    function void start_history(line_t line);
      version_t version;
      if (history.exists(line) && history[line].size() > 0) return;
      version.seq = backing_seq_of(line);
      version.data = backing_line(line);
      history[line].push_back(version);
    endfunction

    // The last time the line left the cache, by an eviction or by emptied tags, or -1.
    function longint left_of(line_t line);
      if (left_cycle.exists(line) && left_cycle[line] > tags_cleared_cycle) return left_cycle[line];
      return tags_cleared_cycle;
    endfunction

    // Since the line left the cache, a beat of it is still due or came in the last 16 cycles, so a store can
    // still merge into its line-fill buffer.
    function bit buffer_open(line_t line, longint accept_cycle);
      longint left;
      left = left_of(line);
      if (left < 0) return 1'b0;
      for (int word = 0; word < 2; word++) begin
        word_key_t key;
        key = word_key(line, word[0]);
        if (!beat_cycle.exists(key) || beat_cycle[key] < left || beat_cycle[key] >= accept_cycle - 16) return 1'b1;
      end
      return 1'b0;
    endfunction

    // A store rewrites its whole line, which repairs or poisons a faulty word it does not cover.
    function void apply_store(line_t line, logic [15:0] enables, line_data_t data, longint accept_cycle);
      version_t version;
      store_note_t note;
      stores_accepted++;
      trace_note($sformatf("store line %h be %h data %h accepted %0d", line, enables, data, accept_cycle));
      touch_set(line, 1'b1);
      if (enables == 16'h0000) return;
      // A store that misses allocates a line-fill buffer, which loads can hit before its fill request leaves.
      requested[line] = 1'b1;
      start_history(line);
      store_seq++;
      version.seq = store_seq;
      version.data = merge_bytes(core_line(line), enables, data);
      history[line].push_back(version);
      while (history[line].size() > 24) void'(history[line].pop_front());
      note.cycle = accept_cycle;
      note.enables = enables;
      store_notes[line].push_back(note);
      while (store_notes[line].size() > 16) void'(store_notes[line].pop_front());

      // A store to the line of the queue's tail merges into it while that entry waits for its lookup,
      // so the merged bytes may overwrite a word whole that neither store covers alone.
      if (tail_cycle >= 0 && tail_line == line
          && (accept_cycle - tail_cycle <= 32 || busy_between(tail_cycle, accept_cycle))) begin
        tail_enables |= enables;
      end else begin
        tail_enables = enables;
      end
      tail_line = line;
      tail_cycle = accept_cycle;

      for (int word = 0; word < 2; word++) begin
        word_key_t key;
        key = word_key(line, word[0]);
        if (poison_clean.exists(key)) poison_clean.delete(key);
        if (tail_enables[8*word +: 8] == 8'hFF && enables[8*word +: 8] != 8'hFF && poison_cycle.exists(key)) begin
          poison_cycle.delete(key);
          poison_maybe[key] = 1'b1;
        end

        // Stores merged into a line-fill buffer that write every byte of a word clear its poison bit there,
        // also when the beat came first.
        if (poison_cycle.exists(key) && enables[8*word +: 8] != 8'hFF && buffer_open(line, accept_cycle)) begin
          logic [15:0] stored;
          stored = stores_since(line, left_of(line) - 32);
          if (stored[8*word +: 8] == 8'hFF) begin
            poison_cycle.delete(key);
            poison_maybe[key] = 1'b1;
          end
        end
        if (enables[8*word +: 8] == 8'hFF) begin
          // A whole-word store gives fresh check bits and clears the poison.
          if (poison_cycle.exists(key)) poison_cycle.delete(key);
          if (poison_maybe.exists(key)) poison_maybe.delete(key);
          if (ecc_fault.exists(key)) ecc_fault.delete(key);
        end else if (ecc_fault.exists(key) && ecc_enable) begin
          if (ecc_fault[key] == 2) poison_cycle[key] = accept_cycle + 1;
          ecc_fault.delete(key);
        end
      end
    endfunction

    function logic [15:0] stores_since(line_t line, longint from_cycle);
      logic [15:0] covered;
      covered = 16'h0000;
      if (!store_notes.exists(line)) return covered;
      foreach (store_notes[line][i]) begin
        if (store_notes[line][i].cycle >= from_cycle) covered |= store_notes[line][i].enables;
      end
      return covered;
    endfunction

    // CACHE CONTENT
    function void disturb();
      if (disturb_cycles.size() == 0 || disturb_cycles[$] != cycle) disturb_cycles.push_back(cycle);
      while (disturb_cycles.size() > 256) void'(disturb_cycles.pop_front());
    endfunction

    function bit disturbed_between(longint first, longint last);
      foreach (disturb_cycles[i]) begin
        if (disturb_cycles[i] >= first && disturb_cycles[i] <= last) return 1'b1;
      end
      return 1'b0;
    endfunction

    // A line-fill buffer, the victim line, a repair, a mark or a walk may be busy in these cycles.
    function void fill_activity(longint first, longint last);
      if (activity_first.size() > 0 && first <= activity_last[$] + 1 && first >= activity_first[$]) begin
        if (last > activity_last[$]) activity_last[$] = last;
      end else begin
        activity_first.push_back(first);
        activity_last.push_back(last);
      end
      while (activity_first.size() > 1024) begin
        activity_forgotten = activity_last[0];
        void'(activity_first.pop_front());
        void'(activity_last.pop_front());
      end
    endfunction

    function void busy();
      fill_activity(cycle, cycle);
      disturb();
    endfunction

    function bit busy_between(longint first, longint last);
      if (first <= activity_forgotten) return 1'b1;
      foreach (activity_first[i]) begin
        if (activity_first[i] <= last && activity_last[i] >= first) return 1'b1;
      end
      return 1'b0;
    endfunction

    function void note_store_accepted(longint accept_cycle);
      store_cycles.push_back(accept_cycle);
      while (store_cycles.size() > 256) stores_forgotten = store_cycles.pop_front();
      disturb();
    endfunction

    // The last store accepted in or before a cycle, or -1 when none is known.
    function longint last_store_by(longint last);
      for (int i = store_cycles.size() - 1; i >= 0; i--) begin
        if (store_cycles[i] <= last) return store_cycles[i];
      end
      return stores_forgotten;
    endfunction

    // A load must not retry when no store came in its cycle or the 15 before, and the fill path has had
    // nothing to do since the last store, up to the load's ALN. A store accepted up to 3 cycles after the
    // load reserves its buffer before the load allocates, so a miss can then find too few buffers.
    function bit retry_forbidden(longint accept_cycle);
      longint last_store;
      if (!normal_settings()) return 1'b0;
      if (last_store_by(accept_cycle + LOAD_LATENCY - 2) > accept_cycle) return 1'b0;
      last_store = last_store_by(accept_cycle);
      if (last_store < 0) return 1'b0;
      if (last_store >= accept_cycle - STORE_QUIET_CYCLES) return 1'b0;
      return !busy_between(last_store, accept_cycle + LOAD_LATENCY - 1);
    endfunction

    function int unsigned epoch_of(set_key_t key);
      if (set_epoch.exists(key)) return set_epoch[key];
      return 0;
    endfunction

    // Any request that may allocate in a set can replace the other lines there.
    function void touch_set(line_t line, bit keep_line);
      set_key_t key;
      bit was_resident;
      key = set_key(line);
      was_resident = keep_line && is_resident(line);
      set_epoch[key] = epoch_of(key) + 1;
      if (was_resident) resident_epoch[line] = set_epoch[key];
    endfunction

    function bit is_resident(line_t line);
      if (!resident_epoch.exists(line)) return 1'b0;
      return resident_epoch[line] == epoch_of(set_key(line));
    endfunction

    function bit normal_settings_now();
      return settings_settled && alloc_enable && way_lock == 2'b00;
    endfunction

    function bit normal_settings();
      return normal_settings_now() && !errors_injected && !kept_possible;
    endfunction

    // A hit makes the line resident unless its set was touched after the lookup.
    function void note_hit(line_t line, int unsigned epoch);
      if (!normal_settings() || parity_fault.exists(set_key(line))) return;
      if (epoch_of(set_key(line)) == epoch) resident_epoch[line] = epoch;
    endfunction

    function void forget_residents();
      resident_epoch.delete();
    endfunction

    function void fill_request(line_t line);
      fill_requests++;
      trace_note($sformatf("fill request line %h", line));
      requested[line] = 1'b1;
      request_cycle[line] = cycle;
      touch_set(line, 1'b0);
      for (int word = 0; word < 2; word++) begin
        word_key_t key;
        key = word_key(line, word[0]);
        if (ecc_fault.exists(key)) ecc_fault.delete(key);
        if (poison_clean.exists(key)) poison_clean.delete(key);
        if (poison_dropped.exists(key)) begin
          poison_dropped.delete(key);
          if (poison_cycle.exists(key)) poison_cycle.delete(key);
          if (poison_maybe.exists(key)) poison_maybe.delete(key);
        end
      end
    endfunction

    // The memory-test walk writes every dirty line back and leaves it clean, so a poisoned word in it
    // reads as an uncorrectable error in a clean line until the line is fetched again.
    function void walk_done();
      foreach (poison_cycle[key]) poison_clean[key] = 1'b1;
    endfunction

    function longint last_request_cycle(line_t line);
      if (request_cycle.exists(line)) return request_cycle[line];
      return -1;
    endfunction

    // Stores that cover the word together may have merged into the buffer before the beat, which then
    // leaves the word clean, or may have reached the line after its fill write, which keeps the poison.
    function void fill_beat(line_t line, logic word, logic poison, longint requested_in);
      word_key_t key;
      logic [15:0] stored;
      key = word_key(line, word);
      beat_cycle[key] = cycle;
      if (!poison) return;
      stored = stores_since(line, requested_in - 64);
      if (stored[8*word +: 8] == 8'hFF) begin
        // A poison left from the line's earlier life in the cache is downgraded as well.
        if (poison_cycle.exists(key)) poison_cycle.delete(key);
        poison_maybe[key] = 1'b1;
        return;
      end
      if (!poison_cycle.exists(key)) poison_cycle[key] = cycle + 1;
    endfunction

    // Tags are empty after a reset or a memory test without retain.
    function void clear_tags();
      tags_cleared_cycle = cycle;
      errors_injected = 1'b0;
      requested.delete();
      forget_residents();
      ecc_fault.delete();
      parity_fault.delete();
    endfunction

    // rst_n alone loses every dirty line, so the core sees the backing memory again.
    function void reset_clk_domain();
      history.delete();
      store_notes.delete();
      poison_cycle.delete();
      poison_maybe.delete();
      poison_clean.delete();
      poison_dropped.delete();
      foreach (backing_poison[line]) begin
        for (int word = 0; word < 2; word++) begin
          if (backing_poison[line][word]) poison_cycle[word_key(line, word[0])] = cycle;
        end
      end
      clear_tags();
      kept_possible = 1'b0;
      busy();
    endfunction

    // EVICTION
    function bit same_line(line_data_t state, line_data_t data, logic [1:0] poison);
      for (int word = 0; word < 2; word++) begin
        if (!poison[word] && data[64*word +: 64] != state[64*word +: 64]) return 1'b0;
      end
      return 1'b1;
    endfunction

    function void evict_line(line_t line, line_data_t data, logic [1:0] poison);
      int match;
      logic [1:0] raw;
      evictions++;
      left_cycle[line] = cycle;
      trace_note($sformatf("eviction line %h data %h poison %b", line, data, poison));
      start_history(line);

      // With the ECC check off an array word leaves as read, so a poisoned one leaves with its bad data unflagged.
      raw = 2'b00;
      for (int word = 0; word < 2; word++) begin
        word_key_t key;
        key = word_key(line, word[0]);
        if (!poison[word] && !ecc_enable && settings_settled && (poison_cycle.exists(key) || poison_maybe.exists(key)))
          raw[word] = 1'b1;
      end

      // Stores of equal bytes leave several states alike, so the oldest one newer than memory is taken.
      match = -1;
      for (int i = 0; i < history[line].size(); i++) begin
        if (history[line][i].seq > backing_seq_of(line) && same_line(history[line][i].data, data, poison | raw)) begin
          match = i;
          break;
        end
      end
      for (int i = history[line].size() - 1; i >= 0 && match < 0; i--) begin
        if (same_line(history[line][i].data, data, poison | raw)) match = i;
      end
      for (int word = 0; word < 2; word++) begin
        word_key_t key;
        key = word_key(line, word[0]);
        if (poison[word] && !poison_cycle.exists(key) && !poison_maybe.exists(key) && !ecc_fault.exists(key)
            && match == history[line].size() - 1)
          report($sformatf("evict: line %h word %0d has evict_poison 1 but the word was never bad", line, word));
        if (!poison[word] && !raw[word] && poison_cycle.exists(key) && poison_cycle[key] < cycle - 8 && match >= 0
            && match == history[line].size() - 1)
          report($sformatf("evict: line %h word %0d is poisoned but evict_poison is 0", line, word));
      end
      if (match < 0) begin
        report($sformatf("evict: line %h data %h matches no state of the line (newest %h)", line, data,
                         history[line][$].data));
        return;
      end
      if (history[line][match].seq < backing_seq_of(line)) begin
        report($sformatf("evict: line %h goes back to an older state than memory holds", line));
        return;
      end
      if (history[line][match].seq == backing_seq_of(line) && poison == 2'b00 && raw == 2'b00)
        report($sformatf("evict: line %h is evicted with no store since its last write-back", line));
      backing_data[line] = data;
      backing_poison[line] = poison;
      backing_seq[line] = history[line][match].seq;
      for (int word = 0; word < 2; word++) begin
        word_key_t key;
        key = word_key(line, word[0]);
        if (raw[word]) begin
          poison_dropped[key] = 1'b1;
          if (match == history[line].size() - 1) history[line][match].data[64*word +: 64] = data[64*word +: 64];
        end
        if (poison[word]) begin
          if (match == history[line].size() - 1) begin
            if (!poison_cycle.exists(key)) poison_cycle[key] = cycle;
          end else begin
            poison_maybe[key] = 1'b1;
          end
        end
      end
      while (history[line].size() > 1 && history[line][0].seq < backing_seq[line]) void'(history[line].pop_front());
    endfunction

    // INJECTED ERRORS
    function void inject_ecc_fault(line_t line, logic word, logic [63:0] flips, int kind);
      word_key_t key;
      key = word_key(line, word);
      ecc_flip[key] = flips;
      ecc_fault[key] = kind;
      errors_injected = 1'b1;
    endfunction

    // An uncorrectable word in a dirty line stays poisoned for every later load.
    function void make_poison(line_t line, logic word);
      word_key_t key;
      key = word_key(line, word);
      if (ecc_fault.exists(key)) ecc_fault.delete(key);
      poison_cycle[key] = cycle;
      errors_injected = 1'b1;
    endfunction

    function void inject_parity_fault(line_t line);
      parity_fault[set_key(line)] = 1'b1;
      errors_injected = 1'b1;
    endfunction

    // A dirty bit set by the memory-test bus makes the unchanged line due for write-back.
    function void mark_dirty(line_t line);
      version_t version;
      start_history(line);
      store_seq++;
      version.seq = store_seq;
      version.data = core_line(line);
      history[line].push_back(version);
    endfunction

    // With the ECC check off a load returns the word exactly as the array holds it.
    function line_data_t raw_flips(line_t line);
      line_data_t flips;
      flips = '0;
      for (int word = 0; word < 2; word++) begin
        word_key_t key;
        key = word_key(line, word[0]);
        if (ecc_fault.exists(key) && ecc_flip.exists(key)) flips[64*word +: 64] = ecc_flip[key];
      end
      return flips;
    endfunction

    // From the time a line leaves the cache until the poisoned beat of a word arrives, a store can put bytes of
    // that word in a line-fill buffer, where a load of only those bytes finds no poison.
    function bit stored_ahead_of_beat(line_t line, logic word, logic [15:0] bytes, longint accept_cycle);
      longint    left;
      word_key_t key;
      left = left_of(line);
      if (left < 0) return 1'b0;
      key = word_key(line, word);
      if (beat_cycle.exists(key) && beat_cycle[key] >= left && beat_cycle[key] < accept_cycle) return 1'b0;
      bytes &= word ? 16'hFF00 : 16'h00FF;
      return (bytes & ~stores_since(line, left - 32)) == 16'h0000;
    endfunction

    // LOAD EXPECTATION
    function void expect_load(ref load_record_t record);
      logic [3:0]  offset;
      int          last;
      logic [15:0] bytes [2];                  // bytes read in each line
      offset = record.addr[3:0];
      last = int'(offset) + int'(record.size);
      record.line0 = record.addr[31:4];
      record.line1 = record.line0 + 28'h1;
      record.crossing = (last > 15);
      record.banks = record.crossing ? 2'b11 : (bank_of(record.line0) ? 2'b10 : 2'b01);
      record.words0 = 2'b00;
      record.words1 = 2'b00;
      record.data = '0;
      bytes = '{16'h0000, 16'h0000};
      for (int i = 0; i <= int'(record.size); i++) begin
        int position;
        line_t line;
        line_data_t line_data;
        position = int'(offset) + i;
        line = position > 15 ? record.line1 : record.line0;
        line_data = core_line(line);
        if (!ecc_enable) line_data = line_data ^ raw_flips(line);
        record.data[8*i +: 8] = line_data[8*(position % 16) +: 8];
        bytes[position / 16][position % 16] = 1'b1;
        if (position > 15) record.words1[(position - 16) / 8] = 1'b1;
        else record.words0[position / 8] = 1'b1;
      end
      record.resident = is_resident(record.line0) && (!record.crossing || is_resident(record.line1));
      record.epoch0 = epoch_of(set_key(record.line0));
      record.epoch1 = epoch_of(set_key(record.line1));
      record.poison_required = 1'b0;
      record.error_allowed = 1'b0;
      record.replay_allowed = 1'b0;
      record.parity_allowed = 1'b0;
      for (int part = 0; part < 2; part++) begin
        line_t line;
        logic [1:0] words;
        line = part == 0 ? record.line0 : record.line1;
        words = part == 0 ? record.words0 : record.words1;
        if (part == 1 && !record.crossing) continue;
        if (parity_fault.exists(set_key(line))) record.parity_allowed = 1'b1;
        for (int word = 0; word < 2; word++) begin
          word_key_t key;
          if (!words[word]) continue;
          key = word_key(line, word[0]);
          // A poisoned word is flagged wherever the load takes it from, the pending store write included.
          if (poison_cycle.exists(key) && poison_clean.exists(key)) begin
            record.error_allowed = 1'b1;
            record.replay_allowed = 1'b1;
          end else if (poison_cycle.exists(key)) begin
            if (poison_cycle[key] <= record.accept_cycle
                && !stored_ahead_of_beat(line, word[0], bytes[part], record.accept_cycle))
              record.poison_required = 1'b1;
            if (poison_cycle[key] <= record.accept_cycle + LOAD_LATENCY + 1) record.error_allowed = 1'b1;
          end
          if (poison_maybe.exists(key)) record.error_allowed = 1'b1;
          if (ecc_fault.exists(key) && (ecc_enable || !settings_settled)) begin
            record.error_allowed = 1'b1;
            record.replay_allowed = 1'b1;
          end
        end
      end
    endfunction

    // A poisoned beat that arrives after a load was accepted can still reach it from the line-fill buffer.
    function bit poison_reached(load_record_t record);
      for (int part = 0; part < 2; part++) begin
        line_t line;
        logic [1:0] words;
        line = part == 0 ? record.line0 : record.line1;
        words = part == 0 ? record.words0 : record.words1;
        if (part == 1 && !record.crossing) continue;
        for (int word = 0; word < 2; word++) begin
          word_key_t key;
          if (!words[word]) continue;
          key = word_key(line, word[0]);
          if (poison_cycle.exists(key) && poison_cycle[key] <= record.accept_cycle + LOAD_LATENCY + 1) return 1'b1;
          if (poison_maybe.exists(key)) return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // A load keeps its residency only when nothing touched its sets before its lookup.
    function bit still_resident(load_record_t record);
      if (!record.resident) return 1'b0;
      if (epoch_of(set_key(record.line0)) != record.epoch0) return 1'b0;
      if (record.crossing && epoch_of(set_key(record.line1)) != record.epoch1) return 1'b0;
      return 1'b1;
    endfunction

    function void touched_lines(ref line_t lines[$]);
      lines.delete();
      foreach (history[line]) lines.push_back(line);
      foreach (backing_data[line]) begin
        if (!history.exists(line)) lines.push_back(line);
      end
    endfunction

  endclass

  dcu_ref_model model = new();

endpackage
