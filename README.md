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

The design is at its trial netlist: full RTL, testbench, both levels
synthesized and placed on the planned floorplan at 87.5 MHz. It is not
signed off, and RTL freeze has not been declared.

## Targets and results

| target | specification | result | run |
|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C) | 87.5 MHz, setup uncertainty 0.35 ns, 5% derate | partition WNS +1.243 ns, top worst slack +0.127 ns, at placement with ideal clocks | lookup trial place, top trial place |
| hold, fast corner | 50 ps uncertainty | not measured (no clock tree yet) | none |
| APB and scan clocks | 50 MHz asynchronous, 25 MHz shift | constrained in `func` and `shift`; early constraint checks pass | `make check` |
| port budgets | 4.6 / 5.1 / 5.7 / 8 ns | in the SDC; partition budgets in `doc/budgets.rst` | `make check` (early) |
| throughput | 500 keys per 1000 cycles | 500 | testbench `test=workload` |
| lookup latency | at most 28 cycles | 27 (largest over all runs) | testbench, all runs |
| bus latency | exactly 6 cycles | 6 | testbench `test=bus` and others |
| outline | about 3 to 1 | 6970 x 2170 um, 3.21 to 1 | top trial place |
| partition utilization | 50% at RTL freeze | 28% (open) | lookup trial place |
| channels between instances | at most 40 um | 30.2 um | top trial place |
| routing layers | Metal5 in the partition, TopMetal1 at the top | as specified | floorplan check |
| static IR drop | 3% (2.0% partition, 1.0% top) | not analysed | none |
| cells | about 15,000 partition, 10,000 top | 10,925 and 5,909 placed | lookup and top trial place |

Run records are in `runs/`. Every timing figure rests on placement
parasitics and the SRAMs' own Liberty models, and the top's figures on
trial partition views from the placed partition, so all are estimates.

## Open items

- Partition utilization is 28% against 50%, since the logic came out at
  about 8,300 cells at synthesis against the planned 15,000. The outline, set now by the
  macro stack, is fixed at RTL freeze from the measured area.
- Clock trees, routing, GDS, a full sign-off run, flat timing per instance
  and the own sign-off scripts (scan shift simulation, four-state reset
  simulation, clock and TopMetal2 checks) are not done yet.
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
  run once on a broken database where it must fail) and the sign-off tool's
  early constraint check of both placed levels.
- `.ci/run` installs what the scripts need and calls `make check`.
