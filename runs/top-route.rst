Clock tree and routing of the top
=================================

The top (olomao_mpf, 54,200 standard cells after placement, taps excluded) was taken from its placed
database through the clock tree, routing and GDS at commits 2ed91b9 to 03c352a. The eight lanes were timed
with the routed lane's views (abstract and one timing model a corner). Each stage ran with four threads. Timing is given at the SS, TT and
FF corners with 5% on-chip variation, in both modes, on placement estimates after the tree and on extracted
wires after routing.

Clock tree
----------

The root muxes, the cfg_clk gate and its toggle register were moved next to the core_clk pin at the north
edge before the tree was built. That took the mean arrival at the registers from 502 to 458 ps at SS. The tree
was built with M5 wire values, a BUFx12f root, LVT buffers of drive 4 to 12 and skew bounded at 35 ps. The
lanes' clock pins are sinks whose own insertion delay, from the lane's timing model, the builder balances::

    Clock net "core_clk"  Sinks 12329  Latency 42.7 - 440.2 ps, skew 397.6 ps (clock gates near the root included)
    Max level of the clock tree: 15, 1229 clock buffers, 43,356 um of wire

The six SRAMs were taken off the core net while the tree was built and then hung on the ungated trunk at a
net about 60 ps ahead of the mean register arrival, each behind a BUFx8 of its own. The receive clocks reach
only their lane's pin, so the builder's single buffer on each (placed 130 um away in the strip, since no row
lies south of the lanes) was removed. scan_clk reaches the lanes through one buffer for each pair of lanes.

Routing
-------

The first complete route (commit 2ed91b9) ended with 1,981 violations after routed repair, 1,962 of them at
the SRAMs' pins on M4 (metal spacing, shorts and end-of-line keep-out against VDD and VSS). The kit's
fakeregfile_128x64 abstract starts its M4 supply rails 24 nm from the signal pins that share their tracks,
and 52 of its 210 signal pins lie in line with a rail. Every way into such a pin comes within the end-to-end
spacing of 40 nm. A run-time copy of the abstract with the rails starting at the edge of the macro's own M4
obstruction (0.1 um) routed with no violation, the SRAM nets alone and then the whole top.

The second route (SRAM pins on existing tree nets) was clean but put two 25 fF clock pins and their wire on a
BUFx4f leaf. Its slew rose to 354 ps, and the registers behind it reached 612 ps at SS, over the insertion
delay of 595 ps. A buffer for each SRAM brought the latest register back to 496 ps.

Global route reported no overflow in any run. Only the adjusted capacity (0.25 on M2 to M7) was exceeded, on
175 gcell edges before repair and 536 after, every one with free tracks, above the lane ports where the copy
channels meet the crossbar. Repair on global routes added 7,400 buffers for nets over the lanes, which the
router marks as needing sharper edges.

Results
-------

===================================== ====================== ====================== ======================
quantity                              first route (2ed91b9)  kit abstract replaced  final (03c352a)
===================================== ====================== ====================== ======================
func setup WNS, SS / TT / FF          8.8 / 143.4 / 205.6    12.2 / 124.8 / 185.6   36.7 / 150.0 / 204.3 ps
func hold WNS, SS / TT / FF           -0.1 / 3.3 / 1.5       17.0 / 22.1 / 11.2     32.5 / 22.9 / 10.9 ps
shift hold WNS, SS / TT / FF          -0.1 / 3.3 / 1.5       17.0 / 22.1 / 11.2     27.1 / 22.9 / 10.9 ps
TNS, every mode and corner            -0.1 hold              0                      0 ps
core_clk registers at SS              \-                     up to 612              445 to 476, mean 457 ps
cfg_clk registers at SS               \-                     \-                     457 to 461, mean 459 ps
lane clock pins at SS, core / cfg     \-                     \-                     284 to 292 / 280 to 285 ps
hold buffers                          \-                     5,896, 400.4 um2       4,937, 311.6 um2 (3.0%)
cell area                             \-                     10,380.5 um2           10,281.9 um2
SLVT share of cells                   \-                     9.6%                   10.4%
global route overflow                 0                      0                      0
router violations                     1,981                  0                      0
signal wire                           \-                     563,793 um             566,837 um
===================================== ====================== ====================== ======================

The middle run was made from the working tree of 2ed91b9 with the abstract replaced. Between it and the final
run, three more changes went in: the SRAMs' own clock buffers, the supply rules given again after the placed
DEF is read (without them the clock, repair and filler cells had no VDD or VSS, which sign-off's grid check
found on 128,526 pins), and one kept buffer on each port (setup repair had split dst5_ready's buffer in two).

The slacks are the flow's own, from one session with every corner and both modes loaded. The lanes' timing
models put their registers 141 to 194 ps behind the clock pin at SS, so the lanes' registers lie between
about 425 and 486 ps for core_clk, against 445 to 476 ps at the top's own. That spread of about 61 ps is an
estimate from the models, within the 100 ps through the hierarchy. Cell area counts standard cells only,
taps and fillers excluded.

Stage times on this machine, alone: clock tree and repair 4.3 minutes, routing with repair 5.8, final
database and extraction 3.0, GDS 10 s. The final run shared the machine with a sign-off run and took 13.5
minutes to the routed database and 5.8 more to the GDS. Reading the constraints in a session
with both modes takes about 2 minutes of each stage, since the port budgets measure every register's clock.

Kept out of the flow's repair
-----------------------------

Two checks are left to sign-off, in flow/top/corners.tcl. The lanes' receive data miss hold at the lanes'
pins by 225 ps at SS, because the top's constraints count the rx budget from the rx clock at the port while
the lane samples behind its own tree of about 260 ps. Padding them would take some 2,500 hold buffers, all in
the strip 130 um from their pins. In shift mode cfg_clk_out is timed as data against scan_clk, and its falling
edge arrives 1,005 ps after the half-period budget. Both are matters of the constraints, not of the layout.

Not checked
-----------

Flat timing across the hierarchy was not run here, so the skew through it rests on the lanes' timing models.
