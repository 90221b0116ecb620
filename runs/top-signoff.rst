First sign-off of the top
=========================

The first whole sign-off of olomao_mpf ran on the layout of commit 8709e36 with the lanes' routed views
(``signoff run signoff/olomao_mpf.toml -j 8``, 68 minutes, most of it in the timing audit at SS). Its misses that the flow or the configuration
could mend were mended at commits b1ebcf2 and 03c352a, and those checks ran again on the new layout with
``--only`` into a folder of their own (build/signoff/olomao_mpf.fix1).

Verdict
-------

SIGNOFF FAIL. The checks that still fail are static IR drop, port buffers on the receive inputs, hold on the
receive inputs and the forwarded clock in shift mode. The drop comes from the power grid of the strip, the
port buffers from the floorplan, and the timing misses from the constraints. Each stands in signoff/pending
with its figure.

========== ============================= =========================================================================
check      first run (8709e36)           after the fixes
========== ============================= =========================================================================
grid       FAIL, 128,526 supply pins     PASS: the supply rules are given again after the placed DEF is read
           on no net
structure  FAIL, 4 constant outputs and  PASS: the AXI response bits and the address and strobe bits that the
           8 unread inputs               specification fixes are listed under [[allow]]
crossings  FAIL, 28 reset crossings      PASS: the reset ports, the lanes' reset pins and the divider's
           unlisted                      asynchronous clear are listed under [[crossing]]
ir         ERROR, cells without supply   FAIL: 16.1% on VDD and 26.6% on VSS, at most 2.0
electrical FAIL, 521 ports without       520: dst5_ready keeps its own buffer now; the receive ports remain
           a buffer
slack      FAIL, 9 of 45 items           not run again; the failing paths are those of the constraints below
routing    PASS                          PASS
clocks,    PASS                          not run again
sdc
drc, lvs   PASS                          not run again
========== ============================= =========================================================================

Failing items
-------------

Hold on the receive inputs, from the first run::

    fail hold/func/SS: -0.22456 ns (at least 0), rx0_data[17] to u_lane0/rx_data[17]; 512 of 26096 endpoints miss
    fail hold/func/TT: -0.15693 ns, 512 endpoints
    fail hold/func/FF: -0.11984 ns, 512 endpoints

The top's constraints set the receive budget (50 ps least) against rx clock at the port. No register of the
top is on that clock, so the budget has no reference pin, while the lane's timing model holds the inputs
259.5 ps after its rx_clk pin at SS, which is its own tree. The lane meets the same budget alone, against the
mean arrival at its own registers. The top's constraints need that arrival as the reference of the receive
inputs. Padding the 512 nets in the layout would take some 2,500 hold buffers in the strip, 130 um from their
pins, so the flow leaves them to the constraints.

Port buffers::

    fail port_buffers: 521 ports meet logic with no buffer or pad between: dst5_ready, rx0_data[0], ...

The receive ports reach the lanes' pins straight across the 2.16 um margin at the south edge, which has no
row. A buffer of the top would stand in the strip, and the same detour as above. This needs a row of cells
between the lanes and the south edge in the floorplan.

The forwarded clock in shift mode::

    fail output_setup/shift/SS: -0.37152 ns (at least 0), scan_clk to cfg_clk_out
    fail output_hold/shift/SS: -0.028648 ns (at least 0), scan_clk to cfg_clk_out

In shift mode cfg_clk_out carries scan_clk and the shift constraints time it as one of the data outputs
against half a period. Its falling edge crosses the whole cfg tree, and its rising edge leaves the pin 29 ps
before the mean register arrival from which the zero minimum delay counts. A generated clock on the port in
shift mode, as in the functional mode, would time it as the clock that it is.

Static IR drop, from the run after the fixes::

    fail drop/VDD: 16.13 % (at most 2), 113 mV at u_dest5.u_ram.u_macro (187.806, 212.832)
    fail drop/VSS: 26.553 % (at most 2), 186 mV at u_dest5.u_ram.u_macro (187.806, 212.448)
    note: static, with ideal supplies: VDD at the 39 points of power.sources; VSS at the 36 points of power.sources

The grid is fed at 25 bumps in an array of 43.2 um, three points on one M9 strap under each 16 um pad. At
69.4 mW the lanes' pins drop under 0.1%, while most standard cells of the strip drop between 1 and 12%, so
the resistance lies in the strip's grid below M9 (M2 rails, M5 straps at 5.4 um, M6 straps at 10.8 um), not
in the feed. The grid of the strip needs denser straps on M5 to M7, or more vias between them, before the
drop comes near 2.0%.

Other results
-------------

The worst setup path at SS, with 48.2 ps in hand, runs from dst4_ready into ``u_dest4.read_busy``. The worst
hold path that is not a receive input, with 8.3 ps, runs from ``u_dest2.input_data[19]`` into the SRAM. Sign-off
found the routing clean (the SRAM's abstract is the run-time copy named under [[macro]]) and DRC and LVS
passing, and the clocks, constraints and exceptions checks passed (port registers within their window,
clock-pin slew, every endpoint constrained). It measured 69.4 mW and 10,314 um2 of cells. The coverage check stopped on an assertion of the sorter in the contention test, and mutants on the
pending row of the top, which had been dropped in the meantime. Both belong to the bench. Levels failed because no
run of the lane has judged the lane's current GDS, and record because runs/signoff.csv has no row of the top
yet, which a run with --record on a passing layout gives.

Not checked
-----------

Slack, clocks, DRC and LVS were not run again on the final layout; the flow's own figures on it are in
runs/top-route.rst.

Second whole run
----------------

The second layout (runs/top-grid.rst, commit d5c611c) was signed off with the lane's passing run of the same
GDS beside it (``signoff run signoff/olomao_mpf.toml -j 8 --record``, 35 minutes). A first attempt stopped
after the slack group, whose only failures were the pending rows of the receive-input hold and the forwarded
clock, which nothing failed any more. Those rows, and those of the drop, port buffers, levels and record,
were removed (commit 09f15d6) and the run started again::

    PASS  electrical   13 of 13 items passed, 440 s
    PASS  slack        45 of 45 items passed, 442 s
    PASS  drc          3 of 3 items passed, 1914 s
    PASS  ir           2 of 2 items passed, 1922 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS olomao_mpf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

================================ ===================== =====================
figure                           first run (8709e36)   second run (d5c611c)
================================ ===================== =====================
verdict                          FAIL                  PASS
setup slack, worst               48.2 ps               59.1 ps (func, SS)
hold slack, worst                -224.6 ps             13.5 ps (func and shift, FF)
static drop, VDD and VSS         16.1%, 26.6%          1.05% (7.3 mV), worst rail
clock skew, top registers        \-                    63.7 ps
port skew                        \-                    43.2 ps
clock-pin slew                   \-                    40.5 ps
power, workload                  69.4 mW               70.0 mW
cell area                        10,314 um2            10,417 um2
signal wire                      \-                    574,052 um
mutants caught                   \-                    30 of 30, 18 of 20
coverage                         \-                    100% lines, 99.2% branches
================================ ===================== =====================

The sign-off command times the lanes by their timing views and sees no path inside them, so flat timing is
the project's own check (runs/own-checks.rst). Its notes state what it estimated: the SRAMs' power and timing
come from a typical-only view and the fixed 4 mW, so the drop and the paths that touch the SRAMs are
estimates, and the DRC deck ran on 101 of the die's 504 windows. The two control mutants that survive change
a bound of the deadline test and a bit of a saturated count.
