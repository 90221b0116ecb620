Release 1.1
===========

Release 1.1 is the third attempt at idle power (*Idle power: where it goes*, section Third attempt), built and
signed off like release 1.0. ``make signoff`` ran on a fresh clone of commit 4bb9762, with an empty build folder,
an empty HOME and no environment beyond the tool paths (``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE``) and
``SIGNOFF_CORES=12``, in 2 hours 28 minutes. It synthesized both levels, took them through the flow to GDS and
their views, ran the sign-off command on the lane and on the top, and then the project's own checks.

Every sign-off check of both levels passed except the record check, which failed at both levels because the
layouts moved the figures that runs/signoff.csv held from commit 3f993c5 by more than its 2%::

    fail power_mw: 0.45303, recorded as 0.46858 (within 0.00937)                    (lane)
    fail setup_slack_ns: 0.035449, recorded as 0.013771 (within 0.0188)             (top)
    fail wire_length_um: 6.1076e+05, recorded as 5.9795e+05 (within 1.2e+04)         (top)
    SIGNOFF FAIL olomao_lane (not signed off): 27 passed; failed: record
    SIGNOFF FAIL olomao_mpf (not signed off): 28 passed; failed: levels, record

The top's levels check failed only because it reads the lane's result. In the same build folder, with nothing
rebuilt, the sign-off command then ran once more on each level with ``--record``, which wrote the new figures
to runs/signoff.csv, and then with ``--release`` (below). Every own check passed except idle power::

    idle over full load: 23.38%  MISS, limit 15%

Figures against release 1.0
---------------------------

=========================================== ======================= =======================
figure                                      release 1.0 (160fa57)   release 1.1 (4bb9762)
=========================================== ======================= =======================
lane sign-off, setup / hold                 +29.8 / +6.8 ps         +28.8 / +6.9 ps
top sign-off, setup / hold                  +20.1 / +19.3 ps        +35.4 / +4.4 ps
static IR drop, lane / top                  0.13% / 0.57%           0.08% / 0.57%
cell area, lane / top                       1,816.9 / 10,296.8 um2  1,819.3 / 10,317.2 um2
flat setup at SS, func                      +17.2 ps                +29.5 ps
flat hold at SS / TT / FF, both modes       +14.3 / +12.3 / +6.8 ps +23.7 / +15.1 / +4.4 ps
core_clk skew at SS, top and flat           61.3 ps                 71.5 ps
core_clk insertion at SS                    571.9 ps                551.5 ps
cfg_clk skew at SS, flat                    39.8 ps                 20.8 ps
cfg_clk insertion at SS                     549.6 ps                540.5 ps
scan_clk skew at SS, top / flat             66.2 / 66.2 ps          71.5 / 86.1 ps
scan_clk skew at SS, worst lane             35.8 ps                 48.5 ps
hold buffers, lane                          267 (1.38%)             266 (1.38%)
hold buffers, top                           3,017 (1.84%)           642 (0.52%)
top scan hold buffers                       1,746                   35
top SLVT share                              10.2%                   13.5%
idle over full load                         24.73%                  23.38%
=========================================== ======================= =======================

The top's hold buffers fell because the repair after detailed routing, which in release 1.0 inserted 2,492 hold
buffers to raise three endpoints, inserted 7 for four endpoints in this build. The routing stage's script is
unchanged, so the difference comes from the paths that the new tree and placement left at its margin, not from
a change made for it, and a rebuild of another layout may repeat the burst. Flat hold at FF came out 2.4 ps
lower, and the top's worst hold in sign-off 14.9 ps lower, both met. The core tree's skew grew by 10.2 ps and
the scan clock's flat skew by 19.9 ps, both inside their limits.

The mutants (top 29 of 30 and 17 of 20, lane 27 of 30 and 19 of 20) and their survivors are those of release
1.0. None lies in the bunch timer's gate or enable; the timer's one survivor is the deadline's lower lag bound,
as before. Coverage (top 100% of lines, 99.2% of branches;
lane 100%, 98.7%) and the bench figures are unchanged. The synthesized top grew from 50,237 to 50,607 cells with
the timer's gate and its enable. Utilization at the floorplan is 58.4% in the lane and 51.7% in the top, and the
outlines are those of the freeze.

A build of commit 4f506a1 (the same RTL and flow) on a copy of release 1.0's stages had given the same top DEF
and lane GDS before the clean build was started, with top setup +26.1 ps and FF hold +6.4 ps at the routing
stage.

The control survivor ``u_dest5.dst_valid stuck at 1`` in the slice gate's enable was tried by hand on a copy of
commit 4bb9762 with that term of ``slice_awake`` replaced by 1. ``make sim-latency`` failed on it::

    BENCH FAIL t=700.377 ns: u_dest0.u_slice_gate enabled in 100.00% of the idle stretch's 424 cycles, bound 35%

and likewise for the other five slice gates. The root gate checks are bound into the design only for the
project's own runs (``make sim``), since the sign-off command's bench may not reach inside the design, so its
mutant runs count the mutant as a survivor.

Release bars
------------

``signoff run --release`` gave, on the lane::

    SIGNOFF PASS olomao_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

and on the top::

    SIGNOFF PASS olomao_mpf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ``--record`` runs before them gave SIGNOFF PASS at both levels as well (27 and 29 passed, the record item
not applicable while it is written).

Hand-off and bad cases
----------------------

``make handoff`` wrote the 20 hand-off files of both levels with their manifest in the same build, and the
stand-alone constraints of both levels and both modes gave the project's port slacks within 0.001 ps at SS. The
manifest gives commit 4bb9762 for every file and marks the tree as modified, because the checkout then held the
redrawn pictures and the new runs/signoff.csv, neither of which the hand-off reads.
``make own-checks-bad`` ran there too, and all 21 bad cases failed as they must, the four new faults of the
bunch timer's gate check among them. ``make handoff-checks-bad`` first failed its constraints case for another
reason: that bad case was a copy of the lane's hand-off constraints written from an earlier layout, whose port
delays no longer gave the rebuilt lane's slacks, so the check stopped at the slack comparison, and then on a
table that the bad case lacked. The bad case is now cut from the present hand-off constraints (commit b6136c2),
and both hand-off bad cases then failed as they must.
