read_db $::env(ODB)
source flow/common/scan_procs.tcl

# The intact database must pass, and the same database with one functional flop given the spare prefix must not.
lassign [spare_flops] spares faults
if {[llength $faults]} {
  puts "ERROR the intact database already has faults: [join $faults {; }]"
  exit 2
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![string match spare_* [$inst getName]]} {
    set target $inst
    break
  }
}
set old_name [$target getName]
$target rename spare_functional_flop
puts "[llength $spares] spare flops; $old_name renamed spare_functional_flop"

lassign [spare_flops] spares faults
foreach fault $faults {
  puts "FAIL  $fault"
}
exit [expr {[llength $faults] ? 1 : 0}]
