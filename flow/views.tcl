# ------------------------------------------------------------------
# views.tcl
# LEF abstract or one corner's Liberty view
# ------------------------------------------------------------------

foreach name {FLOW_HOME DESIGN_DB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "views: $name is not given"
    exit 1
  }
}
foreach name {FLOW_HOME DESIGN_DB} {
  if {![file exists $::env($name)]} {
    puts "views: $name $::env($name) does not exist"
    exit 1
  }
}

# ------------------------------------------------------------------
# Libraries of the corner
# ------------------------------------------------------------------

# The corner's cell views come with RVT first, so that its units (ps, fF)
# hold for the session, and the SRAMs' one view serves every corner.
if {[info exists ::env(LIBERTY_FILE)]} {
  set corner [string toupper $::env(VIEW_CORNER)]
  if {$corner ni {SS TT FF}} {
    puts "views: VIEW_CORNER must be SS, TT or FF, not '$corner'"
    exit 1
  }
  foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
  }
}

read_db $::env(DESIGN_DB)

# ------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------

# Parts of the die left open by the boxes, as rectangles in slabs of y
proc die_less {die boxes} {
  lassign $die die_x0 die_y0 die_x1 die_y1
  set cuts [list $die_y0 $die_y1]
  foreach box $boxes {
    lappend cuts [lindex $box 1] [lindex $box 3]
  }
  set cuts [lsort -integer -unique $cuts]

  set rects {}
  foreach low [lrange $cuts 0 end-1] high [lrange $cuts 1 end] {
    set spans {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$y0 < $high && $y1 > $low} {
        lappend spans [list $x0 $x1]
      }
    }
    set x $die_x0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x0 x1
      if {$x0 > $x} {
        lappend rects [list $x $low $x0 $high]
      }
      if {$x1 > $x} {
        set x $x1
      }
    }
    if {$x < $die_x1} {
      lappend rects [list $x $low $die_x1 $high]
    }
  }
  return $rects
}

proc lef_rect {box} {
  set microns {}
  foreach value $box {
    lappend microns [format %.3f [ord::dbu_to_microns $value]]
  }
  return "     RECT  [join $microns] ;"
}

if {[info exists ::env(LEF_FILE)]} {
  set block    [ord::get_db_block]
  set tech     [ord::get_db_tech]
  set top_wire [$block getMaxRoutingLayer]
  set die_box  [$block getDieArea]
  set die      [list [$die_box xMin] [$die_box yMin] [$die_box xMax] [$die_box yMax]]

  foreach layer [$tech getLayers] {
    set pins([$layer getName]) {}
    set grid([$layer getName]) {}
  }

  # Pin shapes by layer
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins([[$box getTechLayer] getName]) \
          [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  # Grid shapes above the signal routing, less those that are pins
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [$box getTechLayer]
        if {[$layer getRoutingLevel] <= $top_wire} {
          continue
        }
        set name  [$layer getName]
        set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$shape ni $pins($name)} {
          lappend grid($name) $shape
        }
      }
    }
  }

  # The router blocks each occupied layer over the whole die, pins included,
  # so the top level could reach neither the edge pins nor the M9 straps
  # under the bumps. The metal obstructions are therefore written again
  # from the layout. Layers up to the top signal layer stay blocked except
  # one track around each pin, and the grid layers above are blocked only
  # under their straps that are not pins. Other layers keep the router's.
  set raw $::env(LEF_FILE).raw
  write_abstract_lef -bloat_occupied_layers $raw
  set stream [open $raw]
  set lines [split [string trimright [read $stream] \n] \n]
  close $stream
  file delete $raw

  set start [lsearch -exact $lines "  OBS"]
  set end   [lsearch -exact -start [expr {max($start, 0)}] $lines "  END"]
  if {$start < 0 || $end < 0} {
    puts "views: the abstract has no OBS section"
    exit 1
  }

  set layers {}
  foreach line [lrange $lines [expr {$start + 1}] [expr {$end - 1}]] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
      lappend layers $name
      set kept($name) {}
    } elseif {[regexp {^\s*RECT\s} $line] && [llength $layers] > 0} {
      lappend kept([lindex $layers end]) $line
    } else {
      puts "views: unexpected line in the abstract's OBS: $line"
      exit 1
    }
  }

  set obstructions {}
  foreach name $layers {
    set layer [$tech findLayer $name]
    if {[$layer getType] ne "ROUTING"} {
      set rects $kept($name)
    } elseif {[$layer getRoutingLevel] <= $top_wire} {
      set pitch     [$layer getPitch]
      set keep_outs {}
      foreach box $pins($name) {
        lassign $box x0 y0 x1 y1
        lappend keep_outs [list [expr {max($x0 - $pitch, [lindex $die 0])}] \
          [expr {max($y0 - $pitch, [lindex $die 1])}] \
          [expr {min($x1 + $pitch, [lindex $die 2])}] \
          [expr {min($y1 + $pitch, [lindex $die 3])}]]
      }
      set rects [lmap box [die_less $die $keep_outs] {lef_rect $box}]
    } else {
      set rects [lmap box $grid($name) {lef_rect $box}]
    }
    if {[llength $rects] > 0} {
      lappend obstructions "    LAYER $name ;" {*}$rects
    }
  }

  set stream [open $::env(LEF_FILE) w]
  puts $stream [join [concat [lrange $lines 0 $start] $obstructions [lrange $lines $end end]] \n]
  close $stream
}

# ------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------

if {[info exists ::env(LIBERTY_FILE)]} {
  read_sdc $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]

  # The corner's own copy of the parasitics
  read_spef $::env(SPEF_FILE)

  set name barinas_mre_[string tolower $corner]
  write_timing_model -library_name $name -cell_name barinas_mre $::env(LIBERTY_FILE)
}
