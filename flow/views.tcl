# ------------------------------------------------------------------
# views.tcl
# LEF abstract or one corner's Liberty view
# ------------------------------------------------------------------

foreach name {FLOW_HOME DESIGN_DB} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "views: $name is not given or does not exist"
    exit 1
  }
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# ------------------------------------------------------------------
# Libraries of the corner
# ------------------------------------------------------------------

# RVT goes first, so its units (ps, fF) hold for the session.
if {[info exists ::env(LIBERTY_FILE)]} {
  set corner [string toupper $::env(VIEW_CORNER)]
  if {$corner ni {SS TT FF}} {
    puts "views: VIEW_CORNER must be SS, TT or FF, not '$corner'"
    exit 1
  }
  foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }

  # The SRAMs have one view, which serves every corner.
  foreach master {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
    read_liberty $lib_dir/$master.lib
  }
}

read_db $::env(DESIGN_DB)

# ------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------

if {[info exists ::env(LEF_FILE)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)
}

# ------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------

if {[info exists ::env(LIBERTY_FILE)]} {
  read_sdc $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]

  # One extraction serves every corner of the kit.
  read_spef $::env(SPEF_FILE)

  set name barinas_mre_[string tolower $corner]
  write_timing_model -library_name $name -cell_name barinas_mre $::env(LIBERTY_FILE)
}
