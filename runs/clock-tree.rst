Clock tree figures of every domain
==================================

The clock tree check gives insertion delay and skew for every clock domain: ``core_clk``, ``cfg_clk`` and
``rx0_clk`` to ``rx7_clk`` in the functional mode, and ``scan_clk`` in shift mode, at SS, TT and FF. Each figure
is given for the registers behind a branch clock gate, for the ungated registers and for both together, within
the top's own registers, within each lane instance, and flat over every register of the domain in both levels.
The check ran with the scripts of commit fe4799d on the sign-off netlists and parasitics of both levels (the
layouts of commit d5c611c), through ``make flat-timing`` and ``make clock-tree``. It wrote 411 rows to
``build/own_checks/clock_tree/clock_tree.csv`` and ``clock_tree.txt``.

Method
------

Each flat timing session, one for each mode and corner, reads the late and early arrival of every register clock
pin with ``get_property``, with the clock that reaches the pin. A register is on a gated branch when it lies in
the clock fanout of an ICG cell other than the divider's gate, which is the root of ``cfg_clk``. Insertion delay
is the latest arrival from the clock's port with 5% OCV, and skew is the spread of the late arrivals in a group.
The six SRAM read clocks count as ungated ``core_clk`` registers of the top. The SRAM write clocks share their
nets but are not register clock pins to the timer.

The gated counts agree with the registers that the timer left unclocked in shift before the gates' test enables
were set for it (14,316 core, 10,240 cfg and 1,209 rx registers in each lane). Two readings of the clocks by the
timer were found wrong and are not used:

- ``report_clock_latency`` gives ``cfg_clk`` a latency of 610.0 ps at SS. It adds the divider's source latency
  (111.1 ps) to network latencies that already contain it, since they equal the pin arrivals, which a
  clock-expanded path report shows to start at the ``core_clk`` port. The latest ``cfg_clk`` register pin is
  at 498.9 ps. For ``core_clk`` and the receive clocks the report's largest latency and the pin arrivals agree.
- In shift mode the ``cfg_clk`` root mux, an OA222 that keeps the consensus term of its two inputs, kept an arc
  from the divided clock that no constant disables. The timer gave every cfg register a second ``scan_clk``
  path through the core root and the divider's gate, about 70 ps later at SS than the mux's own path. Flat
  timing now disables the arcs from the divider's output in shift (commit 78c7ce2). Flat setup and hold slacks
  and the hold-buffer table's inputs are unchanged by it.

Functional mode
---------------

Every domain meets its limits at every corner (insertion 595 ps for ``core_clk`` and 714 ps for ``cfg_clk``,
skew 80 ps within a level and 100 ps flat). The receive rows give the range over the eight lanes, each of
which holds 1,209 gated and 113 ungated receive registers.

====== ========== ================ ============= ============= ========== ============= ==========
corner domain     registers        insertion ps  insertion ps  top skew   worst lane    flat skew
                  gated, ungated   gated         ungated       ps         skew ps       ps
====== ========== ================ ============= ============= ========== ============= ==========
SS     core_clk   14,316, 1,847    510.6         502.7         51.1       9.4           51.1
SS     cfg_clk    10,240, 225      498.9         485.9         6.8        13.2          25.0
SS     rxL_clk    1,209, 113       297.1 to      291.2 to                 8.8           8.8
                                   297.7         291.8
TT     core_clk   14,316, 1,847    372.2         367.5         35.9       8.4           35.9
TT     cfg_clk    10,240, 225      364.0         359.1         5.4        8.8           17.4
TT     rxL_clk    1,209, 113       215.2 to      214.3 to                 5.7           5.7
                                   215.5         214.7
FF     core_clk   14,316, 1,847    295.3         291.1         28.3       8.1           28.3
FF     cfg_clk    10,240, 225      289.0         288.1         4.7        7.0           14.2
FF     rxL_clk    1,209, 113       169.9 to      171.3 to                 6.9           6.9
                                   170.1         171.5
====== ========== ================ ============= ============= ========== ============= ==========

The earliest ``core_clk`` pins are the SRAM read clocks (459.6 ps at SS), which the tree clocks early on
purpose. Without them the top's ``core_clk`` skew at SS is 29.8 ps. The largest clock pin slew is 69.6 ps at SS.
The constraints set no slew limit on clock paths.

Shift mode
----------

``scan_clk`` misses both skew limits. The top meets 80 ps at TT and FF only, lanes 0 to 3 miss at every
corner and lanes 4 to 7 at SS.

====== ============= ============= ========== ================================== ==========
corner insertion ps  insertion ps  top skew   lane skew ps, lanes 0 to 7         flat skew
       gated         ungated       ps                                            ps
====== ============= ============= ========== ================================== ==========
SS     675.3         668.0         106.7      240.2, 239.3, 183.6, 182.9,        263.2
                                              89.8, 90.6, 95.9, 96.9
TT     481.8         477.2         75.7       174.9, 174.0, 136.0, 135.2,        189.1
                                              62.2, 62.1, 61.5, 62.0
FF     374.3         370.2         59.4       138.9, 138.0, 110.0, 109.3,        149.3
                                              51.0, 50.9, 49.7, 50.2
====== ============= ============= ========== ================================== ==========

Grouped by their functional clock, the registers see ``scan_clk`` at SS as follows:

========== ================ ================ ================
level      receive ps       cfg ps           core ps
========== ================ ================ ================
top                         568.6 to 575.4   645.5 to 675.3
lane 0     412.1 to 420.9   570.2 to 583.4   642.9 to 652.3
lane 7     665.2 to 674.0   577.1 to 590.2   648.9 to 658.3
========== ================ ================ ================

The receive registers take ``scan_clk`` through the lane's own pin and receive mux, fed by one buffer for each
pair of lanes, a branch that was never balanced against the core trunk. Lanes 0 and 1 get
it about 230 ps ahead of their core registers and lanes 6 and 7 about 15 ps behind. The cfg registers of both
levels get it through the cfg root mux's test input, about 75 ps ahead of the core registers, which sit behind
the core root mux and the whole trunk. Flat hold in shift meets on every register-to-register path, so the
miss is of the skew target alone. Meeting it needs balanced ``scan_clk`` branches to the lanes' pins and to the
cfg root mux, a change of the top's clock tree script. No layout was changed here, and the miss stands in
signoff/pending.

Shift mode with the cfg root mux's test inputs delayed
-------------------------------------------------------

On the layouts of commit 3f993c5, whose top balances each lane's ``scan_clk`` pin against its ``core_clk``
pin, ``scan_clk`` at SS still missed: 122.4 ps in the top and flat, and 80.5 to 90.4 ps in five lanes. The clock
pin tables of the flat shift session show why. The earliest registers of both levels are the cfg registers,
whose ``scan_clk`` enters the cfg root mux at its test inputs and skips the core trunk and the divider's gate
that its functional input comes through. The flow's timer gave that difference as 107 ps at SS on the placed
top (test inputs at 174.8 ps, functional input at 282.4 ps, shift mode).

The core tree stage now puts delay cells ahead of the mux's test inputs until they reach the arrival of its
functional input at SS (commit 4a05f06). The clean build of that commit (*Release 1.0*, section First candidate)
met every lane and the flat limit, and missed in the top by 4.3 ps:

====== ==================== ==================== ==================== ====================
corner top skew ps          worst lane skew ps   flat skew ps         insertion ps
====== ==================== ==================== ==================== ====================
SS     84.3 (122.4 before)  48.4 (90.4 before)   84.3 (122.4 before)  806.3
TT     55.4                 23.5                 55.4                 568.0
FF     43.5                 24.0                 43.5                 438.2
====== ==================== ==================== ==================== ====================

The top's earliest registers were still its cfg reset synchronizer (722.1 ps) and the AXI slave (745.2 to 748.5
ps), against 752.3 to 806.3 ps for the core registers. The one delay cell that the stage placed took the slow
slew of the long scan net and added about 60 ps, and a second one would have overshot by more than the 28 ps
that were left, so the stage stopped 28 ps short (test input at 346.4 ps for 374.7 ps). A cell that follows
another adds only about 20 ps, so the stage now keeps each cell only while it brings the test inputs nearer
their aim (commit 160fa57). On the placed top of 3f993c5 that gave two cells and a test input 3.9 ps after its
aim, against 23.7 ps short with the first rule. In the release build of 160fa57 the stage kept two cells, with
the test inputs at 372.2 ps for 374.7 ps, and every limit was met:

====== ==================== ==================== ==================== ====================
corner top skew ps          worst lane skew ps   flat skew ps         insertion ps
====== ==================== ==================== ==================== ====================
SS     66.2                 35.8                 66.2                 811.6
TT     45.6                 18.7                 45.6                 574.2
FF     38.4                 26.6                 44.7                 444.4
====== ==================== ==================== ==================== ====================

The top's earliest register in shift at SS is now at 745.5 ps. The functional domains kept their limits
(``core_clk`` 61.3 ps in the top and flat and 571.9 ps of insertion at SS, ``cfg_clk`` 39.8 ps flat), and flat
hold in shift is +14.3, +12.3 and +6.8 ps at SS, TT and FF, as before.

Bad cases
---------

``make own-checks-bad`` runs the check on three inputs from ``tests/cases/own_checks/clock_tree``, and each
failed as it must:

================================= ====================================================== =========================
case                              bad input                                              result
================================= ====================================================== =========================
``flat``                          ``core_clk`` pins 290 ps apart, the latest at 690 ps   failed on insertion and
                                                                                         skew
``domains``                       every domain within its limits except ``rx5_clk``'s    failed on lane 5's gated
                                  gated branch in lane 5 (95 ps)                         and whole ``rx5_clk``
``domains``, with TT              a corner without figures                               failed, missing input
================================= ====================================================== =========================

Run time
--------

The six flat timing sessions took 13 minutes 54 seconds, three at a time with one thread each, on a machine
loaded by other runs (load average up to 38 on 15 cores). The functional sessions took 11 minutes, 8.5 of them
in reading the netlists and parasitics, and the shift sessions 3.5 minutes. The gates' fanout and the clock pin
table add about 3 seconds to a session, and the clock tree check takes 2 seconds.

What did not run
----------------

Only the three clock tree lines of ``make own-checks-bad`` were run, and of the other own checks only flat
timing, whose slacks are those of *First run of the own checks*, section Second layout. The sign-off command
was not run again. The top's shift constraints do not disable the cfg root mux's arc from the divided clock, so
the top's sign-off is expected to see the later ``scan_clk`` path to the cfg registers, which is pessimistic for
hold into them. That was not checked.
