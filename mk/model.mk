# ------------------------------------------------------------------
# model.mk
# Murphi protocol models and their seeded faults
# ------------------------------------------------------------------

MODEL_DIR     ?= $(BUILD)/model
MODEL_SRC     := model/protocol
MODEL_THREADS ?= 3
MODEL_SECONDS ?= 300
MODEL_CC      ?= cc -std=c11 -O2 -mcx16
MODELS        := credit_messages lane_pipeline

.PHONY: model model-bad

# ------------------------------------------------------------------
# Verifier of one model
# ------------------------------------------------------------------

# $(call model_verify,NAME,SOURCE) builds NAME from SOURCE, runs it and
# leaves its exit status in NAME.status and its output in NAME.log. A
# run cut by the time limit leaves status 124.
define model_verify
rumur --threads $(MODEL_THREADS) --pack-state off --output $(MODEL_DIR)/$(1).c $(2) \
  > $(MODEL_DIR)/$(1).build.log 2>&1 \
  && $(MODEL_CC) $(MODEL_DIR)/$(1).c -o $(MODEL_DIR)/$(1) -lpthread \
  >> $(MODEL_DIR)/$(1).build.log 2>&1 \
  || { cat $(MODEL_DIR)/$(1).build.log; echo "$(1): verifier build failed"; exit 1; }; \
status=0; timeout $(MODEL_SECONDS) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1 || status=$$?; \
echo $$status > $(MODEL_DIR)/$(1).status
endef

# The error, two lines below the heading of its trace
model_error = sed -n '/error trace for the error/{n;n;p;q}' $(MODEL_DIR)/$(1).log | tr -d '\t'

model_size = grep -E 'states, [0-9]+ rules fired' $(MODEL_DIR)/$(1).log | tr -s ' \t' ' '

# ------------------------------------------------------------------
# make model: every model must explore its whole state space
# ------------------------------------------------------------------

model:
	@mkdir -p $(MODEL_DIR)
	@failed=0; \
	for name in $(MODELS); do \
	  $(call model_verify,$$name,$(MODEL_SRC)/$$name.m); \
	  status=$$(cat $(MODEL_DIR)/$$name.status); \
	  if [ "$$status" = 124 ]; then \
	    echo "$$name FAIL: not finished within $(MODEL_SECONDS) s"; failed=1; \
	  elif [ "$$status" = 0 ] && grep -q 'No error found' $(MODEL_DIR)/$$name.log; then \
	    echo "$$name PASS:$$($(call model_size,$$name))"; \
	  else \
	    echo "$$name FAIL: $$($(call model_error,$$name)) (see $(MODEL_DIR)/$$name.log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# ------------------------------------------------------------------
# make model-bad: each model must fail on a seeded fault
# ------------------------------------------------------------------

# Each fault is a sed expression on one model and the text that the
# model's error must hold
FAULTS := hold issue done sort last restart held

FAULT_MODEL_hold    := lane_pipeline
FAULT_hold          := s/return beat.seq = count\[lane\]\[beat.queue\]/return true; --/
EXPECT_hold         := one copy of a queue shown across the block

FAULT_MODEL_issue   := lane_pipeline
FAULT_issue         := s/!(head_left & in_mask/!(false \& in_mask/
EXPECT_issue        := order: copy leaves before a copy of an earlier packet

FAULT_MODEL_done    := lane_pipeline
FAULT_done          := s/if other != lane & done_valid\[other\]/if false \& done_valid[other]/
EXPECT_done         := deadlock

FAULT_MODEL_sort    := lane_pipeline
FAULT_sort          := s/return first_key < second_key | (first_key = second_key & first < second);/return first < second;/
EXPECT_sort         := sort: copy taken ahead of a row with a lower key

FAULT_MODEL_last    := lane_pipeline
FAULT_last          := s/copy.final := place.taken\[lane\] + 1 = share/copy.final := row + 1 = share/
EXPECT_last         := ownership: copy reads a free header slot

FAULT_MODEL_restart := credit_messages
FAULT_restart       := s/owed\[queue\] := ALLOWANCE - stored\[queue\];/owed[queue] := ALLOWANCE;/
EXPECT_restart      := credit conservation

FAULT_MODEL_held    := credit_messages
FAULT_held          := s/^        held\[queue\] := 0;/        held[queue] := held[queue];/
EXPECT_held         := credit conservation

model-bad:
	@mkdir -p $(MODEL_DIR)
	@failed=0; \
	$(foreach fault,$(FAULTS),\
	  source=$(MODEL_SRC)/$(FAULT_MODEL_$(fault)).m; \
	  sed -e '$(FAULT_$(fault))' $$source > $(MODEL_DIR)/bad_$(fault).m; \
	  if cmp -s $$source $(MODEL_DIR)/bad_$(fault).m; then \
	    echo "$(fault) FAIL: the fault changes nothing in $$source"; failed=1; \
	  else \
	    $(call model_verify,bad_$(fault),$(MODEL_DIR)/bad_$(fault).m); \
	    status=$$(cat $(MODEL_DIR)/bad_$(fault).status); \
	    error="$$($(call model_error,bad_$(fault)))"; \
	    if [ "$$status" != 0 ] && [ "$$status" != 124 ] \
	       && echo "$$error" | grep -qF '$(EXPECT_$(fault))'; then \
	      echo "$(fault) in $(FAULT_MODEL_$(fault)) caught: $$error"; \
	    else \
	      echo "$(fault) in $(FAULT_MODEL_$(fault)) FAIL: not caught (status $$status) $$error"; failed=1; \
	    fi; \
	  fi;) \
	exit $$failed

# ------------------------------------------------------------------
# Rate models of lanes that order their rows at issue
# ------------------------------------------------------------------

RATE_SRC := model/rate
RATE_DIR := $(BUILD)/model/rate

.PHONY: rate-model rate-model-bad rate-study rate-sizes

# The cycle model must give the RTL's measured rates
rate-model:
	python3 $(RATE_SRC)/check.py

# A wrong expected rate must fail the check, on that case and by its count
rate-model-bad:
	@mkdir -p $(RATE_DIR)
	@status=0; python3 $(RATE_SRC)/check.py --bad > $(RATE_DIR)/check_bad.log 2>&1 || status=$$?; \
	if [ $$status = 1 ] && grep -q '^FAIL staircase  *6 ' $(RATE_DIR)/check_bad.log \
	   && grep -qx 'failures: 1' $(RATE_DIR)/check_bad.log; then \
	  echo "rate-model-bad: the wrong staircase rate is caught"; \
	else \
	  cat $(RATE_DIR)/check_bad.log; echo "rate-model-bad FAIL: exit $$status"; exit 1; \
	fi

# Named and random orders under each rule, about 25 minutes on one thread
rate-study:
	@mkdir -p $(RATE_DIR)
	python3 $(RATE_SRC)/study.py $(RATE_DIR)/study.json > $(RATE_DIR)/study.log
	python3 $(RATE_SRC)/tables.py $(RATE_DIR)/study.json > $(RATE_DIR)/tables.out
	python3 $(RATE_SRC)/delay.py > $(RATE_DIR)/delay.out

# Named orders at 6 to 15 copies under each rule, a few minutes on one thread
rate-sizes:
	@mkdir -p $(RATE_DIR)
	cd $(RATE_SRC) && python3 sizes.py > $(abspath $(RATE_DIR))/sizes.out
	cat $(RATE_DIR)/sizes.out
