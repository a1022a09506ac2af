# ------------------------------------------------------------------
# flow.mk
# Floorplan and placement through the layout flow
# ------------------------------------------------------------------

FLOW_HOME    ?= /opt/orfs/flow
FLOW_WORK    ?= $(BUILD)/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/barinas_mre/base
FLOW_LOGS    := $(FLOW_WORK)/logs/asap7/barinas_mre/base
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/barinas_mre/base
FLOW_CORES   ?= 8

FLOW_NETLIST ?= $(BUILD)/synth/barinas_mre.v
FLOW_SDC     ?= constraints/flow.sdc

FLOORPLAN_DEF  := $(FLOW_RESULTS)/2_floorplan.odb.def
PLACED_DEF     := $(FLOW_RESULTS)/3_3_place_gp.odb.def
PLACED_NETLIST := $(FLOW_RESULTS)/3_3_place_gp.odb.v
PICTURE        := $(FLOW_WORK)/placed.png

# The flow's own make decides by dates, so each stage here runs its steps
# unconditionally and is redone only when the content stamp of its inputs
# changes.
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(FLOW_WORK)) \
	NUM_CORES=$(FLOW_CORES) \
	OPENROAD_EXE=$(PNR_EXE) \
	SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) \
	SDC_FILE=$(abspath $(FLOW_SDC))

OPENROAD := openroad -no_init -no_splash -threads $(FLOW_CORES) -exit

.PHONY: floorplan place place-detail check-place check-place-bad picture FORCE

# ------------------------------------------------------------------
# Stamps
# ------------------------------------------------------------------

FLOORPLAN_INPUTS := $(FLOW_NETLIST) $(FLOW_SDC) tools/tools.mk flow/config.mk \
	flow/floorplan.tcl flow/scan_swap.tcl flow/macro_place.tcl flow/pdn.tcl
PLACE_INPUTS     := flow/scan_stitch.tcl flow/netlist.tcl flow/pins.tcl flow/place_checks.tcl \
	flow/port_buffers.tcl flow/port_check.tcl

$(FLOW_WORK)/floorplan.stamp: $(FLOW_NETLIST) FORCE
	@echo "$(FLOW_HOME) $(PNR_EXE) $(FLOW_CORES)" | scripts/stamp.sh $@ - $(FLOORPLAN_INPUTS)

$(FLOW_WORK)/place.stamp: $(FLOW_WORK)/floorplan.done FORCE
	@scripts/stamp.sh $@ $(FLOW_WORK)/floorplan.done $(PLACE_INPUTS)

# ------------------------------------------------------------------
# Floorplan: outline, scan swap, macros, taps, grid
# ------------------------------------------------------------------

$(FLOW_WORK)/floorplan.done: $(FLOW_WORK)/floorplan.stamp
	rm -rf $(FLOW_RESULTS) $(FLOW_LOGS) $(FLOW_REPORTS)
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth do-floorplan
	$(FLOW) $(notdir $(FLOORPLAN_DEF))
	cat $(FLOW_WORK)/floorplan.stamp > $@

floorplan: $(FLOW_WORK)/floorplan.done

# ------------------------------------------------------------------
# Placement: first global placement, chains, pins, timing-driven pass
# ------------------------------------------------------------------

# The DEF serves the early sign-off check and the pictures, and the
# netlist, with its scan chains, the equivalence check.

$(FLOW_WORK)/place.done: $(FLOW_WORK)/place.stamp
	rm -f $(FLOW_RESULTS)/3_* $(FLOW_LOGS)/3_*
	$(FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(FLOW) $(notdir $(PLACED_DEF)) $(notdir $(PLACED_NETLIST))
	cat $(FLOW_WORK)/place.stamp > $@

place: $(FLOW_WORK)/place.done

# ------------------------------------------------------------------
# Floorplan and scan targets on the placed design
# ------------------------------------------------------------------

CHECK_PLACE = FLOW_HOME=$(FLOW_HOME) $(OPENROAD) scripts/check_floorplan.tcl

check-place: place
	FLOORPLAN_DEF=$(FLOORPLAN_DEF) PLACED_DEF=$(PLACED_DEF) FLOW_CONFIG=flow/config.mk \
	  $(CHECK_PLACE)

# The checker must reject the deliberately bad case.
check-place-bad:
	mkdir -p $(FLOW_WORK)/bad
	BAD_DIR=$(FLOW_WORK)/bad FLOW_HOME=$(FLOW_HOME) $(OPENROAD) tests/cases/bad_floorplan.tcl
	if FLOORPLAN_DEF=$(FLOW_WORK)/bad/floorplan.def PLACED_DEF=$(FLOW_WORK)/bad/placed.def \
	  FLOW_CONFIG=tests/cases/bad_floorplan.mk $(CHECK_PLACE) > $(FLOW_WORK)/bad/check.txt; then \
	  cat $(FLOW_WORK)/bad/check.txt; echo "check_floorplan passed a bad floorplan"; exit 1; fi
	grep '^FAIL  core size' $(FLOW_WORK)/bad/check.txt || \
	  { cat $(FLOW_WORK)/bad/check.txt; echo "check_floorplan missed a core of another size"; exit 1; }

# ------------------------------------------------------------------
# Picture of the placed design
# ------------------------------------------------------------------

$(PICTURE): $(FLOW_WORK)/place.done flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) DEF_FILE=$(PLACED_DEF) IMAGE_FILE=$@ \
	  $(OPENROAD) flow/picture.tcl

picture: $(PICTURE)

# ------------------------------------------------------------------
# Repair and detailed placement, for placed timing outside CI
# ------------------------------------------------------------------

DETAILED_DEF := $(FLOW_RESULTS)/3_5_place_dp.odb.def

$(FLOW_WORK)/detail.done: $(FLOW_WORK)/place.done
	rm -f $(FLOW_RESULTS)/3_4_* $(FLOW_RESULTS)/3_5_* $(FLOW_RESULTS)/3_place*
	$(FLOW) do-3_4_place_resized do-3_5_place_dp
	$(FLOW) $(notdir $(DETAILED_DEF))
	cat $(FLOW_WORK)/place.done > $@

place-detail: $(FLOW_WORK)/detail.done

# ------------------------------------------------------------------
# Clock tree, routing and finishing
# ------------------------------------------------------------------

CTS_INPUTS   := flow/cts_pre.tcl flow/cts_post.tcl flow/clock_trunk.tcl flow/netlist.tcl
ROUTE_INPUTS := $(PNR_ROUTE_HOOK) flow/grt_post.tcl flow/clock_balance.tcl
FINAL_INPUTS := flow/final_pre.tcl flow/port_check.tcl

FINAL_DEF  := $(FLOW_RESULTS)/6_final.def
FINAL_GDS  := $(FLOW_RESULTS)/6_final.gds
FINAL_SPEF := $(FLOW_RESULTS)/6_final.spef
FINAL_V    := $(FLOW_RESULTS)/6_final.v

.PHONY: cts route final

$(FLOW_WORK)/cts.stamp: $(FLOW_WORK)/detail.done FORCE
	@echo "$(PNR_CTS_ARGS)" | scripts/stamp.sh $@ - $(FLOW_WORK)/detail.done $(CTS_INPUTS)

$(FLOW_WORK)/cts.done: $(FLOW_WORK)/cts.stamp
	rm -f $(FLOW_RESULTS)/3_place.* $(FLOW_RESULTS)/4_* $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_*
	$(FLOW) do-3_place do-3_place.sdc
	$(FLOW) CTS_ARGS="$(PNR_CTS_ARGS)" do-4_1_cts do-4_cts
	cat $(FLOW_WORK)/cts.stamp > $@

cts: $(FLOW_WORK)/cts.done

$(FLOW_WORK)/route.stamp: $(FLOW_WORK)/cts.done FORCE
	@scripts/stamp.sh $@ $(FLOW_WORK)/cts.done $(ROUTE_INPUTS)

$(FLOW_WORK)/route.done: $(FLOW_WORK)/route.stamp
	rm -f $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_*
	$(FLOW) do-5_1_grt
	$(FLOW) POST_DETAIL_ROUTE_TCL=$(PNR_ROUTE_HOOK) CLOCK_BALANCE_TCL=$(abspath flow/clock_balance.tcl) \
	  do-5_2_route
	$(FLOW) do-5_3_fillcell do-5_route do-5_route.sdc
	cat $(FLOW_WORK)/route.stamp > $@

route: $(FLOW_WORK)/route.done

$(FLOW_WORK)/final.stamp: $(FLOW_WORK)/route.done FORCE
	@scripts/stamp.sh $@ $(FLOW_WORK)/route.done $(FINAL_INPUTS)

$(FLOW_WORK)/final.done: $(FLOW_WORK)/final.stamp
	rm -f $(FLOW_RESULTS)/6_*
	$(FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(FLOW) do-gds
	test -s $(FINAL_DEF) && test -s $(FINAL_GDS) && test -s $(FINAL_V)
	cat $(FLOW_WORK)/final.stamp > $@

final: $(FLOW_WORK)/final.done
