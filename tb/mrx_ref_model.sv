package mrx_ref_pkg;

  typedef enum int {
    OUTCOME_ERROR,
    OUTCOME_DROP,
    OUTCOME_NEW_WRITE,
    OUTCOME_REPLAYED,
    OUTCOME_REFUSED,
    OUTCOME_READ
  } outcome_t;

  // counters in register order from offset 0x010
  localparam int COUNT_ERR_OPCODE = 0;
  localparam int COUNT_ERR_LDID = 1;
  localparam int COUNT_ERR_POISON = 2;
  localparam int COUNT_ERR_RANGE = 3;
  localparam int COUNT_ERR_REPLAY = 4;
  localparam int COUNT_DUP_DROP = 5;
  localparam int COUNT_REPLAYED = 6;
  localparam int COUNT_CORRECTED = 7;
  localparam int COUNT_UNSEEN = 8;
  localparam int COUNTERS = 9;

  function automatic string outcome_name(outcome_t outcome);
    case (outcome)
      OUTCOME_ERROR: return "error";
      OUTCOME_DROP: return "dropped";
      OUTCOME_NEW_WRITE: return "new write";
      OUTCOME_REPLAYED: return "replayed";
      OUTCOME_REFUSED: return "refused";
      default: return "read";
    endcase
  endfunction

  class mrx_request;
    int number;
    longint arrival;
    logic [127:0] hdr;
    logic [511:0] data;
    logic [31:0] sb;

    logic [3:0] opcode;
    logic [3:0] ld_id;
    logic [15:0] tag;
    logic [39:0] addr;
    logic [63:0] mask;
    logic [19:0] key;
    logic [11:0] seq;
    bit replay;
    bit poison;
    bit is_read;
    bit is_write;

    logic [3:0] check_code;
    bit resolved;
    outcome_t outcome;
    int cache_errors;
    bit cpl_seen;
    longint cpl_cycle;
    logic [127:0] cpl_observed;
    bit bound;
    bit commanded;
    bit pulled;

    // a failed write whose number was new writes its cache index invalid
    bit erase;
    bit erase_optional;

    // how the link layer sends it
    int send_gap;
    longint send_at;
    int send_parity;
    bit no_credit;

    function new(logic [127:0] hdr, logic [511:0] data, logic [31:0] sb);
      send_gap = 0;
      send_at = 0;
      send_parity = -1;
      no_credit = 0;
      this.hdr = hdr;
      this.data = data;
      this.sb = sb;
      opcode = hdr[3:0];
      ld_id = hdr[7:4];
      tag = hdr[23:8];
      addr = hdr[63:24];
      key = {ld_id, tag};
      replay = sb[0];
      poison = sb[1];
      seq = sb[27:16];
      is_read = opcode == 4'h1;
      is_write = opcode == 4'h2 || opcode == 4'h3;
      mask = opcode == 4'h3 ? hdr[127:64] : '1;
    endfunction

    function mrx_request copy();
      mrx_request twin = new(hdr, data, sb);
      return twin;
    endfunction

    function string describe();
      return $sformatf("#%0d op %0h ld %0h tag %04h addr %010h seq %03h%s%s", number, opcode, ld_id, tag, addr, seq,
                       replay ? " replay" : "", poison ? " poison" : "");
    endfunction
  endclass

  typedef struct {
    outcome_t outcome;
    logic [3:0] code;
    bit unseen;
    bit corrected;
  } candidate_t;

  typedef struct {
    mrx_request request;
    logic [127:0] word;
  } expected_cpl_t;

  typedef struct {
    logic [127:0] word;
    longint cycle;
  } observed_cpl_t;

  typedef struct {
    logic [95:0] word;
    longint cycle;
  } observed_cmd_t;

  typedef mrx_request request_queue_t[$];
  typedef observed_cmd_t observed_cmd_queue_t[$];

  class mrx_ref_model;
    int errors;
    bit quiet;

    // registers
    logic [15:0] ld_enable;
    logic [39:0] base[4];
    logic [39:0] limit[4];
    bit range_enable[4];
    logic [5:0] inject_a;
    logic [5:0] inject_b;
    bit arm_a;
    bit arm_b;
    int unsigned count_low[COUNTERS];
    int unsigned count_high[COUNTERS];

    // completion cache, the inserts of each index in order
    request_queue_t inserts[1024];

    // received sequence numbers, {valid, seq} by seq[9:0], and whether the
    // first copy of that number failed a check or never arrived
    logic [12:0] seen[1024];
    bit first_failed[1024];

    // The last new write of each key, the only kind that a duplicate can
    // meet in flight. A header with replay clear meets only a write that
    // executed with replay clear.
    mrx_request last_write[int];
    mrx_request last_clean[int];
    mrx_request pending[$];
    expected_cpl_t expected_cpl[$];
    observed_cpl_t observed_cpl[$];
    request_queue_t expected_cmd[4];
    observed_cmd_queue_t observed_cmd[4];
    int requests;
    int tally[6];
    mrx_request last_resolved;

    function new();
      foreach (tally[slot])
        tally[slot] = 0;
      errors = 0;
      requests = 0;
      reset_state();
    endfunction

    function void fail(string message);
      errors++;
      $display("MISMATCH model: %s", message);
      $error("reference model: %s", message);
    endfunction

    // core reset of the block
    function void reset_state();
      ld_enable = 16'h0001;
      for (int range = 0; range < 4; range++) begin
        base[range] = '0;
        limit[range] = '0;
        range_enable[range] = 0;
      end
      inject_a = '0;
      inject_b = '0;
      arm_a = 0;
      arm_b = 0;
      for (int counter = 0; counter < COUNTERS; counter++) begin
        count_low[counter] = 0;
        count_high[counter] = 0;
      end
      for (int index = 0; index < 1024; index++)
        inserts[index].delete();
      for (int slot = 0; slot < 1024; slot++) begin
        seen[slot] = '0;
        first_failed[slot] = 0;
      end
      last_write.delete();
      last_clean.delete();
      pending.delete();
      expected_cpl.delete();
      observed_cpl.delete();
      for (int port = 0; port < 4; port++)
        expected_cmd[port].delete();
    endfunction

    // commands seen before the reset may belong to requests that the reset
    // then discarded, so each must match one of those.
    function void core_reset();
      for (int port = 0; port < 4; port++) begin
        for (int slot = 0; slot < observed_cmd[port].size(); slot++) begin
          bit found = 0;
          for (int position = 0; position < expected_cmd[port].size(); position++)
            if (matches_cmd(expected_cmd[port][position], observed_cmd[port][slot].word))
              found = 1;
          foreach (pending[position])
            if (matches_cmd(pending[position], observed_cmd[port][slot].word))
              found = 1;
          if (!found)
            fail($sformatf("port %0d command %024h before the reset belongs to no request", port, observed_cmd[port][slot].word));
        end
        observed_cmd[port].delete();
      end
      reset_state();
    endfunction

    // registers
    function bit in_range(logic [39:0] addr);
      for (int range = 0; range < 4; range++)
        if (range_enable[range] && base[range] <= addr && addr <= limit[range])
          return 1;
      return 0;
    endfunction

    function logic [3:0] check(mrx_request request);
      if (!(request.is_read || request.is_write))
        return 4'h1;
      if (!ld_enable[request.ld_id])
        return 4'h2;
      if (request.is_write && request.poison)
        return 4'h3;
      if (!in_range(request.addr))
        return 4'h4;
      return 4'h0;
    endfunction

    static function logic [31:0] merge(logic [31:0] old, logic [31:0] data, logic [3:0] strb);
      logic [31:0] result = old;
      for (int lane = 0; lane < 4; lane++)
        if (strb[lane])
          result[8 * lane +: 8] = data[8 * lane +: 8];
      return result;
    endfunction

    function void csr_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
      logic [11:0] offset = {addr[11:2], 2'b00};
      logic [31:0] value;
      if (offset == 12'h008) begin
        value = merge({16'h0, ld_enable}, data, strb);
        ld_enable = value[15:0];
      end else if (offset == 12'h00C) begin
        value = merge({14'h0, arm_b, arm_a, 2'b00, inject_b, 2'b00, inject_a}, data, strb);
        inject_a = value[5:0];
        inject_b = value[13:8];
        arm_a = value[16];
        arm_b = value[17];
      end else if (offset >= 12'h010 && offset <= 12'h030) begin
        count_low[(offset - 12'h010) / 4] = 0;
        count_high[(offset - 12'h010) / 4] = 0;
      end else if (offset >= 12'h100 && offset < 12'h140) begin
        int range = (offset - 12'h100) / 16;
        case (offset[3:0])
          4'h0: base[range][31:0] = merge(base[range][31:0], data, strb);
          4'h4: begin
            value = merge({range_enable[range], 23'h0, base[range][39:32]}, data, strb);
            base[range][39:32] = value[7:0];
            range_enable[range] = value[31];
          end
          4'h8: limit[range][31:0] = merge(limit[range][31:0], data, strb);
          default: begin
            value = merge({24'h0, limit[range][39:32]}, data, strb);
            limit[range][39:32] = value[7:0];
          end
        endcase
      end
    endfunction

    // expected read value: bits under care must equal value; a counter may
    // lie anywhere from value to high.
    function void csr_expect(logic [11:0] addr, output logic [31:0] value, output logic [31:0] care, output logic [31:0] high);
      logic [11:0] offset = {addr[11:2], 2'b00};
      value = '0;
      care = '1;
      if (offset == 12'h000)
        value = 32'h4D52_5801;
      else if (offset == 12'h004)
        care = '0;
      else if (offset == 12'h008) begin
        value = {16'h0, ld_enable};
        care = 32'h0000_FFFF;
      end else if (offset == 12'h00C) begin
        value = {14'h0, arm_b, arm_a, 2'b00, inject_b, 2'b00, inject_a};
        care = 32'h0003_3F3F;
      end else if (offset >= 12'h010 && offset <= 12'h030) begin
        value = saturate(count_low[(offset - 12'h010) / 4]);
        care = 32'h0000_FFFF;
      end else if (offset >= 12'h100 && offset < 12'h140) begin
        int range = (offset - 12'h100) / 16;
        case (offset[3:0])
          4'h0: value = base[range][31:0];
          4'h4: begin
            value = {range_enable[range], 23'h0, base[range][39:32]};
            care = 32'h8000_00FF;
          end
          4'h8: value = limit[range][31:0];
          default: begin
            value = {24'h0, limit[range][39:32]};
            care = 32'h0000_00FF;
          end
        endcase
      end
      high = value;
      if (offset >= 12'h010 && offset <= 12'h030)
        high = saturate(count_high[(offset - 12'h010) / 4]);
    endfunction

    static function logic [31:0] saturate(int unsigned count);
      return count > 32'hFFFF ? 32'hFFFF : count;
    endfunction

    // words on the ports
    static function logic [9:0] cache_index(logic [19:0] key);
      return key[9:0] ^ key[19:10];
    endfunction

    static function logic [127:0] cpl_word(mrx_request request, logic [3:0] kind, logic [3:0] code);
      logic [127:0] word = '0;
      word[3:0] = kind;
      word[7:4] = request.ld_id;
      word[23:8] = request.tag;
      word[27:24] = code;
      word[28] = kind == 4'h3 && request.is_read;
      word[68:29] = request.addr;
      word[80:69] = request.seq;
      return word;
    endfunction

    static function bit matches_cmd(mrx_request request, logic [95:0] word);
      return word[0] == request.is_write && word[51:12] == request.addr && word[55:52] == request.ld_id
             && word[71:56] == request.tag && word[83:72] == request.seq;
    endfunction

    function bit has_cpl(outcome_t outcome);
      return outcome != OUTCOME_DROP && outcome != OUTCOME_READ;
    endfunction

    function logic [127:0] candidate_word(mrx_request request, candidate_t candidate);
      case (candidate.outcome)
        OUTCOME_ERROR: return cpl_word(request, 4'h3, candidate.code);
        OUTCOME_NEW_WRITE: return cpl_word(request, 4'h1, 4'h0);
        OUTCOME_REPLAYED: return cpl_word(request, 4'h2, 4'h0);
        OUTCOME_REFUSED: return cpl_word(request, 4'h3, 4'h5);
        default: return '0;
      endcase
    endfunction

    // requests
    function void add(mrx_request request, longint arrival);
      request.number = requests++;
      request.arrival = arrival;
      request.check_code = check(request);
      pending.push_back(request);
    endfunction

    // A new write frees its tracker entry and puts its completion in the
    // cache before its Cmp reaches cpl_valid, so a header that arrives once
    // the Cmp was taken finds the write completed. One that arrives earlier
    // may find it in flight or completed, by how long it waited in the queue.
    function bit settled(mrx_request earlier, mrx_request later);
      return earlier.cpl_seen && later.arrival >= earlier.cpl_cycle;
    endfunction

    function void add_candidate(ref candidate_t list[$], input outcome_t outcome, input logic [3:0] code,
                                input bit unseen, input bit corrected);
      foreach (list[slot])
        if (list[slot].outcome == outcome && list[slot].unseen == unseen) begin
          list[slot].corrected &= corrected;
          return;
        end
      list.push_back('{outcome, code, unseen, corrected});
    endfunction

    // every outcome that the interface allows for the request, given all
    // requests before it.
    function void candidates(mrx_request request, ref candidate_t list[$], output bit may_correct);
      list.delete();
      may_correct = 0;
      if (request.check_code != 0) begin
        add_candidate(list, OUTCOME_ERROR, request.check_code, 0, 0);
        return;
      end
      if (request.is_read) begin
        add_candidate(list, OUTCOME_READ, 0, 0, 0);
        return;
      end
      if (!request.replay) begin
        if (last_clean.exists(request.key) && !settled(last_clean[request.key], request))
          add_candidate(list, OUTCOME_DROP, 0, 0, 0);
        add_candidate(list, OUTCOME_NEW_WRITE, 0, 0, 0);
        return;
      end
      if (last_write.exists(request.key) && !settled(last_write[request.key], request))
        add_candidate(list, OUTCOME_DROP, 0, 0, 0);
      begin
        bit received = seen[request.seq[9:0]] == {1'b1, request.seq};
        bit marked = received && first_failed[request.seq[9:0]];
        int index = cache_index(request.key);
        int first;
        if (!received)
          add_candidate(list, OUTCOME_NEW_WRITE, 0, 1, 0);
        first = first_visible(index, request);
        for (int visible = first; visible <= inserts[index].size(); visible++) begin
          bit hidden_twin = 0;
          bit empty;
          mrx_request found[$];
          for (int later = visible; later < inserts[index].size(); later++)
            if (!inserts[index][later].erase && inserts[index][later].key == request.key)
              hidden_twin = 1;
          words_at(index, visible, found, empty);
          foreach (found[slot])
            if (found[slot].cache_errors == 1)
              may_correct = 1;
          if (!received || hidden_twin)
            continue;

          // an invalid index makes a new write only after a marked first copy
          if (empty)
            add_candidate(list, marked ? OUTCOME_NEW_WRITE : OUTCOME_REFUSED, marked ? 4'h0 : 4'h5, 0, 0);
          foreach (found[slot]) begin
            mrx_request entry = found[slot];
            bit corrected = entry.cache_errors == 1;
            if (entry.cache_errors >= 2)
              add_candidate(list, OUTCOME_REFUSED, 4'h5, 0, 0);
            else if (entry.erase)
              add_candidate(list, marked ? OUTCOME_NEW_WRITE : OUTCOME_REFUSED, marked ? 4'h0 : 4'h5, 0, corrected);
            else if (!marked && entry.key == request.key && entry.addr[35:0] == request.addr[35:0])
              add_candidate(list, OUTCOME_REPLAYED, 0, 0, corrected);
            else
              add_candidate(list, OUTCOME_REFUSED, 4'h5, 0, corrected);
          end
        end
      end
    endfunction

    // The first of the states of the index that a lookup by the request may
    // find: every insert settled before it arrived is in the cache, and so is
    // an erase of its own key ahead of it, which the block compares.
    function int first_visible(int index, mrx_request request);
      int first = 0;
      while (first < inserts[index].size() && settled(inserts[index][first], request))
        first++;
      for (int slot = first; slot < inserts[index].size(); slot++)
        if (inserts[index][slot].erase && inserts[index][slot].key == request.key)
          first = slot + 1;
      return first;
    endfunction

    // The words that the index may hold once its first inserts are in the
    // cache: the last insert, and behind an erase that may not have happened
    // the inserts before it. An erase stands for an invalid word. Empty is
    // set when the index may still hold the invalid word of the reset.
    function void words_at(int index, int visible, ref mrx_request found[$], output bit empty);
      found.delete();
      empty = 1;
      for (int slot = visible - 1; slot >= 0; slot--) begin
        found.push_back(inserts[index][slot]);
        if (!inserts[index][slot].erase_optional) begin
          empty = 0;
          return;
        end
      end
    endfunction

    function void arm_insert(mrx_request request);
      request.cache_errors = (arm_a ? 1 : 0) + (arm_b ? 1 : 0);
      if (arm_a && arm_b && inject_a == inject_b)
        request.cache_errors = 0;
      arm_a = 0;
      arm_b = 0;
    endfunction

    // A write whose number was new and that failed a check erases the
    // entry of its index when the youngest cache write into that index, by
    // any header ahead of it, holds its key. The erase compares the writes
    // of the three headers just ahead by their keys, and older ones by the
    // word that its lookup reads, so an erase or an uncorrectable word of
    // its key may or may not be written over.
    function void erase_own(mrx_request request);
      int index = cache_index(request.key);
      bit holds = 0;
      bit other = 0;
      bit empty;
      mrx_request found[$];
      words_at(index, inserts[index].size(), found, empty);
      if (empty)
        other = 1;
      foreach (found[slot]) begin
        if (found[slot].key != request.key)
          other = 1;
        else begin
          holds = 1;
          if (found[slot].erase || found[slot].cache_errors >= 2)
            other = 1;
        end
      end
      if (!holds)
        return;
      request.erase = 1;
      request.erase_optional = other;
      if (!other)
        arm_insert(request);
      else if (arm_a || arm_b)
        fail($sformatf("INJECT is armed and the model cannot tell whether %s erased its cache entry", request.describe()));
      inserts[index].push_back(request);
    endfunction

    function void apply(mrx_request request, candidate_t candidate, bit may_correct, bit alone);
      bit received = seen[request.seq[9:0]] == {1'b1, request.seq};

      // the mark is written on arrival, before a replay's new write clears it
      if (!received)
        first_failed[request.seq[9:0]] = request.is_write && (request.check_code != 0 || request.replay);
      tally[candidate.outcome]++;
      last_resolved = request;
      request.resolved = 1;
      request.outcome = candidate.outcome;
      case (candidate.outcome)
        OUTCOME_ERROR: begin
          count_low[candidate.code - 1]++;
          count_high[candidate.code - 1]++;
          if (request.is_write && !received)
            erase_own(request);
        end
        OUTCOME_DROP: begin
          count_low[COUNT_DUP_DROP]++;
          count_high[COUNT_DUP_DROP]++;
        end
        OUTCOME_NEW_WRITE: begin
          int index = cache_index(request.key);
          arm_insert(request);
          inserts[index].push_back(request);
          while (inserts[index].size() > 1 && inserts[index][1].cpl_seen && !inserts[index][1].erase_optional
                 && inserts[index][1].cpl_cycle <= request.arrival)
            void'(inserts[index].pop_front());
          if (request.replay)
            first_failed[request.seq[9:0]] = 0;
          last_write[request.key] = request;
          if (!request.replay)
            last_clean[request.key] = request;
          if (candidate.unseen) begin
            count_low[COUNT_UNSEEN]++;
            count_high[COUNT_UNSEEN]++;
          end
        end
        OUTCOME_REPLAYED: begin
          count_low[COUNT_REPLAYED]++;
          count_high[COUNT_REPLAYED]++;
        end
        OUTCOME_REFUSED: begin
          count_low[COUNT_ERR_REPLAY]++;
          count_high[COUNT_ERR_REPLAY]++;
        end
        default: ;
      endcase
      if (request.is_write && request.replay && request.check_code == 0) begin
        if (alone && candidate.corrected)
          count_low[COUNT_CORRECTED]++;
        if (may_correct)
          count_high[COUNT_CORRECTED]++;
      end else if (request.is_write && request.replay && may_correct)
        count_high[COUNT_CORRECTED]++;
      seen[request.seq[9:0]] = {1'b1, request.seq};
      if (has_cpl(candidate.outcome))
        expected_cpl.push_back('{request, candidate_word(request, candidate)});
      if (candidate.outcome == OUTCOME_NEW_WRITE || candidate.outcome == OUTCOME_READ)
        expected_cmd[request.addr[1:0]].push_back(request);
    endfunction

    function void match_cpls();
      while (expected_cpl.size() > 0 && observed_cpl.size() > 0) begin
        expected_cpl_t expected = expected_cpl.pop_front();
        observed_cpl_t observed = observed_cpl.pop_front();
        if (observed.word !== expected.word)
          fail($sformatf("completion %032h at cycle %0d, expected %032h for %s (%s)", observed.word, observed.cycle,
                         expected.word, expected.request.describe(), outcome_name(expected.request.outcome)));
        expected.request.cpl_seen = 1;
        expected.request.cpl_cycle = observed.cycle;
        expected.request.cpl_observed = observed.word;
      end
    endfunction

    function void match_cmds();
      for (int port = 0; port < 4; port++)
        while (expected_cmd[port].size() > 0 && observed_cmd[port].size() > 0) begin
          mrx_request request = expected_cmd[port].pop_front();
          observed_cmd_t observed = observed_cmd[port].pop_front();
          if (!matches_cmd(request, observed.word))
            fail($sformatf("port %0d command %024h at cycle %0d, expected %s", port, observed.word, observed.cycle,
                           request.describe()));
          else
            request.commanded = 1;
        end
    endfunction

    // resolves requests in order. A request with several possible outcomes
    // waits for the completions before it, and is then resolved by the next
    // completion seen, or at the drain by the outcome without one.
    function void advance(bit drain);
      candidate_t list[$];
      bit may_correct;
      forever begin
        mrx_request request;
        match_cpls();
        if (pending.size() == 0)
          break;
        request = pending[0];
        candidates(request, list, may_correct);
        if (list.size() == 1) begin
          apply(request, list[0], may_correct, 1);
          void'(pending.pop_front());
          continue;
        end
        if (expected_cpl.size() > 0)
          break;
        if (observed_cpl.size() > 0 || drain) begin
          int chosen = -1;
          int without = -1;
          foreach (list[slot]) begin
            if (!has_cpl(list[slot].outcome) && without < 0)
              without = slot;
            if (observed_cpl.size() > 0 && has_cpl(list[slot].outcome)
                && candidate_word(request, list[slot]) === observed_cpl[0].word && chosen < 0)
              chosen = slot;
          end
          if (chosen >= 0 && without >= 0) begin
            int twins = identical_behind(request);
            int matching = 0;
            int related = 0;
            while (matching < observed_cpl.size() && observed_cpl[matching].word === observed_cpl[0].word)
              matching++;
            foreach (observed_cpl[slot])
              if (copy_word(request, observed_cpl[slot].word))
                related++;
            if (twins > 0 && related == observed_cpl.size() && related <= twins && !drain)
              break;
            if (twins >= matching && related <= twins)
              chosen = -1;
          end
          if (chosen < 0)
            chosen = without;
          if (chosen < 0) begin
            string allowed = "";
            foreach (list[slot])
              allowed = {allowed, " ", outcome_name(list[slot].outcome)};
            if (observed_cpl.size() > 0)
              fail($sformatf("completion %032h at cycle %0d fits no outcome of %s (allowed:%s)", observed_cpl[0].word,
                             observed_cpl[0].cycle, request.describe(), allowed));
            chosen = 0;
          end
          apply(request, list[chosen], may_correct, 0);
          void'(pending.pop_front());
          continue;
        end
        break;
      end
      match_cmds();
      if (pending.size() == 0 && expected_cpl.size() == 0 && observed_cpl.size() > 0) begin
        fail($sformatf("completion %032h at cycle %0d belongs to no request; the last request resolved was %s (%s)",
                       observed_cpl[0].word, observed_cpl[0].cycle, last_resolved == null ? "none" : last_resolved.describe(),
                       last_resolved == null ? "" : outcome_name(last_resolved.outcome)));
        observed_cpl.delete();
      end
    endfunction

    // A copy that is dropped comes before one that is not, so when fewer
    // completions of a retry's copies follow than there are copies, the
    // first copies were dropped. Copies mostly give one completion word, but
    // a later copy can find the index overwritten and be refused.
    function bit copy_word(mrx_request request, logic [127:0] word);
      logic [127:0] fields = '1;
      fields[3:0] = '0;
      fields[27:24] = '0;
      if (!(word[3:0] == 4'h1 || word[3:0] == 4'h2 || (word[3:0] == 4'h3 && word[27:24] == 4'h5)))
        return 0;
      return ((word ^ cpl_word(request, 4'h2, 4'h0)) & fields) == '0;
    endfunction

    function int identical_behind(mrx_request request);
      int twins = 0;
      for (int slot = 1; slot < pending.size(); slot++) begin
        if (pending[slot].replay == request.replay && pending[slot].opcode == request.opcode
            && cpl_word(pending[slot], 4'h2, 4'h0) === cpl_word(request, 4'h2, 4'h0))
          twins++;
        else if (!(pending[slot].is_read && pending[slot].check_code == 0))
          break;
      end
      return twins;
    endfunction

    function void observe_cpl(logic [127:0] word, longint cycle);
      observed_cpl.push_back('{word, cycle});
      advance(0);
    endfunction

    function void observe_cmd(int port, logic [95:0] word, longint cycle);
      observed_cmd[port].push_back('{word, cycle});
      advance(0);
    endfunction

    // the request whose line a write command names, found before the request
    // is resolved, so that the controller can check the beats of its pull.
    function mrx_request bind_write(int port, logic [95:0] word);
      for (int slot = 0; slot < expected_cmd[port].size(); slot++)
        if (!expected_cmd[port][slot].bound && matches_cmd(expected_cmd[port][slot], word)) begin
          expected_cmd[port][slot].bound = 1;
          return expected_cmd[port][slot];
        end
      foreach (pending[slot])
        if (!pending[slot].bound && matches_cmd(pending[slot], word)) begin
          pending[slot].bound = 1;
          return pending[slot];
        end
      return null;
    endfunction

    function bit idle();
      if (pending.size() > 0 || expected_cpl.size() > 0 || observed_cpl.size() > 0)
        return 0;
      for (int port = 0; port < 4; port++)
        if (expected_cmd[port].size() > 0 || observed_cmd[port].size() > 0)
          return 0;
      return 1;
    endfunction

    // everything left over once the block has gone quiet
    function void drain();
      advance(1);
      foreach (expected_cpl[slot])
        if (slot < 4)
          fail($sformatf("no completion for %s (%s)", expected_cpl[slot].request.describe(),
                         outcome_name(expected_cpl[slot].request.outcome)));
      expected_cpl.delete();
      for (int port = 0; port < 4; port++) begin
        for (int slot = 0; slot < expected_cmd[port].size(); slot++)
          if (slot < 4)
            fail($sformatf("no command on port %0d for %s", port, expected_cmd[port][slot].describe()));
        for (int slot = 0; slot < observed_cmd[port].size(); slot++)
          if (slot < 4)
            fail($sformatf("port %0d command %024h at cycle %0d belongs to no request", port, observed_cmd[port][slot].word,
                           observed_cmd[port][slot].cycle));
        expected_cmd[port].delete();
        observed_cmd[port].delete();
      end
    endfunction

    function string summary();
      return $sformatf("%0d requests: %0d new writes, %0d reads, %0d errors, %0d dropped, %0d replayed, %0d refused", requests,
                       tally[OUTCOME_NEW_WRITE], tally[OUTCOME_READ], tally[OUTCOME_ERROR], tally[OUTCOME_DROP],
                       tally[OUTCOME_REPLAYED], tally[OUTCOME_REFUSED]);
    endfunction
  endclass

endpackage
