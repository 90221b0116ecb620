Integration notes
=================

These notes are for the chip team that places OLOMAO-MPF on the die and
connects its links, destinations, configuration master and test controller.
Port lists and register maps are in the *Interface* document.

Pin map
-------

The die is 202.608 x 238.140 um. Pins are 24 nm wide and sit on the die's edge.

======  =====  =====  =========================================================
Edge    Layer  Pins   Ports
======  =====  =====  =========================================================
south   M5     528    ``rxL_clk``, ``rxL_rst_n`` and ``rxL_data`` of lane L below
                      that lane, lanes 0 to 7 from west to east
north   M5     403    ``dstD_valid``, ``dstD_ready``, ``dstD_data`` and
                      ``dstD_last`` above destination D, 0 to 5 from west to
                      east, and ``core_clk`` at the centre
west    M4     197    AXI4-Lite, ``cfg_clk_out``, ``bx_strobe``, ``core_rst_n``,
                      ``cfg_rst_n``, ``scan_clk``, ``scan_en``, ``test_mode``,
                      ``scan_in[37:0]`` and ``scan_out[37:0]``
======  =====  =====  =========================================================

The exact place of every pin is in the hand-off LEF and DEF of the top.

Configuration clock
-------------------

The block divides ``core_clk`` by two to make ``cfg_clk`` and forwards it on
``cfg_clk_out`` at the west edge, beside the AXI4-Lite ports. The output is
defined as a generated clock on that port. The divider passes the high phase
of every other ``core_clk`` cycle, so ``cfg_clk_out`` is high for a quarter of
its period, and the master must use its rising edges only. The AXI4-Lite master must run on
``cfg_clk_out``, and the AXI input and output delays count from it. The output
is taken from the cfg root ahead of the lanes' cfg gate, so it keeps running
between configuration accesses. A master
that divides ``core_clk`` itself can take the wrong phase after a reset and
then captures one core period early.

While ``core_rst_n`` and ``cfg_rst_n`` are both asserted, ``cfg_clk_out`` runs
at the ``core_clk`` rate. It divides again from the first release of either
reset, and a reset of one domain alone never stops or re-phases it. The AXI
master is held in reset with ``cfg_rst_n``.

Resets
------

At power-up, assert ``core_rst_n``, ``cfg_rst_n`` and every ``rxL_rst_n``
together, with ``core_clk`` and the link clocks running, for at least 16
``rx_clk`` cycles (39.9 ns), the longest of the minimum lengths given in the
*Interface* document, section Resets. The order of release is free. The AXI
slave's first transfer after ``cfg_rst_n`` is released is given in the same
section.

Later, each reset can be asserted alone for at least its own minimum length.
A link that retrains needs only its ``rxL_rst_n``. Whenever ``cfg_rst_n`` is
asserted, the tables are cleared and must be loaded again, and CONTROL and
DEADLINE return to their reset values.

A typical start is:

#. Release the resets and wait for the AXI slave. The master must send W
   without waiting for R, because a read waits while a write's address or
   data is held.
#. Load each lane's ownership table and write DEADLINE.
#. Read each lane's STATUS until it shows lock and tag alignment, and write
   CONTROL with the lanes that are up.
#. Read the top's STATUS until the timer shows alignment. Frames are sent from
   then on.

Port budgets
------------

The top's budgets are set by the die. They are input and output delays against
the mean arrival of the named clock at the top's registers.

==============================================  =================  ==============================
Ports                                           Clock              Budget
==============================================  =================  ==============================
``rxL_data``                                    ``rxL_clk``        input 1,120 ps, minimum 50 ps
``dstD_valid``, ``dstD_data``, ``dstD_last``    ``core_clk``       output 470 ps
``dstD_ready``                                  ``core_clk``       input 470 ps
``s_axi_*`` inputs                              ``cfg_clk_out``    input 1,030 ps
``s_axi_*`` outputs                             ``cfg_clk_out``    output 1,030 ps
``bx_strobe``                                   ``core_clk``       input 380 ps
``scan_in``                                     ``scan_clk``       input 5,000 ps
``scan_out``                                    ``scan_clk``       output 5,000 ps
==============================================  =================  ==============================

The resets are asynchronous at the ports and enter reset synchronizers. Each is
bounded by a maximum delay of one core period to the first synchronizer flop.

The lane's budgets are derived from the top's.

``rx_data``
   The die pins of link L sit directly below lane L's south pins, and the
   top's ``rxL_clk`` port drives the lane's ``rx_clk`` pin with no tree of its
   own. The top has no register on ``rxL_clk``, so its receive budget counts
   from that port. The lane therefore takes the same budget, 1,120 ps and at
   least 50 ps, against its ``rx_clk`` pin rather than its registers. Hold
   repair then gives each ``rx_data`` input the delay of the lane's rx tree
   (about 260 ps at SS), and the lane's timing views show the top a hold
   requirement within its 50 ps. The top's port buffer and wire only add
   delay.

``copy_*``
   Paths between a lane's port register and the top's crossbar cross the
   boundary in one core period of 941.2 ps. The lane keeps 40% (376.5 ps) and
   the top 60% (564.7 ps), because the top's side holds the lane port's queue
   write and the wire along the strip. The lane's copy outputs and
   ``copy_ready`` input carry 565 ps of external delay.

``cfg_*``
   The same split of the ``cfg_clk`` period of 1,882.4 ps gives the lane
   752.9 ps and the top 1,129.4 ps. The lane's ``cfg_*`` inputs and
   ``cfg_rdata`` carry 1,129 ps of external delay.

``scan_*``
   The lane's scan ports carry the top's scan budgets. The top connects them
   to its scan ports with no logic between.

Port registers of both levels lie within 47 ps of their clock's mean arrival,
so the budgets hold at every port. Flat timing across the hierarchy checks the
whole path.

Timing the block flat needs the lanes' rx crossing exceptions, which the top's
constraints cannot hold because no rx crossing is visible through the lanes'
timing views. They are handed over in ``olomao_mpf.flat.func.sdc``, to be read
after the top's functional constraints: each ``rxL_clk`` to and from
``core_clk`` and ``cfg_clk`` is bounded by one core period without clock
latency and has no hold check. Shift mode needs nothing more, because the rx
clocks are stopped in it.

Setting DEADLINE
----------------

The deadline closes a frame whose lanes have not all ended it. It must come
after the latest lane's last copies of the frame have reached the destination,
and not much later, because the next frame's copies wait in the lane ports
while it is open, and a port that fills then passes them without a grant.

Let p be the phase (core cycles after ``bx_strobe``) at which the lowest
enabled lane's end marker reaches its lane port. The marker enters its lane
port 7.7 to 11.3 core cycles after the frame's last word at that lane's input
(*OLOMAO-MPF specification*, section Pipeline and latency), so p follows from
the phase of the links' frames against the strobe. The timer is aligned on that marker, so
frame B's marker arrives while ``bx_now`` is B, and B's deadline comes
26 - p + DEADLINE cycles after it in a crossing of 26 cycles. With S the
accepted lane-to-lane skew and M the cycles that a destination needs after
the latest lane's marker, with a margin,

   DEADLINE = max(0, p + S + M - 26)

makes the deadline come at least S + M cycles after the reference marker in
crossings of 26 and 27 cycles. The result must be 26 or less, since a larger
value never matches a phase and closes every late frame at the strobe of the
crossing after. The reset value of 24 is the rate model's choice (*Rate model of
the lanes, lane ports and destinations*). With the reference marker in the last
cycle of its crossing, the worst strobe phase, and the accepted skew of 12
cycles, every frame of the uniform loads closed by phase 21, and 24 adds 3
cycles of margin.

Dead links
----------

Clear a lane's bit in CONTROL while its link is down or not aligned. A
disabled lane's copies and markers are passed by every destination and its
lane is neither failed nor missing in any trailer. An enabled lane that sends
no markers holds every frame open until its deadline, is reported missing in
every trailer, and delays every destination's output. Meanwhile the next
frame's copies fill the lane ports and are passed without a grant, which cost
2.2% of the copies in the rate model at DEADLINE 24. If it is the lowest
enabled lane, the timer never aligns after a core reset and no frame is sent.

A lane enabled in the middle of a frame may be reported missing in that frame.

Scan
----

Mode ``shift`` has ``test_mode`` and ``scan_en`` at 1 and only ``scan_clk``
toggling. Every clock root then selects ``scan_clk``, every clock gate is open
and every synchronized reset is held inactive. The functional clocks should be
held quiet.

The test controller must change ``test_mode`` only while ``core_clk``,
``scan_clk`` and every ``rxL_clk`` are stopped, because the root muxes switch
without a glitch filter. A test then runs as follows: stop the functional
clocks, raise ``test_mode``, raise ``scan_en``, shift with ``scan_clk``, lower
``scan_en`` for the capture pulses, raise it again to shift out. ``scan_en``
is held by case analysis in the shift constraints and is not timed, so it must
settle for at least one ``scan_clk`` period before the first shift edge and
after the last.
Return to the functional mode in the reverse order, and apply the resets
before the first functional transfer.

============  =============================  ============  ==========  ==========
Chain         ``scan_in``, ``scan_out`` bit  Domain        Flip-flops  Inversions
============  =============================  ============  ==========  ==========
lane L, rx    3L                             ``rxL_clk``   1,336       1,336
lane L, core  3L + 1                         ``core_clk``  504         504
lane L, cfg   3L + 2                         ``cfg_clk``   1,286       1,286
top, core     24, 26 to 30, 32, 34 to 36     ``core_clk``  1,277 each  1,277 each
top, core     25, 31, 33                     ``core_clk``  1,278 each  1,278 each
top, cfg      37                             ``cfg_clk``   177         177
============  =============================  ============  ==========  ==========

``scan_out`` bit n ends the chain that starts at ``scan_in`` bit n. Every
flip-flop inverts, so a chain with an odd count of inversions returns its
pattern inverted.
The divider's ``toggle`` is the only register on no chain. The longest chain
holds 1,336 flip-flops, so a load takes 1,336 ``scan_clk`` cycles, 13.4 us at
100 MHz. The top's own chains are split so that none is longer than the lane's
longest, and a test program can shift all 38 chains in parallel.

Frame buffer SRAMs
------------------

The six ``fakeregfile_128x64`` SRAMs need 50 ps of hold on their inputs at
every corner. Their write mask is tied high, which leaves 80 timed inputs on
each. Each SRAM's clock pins hang on its destination's slice root gate, so the
SRAM is clocked only while the slice works. They are taken from the gated
branch directly below that gate, ahead of the slice's stage gates, so that
data from the slice's registers arrives after the hold window with few hold
buffers. A rebuilt clock tree must keep them early. The hold buffers of the
top are reported with a row for macro pins.

The kit gives the SRAM a typical timing view only. Sign-off derates it by
10%, and the SRAM's power is taken as the view's figure plus a fixed 4 mW for
the IR analysis. The paths at the SRAM pins and the drop near each SRAM are
therefore estimates.

Power
-----

The lane's supply pins are M5 straps at the end of its grid. The top's grid,
from M6 to M9, joins them from M6 and reaches the SRAMs through M5 and M6
straps in a macro grid. The top's supply pins are its M9 straps, 2.0 um wide
at a pitch of 6.0 um for each rail. The static drop budget and its split
between the levels are given in the *OLOMAO-MPF specification*, section Power
grid.

The top's drop was judged with the chip's bumps as its only sources, and it
holds only for a feed at least as close as that one:

=====================  ================================================
Bump pads              16 x 16 um, one rail each
Array pitch            43.2 um in x and y
Rails                  VDD and VSS in a checkerboard, VDD at the pad
                       nearest the die's south-west corner
Placement              centred on the die (5 columns, 6 rows)
Contact                each pad on every M9 strap of its rail beneath it
=====================  ================================================

A chip whose array sits at another phase, or at a coarser pitch, must run the
top's static drop again with its own pads as the sources.

Power at idle and full load
---------------------------

The standard cells' power at the typical corner, from the activity of the
bench on the final netlists with every pin annotated, is given below. Idle is
16 crossings of header-only frames on all eight links (the first stretch of
the ``latency`` run); full load is eight crossings of nine segments a lane
(the ``workload`` run). The SRAMs come on top.

==================  ==========  ===========  ========================
Activity            Std. cells  SRAMs        Source
==================  ==========  ===========  ========================
idle                4.22 mW     0.77 mW      idle power check of release 1.1.2
full load           24.11 mW    25.66 mW     same check
==================  ==========  ===========  ========================

Idle is 17.50% of full load against the specification's 15%. The root gates
stop every gated region in idle, and what runs is the clock trunks above them,
the receive front ends and the bunch timer's phase count. The chip's supply
must carry the full-load figure in every case.

Known weaknesses
----------------

* Idle power misses its target, as given above.
* The SRAM figures rest on its typical-only view and are estimates.
* The top's static drop holds for the bump array given under Power only.
* The top's DRC deck ran on a sample of the die's windows, not on all of them.
