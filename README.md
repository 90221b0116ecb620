# OLOMAO-MPF

OLOMAO-MPF is the segment fanout block of an endcap muon trigger ASIC, built in ASAP7 at 1.0625 GHz.
Eight lane partitions (`olomao_lane`) each take the frames of one receive link, check and decode the
chamber segments, look every segment up in an ownership table and send one multicast copy of it to
the top (`olomao_mpf`). The top routes the copies through an 8-to-6 crossbar into six destinations,
each of which keeps the best eight copies of a frame in a two-port SRAM frame buffer and sends them,
with a trailer, to its transmitter once the frame closes. The design is specified in
[doc/specification.rst](doc/specification.rst) and [doc/interface.rst](doc/interface.rst).

<img src="doc/images/top_floorplan.png" width="300" alt="Top level floorplan: eight lanes in a row along the south edge; above them the strip with six frame buffer SRAMs at its north edge, each destination slice's registers in its own colour below its SRAM, the lane ports in white at the centre and the AXI slave in pink at the west end">

The picture is drawn from the top's final DEF of release 1.0 by `flow/floorplan_picture.py`: the lanes (grey blocks), the
SRAMs (blue), and the registers of each destination slice in a colour of its own, the lane ports in white and
the AXI slave in pink; wires and the supply mesh are left out.

**Status: not signed off.** Release 1.0 is commit 160fa57. Built by `make signoff` from a clean checkout, both
levels give SIGNOFF PASS and every project check passes except idle power, which is 24.73% of full load against
the 15% limit after two of the three attempts that the closure allows ([runs/release-1.0.rst](runs/release-1.0.rst)).

## Targets and results

Every figure comes from the release build of commit 160fa57 (*Release 1.0*): the sign-off command's whole run of
each level, and the project's own checks on the sign-off netlists and parasitics of both levels.

| target | limit | result | run and commit |
|---|---|---|---|
| sign-off command, lane and top | SIGNOFF PASS | SIGNOFF PASS at both levels, in the whole run and with `--release` | sign-off of each level, 160fa57 |
| core_clk setup at SS, with 5% OCV and 3% uncertainty | met | lane +29.8 ps, top +20.1 ps; flat +17.2 ps | sign-off of each level, flat timing, 160fa57 |
| hold at SS, TT and FF, func | met | lane +6.8 ps, top +19.3 ps (FF); flat +14.3 / +12.3 / +6.8 ps at SS / TT / FF | sign-off of each level, flat timing, 160fa57 |
| hold at SS, TT and FF, shift | met | both levels pass in sign-off; flat +14.3 / +12.3 / +6.8 ps at SS / TT / FF | sign-off, flat timing, 160fa57 |
| hold buffers by path kind | at most 8% of cell area per level | lane 1.38% (267 cells); top 1.84% (3,017: crossing 20, macro pin 498, scan 1,746, other 753) | hold-buffer table, 160fa57 |
| clock skew, func | 80 ps per domain and level, 100 ps flat | worst at SS: core_clk 61.3 ps in the top and flat, cfg_clk 39.8 ps flat, rx clocks 10.4 ps | clock tree check, 160fa57 |
| clock skew, shift | 80 ps per level, 100 ps flat | scan_clk at SS 66.2 ps in the top and flat, 35.8 ps in the worst lane; TT 45.6 ps, FF 44.7 ps flat | clock tree check, 160fa57 |
| insertion delay at SS | core_clk 595 ps, cfg_clk 714 ps | 571.9 ps, 549.6 ps | clock tree check, 160fa57 |
| idle standard-cell power | at most 15% of full load | 24.73% (5.251 mW against 21.236 mW), missed | idle power check, 160fa57 |
| SLVT share | at most 25% of cells | lane 0%, top 10.2% | SLVT check, 160fa57 |
| static IR drop | lane 1.0%, top 2.0% | lane 0.13%, top 0.57% | sign-off of each level, 160fa57 |
| kept copies at full load | 100% | 100% (FIGURE kept_copies_pct) | bench workload run in the top's sign-off, 160fa57 |
| last word to last kept copy, no contention | at most 34 core cycles | 18 cycles (FIGURE latency_cycles) | bench latency run in the top's sign-off, 160fa57 |
| mutants | 85% general, 70% control | top 29 of 30 and 17 of 20; lane 27 of 30 and 19 of 20 | sign-off of each level, 160fa57 |
| coverage | 90% of lines and branches | top 100% lines, 99.2% branches; lane 100%, 98.7% | sign-off of each level, 160fa57 |
| starting utilization | lane 58%, top 52% | lane 58.4%, top 51.6% | utilization check, 160fa57 |
| size, synthesized | at most 1.5 times the setting of twice the planned size: lane 24,600, top 150,000 | lane 8,338 at TABLE_DEPTH 48; top 50,237 | sign-off of each level, 160fa57 |
| outline at RTL freeze | lane 2,949 um2, top 48,250 um2 | lane 2,948.8 um2, top 48,249.1 um2 | sign-off of each level, 160fa57 |
| scan chains | none longer than the lane's longest | 35 chains, longest 1,322 flops (lane rx), top's 1,214; every chain shifts | floorplan check and scan shift, 160fa57 |

The die is 202.608 x 238.140 um. The run records are in [runs/](runs/), with the run table in
[runs/runs.csv](runs/runs.csv). [runs/signoff.csv](runs/signoff.csv) holds the figures that the sign-off
command's record check compares with, recorded on the closure layouts of commit 3f993c5; both release runs
stayed within its 2%.

## Release 1.0

Release 1.0 is commit 160fa57. `make signoff` ran on a fresh clone of it with an empty build folder and an empty
HOME, then `signoff run --release` on both levels and `make handoff` in the same build. The lane's layout is the
same, byte for byte, as that of the closure layouts of commit 3f993c5. What is signed off and what is not:

- Signed off by the command: both levels, SIGNOFF PASS, with the lock, bench, coverage, mutants, equivalence,
  crossings, timing in both modes at SS and FF, electrical rules, IR drop, DRC and LVS.
- Met in the project's own checks: flat timing in both modes at SS, TT and FF, the clock tree limits of every
  domain, the hold-buffer budget, SLVT, utilization, scan shift of all 35 chains and the four-state check.
- Open: idle standard-cell power, 24.73% against 15%. In the breakdown of the first attempt the combinational
  logic and the registers took 2.8 mW in idle, 13% of full load, which leaves about 0.4 mW for every clock tree
  of the block. A change of the clock trees alone cannot reach the limit, and the third attempt is an RTL change
  ([runs/idle-power.rst](runs/idle-power.rst)).

## What is open

- Idle power, as above. It stands in `signoff/pending` with its figure.
- The top's scan hold buffers (1,746 of its 3,017) are the largest kind: the root gates put consecutive flops of
  a chain under different gates, whose branches arrive apart ([runs/scan.rst](runs/scan.rst)).
- The SRAM's power and timing come from its typical-only view and the fixed 4 mW, so the drop and the paths at
  the SRAM pins are estimates.
- The sign-off command's DRC deck runs on a sample of each die's 10 um windows, which it draws: in the release
  runs 101 of the top's 504 and 36 of the lane's 39. The other windows were not checked.
- The top's drop holds for the bump array that the integration notes state; another array must be analysed
  again.
- Mutants that survive the bench, within the limits but each a test still owed: in the lane, an inverted clock
  at the cfg root gate's status synchronizer, two carry terms of the event counters and a stuck candidate bit of
  the aligner; in the top, a stuck stale-frame flag, one bit of a saturating constant, the deadline's lower lag
  bound, and `dst_valid` stuck at 1 in destination 5's slice gate enable. The last one holds a root gate open,
  which the duty bound of the idle stretch should catch; why the mutant runs did not fail on it was not looked
  into.

## RTL freeze

The RTL was frozen at commit 356b15b. Every change since has a reason from a report, a review or a failing
test, listed in [runs/rtl-freeze.rst](runs/rtl-freeze.rst): the top's scan ports for its split chains, and the
root clock gates for idle power.

## Building and testing

The project needs the installed sign-off command `signoff`, the ASAP7 platform of the
OpenROAD flow scripts (`$FLOW_HOME`), Verilator, OpenROAD, Python 3 and the four tools that
[tools/README.rst](tools/README.rst) names, with the step that each of them runs.

| command | what it does |
|---|---|
| `make test` | the CI checks: lock, bench, coverage and mutants, model unit tests, the lane through placement with its floorplan check, equivalence, and early sign-off of both levels |
| `make signoff` | both levels from a clean checkout to GDS and hand-off views, the sign-off command on each, and the project's own checks |
| `make sim` | every testbench run, with the root gate checks |
| `make sim-gates-open`, `make sim-checks-bad` | the port traces with every root gate held open against the normal build, and each gate check on its fault |
| `make power-breakdown` | idle and full-load power split by level, clock domain and group |
| `make model` | the protocol models (outside CI) |
| `make rate-model` | the rate model (outside CI) |
| `make place-lane place-top images` | both levels through placement, and their pictures |
| `make own-checks`, `make own-checks-bad` | the project's own checks on the sign-off outputs, and each one on the bad case that it must fail |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty, netlist, SPEF, stand-alone SDC per mode, hold-buffer table) with a manifest |
| `make bump-sources` | the supply sources of the top's sign-off configuration, from the bump array and the floorplan |

`make test` is what `.ci/run` calls. Outputs go under `build/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench and simulation models of the frame RAM and clock gate |
| `model/` | Python reference model, rate model and protocol models |
| `constraints/` | SDC of each level and mode |
| `flow/` | floorplan, pins, power grid, scan and placement scripts |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools |
| `signoff/` | sign-off configurations, the specification's locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, verification plan |
| `runs/` | run table and run records |
| `tests/` | inputs written by the project (`tests/cases/`) |
