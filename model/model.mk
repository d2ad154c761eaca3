# Murphi protocol models, run outside CI from the repository root

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection off --pack-state off

MODEL_RUNS := smx_messages smx_messages_fairness smx_messages_fairness_port2 smx_messages_lock smx_issue_pipe
MODEL_BINARIES := $(addprefix $(MODEL_BUILD)/,$(MODEL_RUNS))

.PHONY: model model-mutants model-tool
.SECONDARY: $(addsuffix .c,$(MODEL_BINARIES)) $(addsuffix .m,$(MODEL_BINARIES))

model-tool:
	@command -v $(RUMUR) >/dev/null 2>&1 || { echo "model: $(RUMUR) not found, install the Debian package rumur"; exit 1; }

# model sources, one per configuration
$(MODEL_BUILD)/smx_messages.m: model/smx_messages.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/smx_messages_fairness.m: model/smx_messages.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  FAIRNESS: false;/  FAIRNESS: true;/' $< > $@
	grep -q '^  FAIRNESS: true;' $@

$(MODEL_BUILD)/smx_messages_fairness_port2.m: $(MODEL_BUILD)/smx_messages_fairness.m
	sed 's/^  WATCHED_PORT: 0;/  WATCHED_PORT: 2;/' $< > $@
	grep -q '^  WATCHED_PORT: 2;' $@

$(MODEL_BUILD)/smx_messages_lock.m: model/smx_messages.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  LOCK: false;/  LOCK: true;/' $< > $@
	grep -q '^  LOCK: true;' $@

$(MODEL_BUILD)/smx_issue_pipe.m: model/smx_issue_pipe.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

# verifiers
$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m | model-tool
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# each run must end with no error and a full state count
model: $(MODEL_BINARIES)
	@status=0; \
	for run in $(MODEL_RUNS); do \
	  start=$$(date +%s); \
	  $(MODEL_BUILD)/$$run > $(MODEL_BUILD)/$$run.log 2>&1; rc=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -E '^[[:space:]]*[0-9]+ states,' $(MODEL_BUILD)/$$run.log | tail -1 | sed 's/^[[:space:]]*//'); \
	  if [ $$rc -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$$run.log; then \
	    echo "model $$run: PASS, $$states ($${seconds} s)"; \
	  else \
	    echo "model $$run: FAIL, see $(MODEL_BUILD)/$$run.log"; \
	    grep -m1 -E 'Assertion failed|" failed' $(MODEL_BUILD)/$$run.log; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# rules that the models must reject
define model_mutant
	@out=$(MODEL_BUILD)/mutants/$(1); \
	mkdir -p $(MODEL_BUILD)/mutants; \
	sed $(3) model/$(2).m > $$out.m; \
	if cmp -s model/$(2).m $$out.m; then echo "mutant $(1): edit did not apply"; exit 1; fi; \
	$(RUMUR) $(RUMUR_FLAGS) --output $$out.c $$out.m > /dev/null || exit 1; \
	$(MODEL_CC) $(MODEL_CFLAGS) -o $$out $$out.c -lpthread || exit 1; \
	if $$out > $$out.log 2>&1; then echo "mutant $(1): NOT CAUGHT"; exit 1; fi; \
	echo "mutant $(1): caught, $$(grep -m1 -E 'Assertion failed|" failed' $$out.log | sed 's/^[[:space:]]*//')"
endef

model-mutants: | model-tool
	$(call model_mutant,messages_no_kill,smx_messages,'s/KILL_ENABLED: true/KILL_ENABLED: false/')
	$(call model_mutant,messages_no_lock,smx_messages,'s/LOCK_ENABLED: true/LOCK_ENABLED: false/')
	$(call model_mutant,messages_plan_arbiter,smx_messages,'s/FAIRNESS: false/FAIRNESS: true/; s/KILL_SETS_WAITING: false/KILL_SETS_WAITING: true/; s/WAITING_FIRST: true/WAITING_FIRST: false/; s/HOLD_ONCE: true/HOLD_ONCE: false/')
	$(call model_mutant,messages_pointer_stays,smx_messages,'s/FAIRNESS: false/FAIRNESS: true/; s/HOLD_ONCE: true/HOLD_ONCE: false/')
	$(call model_mutant,messages_literal_dep,smx_messages,'s/FAIRNESS: false/FAIRNESS: true/; s/DEP_OLDER_ONLY: true/DEP_OLDER_ONLY: false/')
	$(call model_mutant,messages_reclaim_when_no_waiting,smx_messages,'s/LOCK: false/LOCK: true/; s/RECLAIM_WHEN_NO_WAITING: false/RECLAIM_WHEN_NO_WAITING: true/')
	$(call model_mutant,messages_reclaim_when_no_waiting_bound,smx_messages,'s/LOCK: false/LOCK: true/; s/RECLAIM_WHEN_NO_WAITING: false/RECLAIM_WHEN_NO_WAITING: true/; s/CHECK_HOLDS: LOCK/CHECK_HOLDS: false/')
	$(call model_mutant,messages_shorter_stay_away,smx_messages,'s/LOCK: false/LOCK: true/; s/STAY_AWAY: 10/STAY_AWAY: 8/')
	$(call model_mutant,messages_run_without_stay_away,smx_messages,'s/LOCK: false/LOCK: true/; s/STAY_AWAY_AFTER_RUN: true/STAY_AWAY_AFTER_RUN: false/')
	$(call model_mutant,pipe_literal_dep,smx_issue_pipe,'s/DEP_OLDER_ONLY: true/DEP_OLDER_ONLY: false/')
	$(call model_mutant,pipe_no_kill,smx_issue_pipe,'s/KILL_ENABLED: true/KILL_ENABLED: false/')
	$(call model_mutant,pipe_no_hold_back,smx_issue_pipe,'s/HOLD_BACK: true/HOLD_BACK: false/')
	$(call model_mutant,pipe_address_order,smx_issue_pipe,'s/BANK_ORDER: true/BANK_ORDER: false/')
	# a listed miss, last so that every other mutant runs (doc/models.rst)
	$(call model_mutant,messages_short_stay_away,smx_messages,'s/LOCK: false/LOCK: true/; s/STAY_AWAY: 10/STAY_AWAY: 9/')
