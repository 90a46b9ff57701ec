BUILD ?= $(abspath ../build/model)
THREADS ?= 4
LIMIT ?= 300
CHECK = BUILD=$(BUILD) THREADS=$(THREADS) LIMIT=$(LIMIT) ./check.sh

off = s/^  $(1) : true;/  $(1) : false;/
stream = 's/^  STREAM : false;/  STREAM : true;/' \
         's/^  ENTRIES : 4;/  ENTRIES : 8;/' \
         's/^  QUEUE : 2;/  QUEUE : 4;/' \
         's/^  CPL_SLOTS : 4;/  CPL_SLOTS : 8;/' \
         's/^  OUTCOMES : 1;/  OUTCOMES : 4;/'
one_key = 's/^  KEYS : 2;/  KEYS : 1;/' 's/^  ADDRS : 2;/  ADDRS : 1;/'

# the rule before the first copy mark, in each model
messages_old = '$(call off,FIRST_COPY_MARK)' '$(call off,FAILED_WRITE_ERASE)' \
               '$(call off,RETRY_MATCHED_BY_RETRIES)' '$(call off,INVALID_WORD_REFUSES)' \
               '$(call off,UNSEEN_REPLAY_MARKED)'
pipeline_old = '$(call off,FIX_FIRST_COPY_MARK)' '$(call off,FIX_FAILED_WRITE_ERASE)' \
               '$(call off,FIX_ERASE_COMPARE)' '$(call off,FIX_ERASE_FORWARD)' \
               '$(call off,FIX_RETRY_MATCHED_BY_RETRIES)' '$(call off,FIX_INVALID_WORD_REFUSES)' \
               '$(call off,FIX_UNSEEN_REPLAY_MARKED)'

never_cached = "replay refused although its completion was never cached"
older = "retry of a failed write refused on a completion older than its failure"
unanswered = "every write answered unless something was lost"

.PHONY: model rumur fixed counterexamples

model: fixed counterexamples

rumur:
	@command -v rumur > /dev/null || apt-get install -y rumur || (apt-get update && apt-get install -y rumur)
	@command -v rumur > /dev/null || { echo "rumur is not installed"; exit 1; }

# the fixed models, which must pass
fixed: rumur
	$(CHECK) messages replay_messages.m pass
	$(CHECK) pipeline replay_pipeline.m pass
	$(CHECK) pipeline_stream replay_pipeline.m pass $(stream)

# each fix removed, the old rule, and one broken drain, must be refuted;
# one thread keeps the traces the shortest and the same from run to run
counterexamples: THREADS = 1
counterexamples: rumur
	$(CHECK) messages_no_seen_table replay_messages.m $(never_cached) '$(call off,SEEN_TABLE)'
	$(CHECK) messages_early_cmp replay_messages.m $(never_cached) '$(call off,CMP_AFTER_INSERT)'
	$(CHECK) messages_reset_keeps_tables replay_messages.m $(never_cached) '$(call off,RESET_CLEARS_TABLES)'
	$(CHECK) messages_old_rule_one_key replay_messages.m "no lost write" $(messages_old) $(one_key)
	$(CHECK) messages_old_rule replay_messages.m $(never_cached) $(messages_old)
	$(CHECK) messages_no_mark replay_messages.m $(never_cached) '$(call off,FIRST_COPY_MARK)'
	$(CHECK) messages_no_erase replay_messages.m $(older) '$(call off,FAILED_WRITE_ERASE)'
	$(CHECK) messages_retry_matched_by_all replay_messages.m $(never_cached) \
	  '$(call off,RETRY_MATCHED_BY_RETRIES)'
	$(CHECK) messages_invalid_word_executes replay_messages.m "no second media write" \
	  '$(call off,INVALID_WORD_REFUSES)'
	$(CHECK) messages_unseen_replay_unmarked replay_messages.m $(never_cached) \
	  '$(call off,UNSEEN_REPLAY_MARKED)'
	$(CHECK) pipeline_old_rule_one_key replay_pipeline.m "no lost write" $(pipeline_old) $(one_key)
	$(CHECK) pipeline_old_rule replay_pipeline.m $(never_cached) $(pipeline_old)
	$(CHECK) pipeline_no_pending_search replay_pipeline.m \
	  "erase of another key's completion" '$(call off,FIX_PENDING_SEARCH)'
	$(CHECK) pipeline_match_all replay_pipeline.m $(unanswered) \
	  '$(call off,FIX_MATCH_TARGETS)' '$(call off,FIX_RETRY_MATCHED_BY_RETRIES)'
	$(CHECK) pipeline_no_shadow_compare replay_pipeline.m "no second media write" \
	  '$(call off,FIX_SHADOW_COMPARE)'
	$(CHECK) pipeline_no_mark replay_pipeline.m $(never_cached) '$(call off,FIX_FIRST_COPY_MARK)'
	$(CHECK) pipeline_no_erase replay_pipeline.m $(older) '$(call off,FIX_FAILED_WRITE_ERASE)'
	$(CHECK) pipeline_no_erase_compare replay_pipeline.m $(older) '$(call off,FIX_ERASE_COMPARE)'
	$(CHECK) pipeline_no_erase_forward replay_pipeline.m \
	  "erase of another key's completion" '$(call off,FIX_ERASE_FORWARD)'
	$(CHECK) pipeline_retry_matched_by_all replay_pipeline.m $(unanswered) \
	  '$(call off,FIX_RETRY_MATCHED_BY_RETRIES)'
	$(CHECK) pipeline_invalid_word_executes replay_pipeline.m "no second media write" \
	  '$(call off,FIX_INVALID_WORD_REFUSES)'
	$(CHECK) pipeline_stream_no_gate replay_pipeline.m \
	  "pending buffer overflow" $(stream) '$(call off,FIX_REPLAY_GATE)'
	$(CHECK) pipeline_stream_no_drain replay_pipeline.m "block drains" \
	  's/^  STREAM : false;/  STREAM : true;/' 's/^  OUTCOMES : 1;/  OUTCOMES : 4;/' \
	  's/^  if !lookup & pending_count > 0 then/  if false then/'
