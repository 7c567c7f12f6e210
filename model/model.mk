# MURPHI MODELS

# Keep the including Makefile's default goal.
model_default_goal := $(.DEFAULT_GOAL)

MODEL_DIR := build/model
MODEL_NAMES := ght_messages ght_pipeline
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_RUMUR_FLAGS := --threads $(MODEL_THREADS) --pack-state off
MODEL_CFLAGS := -std=c11 -O2 -mcx16

MODEL_BINS := $(addprefix $(MODEL_DIR)/,$(MODEL_NAMES))

.PHONY: model model-mutants

$(MODEL_DIR)/%.c: model/%.m model/model.mk
	mkdir -p $(MODEL_DIR)
	rumur $(MODEL_RUMUR_FLAGS) --output $@ $<

$(MODEL_BINS): $(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc $(MODEL_CFLAGS) -o $@ $< -lpthread

# Each verifier exits non-zero on a failed property or an unhit cover, and
# timeout exits with 124, so either fails the target.
model: $(MODEL_BINS)
	set -e; for name in $(MODEL_NAMES); do \
	  echo "model $$name"; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1 \
	    || { grep -v 'states explored\|liveness constraints' $(MODEL_DIR)/$$name.log | tail -40; exit 1; }; \
	  grep -q 'No error found' $(MODEL_DIR)/$$name.log; \
	  grep 'cover\|states,' $(MODEL_DIR)/$$name.log; \
	done

# SEEDED BUGS

# Every mutant must fail with its own message, which shows that the check
# behind it can fail. One thread keeps the search breadth first, so each run
# gives the same shortest counterexample.
# Arguments are mutant name, model, sed script and expected text.
define model_mutant
	sed $(3) model/$(2).m > $(MODEL_DIR)/$(1).m
	rumur --threads 1 --pack-state off --output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m
	cc $(MODEL_CFLAGS) -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
	! timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1
	grep -q '$(4)' $(MODEL_DIR)/$(1).log
	echo "mutant $(1) failed as expected"
endef

model-mutants:
	mkdir -p $(MODEL_DIR)
	$(call model_mutant,mutant_no_credits,ght_messages,-e 's/USE_CREDITS: true/USE_CREDITS: false/',in-order token 0 retried for lack of an entry)
	$(call model_mutant,mutant_wide_window,ght_messages,-e 's/WINDOW_WIDE: 4/WINDOW_WIDE: 5/',ERROR for a request within the window)
	$(call model_mutant,mutant_no_forwarding,ght_pipeline,-e 's/FORWARD_LOOKUP: true/FORWARD_LOOKUP: false/',successor right behind its predecessor not in order)
	$(call model_mutant,mutant_no_write_ready,ght_pipeline,-e 's/WRITE_READY: true/WRITE_READY: false/',expected token is ready or being woken)
	$(call model_mutant,mutant_replay_always_first,ght_pipeline,-e 's/ARRIVAL_AFTER_LOSS: true/ARRIVAL_AFTER_LOSS: false/',in-order decision lost to a replay twice)
	$(call model_mutant,mutant_wake_on_last,ght_pipeline,-e 's/WAKE_ON_LAST: false/WAKE_ON_LAST: true/' -e 's/REUSE_FREED_ENTRY: false/REUSE_FREED_ENTRY: true/' -e 's/READY_ON_WAKE: false/READY_ON_WAKE: true/',picked slot is neither ready nor woken)

.DEFAULT_GOAL := $(model_default_goal)
