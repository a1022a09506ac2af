# ------------------------------------------------------------------
# handoff.mk
# Views of the routed block for chip integration
# ------------------------------------------------------------------

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_LOG := $(HANDOFF_DIR)/logs
HANDOFF_BAD ?= $(BUILD)/handoff_bad

FINAL_ODB := $(FLOW_RESULTS)/6_final.odb
VIEWS_SDC := constraints/views.sdc

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,$(TOP).gds $(TOP).lef \
	$(TOP)_ss.lib $(TOP)_tt.lib $(TOP)_ff.lib $(TOP).v $(TOP).spef func.sdc shift.sdc)

VIEWS = FLOW_HOME=$(FLOW_HOME) DESIGN_DB=$(FINAL_ODB) $(PNR_RUN) flow/views.tcl

.PHONY: handoff handoff-bad

# ------------------------------------------------------------------
# Copies of the final results and the mode constraints
# ------------------------------------------------------------------

$(HANDOFF_DIR)/$(TOP).gds: $(FLOW_WORK)/final.done
	@mkdir -p $(@D)
	cp $(FINAL_GDS) $@

$(HANDOFF_DIR)/$(TOP).v: $(FLOW_WORK)/final.done
	@mkdir -p $(@D)
	cp $(FINAL_V) $@

$(HANDOFF_DIR)/$(TOP).spef: $(FLOW_WORK)/final.done
	@mkdir -p $(@D)
	cp $(FINAL_SPEF) $@

$(HANDOFF_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# ------------------------------------------------------------------
# Abstract and timing views
# ------------------------------------------------------------------

$(HANDOFF_DIR)/$(TOP).lef: $(FLOW_WORK)/final.done flow/views.tcl
	@mkdir -p $(HANDOFF_LOG)
	LEF_FILE=$@.tmp \
	  $(VIEWS) > $(HANDOFF_LOG)/lef.log 2>&1 || { tail -n 20 $(HANDOFF_LOG)/lef.log; exit 1; }
	mv $@.tmp $@

# One session for each corner. With several corners loaded, the fast view
# would take the slow clock-to-output and hide hold misses at the top.
$(HANDOFF_DIR)/$(TOP)_%.lib: $(FLOW_WORK)/final.done flow/views.tcl $(VIEWS_SDC)
	@mkdir -p $(HANDOFF_LOG)
	VIEW_CORNER=$* VIEWS_SDC=$(VIEWS_SDC) SPEF_FILE=$(FINAL_SPEF) LIBERTY_FILE=$@.tmp \
	  $(VIEWS) > $(HANDOFF_LOG)/$*.log 2>&1 || { tail -n 20 $(HANDOFF_LOG)/$*.log; exit 1; }
	mv $@.tmp $@

# ------------------------------------------------------------------
# Check of the views against the layout
# ------------------------------------------------------------------

# scan_en is held at 0 in the views, and rst_n has no hold check.
check_views = python3 scripts/check_views.py --def $(FINAL_DEF) --lef $1/$(TOP).lef \
	--verilog $1/$(TOP).v --ss $1/$(TOP)_ss.lib --tt $1/$(TOP)_tt.lib --ff $1/$(TOP)_ff.lib \
	--no-arcs scan_en --setup-only rst_n \
	--figures clk 'cp_valid[0]' hdr_ready cr_active 'scan_out[0]' hdr_valid 'cp_ready[0]' 'cr_count[0]' rst_n

$(HANDOFF_LOG)/check_views.txt: $(HANDOFF_VIEWS) scripts/check_views.py
	$(call check_views,$(HANDOFF_DIR)) > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@

handoff: $(HANDOFF_LOG)/check_views.txt

# The checker must reject every damaged copy, each for its own fault.
handoff-bad: handoff
	rm -rf $(HANDOFF_BAD)
	python3 tests/cases/bad_views.py $(HANDOFF_DIR) $(HANDOFF_BAD)
	for case in $(HANDOFF_BAD)/*/; do \
	  test -s $$case/fault || exit 1; \
	  if $(call check_views,$$case) > $$case/check.txt; then \
	    echo "check_views passed the bad views in $$case"; exit 1; fi; \
	  grep -F "FAIL  $$(cat $$case/fault)" $$case/check.txt || \
	    { echo "check_views missed the fault of $$case: $$(cat $$case/fault)"; exit 1; }; \
	done
