# OLOMAO-MPF

OLOMAO-MPF is the segment fanout block of an endcap muon trigger ASIC, built in ASAP7 at 1.0625 GHz.
Eight lane partitions (`olomao_lane`) each take the frames of one receive link, check and decode the
chamber segments, look every segment up in an ownership table and send one multicast copy of it to
the top (`olomao_mpf`). The top routes the copies through an 8-to-6 crossbar into six destinations,
each of which keeps the best eight copies of a frame in a two-port SRAM frame buffer and sends them,
with a trailer, to its transmitter once the frame closes. The design is specified in
[doc/specification.rst](doc/specification.rst) and [doc/interface.rst](doc/interface.rst).

<img src="doc/images/top_floorplan.png" width="300" alt="Top level floorplan: eight lanes in a row along the south edge; above them the strip with six frame buffer SRAMs at its north edge, each destination slice's registers in its own colour below its SRAM, the lane ports in white at the centre and the AXI slave in pink at the west end">

The picture is drawn from the top's final DEF of release 1.1.2 by `flow/floorplan_picture.py`: the lanes (grey
blocks), the SRAMs (blue), and the registers of each destination slice in a colour of its own, the lane ports in
white and the AXI slave in pink; wires and the supply mesh are left out.

**Status: not signed off.** The sign-off command gives SIGNOFF PASS at both levels, but the project's idle
power check misses its target (17.50% of full load against 15%). Release 1.1.2 is commit dd9edd0 for its
layouts and commit 2a4d38a for its bench.
It keeps the RTL of release 1.1.1, which mends four defects of release 1.1: the lock search that missed a header
after a stray sync word, the joint reset of a lane's FIFO that one side could take alone, the lane port in which
a destination that fell behind held every lane's copies to the other destinations, and the rx crossing bounds
that flat timing needs, now handed over in a constraints file of their own. The lane port holds 12 entries and
passes copies still blocked when its lane's next frame arrives. Release 1.1.2 lays out the top again with a port
buffer on `cfg_rst_n` and a rebalanced clock tree.

## Targets and results

Every figure comes from release 1.1.2: the sign-off command's runs of each level on the layouts of commit
dd9edd0 and the bench of commit 2a4d38a, and the project's own checks on their sign-off netlists and
parasitics.

| target | limit | result | run and commit |
|---|---|---|---|
| sign-off command, lane | SIGNOFF PASS | SIGNOFF PASS: 28 checks pass | whole run of the lane, commit f541431 |
| sign-off command, top | SIGNOFF PASS | SIGNOFF PASS: 30 checks pass | whole run of the top, commit 9f4a49d |
| core_clk setup at SS, with 5% OCV and 3% uncertainty | met | lane +39.1 ps; top +14.0 ps; flat +21.1 ps | sign-off of each level, flat timing, dd9edd0 |
| hold at SS, TT and FF, func | met | lane +6.4 ps (FF); top +4.5 ps (FF); flat +10.0 / +9.8 / +4.5 ps at SS / TT / FF | sign-off of each level, flat timing, dd9edd0 |
| hold at SS, TT and FF, shift | met | flat +10.0 / +9.8 / +4.5 ps at SS / TT / FF | flat timing, dd9edd0 |
| hold buffers by path kind | at most 8% of cell area per level | lane 2.17% (412 cells); top 1.67% (3,102: crossing 95, macro pin 35, scan 50, other 2,922) | hold-buffer table, dd9edd0 |
| clock skew, func | 80 ps per domain and level, 100 ps flat | core_clk 72.2 ps in the top, 14.1 ps in each lane, 72.2 ps flat; cfg_clk 16.0 ps flat; rx clocks 19.5 ps | clock tree check, dd9edd0 |
| clock skew, shift | 80 ps per level, 100 ps flat | scan_clk 72.2 ps in the top and 88.3 ps flat at SS | clock tree check, dd9edd0 |
| insertion delay at SS | core_clk 595 ps, cfg_clk 714 ps | 581.7 ps, 555.3 ps | clock tree check, dd9edd0 |
| idle standard-cell power | at most 15% of full load | 17.50% (4.218 mW against 24.109 mW), missed | idle power check, dd9edd0 |
| SLVT share | at most 25% of cells | lane 0%, top 4.15% | SLVT check, dd9edd0 |
| static IR drop | lane 1.0%, top 2.0% | lane 0.10%; top 0.61% (VDD), 0.50% (VSS) | sign-off of each level, dd9edd0 |
| kept copies at full load | 100% | 100% (FIGURE kept_copies_pct) | sign-off bench of the top, 2a4d38a |
| last word to last kept copy, no contention | at most 34 core cycles | 18 cycles (FIGURE latency_cycles) | sign-off bench of the top, 2a4d38a |
| mutants | 85% general, 70% control | top 29 of 30 and 17 of 20; lane 28 of 30 and 20 of 20 | sign-off benches of both levels, 2a4d38a |
| coverage | 90% of lines and branches | top 100% lines, 99.2% branches; lane 100% lines, 98.8% branches | the same runs |
| starting utilization | lane 58%, top 52% | lane 57.9%, top 51.6% | utilization check, dd9edd0 |
| size, synthesized | at most 1.5 times the setting of twice the planned size: lane 24,600, top 150,000 | lane 8,482 at TABLE_DEPTH 48; top 68,050 | synthesis at fd1ad23 (lane), sign-off size check at dd9edd0 (top) |
| outline | lane 3,011 um2, top 55,689 um2 | lane 3,010.6 um2, top 55,688.8 um2 | sign-off of each level, dd9edd0 |
| scan chains | none longer than the lane's longest | 38 chains, longest 1,336 flops (lane rx), top's 1,278; every chain shifts (38 of 38) | floorplan check and scan shift, dd9edd0 |

The die is 202.608 x 274.860 um. The run records are in [runs/](runs/), with the run table in
[runs/runs.csv](runs/runs.csv). [runs/signoff.csv](runs/signoff.csv) holds the figures that the sign-off
command's record check compares with, written by the `--record` runs of release 1.1.2.

## Release 1.1.2

The lane's layout is that of release 1.1.1, whose build is described in
[runs/release-1.1.1.rst](runs/release-1.1.1.rst). The top was laid out again by `make gds-top views-top`
on commit dd9edd0, in a build that holds the layouts of release 1.1.1. Its placement ran again, since the
settings file changed, and gave the same figures (worst setup slack 28.8 ps). The record is
[runs/release-1.1.2.rst](runs/release-1.1.2.rst). What is met and what is not:

- Sign-off: once the outline limits followed the outlines derived after the repairs, `make signoff-lane` and
  then `make signoff-top` ran whole on this build. The lane gave SIGNOFF PASS in 19 minutes and the top in 113,
  its levels check reading the lane's new report. Mutants: top 29 of 30 and 17 of 20, lane 28 of 30 and 20 of
  20. An earlier whole run of the top, under the frozen outline and with two stale pending rows, is described
  in the record too.
- Own checks: the bench runs with their gate checks and their comparison with every root gate held open (on the
  bench of commit 5c27e2a, which 2a4d38a merged unchanged), flat timing in both modes at SS, TT and FF, clock
  insertion and skew, the hold-buffer budget, SLVT, utilization, the scan shift of all 38 chains and the
  four-state check pass. The idle power check fails at 17.50% of full load.
- The tree stage of commit 9f4a49d, whose delay cells come from one procedure, was run again from the placed
  top and wrote the same database as that of commit dd9edd0.
- The bench is newer than the release's. Its `lock_loss` run now puts a segment word where lane 0's header
  belongs, and fails on lane 0's SEGMENTS when the lane takes that word as a slot. On commit 86b9815 the
  sign-off command's bench, coverage and mutant checks pass at both levels with it: mutants top 29 of 30 and 17
  of 20, lane 28 of 30 and 20 of 20 ([runs/bench-header-slot.rst](runs/bench-header-slot.rst)). The gate-level
  runs and the own checks that simulate were not run with it.

## What is open

- Idle power. It misses its target: 17.50% of full load on release 1.1.2, against 23.38% on release 1.1, with
  the change not split by group ([runs/idle-power.rst](runs/idle-power.rst), section Release 1.1.2). The first
  attempt toward 15% gave 18.96% at the clock tree stage on release 1.1 (commit 155682c, section First attempt),
  and the work toward the target was not taken up again after the defects were mended.
- `make signoff` was not run from a clean checkout on release 1.1.2. The sign-off runs above read a build that
  holds the lane's layout of release 1.1.1 and the top's of commit dd9edd0, and the tree stage was repeated once
  from that build's placement.
- In shift mode the lanes' receive registers come 40 to 65 ps ahead of their core registers at SS. The tree
  stage aims each lane's `scan_clk` pin with the rx tree of the lane's view, which is taken from the `rx_clk`
  pin and is 53 ps longer than the rx tree below the `scan_clk` pin. The flat skew of 88.3 ps meets its limit,
  and no layout was run to close the gap ([runs/release-1.1.2.rst](runs/release-1.1.2.rst), section Scan
  clock aim in shift).
- A lane that is enabled but silent makes every frame close at its deadline, and the next frame's copies then
  fill the lane ports and pass on full: 2.2% of the copies in the rate model at DEADLINE 24, against 0.01% with
  the six-entry port. The integration notes ask for such a lane's bit in CONTROL to be cleared (design review
  F1).
- The trailer's dropped field does not count copies that a lane port passes without a grant, which count in
  COPIES_DROPPED only (design review F5).
- The pipeline model's lane port holds three entries, so no copy passes on the flag that follows a pass on full,
  and no pass on full meets back-pressure, a CONTROL write or a failed frame in its runs
  ([doc/protocol_models.rst](doc/protocol_models.rst), section Runs).
- The lane's mutant check leaves the two carry terms of the 32-bit event counters, which no short run reaches.
- The SRAM's power and timing come from its typical-only view and the fixed 4 mW, so the drop and the paths at
  the SRAM pins are estimates.
- The sign-off command's DRC deck runs on a sample of each die's 10 um windows, which it draws. The other windows
  were not checked.
- The top's drop holds for the bump array that the integration notes state; another array must be analysed
  again.
- The bench does not compare the bunch timer's bunch number with the lanes' once frames close on the lanes'
  ends, so a timer that missed a strobe would be caught only by the timer gate's check.
- Where a run predicts some frames only loosely, as `lock_loss` does, it checks COPIES_DROPPED as a range, so
  one extra copy that a lane sends with the tag of a closed frame is dropped as older without a destination
  check failing. A lane that took a header word as a slot is caught there only by its SEGMENTS count
  ([runs/bench-header-slot.rst](runs/bench-header-slot.rst)).

## RTL freeze

The RTL was frozen at commit 356b15b. Every change since has a reason from a report, a review or a failing
test, listed in [runs/rtl-freeze.rst](runs/rtl-freeze.rst): the top's scan ports for its split chains, the
root clock gates for idle power, the bunch timer's among them, and the mends of release 1.1.1 (the lock search,
the lane's joint reset and the lane port of 12 entries).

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
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty, netlist, SPEF, stand-alone SDC per mode, the exceptions that flat timing of both levels adds in functional mode, hold-buffer table) with a manifest |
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
