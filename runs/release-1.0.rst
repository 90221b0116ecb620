Release 1.0
===========

Release 1.0 is commit 160fa57. ``make signoff`` ran on a fresh clone of it, with an empty build folder, an empty
HOME and no environment beyond the tool paths (``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE``) and
``SIGNOFF_CORES=12``. It synthesized both levels, took them through the flow to GDS and their views, ran the
sign-off command on the lane and on the top, and then the project's own checks, in 2 hours 25 minutes. In the same build
folder ``signoff run --release`` then ran on both levels, and ``make handoff`` wrote the hand-off views.

Both levels gave SIGNOFF PASS, and every own check passed except idle power::

    SIGNOFF PASS olomao_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS olomao_mpf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    idle over full load: 24.73%  MISS, limit 15%

so ``make signoff`` ended with an error, as it must while a target is unmet.

Figures against the README's
----------------------------

The README's figures before this release came from the closure layouts of commit 3f993c5. The lane was rebuilt
byte for byte (final DEF, GDS and its three timing views), so its figures are unchanged. The top differs by the
core tree stage's merged free leaves and folded chains and by the delay cells ahead of the cfg root mux's test
inputs (*Idle power: where it goes*, section Second attempt; *Clock tree figures of every domain*, section Shift
mode with the cfg root mux's test inputs delayed).

=========================================== ======================= =======================
figure                                      3f993c5                 release 1.0 (160fa57)
=========================================== ======================= =======================
lane sign-off, setup / hold                 +29.8 / +6.8 ps         +29.8 / +6.8 ps
top sign-off, setup / hold                  +13.8 / +20.1 ps        +20.1 / +19.3 ps
top static IR drop                          0.57%                   0.57%
top cell area                               10,362.6 um2            10,296.8 um2
flat setup at SS, func                      +14.8 ps                +17.2 ps
flat hold at FF, func and shift             +6.8 ps                 +6.8 ps
core_clk skew at SS, top and flat           52.8 ps                 61.3 ps
core_clk insertion at SS                    561.1 ps                571.9 ps
cfg_clk skew at SS, flat                    41.6 ps                 39.8 ps
scan_clk skew at SS, top and flat           122.4 ps (missed)       66.2 ps
scan_clk skew at SS, worst lane             90.4 ps (missed)        35.8 ps
top hold buffers                            3,364 (2.05%)           3,017 (1.84%)
top scan hold buffers                       1,676                   1,746
top SLVT share                              9.7%                    10.2%
idle over full load                         24.95%                  24.73%
=========================================== ======================= =======================

The core tree's skew grew by 8.5 ps and its insertion by 10.8 ps, both well inside their limits. The mutants,
coverage, bench figures, utilization, size and outline are those of the README before, and the record check of
both sign-off runs passed against runs/signoff.csv (16 and 17 items).

Release bars
------------

``signoff run --release`` gave, on the lane::

    SIGNOFF PASS olomao_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

and on the top::

    SIGNOFF PASS olomao_mpf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

First candidate
---------------

The first clean build was of commit 4a05f06, which delayed the cfg root mux's test inputs for the first time.
Both levels passed the sign-off command (top setup +20.8 ps, hold +19.4 ps), and its lane passed
``signoff run --release``. Its clock tree check missed by 4.3 ps::

    MISS shift SS scan_clk top all: skew over 80 ps (84.3 ps)

because the one delay cell that the stage kept left the test inputs 28 ps short of their aim. Its idle power
check gave 5.223 mW against 21.152 mW, 24.69%. Commit 160fa57 changed only the rule by which the stage keeps
delay cells, and became the release. The run took 2 hours 47 minutes from the clone to the idle power check.

Bad cases
---------

``make own-checks-bad`` ran on the clean clone of 4a05f06, whose check scripts and bad cases are those of
160fa57 (the two commits differ only in ``flow/top/cts.tcl``). All 17 bad cases failed as they must, from the
gate and duty checks of the bench to flat timing.

Hand-off
--------

``make handoff`` ran in the release build folder after ``make signoff``. It wrote the GDS, LEF abstract,
Liberty at slow, typical and fast, netlist, SPEF, stand-alone SDC of both modes and hold-buffer table of each
level, 21 files with a MANIFEST that gives each file's size, SHA-256, the commit (160fa57, clean tree) and the
make target that built it. Each stand-alone SDC gave the same port slacks as the project's constraints on the
same layout, the largest change 0.001 ps against a tolerance of 0.1 ps::

    1122 ports, setup and hold slack of the paths from each input and to each output at SS
    largest change: setup -0.001 ps, hold +0.000 ps, tolerance 0.1 ps
    3349 constraints as the timer holds them, the same as the project's with its reference pins replaced
    MATCH

The top's hold-buffer table in the hand-off is the one above: 3,017 buffers, 189.10 um2, 1.837% of the cell
area against 8%.

What did not run
----------------

``make handoff-checks-bad`` ran in the release build after the hand-off, and both of its bad cases (a
stand-alone SDC that still sources a procedures file and calls one of its procedures, and one with an exception
that the project's constraints do not have) failed as they must. The
breakdown of idle power by group was not run on the release build. The README's pictures of the top were drawn again from the release build (``make images``); those of
the lane were not, since its layout did not change.
