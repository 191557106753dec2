====
Runs
====

One row a run that reached a stage. Timing is setup at the slow corner
(1.08 V, 125 C) with 5% derate and 0.35 ns uncertainty, ideal clocks and
placement parasitics. Hold, DRC and routing are not reached yet.

==================  ==========  =========  ========  ========  =======  ========  =======  ============================
run                 level       stage      WNS (ns)  TNS (ns)  hold     overflow  DRC      standard-cell area
==================  ==========  =========  ========  ========  =======  ========  =======  ============================
trial synthesis     pcl_lookup  synthesis  n/a       n/a       n/a      n/a       n/a      128,005 um² (Yosys, typical)
lookup trial place  pcl_lookup  3_place    +1.243    0         not run  0         not run  189,536 um², 26.3% of rows
top trial place     pcl_top     3_place    +0.127    0         not run  0         not run  131,811 um², 2.5% of rows
==================  ==========  =========  ========  ========  =======  ========  =======  ============================

Records: ``trial_synthesis.rst``, ``lookup_trial_place.rst``,
``top_trial_place.rst`` and ``bench_rtl.rst`` (the testbench's first run on
the RTL). Pictures: ``pcl_lookup_place.png`` and ``pcl_top_place.png``.
