=====================
Top sign-off, second
=====================

``signoff run signoff/pcl_top.toml -j 5`` ran whole on the layout of the
top's third route (``runs/top_third_route.rst``), in both modes and at the
slow, typical and fast corners, beside the ECO's run for its first half
hour. The partition enters as the views of its third route.

Against the first run, the uncut row, the Metal1 shorts, the capacitance
misses, the scan port without a buffer, removal in shift, the port skew at
the frame registers and the clock-pin slew are gone. The tool asked for those
pending rows to be removed::

    fail pending/capacitance/*/*: nothing fails under the pending row pcl_top:electrical:capacitance/*/*: remove the row
    fail pending/port_buffers: nothing fails under the pending row pcl_top:electrical:port_buffers: remove the row
    fail pending/removal/shift/*: nothing fails under the pending row pcl_top:slack:removal/shift/*: remove the row
    fail pending/shorts: nothing fails under the pending row pcl_top:routing:shorts: remove the row
    fail pending/port_skew/func/slow_1p08V_125C/clk: nothing fails under the pending row ...: remove the row
    fail pending/slew/*/typ_1p20V_25C: nothing fails under the pending row ...: remove the row

The misses of this layout, in the tool's words::

    OPEN  antenna      0 of 1 items passed, 143 s
            fail nets: 6 nets break an antenna rule: bus_data[1156] on Metal4 at hold7108/A (ratio 286.89, at most 200.00), ...
    FAIL  electrical   13 of 21 items passed, 760 s
            fail slew/func/slow_1p08V_125C: 5 pins over; worst u_resolve.u_final_ram.u_macro/A_ADDR[0] 1.768 ns (at most 0.5952), ...
    FAIL  slack        38 of 43 items passed, 838 s
            fail hold/func/typ_1p20V_25C: -0.002705 ns (at least 0), scan_in[4] to u_resolve.res_tag[9]$_DFF_PN0_/SCD; ...
            fail hold/func/fast_1p32V_m40C: -0.059863 ns (at least 0), rst_n to u_core_reset_sync.stage1$_DFF_P_/D; 4 of 5160 endpoints miss, ...

The routed top has no hold repair after routing, so its hold and slew misses
go to the ECO (``runs/top_eco.rst``), which meets hold at every corner.

DRC and LVS had not reported when this was written. Two of the deck's extra
rule files (``extra0.drc`` and ``extra4.drc``) were still running after 90
minutes each, and LVS had not started. Both are open for this layout. The
pending row of the first run's LVS faults, which came from the uncut row, was
removed with the row's fix, and no LVS figure stands for this layout yet.

================================  ==================  ==================
figure                            second route        third route
================================  ==================  ==================
setup slack, slow corner          +0.489 ns           +0.812 ns
hold slack, worst corner          -0.082 ns           -0.060 ns
Metal1 shorts                     8                   0
antenna nets                      3                   6
pins over the slew limit, slow    10                  5
clock checks failed               2                   0
================================  ==================  ==================
