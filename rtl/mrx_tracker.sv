module mrx_tracker
  import mrx_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,

  input  logic                           deq_valid,
  input  request_t                       deq_request,
  output logic                           tracker_room,
  output logic                           pending_room,
  output logic                           replay_room,
  input  logic [2:0]                     pending_count,

  output logic                           lookup_valid,
  output logic [INDEX_BITS-1:0]          lookup_index,
  output logic                           stage_valid,
  output logic [INDEX_BITS-1:0]          stage_index,
  output logic [KEY_BITS-1:0]            stage_key,
  output logic [CACHE_ADDR_BITS-1:0]     stage_addr,
  output logic                           stage_erase,
  input  logic                           lookup_hit,
  input  logic                           lookup_key_hit,
  input  logic                           lookup_invalid,
  input  logic                           lookup_corrected,
  output logic                           insert_valid,

  output logic                           mark_clear,
  output logic [9:0]                     mark_clear_seq,
  output logic [9:0]                     mark_check_seq,
  input  logic                           mark_check,

  output logic                           cpl_push,
  output logic [CPL_USED_BITS-1:0]       cpl_word,
  output logic                           cpl_cancel,

  output logic [PORTS-1:0]               cmd_push,
  output logic [CMD_BITS-1:0]            cmd_word,
  output logic [PORTS-1:0]               cmd_cancel,

  output logic                           release_valid,
  output logic [HANDLE_BITS-1:0]         release_handle,

  input  logic [PORTS-1:0]               read_ack_valid,
  input  logic [PORTS-1:0][ENTRY_BITS-1:0] read_ack_entry,

  output logic [COUNTERS-1:0]            events,
  output logic [7:0]                     in_use
);

  function automatic logic [INDEX_BITS-1:0] fold(input logic [KEY_BITS-1:0] key);
    return key[9:0] ^ key[19:10];
  endfunction

  // entries
  logic [TRACKER_DEPTH-1:0]      entry_valid;
  logic [TRACKER_DEPTH-1:0]      entry_target;
  logic [TRACKER_DEPTH-1:0]      entry_read;
  logic [TRACKER_DEPTH-1:0]      entry_replay;
  logic [KEY_BITS-1:0]           entry_key [TRACKER_DEPTH];
  logic [TRACKER_DEPTH-1:0]      allocate;
  logic [TRACKER_DEPTH-1:0]      match;
  logic [TRACKER_DEPTH-1:0]      available;
  logic [ENTRY_BITS-1:0]         alloc_id;
  logic [ENTRY_BITS-1:0]         next_id;
  logic [7:0]                    valid_count;

  // read acknowledges, registered on arrival from the east
  logic [PORTS-1:0]                 ack_valid;
  logic [PORTS-1:0][ENTRY_BITS-1:0] ack_entry;

  // cycle 2
  logic                          s2_valid;
  request_t                      s2;
  logic [KEY_BITS-1:0]           s2_key;
  logic                          s2_target;
  logic                          s2_read;

  // cycle 3
  logic                          s3_valid;
  request_t                      s3;
  logic                          s3_match;
  logic                          s3_lookup;
  logic                          s3_marked;
  logic [ENTRY_BITS-1:0]         s3_entry;

  // cycle 4
  logic                          s4_valid;
  request_t                      s4;
  logic                          s4_match;
  logic                          s4_lookup;
  logic                          s4_marked;
  logic [ENTRY_BITS-1:0]         s4_entry;
  logic                          failed;
  logic                          read_ok;
  logic                          write_ok;
  logic                          shadowed;
  logic                          erased_ahead;
  logic                          index_hit;
  logic                          index_invalid;
  logic                          erase;
  logic                          write_1;
  logic                          write_2;
  logic                          write_3;
  logic                          key_found;
  logic                          dropped;
  logic                          unseen;
  logic                          looked_up;
  logic                          replayed;
  logic                          refused;
  logic                          new_by_lookup;
  logic                          new_write;
  logic                          free_at_4;
  logic [COUNTERS-1:0]           outcome_events;

  // cycle 5
  logic                          s5_valid;
  logic                          s5_new;
  logic                          s5_new_by_lookup;
  logic                          s5_erase;
  logic                          s5_replay;
  logic                          s6_write;
  logic                          s7_write;
  logic                          s6_erase;
  logic                          s7_erase;
  logic [KEY_BITS-1:0]           s6_write_key;
  logic [KEY_BITS-1:0]           s7_write_key;
  logic                          s5_completion;
  logic                          s5_command;
  logic                          s5_release;
  logic [3:0]                    s5_kind;
  logic [3:0]                    s5_code;
  logic                          s5_read;
  logic [LDID_BITS-1:0]          s5_ld_id;
  logic [TAG_BITS-1:0]           s5_tag;
  logic [ADDR_BITS-1:0]          s5_addr;
  logic [SEQ_BITS-1:0]           s5_seq;
  logic [HANDLE_BITS-1:0]        s5_handle;
  logic [ENTRY_BITS-1:0]         s5_entry;
  logic [COUNTERS-1:0]           s5_events;
  logic                          s6_new_by_lookup;
  logic [KEY_BITS-1:0]           s6_key;
  logic [PORTS-1:0]              s5_port;
  logic [HANDLE_BITS-1:0]        command_id;

  // dequeue conditions, all from registered state
  // A replay needs a free pending entry for each header past the queue,
  // since every one of them may insert and lose its macro to a lookup, and
  // one more for itself.
  assign tracker_room = available != '0;
  assign pending_room = pending_count < 3'(PENDING_DEPTH);
  assign replay_room = 3'(PENDING_DEPTH) - pending_count > 3'(s2_valid) + 3'(s3_valid) + 3'(s4_valid) + 3'(insert_valid);

  // cycle 2 register, next to the entries
  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= deq_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (deq_valid) begin
      s2 <= deq_request;
    end
  end

  assign s2_key = {s2.ld_id, s2.tag};
  assign s2_target = s2.write && s2.error == ERR_NONE && (!s2.replay || !s2.seen);
  assign s2_read = s2.read && s2.error == ERR_NONE;

  // read acknowledges
  // An acknowledge reaches the entries two cycles after the pins. An entry
  // allocated in either of those cycles held no read when the acknowledge
  // was sampled, so the acknowledge is ignored there.
  always_ff @(posedge clk) begin
    if (rst) begin
      ack_valid <= '0;
    end else begin
      ack_valid <= read_ack_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (read_ack_valid[p]) begin
        ack_entry[p] <= read_ack_entry[p];
      end
    end
  end

  // match and allocation
  // A dropped duplicate took an entry with the target bit of a new write,
  // so it is kept out of the match in cycles 3 and 4, until it is freed. A
  // replay that cycle 4 makes a new write is a target in cycle 5 only,
  // which is the last cycle of its entry. A replay that executes is matched
  // only by headers with replay set, because the host may reuse the tag of
  // a failed write while its retry still executes.
  for (genvar i = 0; i < TRACKER_DEPTH; i++) begin : g_entry
    logic at_3;
    logic at_4;
    logic at_5;
    logic target;
    logic acked;
    logic free;

    assign at_3 = s3_entry == ENTRY_BITS'(i);
    assign at_4 = s4_entry == ENTRY_BITS'(i);
    assign at_5 = s5_entry == ENTRY_BITS'(i);
    assign allocate[i] = s2_valid && alloc_id == ENTRY_BITS'(i);
    assign available[i] = !entry_valid[i] && !allocate[i];

    assign target = (entry_target[i] && !(s3_valid && s3_match && at_3) && !(s4_valid && s4_match && at_4))
                    || (s5_valid && s5_new_by_lookup && at_5);
    assign match[i] = entry_valid[i] && target && entry_key[i] == s2_key && (!entry_replay[i] || s2.replay);

    always_comb begin
      acked = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        if (ack_valid[p] && ack_entry[p] == ENTRY_BITS'(i)) begin
          acked = 1'b1;
        end
      end
    end

    assign free = (free_at_4 && at_4) || (s5_valid && s5_new && at_5)
                  || (acked && entry_read[i] && !(s3_valid && at_3) && !(s4_valid && at_4));

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_valid[i] <= 1'b0;
      end else if (allocate[i] || free) begin
        entry_valid[i] <= allocate[i];
      end
    end

    always_ff @(posedge clk) begin
      if (allocate[i]) begin
        entry_target[i] <= s2_target;
        entry_read[i] <= s2_read;
        entry_replay[i] <= s2.replay;
        entry_key[i] <= s2_key;
      end
    end
  end

  // the next entry to allocate, found a cycle ahead
  always_comb begin
    next_id = '0;
    for (int i = TRACKER_DEPTH - 1; i >= 0; i--) begin
      if (available[i]) begin
        next_id = ENTRY_BITS'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_id <= '0;
    end else begin
      alloc_id <= next_id;
    end
  end

  // cache lookup, for a replay whose number was received and for a first
  // copy that failed a check, which erases an older completion of its key
  assign lookup_valid = s2_valid && s2.write && (s2.error == ERR_NONE ? s2.replay && s2.seen : !s2.seen);
  assign lookup_index = s2.index;
  assign mark_check_seq = s2.seq[9:0];

  // cycles 3 and 4
  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3 <= s2;
      s3_match <= match != '0;
      s3_lookup <= lookup_valid;
      s3_marked <= mark_check;
      s3_entry <= alloc_id;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      s4 <= s3;
      s4_match <= s3_match;
      s4_lookup <= s3_lookup;
      s4_marked <= s3_marked;
      s4_entry <= s3_entry;
    end
  end

  assign stage_valid = s4_valid && s4.write;
  assign stage_erase = failed;
  assign stage_index = s4.index;
  assign stage_key = {s4.ld_id, s4.tag};
  assign stage_addr = s4.addr[CACHE_ADDR_BITS-1:0];

  // classification
  assign failed = s4.error != ERR_NONE;
  assign read_ok = s4.read && !failed;
  assign write_ok = s4.write && !failed;
  // A replay that cycle 4 makes a new write becomes a target too late for
  // a copy of it one or two headers behind, whose lookup cannot see its
  // insert either. Such a copy is found here and dropped, so that it never
  // executes a second time.
  assign shadowed = s4_lookup && ((s5_valid && s5_new_by_lookup && {s5_ld_id, s5_tag} == stage_key)
                                  || (s6_new_by_lookup && s6_key == stage_key));
  assign dropped = write_ok && (s4_match || shadowed);
  assign unseen = write_ok && !s4_match && s4.replay && !s4.seen;

  // An erase one to three cycles ahead came after this header's lookup.
  assign erased_ahead = (s5_valid && s5_erase && {s5_ld_id, s5_tag} == stage_key)
                        || (s6_erase && s6_write_key == stage_key)
                        || (s7_erase && s7_write_key == stage_key);
  assign index_hit = lookup_hit && !erased_ahead;
  assign index_invalid = lookup_invalid || erased_ahead;

  // A marked replay has no completion of its own in the cache, so a valid
  // word there belongs to another write. An unmarked replay executed once,
  // so an invalid word means that its completion was erased.
  assign looked_up = write_ok && s4_lookup && !s4_match && !shadowed;
  assign replayed = looked_up && !s4_marked && index_hit;
  assign new_by_lookup = looked_up && s4_marked && index_invalid;
  assign refused = looked_up && !replayed && !new_by_lookup;

  // An erase goes by the youngest cache write into its index in its cycles
  // 2 to 4, which its lookup could not see, and by the word read otherwise.
  assign write_1 = s5_valid && (s5_new || s5_erase) && fold({s5_ld_id, s5_tag}) == s4.index;
  assign write_2 = s6_write && fold(s6_write_key) == s4.index;
  assign write_3 = s7_write && fold(s7_write_key) == s4.index;

  always_comb begin
    if (write_1) begin
      key_found = {s5_ld_id, s5_tag} == stage_key;
    end else if (write_2) begin
      key_found = s6_write_key == stage_key;
    end else if (write_3) begin
      key_found = s7_write_key == stage_key;
    end else begin
      key_found = lookup_key_hit;
    end
  end

  assign erase = failed && s4_lookup && key_found;
  assign new_write = (write_ok && !s4_match && (!s4.replay || !s4.seen)) || new_by_lookup;

  // a target entry is freed by its insert in cycle 5, a read's by its
  // acknowledge, and every other entry at the end of cycle 4
  assign free_at_4 = s4_valid && !read_ok && !new_write;

  always_comb begin
    outcome_events = '0;
    outcome_events[CNT_ERR_OPCODE] = s4.error == ERR_OPCODE;
    outcome_events[CNT_ERR_LDID] = s4.error == ERR_LDID;
    outcome_events[CNT_ERR_POISON] = s4.error == ERR_POISON;
    outcome_events[CNT_ERR_RANGE] = s4.error == ERR_RANGE;
    outcome_events[CNT_ERR_REPLAY] = refused;
    outcome_events[CNT_DUP_DROP] = dropped;
    outcome_events[CNT_REPLAYED] = replayed;
    outcome_events[CNT_CORRECTED] = s4_lookup && write_ok && lookup_corrected;
    outcome_events[CNT_UNSEEN] = unseen;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_valid) begin
      s5_new <= new_write;
      s5_new_by_lookup <= new_by_lookup;
      s5_erase <= erase;
      s5_replay <= s4.replay;
      s5_completion <= failed || new_write || replayed || refused;
      s5_command <= new_write || read_ok;
      s5_release <= s4.write && !new_write;
      s5_kind <= new_write ? CPL_CMP : replayed ? CPL_REPLAYED : CPL_ERR;
      s5_code <= refused ? ERR_REPLAY : s4.error;
      s5_read <= s4.read && failed;
      s5_ld_id <= s4.ld_id;
      s5_tag <= s4.tag;
      s5_addr <= s4.addr;
      s5_seq <= s4.seq;
      s5_handle <= s4.handle;
      s5_entry <= s4_entry;
      s5_events <= outcome_events;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s6_new_by_lookup <= 1'b0;
    end else if (s5_valid || s6_new_by_lookup) begin
      s6_new_by_lookup <= s5_valid && s5_new_by_lookup;
    end
  end

  always_ff @(posedge clk) begin
    if (s5_valid && s5_new_by_lookup) begin
      s6_key <= {s5_ld_id, s5_tag};
    end
  end

  // cache writes of the last three cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      s6_write <= 1'b0;
      s7_write <= 1'b0;
      s6_erase <= 1'b0;
      s7_erase <= 1'b0;
    end else if (s5_valid || s6_write || s7_write) begin
      s6_write <= s5_valid && (s5_new || s5_erase);
      s7_write <= s6_write;
      s6_erase <= s5_valid && s5_erase;
      s7_erase <= s6_erase;
    end
  end

  always_ff @(posedge clk) begin
    if (s5_valid && (s5_new || s5_erase)) begin
      s6_write_key <= {s5_ld_id, s5_tag};
    end
  end

  always_ff @(posedge clk) begin
    if (s6_write) begin
      s7_write_key <= s6_write_key;
    end
  end

  // cycle 5 outputs
  assign cpl_push = s5_valid && s5_completion;
  assign cpl_cancel = s5_valid && !s5_completion;
  assign cpl_word = {s5_seq, s5_addr, s5_read, s5_code, s5_tag, s5_ld_id, s5_kind};

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    assign s5_port[p] = s5_addr[1:0] == 2'(p);
    assign cmd_push[p] = s5_valid && s5_command && s5_port[p];
    assign cmd_cancel[p] = s5_valid && !s5_command && s5_port[p];
  end

  assign command_id = s5_new ? s5_handle : HANDLE_BITS'(s5_entry);
  assign cmd_word = {12'd0, s5_seq, s5_tag, s5_ld_id, s5_addr, command_id, s5_new};

  assign release_valid = s5_valid && s5_release;
  assign release_handle = s5_handle;
  assign insert_valid = s5_valid && (s5_new || s5_erase);
  assign mark_clear = s5_valid && s5_new && s5_replay;
  assign mark_clear_seq = s5_seq[9:0];
  assign events = s5_valid ? s5_events : '0;

  // entries in use, for the status register
  assign valid_count = 8'(count_ones(COUNT_WIDTH'(entry_valid)));

  always_ff @(posedge clk) begin
    if (rst) begin
      in_use <= '0;
    end else begin
      in_use <= valid_count;
    end
  end

endmodule
