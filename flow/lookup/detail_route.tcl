# The global router lists TopMetal1 with no capacity (fastroute.tcl), and the detailed router would otherwise take
# it as its top layer. Its own layer options are refused (DRT-0509), so the layers are set here.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# TOPMETAL1 GUIDES
# A net that lies in one gcell with a Metal5 pin, as each east bus pin does with its port buffer, gets a guide on
# every layer up to the one above the pin, which is TopMetal1 here. The detailed router stops on such a guide
# (DRT-0155), so those guides are removed. Every such net keeps its guides on Metal1 to Metal5.
set removed 0
foreach net [[ord::get_db_block] getNets] {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] eq "TopMetal1"} {
      odb::dbGuide_destroy $guide
      incr removed
    }
  }
}
utl::info FLW 955 "Detailed route: $removed TopMetal1 guides removed."
