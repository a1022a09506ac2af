# ------------------------------------------------------------------
# corner_liberty.tcl
# The platform's Liberty files of one corner, for the layout scripts
# ------------------------------------------------------------------

# One Liberty file a family and Vt, as the platform picks them, and the
# SRAMs' views. The NLDM folder also holds a later copy of some FF views,
# which would redefine their cells, so each family must match exactly one
# file. TAG is SS or FF. An error names the family that does not.
proc corner_liberty {platform tag macro_masters} {
  set libs {}
  foreach vt {RVT LVT SLVT} {
    foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_${date}.lib*]
      if {[llength $found] != 1} {
        error "Liberty $family $vt $tag: [llength $found] files"
      }
      lappend libs [lindex $found 0]
    }
  }
  foreach master $macro_masters {
    lappend libs $platform/lib/NLDM/$master.lib
  }
  return $libs
}
