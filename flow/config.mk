# ------------------------------------------------------------------
# config.mk
# Layout flow settings of the Barinas-MRE block
# ------------------------------------------------------------------

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME     = barinas_mre
export DESIGN_NICKNAME = barinas_mre
export PLATFORM        = asap7

# ------------------------------------------------------------------
# Netlist, constraints and libraries
# ------------------------------------------------------------------

export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/barinas_mre.v
export SDC_FILE            ?= $(PROJECT_DIR)/constraints/flow.sdc

# The flow drops SDC_FILE after synthesis, and the checks at the end of
# placement read the source SDC again.
export SOURCE_SDC = $(SDC_FILE)

export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

MACRO_MASTERS = fakeram_256x128 fakeram_256x64 fakeram7_64x256

export ADDITIONAL_LEFS = $(foreach m,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform assigns this list after the design's settings are read,
# so the override keeps DFFHQx4 out: it has no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

export TARGET_UTILIZATION = 46
export TARGET_ASPECT      = 5.0

# RTL freeze: the core keeps the size that the targets above gave the
# frozen netlist, 611.28 x 122.04 um (452 rows).
export FROZEN_CORE_SIZE = 611.280 122.040

export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

# Halo around macros in um: rows are cut there, and the placer keeps to
# the same distance. Channels in front of pin edges are set by the macro
# step.
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export MACRO_PLACE_HALO  = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

export SCAN_CHAINS = 32

# Ports are buffered by the hook before global placement, which marks each
# port net dont_touch, in place of the flow's own buffering.
export DONT_BUFFER_PORTS    = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/port_buffers.tcl

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(FLOW_DIR)/pins.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/place_checks.tcl

# A lane column is about as wide as its 582 copy-stream pins at two M5
# tracks each, so the long edges also take pins on M7.
export IO_PLACER_H     = M4
export IO_PLACER_V     = M5 M7
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# The SRAM clock pins are taken off before the tree and hung on its leaves
# after it. Timing is repaired in the post-tree hook, once the port budgets
# have been read again against the built tree.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L

# The flow's repair at global route is replaced by grt_post.tcl, which
# repairs limits and setup but not hold (the reasons are given there).
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/grt_post.tcl

# Hold is repaired once, after detailed routing, on extracted wires: the
# repairs after the tree and after global routing fix setup only
# (cts_post.tcl, grt_post.tcl). The routed margin covers the 4 to 6 ps by
# which the chip's flat timing reads a block's hold worse than the block's
# own sign-off. HOLD_SLACK_MARGIN would serve a hold repair before routing,
# which the flow no longer runs.
export HOLD_SLACK_MARGIN  = 4
export ROUTE_HOLD_MARGIN  = 8

# Setup is repaired to a margin too: sign-off's extraction read the worst
# setup path of R10 10 ps worse than the flow's own. The routed repair
# aims above the block's setup margin of 24.7 ps at sign-off, since with a
# target of 10 ps it stopped after one round at 11 to 15 ps on the sort
# paths of the row-order lanes.
export SETUP_SLACK_MARGIN = 15
export ROUTE_SETUP_MARGIN = 35

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_pre.tcl

# The SRAM views have no layout, so the GDS holds empty cells for them.
export GDS_ALLOW_EMPTY = fakeram.*
