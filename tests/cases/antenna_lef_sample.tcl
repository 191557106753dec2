set out $::env(SAMPLE_DIR)
set lef_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef

# SAMPLE
# Three input pins, each with a fault that the antenna figure generator must stop on: a wire that ends short of
# its buffer, a net with no wire, and a wire that never reaches its pin shape.
set def [open $out/antenna_lef_sample.def w]
puts $def {VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN antenna_lef_sample ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40320 15120 ) ;
COMPONENTS 3 ;
- short_buffer sg13g2_buf_1 + PLACED ( 4800 3780 ) N ;
- unrouted_buffer sg13g2_buf_1 + PLACED ( 14400 3780 ) N ;
- detached_buffer sg13g2_buf_1 + PLACED ( 24000 3780 ) N ;
END COMPONENTS
PINS 3 ;
- short + NET short + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 0 ) ( 100 1000 ) + PLACED ( 5280 0 ) N ;
- unrouted + NET unrouted + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 0 ) ( 100 1000 ) + PLACED ( 14880 0 ) N ;
- detached + NET detached + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 0 ) ( 100 1000 ) + PLACED ( 24480 0 ) N ;
END PINS
NETS 3 ;
- short ( PIN short ) ( short_buffer A ) + ROUTED Metal2 ( 5280 500 ) ( * 3000 ) ;
- unrouted ( PIN unrouted ) ( unrouted_buffer A ) ;
- detached ( PIN detached ) ( detached_buffer A ) + ROUTED Metal2 ( 24480 3000 ) ( * 5880 ) Via1_XY ;
END NETS
END DESIGN}
close $def

set lef [open $out/antenna_lef_sample.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n\nMACRO antenna_lef_sample\n  CLASS BLOCK ;"
puts $lef "  SIZE 40.32 BY 15.12 ;"
foreach {pin x} {short 5.28 unrouted 14.88 detached 24.48} {
  puts $lef "  PIN $pin\n    DIRECTION INPUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER Metal2 ;"
  puts $lef "        RECT [expr {$x - 0.1}] 0 [expr {$x + 0.1}] 1 ;\n    END\n  END $pin"
}
puts $lef "END antenna_lef_sample\nEND LIBRARY"
close $lef

read_lef $lef_dir/sg13g2_tech.lef
read_lef $lef_dir/sg13g2_stdcell.lef
read_def $out/antenna_lef_sample.def
write_db $out/antenna_lef_sample.odb
