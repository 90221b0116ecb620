A word at the header position taken as a slot
==============================================

The receive side's ``slot_word`` marks the words of a locked frame that are slots, which excludes the word at
the header position (``rtl/lane_rx_align.sv``, ``assign slot_word = locked & ~at_header``). With OR in place of
AND, a locked lane also marks the header word as a slot. A header word that carries the sync byte is never a
segment, so the change shows only when a locked lane finds a segment word where its header belongs. It then
loses lock, as it must, and also writes that word into its FIFO as a segment with index 15 and the tag of the
frame before.

Before: no run had such a word
------------------------------

The bench's header faults were a flipped sync byte (``B4`` in place of ``BC``), a bunch number or CRC error and a
stray sync word with the rest of the frame 0, so no header word it sent was a segment word.
The bench of commit 1d88248 was built on the RTL with that one line changed, in a copy outside the repository,
and all twelve runs gave BENCH PASS.

The test
--------

The ``lock_loss`` run now puts a segment word where lane 0's header belongs in one frame (fault
``FAULT_SEGMENT_HEADER`` in the bench): a segment of a chamber that lane 0 owns toward destination 1, with the top
quality. The bench's model takes the frame as one without a header, as for a flipped sync byte, so it expects a
lock loss, no segment from that frame, and relock and training on the next headers.

On the changed RTL the new bench fails that run, and the other eleven runs were not repeated on it::

    BENCH FAIL t=2463.330 ns: lane 0 SEGMENTS at 1110 reads 98, expected 97..97
    BENCH FAIL t=6306.690 ns: lane 0 SEGMENTS at 1110 reads 330, expected 329..329
    BENCH FAIL t=9501.954 ns: lane 0 SEGMENTS at 1110 reads 330, expected 329..329

The failure is seen at lane 0's ``cfg_rdata`` port: its SEGMENTS counter is read through the AXI slave and
checked exactly. A monitor bound into builds of the changed RTL (not committed) showed the copy too, at lane 0's
copy port at 845 ns: one copy with index 15, bunch number 3546 (the frame before) and destination mask
``000010``. Lane 0's marker of frame 3546 had ended that frame at destination 1 in the same cycle, as the last
lane, so destination 1 had opened 3547, and lane port 0 passed the copy as older two cycles later. Destination
1 counts it in COPIES_DROPPED, which the ``lock_loss`` run checks as a range, since some of its frames are
predicted only loosely; so no destination check of the run reported it, and only the SEGMENTS count shows the
fault there.

``make sim-checks-bad`` keeps the case: its fault ``slot_word`` forces lane 0's ``slot_word`` to
``locked | ~at_header`` in the fault build, and the ``lock_loss`` run must fail on lane 0's SEGMENTS. It gave the
same three failures, and the fault build passes the run without the fault.

Sign-off checks on the new bench
--------------------------------

Commit 86b9815, with the sign-off command's ``--only`` runs (the top's as CI runs it):

======= ==================================== ======================= ====================== ===================
level   checks                               bench                   mutants                coverage
======= ==================================== ======================= ====================== ===================
top     lock, design, bench, coverage,       12 runs pass, 25.7 s    29 of 30, 17 of 20     100% lines, 99.2%
        mutants (8 jobs, 656 s)                                      (2 set aside)          branches
lane    design, bench, coverage, mutants     3 runs pass, 11.1 s     28 of 30, 20 of 20     100% lines, 98.8%
        (6 jobs, 339 s)                                                                     branches
======= ==================================== ======================= ====================== ===================

The lane's survivors are the two carry terms of its event counters, as in release 1.1.2. The top's are
``u_dest1.stale_seen`` stuck at 1 in the general draw and, in the control draw, ``|frame_discards`` stuck at 1 and
a constant bit of ``saturating_sum`` in ``mpf_dest`` and ``lag[d] >= 12'd2`` stuck at 0 in ``mpf_bx_timer``. On
the same commit ``make sim`` passes all twelve runs with the root gate checks, and ``make sim-gates-open`` finds
the six compared runs' port traces equal with every root gate held open. The gate-level runs, which need the
layouts, were not run with this bench.
