proc need_file {path what} {
  if {$path eq "" || ![file readable $path]} {
    error "$what '$path' cannot be read"
  }
  return $path
}

# LIBERTY
# The SRAM views are fast at -55 C, and the kit's fast cell view is the nearest one it ships, at -40 C.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
switch $corner {
  slow {
    set cell_corner slow_1p08V_125C
    set sram_corner slow_1p08V_125C
  }
  fast {
    set cell_corner fast_1p32V_m40C
    set sram_corner fast_1p32V_m55C
  }
  default {
    error "CORNER must be slow or fast, not $corner"
  }
}
read_liberty [need_file $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib "cell Liberty"]

# DESIGN
# Each macro master takes the kit's view for an SRAM and the partition's own view otherwise.
read_db [need_file $::env(ODB) database]
set block [ord::get_db_block]
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch -exact $macro_masters [$master getName]] < 0} {
    lappend macro_masters [$master getName]
  }
}
foreach name $macro_masters {
  if {[string match RM_IHPSG13_* $name]} {
    read_liberty [need_file $kit/sg13g2_sram/lib/${name}_$sram_corner.lib "SRAM Liberty"]
  } else {
    read_liberty [need_file $::env(PARTITION_VIEWS)/${name}_$corner.lib "partition Liberty"]
  }
}
read_sdc [need_file $sdc_file SDC]
set_propagated_clock [all_clocks]

# PARASITICS
# The value "placement" is for a level that has no extraction yet. Every reported figure is then marked.
set parasitics $::env(SPEF)
if {$parasitics eq "placement"} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics_note "placement estimate"
} else {
  read_spef [need_file $parasitics SPEF]
  set parasitics_note extracted
}

