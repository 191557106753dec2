=========================
Flat timing per instance
=========================

We time ``pcl_top`` flat, with ``u_lookup0`` to ``u_lookup3`` linked to the
routed partition netlist instead of its Liberty view, and with extracted
parasitics on both levels. The run answers two questions at each corner: does
the whole design meet setup and hold, and does the top give every instance
what the partition's budgets in ``flow/lookup/budgets.tcl`` promised.

::

    make flat-timing             # slow and fast, reports in build/flat-timing/
    make flat-timing-negative    # one run on a budget file that must fail

Each corner runs in its own ``sta`` session, so that no view or annotation of
one corner leaks into the other.

=======  ==========================  =====================
corner   standard cells              SRAMs
=======  ==========================  =====================
slow     ``slow_1p08V_125C``         ``slow_1p08V_125C``
fast     ``fast_1p32V_m40C``         ``fast_1p32V_m55C``
=======  ==========================  =====================

The kit has no -55 C standard-cell library, so the fast corner takes the
-40 C one, as the platform does.


Inputs
======

==========================  ==================================================
variable                    default
==========================  ==================================================
``FLAT_TOP_NETLIST``        ``build/top-eco/.../pcl_top/base/6_final.v``
``FLAT_LOOKUP_NETLIST``     ``build/lookup/.../pcl_lookup/base/6_final.v``
``FLAT_SPEF``               ``build/views``, with ``pcl_top_CORNER.spef``
                            and ``pcl_lookup_CORNER.spef``
``FLAT_BUDGETS``            ``flow/lookup/budgets.tcl``
==========================  ==================================================

The parasitics are the hand-off views of ``make views``. Both levels are
extracted with the kit's rules, and the slow and fast files take 12% more and
less capacitance, as the sign-off command's corners do.

The make targets stop if one of the six design files is missing. Each can be
set on the make command line.


Session
=======

- The libraries of the corner, then both netlists, linked as ``pcl_top``. A
  link warning fails the run, and every pin of the four instances must be
  connected.
- The routed netlists leave out the antenna diodes, while the extraction keeps
  each diode pin as a node of its net. A diode between the driver and the loads
  would cut the loads behind it off their parasitics, so every diode named in a
  SPEF is added to the netlist before the SPEF is read.
- The top SPEF first, then the partition SPEF once per instance with
  ``read_spef -path``. The partition's part of each boundary net is then joined
  to the top's part at the instance pin. In the other order the top's nets
  replace it. Any SPEF warning fails the run, and so does a driver without
  parasitics that has a load.
- ``scan_en`` and ``test_mode`` are held at 0, as the partition's sign-off does
  with ``SIGNOFF_MODE``.
- ``flow/top/func.sdc`` with ``clock_tree_built`` set. In the top's own flow the
  partitions are macros, so ``at_mean_arrival`` averages over the top's
  registers only. The flat session narrows the register list the same way while
  the SDC is read. Otherwise about 7,000 partition registers would move the
  top's reference.


Used delays
===========

Every figure counts from the mean clock arrival over the registers of that
instance, with each register midway between its early and late arrival, as
``at_mean_arrival`` takes it. The hierarchical pin lies on a wire, so we bound
its time from the side that is pessimistic for each check.

=======  =========  ============================================================
pin      check      figure
=======  =========  ============================================================
input    setup      latest arrival at the partition cells that the pin drives
input    hold       earliest arrival at the driver outside the partition
output   setup      period - setup uncertainty - required time at the
                    partition's driver
output   hold       hold uncertainty - hold required time at the partition's
                    driver
=======  =========  ============================================================

The required times count only the loads outside the instance. A group passes
when its largest used delay is within the budget, its smallest early delay is
at least the group's early budget (the partition's minimum delay, shown in
the ``least`` column), and the flat setup and hold slack
through its pins are positive. ``rst_n`` has no early bound, because the
partition does not check it for hold.

With ``scan_en`` and ``test_mode`` at 0 no path runs through those two pins.
Their rows are timed in a second pass with both free, as the partition's flow
times them against their budget.


Results per instance
====================

``make flat-timing-tables FLAT_RUN="..."`` writes the tables below from the
last run's reports, with the run named in ``FLAT_RUN``.

.. include:: flat_timing_instances.rst


Trial runs
==========

Until the top is routed, a netlist and placement parasitics can be written
from its clock-tree database and used in their place::

    TRIAL_ODB=... TRIAL_LOOKUP_LIB=.../pcl_lookup_slow.lib TRIAL_NETLIST=... TRIAL_SPEF=... \
      openroad -exit -no_init -no_splash scripts/flat_timing/trial_views.tcl

Such a run shows where the budgets stand, but it is not a sign-off. The
script also runs without ``FLAT_TOP_SPEF`` and then always fails, since the
top's nets and clock tree have no parasitics.


Limits
======

- The corners scale the extracted capacitance only. Resistance is the same
  at both.
- The used delays do not compare the slew at the boundary with the partition's
  ``sg13g2_buf_4`` driver, and the early delay of an input gives no credit for
  that driver's delay.
- The 5% late derate on the top's clock tree reaches the used delays of the
  inputs in full, since the top's port delays count from the late arrival at
  its reference register.
