Rate model of the lanes, lane ports and destinations
====================================================

Chosen values
-------------

============================== =============== ====================================================
value                          chosen          basis
============================== =============== ====================================================
lane port depth                12 entries      smallest depth of at least a whole lane frame that
                               per lane        loses no copy in frames of at most 24 copies under
                                               the loads a destination can take, and no copy at L
                                               under the hot spot
lane port rule                 pass on full,   with the pass on full alone, H keeps 2.62 of its
                               then the rest   best eight under the hot spot at 12 entries
                               of the frame
lane port read scheme          per-destination a shared head loses copies at close under a hot spot
                               pointers        (earlier version of the model, commit 28c8f4b)
accepted lane-to-lane skew     12 core cycles  uniform loads close by phase 21 of crossing B+1
DEADLINE reset value           24              3 cycles above the latest close at the accepted skew
lane FIFO depth                16 entries      at most 1 entry used at every load with the chosen
                                               port, 11 under the hot spot with the old port
============================== =============== ====================================================

The port held six entries and waited at every copy for its destination's grant. A destination that fell behind
then held the lane's other copies, and under the hot spot below every frame at the other destination closed with
all lanes missing. The port now holds a whole lane frame and more, and passes copies that are still blocked when
the lane's next frame pushes in, so that one destination's backlog costs the others at most a cycle per copy.

What was modelled
-----------------

``model/rate_model.py`` steps the block at ``core_clk`` (941.176 ps). Each of the eight lanes receives one frame of
ten words every crossing at 2495.01 ps a word, with its own phase. The lanes' last words of one frame lie exactly the
given skew apart between the earliest and the latest lane, and the others lie at random in between.

A segment is written into the lane FIFO two ``rx_clk`` edges after its word, the end marker three edges after the
last word. The FIFO holds 16 entries, takes a segment only with two entries free and a marker with one, and its
writer sees the read pointer six core cycles late. The core side sees a write three cycles later and passes it
through the read, table, assign and output registers, which stall when the lane port is full at the start of the
cycle. An item written in cycle t is judged by a destination in t + 1 and acted on from t + 2. Each destination
evaluates the item at its pointer by the rules of the lane port, its round-robin arbiter grants one lane a cycle,
and the frame closes when every enabled lane's marker has passed or at the deadline. After a close decided in
cycle c the destination's pointers hold in c + 1, judge again in c + 2 and can be granted from c + 3. A frame holds
at most 32 copies. The strobe runs every 26 or 27 cycles (26.509 on average). The deadline of frame B is the cycle
with phase DEADLINE after the strobe of crossing B+1, or the strobe of crossing B+2 where that phase does not occur.

The earlier version of the model let a destination act on an item in the cycle after its write and be granted in
the cycle after a close, so it was up to three cycles a frame optimistic. The uniform loads' latest close at the
accepted skew is now phase 21, against phase 19 in the earlier version.

Three port rules were compared. Under the rule *wait* (the old port) a destination's pointer waits at each copy
addressed to it until granted. Under *oldest* a destination whose pointer stands at the oldest entry of a full
port with a request that is not granted in that cycle passes the copy and counts it dropped. Under *frame* it
then also passes each later copy of that lane frame that is not granted in its request cycle, until its pointer
passes the lane's next marker.

Every frame carries nine segments, except under the two-destination load of 20 copies. The loads are:

==================== ================================================================================
load                 copies
==================== ================================================================================
uniform 10%, 30%     each segment to one destination drawn uniformly, with the given share also to a
                     neighbor sector (destination D plus or minus one)
skewed 10%, 30%      as uniform, with the weights 3:2:2:2:2:1 (destination 0 near 19 and 21 copies a frame)
two destinations, 24 every segment to destinations D and D + 1, each destination first for 12 segments,
                     so every destination receives exactly 24 copies of every frame
two destinations, 20 as above with 60 segments a crossing and 12 empty slots, 20 copies a destination
all six              every segment to all six destinations, 72 copies a frame at each
hot spot             slots 0 to 7 of every lane to destination H (0), slot 8 to L (1), so H is offered
                     64 copies a frame and L 8
==================== ================================================================================

Lane 0 is placed as the earliest lane, and the strobe so that lane 0's marker of frame B reaches its port in the
last cycle of crossing B. Both are the worst case for the deadline under the timer's alignment rule. Every point
runs eight seeds of 400 crossings, and the first eight and last six crossings are left out of the counts. Every
port sees the same frames and phases for a given seed and load. The whole run takes about six minutes on four
processes (``make rate-model``). The tables below are those of the run at commit 9e00266, and the run at commit
5a70ddd, whose port also ends the passing of a lane frame at the destination's close, gave the same figures.

Results
-------

Losses are counted in copies. Lost at close counts copies whose frame closed before their grant, passed on full
the copies passed under the new rules, and FIFO drops the copies of segments that found no free FIFO entry. Over
32 counts copies beyond a frame's 32 slots, which depends on the load alone. A missing close is a frame closed at
its deadline with an enabled lane's marker not passed. H best eight is the mean number of copies per frame that H
granted from lanes that ended the frame, up to eight, so it is what H can send after the copies of missing lanes
are removed.

Port rule and depth at a skew of 12 cycles and DEADLINE 24:

========= ======== ========= ============ ============ ========== =========== ========== ========== ===== =====
port      uniform  two dest. two dest. 24 all six lost skewed 30% hot spot, L hot spot,  hot spot,  FIFO  stall
          30% lost 20 lost   lost         (missing     lost       lost        H missing  H best     max   % max
                                          closes)      (missing)  (missing)   closes     eight
========= ======== ========= ============ ============ ========== =========== ========== ========== ===== =====
wait 6    0        0         2599         1009632      73 (131)   24704       3088       0.00       11    60.66
                                          (18528)                 (3088)
oldest 10 39       2         27243        879936       588 (1)    0 (0)       3088       8.00       1     1.46
                                          (18528)
oldest 12 1        0         20149        911598       202 (31)   0 (0)       3088       2.62       1     1.76
                                          (18528)
frame 8   1602     1244      32628        897252       3544 (0)   0 (0)       161        8.00       1     2.83
                                          (1110)
frame 10  56       2         29171        885480       797 (0)    0 (0)       2181       8.00       1     0.48
                                          (12978)
frame 11  2        0         29547        881856       459 (3)    0 (0)       2702       7.97       1     0.07
                                          (16602)
frame 12  1        0         26315        879936       291 (16)   0 (0)       3088       8.00       1     0.18
                                          (18528)
========= ======== ========= ============ ============ ========== =========== ========== ========== ===== =====

The runs of about 290,000 copies under the uniform 30% load cannot tell 11 entries from 12, so that load was run
again on 32 seeds, about 1.16 million copies. Lost at 24 or less counts the copies lost in frames that offered
their destination at most 24 copies:

========= ====== ==================
port      lost   lost at 24 or less
========= ====== ==================
wait 6    0      0
oldest 10 93     54
oldest 12 1      0
frame 8   5256   4535
frame 10  138    77
frame 11  10     6
frame 12  1      0
========= ====== ==================

No port dropped a FIFO entry under any load. The old port kept the FIFOs from dropping only by stalling its lane in
up to 61% of the cycles, and under the hot spot L lost all 24,704 of its copies, every frame at L closing with lanes
missing. Under the uniform 10% load the old port and *frame 12* lost nothing, under the skewed 10% load the old port
lost 2 copies and *frame 12* 30.

The criteria were no FIFO drop at any load, no copy lost in a frame of at most 24 copies under the uniform loads
and the two-destination load of 20 copies, and no copy lost and no missing lane at L under the hot spot. *frame 12*
is the smallest depth of at least a whole lane frame that meets them. Its one copy lost under the uniform 30% load
belonged to a frame of more than 24 copies at its destination. *oldest 12* meets them too, but H's pointer then
trails its lane by almost the whole port, about 29 cycles, and passes each frame's markers after the deadline.
Every frame at H closes with lanes missing, and H keeps 2.62 of its best eight on average, while under the all-six
load every frame at every destination is short of its eight. Under *frame 12* H reaches its markers soon after the
first pass and keeps all eight (two frames short in 3,088), and no frame is short under the all-six load.

A destination is granted at most one copy a cycle and loses three cycles at each close (the close cycle after the
last grant, c + 1 and c + 2), so it takes about 23.5 copies a crossing. The two-destination load of 24 copies in
every frame lies above that, and every port loses copies under it. The old port lost 0.6% at close with 84% of the
frames missing a lane, and *frame 12* 5.9% in the ports with 13% of the frames missing a lane. The skewed 30% load
brings destination 0 close to that rate and loses copies at every port.

Skew against close time, *frame 12*, no deadline before the strobe of crossing B+2:

==== ============= ============= ======== ============ ======= ========= ======== =========
skew uniform 30%   uniform 30%   uniform  two dest. 20 two     skewed    skewed   FIFO max
     spread        close         30% lost close        dest.   30% close 30% lost
                                                       20 lost
==== ============= ============= ======== ============ ======= ========= ======== =========
0    0             10            0        7            0       22        63       1
4    4             20            3        8            0       24        53       1
8    8             16            0        11           0       27        183      1
12   12            21            1        14           0       27        306      1
16   16            24            18       18           0       27        423      1
20   20            27            395      22           119     27        1444     1
24   24            27            3392     26           1810    27        4952     1
==== ============= ============= ======== ============ ======= ========= ======== =========

Spread is the largest spread of one frame's marker arrivals across the lanes in core cycles, close the latest
close after the strobe of crossing B+1, and lost the copies lost. At small skews the uniform load's latest close
is set by its heaviest frames, which is why skew 4 closes later than skew 8.

Deadline phase, *frame 12*, skew 12 cycles, with all lanes sending and with lane 7 enabled but silent (every
frame then closes at its deadline). Each entry gives the copies lost, and in parentheses the frames closed at the
deadline with a lane missing:

======== ================== ================= ====================== ===================== ==================
DEADLINE all lanes, uniform all lanes, skewed lane 7 silent, uniform lane 7 silent, skewed hot spot, L lost
                   30%                30%                30%                    30%
======== ================== ================= ====================== ===================== ==================
16       6 (27)             391 (405)         23                     280                   0
18       2 (3)              259 (247)         43                     369                   0
20       1 (1)              221 (138)         255                    716                   0
22       1 (0)              249 (66)          1305                   2058                  0
24       1 (0)              291 (16)          5535                   6633                  0
26       1 (0)              306 (3)           14797                  16246                 0
======== ================== ================= ====================== ===================== ==================

Under all lanes and the uniform load, the copy lost from DEADLINE 20 up is the one of a frame over 24 copies. A
lane that is enabled but silent holds every frame open until its deadline, while the next frame's copies fill the
ports and are then passed on full. At DEADLINE 24 the old port lost 22 of 253,078 copies under the uniform 30%
load and *frame 12* loses 5,535 (2.2%). No FIFO entry was dropped.

Close latency at the chosen values, in core cycles from the last word of the frame at the latest lane's input to
the close at the destination:

================================================ ===== =====
case                                             mean  max
================================================ ===== =====
full load, uniform, multicast 30%                15.5  24.4
lone segment in slot 8 of the latest lane        15.5  16.0
================================================ ===== =====

Choice and margin
-----------------

The lane port holds 12 entries and follows the rule *frame*. At 10 and 11 entries the passes on full cost the
uniform 30% load 77 and 6 copies in frames of at most 24 copies, so they are not kept. Under every load the chosen
port stalls its lane in at most 0.18% of the cycles and the FIFO holds at most one entry, against 11 of 16 with the
old port under the hot spot. The FIFO keeps its 16 entries.

The accepted skew is 12 core cycles (11.3 ns) between the earliest and the latest lane's last word of one frame.
At that skew the uniform loads close by phase 21 of crossing B+1. DEADLINE 24 leaves 3 cycles of margin and is
the latest phase that occurs in every crossing (a crossing of 26 cycles ends at phase 25). At a skew of 16 cycles
the uniform 30% load closes at phase 24 and loses copies in the ports.

The close latency of a lone segment is 16 cycles, which leaves 18 cycles of the specification's 34 for its
readout.

What the model leaves out
-------------------------

The destinations' readout is taken to be always ready, so the four-quarter ring, dropped frames and output
back-pressure are not modelled, nor the sorter beyond counting a frame's best eight. The rx clocks run at exactly
the crossing rate with fixed phases (no drift or jitter). Lock, tag alignment, failed frames and the counters are
not modelled, nor the cycle between a grant and the SRAM write, which adds one cycle to every latency above.
DEADLINE values 27 to 63 never match a phase, because the phase restarts at every strobe, so they close at the
strobe of crossing B+2.
