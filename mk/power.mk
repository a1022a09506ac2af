# ------------------------------------------------------------------
# power.mk
# Bump feed points for the IR check
# ------------------------------------------------------------------

POWER_DIR    := $(BUILD)/power_check
BUMP_SOURCES := python3 scripts/bump_sources.py

# Two rows of the bump array at offsets other than the planned one
# (specification 14.2): rows at y = 17 and 67 um and at y = 59 and 109 um,
# the two extremes of the two-row offsets, and the array shifted in x so
# that the strip's west end lies 59.9 um from the first bump of each rail,
# at the planned rows and at each extreme.
IR_OFFSET_CASES := two_rows_y17 two_rows_y59 two_rows_x10 two_rows_x10_y17 two_rows_x10_y59

.PHONY: bump-sources bump-sources-bad

# ------------------------------------------------------------------
# Feed points from the floorplan grid
# ------------------------------------------------------------------

# The committed files must match a fresh run on the current grid.
bump-sources: floorplan
	mkdir -p $(POWER_DIR)
	$(BUMP_SOURCES) --bumps-per-rail 12 \
	  --out $(POWER_DIR)/bumps_two_rows.toml $(FLOORPLAN_DEF)
	$(BUMP_SOURCES) --rows 25 --bumps-per-rail 6 \
	  --out $(POWER_DIR)/bumps_one_row.toml $(FLOORPLAN_DEF)
	$(BUMP_SOURCES) --first 25 17 --bumps-per-rail 12 \
	  --out $(POWER_DIR)/bumps_two_rows_y17.toml $(FLOORPLAN_DEF)
	$(BUMP_SOURCES) --first 25 59 --bumps-per-rail 12 \
	  --out $(POWER_DIR)/bumps_two_rows_y59.toml $(FLOORPLAN_DEF)
	$(BUMP_SOURCES) --first 9.9 25 --bumps-per-rail 11 \
	  --out $(POWER_DIR)/bumps_two_rows_x10.toml $(FLOORPLAN_DEF)
	$(BUMP_SOURCES) --first 9.9 17 --bumps-per-rail 11 \
	  --out $(POWER_DIR)/bumps_two_rows_x10_y17.toml $(FLOORPLAN_DEF)
	$(BUMP_SOURCES) --first 9.9 59 --bumps-per-rail 11 \
	  --out $(POWER_DIR)/bumps_two_rows_x10_y59.toml $(FLOORPLAN_DEF)
	for case in two_rows one_row $(IR_OFFSET_CASES); do \
	  diff -u signoff/bumps_$$case.toml $(POWER_DIR)/bumps_$$case.toml || exit 1; \
	done

# ------------------------------------------------------------------
# Cases the generator must reject
# ------------------------------------------------------------------

# A case counts only when the generator stops with the expected reason.
BAD_BUMPS := $(POWER_DIR)/bad

define reject_bumps
	if $(BUMP_SOURCES) $(2) --out $(BAD_BUMPS)/out.toml $(1) > $(BAD_BUMPS)/log 2>&1; then \
	  cat $(BAD_BUMPS)/log; echo "bump_sources.py accepted $(1)"; exit 1; fi; \
	cat $(BAD_BUMPS)/log; \
	grep -q '$(3)' $(BAD_BUMPS)/log || { echo "bump_sources.py failed $(1) for another reason"; exit 1; }
endef

bump-sources-bad: floorplan
	rm -rf $(BAD_BUMPS)
	tests/cases/bad_bumps.sh $(FLOORPLAN_DEF) $(BAD_BUMPS)
	$(call reject_bumps,$(BAD_BUMPS)/no_vdd_straps.def,--bumps-per-rail 12,has no M9 strap of VDD)
	$(call reject_bumps,$(BAD_BUMPS)/tall_die.def,--bumps-per-rail 12,not the specification)
	$(call reject_bumps,$(BAD_BUMPS)/vdd_gap.def,--bumps-per-rail 12,covers no M9 strap of VDD)
	$(call reject_bumps,$(FLOORPLAN_DEF),--rows 25 --bumps-per-rail 12,VDD has 6 bumps)
	$(call reject_bumps,$(FLOORPLAN_DEF),--rows 125 --bumps-per-rail 6,no row of pads)
