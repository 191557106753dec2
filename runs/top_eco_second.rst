===============
Top ECO, second
===============

``make eco-top`` ran ``flow/top/eco.tcl`` at commit e6d52e1 on the database
and extraction of the top's third route, as the first ECO did
(``top_eco.rst``). It took 7 min 42 s on 6 threads, against 25 minutes for
the first, since the router's antenna repair round is gone. Its layout is
the one signed off in ``signoff_top_eco.rst``.

Changes against the first ECO
=============================

Table inputs. The first ECO left ``A_ADDR[0]`` and ``A_ADDR[1]`` of the
final table over the kit's slew limit, behind a hold delay cell and a small
buffer far from the pin. After repair_design, each input of a shared table
that STA still puts above 0.45 ns (the limit is 0.595 ns at the slow corner)
now gets an ``sg13g2_buf_4`` beside its pin. Tie nets are skipped, because the
frozen clock tree lists the tie cells at the tables. From the log::

    [INFO FLW-0996] ECO: u_resolve.u_final_ram.u_macro/A_ADDR[0] behind sg13g2_dlygate4sd3_1 gets buffer eco_pin_buffer_0.
    [INFO FLW-0996] ECO: u_resolve.u_final_ram.u_macro/A_ADDR[1] behind sg13g2_buf_2 gets buffer eco_pin_buffer_1.
    [INFO FLW-0996] ECO: u_resolve.u_final_ram.u_macro/A_ADDR[4] behind sg13g2_buf_4 gets buffer eco_pin_buffer_2.

Antennas. The six bus nets over the rule run from ``u_lookup3``'s east bus
pins to hold buffers 20 um away in the east strip. Each also carried two or
three diodes that the route's antenna rounds had placed 125 to 250 um up
the strip, where the legalizer found room. A probe of the route's database
found the strip full from 1,640 to 2,040 um in y. For ``bus_data[1156]`` the
partition pin lies at y 1,827 um, ``hold7108`` at 1,848 um and its diodes at
1,973, 2,071 and 2,075 um. The check judges the gate with no diode::

    Net: bus_data\[1156\]
      Pin:   hold7108/A (sg13g2_dlygate4sd3_1)
        Layer: Metal4       Cumulative area ratio:  286.89       Required ratio:  200.00 (Cumulative area) (VIOLATED)

Our reading is that the long branch to those diodes, joined to the gate below
Metal5 and to the diodes only above it, is the Metal4 that broke the rule.
Removing the far diodes cleared all six nets, which agrees with it.

The ECO now reads the antenna report of its start. For each gate over the
rule it removes the diodes of that net that lie more than 20 um from every
gate of the net, and adds a diode on the nearest free site within 20 um,
where there is one. After the detailed route it checks again and mends what
it finds in the same way, with one more incremental route of those nets
only::

    [INFO FLW-0989] ECO: diode ANTENNA_73 removed from bus_data\[1156\], over 20 um from its gates.
    [INFO FLW-0989] ECO: diode partition_diode_1376 removed from bus_data\[1156\], over 20 um from its gates.
    [INFO FLW-0998] ECO: no free site within 20 um of hold7108 for a diode on bus_data\[1156\].
    ...
    [INFO ANT-0002] Found 1 net violations.
    [INFO FLW-0999] ECO: diode eco_diode_0 beside hold5860/A on net5146, 1.44 um away.
    ...
    [INFO ANT-0002] Found 0 net violations.

A trial that only added diodes, reaching 80 um along the strip, found no
free site for any of the six hold buffers and left the six nets as they
were. It is not kept.

Repairs, as before
==================

From the log::

    ECO, functional mode before repair
    worst slack max 1.043
    worst slack min -0.048
    [INFO RSZ-0038] Inserted 17 buffers in 17 nets.
    [INFO RSZ-0032] Inserted 6 hold buffers.
    ECO, shift mode before repair
    [INFO RSZ-0032] Inserted 1 hold buffers.
    ECO, functional mode after repair
    worst slack max 1.056
    worst slack min 0.081
    [INFO FLW-0991] ECO: 27 new or changed cells, 57 nets to route again.

The detailed router took the 57 nets to 0 violations, and the one mended
net to 0 again.

=====================================  ==================  ==================
figure (the ECO's own checks)          first ECO           second ECO
=====================================  ==================  ==================
antenna nets after the ECO             11                  0
table pins over 0.45 ns after repair   2                   0
run time, 6 threads                    24 min 53 s         7 min 42 s
=====================================  ==================  ==================

What this ECO does not mend
===========================

The clock tree is frozen, so the flat-timing misses stay (``u_lookup1``'s bus
inputs 9 ps early at the slow corner, hold -0.017 ns inside ``u_lookup1`` at
the fast corner), as does the top's register skew (``signoff_top_eco.rst``).
The route's own antenna step still places diodes far from their gates in a
full strip. ``flow/top/antenna.tcl`` and the route's repair are unchanged, so
the next route will need the same mending.
