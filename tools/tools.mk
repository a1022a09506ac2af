# ------------------------------------------------------------------
# tools.mk
# Tool executables and command lines of the build
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Executables
# ------------------------------------------------------------------

SYNTH := gatesyn
PNR   := laypnr
SIM   := poppy
EQUIV := eqcheck

# The flow's Makefile wants the router as a full path (OPENROAD_EXE).
PNR_EXE := $(shell command -v $(PNR))

# ------------------------------------------------------------------
# Command lines
# ------------------------------------------------------------------

# Synthesis script, settings from the environment (tools/synth.tcl)
SYNTH_RUN     = $(SYNTH) tools/synth.tcl
SYNTH_VERSION = $(SYNTH) --version

# The same, with memories of up to SYNTH_MEMORY_BITS built from registers,
# for an SRAM model read in place of its view (tools/synth_models.tcl)
SYNTH_MODEL_RUN = $(SYNTH) tools/synth_models.tcl

# Netlist against RTL: tools/equiv.sh NETLIST FOLDER [HINTS]
EQUIV_RUN     = SYNTH=$(SYNTH) EQUIV=$(EQUIV) tools/equiv.sh
EQUIV_VERSION = $(EQUIV) --version

# Script in OpenROAD commands, settings from the environment. The check
# form runs the script named by PNR_CHECK_SCRIPT and stops at any name that
# matches nothing (tools/pnr_check.tcl).
PNR_RUN       = $(PNR) -no_init -no_splash -threads $(THREADS) -exit
PNR_CHECK     = $(PNR) --no-guess -no_init -no_splash -threads $(THREADS) -exit tools/pnr_check.tcl
PNR_VERSION   = $(PNR) --version

# Clock tree builder options. The flow's CTS_ARGS takes the place of its
# own list, so the buffer list is repeated here. Without a skew bound the
# tree builder spends skew on timing.
PNR_CTS_ARGS  = -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} -max_skew 25 -clone_clock_gates

# Hook after detailed routing: repair on extracted wires, with the router's
# own command (tools/route_repair.tcl)
PNR_ROUTE_HOOK = $(abspath tools/route_repair.tcl)

# Simulator: compile and run in one call (tools/sim.sh [--gate] TOP THREADS ARG...)
SIM_RUN       = $(abspath tools/sim.sh)
SIM_VERSION   = $(SIM) --version
