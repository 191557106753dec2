set level $::env(VIEWS_LEVEL)
set mode $::env(VIEWS_MODE)
set out $::env(VIEWS_OUT)/${level}_$mode.sdc

# CORNERS
# Both corners are loaded, so that each port's reference register is the one nearest the mean clock arrival at
# both.
read_db $::env(VIEWS_ODB)
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(VIEWS_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
  read_spef -corner $corner $::env(VIEWS_OUT)/${level}_$corner.spef
}

# CONSTRAINTS
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
source $::env(VIEWS_SDC)
write_sdc -no_timestamp -digits 4 $out.body

# HEADER
set means {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  lappend means "$name [format %.3f [mean_clock_arrival $name slow]] ns slow, [format %.3f [mean_clock_arrival $name fast]] ns fast"
}
set body [open $out.body]
set text [read $body]
close $body
file delete $out.body
set file [open $out w]
puts $file "# $level, mode $mode: the project's constraints ($::env(VIEWS_SDC)) as written by write_sdc on the final"
puts $file "# database. Every figure is resolved, and no procedure of the project is needed to read it."
puts $file "# Port delays count from the clock at the register named by -reference_pin, the one nearest the mean"
puts $file "# clock arrival at the slow and fast corners. Mean arrivals: [join $means {; }]."
puts -nonewline $file $text
close $file
