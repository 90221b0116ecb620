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
Budget for release 1.2
----------------------

Before any further design change, the idle window of release 1.1 was split again on its sign-off netlists,
typical parasitics and idle activity (``make power-budget``, ``signoff/scripts/power_budget.py``): every
register by its RTL unit and the root gate above it, every combinational cell by the register unit that most of
its loads feed, the nets of most switching power with the registers or ports behind them, leakage by threshold
voltage, and every clock cell by the root gate above it, with the balance chain links apart. The groups below
add up to the 4.953 mW of the check, lanes summed over the eight copies. Leakage is taken out of each group into
a row of its own.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 18 38 8

   * - Group
     - Idle mW
     - Load mW
     - Needed in idle
     - Change
     - After mW
   * - lane: CRC and frame check
     - 0.551
     - 0.572
     - yes, the CRC steps on every word
     - the CRC register held at its initial value through a run of leading empty slots, behind a stage gate, with the CRC of k zero words taken from a table of constants at the first non-empty slot (item 1)
     - 0.16
   * - lane: alignment and input register
     - 0.236
     - 0.876
     - yes
     - none
     - 0.236
   * - lane: FIFO pointers, synchronizers, entries
     - 0.562
     - 2.252
     - yes: pointers, synchronizers, one marker write a crossing
     - write data held at 0 outside segment writes (segment bits and slot index), so that the gated entries see no changing inputs; the write pointer synchronizer behind a gate of its own (item 10 below)
     - 0.32
   * - lane: receive tree above its gates
     - 0.380
     - 0.381
     - yes
     - a root gate over the sixteen FIFO entry gates, enabled by a write, which stops the 7 cells a lane (0.159 mW) that feed only those gates between writes
     - 0.24
   * - lane: reset, counter and status synchronizers
     - 0.151
     - 0.151
     - yes
     - the cfg status and reset synchronizers stop with the lanes' cfg clock (below)
     - 0.119
   * - lane: core tree above the root gate
     - 0.374
     - 0.374
     - only toward its 20 free registers a lane
     - free registers on a branch of delay cells, the root gate next to the pin (measured at clock tree synthesis, see item 3 below)
     - 0.25
   * - lane: core region behind the root gate
     - 0.211
     - 3.151
     - the end marker, four cycles a crossing
     - none, since its stage gates already narrow the marker to its own registers
     - 0.21
   * - lane: cfg tree and table
     - 0.178
     - 0.203
     - no
     - the lanes' cfg clock gated in the top at the head of its trunk, open for the configuration bus, a cfg reset and the quiet count after it
     - 0.005
   * - top: destinations, frame state
     - 0.264
     - 0.268
     - eight lane ends and one close a crossing
     - lane ends recorded apart from the frame state, which opens only at the close, the deadline or a stale copy
     - 0.15
   * - top: destinations, slice and arbiters
     - 0.759
     - 7.222
     - one trailer a crossing
     - slice split into a sort region (input register, sorter, quarter lists, SRAM write clock) that stays closed for an empty frame, and a readout region
     - 0.35
   * - top: lane ports
     - 0.541
     - 4.880
     - one marker a crossing
     - a lane's end kept in a register of its own beside the entry queue, so that the port gate opens for copies only
     - 0.30
   * - top: core trunk above the root gates
     - 0.336
     - 0.335
     - up to the lanes' pins and the timer's count
     - gates moved up the trunk where a registered superset of the enable can be formed one cycle ahead, the balance delay below them, the other chain links in delay cells
     - 0.21
   * - top: cfg trunk and AXI slave
     - 0.074
     - 0.076
     - no
     - as the lanes' cfg clock
     - 0.005
   * - top: bunch timer
     - 0.080
     - 0.099
     - the phase count
     - none
     - 0.08
   * - top: clock and reset unit, other
     - 0.019
     - 0.113
     - partly
     - none
     - 0.019
   * - leakage, all standard cells
     - 0.237
     - 0.237
     - yes
     - SLVT only where RVT and LVT cannot meet (the top's 9,014 SLVT cells leak 0.174 mW); on release 1.1's routed top the leakage stage (item 9) left 1,705 of them
     - 0.12
   * - total
     - 4.953
     - 21.186
     -
     -
     - 2.77

The estimates after each change scale each group's registers and clock cells by the duty that the change leaves
them (for example 57 of a destination's 73 frame state registers opening at the close only, 2 to 3 cycles of
26.6, against 25% today) and take the switching of a delay cell chain as a tenth of that of the buffer chain it
replaces, as measured on the links of the third attempt. They are estimates within about 20% each.

Findings that bound the budget:

- The 50 nets of most switching power in idle carry 0.031 mW together. They are the lanes' marker and
  alignment logic (eight copies each of four nets), a CRC term that mixes an input bit with two state bits, the
  core root mux, the timer's phase count and the destinations' close and hold signals, which fan out to all eight
  lane ports. No single net or driver holds the figure up: combinational switching (0.66 mW in all) is spread over
  thousands of cells.
- Leakage is 0.237 mW, of which 0.174 mW comes from the top's 9,014 SLVT cells (13.5% of its cells); RVT and LVT
  cells leak about a tenth as much each.
- Of the clock power, the lanes' free trunks take 0.93 mW (core 0.37, receive 0.38, cfg 0.17), the top's free
  trunks 0.41 mW, and the subtrees below the top's root gates 0.58 mW. The chain links of the free trunks alone take
  0.54 mW.
- The receive side, which must see every word of a locked frame (alignment, CRC, FIFO write side, their tree and
  the synchronizers), takes 1.88 mW today and about 1.6 mW after the changes above, 7.5% of full load by itself.
- Each lane's outline is frozen and its starting utilization is 58.4% against 58% with a tolerance of one point,
  so a lane change must be nearly free in area. A CRC that jumps over every run of empty words, wherever it lies,
  needs a matrix for each run length, an estimated 1,300 more cells a lane, and is ruled out for that reason. A
  run of leading empty slots needs only constants, since the CRC's state before the first non-empty slot is then
  always known, and that form (item 1 below) takes about 6 um2.
- The gated FIFO entries and the bus into them took 0.24 mW although one entry is written a frame. Their power is
  internal, from their data inputs: the slot index counts on every word, and the segment bits follow the header's
  bunch number and CRC, while a marker entry's segment bits are never read.

A reader with no part in the budget checked its table against the data and looked for changes that it had
missed. The first version of the table had no write data mask and left the lanes' cfg clock running up to each
lane's own root gate, put the receive tree at 0.34 mW (a change that the third attempt had already made) and
leakage at 0.13 mW (below any layout so far), and totalled 3.25 mW. The table above carries those findings. It
also noted that the changes lower full-load power by about 0.65 mW (the free trunks, the lanes' cfg trees and
leakage run in both windows), so that 15% of full load after them is about 3.08 mW rather than 3.18 mW.

Outcome of the budget
~~~~~~~~~~~~~~~~~~~~~

With every change in the table the estimate is 2.77 mW, 13.5% of the full load of about 20.5 mW that the same
changes leave. With every changed group 20% below its estimate the total would be 2.3 mW, and 20% above it
3.2 mW. After the changes the receive side would still take 1.1 mW, needed for every word; the end markers and
trailers of every crossing 1.0 mW through the lanes' core regions, the lane ports and the destinations' frame
state and slices; the free trunks of both levels 0.47 mW; the bunch timer and the rest 0.1 mW; and leakage
0.12 mW. A set of changes that keeps the function, the outline and the latency therefore reaches the budget of
3.0 mW at its central estimate, with a margin of 0.23 mW, inside the accuracy of the estimates.

The work goes on with the design below. The first attempt, judged at clock tree synthesis with the bench's
activity, decides whether the estimates hold.

Design for the first attempt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every change keeps the ports' behaviour, the outline and the latency bound. Registers behind a new or moved
gate load only in cycles in which the gate's enable is 1, each enable is defined in the specification, and each
gate is a root gate or stage gate behind its wrapper with ``scan_en`` as its test enable.

#. CRC held over leading empty slots (lane). A register set at the header and cleared at the first slot word that
   is not zero marks a run of leading empty slots. Through that run the CRC register, now behind a stage gate,
   holds its initial value and the CRC tree sees neither its state nor its data change. At the first non-empty
   slot k the tree takes the CRC of k zero words from a table of ten constants as its state, and at the end of a
   frame with no segment the check compares the header's CRC with the constant for nine zero words. Every frame's
   result is the one that stepping on every word gives. The first form of this item, a registered CRC data
   term beside the input register, was built and dropped: it lost the sharing between the state and data terms
   of the CRC tree (206 to 322 XOR cells) and added 29 um2 a lane, a point of the lane's rows, which the frozen
   outline does not leave.
#. FIFO write data (lane). The entry's segment bits and slot index are held at 0 unless ``segment_write`` is 1;
   a marker keeps its check result in the index field. A marker entry's segment bits are never read, since the
   wide read register loads on segments only, so every read value is unchanged.
#. Lane core and cfg trees (flow). The root gate stays next to the clock pin. The free registers on the pin's
   ungated net (pointer and reset synchronizers, the counters' toggle synchronizer) take their balancing delay
   from a few delay cells on a branch of their own, in place of the chain of strong buffers that the tree builder
   makes, within 5 ps at SS and 10 ps at FF. On the placement of release 1.1 this took both lanes' free branches
   from 11 links to 4 delay cells and the clock cells above the gates from 106 to 82 uW a lane at TT, every clock
   edge counted (the timer's estimate at clock tree synthesis). The table's row for the core tree takes this
   measured figure rather than the first estimate of 0.14 mW.
#. Lane ends apart from the frame state (top). Each destination's ``ended`` and ``ended_ok`` move behind a gate
   of their own, enabled by a core reset, a lane end toward the destination and the close. The frame gate then
   opens for a core reset, the alignment, the opening cycle after it, the close decision and the close, so an
   end marker no longer clocks the open bunch number and its bounds.
#. Lanes' cfg clock gated in the top. A root gate on the cfg root, ahead of the eight lanes' ``cfg_clk`` pins,
   is enabled by the top's ``cfg_awake`` (a cfg reset and the quiet count after it, an AXI valid, a transaction in
   progress). ``cfg_clk_out`` stays ahead of it. A lane's cfg logic, its status synchronizer and its cfg reset
   synchronizer then see edges only around configuration accesses and resets: each lane's status read comes
   at least two of its cfg edges after the gate opens, and a cfg reset keeps the gate open until the lanes'
   synchronizers have released.
#. Destination slice split (top). The slice gate becomes two root gates: a sort gate over the input register,
   the sorter and the SRAM's write clock, enabled by a request toward the destination, an input valid, a removal
   due and a close of a frame that holds copies; and a readout gate over the quarter lists, the closed-quarter
   state, the dropped-run record, the frame counters, the readout queue, the SRAM's read clock, the landing
   register and the output queue, enabled by a close, a stale copy, a readout or an output in progress. A close
   of an empty frame then opens the readout gate only, and still writes its quarter list and counts.
#. Lane ends beside the port queue (top). A lane's end marker is kept beside the entry queue in two tagged end
   registers per destination, behind a gate of their own that opens for a marker transfer, a report and a
   reset. A destination's pointer reports an end once it has passed that lane's copies of the frame and only
   when the end's tag equals the destination's open bunch number, and an end older than the open frame is
   dropped. The port gate then opens for copies only. This changes the order rules of the frame protocol, so its
   Murphi models are changed and run again before the RTL.
#. Top trunk. A root gate moves up the trunk, with the balancing delay below it, only where a registered
   superset of its enable can be formed one cycle ahead: the bunch timer's gate from the phase count (a strobe
   can come only at phase 25 or later), a lane port's from a registered early valid that the lane gives on a
   pin of its own. Gates whose enables come from an AXI handshake, a DEADLINE write or a close decision stay
   where they are, with their chain links in delay cells. The enable registers sit on balanced leaves, not at
   the top of the trunk. The trunk estimate becomes 0.21 mW.
#. Leakage. After the routed repair, cells move from SLVT to their LVT twins, whose layouts differ only in the
   implant, in steps of falling cell slack (80 down to 25 ps); a step that leaves a cell's slack under 20 ps takes
   that cell back, and the rows are filled again to match (``flow/vt_recovery.tcl``, in the top's route stage).
   On release 1.1's routed top, with the flow's own extraction, it moved 7,309 cells and left 1,705 in SLVT
   (2.6% of the top's cells, against 13.5%), with setup at SS going from +26.1 to +20.0 ps and hold unchanged
   (+6.4 ps at FF). At the measured 19 nW a cell for SLVT and 2 nW for LVT at TT, leakage falls by about 0.13 mW.
#. Write pointer synchronizer (lane), from the reserve. The FIFO's write pointer synchronizer moves behind a
   gate of its own, opened when a free two-stage synchronized parity of the write pointer differs from the
   parity of the synchronized pointer, for about 0.06 mW and two cycles of latency. The crossing check must
   accept the gated synchronizer; if it does not, the item is dropped.

#. FIFO write root gate (lane). A root gate on the receive tree heads the sixteen entry gates and opens in a
   cycle in which the FIFO accepts a write, so that the part of the receive tree that feeds only the entry gates
   stops between writes. Its enable comes from the receive side's registers with most of an rx_clk period to
   spare.

Items 3 and 9 (measured), 8 (re-estimated), 10 and 11 and the second form of item 1 were entered in the table
after the review below, and bring the estimate to 2.77 mW. The second form of item 1 had a review of its own,
which traced a header-only frame, segments in slots 3 and 7 only, in slot 0 only and in slot 8 only, a format
error in a leading slot, lock loss and relock, training, an rx reset at slot 4, power-up and scan shift, and
found the check result unchanged in each; it asked for the table's select to be qualified by the slot word, so
that a header never selects outside the table, and put the added cells at about 6 um2 a lane. Item 11 had a review of its own, which found no functional fault: an entry is written only
in a cycle in which the FIFO accepts, every entry shifts in scan, and the enable has about 2.4 ns at SS. It
noted that the gate opens one cycle in ten with header-only frames and that its own cell runs free, which the
figure of 0.24 mW allows for, and that the entries have no reset, so the gate's enable needs no reset term.

Items 1 to 5 are small and go first. Items 6 to 8 change the destination's and the lane port's pipelines and the
protocol model and follow them; items 9 to 11 follow, item 11 after the same review as the others. The first
attempt is judged only once all eleven are in, since no subset reaches the budget.

A reviewer with no part in the plan worked the cases of a copy or marker in the cycle its gate closes, a reset of
one domain alone, scan shift, an AXI access during a close, a status read just after the lanes' cfg gate opens,
lock loss and relock, the deadline with one lane silent and an empty close during a readout through it. Items 1,
2, 4 and 5 held in every case traced. The three faults found, in items 6 to 8, are fixed above and listed in the
design review (rows P1 to P3); the lane's area comes to about 11.4 um2, 0.4 point, and the CRC data term lengthens
the rx chain to 1,338 flops.

Trial builds of the changes so far
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Items 1 to 4, 9 and 11 are in the RTL and the flow; items 5 to 8 and 10 are not, so no build of them is an
attempt. Two trial builds of both levels to the final database, with 8 threads, checked the flow's new stages
on the new RTL (run table rows ``trial-idle-a`` and ``trial-idle-b``). The figures are the flow's own, on its
extraction, not sign-off's.

===================================== ============== ============== ==============
figure                                release 1.1    trial a        trial b
===================================== ============== ============== ==============
commit                                4bb9762        f0705ea        c67bf79
lane setup at SS / hold at FF, ps     +33.8 / +6.8   +11.2 / +7.2   +23.3 / +6.4
lane hold buffers                     266 (1.38%)    347 (1.73%)    352 (1.78%)
lane core_clk latency at SS, ps       193 to 242     212 to 274     223 to 276
top setup at SS / hold at FF, ps      +31.3 / +6.4   +19.7 / +6.3   +14.0 / +6.3
top hold buffers                      642 (0.52%)    635 (0.50%)    634 (0.50%)
top SLVT share                        13.6%          2.1%           2.8%
top core_clk registers at SS, ps      499 to 558     546 to 614     550 to 614
===================================== ============== ============== ==============

Trial a ran the route stage's new stop for the first time, and it stopped the stage: the hold repair added
2,142 cells for 12 endpoints under the margin (*Hold repair burst of release 1.0*). With the repair limited to
the endpoints that miss the margin, the same stage added 6, and trial b's added 4 for 6. The leakage stage
moved 6,421 and 6,931 cells from SLVT to LVT, leaving the top's setup at +20.0 ps after it in both.

The free branch stage first kept both lanes' chains, 10 ps short of their aims. Aiming at the input of the
branch's load, it then met its aim there, but the free registers became the lane's latest (274 ps at SS in trial
a), since a delay cell's slow edge also slows the load. Aimed at the load's output (trial b) it took the core
branch from 6 links to 3 delay cells and the cfg branch from 5 to 2, within 5 ps at SS and 7 ps at FF, and the
lane's latest register is a gated one again.

Both trials missed the insertion limit in the flow's own figures: the top's core_clk registers reach 614 ps at
SS against 595 ps. The cause is the lane's core tree, which the tree builder made one level deeper (82 buffers
for the same 503 sinks, against 65) on the new RTL's placement, so that the lane's latency rose by about 35 ps
and the top padded its own registers by as much. The cfg tree grew the same way (257 buffers against 207). What
in the placement makes the builder take the extra level was not found in this session; until it is, the tree
cannot be released.

The idle power check ran on trial a's final netlists with the flow's own parasitics (not sign-off's typical
ones), with the same bench windows, every pin annotated: 4.837 mW in idle against 21.979 mW at full load, 22.01%
(release 1.1: 4.953 against 21.185 mW, 23.38%, on sign-off's parasitics). Trial a holds items 2, 3, 4, 9 and 11
but not the held CRC. Split by group (``make power-budget`` on the same windows):

====================================== ============= ============
group, idle mW                          release 1.1   trial a
====================================== ============= ============
lane rx registers                       0.515         0.415
lane rx clock (gates and cells)         0.457         0.417
lane core clock (gates and cells)       0.518         0.658
lane combinational                      0.668         0.618
top core registers                      0.559         0.486
top core clock (gates and cells)        0.882         1.021
top combinational                       0.734         0.606
====================================== ============= ============

Where the changes act, they gave about what the budget expects: the write data mask took 0.10 mW off the lanes'
receive registers, the end gates 0.07 mW off the top's registers, and the leakage stage most of the 0.13 mW that
the top's combinational cells lost. The clock trees went the other way. The lanes' core trunk took 0.465 mW
against 0.374, and the top's core trunk 0.510 mW against 0.335 with 61 chain links against 37, since the deeper
lane tree raised the lanes' latency and the top padded its own registers to match; full-load power rose by
0.8 mW for the same reason. The FIFO write gate saved 0.05 mW of the receive tree, not the 0.16 mW estimated,
since its subtree (101 cells a lane) still carries the gate's edges. The lane trees' depth is therefore the first
thing to settle, for insertion and for power alike, before the remaining items are built.

Trial b, which adds the held CRC and the free branches aimed at their loads' outputs, gave 4.232 mW in idle
against 21.766 mW, 19.44%, on the same kind of parasitics and windows. The held CRC took the lanes'
combinational power in idle from 0.618 to 0.382 mW and their receive registers from 0.415 to 0.319 mW, a little
more than the 0.39 mW that the budget gives it. The lanes' core clock came to 0.482 mW (gates and cells) and their
cfg clock to 0.140 mW, against 0.518 and 0.184 in release 1.1, while the top's core clock stayed at 1.022 mW. The
top's trunk, padded for the deeper lane tree, still holds about 0.14 mW more than in release 1.1.

Why the trials missed the insertion limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree stage of trial b was read again, cell by cell. In the lane, every one of the 503 core registers came
out between 277 and 285 ps at SS on the estimated wires, since the tree builder balances the whole lane to its
longest branch. The extra level sits below the core root gate, which now drives two buffers of fanout three and two
before each stage gate where release 1.1 had one. The stage gates' own subtrees are as deep as before. Moving
the root gate beside the lane's clock pin before the tree was built changed nothing, because the builder
places clock gates itself, among their loads.

In the top, the branches with the least padding are the lanes' core and cfg pins (five cells from the root
mux, reached at 284 to 304 ps) and the destinations' two-gate regions (thirteen levels with two small
buffers of padding), and both end near 570 ps once the lanes' own trees are added. Every other branch is padded
to them (the end gates' registers, for instance, sit behind fourteen buffers). A trunk of strong buffers from
the root mux straight to the row of lanes, built before the tree and kept by the builder, did not help: the
builder padded it back, the lane pins came at 318 to 321 ps and the mean register arrival rose from 567.5 to
579.1 ps. A one-level change in the lane's tree therefore moves the whole block, and neither moving the gate
nor a trunk of the flow's own brought it back. The lanes' cfg gate of item 5 made the same effect plain
(row W12), and the first attempt removed that level by taking the lane's own cfg root gate out.

First attempt, judged at the tree stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first attempt holds items 1 to 6, 9 and 11 of the plan. Three items were left out, each for a reason found in
its own review or build:

- Item 7, the lanes' ends beside the port queue, was built with its protocol models changed and run first. Both
  models found no error at two lanes, two destinations and two frames, and the one-lane message model ran
  complete with its liveness property. The two tagged end registers are kept once per port, with an end
  pointer per destination, and every bench run and the trace comparison passed. The top then synthesized to 8,171.8 um2 against
  7,907.6 um2, which puts its starting utilization near 53.4% in the frozen outline, over the 52% target and its
  point of tolerance. The item is held back for a smaller form.
- Item 8, gates up the trunk, needs a registered early valid on a new lane pin. The lane's outline has about
  0.5 um2 left at 59.0%, less than the flop and pin that it needs, so it was not built.
- Item 10, the write pointer synchronizer's gate, was built and passed the crossing check and every bench run,
  but its review found a serious fault (row W10): its parity agrees with the pointer only after a joint reset,
  and once off, every frame's marker waits a crossing. The fix costs area that the lane does not have, so the
  item is dropped.

Two changes that the build itself called for are in the attempt. With the lanes' cfg gate in the top, the
lanes' cfg branch (a gate in the top, then the lane's own cfg root gate) became the tree's longest, and the top's
core registers' mean arrival at the tree stage rose from 567.5 ps (trial b) to 612.7 ps at SS in a build of the
gate's RTL and flow alone. The lane's own cfg root gate
went, since the top's gate now heads the lane's cfg region (row W12), and the mean came back to 576.1 ps. With
the slice split, each SRAM's clock pins hang on the sort gate's branch, whose region (input register, sorter,
arbiter) lies 60 to 115 um from the SRAM. The nearest taps of that branch left the SRAM pins up to 84 ps after
their aim and took the top's hold buffers from 511 to 939. The tree stage now tries each tap of the branch with
the SRAM's buffer in place, keeps the latest that does not pass the aim, and drives a tap beyond reach through
a strong buffer of its own. The SRAM pins then came 18 to 37 ps after the aim, and 509 hold buffers were
inserted.

The attempt was judged at the tree stage with ``make power-cts`` on commit 155682c, which holds all of it but the
placement of the lanes' cfg gate (ce91bac): 4.049 mW in idle against 21.366 mW at full load, 18.96%, against
20.09% for trial b at the same stage. An earlier tree stage of the same RTL, with the SRAM taps in a first form and
another synthesis run, gave 18.72% (3.954 against 21.126 mW). Split by group (``power_budget.py`` on the same
windows), with trial b's tree stage beside it:

====================================== ============= ============
group, idle mW                          trial b       attempt
====================================== ============= ============
lanes' cfg trees above their gates      0.133         0.008
top's cfg trunk                         0.065         0.046
destinations' slice or readout trees    0.361         0.19
destinations, registers and logic       0.553         0.494
lanes' core trunk above the root gate   0.321         0.354
lanes' receive trunk                    0.289         0.356
top's core trunk                        0.466         0.503
leakage                                 0.145         0.129
====================================== ============= ============

Where the gates act, they saved about what the budget expects: item 5 took 0.14 mW off the cfg trees and item 6
0.17 mW off the destinations' clocks and 0.06 mW off their registers. The free trunks, rebuilt by the tree
builder on the new placement, took back 0.14 mW, and together they now carry 1.21 mW of the 4.05 mW. They are
what stands between this attempt and the budget: the lanes' core and receive trunks and the top's core trunk
were estimated at 0.25, 0.24 and 0.21 mW after the plan's changes, 0.70 mW together, and measure 1.21 mW.

Figures of the tree stage on the flow's estimated wires (commit 829fc57):

====================================== ============== ==============
figure                                 trial b        first attempt
====================================== ============== ==============
lane setup at SS / hold at FF, ps      +10.4 / +6.1   +15.8 / +6.1
lane hold buffers                      342 (1.75%)    411 (2.16%)
lane core / cfg tree latency, ps       258 / 244      246 / 199
top setup at SS / hold at FF, ps       +0.0 / +6.7    +3.6 / +6.7
top hold buffers                       511 (0.44%)    509 (0.44%)
top core registers at SS, ps           up to 584      up to 593
====================================== ============== ==============

The lane tree latencies are the tree builder's own figures, the latest register of each tree. In trial b the
top's core registers went from 584 ps at the tree stage to 614 ps on the final layout, so 2 ps of margin at the
tree stage could not be expected to hold, and it did not. The attempt was routed to the final database with 8
threads (run table rows ``attempt-1-lane`` and ``attempt-1-top``): the lane meets setup by 27.0 ps at SS and
hold by 6.6 ps at FF with 415 hold buffers (2.18%), and the top by 17.5 and 6.3 ps with 676 hold buffers
(0.53%) and 2.1% SLVT after the leakage stage moved 5,704 cells to LVT. The top's core registers reach 560.6 to
633.4 ps at SS (mean 588.2 ps), 38 ps over the insertion limit, with the lanes' core pins at 316 to 337 ps and
their cfg pins at 376 to 379 ps. The idle power check was not run on this final layout.

Release 1.1.2
-------------

The idle power check ran on the sign-off netlists and typical parasitics of release 1.1.2 (layouts of commit
dd9edd0), with the bench of commit 2a4d38a and every pin annotated::

    latency: standard cells 4.218 mW (total 4.992, SRAM 0.773)
    workload: standard cells 24.109 mW (total 49.772, SRAM 25.664)
    idle over full load: 17.50%  MISS, limit 15%

=================== ============= =============
figure              release 1.1   release 1.1.2
=================== ============= =============
idle, std. cells    4.953 mW      4.218 mW
load, std. cells    21.185 mW     24.109 mW
idle over load      23.38%        17.50%
=================== ============= =============

Both windows moved. The run was not split by level, domain and group (``make power-breakdown``), so the
share of the new bench's workload run, of the lane ports of 12 entries and of the clock tree stage's changes
in each figure is not known. The target of 15% is still missed.
