# OLOMAO-MPF

OLOMAO-MPF is the segment fanout block of an endcap muon trigger ASIC, built in ASAP7 at 1.0625 GHz.
Eight lane partitions (`olomao_lane`) each take the frames of one receive link, check and decode the
chamber segments, look every segment up in an ownership table and send one multicast copy of it to
the top (`olomao_mpf`). The top routes the copies through an 8-to-6 crossbar into six destinations,
each of which keeps the best eight copies of a frame in a two-port SRAM frame buffer and sends them,
with a trailer, to its transmitter once the frame closes. The design is specified in
[doc/specification.rst](doc/specification.rst) and [doc/interface.rst](doc/interface.rst).

<img src="doc/images/top_floorplan.png" width="300" alt="Top level floorplan: eight lanes in a row along the south edge; above them the strip with six frame buffer SRAMs at its north edge, each destination slice's registers in its own colour below its SRAM, the lane ports in white at the centre and the AXI slave in pink at the west end">

The picture is drawn from the top's final DEF of release 1.1 by `flow/floorplan_picture.py`: the lanes (grey blocks), the
SRAMs (blue), and the registers of each destination slice in a colour of its own, the lane ports in white and
the AXI slave in pink; wires and the supply mesh are left out.

**Status: not signed off.** Release 1.1 is commit 4bb9762, with its sign-off figures recorded in commit c9fc45c.
Built by `make signoff` from a clean checkout, both levels passed every check of the sign-off command but the
record check, which held the figures of older layouts; with the figures recorded, both give SIGNOFF PASS, also
with the release bars. Every project check passes except idle power, which is 23.38% of full load against the
15% limit after the three attempts that the closure allows ([runs/release-1.1.rst](runs/release-1.1.rst)).
Since then the main line carries most of a reviewed plan for release 1.2. Its first attempt, judged at the
clock tree stage, gave 18.96% of full load in idle against the 15% limit, and on its final layout the top's
registers reach 633 ps against the 595 ps insertion limit (see What is open), so release 1.1 stays the layout
that the figures below describe.

## Targets and results

Every figure comes from the release build of commit 4bb9762 (*Release 1.1*): the sign-off command's runs of
each level, and the project's own checks on the sign-off netlists and parasitics of both levels.

| target | limit | result | run and commit |
|---|---|---|---|
| sign-off command, lane and top | SIGNOFF PASS | SIGNOFF PASS at both levels with `--record` and with `--release`; the first run of each failed only its record check, against figures of older layouts | sign-off of each level, 4bb9762 |
| core_clk setup at SS, with 5% OCV and 3% uncertainty | met | lane +28.8 ps, top +35.4 ps; flat +29.5 ps | sign-off of each level, flat timing, 4bb9762 |
| hold at SS, TT and FF, func | met | lane +6.9 ps, top +4.4 ps (FF); flat +23.7 / +15.1 / +4.4 ps at SS / TT / FF | sign-off of each level, flat timing, 4bb9762 |
| hold at SS, TT and FF, shift | met | both levels pass in sign-off; flat +23.7 / +15.1 / +4.4 ps at SS / TT / FF | sign-off, flat timing, 4bb9762 |
| hold buffers by path kind | at most 8% of cell area per level | lane 1.38% (266 cells); top 0.52% (642: crossing 52, macro pin 134, scan 35, other 421) | hold-buffer table, 4bb9762 |
| clock skew, func | 80 ps per domain and level, 100 ps flat | worst at SS: core_clk 71.5 ps in the top and flat, cfg_clk 20.8 ps flat, rx clocks 9.3 ps | clock tree check, 4bb9762 |
| clock skew, shift | 80 ps per level, 100 ps flat | scan_clk at SS 71.5 ps in the top, 86.1 ps flat, 48.5 ps in the worst lane; TT 53.8 ps, FF 48.1 ps flat | clock tree check, 4bb9762 |
| insertion delay at SS | core_clk 595 ps, cfg_clk 714 ps | 551.5 ps, 540.5 ps | clock tree check, 4bb9762 |
| idle standard-cell power | at most 15% of full load | 23.38% (4.953 mW against 21.185 mW), missed | idle power check, 4bb9762 |
| SLVT share | at most 25% of cells | lane 0%, top 13.5% | SLVT check, 4bb9762 |
| static IR drop | lane 1.0%, top 2.0% | lane 0.08%, top 0.57% | sign-off of each level, 4bb9762 |
| kept copies at full load | 100% | 100% (FIGURE kept_copies_pct) | bench workload run in the top's sign-off, 4bb9762 |
| last word to last kept copy, no contention | at most 34 core cycles | 18 cycles (FIGURE latency_cycles) | bench latency run in the top's sign-off, 4bb9762 |
| mutants | 85% general, 70% control | top 29 of 30 and 17 of 20; lane 27 of 30 and 19 of 20 | sign-off of each level, 4bb9762 |
| coverage | 90% of lines and branches | top 100% lines, 99.2% branches; lane 100%, 98.7% | sign-off of each level, 4bb9762 |
| starting utilization | lane 58%, top 52% | lane 58.4%, top 51.7% | utilization check, 4bb9762 |
| size, synthesized | at most 1.5 times the setting of twice the planned size: lane 24,600, top 150,000 | lane 8,338 at TABLE_DEPTH 48; top 50,607 | sign-off of each level, 4bb9762 |
| outline at RTL freeze | lane 2,949 um2, top 48,250 um2 | lane 2,948.8 um2, top 48,249.1 um2 | sign-off of each level, 4bb9762 |
| scan chains | none longer than the lane's longest | 35 chains, longest 1,322 flops (lane rx), top's 1,214; every chain shifts | floorplan check and scan shift, 4bb9762 |

The die is 202.608 x 238.140 um. The run records are in [runs/](runs/), with the run table in
[runs/runs.csv](runs/runs.csv). [runs/signoff.csv](runs/signoff.csv) holds the figures that the sign-off
command's record check compares with, written by the `--record` runs of release 1.1.

## Release 1.1

`make signoff` ran on a fresh clone of commit 4bb9762 with an empty build folder and an empty HOME, then, in the
same build, the sign-off command with `--record` and with `--release` on both levels. Release 1.0 (commit 160fa57,
[runs/release-1.0.rst](runs/release-1.0.rst)) is the build before the third idle power attempt. What is signed off
and what is not:

- Signed off by the command: both levels, SIGNOFF PASS, with the lock, bench, coverage, mutants, equivalence,
  crossings, timing in both modes at SS and FF, electrical rules, IR drop, DRC and LVS.
- Met in the project's own checks: flat timing in both modes at SS, TT and FF, the clock tree limits of every
  domain, the hold-buffer budget, SLVT, utilization, scan shift of all 35 chains and the four-state check.
- Open: idle standard-cell power, 23.38% against 15%, after three attempts: root gates near the roots, fewer
  balance chains on the top's free trunk, and a root gate for the bunch timer with delay cells in the balance
  chains. Registers and combinational logic alone take 13.2% of full load in idle, and the rest is held up by
  the architecture rather than the trees: each lane's receive side sees every word, and each lane's end marker
  wakes its core gate, its lane port and every destination's frame gate in every crossing
  ([runs/idle-power.rst](runs/idle-power.rst)).

## What is open

- Idle power, as above. It stands in `signoff/pending` with its figure. A budget on release 1.1's sign-off data
  puts eleven changes (CRC data term, FIFO write data and write root gate, free clock branches, the lanes' cfg
  clock gated in the top, lane ends apart from the frame state and the port queue, the slice split, gates up the
  trunk, leakage, the write pointer synchronizer's gate) at 2.92 mW against the 3.0 mW budget, and the work
  toward release 1.2 goes on with them ([runs/idle-power.rst](runs/idle-power.rst), section Budget for release
  1.2).
- The top's hold buffers fell from 3,017 to 642 because the repair after detailed routing did not repeat the
  burst of 2,492 buffers that it made in release 1.0. The burst came back in a trial build after release 1.1
  (2,142 cells for 12 endpoints), where the route stage's new stop caught it: the router's hold repair also
  keeps slack in hand at endpoints that meet the margin, and it now repairs only those that miss it (6 cells in
  the same trial). Why its reserve reached so many drivers in those two builds was not looked into further
  ([runs/hold-burst.rst](runs/hold-burst.rst)).
- The SRAM's power and timing come from its typical-only view and the fixed 4 mW, so the drop and the paths at
  the SRAM pins are estimates.
- The sign-off command's DRC deck runs on a sample of each die's 10 um windows, which it draws. The other windows
  were not checked.
- The top's drop holds for the bump array that the integration notes state; another array must be analysed
  again.
- Mutants that survive the bench, within the limits but each a test still owed: in the lane, an inverted clock
  at the cfg root gate's status synchronizer, two carry terms of the event counters and a stuck candidate bit of
  the aligner; in the top, a stuck stale-frame flag, one bit of a saturating constant, the deadline's lower lag
  bound, and `dst_valid` stuck at 1 in a destination's slice gate enable (the mutant run of release 1.1; that
  gate is now the readout gate). The last one holds a slice gate open,
  and the project's own runs catch it: with the term held at 1 in a copy of the RTL, `make sim-latency` failed on
  the duty bound of every slice gate (100% against 35%). The sign-off command's bench cannot, since its bench may
  not reach inside the design and the root gate checks are bound in only for `make sim`.
- The bench does not compare the bunch timer's bunch number with the lanes' once frames close on the lanes'
  ends, so a timer that missed a strobe would be caught only by the timer gate's check.
- The changes made since release 1.1 for the idle power plan pass the bench, the gate checks, the trace
  comparison with every gate held open and the floorplan check: the CRC held over leading empty slots, the
  FIFO write data mask and write root gate, the destinations' end gates, the lanes' cfg clock gated in the top
  (with each lane's own cfg root gate removed), the destination's slice split into a sort and a readout gate,
  the lanes' free clock branches of delay cells, the SRAM clock taps tried one by one, the top's leakage
  stage, the routed hold repair limited to failing ends, and the review points of the top's clock tree stage.
  Their first attempt, judged at the clock tree stage with `make power-cts` (commit 155682c), gave 18.96%
  (4.049 against 21.366 mW, estimated wires), against 20.09% for the second trial build at the same stage. The
  gates saved about 0.37 mW where they act, and the free clock trunks, rebuilt on the new placement, took back
  about 0.14 mW. The free trunks of the lanes' core and receive trees and of the top's core tree now carry
  1.21 mW of the 4.05 mW, against 0.70 mW in the budget. The port's tagged end registers were built but held back, since they put the top's starting
  utilization over its target; gates up the trunk need a lane pin that the lane's area does not leave; the
  write pointer synchronizer's gate was dropped after its review found a serious fault
  ([runs/idle-power.rst](runs/idle-power.rst), sections Why the trials missed the insertion limit and First
  attempt).
- Insertion: the tree builder balances every register of the block to its longest branches, the lanes' pins
  with their own trees and the destinations' two-gate regions, so one more level in a lane's tree moves the
  whole block. In the first attempt the top's registers reach 593 ps at SS at the tree stage and 633 ps on the
  final layout (commit 829fc57, the flow's own figures), against the 595 ps limit.

## RTL freeze

The RTL was frozen at commit 356b15b. Every change since has a reason from a report, a review or a failing
test, listed in [runs/rtl-freeze.rst](runs/rtl-freeze.rst): the top's scan ports for its split chains, and the
root clock gates for idle power, the bunch timer's among them.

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
| `make power-budget` | the idle window split by unit, net, threshold voltage and clock branch, for the power budget |
| `make power-cts` | idle and full-load power on the clock tree stage's netlists with estimated wires, to judge an attempt before routing |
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
