make signoff from a clean checkout
==================================

``make signoff`` ran in a fresh clone of commit dbc2e73, with an empty build folder, an empty HOME and no
environment beyond the tool paths. It took 2 hours 15 minutes, beside other runs on the machine. It
synthesized both levels, took them through the flow to GDS and their views, ran the sign-off command on the
lane and then on the top, and then the project's own checks. While it
ran, the clone was brought forward to commit 67d2f25, which changed only the flat timing script, before the
own checks started. Nothing that the flow reads changed.

Results
-------

The flow rebuilt exactly the layouts that had been signed off in the working build folder: the final DEF and
GDS of both levels and the lane's timing views are byte for byte the same (the GDS is written without time
stamps since commit d5c611c). Both sign-off runs passed, and their figures matched runs/signoff.csv within the
record check's 2%::

    SIGNOFF PASS olomao_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS olomao_mpf: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check had nothing to compare in a clone outside the project's usual place. The own checks gave the
figures of *First run of the own checks*, section Second layout, except flat shift timing, which still ran the
script of commit 67d2f25 and so left the registers behind the clock gates unclocked (shift hold +14.3 ps at
FF). With every register clocked (commit e056c12) the same layouts give -9.1 ps at ``scan_out[0]``, which is
the figure in signoff/pending. The idle power check missed its 15% as expected, so ``make signoff`` ended
with an error, as it must while a target is unmet.

The idle power check annotated every pin from the netlist runs and gave 8.87 mW with header-only frames
against 21.15 mW at full load, 41.9%::

    idle over full load: 41.92%  MISS, limit 15%
    make: *** [mk/signoff.mk:25: signoff] Error 1

Hand-off
--------

``make handoff`` is not part of ``make signoff``. Run afterwards in the same clone (brought forward to commit
b413d45, which changed no input of the flow), it rebuilt nothing and wrote the 20 files of the hand-off with
their sums: for each level the GDS, LEF, three Liberty views, netlist, SPEF, the constraints of both modes and
the driver file that they share.
