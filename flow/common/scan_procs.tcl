proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 932 "Scan stitching: port $name is missing."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc connect_input {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Tie cells and buffers left without a load after rewiring are removed, back to the first cell that has one.
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL"} return
    set upstream NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set upstream [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# The ports were buffered before stitching, so a chain end that meets its port directly gets a buffer beside the
# pin.
proc buffer_scan_ports {} {
  set block [ord::get_db_block]
  set port_buffer [[ord::get_db] findMaster sg13g2_buf_2]
  set core [$block getCoreArea]
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_(in|out)\[[0-9]+\]$} [$bterm getName]]} continue
    set outer_net [$bterm getNet]
    set direct 0
    foreach iterm [$outer_net getITerms] {
      if {[[$iterm getInst] findITerm SCD] ne "NULL"} {
        set direct 1
      }
    }
    if {!$direct} continue

    set name [string map {[ _ ] {}} [$bterm getName]]_buffer
    set buffer [odb::dbInst_create $block $port_buffer $name]
    set inner_net [odb::dbNet_create $block ${name}_net]
    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm [$outer_net getITerms] {
        $iterm disconnect
        $iterm connect $inner_net
      }
      [$buffer findITerm A] connect $outer_net
      [$buffer findITerm X] connect $inner_net
    } else {
      $bterm disconnect
      $bterm connect $inner_net
      [$buffer findITerm A] connect $outer_net
      [$buffer findITerm X] connect $inner_net
    }
    set pin_box [$bterm getBBox]
    set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
    set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 935 "Scan port [$bterm getName]: buffer $name added beside the pin."
  }
}

# Spare flops go by their name prefix and stay off the chains. Each must have D, CLK and RESET_B on a tie cell, so
# that a functional flop cannot leave the scan checks by its name alone. Returns the spare flops and the faults.
proc spare_flops {} {
  set spares {}
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || ![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
    lappend spares $inst
    foreach pin {D CLK RESET_B} {
      set iterm [$inst findITerm $pin]
      set tied 0
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        foreach other [[$iterm getNet] getITerms] {
          if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
            set tied 1
          }
        }
      }
      if {!$tied} {
        lappend faults "[$inst getName] is named as a spare, but its $pin is not tied"
      }
    }
  }
  return [list $spares $faults]
}
