First sign-off of the routed lane
=================================

The lane was signed off whole with ``signoff run signoff/olomao_lane.toml -j 8``, first on the layout of commit
e04acf0 and then on that of commit 540e935. The figures of the layouts are in runs/lane-route.rst.

First run
---------

The first run (12 min 45 s) gave SIGNOFF FAIL, with 21 checks passed and six failed::

    FAIL  structure    fail constant_output: 3 constant outputs not listed under [[allow]]: copy_data[61], copy_data[62], copy_data[63]
                       fail unread_input: 6 unread inputs not listed under [[allow]]: cfg_wdata[26], ... and 1 more
    FAIL  electrical   fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_clk, scan_in[0], scan_in[1], scan_in[2]
    FAIL  slack        fail hold/shift/SS: -0.023742 ns, u_fifo.read_pointer[0]$_DFFE_PP_/QN to
                       u_fifo.u_read_pointer_sync.stage1[0]$_DFF_P_/D; 4 of 6300 endpoints miss, by 0.07057 ns in all
                       (TT -0.021357 ns, FF -0.021774 ns)
    FAIL  crossings    fail unlisted/func: 1283 crossings with no [[crossing]] entry
    FAIL  mutants      fail all: 76.667 % (at least 85), 23 of 30 caught
    ERROR record       runs/signoff.csv has no row for olomao_lane

The constant copy bits and the unread table bits are what the specification defines, so they are listed under
``[[allow]]`` with that reason. The crossings are listed by scheme: the Gray pointers, the event toggles, the status
levels and each side's synchronized reset as synchronizers, the three reset pins as resets, and the FIFO words as
qualified by the synchronized write pointer. Sign-off's crossings check passed each structure. The shift-mode hold misses and the
port buffers were mended in the flow (runs/lane-route.rst). A partial run on the next layout (commit 027d903, with
``--only structure,crossings,slack,electrical,clocks,equiv``) passed all six checks. A whole run on that layout then
failed ``parasitics`` on six nets around the new scan port buffers, whose names held bus brackets::

    FAIL  parasitics   fail SS: 6 of 9403 loaded nets have no or partial parasitics (unrouted or open?): scan_in[0],
                       scan_in[1], scan_in[2], scan_in_0__buffered618, scan_in_1__buffered617 and 1 more

That run was stopped, the buffers were renamed (commit 540e935), and the layout was otherwise unchanged.

Second run
----------

The whole run on the layout of commit 540e935 (14 min 53 s, with ``--record``) gave SIGNOFF FAIL with 25 checks
passed and one failed::

    FAIL  mutants      fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
    SIGNOFF FAIL olomao_lane (not signed off): 25 passed; failed: mutants

The control mutants pass (80%, at least 70). The survivors lie in the table's write decode and read mask
(``rtl/lane_owner_table.sv`` lines 25 and 44), in the counters' carry (``rtl/lane_counters.sv`` line 53), in the
alignment run count (``rtl/lane_rx_check.sv`` lines 101 and 109) and in one table entry's clock gate. They call for
bench tests rather than a layout change, and the miss stands in signoff/pending. The figures were recorded in
runs/signoff.csv.

============================== ====================== ======================
figure                         first run (e04acf0)    second run (540e935)
============================== ====================== ======================
setup slack, worst             45.3 ps (func, SS)     45.3 ps (func, SS)
hold slack, worst              -23.7 ps (shift, SS)   7.7 ps (func and shift, FF)
clock skew                     12.9 ps                12.0 ps
port skew                      8.2 ps                 7.6 ps
clock latency, worst mean      263 ps (rx_clk, SS)    263 ps (rx_clk, SS)
clock slew                     30.3 ps                30.2 ps
static drop                    0.14%                  0.13%
power (workload)               0.883 mW               0.881 mW
DRC and router violations      0 and 0                0 and 0
cell area                      1,780.0 um2            1,775.1 um2
signal wire                    58,430 um              57,746 um
failed checks                  6                      1 (mutants)
============================== ====================== ======================

The first run's setup slack was 46.1 ps. The DRC deck ran on 36 of the die's 39 windows. Flat timing across the
hierarchy, skew and insertion delay through it, and the hold-buffer table wait for the top's layout and the
project's own scripts.

Mutants after the bench's new checks
------------------------------------

The bench's workload run, the only run of the lane's own draw, gained checks of every ownership table entry with
two complementary patterns, of the frame at which copies resume after a lock loss, of single and triple bunch
number errors, and exact lane counters after silent links (commits da0f3ec and 7b3e2b7). The mutant check alone
(``--only mutants``) then caught 27 of 30 general mutants, against 26 needed, and 19 of 20 control mutants. The
survivors are a counter's carry into a bit that the run does not reach (two draws) and a CRC error that does not
restart the training count. The whole run of the lane has not been repeated since.

Whole run with the receive inputs padded
----------------------------------------

After the receive budget was counted from the ``rx_clk`` pin (commit 7322ff5, runs/top-grid.rst), the lane was
rebuilt and the whole run repeated with ``--record`` (``signoff run signoff/olomao_lane.toml -j 6 --record``,
about 18 minutes beside a layout run of the top)::

    PASS  slack        30 of 30 items passed, 196 s
    PASS  mutants      2 of 2 items passed, 1054 s
    SIGNOFF PASS olomao_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

============================== ======================
figure                         third run (7322ff5)
============================== ======================
setup slack, worst             43.3 ps (func, SS)
hold slack, worst              6.9 ps (func, FF)
clock skew                     12.6 ps
port skew                      8.2 ps
clock latency, worst mean      263 ps
clock slew                     30.4 ps
static drop                    0.12%
power (workload)               0.579 mW
mutants caught                 27 of 30, 19 of 20
coverage                       100% lines, 98.7% branches
cell area                      1,801.3 um2
signal wire                    58,093 um
============================== ======================

The 267 hold buffers, against 12 before, are almost all on the 64 receive inputs. The power figure fell
from 0.881 mW because the bench's workload run changed since the second run; it is not comparable.
