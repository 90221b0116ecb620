# OLOMAO-MPF

OLOMAO-MPF is the segment fanout block of an endcap muon trigger ASIC, built in ASAP7 at 1.0625 GHz.
Eight lane partitions (`olomao_lane`) each take the frames of one receive link, check and decode the
chamber segments, look every segment up in an ownership table and send one multicast copy of it to
the top (`olomao_mpf`). The top routes the copies through an 8-to-6 crossbar into six destinations,
each of which keeps the best eight copies of a frame in a two-port SRAM frame buffer and sends them,
with a trailer, to its transmitter once the frame closes. The design is specified in
[doc/specification.rst](doc/specification.rst) and [doc/interface.rst](doc/interface.rst).

<img src="doc/images/top_floorplan.png" width="300" alt="Top level floorplan: eight lanes in a row along the south edge; above them the strip with six frame buffer SRAMs at its north edge, each destination slice's registers in its own colour below its SRAM, the lane ports in white at the centre and the AXI slave in pink at the west end">

The picture is drawn from the top's final DEF of release 1.1.1 by `flow/floorplan_picture.py`: the lanes (grey
blocks), the SRAMs (blue), and the registers of each destination slice in a colour of its own, the lane ports in
white and the AXI slave in pink; wires and the supply mesh are left out.

**Status: not signed off.** Release 1.1.1 is commit 4abadcc for its layouts and commit 75a042c for the checks
that ran on them (the commits between change only the bench and documents). It mends four defects of release
1.1: the lock search that missed a header after a stray sync word, the joint reset of a lane's FIFO that one
side could take alone, the lane port in which a destination that fell behind held every lane's copies to the
other destinations, and the rx crossing bounds that flat timing needs, now handed over in a constraints file
of their own. The lane port now holds 12 entries and passes copies still blocked when its lane's next frame
arrives, and both levels outgrew the outlines frozen at RTL freeze, so their derived outlines stand against
the frozen limits in `signoff/pending` (see What is open).

## Targets and results

Every figure comes from release 1.1.1: the sign-off command's runs of each level on the layouts of commit
4abadcc, and the project's own checks on their sign-off netlists and parasitics.

| target | limit | result | run and commit |
|---|---|---|---|
| sign-off command, lane | SIGNOFF PASS | SIGNOFF FAIL: 25 checks pass; mutants (80%) and the record check fail, and the outline goal is pending | sign-off of the lane, layout 4abadcc, checks 75a042c |
| sign-off command, top | SIGNOFF PASS | not judged whole: the full run was killed for memory with other runs beside it. In partial runs placement, size, structure, grid, crossings, RTL comparison, equivalence, LVS, macros, parasitics, corners, slack (45 of 45) and routing pass, and electrical fails on one port (`cfg_rst_n` has no port buffer); lock, design, bench, coverage and mutants pass on the bench of twelve runs; power, IR drop and DRC did not finish | partial runs of the top, layout 4abadcc; bench checks c4a5f9e |
| core_clk setup at SS, with 5% OCV and 3% uncertainty | met | lane +39.1 ps; top +12.8 ps (flow); flat +6.0 ps | sign-off of the lane, final stage of the top, flat timing, 4abadcc |
| hold at SS, TT and FF, func | met | lane +6.4 ps (FF); flat +27.1 / +12.2 / +3.5 ps at SS / TT / FF | sign-off of the lane, flat timing, 4abadcc |
| hold at SS, TT and FF, shift | met | flat +27.1 / +15.3 / +5.6 ps at SS / TT / FF | flat timing, 4abadcc |
| hold buffers by path kind | at most 8% of cell area per level | lane 2.17% (412 cells); top 0.80% (1,372: crossing 93, macro pin 9, scan 46, other 1,224) | hold-buffer table, 4abadcc |
| clock skew, func | 80 ps per domain and level, 100 ps flat | core_clk 89.7 ps in the top, missed (the SRAM clock pins' deliberate lead with the registers' 54 ps), 14.1 ps in each lane, 89.7 ps flat; cfg_clk 14.4 ps flat; rx clocks 19.5 ps | clock tree check, 4abadcc |
| clock skew, shift | 80 ps per level, 100 ps flat | scan_clk 89.7 ps in the top and 122.1 ps flat at SS, missed | clock tree check, 4abadcc |
| insertion delay at SS | core_clk 595 ps, cfg_clk 714 ps | 582.2 ps, 558.3 ps | clock tree check, 4abadcc |
| idle standard-cell power | at most 15% of full load | not measured on release 1.1.1; 23.38% on release 1.1 | idle power check, 4bb9762 |
| SLVT share | at most 25% of cells | lane 0%, top 2.46% | SLVT check, 4abadcc |
| static IR drop | lane 1.0%, top 2.0% | lane 0.10%; top not measured on release 1.1.1 | sign-off of the lane, 4abadcc |
| kept copies at full load | 100% | 100% (FIGURE kept_copies_pct) | sign-off bench of the top, c4a5f9e |
| last word to last kept copy, no contention | at most 34 core cycles | 18 cycles (FIGURE latency_cycles) | sign-off bench of the top, c4a5f9e |
| mutants | 85% general, 70% control | top 29 of 30 and 17 of 20; lane 24 of 30, missed, and 18 of 20 | sign-off bench of the top, c4a5f9e; sign-off of the lane, 75a042c |
| coverage | 90% of lines and branches | top 100% lines, 99.2% branches; lane 100%, 98.8% | the same runs |
| starting utilization | lane 58%, top 52% | lane 57.9%, top 51.6% | utilization check, 4abadcc |
| size, synthesized | at most 1.5 times the setting of twice the planned size: lane 24,600, top 150,000 | lane 8,482 at TABLE_DEPTH 48; top 68,381 | synthesis, fd1ad23 |
| outline | lane 2,949 um2, top 48,250 um2, frozen at RTL freeze | lane 3,010.6 um2, top 55,688.8 um2, derived again and pending | sign-off of the lane, floorplan of the top, 4abadcc |
| scan chains | none longer than the lane's longest | 38 chains, longest 1,336 flops (lane rx), top's 1,278; every chain shifts (38 of 38) | floorplan check and scan shift, 4abadcc |

The die is 202.608 x 274.860 um. The run records are in [runs/](runs/), with the run table in
[runs/runs.csv](runs/runs.csv). [runs/signoff.csv](runs/signoff.csv) holds the figures that the sign-off
command's record check compares with, written by the `--record` runs of release 1.1.

## Release 1.1.1

The layouts of both levels were built from a fresh clone of commit c97ce70 (whose layout inputs are those of
commit 4abadcc) with an empty build folder and an empty HOME, by `make gds-lane views-lane gds-top views-top`, in
62 minutes beside other runs. In the same build, after a pull of the bench's changes (commit 75a042c), the lane's
sign-off (`make signoff-lane`) and the project's own checks (`make own-checks`) ran; the top's sign-off
(`make signoff-top`) was killed by the kernel for memory 16 minutes in, with the own checks and a partial sign-off
of another build beside it, and it was not run whole again in this session. The record is
[runs/release-1.1.1.rst](runs/release-1.1.1.rst). What is met and what is not:

- Lane sign-off: every check passes but the mutant check (24 of 30 caught against 85%) and the record check,
  whose figures the new outline moved; the outline goal is pending.
- Top: in a partial sign-off run on the same build, placement, size, structure, grid, crossings, RTL
  comparison, equivalence, LVS, macros, parasitics, corners, slack (45 of 45) and routing pass, and on the
  bench of twelve runs lock, design, bench, coverage and mutants. The electrical check fails on one port:
  `cfg_rst_n` meets logic with no buffer, since it also drives the enable of the lanes' cfg clock gate. Power,
  IR drop and DRC of the top had not finished when this was written. Flat timing meets every corner and mode.
- Own checks: the bench runs with their gate checks and their comparison with every gate held open, flat
  timing in both modes at SS, TT and FF, the hold-buffer budget, SLVT, utilization, insertion delay, the scan
  shift of all 38 chains and the four-state check pass. The clock skew of core_clk in the top and of scan_clk
  misses its limits. Idle power had not finished when this was written.

## What is open

- The outlines. Both levels outgrew the outlines frozen at RTL freeze: the lane's lock search and joint reset
  added 15 flip-flops a lane, and the lane ports of 12 entries took the top's logic from 8,751.8 to 12,275.3 um2
  with scan flip-flops. Derived again as the specification's Floorplan section does, the lane is 3,010.6 um2
  against 2,949 um2 and the die 55,688.8 um2 against 48,250 um2. Both stand in `signoff/pending` until the
  locked outline follows the derived one.
- Idle power. It was not measured on release 1.1.1 by the time this build was recorded (see Release 1.1.1),
  and the work toward 15% is deferred until the defects were mended. The first attempt toward release 1.2 gave
  18.96% at the clock tree stage (commit 155682c, [runs/idle-power.rst](runs/idle-power.rst), section First
  attempt). Release 1.1.1 adds clocked flip-flops to every lane's receive side and to every lane port, which
  raises the idle figure.
- The top's sign-off as a whole. Its run on release 1.1.1 was killed for memory, and a partial run left power,
  IR drop and DRC unfinished, so those are still to be judged on this layout, as are the record figures of both
  levels (`signoff/pending`).
- The top's `cfg_rst_n` port has no port buffer, which the electrical check asks for at every switching port:
  the port buffer rows hold one for each receive port, and the reset's new load, the lanes' cfg gate enable, is
  reached from the port directly (`signoff/pending`).
- Clock skew. core_clk spans 89.7 ps in the top against 80 ps and scan_clk 122.1 ps flat against 100 ps. The
  top's own registers span 54 ps on the wider strip, and the SRAM clock pins stand about 60 ps ahead of the
  registers' mean for their hold, as planned, so together they pass the limit (`signoff/pending`).
- The lane's mutant check catches 24 of 30 against 85%. The survivors are a held copy channel that loses or
  overwrites items, an rx reset alone that would clear the FIFO, and two carry terms of the event counters. A
  bench run that holds a lane ahead of the others and resets its rx while its FIFO holds entries was written for
  them but not yet taken in, since the sign-off bench's twelve runs and 40 seconds are in use
  (`signoff/pending`).
- A lane that is enabled but silent makes every frame close at its deadline, and the next frame's copies then
  fill the lane ports and pass on full: 2.2% of the copies in the rate model at DEADLINE 24, against 0.01% with
  the six-entry port. The integration notes ask for such a lane's bit in CONTROL to be cleared (design review
  F1).
- The trailer's dropped field does not count copies that a lane port passes without a grant, which count in
  COPIES_DROPPED only (design review F5).
- The bench test of the protocol models' finding on the pass flag kept past the close is not yet written; its
  rule is in the RTL and in the pipeline model, which checks it (`signoff/pending`).
- The pipeline model's lane port holds three entries, so no copy passes on the flag that follows a pass on full,
  and no pass on full meets back-pressure, a CONTROL write or a failed frame in its runs
  ([doc/protocol_models.rst](doc/protocol_models.rst), section Runs).
- The sign-off bench takes twelve runs of at most 40 seconds together. The runs added for the mends are joined
  to existing runs (lock_loss, reset_core), and the sign-off bench stands at about 39 seconds.
- The SRAM's power and timing come from its typical-only view and the fixed 4 mW, so the drop and the paths at
  the SRAM pins are estimates.
- The sign-off command's DRC deck runs on a sample of each die's 10 um windows, which it draws. The other windows
  were not checked.
- The top's drop holds for the bump array that the integration notes state; another array must be analysed
  again.
- The bench does not compare the bunch timer's bunch number with the lanes' once frames close on the lanes'
  ends, so a timer that missed a strobe would be caught only by the timer gate's check.
- The bench repeats one loop, which sums a frame record's owned segments into per-destination copy counts, in
  many places; one function should serve them.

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
