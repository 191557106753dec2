# ROUTES OUTSIDE THE PARTITION
# Slow-corner estimates from the kit's buffer and wire figures, to be replaced by measurement at the top.
set spine_crossing 0.4                                ;# die's south edge to the partition pins, about 640 um
set neighbour_link 0.7                                ;# scan_out to the next instance's scan_in, about 1.7 mm
set neighbour_gap 0.02                                ;# facing bus pins of neighbouring instances, 30 um

# PORT BUDGETS
# External delays in ns, counted from the mean clock arrival at the partition's registers. The bus and scan chain
# budgets depend on the period and are set in each mode's SDC with link_budget.
set header_budget [expr {4.6 + $spine_crossing}]      ;# hdr_*, in and out
set control_budget 5.8                                ;# frame_start, bank_sel, wr_*, rst_n
set result_budget 6.4                                 ;# lk_*
set test_share 0.4                                    ;# of the period, for test ports that the top drives

# A link between neighbouring instances is split evenly and rounded up to 0.1 ns, so that the budgets on its two
# ends cover one period.
proc link_budget {period uncertainty link} {
  return [expr {ceil(($period - $uncertainty + $link) * 5.0) / 10.0}]
}
