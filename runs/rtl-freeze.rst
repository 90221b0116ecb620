RTL freeze
==========

The RTL is frozen at commit 356b15b. The runs that called for the last changes were these.

============================================ ============================================================
change (commit)                              reason
============================================ ============================================================
lane port depth 6 (dc882ae)                  synthesis put the top above its size limit at depth 8
                                             (*First synthesis of both levels*)
assertions start after a reset (0ac529b)     the reset_all run from a random start state stopped on the
                                             sorter's order assertion before the reset had acted
removal of every lane without a passing      the protocol models sent an unchecked copy of a lane disabled
check at close (cc83e1f)                     between its copy and its end marker
the FIFO's head slot as its own signal       the coverage build's simulator evaluated the entry select one
(356b15b)                                    step late; the netlist is unchanged
============================================ ============================================================

From this commit on, an RTL change needs a reason from a report, a review or a failing test, and is recorded here.
At the freeze every bench run passes on RTL and passed on both levels' netlists in their last sign-off runs, all
runs together cover every line and
99.2% of the branches (the two branches left are the bunch timer's phase count saturating at 63, which needs 63
cycles without a strobe, and the clock mux's scan branch), and the top's mutants are caught 30 of 30 in the
general draw and 18 of 20 in the control draw.

Changes after the freeze
------------------------

============================================ ============================================================
change after the freeze (commit)             reason
============================================ ============================================================
``scan_in`` and ``scan_out`` of the top 35   the top's single core chain of 12,132 flops set a shift time
bits wide, the new outputs tied low          nine times the lane's longest chain; the top's own logic now
(c4b5a98)                                    carries eleven chains (*Scan chains, scan hold buffers and
                                             the lanes' scan clock*)
root clock gates: the wrapper (79c6952),     the idle power check gave 41.9% of full load against 15%,
the lane's input register gate (75f331e),    and its split by level, domain and group put three quarters
the lane's core and cfg gates (46e5fa6),     of the idle power in the free trunks and free-running
each lane port's gate (0cfdb8b), each        registers (*Idle power: where it goes*); the plan was
destination's frame and slice gates          reviewed before the RTL (design review G1 to G4)
(6304907), the top's cfg gate (5637c44),
``action_ok`` loaded only while an item is
due (a0687b4)
slice gate held open through a readout and   the first layout with root gates missed setup by 107 ps at
a held output (d9cb71c)                      the slice gates, whose enable took ``dst_ready`` (design
                                             review G5)
the bunch timer's bunch, alignment and lag   the idle power check of release 1.0 gave 24.73% of full load
registers behind a root gate (e87fcb5)       against 15%, and its split by register group put the timer's
                                             lag registers first among the top's registers in idle
                                             (0.098 mW) and their free leaves and balance chains at about
                                             0.2 mW (*Idle power: where it goes*, section Third attempt)
the FIFO entries' segment and index bits     release 1.1's idle power stayed at 23.38% of full load
held at 0 outside segment writes, the        after three attempts; a budget on its sign-off data split by
destinations' lane ends behind an end gate,  unit, net and clock branch put the FIFO entries' inputs at
a root gate over the FIFO entry gates        0.24 mW, the frame state's clocking by lane ends at 0.26 mW
(80e639c)                                    and the receive tree's part that feeds only the entry gates
                                             at 0.16 mW in idle (*Idle power: where it goes*, section
                                             Budget for release 1.2; design review W1 to W8)
the lane's CRC register held through a       the same budget put the CRC and frame check at 0.55 mW in
frame's leading run of empty slots, with a   idle, since the CRC tree and register switch on every empty
table of constants for the skipped words     word; a registered CRC data term would have taken 29 um2 a
(ab75275)                                    lane, which the frozen outline does not leave (design review
                                             W4 and W9)
the lanes' cfg clock behind a root gate in   the same budget put the lanes' cfg trees and tables at
the top (6e60a14)                            0.18 mW and the top's cfg trunk at 0.07 mW in idle, with no
                                             access to serve (design review W6, W7, W11)
each lane's own cfg root gate removed        with the top's gate added, the lanes' cfg branch became the
(1d3ec45)                                    clock tree's longest and the top's core registers' mean
                                             arrival at the tree stage rose from 567.5 to 612.7 ps
                                             (design review W12)
the destination's slice gate split into a    the same budget put the destinations' slices and arbiters at
sort gate and a readout gate (d23df13)       0.76 mW in idle, since every empty close opened the whole
                                             slice (design review W1)
lane port of 12 entries that passes a copy   in the rate model's hot spot, with one destination offered
still blocked once its lane's next frame     64 copies a frame and another 8, the first held every port
fills it, and the rest of that lane frame    full and every frame at the second closed with all lanes
(9cec6dc)                                    missing (*Rate model of the lanes, lane ports and
                                             destinations*)
the pass flag of a lane port also cleared at a frame that lost its marker in an rx reset or lock loss
the destination's close (5a70ddd)            kept its flag, and the next frame's copies would then pass
                                             from a port that was not full (design review F4; *Protocol
                                             models*, section Findings)
the lane's lock search on a ten-word history a header that followed a stray sync word within ten words
of sync bytes (c3098ea)                      was ignored, so the lane locked one frame late (bench run
                                             lock_loss, its lock search)
the lane's joint reset decided on the rx     a core reset followed within two cycles by an rx reset
side after four cycles, with the core side   cleared the write pointer alone, and stale entries were sent
following it (319454b)                       again (bench run reset_core, its resets apart; design review
                                             F6 to F9)
the top's scan ports 35 to 37 (1f4b156)      the lane ports of 12 entries took the top's core flip-flops
                                             to 16,782, which ten chains would have split into chains
                                             longer than the lane's longest
============================================ ============================================================
