====
Runs
====

One row a run that reached a stage. Timing is setup at the slow corner
(1.08 V, 125 C) with 5% derate and 0.35 ns uncertainty. Placed runs use
ideal clocks and placement parasitics. A routed run gives sign-off's own
figures, with propagated clocks and extracted parasitics, and its hold is
the worst over all corners. The top's first route gives the figures of its
clock tree stage (propagated clocks, placement parasitics), the global route
overflow and the detailed router's open violations. The top's second
route gives sign-off's timing, the flow's overflow and area, and the
detailed router's violations in the DRC column, since the deck's run on it
had not finished when it was recorded. The top's third route and its ECO
give sign-off's timing and the flow's area, and the DRC column is the deck's
where it ran ("7/9 0": seven of the deck's nine rule files reported no
marker, two had not finished). The top's fourth, fifth and sixth routes give
sign-off's figures after the ECO, with the DRC column counted without the
kit's extra rules, and the trials of the fifth route and the first build of
the sixth give flat timing (``make flat-timing``) after their ECO. The
wide-fill build of the sixth route (commit 1acfe41) and the release build
(commit 884bcf2, from a clean clone) count the extra rules too, and so does
release 1.1 (commit e8841b3, from a clean clone) at the top. Its partition ran
without them, as the tool does in a release of over 10,000 cells. The upright
rows are the partition's second outline (SRAM B turned R270): its trial
placements give the placement check's figures and the global router's
overflow, and its routes and the top's route on it give sign-off's figures.
The boundary rows add spare cells, pin diodes and early views. The top's
second boundary route gives sign-off's figures from a run without the DRC
deck, which was not run on it. Release 1.2 (commit 0bf430b, from a clean
clone) adds the top's test-input margin of the clock tree step, and its DRC
column counts the kit's extra rules at the top but not in the partition.
The top's views build is main after release 1.2, rebuilt with the late
views of ``flow/views/late_model.tcl``, with sign-off's figures from a run
without the DRC deck.

===================  ==========  =========  ========  ========  =======  ========  =======  ============================
run                  level       stage      WNS (ns)  TNS (ns)  hold     overflow  DRC      standard-cell area
===================  ==========  =========  ========  ========  =======  ========  =======  ============================
trial synthesis      pcl_lookup  synthesis  n/a       n/a       n/a      n/a       n/a      128,005 um² (Yosys, typical)
lookup trial place   pcl_lookup  3_place    +1.243    0         not run  0         not run  189,536 um², 26.3% of rows
top trial place      pcl_top     3_place    +0.127    0         not run  0         not run  131,811 um², 2.5% of rows
lookup first route   pcl_lookup  6_final    +1.111    0         +0.040   0         0        229,705 um² (sign-off)
top first route      pcl_top     4_cts      -0.149    -2.8      +0.050   847       34 open  180,767 um², 3.4% of rows
lookup second route  pcl_lookup  6_final    +1.103    0         +0.044   0         0        232,024 um² (sign-off)
top second route     pcl_top     6_final    +0.489    0         -0.082   865       0        199,863 um² (flow)
lookup third route   pcl_lookup  6_final    +0.418    0         +0.007   0         0        233,927 um² (sign-off)
top third route, 1   pcl_top     5_route    n/a       n/a       n/a      232       1 open   stopped in antenna repair
top third route, 2   pcl_top     6_final    +0.812    0         -0.060   1,582     0        201,066 um² (flow)
top ECO, first       pcl_top     ECO        +0.846    0         +0.075   n/a       not run  201,500 um² (flow)
top ECO, second      pcl_top     ECO        +0.938    0         +0.074   n/a       7/9 0    201,456 um² (flow)
top route trial      pcl_top     6_final    n/a       n/a       n/a      0         0        186,395 um² (flow)
top route trial 2    pcl_top     5_route    n/a       n/a       n/a      1,260     n/a      stopped at 976 router violations
top fourth route     pcl_top     ECO        +0.834    0         +0.075   0         0        190,864 um² (sign-off)
top fifth, trial x5  pcl_top     ECO        +1.083    0         +0.012   0         not run  n/a
top fifth, trial x6  pcl_top     5_route    n/a       n/a       n/a      2,123     3,752    stopped in detailed route
top fifth, trial x8  pcl_top     5_1_grt    n/a       n/a       n/a      2,124     n/a      stopped after global route
top fifth, trial x9  pcl_top     5_1_grt    n/a       n/a       n/a      2,773     n/a      stopped after global route
top fifth route      pcl_top     ECO        +0.952    0         +0.077   0         0        190,543 um² (sign-off)
lookup fourth route  pcl_lookup  6_final    +0.358    0         +0.023   0         0        234,907 um² (sign-off)
top sixth, first     pcl_top     ECO        +0.993    0         +0.018   0         not run  n/a
top sixth route      pcl_top     ECO        +0.871    0         +0.077   0         not run  186,470 um² (sign-off)
lookup wide fill     pcl_lookup  6_final    +0.358    0         +0.023   0         0        234,907 um² (sign-off)
top wide fill        pcl_top     ECO        +0.871    0         +0.077   0         0        186,470 um² (sign-off)
lookup release 1.0   pcl_lookup  6_final    +0.358    0         +0.023   0         0        234,907 um² (sign-off)
top release 1.0      pcl_top     ECO        +0.871    0         +0.077   0         0        186,470 um² (sign-off)
upright trial 1      pcl_lookup  3_place    +0.493    0         not run  515       not run  191,312 um², 42.1% of rows
upright trial 2      pcl_lookup  3_place    +0.980    0         not run  383       not run  191,160 um², 39.3% of rows
upright trial 3      pcl_lookup  3_place    +0.305    0         not run  5         not run  192,778 um², 39.6% of rows
upright trial 4      pcl_lookup  3_place    +0.442    0         not run  0         not run  192,903 um², 39.6% of rows
upright trial A      pcl_lookup  3_place    -0.088    -0.615    not run  1         not run  193,107 um², 41.0% of rows
upright pin trial    pcl_lookup  DRT, B     n/a       n/a       n/a      0         0        n/a
upright route 1      pcl_lookup  6_final    +0.114    0         -0.064   0         not run  n/a
upright route 2      pcl_lookup  6_final    -0.057    -0.057    met      0         not run  n/a
upright route 3      pcl_lookup  6_final    +0.158    0         +0.019   0         0        242,883 um² (sign-off)
top upright route    pcl_top     ECO        +1.662    0         +0.058   0         0        182,795 um² (sign-off)
lookup release 1.1   pcl_lookup  6_final    +0.158    0         +0.019   0         0        242,883 um² (sign-off)
top release 1.1      pcl_top     ECO        +1.662    0         +0.058   0         0        182,795 um² (sign-off)
boundary pin trial   pcl_lookup  DRT, B     n/a       n/a       n/a      0         0        n/a
boundary route 1     pcl_lookup  6_final    +0.108    0         +0.021   0         6 open   sign-off failed on the opens
boundary route 2     pcl_lookup  5_route    n/a       n/a       n/a      0         n/a      stopped at DRT-0155
boundary route 3     pcl_lookup  6_final    +0.106    0         +0.021   0         0        245,194 um² (sign-off)
top boundary 1       pcl_top     5_route    n/a       n/a       n/a      0         10       stopped in detailed route, shorts
top boundary 2       pcl_top     ECO        +1.212    0         +0.068   0         not run  190,176 um² (sign-off)
lookup release 1.2   pcl_lookup  6_final    +0.106    0         +0.021   0         0        245,194 um² (sign-off)
top release 1.2      pcl_top     ECO        +1.070    0         +0.068   0         0        190,135 um² (sign-off)
top views build      pcl_top     ECO        +1.091    0         +0.063   0         not run  190,381 um² (sign-off)
===================  ==========  =========  ========  ========  =======  ========  =======  ============================

Records: ``trial_synthesis.rst``, ``lookup_trial_place.rst``,
``top_trial_place.rst``, ``lookup_first_route.rst``, ``top_first_route.rst``,
``lookup_second_route.rst``, ``top_second_route.rst``, ``lookup_third_route.rst``,
``top_third_route.rst``, ``top_eco.rst``, ``top_eco_second.rst``, ``top_fourth_route_trial.rst``,
``top_fourth_route.rst``, ``top_fifth_route.rst``, ``top_sixth_route.rst`` (also the
partition's fourth route), ``signoff_lookup.rst``, ``signoff_top_second.rst``,
``signoff_top.rst``, ``signoff_top_eco.rst``, ``signoff_top_fourth.rst``, ``signoff_top_fifth.rst``,
``signoff_sixth.rst``, ``signoff_fill.rst``, ``release_1_0.rst``, ``bench_rtl.rst`` (the testbench's first run on the RTL),
``lookup_upright_place.rst``, ``lookup_upright_route.rst``, ``top_upright_route.rst``, ``release_1_1.rst``,
``lookup_boundary_route.rst``, ``top_boundary_route.rst``, ``release_1_2.rst`` and
``view_models.rst``. Pictures:
``pcl_lookup_place.png``, ``pcl_top_place.png``, ``pcl_lookup_route.png`` (fourth
route), ``pcl_top_route.png``, ``pcl_top_fourth_route.png``, ``pcl_top_fifth_route.png``
and ``pcl_top_sixth_route.png``, and for the second outline
``pcl_lookup_upright_place.png``, ``pcl_lookup_upright_congestion.png``,
``pcl_lookup_upright_route.png`` and ``pcl_top_upright_route.png``, and for the boundary
routes ``pcl_lookup_boundary_route.png`` and ``pcl_top_boundary_route.png``.
