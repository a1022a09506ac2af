# ------------------------------------------------------------------
# Makefile
# Build, test and sign-off targets of Barinas-MRE
# ------------------------------------------------------------------

BUILD   := build
CONFIG  := signoff/barinas_mre.toml
THREADS ?= 8

include tools/tools.mk
include mk/synth.mk
include mk/flow.mk
include mk/power.mk
include mk/sim.mk
include mk/handoff.mk
include mk/layout_check.mk
include mk/model.mk

.PHONY: test ci signoff-quick early equiv-place

# ------------------------------------------------------------------
# Bench on the RTL
# ------------------------------------------------------------------

test:
	tb/run.sh

# ------------------------------------------------------------------
# Sign-off groups run on every landing
# ------------------------------------------------------------------

signoff-quick:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/quick

early: place
	signoff run $(CONFIG) -j $(THREADS) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

# ------------------------------------------------------------------
# Equivalence of the placed, scan-stitched netlist
# ------------------------------------------------------------------

equiv-place: place
	$(MAKE) equiv EQ_NETLIST=$(PLACED_NETLIST) EQ_DIR=$(BUILD)/equiv_place

# ------------------------------------------------------------------
# Gate-level simulations and generator checks on the placed design
# ------------------------------------------------------------------

.PHONY: sim-placed

sim-placed: place
	$(MAKE) scan-sim scan-sim-bad SCAN_NETLIST=$(PLACED_NETLIST)
	$(MAKE) reset-sim reset-sim-bad

# The same checks as .ci/run, which runs them side by side with its own
# thread counts
ci: test signoff-quick place check-place check-place-bad equiv-place early \
	sim-placed bump-sources bump-sources-bad check-layout-bad ir-one-row-bad

# ------------------------------------------------------------------
# Full sign-off of the routed block
# ------------------------------------------------------------------

SIGNOFF_JOBS ?= 4
SIGNOFF_OUT  := $(BUILD)/signoff/barinas_mre
ONE_ROW_OUT  := $(BUILD)/signoff/one_row
RELEASE_OUT  := $(BUILD)/signoff/release

.PHONY: signoff ir-one-row ir-one-row-bad release

# Every part runs even where an earlier one fails, and the target fails if
# any did. RECORD=1 records the run's figures in runs/signoff.csv.
signoff: final
	status=0; \
	$(MAKE) check-layout || status=1; \
	$(MAKE) scan-sim reset-sim || status=1; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(if $(RECORD),--record) || status=1; \
	$(MAKE) ir-one-row || status=1; \
	exit $$status

# The release bars on the same routed block: every open item fails them.
# The run has its own folder, so it may go side by side with the sign-off
# run of `make signoff` once the flow has ended.
release: final
	signoff run $(CONFIG) --release -j $(SIGNOFF_JOBS) --out $(RELEASE_OUT)

# The one-row case is a figure for integration, judged there against the
# limit. Its drop items may fail here, but a crash, an error, a missing
# report or a missing figure fails the target. The old report is removed
# first so that a run which writes none cannot pass on it.
ONE_ROW_FIGURE = python3 scripts/report_figure.py --require power --require ir \
	--allow-fail 'ir:drop/*' $1/report.json ir_drop_pct ir_drop_mv

ir-one-row: final
	rm -f $(ONE_ROW_OUT)/report.json
	status=0; \
	signoff run $(CONFIG) -D bumps=one_row -j $(SIGNOFF_JOBS) --only power,ir --out $(ONE_ROW_OUT) \
	  || status=$$?; \
	if [ $$status -gt 1 ]; then echo "ir-one-row: the sign-off run ended with exit $$status"; exit 1; fi
	$(call ONE_ROW_FIGURE,$(ONE_ROW_OUT))

# The two-row cases at other offsets of the bump array (IR_OFFSET_CASES in
# mk/power.mk), each judged against the limit by its own run: a failed drop
# item fails the target as well as a crash or a missing figure.
IR_CASE_OUT = $(BUILD)/signoff/ir_$(1)

.PHONY: ir-offsets
ir-offsets: $(addprefix ir-case-,$(IR_OFFSET_CASES))

ir-case-%: final
	rm -f $(call IR_CASE_OUT,$*)/report.json
	status=0; \
	signoff run $(CONFIG) -D bumps=$* -j $(SIGNOFF_JOBS) --only power,ir --out $(call IR_CASE_OUT,$*) \
	  || status=$$?; \
	if [ $$status -gt 1 ]; then echo "ir-case-$*: the sign-off run ended with exit $$status"; exit 1; fi
	python3 scripts/report_figure.py --require power --require ir \
	  $(call IR_CASE_OUT,$*)/report.json ir_drop_pct ir_drop_mv

# The figure check must pass the good report and fail each damaged one
# with its own message.
BAD_REPORTS := $(BUILD)/signoff/bad_reports

ir-one-row-bad:
	rm -rf $(BAD_REPORTS)
	python3 tests/cases/bad_reports.py $(BAD_REPORTS)
	$(call ONE_ROW_FIGURE,$(BAD_REPORTS)/good)
	for case in $(BAD_REPORTS)/*/; do \
	  test -f $$case/fault || continue; \
	  if $(call ONE_ROW_FIGURE,$$case) > $$case/check.txt; then \
	    cat $$case/check.txt; echo "report_figure.py passed the damaged report in $$case"; exit 1; fi; \
	  grep -F "FAIL  $$(cat $$case/fault)" $$case/check.txt || \
	    { cat $$case/check.txt; echo "report_figure.py missed the fault of $$case: $$(cat $$case/fault)"; exit 1; }; \
	done
