MODEL_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
MODEL_BUILD ?= $(abspath build)/model
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuck

# name, source, constant substitution
PASSING := \
  messages:messages.m:none \
  table_pipeline:table_pipeline.m:none \
  table_pipeline_compare_cycle:table_pipeline.m:SNAPSHOT_RULE=2

# name, source, constant substitution, expected failure (commas separate
# messages of which any one may come first, since the search is threaded)
FAILING := \
  messages_reply_rule:messages.m:REPLY_RULE=1:member_entry_rewritten,reply_leaves_before_a_copy \
  messages_free_rule:messages.m:FREE_RULE=1:segment_freed_while_a_copy_may_still_read_it \
  messages_commit_rule:messages.m:COMMIT_RULE=1:refused_packet_changed_the_table \
  table_pipeline_issue_snapshot:table_pipeline.m:SNAPSHOT_RULE=1:lookup_missed_a_group \
  table_pipeline_stash_rule:table_pipeline.m:STASH_RULE=1:held_in_at_most_one_place

.PHONY: model
model:
	@command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	@mkdir -p $(MODEL_BUILD)
	@status=0; \
	for entry in $(PASSING) $(FAILING); do \
	  name=$$(echo $$entry | cut -d: -f1); \
	  source=$$(echo $$entry | cut -d: -f2); \
	  setting=$$(echo $$entry | cut -d: -f3); \
	  expected=$$(echo $$entry | cut -d: -f4 | tr _, ' |'); \
	  if [ "$$setting" = none ]; then \
	    cp $(MODEL_DIR)$$source $(MODEL_BUILD)/$$name.m; \
	  else \
	    constant=$${setting%=*}; value=$${setting#*=}; \
	    sed "s/^  $$constant: [0-9]*;/  $$constant: $$value;/" $(MODEL_DIR)$$source > $(MODEL_BUILD)/$$name.m; \
	    grep -q "^  $$constant: $$value;" $(MODEL_BUILD)/$$name.m || { echo "FAIL $$name: constant $$constant not found"; status=1; continue; }; \
	  fi; \
	  rumur $(RUMUR_FLAGS) $(MODEL_BUILD)/$$name.m --output $(MODEL_BUILD)/$$name.c || { echo "FAIL $$name: rumur"; status=1; continue; }; \
	  gcc -std=c11 -O2 -mcx16 -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread || { echo "FAIL $$name: gcc"; status=1; continue; }; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_BUILD)/$$name.log | cut -d' ' -f1); \
	  if [ $$code -eq 124 ]; then \
	    echo "FAIL $$name: time-out after $(MODEL_TIME_LIMIT) s"; status=1; \
	  elif [ -z "$$expected" ]; then \
	    if [ $$code -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then \
	      echo "PASS $$name: $$states states, $$seconds s"; \
	    else \
	      echo "FAIL $$name: see $(MODEL_BUILD)/$$name.log"; status=1; \
	    fi; \
	  else \
	    if grep -Eq "$$expected" $(MODEL_BUILD)/$$name.log; then \
	      echo "PASS $$name: fails as expected ($$expected), $$states states, $$seconds s"; \
	    else \
	      echo "FAIL $$name: expected a failure with '$$expected', see $(MODEL_BUILD)/$$name.log"; status=1; \
	    fi; \
	  fi; \
	done; \
	exit $$status
