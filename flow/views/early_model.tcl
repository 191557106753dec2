namespace eval early_model {
  variable tables {cell_rise cell_fall rise_transition fall_transition rise_constraint fall_constraint}
}

# LATE MODEL
# The arcs of the late model as write_timing_model writes them, one pin group and one timing group a line at a
# time. Every line number of a table's values is kept, so that the early file differs from the late one in those
# lines and the library name alone.
proc early_model::read_late {file} {
  variable tables
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle

  set arcs {}
  set pin ""
  set capacitance ""
  set direction ""
  set arc {}
  set arc_depth 0
  set table ""
  set depth 0
  set number -1
  foreach text $lines {
    incr number
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $text -> pin]} {
      set capacitance ""
      set direction ""
    } elseif {[regexp {^\s*direction\s*:\s*(\w+);} $text -> word]} {
      set direction $word
    } elseif {[regexp {^\s*capacitance\s*:\s*([-0-9.eE+]+)\s*;} $text -> value]} {
      set capacitance $value
    } elseif {[regexp {^\s*timing\(\)\s*\{} $text]} {
      set arc [dict create pin $pin direction $direction capacitance $capacitance related "" type "" tables {}]
      set arc_depth $depth
    } elseif {[dict size $arc] && [regexp {^\s*related_pin\s*:\s*"([^"]+)"} $text -> related]} {
      dict set arc related $related
    } elseif {[dict size $arc] && [regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $text -> type]} {
      dict set arc type $type
    } elseif {[dict size $arc] && [regexp {^\s*(\w+)\(([^)]*)\)\s*\{} $text -> name template]
              && [lsearch -exact $tables $name] >= 0} {
      set table [dict create template $template index {} line -1]
    } elseif {$table ne "" && [regexp {^\s*index_1\("([^"]*)"\)} $text -> values]} {
      dict set table index [lmap value [split $values ,] { string trim $value }]
    } elseif {$table ne "" && [regexp {^\s*index_2\(} $text]} {
      error "$file, line [expr {$number + 1}]: pin $pin has a table in two variables, which this generator does not fill"
    } elseif {$table ne "" && [regexp {^\s*values\("[^"]*"\)\s*;} $text]} {
      dict set table line $number
      dict set arc tables $name $table
      set table ""
    }

    incr depth [expr {[regexp -all {\{} $text] - [regexp -all {\}} $text]}]
    if {[dict size $arc] && $depth <= $arc_depth} {
      lappend arcs $arc
      set arc {}
    }
  }
  if {$depth != 0} {
    error "$file: unbalanced braces"
  }
  return [list $lines $arcs]
}

# The arcs whose delays come from a path, as against the checks that the early view keeps as they are
proc early_model::path_arcs {file arcs} {
  set found {}
  foreach arc $arcs {
    set type [dict get $arc type]
    if {[dict get $arc direction] ne "output"} continue
    if {$type in {"" combinational combinational_rise combinational_fall}} {
      error "$file: pin [dict get $arc pin] has a combinational arc from [dict get $arc related], which this generator\
        does not fill"
    }
    if {$type ni {rising_edge falling_edge}} {
      error "$file: pin [dict get $arc pin] has an arc of type $type on an output"
    }
    foreach name {cell_rise cell_fall} {
      if {![dict exists $arc tables $name]} {
        error "$file: the $type arc of pin [dict get $arc pin] has no $name table"
      }
    }
    dict for {name table} [dict get $arc tables] {
      if {[dict get $table template] eq "scalar" || [llength [dict get $table index]] < 2} {
        error "$file: the $name table of pin [dict get $arc pin] has no load axis"
      }
    }
    if {[dict get $arc capacitance] eq ""} {
      error "$file: output pin [dict get $arc pin] has no capacitance"
    }
    lappend found $arc
  }
  if {![llength $found]} {
    error "$file: no clock-to-output arc found"
  }
  return $found
}

# MEASUREMENT
# Earliest (or latest) arrival and its slew at an output port for each transition, counted from the edge of a
# clock on the related pin. A clock that reaches the port as a clock is no data path and is left out.
proc early_model::port_times {port related edge {side min}} {
  set clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq $related} {
        lappend clocks [get_name $clock] [[sta::find_clock [get_name $clock]] time $edge]
      }
    }
  }
  if {![llength $clocks]} {
    error "no clock is defined on $related"
  }
  set mark [expr {$edge eq "rise" ? "^" : "v"}]

  set pin [sta::find_pin $port]
  set times {}
  foreach transition {rise fall} {
    set found ""
    foreach vertex [$pin vertices] {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) (\S+)} [$path tag] -> clock path_edge next]} continue
        if {![dict exists $clocks $clock] || $path_edge ne $mark || $next eq "(clock"} continue
        set time [expr {[sta::time_sta_ui [$path arrival]] - [sta::time_sta_ui [dict get $clocks $clock]]}]
        if {$found eq "" || ($side eq "min" ? $time < $found : $time > $found)} {
          set found $time
        }
      }
      $paths finish
    }
    if {$found eq ""} {
      error "no path from $related ($edge) reaches $port ($transition)"
    }
    dict set times $transition [list $found [get_property $pin slew_${side}_$transition]]
  }
  return $times
}

# The external load at an output for a table point. The integrator adds the pin's capacitance to its net, and that
# capacitance is the level's own wire, so the load outside is the table's index less the pin's capacitance.
proc early_model::outside_load {index capacitance} {
  return [expr {max(0.0, $index - $capacitance)}]
}

proc early_model::write_early {late_file early_file library_name spef} {
  lassign [read_late $late_file] lines arcs
  set arcs [path_arcs $late_file $arcs]
  set points [llength [dict get [lindex [dict get [lindex $arcs 0] tables] 1] index]]
  foreach arc $arcs {
    set axis [dict get [lindex [dict get $arc tables] 1] index]
    dict for {name table} [dict get $arc tables] {
      if {[llength [dict get $table index]] != $points || [dict get $table index] ne $axis} {
        error "$late_file: the $name table of pin [dict get $arc pin] has another load axis than the rest"
      }
    }
  }

  # SWEEP
  # Step 0 leaves every output with no load outside, which is the pin's own capacitance on the table's axis.
  # Step i takes each output to the i-th point of its own table, so that all arcs share the steps. A port load
  # that changes after the extraction is read replaces as much of the net's wire capacitance (lk_bank at 0.05 pF
  # had no wire left), so the extraction is read again at every step.
  set measured {}
  for {set step 0} {$step <= $points} {incr step} {
    foreach arc $arcs {
      set port [dict get $arc pin]
      set index [dict get [lindex [dict get $arc tables] 1] index]
      set load [expr {$step ? [outside_load [lindex $index $step-1] [dict get $arc capacitance]] : 0.0}]
      set_load -pin_load $load [get_ports $port]
    }
    read_spef $spef
    sta::find_timing
    foreach arc $arcs {
      set port [dict get $arc pin]
      set edge [expr {[dict get $arc type] eq "rising_edge" ? "rise" : "fall"}]
      dict set measured $port,[dict get $arc related],$step [port_times $port [dict get $arc related] $edge]
    }
  }

  # TABLES
  set changed {}
  set lowest ""
  set highest ""
  foreach arc $arcs {
    set port [dict get $arc pin]
    set related [dict get $arc related]
    set capacitance [dict get $arc capacitance]
    dict for {name table} [dict get $arc tables] {
      set transition [expr {[string match *rise* $name] ? "rise" : "fall"}]
      set column [expr {[string match cell_* $name] ? 0 : 1}]
      set index [dict get $table index]
      set base [lindex [dict get $measured $port,$related,0 $transition] $column]
      set values {}
      for {set step 1} {$step <= $points} {incr step} {
        lappend values [lindex [dict get $measured $port,$related,$step $transition] $column]
      }

      # A point below the pin's own capacitance is never reached, since the integrator adds that capacitance to
      # every net. Such a point is extended from the pin's capacitance and the next point above it, so that
      # interpolation between them stays on the measured figures.
      set above 0
      while {$above < $points && [lindex $index $above] <= $capacitance} {
        incr above
      }
      if {$above >= $points} {
        error "$late_file: pin $port has a capacitance of $capacitance pF, above its whole table"
      }
      set slope [expr {([lindex $values $above] - $base) / ([lindex $index $above] - $capacitance)}]
      for {set point 0} {$point < $above} {incr point} {
        lset values $point [expr {$base + $slope * ([lindex $index $point] - $capacitance)}]
      }

      set late_line [lindex $lines [dict get $table line]]
      regexp {values\("([^"]*)"\)} $late_line -> late_text
      set late_values [split $late_text ,]
      set text [join [lmap value $values { format %.5f [expr {$column ? max(0.0, $value) : $value}] }] ,]
      lset lines [dict get $table line] [regsub {values\("[^"]*"\)} $late_line "values(\"$text\")"]
      dict set changed [dict get $table line] 1
      if {$column == 0} {
        foreach early $values late $late_values {
          set margin [expr {$late - $early}]
          if {$lowest eq "" || $margin < [lindex $lowest 0]} { set lowest [list $margin $port $name] }
          if {$highest eq "" || $margin > [lindex $highest 0]} { set highest [list $margin $port $name] }
        }
      }
    }
  }

  # LIBRARY
  if {![regsub {^library \(([^)]*)\)} [lindex $lines 0] "library ($library_name)" first]} {
    error "$late_file: the first line is no library group"
  }
  lset lines 0 $first
  set handle [open $early_file w]
  puts -nonewline $handle [join $lines \n]
  close $handle
  puts [format "early_model: %d arcs, %d tables, %d points each, written to %s" [llength $arcs] [dict size $changed] \
    $points $early_file]
  puts [format "early_model: late less early from %.3f ns (%s %s) to %.3f ns (%s %s)" {*}$lowest {*}$highest]
}
