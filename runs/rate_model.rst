Rate model of the lanes, lane ports and destinations
====================================================

Chosen values
-------------

============================== =============== ====================================================
value                          chosen          basis
============================== =============== ====================================================
lane port depth                6 entries       smallest depth with no copy lost at close under every
                               per lane        modelled load with a read pointer per destination
lane port read scheme          per-destination a shared head loses copies at close under a hot spot
                               pointers
accepted lane-to-lane skew     12 core cycles  uniform loads close by phase 19 of crossing B+1
DEADLINE reset value           24              5 cycles above the latest close at the accepted skew
============================== =============== ====================================================

The port was first built with eight entries, for the lower stall rate. It now holds six (commit
dc882ae). Depth 8 only cut the copy channel's stall rate under the hot spot from 1.2% of the cycles to 0.17%, and
lost no more copies than depth 6. Eight entries a port gave the top 55,736 cells of its own in synthesis, above the
one and a half times the top's planned 36,000 cells that sign-off accepts, and six entries give 50,034.

DEADLINE values above 26 never match a phase, because the phase restarts at every strobe, so they act as a close
at the strobe of crossing B+2.

What was modelled
-----------------

``model/rate_model.py`` steps the block at ``core_clk`` (941.176 ps). Each of the eight lanes receives one frame of
ten words every crossing at 2495.01 ps a word, with its own phase. The lanes' last words of one frame lie exactly the
given skew apart between the earliest and the latest lane, and the others lie at random in between. Every frame
carries nine segments. Each segment goes to one destination, or with the given multicast share also to a neighbor
sector (destination D plus or minus one). The destination is drawn uniformly, or from the weights 3:2:2:2:2:1 (the
skewed load, which loads destination 0 to about 78% of a crossing).

A segment is written into the lane FIFO two ``rx_clk`` edges after its word, the end marker three edges after the
last word. The FIFO holds 16 entries, takes a segment only with two entries free and a marker with one, and its
writer sees the read pointer six core cycles late. The core side sees a write three cycles later and passes it
through the read, table, assign and output registers, which stall when the lane port is full. The lane port takes
one item a cycle while it has a free entry, and a destination can request it from the next cycle. Each destination
evaluates the item at its pointer by the rules of the lane port, its round-robin arbiter grants one lane a cycle,
and the frame closes when every enabled lane's marker has passed or at the deadline. A frame holds at most 32
copies. The strobe runs every 26 or 27 cycles (26.509 on average). The deadline of frame B is the cycle with phase
DEADLINE after the strobe of crossing B+1, or the strobe of crossing B+2 where that phase does not occur.

Lane 0 is placed as the earliest lane, and the strobe so that lane 0's marker of frame B reaches its port in the
last cycle of crossing B. Both are the worst case for the deadline under the timer's alignment rule. Every point
runs eight seeds of 400 crossings, and the first eight and last six crossings are left out of the counts. The
whole sweep takes about 90 s on four processes (``make rate-model``), and each point's run takes under a second.

Results
-------

Losses are counted in copies. A copy is lost at close when its frame closed at the deadline before the copy was
granted, and in the FIFO when the segment found no free entry. Over 32 counts copies beyond a frame's 32 slots,
which depends on the load alone. The close time is given in core cycles after the strobe of crossing B+1, so it is
the smallest DEADLINE at which no frame closes early.

Skew against close time, lane port depth 8, multicast 30%, no deadline before the strobe of crossing B+2:

==== ============== ============= ============ ============ ============= ============ =========== ===========
skew uniform spread uniform close uniform FIFO uniform lost skewed spread skewed close skewed FIFO skewed lost
==== ============== ============= ============ ============ ============= ============ =========== ===========
0    0              8             1            0            3             14           1           0
4    4              10            1            0            8             27           5           2
8    8              13            1            0            8             19           1           0
12   12             19            1            0            12            25           3           0
16   16             22            2            0            16            26           4           0
20   20             26            4            0            20            27           6           13
24   23             27            5            3            23            27           7           80
==== ============== ============= ============ ============ ============= ============ =========== ===========

Spread is the largest spread of one frame's marker arrivals across the lanes in core cycles, close the latest close
after the strobe of crossing B+1, FIFO the largest FIFO occupancy and lost the copies lost.

Lane port depth and read scheme at a skew of 12 cycles and DEADLINE 24, summed over the four loads (uniform and
skewed, multicast 10% and 30%, about 1.1 million copies). Every loss and deadline close occurred under the skewed
30% load. The uniform loads lost nothing at any depth in either scheme.

===== ======== ========== =========== ======== =========== ============= ============== ===========
depth own lost own closes own stall % own FIFO shared lost shared closes shared stall % shared FIFO
===== ======== ========== =========== ======== =========== ============= ============== ===========
2     4        12         28.59       10       17          48            32.11          10
4     3        2          9.15        7        28          48            13.66          8
6     0        0          1.23        4        0           6             2.64           6
8     0        1          0.17        3        27          60            0.52           5
12    0        0          0.00        1        3           42            0.00           1
16    0        5          0.00        1        15          78            0.00           1
===== ======== ========== =========== ======== =========== ============= ============== ===========

Columns marked own belong to per-destination pointers, those marked shared to a single shared head with remaining
masks. Lost counts the copies lost at close, closes the frames closed at the deadline, and FIFO the largest FIFO
occupancy. The stall share is the largest over the loads of the cycles in which the lane's output register held an
item that the port could not take. No FIFO drop occurred. The skewed 30% load also lost 4 to 19 copies over 32 at
each depth.

Deadline phase at depth 8 and a skew of 12 cycles, multicast 30%, with all lanes sending and with lane 7 enabled
but silent (every frame then closes at its deadline):

======== ================== ================= ====================== ===================== ================
DEADLINE all lanes, uniform all lanes, skewed lane 7 silent, uniform lane 7 silent, skewed FIFO max, silent
======== ================== ================= ====================== ===================== ================
16       0 (3)              39 (60)           3                      62                    3
18       0 (1)              18 (25)           3                      65                    4
20       0 (0)              5 (11)            3                      64                    4
22       0 (0)              0 (4)             3                      65                    5
24       0 (0)              0 (1)             3                      66                    6
26       0 (0)              0 (0)             3                      66                    7
======== ================== ================= ====================== ===================== ================

Each entry gives the copies lost at close, and in parentheses the frames closed at the deadline.

Close latency at the chosen values, in core cycles from the last word of the frame at the latest lane's input to
the close at the destination:

================================================ ===== =====
case                                             mean  max
================================================ ===== =====
full load, uniform, multicast 30%                14.5  21.9
lone segment in slot 8 of the latest lane        14.5  15.0
================================================ ===== =====

Choice and margin
-----------------

The lane port depth is 6, the smallest depth without loss under every load. Its copy channel stalls in 1.2% of
the cycles under the hot spot, against 0.17% at depth 8, and each stall holds the lane's copies to every other
destination. The stalls cost no copy, while the two extra entries cost the top about 5,700 cells (see Chosen
values). At depth 8 the uniform loads stall in at most 0.02% of the cycles and the FIFO holds at most three
entries.

Each destination reads the lane port through its own pointer. The shared head loses copies at close at every
depth except 6 under the skewed load and closes 4 to 60 times more frames at the deadline, because a copy waiting
for a busy destination or for the next frame holds the lane's copies to the other destinations.

The accepted skew is 12 core cycles (11.3 ns) between the earliest and the latest lane's last word of one frame.
At that skew the uniform loads close by phase 19 of crossing B+1. DEADLINE 24 leaves 5 cycles of margin and is
the latest phase that occurs in every crossing (a crossing of 26 cycles ends at phase 25). A skew of 16 cycles
would need phase 22 and leave 2.

The skewed load at 78% of a crossing needs up to phase 25 at the accepted skew, because a frame with 30 or more
copies at the busiest destination delays the close by its own length. It lost no copy at DEADLINE 24. A load
that heavy on one destination should be held to a skew of 8 cycles.

A lane that is enabled but silent makes every frame close at its deadline. A destination then accepts at most
one crossing's worth of copies (26 or 27) of each frame, and more are lost at close whatever the deadline (3 of
289,000 copies uniform, 66 skewed). The later deadline costs only occupancy: the FIFO reached 6 of 16 entries at
DEADLINE 24 and no entry was dropped.

The close latency of a lone segment is 15 cycles, which leaves 19 cycles of the specification's 34 for its
readout.

What the model leaves out
-------------------------

The destinations' readout is taken to be always ready, so the four-quarter ring, dropped frames and output
back-pressure are not modelled. The rx clocks run at exactly the crossing rate with fixed phases (no drift or
jitter). Lock, tag alignment, failed frames and the counters are not modelled, nor the cycle between a grant and
the SRAM write, which adds one cycle to every latency above. DEADLINE values 27 to 63 never match a phase,
because the phase restarts at every strobe, so they close at the strobe of crossing B+2.
