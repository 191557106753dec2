# Muscidae-PCL

Muscidae-PCL is the multi-tenant crossproduct packet classifier of a 24-port
gigabit firewall, in IHP SG13G2 at 87.5 MHz. A hardened lookup partition,
`pcl_lookup`, is placed four times in a row under the top level `pcl_top`.
Each instance takes headers from six ports, extracts the IPv4 five-tuple,
looks up thirteen 8-bit chunks in field tables and reduces the class IDs in
three crossproduct phases, with three 2048x64 SRAMs each. The top holds the
final crossproduct and action tables that the four instances share, the
write engine that rebuilds tables in shadow banks, the APB register block on
its own clock and the outer stages of the packet-buffer write bus. The
specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`.

![pcl_top after trial placement](runs/pcl_top_place.png)

The routed partition is in `runs/pcl_lookup_route.png`.

The design is past its trial netlist: full RTL and testbench, both levels
placed on the planned floorplan at 87.5 MHz, and the partition routed to GDS
with one whole sign-off run (SIGNOFF FAIL, three checks open). The top's
first route was still running when this was written. The design is not
signed off, and RTL freeze has not been declared.

## Targets and results

| target | specification | result | run |
|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C) | 87.5 MHz, setup uncertainty 0.35 ns, 5% derate | partition +1.111 ns (sign-off, extracted); top +0.127 ns at placement | lookup first route, top trial place |
| hold, every corner | 50 ps uncertainty | partition +0.040 ns (sign-off); top not yet routed | lookup first route |
| partition DRC and LVS | no marker, no waiver | 0 markers, LVS clean | lookup first route |
| APB and scan clocks | 50 MHz asynchronous, 25 MHz shift | constrained in `func` and `shift`; early constraint checks pass | `make check` |
| port budgets | 4.6 / 5.1 / 5.7 / 8 ns | in the SDC; partition budgets in `doc/budgets.rst` | `make check` (early) |
| throughput | 500 keys per 1000 cycles | 500 | testbench `test=workload` |
| lookup latency | at most 28 cycles | 27 (largest over all runs) | testbench, all runs |
| bus latency | exactly 6 cycles | 6 | testbench `test=bus` and others |
| outline | about 3 to 1 | 6970 x 2170 um, 3.21 to 1 | top trial place |
| partition utilization | 50% at RTL freeze | 28% (open) | lookup trial place |
| channels between instances | at most 40 um | 30.2 um | top trial place |
| routing layers | Metal5 in the partition, TopMetal1 at the top | as specified | floorplan check |
| static IR drop | 3% (2.0% partition, 1.0% top) | partition 0.096% fed at its pins; top not analysed | lookup first route |
| cells | about 15,000 partition, 10,000 top | 10,925 and 5,909 placed | lookup and top trial place |

Run records are in `runs/`. Every timing figure rests on placement
parasitics and the SRAMs' own Liberty models, and the top's figures on
trial partition views from the placed partition, so all are estimates.

## Open items

- Partition utilization is 28% against 50%, since the logic came out at
  about 8,300 cells at synthesis against the planned 15,000. The outline, set now by the
  macro stack, is fixed at RTL freeze from the measured area.
- The partition's sign-off run leaves routing (bus jogs on TopMetal1 over
  SRAM B), electrical (one SRAM address slew, three scan ports without a
  buffer) and record open, each in `signoff/pending`.
- The top's routing, its sign-off run, flat timing per instance at both
  corners, the budget revision and the clock slew and skew checks of our own
  are not done yet.
- The bus band is 360 um, twice the plan's 180 um (see the partition
  placement record).
- Mutant survivors are listed in `runs/bench_rtl.rst`.
- Items that are known to miss stand in `signoff/pending`.

## Building and testing

Tools: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, KLayout, the IHP SG13G2 kit (`$PDK_ROOT`), and the
`signoff` command, which is the project's sign-off and is needed for the
checks below.

- `make` builds both levels through placement into `build/`.
- `make check` is the test command. It runs the sign-off tool's lock,
  design, bench, coverage and mutant checks on both levels, the partition
  flow through placement with its own checks, the top through placement,
  the floorplan and scan target check (`scripts/check_floorplan.tcl`, also
  run once on a broken database where it must fail), the sign-off tool's
  early constraint check of both placed levels, the four-state reset
  simulation (`make xcheck`) and the scan shift simulation through every
  chain of both placed netlists (`make scan-shift`), each also run on a
  broken copy where it must fail.
- `make signoff` rebuilds both levels to GDS and runs the sign-off tool on
  each, with the own checks. It takes hours and runs outside CI.
- `.ci/run` installs what the scripts need and calls `make check`.
