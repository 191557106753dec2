set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set mode_sdc $::env(MODE_SDC)
set item_name ${level}_clock_slew_${mode}_$corner

# SDC SCAN
# The mode's SDC and every file it sources are read as text, line by line, so that a limit inside a block is
# found too. A file that cannot be read, or a source command whose path is computed, stops the check.
proc clock_path_limits {path {seen {}}} {
  if {![file readable $path]} {
    error "SDC file '$path' cannot be read"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  set found {}
  foreach line [split [string map [list "\\\n" " "] $text] "\n"] {
    if {[regexp {^\s*#} $line]} {
      continue
    }
    if {[regexp {(?:^\s*|[;\{\[]\s*)source\s+(\S+)} $line -> sourced]} {
      set sourced [string trim $sourced "\"\{\}\];"]
      if {[string first "\$" $sourced] >= 0 || [string first "\[" $sourced] >= 0} {
        error "$path sources '$sourced', which cannot be resolved without running it"
      }
      if {[lsearch -exact $seen $sourced] < 0} {
        lappend seen $sourced
        lappend found {*}[clock_path_limits $sourced $seen]
      }
    }
    if {[regexp {\mset_max_transition\M.*-clock_path} $line]} {
      lappend found "$path: [string trim $line]"
    }
  }
  return $found
}

set limits [clock_path_limits $mode_sdc]
if {![llength $limits]} {
  puts [format "NOT LIMITED  %-32s  %-60s  %s" $item_name "no set_max_transition -clock_path in $mode_sdc or what it sources" -]
  exit 0
}

# LIMITS AS READ
# set_max_transition is wrapped while the SDC is read, so that each clock's limit is taken with its variables
# evaluated. A -data_path limit does not bind the tree and is passed through.
set clock_limits {}
rename ::set_max_transition ::sdc_set_max_transition
proc ::set_max_transition {args} {
  global clock_limits
  if {[lsearch -exact $args -clock_path] >= 0} {
    set words [lsearch -all -inline -not -regexp $args {^-(clock_path|rise|fall)$}]
    set value [lindex $words 0]
    foreach clock [lindex $words 1] {
      set clock_name [get_name $clock]
      if {![dict exists $clock_limits $clock_name] || $value < [dict get $clock_limits $clock_name]} {
        dict set clock_limits $clock_name $value
      }
    }
  }
  uplevel 1 [list ::sdc_set_max_transition {*}$args]
}

set ::clock_tree_built 1
set sdc_file $mode_sdc
source [file join [file dirname [info script]] load_design.tcl]
rename ::set_max_transition {}
rename ::sdc_set_max_transition ::set_max_transition
if {![dict size $clock_limits]} {
  error "the SDC names a clock-path slew limit ([lindex $limits 0]), but none was set when it was read"
}

# CLOCK-TREE PINS
# Every pin that a limited clock reaches as a clock, from the root buffer to the register and macro clock pins.
set checked 0
set over 0
set worst_margin {}
set worst_pin ""
foreach pin [get_pins -hierarchical *] {
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    continue
  }
  set limit {}
  foreach clock $clocks {
    set clock_name [get_name $clock]
    if {[dict exists $clock_limits $clock_name]} {
      set value [dict get $clock_limits $clock_name]
      set limit [expr {$limit eq "" ? $value : min($limit, $value)}]
    }
  }
  if {$limit eq ""} {
    continue
  }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  incr checked
  if {$slew > $limit} {
    incr over
  }
  set margin [expr {$limit - $slew}]
  if {$worst_margin eq "" || $margin < $worst_margin} {
    set worst_margin $margin
    set worst_pin [list [get_full_name $pin] $slew $limit]
  }
}
if {!$checked} {
  error "no clock-tree pin of a limited clock was found"
}

lassign $worst_pin pin slew limit
puts [format "%-5s %-32s  %-60s  %s" [expr {$over ? "FAIL" : "PASS"}] $item_name \
  [format "%d of %d clock-tree pins over, worst %s at %.3f ns (%s)" $over $checked $pin $slew $parasitics_note] \
  [format "at most %.3f ns" $limit]]
if {$over} {
  exit 1
}
