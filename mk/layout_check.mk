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

# ------------------------------------------------------------------
# Clock and hold figures for the run records
# ------------------------------------------------------------------

# Arrivals at the flops by place and by port side, the tree's buffers and
# leaves at SS and FF, sample hold paths by class at FF, and the hold
# buffers by class. These are figures, not checks: the scripts stop on a
# missing input or report, and judge nothing.
CLOCK_REPORT_DIR := $(BUILD)/clock_report

.PHONY: clock-report

clock-report: THREADS = $(LAYOUT_CHECK_THREADS)
clock-report: final
	rm -rf $(CLOCK_REPORT_DIR)
	mkdir -p $(CLOCK_REPORT_DIR)
	for corner in slow fast; do \
	  CORNER=$$corner LAYOUT_ODB=$(FLOW_RESULTS)/6_final.odb LAYOUT_SPEF=$(LAYOUT_SPEF) \
	    HOLD_SAMPLES=$$([ $$corner = fast ] && echo 3 || echo 0) REPORT_DIR=$(CLOCK_REPORT_DIR) \
	    FLOW_HOME=$(FLOW_HOME) $(PNR_RUN) -log $(CLOCK_REPORT_DIR)/$$corner.log scripts/clock_report.tcl \
	    || exit 1; \
	done
	python3 scripts/hold_paths.py $(CLOCK_REPORT_DIR)/fast.hold_paths.rpt > $(CLOCK_REPORT_DIR)/hold_paths.txt
	python3 scripts/hold_census.py $(FINAL_V) > $(CLOCK_REPORT_DIR)/census.txt
	cat $(CLOCK_REPORT_DIR)/slow.summary.txt $(CLOCK_REPORT_DIR)/fast.summary.txt \
	  $(CLOCK_REPORT_DIR)/census.txt $(CLOCK_REPORT_DIR)/hold_paths.txt

# ------------------------------------------------------------------
# Clock network power, for comparing trees between layouts
# ------------------------------------------------------------------

# The clock network's power at TT with the gated clocks' activities of a
# sign-off run on the same netlist (by default this build's own), from the
# flow's extraction. An estimate, about 3% over the sign-off power check's
# figure (scripts/clock_power.tcl); the sign-off figure is the one of record.
CLOCK_POWER_ACTIVITY ?= $(SIGNOFF_OUT)/activity/activity.tcl
CLOCK_POWER_REPORT   := $(BUILD)/clock_power.txt

.PHONY: clock-power clock-power-bad

clock-power: THREADS = $(LAYOUT_CHECK_THREADS)
clock-power: final
	rm -f $(CLOCK_POWER_REPORT)
	LAYOUT_ODB=$(FLOW_RESULTS)/6_final.odb LAYOUT_SPEF=$(LAYOUT_SPEF) \
	  ACTIVITY=$(CLOCK_POWER_ACTIVITY) REPORT=$(CLOCK_POWER_REPORT) FLOW_HOME=$(FLOW_HOME) \
	  $(PNR_RUN) -log $(BUILD)/clock_power.log scripts/clock_power.tcl
	cat $(CLOCK_POWER_REPORT)

# An activity file that names no clock gate must stop the estimate.
clock-power-bad: THREADS = $(LAYOUT_CHECK_THREADS)
clock-power-bad: final
	mkdir -p $(BUILD)/clock_power_bad
	echo 'set "::so::activity(clk)" {2.2e+09 0.5}' > $(BUILD)/clock_power_bad/activity.tcl
	if LAYOUT_ODB=$(FLOW_RESULTS)/6_final.odb LAYOUT_SPEF=$(LAYOUT_SPEF) \
	  ACTIVITY=$(BUILD)/clock_power_bad/activity.tcl REPORT=$(BUILD)/clock_power_bad/report.txt \
	  FLOW_HOME=$(FLOW_HOME) $(PNR_RUN) -log $(BUILD)/clock_power_bad/run.log scripts/clock_power.tcl; then \
	  echo "clock_power.tcl gave a figure without the gates' activities"; exit 1; fi
	grep -F "clock gates have no activity" $(BUILD)/clock_power_bad/run.log
