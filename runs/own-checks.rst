First run of the own checks
===========================

The checks that sign-off does not make were first run while both levels were being routed for the first time.
Each check is a make target of ``mk/signoff.mk``, which reads the two levels' sign-off outputs
(``build/signoff/LEVEL/layout/final.v`` and ``parasitics/CORNER.spef``). The top had no sign-off run yet, so the
same scripts were pointed at the flow's final stage of both levels: ``build/olomao_lane/final/olomao_lane.v`` and
``build/olomao_mpf/final/olomao_mpf.v`` with each level's ``.spef`` from the same folder, taken for every corner
because the kit has one set of extraction rules. The scripts are those of commit bd4deeb, and the top is the routed
layout of commit 2ed91b9.

Flat timing
-----------

One OpenSTA session per mode and corner read both netlists, linked the top with the lane's netlist under each
``u_laneL``, read each level's parasitics (the lane's with ``read_spef -path``) and the top's constraints with
5% OCV. The lane's own bound on its receive crossings, which the top's constraints never see, was applied to each
lane's ``rxL_clk``. The timer found 343 drivers without parasitics.

===== ====== ======= ======= ======= ======= ==================
mode  corner setup   hold    setup   hold    failing endpoints
             WNS ps  WNS ps  TNS ps  TNS ps  setup, hold
===== ====== ======= ======= ======= ======= ==================
func  SS     11.7    16.7    0       0       0, 0
func  TT     156.6   18.6    0       0       0, 0
func  FF     206.3   8.2     0       0       0, 0
shift SS     -410.9  -162.5  -410.9  -2302.2 1, 24
shift TT     -343.5  -123.8  -343.5  -1956.0 1, 35
shift FF     -332.6  -103.0  -332.6  -1846.2 1, 37
===== ====== ======= ======= ======= ======= ==================

The functional mode meets setup and hold flat at every corner. Shift mode fails in two ways that neither level
sees alone:

- Hold into the first stage of each receive-to-core synchronizer of a lane, for example
  ``u_lane0/u_rx_align.lock_loss_toggle`` to ``u_lane0/u_counters.u_toggle_sync.stage1[0]`` at -162.5 ps (SS).
  In shift the rx flop is clocked through the lane's own scan_clk pin and rx mux, and its data arrive 450 ps after
  the scan_clk edge, while the core flop, clocked through the top's core trunk and the lane's core tree, needs
  them held until 612 ps. The lane's shift constraints define its three clocks at its pins with no latency, so
  the lane's own hold repair cannot see the delay that the top adds ahead of the core pin. The worst paths are in
  lanes 0 and 1, whose rx clocks arrive earliest in shift (412 ps, against 687 ps in lanes 6 and 7). The toggle
  register of the cfg_clk divider also fails hold in shift.
- ``cfg_clk_out``, which carries scan_clk in shift, is timed as a data output with half the scan period on the
  tester's side, and its falling edge arrives 411 ps (SS) after the 5 ns that remain.

Clock tree
----------

Insertion delay is the latest arrival at a register clock pin from the clock's port, with OCV, and skew is the
spread of those arrivals: within the top's own registers, within each lane instance (the worst lane is given),
and across all registers of the domain.

====== ====== ========= ============ ========= ========== ==========
mode   corner domain    insertion ps top skew  lane skew  flat skew
====== ====== ========= ============ ========= ========== ==========
func   SS     core_clk  492.8        73.4      8.4        73.4
func   SS     cfg_clk   477.1        4.3       13.9       24.1
func   SS     rxL_clk   296.4                  8.8        8.8
func   TT     core_clk  357.0        51.9      7.7        51.9
func   FF     core_clk  280.8        39.5      7.3        39.5
shift  SS     core_clk  614.5        39.4      1.8        44.0
shift  SS     rxL_clk   412 to 687             3.0        3.0
====== ====== ========= ============ ========= ========== ==========

Every domain is within its limits (core_clk 595 ps and cfg_clk 714 ps at SS, 80 ps within a level, 100 ps flat).
In shift the timer passes no clock edge through a clock gate whose test enable is held at 1, so 14,316 core, 10,240
cfg and 1,209 rx register pins a lane have no arrival in shift. The shift rows cover only the ungated registers,
and flat hold in shift is unchecked for the gated ones. The constraints set no slew limit on clock paths. The
largest clock pin slew is 66.9 ps (SS).

Hold buffers
------------

The repair names its buffers ``hold<n>``. Each is classified by the worst hold path to the endpoints that it
drives, found in the functional mode at FF, or in shift where the functional mode times none of them. Every
buffer lies on a path timed in one of the modes.

===== ================ ======= ======== ===============
level kind             buffers um2      % of cell area
===== ================ ======= ======== ===============
lane  domain crossing  0       0.00     0.000
lane  macro pin        0       0.00     0.000
lane  scan             1       0.06     0.003
lane  other            11      1.01     0.057
lane  total            12      1.06     0.060
top   domain crossing  29      2.61     0.025
top   macro pin        439     31.38    0.304
top   scan             4038    241.24   2.339
top   other            431     35.97    0.349
top   total            4937    311.20   3.017
===== ================ ======= ======== ===============

Both levels are within the 8% budget. Most of the top's buffers are on scan paths.

SLVT share, utilization, scan and reset
---------------------------------------

===================== ================================================ ==========
check                 figure                                           result
===================== ================================================ ==========
SLVT share            lane 0.00% of 9,290 cells, top 7.71% of 68,199    met (25%)
utilization           lane 57.97% at the floorplan, 62.67% final;       met
                      top 51.91% at the floorplan, 61.18% final
scan shift            lane alone: chains 0 to 2 of 1,322, 503 and       passed
                      1,286 flops; top: all 26 chains, lane chains
                      through scan_in[3L+k], chain 24 of 12,132 flops
                      and chain 25 of 177
four-state            216 samples after reset of every control output   passed
                      of the top and each lane's copy handshake
===================== ================================================ ==========

The scan shift ran in Verilator on the final netlists, with cell models from the kit's Liberty functions and the
bench's clock gate model, test_mode and scan_en at 1 and scan_clk toggling. Each chain's length and inversions
were counted from the netlist's own connections, and a random pattern came out after exactly that many cycles,
inverted where the count of inversions is odd.

Idle power
----------

The idle window was taken from the bench's latency run, between the trailers of four crossings in a row that
carried no copy at any destination (1,872 to 1,972 ns), and the full-load window from the workload run, eight
crossings in which every destination sent copies (985 to 1,185 ns). The window times come from the RTL run's
trace. The bench was then built in Verilator on the netlists, with the same cell models as the scan shift, and
each window was dumped to a VCD and priced by ``report_power`` at TT. The SRAMs' power is left out.

The first figures come from the top's placed netlist (before its clock tree) with the routed lane, and without
parasitics, so they are estimates:

============ ================== ================== =====================
window       all cells mW       SRAMs mW           standard cells mW
============ ================== ================== =====================
idle         34.32              5.64               28.68
full load    47.99              5.66               42.33
============ ================== ================== =====================

Idle standard-cell power is 67.8% of full load, far above the 15% limit. The figure is weak: ``read_vcd`` matched
218,569 pins and left 378,253 without activity, which then take the timer's default activity in both windows and
pull the two figures together. On the final netlists with their parasitics, the idle window gave 30.13 mW of standard-cell power (65.17 mW in
all, 35.04 mW in the SRAMs), with 249,361 pins matched and 373,623 left. The full-load window gave 47.19 mW
(82.25 mW in all, 35.07 mW in the SRAMs), so idle is 63.9% of full load on the final netlists, with the same
weakness in the activity that was matched.

Bad cases
---------

``make own-checks-bad`` runs every script on a small input from ``tests/cases/own_checks`` that it must fail, and
fails itself where a script passes one or fails for another reason.

============= ========================================================= ================================
check         bad input                                                 result
============= ========================================================= ================================
clock-tree    core_clk pins 290 ps apart, the latest at 690 ps          failed on insertion and skew
hold-table    two hold buffers of a lane, 38% of its cell area          failed over 8%
vt-share      a lane netlist with two SLVT cells in four                failed at 50%
utilization   a row of 20 sites under 2.15 times their area in cells    failed at both stages
scan-shift    a chain of three flops whose middle flop has its scan     failed, 122 of 256 bits wrong
              enable tied off
four-state    a clock gate model whose output is unknown                failed, 648 unknown samples
idle-power    a bench whose every crossing carries copies               failed, no idle stretch
flat-timing   the top's constraints with 2 ns of setup and hold         failed, WNS -1960 ps both checks
              uncertainty on core_clk
============= ========================================================= ================================

What did not run
----------------

``make signoff`` has not run: the top's GDS and view targets were still being written, and neither level has a
sign-off run of the present layout, so the figures above come from the flow's final stage and not from sign-off's
extraction. Shift-mode hold of registers behind clock gates is not measured by these scripts.

Second layout
-------------

The checks ran again with ``make own-checks`` on the sign-off outputs of both levels' second layouts (the
layouts of commit d5c611c, each with a passing sign-off run). Three scripts changed first:

- The idle power check left the netlists' ``_N_`` nets out of the simulator's trace, so 60% of the pins took
  the timer's default activity and both windows were priced far too high. The trace now has them, every pin is
  annotated, and the check fails below 90% (commit ecb0d2f, with a bad case in commit d4f7530).
- Flat shift timing now disables the scan flops' D checks, which the timer keeps in shift although SE selects
  SI. The first attempt, which disabled every unconditional arc, took the chains' SI checks away as well and
  showed a hold slack of 4,971 ps; the second disables only the D checks (commit 67d2f25).
- The timer passes no clock through a gate whose test enable is a constant 1, which left 14,316 core, 10,240
  cfg and 1,209 rx register pins a lane without a clock in shift. Flat shift timing now sets those test
  enables to 0 and disables the gates' checks on their functional enable, so every register is clocked.

=============== =========================================== ===========================================
check           first layouts (bd4deeb)                     second layouts
=============== =========================================== ===========================================
flat, func      setup +11.7 ps (SS), hold +8.2 ps (FF)      setup +59.9 ps (SS), hold +6.9 ps (FF)
flat, shift     hold -162.5 ps (SS) on synchronizers        hold +18.8 / +1.6 / -9.1 ps at SS / TT / FF
insertion, SS   core_clk 492.8 ps, cfg_clk 477.1 ps         core_clk 510.6 ps, cfg_clk 498.9 ps
skew            73.4 ps (core_clk, SS)                      51.1 ps (core_clk, SS), flat 51.1 ps
hold buffers    lane 0.06%, top 3.02%                       lane 1.45%, top 3.46%
SLVT share      lane 0%, top 7.7%                           lane 0%, top 9.1%
utilization     lane 58.0%, top 51.9%                       lane 58.0%, top 51.4% (starting)
scan shift      3 and 26 chains pass                        3 and 26 chains pass
four-state      pass                                        pass, 216 samples
idle power      63.9% (40% of pins annotated)               41.9% (8.87 mW against 21.15 mW)
=============== =========================================== ===========================================

The one flat miss is an output: at FF, ``scan_out[0]`` leaves 9.1 ps before the hold window of its zero
minimum delay, which counts from the mean scan_clk arrival over every register of both levels (310 ps at a
register of destination 2). The path starts at the last flop of lane 0's receive chain, whose clock arrives
through the lane's own rx mux about 80 ps before that mean. The top's sign-off, which reads the lanes by their
views and takes the mean over its own registers, passes the same port. Every register-to-register path meets
hold in both modes at every corner.

The top's hold buffers are crossing 20 (1.74 um2), macro pin 491 (37.12 um2), scan 4,395 (267.12 um2) and other
663 (54.73 um2), 3.46% of 10,417 um2 in all. The lane's 267 buffers (26.19 um2) are all of kind other. Idle
power is priced on the sign-off netlists and typical parasitics at TT, with the SRAMs left out; of its 8.87 mW,
3.39 mW are the registers and 4.36 mW the clock network, which keep running with header-only frames.
