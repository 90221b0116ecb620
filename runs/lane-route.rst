Clock tree and routing of the lane
==================================

The lane (48 table entries, 8,234 cells from synthesis) was taken from its placed database through the clock tree,
routing and the final views at commits 35da0d0 to 540e935. Each stage ran with four threads. Timing is given at the
SS, TT and FF corners with 5% on-chip variation, on placement estimates after the tree and on extracted wires after
routing.

Clock tree
----------

The trees were built with M5 wire values, a BUFx12f root and LVT buffers of drive 4 to 12, with skew bounded at
35 ps and at most 24 sinks a leaf. Every port but the clocks got a BUFx4 first. The builder's own report::

    Clock net "core_clk"  Sinks 503   Latency 170.2 - 174.6 ps, skew 4.4 ps,  largest slew at a register 30.2 ps
    Clock net "cfg_clk"   Sinks 1286  Latency 174.6 - 187.3 ps, skew 12.7 ps, largest slew at a register 37.5 ps
    Clock net "rx_clk"    Sinks 1323  Latency 80.2 - 297.3 ps, skew 217.1 ps (clock gates of the FIFO entries included)

The rx figures count the FIFO entries' clock gates, which sit near the root. By the timer the registers of rx_clk
lie 64 ps apart at most, derates included, and those of core_clk and cfg_clk 35 and 46 ps.

Shift-mode hold at the synchronizers
------------------------------------

The first routed lane (commit e04acf0) met hold in the functional mode but missed it in shift mode by 23.7 ps at
SS, 21.4 ps at TT and 21.8 ps at FF. The worst path ran from ``u_fifo.read_pointer[0]`` on the core tree into
``u_fifo.u_read_pointer_sync.stage1[0]`` on the rx tree. In shift mode all three trees carry scan_clk, so the
crossings between them are timed, and the rx tree reaches its registers about 100 ps after the core tree. The
functional constraints give these crossings no hold check, so the flow had not seen them. Leaving scan_en free in
the functional mode did not help, since it only exposes the scan inputs.

The fix times shift mode beside the functional one from the clock tree on, as a second mode with a scene at each
corner. Hold repair then padded the four synchronizer inputs. Four scan ports and scan_clk also lacked the buffer
that every port needs (the first run's electrical check), so they got one each, kept by dont_touch. Their first
names held the port's bus brackets, and sign-off then found no parasitics on the six nets around them, so the
brackets are left out (commit 540e935, with the same layout otherwise).

Results
-------

=============================== ====================== ======================
quantity                        first route (e04acf0)  final (540e935)
=============================== ====================== ======================
func setup WNS, SS / TT / FF    46.1 / 137.7 / 186.0   45.3 / 136.6 / 185.5 ps
func hold WNS, SS / TT / FF     15.4 / 14.5 / 5.8      15.5 / 19.0 / 7.7 ps
shift hold WNS, SS / TT / FF    -23.7 / -21.4 / -21.8  31.0 / 19.0 / 7.7 ps
TNS, every mode and corner      0 setup, -70.6 hold    0 ps
hold buffers                    0                      12, 1.06 um2 (0.06% of cell area)
cell area                       1,780.0 um2            1,775.0 um2
utilization                     63.8%                  62.7%
global route overflow           0                      0
router violations               0                      0
signal wire                     58,430 um              57,815 um
=============================== ====================== ======================

The slacks are sign-off's. The flow's own figures on the final database agree within 1.3 ps. Clock arrivals at the
registers, mean at SS, are 162 ps for core_clk, 171 ps for cfg_clk and 263 ps for rx_clk; at FF 94, 98 and 152 ps.
Sign-off reads a clock skew of 12 ps and a port skew of 7.6 ps. The slowest path at SS runs from
``u_assign.segment[43]`` through the table compare to ``u_copy_out.copy_valid``.

Stage times on this machine: clock tree and repair 27 s, routing with repair 29 s, final database and
extraction 11 s, GDS 11 s, each timing view 6 to 7 s.

Not checked
-----------

The skew and insertion delay through the hierarchy, and hold timed flat at the top, wait for the top's layout.
