====================
Top sign-off, first
====================

``signoff run signoff/pcl_top.toml -j 8`` ran whole on the layout of the
top's second route (``runs/top_second_route.rst``), in both modes and at the
slow, typical and fast corners, with ``patience = 4``. The partition enters
as its final views (LEF with the bus pins cut back, Liberty a corner) and its
GDS.

A first start failed three configuration items, which were mended before
this run: the reserved result bits ``res_data[31:29]`` as constant outputs
(now under ``[[allow]]``), 766 crossings with no entry (the FIFO's Gray
pointers, its lost count, the bank selects and the FIFO words, now listed),
and ``test_mode`` free in ``func`` (now held low under sign-off, as in the
partition).

Checks of the function, the logic and the constraints pass: lock, size,
design, equivalence, structure, coverage, bench, RTL, gate simulation,
crossings, mutants, grid, placement, parasitics, corners, macros, power,
constrained, exceptions and SDC. The misses, in the tool's words::

    FAIL  antenna      0 of 1 items passed, 252 s
            fail nets: 3 nets break an antenna rule: bus_data[1164] on Metal4 at hold6858/A (ratio 250.40, at most 200.00), ...
    FAIL  electrical   8 of 19 items passed, 492 s
            fail slew/func/typ_1p20V_25C: 2 pins over; worst u_resolve.u_final_ram.u_macro/A_ADDR[4] 1.127 ns (at most 0.476), ...
            fail capacitance/func/slow_1p08V_125C: 13 pins over; worst place4850/X 1410 fF (at most 1200), ...
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[5]
    FAIL  slack        34 of 42 items passed, 493 s
            fail hold/func/fast_1p32V_m40C: -0.081811 ns (at least 0), scan_in[4] to u_resolve.res_tag[9]$_DFF_PN0_/SCD; 9 of 5160 endpoints miss, ...
            fail removal/shift/fast_1p32V_m40C: -0.06535 ns (at least 0), rst_n to u_resolve.res_data[15]$_DFF_PN0_/RESET_B; 4 of 184 endpoints miss, ...
    FAIL  routing      5 of 6 items passed, 717 s
            fail shorts: 8 shorts: VDD to the obstruction of u_lookup0 on Metal1 at 934.080 1844.640 um, ...
    FAIL  clocks       13 of 16 items passed, 744 s
            fail port_skew/func/slow_1p08V_125C/clk: 0.71147 ns (at most 0.5), u_frame.frame_start[3]$_DFF_PN0_/CLK at 5.088, mean 4.377; ...
            fail slew/func/typ_1p20V_25C: 153.38 ps (at most 150), u_resolve.key_entry[0]$_DFF_P_/CLK; 4 of 1436 pins over

Causes, as far as they were read:

- Hold, removal, slew and capacitance: the top repairs timing only after the
  clock tree, on placement parasitics, and skips repair at global route
  (``SKIP_INCREMENTAL_REPAIR``). Nothing repairs the routed top yet. These
  are for an ECO stage on the routed database.
- Antenna: five rounds of repair after detailed routing left three bus nets
  between partitions, each at a hold buffer.
- Shorts: the row at y 1840.86 um, in which the strips' clock gates were
  fixed before ``cut_rows``, was left whole, and its Metal1 rails cross all
  four partitions (``ROW_484``, 10.08 to 6959.52 um). ``tapcell.tcl`` now
  cuts the rows first. The trial top then has no row over a partition, and
  the next route of the top takes the change.
- Port skew: the frame registers sit on the spine's latest branch, 0.71 ns
  after the mean. Our own target check gives the top's registers a spread of
  1.35 ns.

IR drop passed after 2,150 s (static, fed at the top's TopMetal2 pins).
LVS compared every level but failed at the partitions' edges, from the same
uncut row::

    FAIL  lvs          11 of 12 items passed, 2748 s
            fail macro/pcl_lookup: 17928 faults at the macro's edge: a wire touches its inner Metal1 at (4335.36, 1840.86), ...

Every miss stands in ``signoff/pending`` with its figure.
