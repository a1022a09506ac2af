# ------------------------------------------------------------------
# sdc_check.tcl
# Flow constraints read against the synthesized netlist
# ------------------------------------------------------------------

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
read_sdc $::env(CHECK_SDC)

# Every input and output has a budget, every endpoint a required time, and
# no register is without a clock.
if {![check_setup -verbose]} {
    puts "sdc_check: $::env(CHECK_SDC) leaves paths unconstrained"
    exit 1
}
puts "sdc_check: $::env(CHECK_SDC) constrains every path"
