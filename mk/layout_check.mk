# ------------------------------------------------------------------
# layout_check.mk
# Outline, Vt mix and clock arrival on the routed design
# ------------------------------------------------------------------

LAYOUT_CHECK_DIR     := $(BUILD)/layout_check
LAYOUT_DEF           ?= $(FLOW_RESULTS)/6_final.def
LAYOUT_SPEF          ?= $(FLOW_RESULTS)/6_final.spef
LAYOUT_CORNERS       ?= slow fast
LAYOUT_CHECK_THREADS ?= 4

# With "placement" the parasitics are estimated, for a look at an
# earlier stage. Such a run always fails its parasitics line.
LAYOUT_PARASITICS ?= spef

CHECK_LAYOUT = FLOW_HOME=$(FLOW_HOME) LAYOUT_SDC=constraints/func.sdc $(PNR_RUN)

.PHONY: check-layout check-layout-bad

check-layout check-layout-bad: THREADS = $(LAYOUT_CHECK_THREADS)

# ------------------------------------------------------------------
# Routed design, one session for each corner
# ------------------------------------------------------------------

check-layout:
	mkdir -p $(LAYOUT_CHECK_DIR)
	status=0; \
	for corner in $(LAYOUT_CORNERS); do \
	  CORNER=$$corner LAYOUT_DEF=$(LAYOUT_DEF) LAYOUT_SPEF=$(LAYOUT_SPEF) \
	    PARASITICS=$(LAYOUT_PARASITICS) REPORT_DIR=$(LAYOUT_CHECK_DIR) \
	    $(CHECK_LAYOUT) -log $(LAYOUT_CHECK_DIR)/$$corner.log scripts/check_layout.tcl || status=1; \
	done; \
	exit $$status

# ------------------------------------------------------------------
# Bad cases
# ------------------------------------------------------------------

BAD_LAYOUT_DIR := $(LAYOUT_CHECK_DIR)/bad

# The small layout breaks these targets.
BAD_LAYOUT_FAILS := "core outline" "die outline" "core aspect" "SLVT share of cells" \
	"SLVT share of cell area" "clock tree" "port registers, header inputs" "port register spread"

# A bad case runs the checker on the small layout with the given
# settings. The checker must fail, and on each of the given lines.
define bad_layout_case
	if $(2) LAYOUT_DEF=$(BAD_LAYOUT_DIR)/layout.def REPORT_DIR=$(BAD_LAYOUT_DIR)/$(1) $(CHECK_LAYOUT) \
	  -log $(BAD_LAYOUT_DIR)/$(1).log scripts/check_layout.tcl; then \
	  echo "check_layout passed the bad case $(1)"; exit 1; fi
	for name in $(3); do \
	  grep -q "^FAIL  $$name " $(BAD_LAYOUT_DIR)/$(1).log || \
	    { echo "check_layout did not fail '$$name' in the bad case $(1)"; exit 1; }; \
	done
endef

check-layout-bad:
	rm -rf $(BAD_LAYOUT_DIR)
	mkdir -p $(BAD_LAYOUT_DIR)
	BAD_DIR=$(BAD_LAYOUT_DIR) FLOW_HOME=$(FLOW_HOME) $(PNR_RUN) tests/cases/bad_layout_design.tcl
	$(call bad_layout_case,targets,CORNER=slow LAYOUT_SPEF=$(BAD_LAYOUT_DIR)/layout.spef,$(BAD_LAYOUT_FAILS))
	$(call bad_layout_case,no_spef,CORNER=fast LAYOUT_SPEF=$(BAD_LAYOUT_DIR)/missing.spef,"cannot read")
	$(call bad_layout_case,cut_spef,CORNER=fast LAYOUT_SPEF=$(BAD_LAYOUT_DIR)/layout_cut.spef,"parasitics")
	$(call bad_layout_case,estimated,CORNER=fast PARASITICS=placement,"parasitics")
