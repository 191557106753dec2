read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach words {512 1024} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_${words}x64_c2_bm_bist_slow_1p08V_125C.lib
}
# The partition's view marks its clock pin, so that the clock nets to it are estimated with the clock wire figures.
read_liberty $::env(TRIAL_LOOKUP_LIB)
read_db $::env(TRIAL_ODB)

# NETLIST
write_verilog $::env(TRIAL_NETLIST)

# PARASITICS
# Estimated from placement with the platform's layer figures, so the result is a trial and never a sign-off.
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement -spef_file $::env(TRIAL_SPEF)
