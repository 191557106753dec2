set out $::env(SAMPLE_DIR)
set lef_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef

# SAMPLE
# Two input pins, of which only covered has its diode. The pin diode check must name uncovered.
set def [open $out/pin_diode_sample.def w]
puts $def {VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pin_diode_sample ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40320 15120 ) ;
COMPONENTS 3 ;
- covered_pin_diode sg13g2_antennanp + PLACED ( 4800 3780 ) N ;
- covered_buffer sg13g2_buf_1 + PLACED ( 9600 3780 ) N ;
- uncovered_buffer sg13g2_buf_1 + PLACED ( 24000 3780 ) N ;
END COMPONENTS
PINS 2 ;
- covered + NET covered + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 0 ) ( 100 1000 ) + PLACED ( 5280 0 ) N ;
- uncovered + NET uncovered + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 0 ) ( 100 1000 ) + PLACED ( 24480 0 ) N ;
END PINS
NETS 2 ;
- covered ( PIN covered ) ( covered_pin_diode A ) ( covered_buffer A ) ;
- uncovered ( PIN uncovered ) ( uncovered_buffer A ) ;
END NETS
END DESIGN}
close $def

read_lef $lef_dir/sg13g2_tech.lef
read_lef $lef_dir/sg13g2_stdcell.lef
read_def $out/pin_diode_sample.def
set ::env(REPORTS_DIR) $out
source flow/top/pin_diode_check.tcl
