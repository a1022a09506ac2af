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

# Netlist against RTL: tools/equiv.sh NETLIST FOLDER [HINTS]
EQUIV_RUN     = SYNTH=$(SYNTH) EQUIV=$(EQUIV) tools/equiv.sh
EQUIV_VERSION = $(EQUIV) --version

# Script in OpenROAD commands, settings from the environment. The check
# form runs the script named by PNR_CHECK_SCRIPT and stops at any name that
# matches nothing (tools/pnr_check.tcl).
PNR_RUN       = $(PNR) -no_init -no_splash -threads $(THREADS) -exit
PNR_CHECK     = $(PNR) --no-guess -no_init -no_splash -threads $(THREADS) -exit tools/pnr_check.tcl
PNR_VERSION   = $(PNR) --version

# Simulator: compile and run in one call
SIM_RUN       = $(SIM) sim
SIM_VERSION   = $(SIM) --version
