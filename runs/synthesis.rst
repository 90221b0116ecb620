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
