# The stock clock tree and global route stages call detailed_placement with its default limit of 100 rows. A
# buffer that the tree builder or a repair drops over a partition lies further than that from the nearest row
# (DPL-0036), so every call that sets no limit of its own gets the top's limit.
if {[info commands stock_detailed_placement] eq ""} {
  rename detailed_placement stock_detailed_placement
  proc detailed_placement {args} {
    if {"-max_displacement" ni $args} {
      lappend args -max_displacement $::env(TOP_MAX_DISPLACEMENT)
    }
    stock_detailed_placement {*}$args
  }
}

# Global routing may end with overflow in the bus strips (GLOBAL_ROUTE_ARGS), but the stock script's later
# incremental routes do not pass that on and stop with GRT-0116. They get -allow_congestion as well.
if {[info commands stock_global_route] eq ""} {
  rename global_route stock_global_route
  proc global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    stock_global_route {*}$args
  }
}
