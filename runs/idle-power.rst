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

What is left
------------

Two of the three attempts that the closure allows were made. Neither reaches 15%, which at 21.15 mW of
full-load power allows 3.17 mW in idle, and the breakdown of the first attempt shows why no change of the clock
tree alone can: in idle the combinational logic took 1.34 mW and the registers 1.46 mW (each register's clock
pin included), 2.80 mW together, which a tree does not change, and the clock buffers and gates took the other
2.5 mW. A third attempt would change the RTL, and was not started:

- each root gate's enable one cycle earlier, from the registers that feed today's detectors, so that the gates
  can sit on the trunk with the balancing delay below them, where it stops in idle;
- a root gate for the bunch timer's bunch and per-destination lag registers, which change only at a strobe or
  a close, so that 84 of the 95 free registers of the top and their chains stop in idle.

The first costs one register stage on each enable path and a latency review, and the second a new gate with
its bench assertion and duty bound. The miss stands in signoff/pending with the figure of the release build.
