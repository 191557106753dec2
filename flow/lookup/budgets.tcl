# ROUTES OUTSIDE THE PARTITION
# Slow-corner estimates from the kit's buffer and wire figures. The shift mode and the bus keep them.
set spine_crossing 0.4                                ;# die's south edge to the partition pins, about 640 um
set neighbour_link 0.7                                ;# scan_out to the next instance's scan_in, about 1.7 mm
set neighbour_gap 0.02                                ;# facing bus pins of neighbouring instances, 30 um

# PORT BUDGETS
# External delays in ns, counted from the mean clock arrival at the partition's registers, as revised from the
# first flat timing. The bus budgets and those of the shift mode depend on the period and are set in each mode's
# SDC with link_budget.
set header_budget 7.0                                 ;# hdr_* inputs
set header_out_budget 5.0                             ;# hdr_ready
set control_budget 6.2                                ;# frame_start, bank_sel, wr_*, rst_n
set result_budget 6.4                                 ;# lk_*
set test_budget 7.2                                   ;# scan_en, test_mode
set scan_in_budget 6.6
set scan_out_budget 5.9
set test_share 0.4                                    ;# of the shift period, for ports that the top drives

# EARLY ARRIVALS
# Least external delays in ns. The top's shortest paths into the header and bus inputs and out of the result
# outputs end before the mean clock arrival, so the partition holds those ports for an early arrival.
set header_early -0.2
set result_early -0.5
set bus_early -0.2

# A link between neighbouring instances is split evenly and rounded up to 0.1 ns, so that the budgets on its two
# ends cover one period.
proc link_budget {period uncertainty link} {
  return [expr {ceil(($period - $uncertainty + $link) * 5.0) / 10.0}]
}
