# ------------------------------------------------------------------
# pnr_check.tcl
# Check run of a timing script in laypnr
# ------------------------------------------------------------------

# Under --no-guess the run ends on these checks alone: a netlist without a
# clock tree would fail hold and the clock pin limits.
check_run {clocked timed}

source $::env(PNR_CHECK_SCRIPT)
