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

ci: test signoff-quick place check-place check-place-bad equiv-place early
