Second top layout: receive-port rows, SRAM grid and the lanes' receive budget
==============================================================================

The first sign-off of the top (runs/top-signoff.rst) left four misses that the layout or the constraints had
to mend: hold on the 512 receive inputs, no buffer on the 520 receive ports, static IR drop of 16.1% (VDD)
and 26.6% (VSS) against 2.0%, and cfg_clk_out timed as data in shift mode. This record covers the changes of
commits 7322ff5 to 997479e and the layout that they gave.

Receive inputs
--------------

The top has no register on ``rxL_clk``. Its port drives the lane's ``rx_clk`` pin directly, so the receive
budget (50 ps least) counts from that port, while the lane's first registers sit behind about 260 ps of its
own rx tree at SS. The lane's constraints now count the same budget from the ``rx_clk`` pin, and its
sign-off configuration judges the port ``against = "pin"``. The lane's hold repair then pads each input.

==================================== ===================== =====================
lane, routed                         before (540e935)      after (7322ff5)
==================================== ===================== =====================
hold requirement at rx_data[17], SS  +259.5 ps             -50.3 ps
hold buffers                         12                    267 (26.2 um2, 1.45%)
setup WNS at SS                      45.3 ps               43.3 ps
hold WNS                             7.7 ps (FF)           6.9 ps (FF)
sign-off verdict                     FAIL (mutants)        PASS
==================================== ===================== =====================

The requirement is the one in the lane's slow timing view, which the top reads. The lane's whole sign-off run
on this layout passed every check and recorded its figures (runs/signoff.csv).

The same review found that the top's constraints still took the receive budget at the mean arrival of the rx
clock. Sign-off and the flow read the lanes by their timing views, so that mean has no register and the budget
counted from the port. Flat timing reads the lanes' netlists and took the lanes' rx registers, behind about
260 ps of tree, as the reference, which hid the receive-input hold miss of the first layout (flat +8.2 ps at
FF where sign-off found -119.8 ps). The top's constraints now give these inputs their rx clock alone.

Port buffers
------------

The floorplan had no row between the lanes and the south edge, so a buffer of the top for a receive port
would have stood in the strip 130 um away. The top now has four rows below the lanes' keep-out, and the
clock tree stage keeps the buffer that it gives every port. All 520 receive-port buffers were placed in those
rows (y under 10 um). A band of two rows was tried first and came out empty: tap insertion dropped the rows of
a band of two or three rows under the keep-out, and the buffers were legalized into the strip, where global
routing then crowded the strip's south edge. The die grew from 234.9 to 238.14 um in height.

Power grid
----------

The SRAMs draw 59 of the 69 mW that sign-off counts at the top (9.8 mW each, 4 mW of it the fixed budget),
through M4 rails along their 33.6 um height. The resistances that sign-off uses (about 0.4 ohm a square on
the upper metals, 6 to 17 ohm a via cut) made the old grid (M5 straps at 5.4 um over the SRAMs, M6 at 10.8 um,
M7 at 21.6 um, M8 and M9 at 43.2 um) drop most of the budget within a few micrometres of each SRAM. The
bump array also left the north edge, where the SRAMs stand, 42 um from its last row of pads.

The candidates were judged at placement, in a scratch session that rebuilt the grid on the placed database
and solved it with the instance powers of the first sign-off run. That session is not part of the project,
so its figures are estimates; on the first layout they differed from sign-off's by up to 30% (20.6% and
24.2% against 16.1% and 26.6%).

================================================================ ============ ============
grid and feed                                                    VDD drop     VSS drop
================================================================ ============ ============
first layout's grid and bumps                                    20.6%        24.2%
M8 and M9 at 10.8 um                                             11.7%        12.8%
M6 at 5.4 um, M7 at 10.8 um, M8 and M9 at 10.8 um, SRAM M5 0.72  4.0%         5.0%
every upper layer at 5.4 um                                      2.3%         2.9%
the same with an ideal feed on every M9 strap                    0.55%        0.46%
the same with the bump array centred on the die (6 x 5 pads)     1.9%         1.4%
M8 and M9 2.0 um wide at 6.0 um, SRAM M6 at 1.08 um              1.2%         1.1%
M6 0.576 um wide, on the new floorplan                           1.1%         1.0%
M7 back at 10.8 um                                               19.9%        20.2%
M6 0.544 um wide                                                 cut off      cut off
the chosen grid, M6 0.288 um wide                                1.1%         1.0%
================================================================ ============ ============

The ideal feed showed that most of what was left came from the distance between the pads and the SRAMs, not
from the grid below M9. A chip's bump array covers the die at its pitch with margins under half a pitch, so
the array is now centred on the die (``make bump-sources`` writes the sources from it). The last line is the
reason M7 stays at 5.4 um: the SRAMs' own M6 straps reach the mesh only through the M7 straps over them, and
at 10.8 um two SRAMs had none.

The first route with M6 at 0.576 um ended with 733 router violations, 210 after repair, all at y 130 to
140 um: a pair of M6 straps lay over the lanes' north-edge pins and blocked their vias. The M6 offset was
moved so that every pair keeps 0.6 um clear of those pins, and the route came out clean. A review of the
changed plan then found that 0.576 um is not one of the M6 widths of the kit's table (0.032, 0.16, 0.288,
0.416 and 0.544 um), which the router and the grid generator had accepted. At 0.544 um the grid generator
removed the M5 to M6 vias of 16 cuts at every crossing and cut the lanes off the grid. At 0.288 and 0.416
um the grid is whole and the drop is the same as at 0.576 um, since the SRAMs' own M6 straps carry their
current. The grid takes 0.288 um, the width of the first layout.

Forwarded clock in shift mode
-----------------------------

The shift constraints now define ``scan_clk_out`` on ``cfg_clk_out``, generated from ``scan_clk``, in place of
an output delay. The flow's two exceptions that kept these paths out of its repair are gone.

Results
-------

========================================= ======================== ======================== ========================
routed top                                first layout (03c352a)   M6 at 0.576 um (2c333ce) this layout (d5c611c)
========================================= ======================== ======================== ========================
func setup WNS, SS / TT / FF              36.7 / 150.0 / 204.3     30.1 / 144.8 / 206.8     51.2 / 161.5 / 214.2 ps
func hold WNS, SS / TT / FF               32.5 / 22.9 / 10.9       16.8 / 13.3 / 6.3        36.7 / 25.1 / 14.3 ps
shift hold WNS, SS / TT / FF              27.1 / 22.9 / 10.9       16.8 / 13.3 / 6.3        38.2 / 25.1 / 14.3 ps
core_clk registers at SS                  445 to 476, mean 457     483 to 528, mean 501     482 to 518, mean 495 ps
hold buffers                              4,937, 311.6 um2 (3.0%)  2,106, 160.9 um2 (1.6%)  5,569, 360.7 um2 (3.5%)
cell area                                 10,281.9 um2             10,258.9 um2             10,400.1 um2
SLVT share of cells                       10.4%                    12.8%                    9.1%
global route overflow                     0                        0                        0
router violations                         0                        0                        0
signal wire                               566,837 um               596,931 um               575,042 um
========================================= ======================== ======================== ========================

The figures are the flow's own, from its final stage. The first layout's receive inputs and forwarded clock
were kept out of its repair, so its hold figures leave them out. On this layout the repair after routing found
18 endpoints under its 6 ps hold margin, the worst of them on scan inputs, and inserted 3,672 hold buffers to raise the worst
of them from 2.1 to 14.4 ps. That is most of the rise in hold buffers; the count stays within the 8% budget,
but the repair spends far more cells than the endpoints need. The lane, rebuilt from an empty build folder with
the shared repair procedures of commit 167add5, gave the same DEF at every stage, and so did the top through
its clock tree.
