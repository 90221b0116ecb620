Idle power: where it goes
=========================

The idle power check gave 41.9% of full load against the limit of 15% on the layouts of commit d5c611c
(*First run of the own checks*, section Second layout). Before the clocking was changed, both of its windows
were split by level, clock domain and group with ``make power-breakdown`` (``signoff/scripts/power_breakdown.tcl``
and ``power_breakdown.py``), on the same sign-off netlists and typical parasitics, every pin annotated. The idle
window is four crossings of header-only frames from the latency run, the load window eight crossings of the
workload run with nine segments a lane in every crossing. Register power includes each register's clock pin.

===== ========= =========================== ======== ========
level domain    group                       idle mW  load mW
===== ========= =========================== ======== ========
lane  rx_clk    registers                   0.667    1.394
lane  rx_clk    clock buffers and inverters 0.435    0.582
lane  rx_clk    clock gates                 0.023    0.033
lane  core_clk  registers                   0.436    1.874
lane  core_clk  clock buffers and inverters 0.949    1.571
lane  core_clk  clock gates                 0.044    0.109
lane  cfg_clk   registers                   0.035    0.034
lane  cfg_clk   clock buffers and inverters 0.513    0.513
lane  cfg_clk   clock gates                 0.071    0.071
lane  \-        combinational               0.546    2.084
top   core_clk  registers                   2.137    4.758
top   core_clk  clock buffers and inverters 1.903    2.956
top   core_clk  SRAM clock branches         0.182    0.182
top   core_clk  clock gates                 0.076    0.126
top   cfg_clk   registers                   0.115    0.115
top   cfg_clk   clock buffers and inverters 0.142    0.142
top   \-        combinational               0.595    4.606
\     \         standard cells              8.868    21.149
===== ========= =========================== ======== ========

Lane figures are the sum of the eight lanes. Register clock pins that toggle in every cycle of their clock in the
idle window:

====================================== ====== =====================
where                                  pins   every cycle in idle
====================================== ====== =====================
top, core_clk registers                12,133 1,549 (destinations 750, lane ports 656, bunch timer 92, arbiters 48, clock and reset 3)
top, cfg_clk registers                 177    177 (AXI slave 175)
top, clock gates                       193    193
lane (each), rx_clk registers          1,322  113 (input register and alignment 71, check 22, FIFO write side 16, reset 4)
lane (each), core_clk registers        503    34
lane (each), cfg_clk registers         1,290  4
lane (each), clock gates               80     80 (48 of them on the table entries, on cfg_clk)
====================================== ====== =====================

Three quarters of the idle power is clock: the free trunks of every tree down to the stage gates (2.5 mW in
the lanes' core and cfg trees and the top's core tree), the gates' own clock pins, and about 2,900 free-running
registers. The top's lane ports and destinations keep their pointers, actions, frame state and readout control
on the free clock, so their 1,454 registers and the trunk that reaches them run in every cycle although a
lane sends one marker a crossing. The lanes' cfg trees run to 48 table-entry gates each with no access at all.
Each lane's 64-bit input register loads every word, although nine of ten words of a header-only frame are 0.

Decision
--------

Gates near the roots (*Specification*, section Roots, gates and free-running logic): a root gate for each
lane's core tree and cfg tree, one for each lane port and two for each destination slice (its frame state, and
the rest with its arbiter and the SRAM's clock pins), and one for the top's cfg logic, each enabled by a
combinational detector of the region's load conditions, so no copy waits. The lane's input register gets a gate
enabled when the input word differs from the register. The bunch timer, the FIFO write side, the alignment and
CRC state and the reset synchronizers stay free, since they change in idle anyway.

The plan estimated about 3.2 mW of idle power. A review of the plan before the RTL found that combinational power
cannot fall much, because a gate that closes only when each register would keep its value changes no data net,
that the lane's core side keeps about 28 free registers, and that a destination wakes at each lane's end
marker, eight times a crossing. Its estimate was about 4.5 mW (21%). The frame state then moved under a gate of
its own so that an end marker does not wake the whole slice, and the lane's read pointer moved under the core
gate. The figures after the change are in the records that follow.

Root gates, first layout
------------------------

The RTL with the root gates (commits of the lane's and the top's root gates, merged at 5c54646) was placed and
routed once with the flow of the same commit, both levels meeting timing at every corner (top setup +18.8 ps at
SS, hold +10.4 ps at FF). The idle power check then ran with ``--breakdown`` on the flow's final netlists and
parasitics (``make power-breakdown`` with the levels' final files in place of the sign-off outputs), with its idle
window now 16 crossings of the latency run's header-only stretch.

===== ========= ============================ ============ ============ ============
level domain    group                        idle before  idle after   load after
===== ========= ============================ ============ ============ ============
lane  rx_clk    registers                    0.667        0.516        1.390
lane  rx_clk    clock buffers and inverters  0.435        0.464        0.698
lane  core_clk  registers                    0.436        0.293        1.863
lane  core_clk  clock buffers and inverters  0.949        0.566        1.797
lane  cfg_clk   clock buffers and inverters  0.513        0.214        0.214
lane  \-        combinational                0.546        0.678        2.235
top   core_clk  registers                    2.137        0.654        4.249
top   core_clk  clock buffers and inverters  1.903        1.100        3.762
top   core_clk  SRAM clock branches          0.182        0.034        0.141
top   cfg_clk   registers and clock          0.257        0.065        0.065
top   \-        combinational                0.595        0.661        4.767
\     \         standard cells, all groups   8.868        5.365        21.544
===== ========= ============================ ============ ============ ============

Idle power fell from 8.87 to 5.37 mW and the ratio from 41.9% to 24.9%, against 15%. Register clock pins that
toggle in every cycle in idle fell from 2,982 to 697 (top 97, lanes 600), and gate clock pins from 833 to 190.
The bench measured the duties over the same stretch: lane core 15.1%, lane cfg and top cfg 0%, input register
20.0% of ``rx_clk`` cycles, lane ports 11.3%, frame gates 25.0%, slice gates 18.9%.

What is left is mostly the trunks. The top's core tree above the root gates took 1.10 mW in idle, 192 of its
buffers switching in every cycle: the tree builder balances the root gates against the eight lanes' clock pins
and the 97 free registers (the bunch timer and the reset synchronizers) and so builds ten levels across the die
for about 140 sinks. The lanes' core and receive trees above their gates took 1.03 mW, and the receive
registers that must see every word (alignment, CRC, FIFO write side) 0.52 mW. Combinational power did not fall
(1.34 mW), as the review of the plan expected, because a gate that closes only when no register would change
changes no data net. Full-load power rose by 0.4 mW, since the root gates and the slice gate's comparators sit
on busy clocks.

The next attempts follow from this: a trunk built only to the root gates and the lanes' pins, with the free
registers on a short branch of their own, so that the top's trunk has a few levels instead of ten; and the
lanes' core and receive trees headed by their gates at the pin. Neither was tried in this run.

On the layouts of commit 3f993c5, which add the top's ordered scan chains and the lanes' balanced scan clock,
the idle power check on the sign-off netlists and parasitics gave 5.33 mW against 21.37 mW, 24.95% of full
load (*Closure with root clock gates and split scan chains*).

Second attempt: fewer balance chains on the free trunk
-------------------------------------------------------

A walk of the top's core tree on the final database of commit 3f993c5 found 125 clock buffers above the root
gates, in 16 levels. The lanes' ``core_clk`` pins hang at the fifth level (about 270 ps at SS), since each lane's
own tree adds about 235 ps. Everything else that the trunk feeds must arrive about 235 ps later, and the tree
builder makes that delay with a chain of buffers for each small cluster of sinks: the 95 free registers (the
bunch timer's 92 and three of the clock and reset unit) sit in 13 leaves of 3 to 10 registers at the 16th level,
several of them at the end of parallel chains of up to five buffers that start at the same branch and run side
by side. The root gates sit at the 5th to 12th level, the slice gates at 313 to 326 ps and the frame gates at 441
to 453 ps at SS.

Moving a root gate up the tree, with the balancing delay below it where it stops in idle, was ruled out by the
gates' enable timing: at SS the slice gates' enables have 23 to 56 ps of slack and the frame gates' 63 to
85 ps, and a gate that sits two levels higher gets its clock about 50 ps earlier. The chains of the free registers
can shrink without moving a gate, so the core tree stage now does that once the tree stands (commit 02d0111,
``flow/clock_fold.tcl``). A free leaf whose registers all lie within 25 um of a larger free leaf hands them to it,
and the buffers left without loads go. Then, level by level from the root, sibling buffers whose loads are all
clock buffers and which stand within 15 um of each other fold into one, up to a fanout of eight. Every sink
keeps its number of buffers. On the tree of the placement of 3f993c5, arrivals at the core registers moved by
-1.8 ps on average and by 11.5 ps at most before the repairs.

In the release build (commit 4a05f06) the stage removed 14 buffers with merged leaves and folded 12. The free
part of the final tree holds 99 buffers instead of 125, and their power at TT with every clock edge counted (the
timer's own estimate on the final database and parasitics, which assumes a toggle in every cycle) fell from
0.374 to 0.330 mW. Timing was not changed by it: at the routing stage the top's SS setup slack is +10.6 ps
against +11.3 ps before, and FF hold +16.5 ps against +20.5 ps.

The idle power check of that build's ``make signoff`` gave 5.223 mW with header-only frames against 21.152 mW
at full load, 24.69% (24.95% before). The breakdown by group was not run again, so the saving is known only in
total: 0.11 mW in idle and 0.22 mW at full load, where the folded buffers ran too.

Third attempt: the bunch timer's gate and delay cells in the balance chains
----------------------------------------------------------------------------

Before the third attempt, both windows of release 1.0 (commit 160fa57) were split again by level, clock domain
and group, and each group further by instance: registers by their RTL name, clock buffers by the root gate above
them or, for the free part, by the sinks below them. The sign-off netlists, typical parasitics and activity are
those of the release build's idle power check.

===== ========= ============================ ========= =========
level domain    group                        idle mW   load mW
===== ========= ============================ ========= =========
lane  rx_clk    registers                    0.515     1.387
lane  rx_clk    clock buffers and inverters  0.459     0.687
lane  core_clk  registers                    0.293     1.858
lane  core_clk  clock buffers and inverters  0.561     1.776
lane  cfg_clk   clock buffers and inverters  0.212     0.212
lane  \-        combinational                0.668     2.182
top   core_clk  registers                    0.652     4.234
top   core_clk  clock buffers and inverters  1.019     3.625
top   core_clk  SRAM clock branches          0.034     0.141
top   \-        combinational                0.653     4.707
\     \         other groups                 0.185     0.428
\     \         standard cells, all groups   5.251     21.237
===== ========= ============================ ========= =========

Two findings decided the attempt. First, the tree builder makes a branch's balancing delay with a chain of
clock buffers, each of which drives only the next one, and builds it of the same strong buffers as the rest of
the tree. A BUFx8 there switches about 0.8 fJ inside the cell for each edge, where a delay cell of the same
delay (HB2xp67) switches about 0.1 fJ. Such chain links took 0.90 mW in idle (lanes 0.53 mW, 22 links a lane;
top 0.37 mW, 229 links) and 1.44 mW at full load. In each lane the free part of the core tree runs from the pin
through a BUFx12f, four BUFx8 and two BUFx4f, each driving only the next, to the 20 free registers, at 4.1 to
4.7 uW a BUFx8. Second, the bunch timer's lag registers were the top's largest register group in idle
(0.098 mW for 72 flops, all free), and the buffers that fed only the timer's registers and the clock and reset
unit's three took another 0.14 mW.

Moving each root gate's enable one cycle earlier, so that the gates could sit higher on the trunk with the
balancing delay below them, was not taken: it adds a register stage to every enable path and a latency review
for each region, for buffers that a cheaper cell can serve as well.

The changes are these. The bunch timer's bunch number, alignment flags and the six lag registers (86 flops) moved
behind a root gate ``u_bx_timer.u_timer_gate``, enabled in reset, at the alignment and the cycle after it, at a
strobe and at any destination's close (commit e87fcb5; *Specification*, section Roots, gates and free-running
logic). Only the phase count (six flops) stays free, since it steps in every cycle between strobes. The bench
checks the enable and the duty (7.55% over the idle stretch, bound 15%). The tree stage of both levels then
gives each chain link the first cell of a list ordered by switching energy (HB1xp67 to HB4xp67, then BUFx2 up to
BUFx12f) that keeps the arrival at the link's load within 3 ps of the arrival before any change, late at SS and
early at FF, so that the tree's balance and the hold margins stand (commit 4f506a1, ``flow/clock_chains.tcl``).

The stage gave delay cells or smaller buffers to 11 of the lane's 22 links and to 166 of the top's 284; the
others found no cell within 3 ps at both corners, mostly the root buffers and the links that drive long wires.

Results
~~~~~~~

``make signoff`` from a clean checkout of commit 4bb9762 (*Release 1.1*) gave 4.953 mW in idle against
21.185 mW at full load, 23.38% (24.73% in release 1.0). The breakdown on the same netlists, parasitics and
activity:

===== ========= ============================ ============ ============ ============
level domain    group                        idle before  idle after   load after
===== ========= ============================ ============ ============ ============
lane  rx_clk    registers                    0.515        0.515        1.386
lane  rx_clk    clock buffers and inverters  0.459        0.430        0.657
lane  core_clk  registers                    0.293        0.293        1.864
lane  core_clk  clock buffers and inverters  0.561        0.500        1.672
lane  cfg_clk   clock buffers and inverters  0.212        0.182        0.182
lane  \-        combinational                0.668        0.668        2.201
top   core_clk  registers                    0.652        0.559        4.151
top   core_clk  clock buffers and inverters  1.019        0.846        3.661
top   core_clk  SRAM clock branches          0.034        0.034        0.141
top   \-        combinational                0.653        0.734        4.833
\     \         other groups                 0.185        0.192        0.438
\     \         standard cells, all groups   5.251        4.953        21.186
===== ========= ============================ ============ ============ ============

The lanes' clock trees gave up 0.12 mW and the top's 0.17 mW, and the top's registers 0.09 mW. Top register
clock pins that toggle in every cycle in idle fell from 97 to 11. The top's combinational power rose by
0.08 mW, mostly leakage: the repairs of this build left 13.5% of the top's cells in SLVT against 10.2%, and the
standard cells' leakage in the idle window rose from 0.17 to 0.24 mW. Full-load power hardly moved
(21.24 to 21.19 mW), since the chains carry the same edges at full load and the timer is busy in neither
window.

What is left
------------

The three attempts that the closure allows were made, and none reaches 15%, which at 21.19 mW of full-load power
allows 3.18 mW in idle. Registers and combinational logic alone took 2.80 mW in idle in the last breakdown (lanes
1.51 mW, top 1.29 mW), 13.2% of full load, so the clock trees of the whole block would have to run on 0.38 mW
against 2.15 mW today, gates included. What holds them up is the architecture rather than the tree: every lane's
receive side must see each word of a locked frame (alignment, CRC and FIFO write side, 49 free registers a lane;
the receive registers and trees took 0.95 mW for the eight lanes), and the end marker that each lane sends in
every crossing wakes its core gate for four cycles of 26.6 (15.1%), each lane port for three (11.3%) and each
destination's frame gate for 6.6 (25.0%), since a destination must record each lane's end. A block that met 15%
would need the frame ends on a path of their own, outside the destinations' frame state, while the CRC must step
on every word of a locked frame (design review, row R2), so the receive side stays as it is for the present frame
format. The miss stands in signoff/pending with the figure of release 1.1.