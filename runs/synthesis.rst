First synthesis of both levels
==============================

Both levels were synthesized at the slow corner with RVT and LVT cells, registers kept by name, from
``make synth-lane`` and ``make synth-top``. The counts are those of ``build/LEVEL/synth/counts.txt``.

Table depth
-----------

The lane was synthesized at four table depths (commit 8298aaf and later, lane RTL unchanged between them).

=========== ======= ===== =========== ==============
TABLE_DEPTH cells   flops clock gates area (um2)
=========== ======= ===== =========== ==============
24          6,300   2,487             1,111
32          6,938   2,695 64          1,212
40          7,613   2,903             1,316
48          8,234   3,111 80          1,415
=========== ======= ===== =========== ==============

Every depth in the accepted range leaves the lane far below the planned 22,000 cells, because its FIFO of
16 entries and its table are small flip-flop arrays. The depth nearest the plan is 48, and the RTL was set to it
(commit 4de3358). The specification's planned lane size was corrected to about 8,200 cells.

Lane port depth
---------------

With eight entries in each lane port the top's own logic came to 55,736 cells, above the 54,000 cells that
sign-off accepts (one and a half times the planned 36,000). Each destination reads every lane port through its
own pointer, so each port holds six read multiplexers, and these make up most of the top. The rate model lost no
copy at six entries under any load (Rate model, Chosen values), and six entries were taken (commit dc882ae).

============ ======= ====== =========== ==========
port depth   cells   flops  clock gates area (um2)
============ ======= ====== =========== ==========
8            55,736  13,326 225         8,802
6            50,034  12,310 193         7,855
============ ======= ====== =========== ==========

The synthesis estimate of the layout met 941 ps with 16 ps to spare at port depth 6. Its latest path runs from
``dst0_ready`` into destination 0's COPIES_KEPT counter. The lane met its cfg_clk paths with 8 ps to spare; its
latest path runs from the core reset synchronizer into the registered configuration read data.

Lane port of twelve entries
---------------------------

The rate model's hot spot made the lane port hold more than a whole lane frame and pass copies still blocked when
the port is full (*Rate model of the lanes, lane ports and destinations*). The top was synthesized again at twelve
entries (commit 9cec6dc) against the main line before it (commit 4873ed1), whose root gates and slice split had
changed the top since commit dc882ae.

============ ======= ======= ====== =========== ========== =====================
port depth   commit  cells   flops  clock gates area (um2) estimate, spare (ps)
============ ======= ======= ====== =========== ========== =====================
6            4873ed1 50,373  12,310 228         7,897.2    19
12           9cec6dc 68,727  16,782 324         11,069.6   29
============ ======= ======= ====== =========== ========== =====================

The six extra entries add 4,472 flops and 96 entry gates, and the wider read multiplexers of the six pointers
add most of the other 13,800 cells. At six entries the latest path ran from a lane's bit in CONTROL through the
request and grant into destination 0's input key. At twelve entries it runs from a lane's bit in CONTROL through
a pass on full into destination 1's COPIES_DROPPED counter, since the passes now join that counter's increment
in the cycle of the grant. The request and grant loop is not among the twelve latest paths, the last of which has 64 ps to spare.
The top stays below the 150,000 cells that sign-off accepts, but its area has grown by 40% over the figure from
which the outline was derived.
