Release 1.1.1
=============

Release 1.1.1 mends four defects of release 1.1: the lock search that missed a header after a stray sync word,
the lane FIFO's joint reset that one side could take alone, the lane port in which a destination that fell behind
held every lane's copies to the others, and the rx crossing bounds that flat timing needs, which now stand in
``constraints/olomao_mpf.flat.func.sdc``. Its layouts are those of commit 4abadcc (*Layout of the lane port of 12
entries*).

Build
-----

A fresh clone of commit c97ce70, whose layout inputs equal those of commit 4abadcc, ran
``make gds-lane views-lane gds-top views-top`` with an empty build folder, an empty HOME and no environment beyond
the tool paths, in 62 minutes beside other runs on the machine. Its figures equal those of the first build of
commit 4abadcc. After a pull of commit 75a042c, which changes only the bench and documents, the same build ran
``make signoff-lane SIGNOFF_CORES=6``, ``make signoff-top SIGNOFF_CORES=8`` and ``make own-checks`` side by side.
The top's sign-off was killed by the kernel for memory after 16 minutes::

    [14416.661977] Out of memory: Killed process 12479 (python3) total-vm:14142020kB, anon-rss:9260320kB
    make: *** [mk/signoff.mk:36: signoff-top] Killed

It was not run whole again in this session. Release 1.1's notes give 36 GB for a sign-off of this kit at 90,000
cells, and the top now has 95,109 with the lanes as views, so it must run alone.

Lane sign-off
-------------

::

    FAIL  mutants      1 of 2 items passed, 1579 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    OPEN  goals        0 of 1 items passed, 0 s
            fail die_area_um2: 3010.6 (at most 2949) [open: ...]
    FAIL  record       12 of 16 items passed, 0 s
            fail cell_area_um2: 1865.8, recorded as 1819.3 (within 36.4)
            fail core_area_um2: 2893.1, recorded as 2832.5 (within 56.6)
            fail die_area_um2: 3010.6, recorded as 2948.8 (within 59)
            fail power_mw: 0.43657, recorded as 0.45303 (within 0.00906)
    SIGNOFF FAIL olomao_lane (not signed off): 25 passed; failed: mutants, record; open: goals

The lane ran with the bench of fifteen runs that commit 75a042c held. The survivors are a held copy channel that
loses or overwrites items (``lane_copy_out``, ``lane_assign`` and the FIFO's load term), an rx reset alone that
would clear the FIFO as if the core reset were active too (``lane_reset``), and two carry terms of the event
counters. Setup is +39.1 ps at SS, hold +6.4 ps, the static drop 0.10% of VDD, coverage 100% of lines and 98.8%
of branches.

Top
---

The top's sign-off command was judged in parts. On the first build of commit 4abadcc, placement, structure,
grid, crossings, the RTL comparison and equivalence passed (``--only``, its timing checks stopped before they
ended). On the release build, a run with ``--only`` and most of the remaining checks gave::

    PASS  crossings    6 of 6 items passed, 832 s
    PASS  lvs          7 of 7 items passed, 964 s
    PASS  macros       11 of 11 items passed, 1709 s
    FAIL  electrical   12 of 13 items passed, 1927 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: cfg_rst_n
    PASS  slack        45 of 45 items passed, 1932 s
    PASS  corners      11 of 11 items passed, 1932 s
    PASS  routing      5 of 5 items passed, 2164 s

Its power, IR drop and goals checks had not finished when this record was written. The bench of twelve runs, in the continuous-integration run of commit c4a5f9e, passed lock, design, bench,
coverage and mutants::

    mutants all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
    mutants control 85 % (at least 70), 17 of 20 caught (0 others proved equivalent, 2 set aside)
    coverage branches 99.24 % (at least 90), 261 of 263 covered
    figures: bench_kept_copies_pct 100.0, bench_latency_cycles 18.0, rtl_simulation_s 39.95

The sign-off bench took 39.95 s of its 40.

Own checks
----------

On the sign-off netlists and parasitics of both levels::

    mode   corner check     WNS ps      TNS ps  failing
    func   SS     setup        6.0         0.0        0  ok
    func   SS     hold        27.1         0.0        0  ok
    func   FF     hold         3.5         0.0        0  ok
    shift  FF     hold         5.6         0.0        0  ok
    MISS func SS core_clk top all: skew over 80 ps (89.7 ps)
    MISS shift SS scan_clk flat all: skew over 100 ps (122.1 ps)
    top level, cell area 14713.7 um2 ... total 1372  116.99  0.795  ok, limit 8%
    top         95109     2344    24544    68221     2.46  ok

Insertion at SS is 582.2 ps for core_clk and 558.3 ps for cfg_clk, within 595 and 714 ps. The top's own registers
span 528.1 to 582.2 ps, and the six SRAM clock pins, held about 60 ps ahead of the registers' mean arrival for
their hold, reach 492.5 to 519.7 ps, which takes the domain's skew past 80 ps. All 38 chains shift their
pattern (``SCAN SHIFT PASS: 38 of 38 chains shift their pattern``), and the four-state check passes (``FOUR STATE
PASS: control outputs known in 216 samples after reset``). The bench runs of ``make sim`` passed with their gate
checks, and so did the comparison of their port traces with every root gate held open. Idle power had not
finished when this record was written.

Figures against release 1.1
---------------------------

=========================================== ======================= =======================
figure                                      release 1.1 (4bb9762)   release 1.1.1 (4abadcc)
=========================================== ======================= =======================
die, um2                                    48,249.1                55,688.8
lane, um2                                   2,948.8                 3,010.6
flat setup at SS, ps                        +29.5                   +6.0
flat hold at FF, ps                         +4.4                    +3.5
core_clk insertion at SS, ps                551.5                   582.2
core_clk skew in the top at SS, ps          71.5                    89.7
top hold buffers, % of cell area            0.52                    0.80
SLVT share of the top                       13.5%                   2.46%
=========================================== ======================= =======================
