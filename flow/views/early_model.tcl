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
      set arc [dict create pin $pin direction $direction capacitance $capacitance related "" type "" tables {} \
        first $number last $number]
      set arc_depth $depth
    } elseif {[dict size $arc] && [regexp {^\s*related_pin\s*:\s*"([^"]+)"} $text -> related]} {
      dict set arc related $related
    } elseif {[dict size $arc] && [regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $text -> type]} {
      dict set arc type $type
    } elseif {[dict size $arc] && [regexp {^\s*(\w+)\(([^)]*)\)\s*\{} $text -> name template]
              && [lsearch -exact $tables $name] >= 0} {
      set table [dict create template $template index {} line -1 start $number]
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
      dict set arc last $number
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

# The ports on which a clock is defined
proc early_model::clock_ports {} {
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [get_ports -quiet [get_full_name $source]]
      if {[llength $port] && [lsearch -exact $ports [get_full_name $port]] < 0} {
        lappend ports [get_full_name $port]
      }
    }
  }
  if {![llength $ports]} {
    error "no clock is defined on a port"
  }
  return $ports
}

# CAPACITANCES
# A port's capacitance is its net's pins and wire as this session extracts them at its corner, the larger over the
# transitions for the late view and the smaller for the early one. write_timing_model gives the figure of the
# flow's nominal extraction, so at the slow corner the top's drivers saw 12% too little of the partition's wire.
proc early_model::port_capacitance {port side} {
  set term [[ord::get_db_block] findBTerm $port]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    error "port $port has no net in the database"
  }
  sta::redirect_string_begin
  set failed [catch {report_net -digits 6 [[$term getNet] getName]} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "report_net of port $port: $message"
  }
  if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
    error "report_net of port $port gives no total capacitance: '$text'"
  }
  if {$high eq ""} {
    set high $low
  }
  return [expr {$side eq "max" ? $high : $low}]
}

# Every signal pin's capacitance line refilled, and the arcs' own copies of it. Supply pins keep theirs.
proc early_model::fill_capacitances {file lines arcs side} {
  set block [ord::get_db_block]
  set capacitances {}
  set count 0
  foreach number [lsearch -all -regexp $lines {^\s*pin\("[^"]+"\)\s*\{}] {
    regexp {pin\("([^"]+)"\)} [lindex $lines $number] -> port
    set term [$block findBTerm $port]
    if {$term eq "NULL"} {
      error "$file: pin $port is no port of the database"
    }
    if {[$term getSigType] in {POWER GROUND}} continue
    set line ""
    for {set next [expr {$number + 1}]} {$next <= $number + 5} {incr next} {
      if {[regexp {^(\s*capacitance\s*:\s*)[-0-9.eE+]+(\s*;.*)$} [lindex $lines $next] -> head tail]} {
        set line $next
        break
      }
    }
    if {$line eq ""} {
      error "$file: pin $port has no capacitance line"
    }
    set value [port_capacitance $port $side]
    lset lines $line [format "%s%.6f%s" $head $value $tail]
    dict set capacitances $port $value
    incr count
  }
  set filled {}
  foreach arc $arcs {
    if {[dict exists $capacitances [dict get $arc pin]]} {
      dict set arc capacitance [dict get $capacitances [dict get $arc pin]]
    }
    lappend filled $arc
  }
  puts [format "early_model: %d pin capacitances from the %s extraction, %s over the transitions" $count \
    [expr {$side eq "max" ? "late" : "early"}] [expr {$side eq "max" ? "largest" : "smallest"}]]
  return [list $lines $filled]
}

# The lines as a library of another name
proc early_model::write_library {source lines library_name file} {
  if {![regsub {^library \(([^)]*)\)} [lindex $lines 0] "library ($library_name)" first]} {
    error "$source: the first line is no library group"
  }
  lset lines 0 $first
  set handle [open $file w]
  puts -nonewline $handle [join $lines \n]
  close $handle
}

# OUTPUT TABLES
# Each clock-to-output arc's delay and slew tables refilled from the paths of one side (min or max), measured at
# every load point of the tables. Returns the lines, the number of tables changed and the smallest and largest
# difference from the file's own delays.
proc early_model::fill_outputs {late_file lines arcs side spef} {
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
      dict set measured $port,[dict get $arc related],$step [port_times $port [dict get $arc related] $edge $side]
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
  # The sweep's loads go, so that what is measured next sees the outputs unloaded.
  foreach arc $arcs {
    set_load -pin_load 0.0 [get_ports [dict get $arc pin]]
  }
  read_spef $spef
  return [list $lines [dict size $changed] [llength $arcs] $points $lowest $highest]
}

# The early view: the late file with each clock-to-output arc's minimum paths, from a clock with no slew at its
# port, where its tree is fastest.
proc early_model::write_early {late_file early_file library_name spef} {
  lassign [read_late $late_file] lines arcs
  set_input_transition 0.0 [get_ports [clock_ports]]
  foreach port [all_outputs] {
    set_load -pin_load 0.0 $port
  }
  lassign [fill_capacitances $late_file $lines $arcs min] lines arcs
  lassign [fill_outputs $late_file $lines $arcs min $spef] lines changed count points lowest highest

  write_library $late_file $lines $library_name $early_file
  puts [format "early_model: %d arcs, %d tables, %d points each, written to %s" $count $changed $points $early_file]
  puts [format "early_model: late less early from %.3f ns (%s %s) to %.3f ns (%s %s)" {*}$lowest {*}$highest]
}
