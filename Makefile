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

ci: test signoff-quick place check-place check-place-bad equiv-place early \
	sim-placed bump-sources bump-sources-bad check-layout-bad

# ------------------------------------------------------------------
# Full sign-off of the routed block
# ------------------------------------------------------------------

SIGNOFF_JOBS ?= 4
SIGNOFF_OUT  := $(BUILD)/signoff/barinas_mre
ONE_ROW_OUT  := $(BUILD)/signoff/one_row

.PHONY: signoff ir-one-row

# Every part runs even where an earlier one fails, and the target fails if
# any did. RECORD=1 records the run's figures in runs/signoff.csv.
signoff: final
	status=0; \
	$(MAKE) check-layout || status=1; \
	$(MAKE) scan-sim reset-sim || status=1; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(if $(RECORD),--record) || status=1; \
	$(MAKE) ir-one-row || status=1; \
	exit $$status

# The one-row case is a figure for integration, judged there against the
# limit, so only a run that gives no figure fails here.
ir-one-row: final
	-signoff run $(CONFIG) -D bumps=one_row -j $(SIGNOFF_JOBS) --only power,ir --out $(ONE_ROW_OUT)
	python3 scripts/report_figure.py $(ONE_ROW_OUT)/report.json ir_drop_pct ir_drop_mv
