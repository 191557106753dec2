set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set work build/lookup/estimate
file mkdir $work

set lengths {640 960 1700 2900}
if {[info exists ::env(WIRE_LENGTHS)]} {
  set lengths $::env(WIRE_LENGTHS)
}
set repeaters {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
if {[info exists ::env(WIRE_REPEATERS)]} {
  set repeaters $::env(WIRE_REPEATERS)
}
set most_segments 6

# NETLIST
# A chain for each repeater and segment count: an input port, a repeater at the start of each segment, and a
# sg13g2_buf_1 at the far end that stands for the receiving port buffer.
set netlist [open $work/chains.v w]
set ports {}
set body {}
foreach repeater $repeaters {
  for {set count 1} {$count <= $most_segments} {incr count} {
    set chain ${repeater}_$count
    lappend ports "input ${chain}_in" "output ${chain}_out"
    for {set index 0} {$index <= $count} {incr index} {
      lappend body "  wire ${chain}_n$index;"
    }
    lappend body "  assign ${chain}_n0 = ${chain}_in;"
    for {set index 0} {$index < $count} {incr index} {
      lappend body "  $repeater ${chain}_r$index (.A(${chain}_n$index), .X(${chain}_n[expr {$index + 1}]));"
    }
    lappend body "  sg13g2_buf_1 ${chain}_end (.A(${chain}_n$count), .X(${chain}_out));"
  }
}
puts $netlist "module chains (\n  [join $ports ",\n  "]\n);"
puts $netlist [join $body "\n"]
puts $netlist "endmodule"
close $netlist

# LIBRARY AND WIRE MODEL
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $work/chains.v
link_design chains
source $platform/setRC.tcl
set scene [sta::cmd_scene]
set ohm_per_um [expr {[est::wire_signal_resistance $scene] * 1e-6}]
set farad_per_um [expr {[est::wire_signal_capacitance $scene] * 1e-6}]

# CONSTRAINTS
create_clock -name clk -period 10
set_input_delay 0 -clock clk [all_inputs]
set_output_delay 0 -clock clk [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.01 [all_outputs]
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# SEGMENTS
# Each segment is a pi model of its wire with the Elmore delay to the next input pin.
puts [format "wire model: %.3f ohm/um, %.4f fF/um (slow corner, 5%% late derate)" $ohm_per_um [expr {$farad_per_um * 1e15}]]
puts [format "%-14s %8s %9s %10s" repeater length segments delay_ns]
foreach length $lengths {
  set best {}
  foreach repeater $repeaters {
    for {set count 1} {$count <= $most_segments} {incr count} {
      set chain ${repeater}_$count
      set piece [expr {double($length) / $count}]
      set kilohm [expr {$ohm_per_um * $piece * 1e-3}]
      set picofarad [expr {$farad_per_um * $piece * 1e12}]
      for {set index 0} {$index < $count} {incr index} {
        set driver [get_pins ${chain}_r$index/X]
        if {$index + 1 < $count} {
          set load [get_pins ${chain}_r[expr {$index + 1}]/A]
        } else {
          set load [get_pins ${chain}_end/A]
        }
        set pin_picofarad [get_property [get_lib_pins */[get_property [get_cells -of $load] ref_name]/A] capacitance]
        sta::set_pi_model $driver [expr {$picofarad / 2}] $kilohm [expr {$picofarad / 2}]
        sta::set_elmore $driver $load [expr {$kilohm * ($picofarad / 2 + $pin_picofarad)}]
      }
      sta::worst_slack_cmd max
      set vertex [lindex [[get_pins ${chain}_end/A] vertices] 0]
      set delay [sta::time_sta_ui [[sta::vertex_worst_arrival_path $vertex max] arrival]]
      puts [format "%-14s %8d %9d %10.3f" $repeater $length $count $delay]
      if {$best eq {} || $delay < [lindex $best 0]} {
        set best [list $delay $count $repeater]
      }
    }
  }
  puts [format "best for %d um: %.3f ns with %d x %s" $length {*}$best]
}
