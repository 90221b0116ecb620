OLOMAO-MPF specification
========================

Design
------

OLOMAO-MPF takes chamber segments from eight receive links and fans them out
to six destinations, one frame per 25 ns bunch crossing. Each link delivers ten
64-bit words a crossing: a header with the bunch number and a CRC-16, then nine
slots that hold a segment or an empty word.

A lane partition checks and decodes each frame on its link clock and passes the
segments through an elastic FIFO into the core clock. It looks each segment's
chamber up in an ownership table, which gives the owning sector, the strip
bounds of the overlap zone and the neighbors that share it. The lane then sends
one copy per segment with a six-bit destination mask and a rank, and ends each
frame with an end marker that carries the frame's check result.

The top holds a lane port per lane and an arbiter, a frame buffer SRAM and an
eight-entry sorter per destination. A destination accepts one copy per core
cycle, writes it into the open frame's quarter of its SRAM and inserts its rank
into the sorter. The frame closes when every enabled lane has ended it, or at
its deadline. The destination then removes the copies of lanes whose frame
failed its check or never ended, and sends the remaining copies best first on
its output link, followed by one trailer word. An AXI4-Lite slave loads the
ownership tables and reads the counters.

The block is built in ASAP7 for a core clock of 1.0625 GHz. The ports, frame
formats, registers and the outcome of every collision are given in the
*Interface* document.

Data flow
~~~~~~~~~

#. Lane receive side (``rx_clk``): input register, header search and lock,
   CRC-16 and frame tag, segment decode, FIFO write.
#. Lane core side (``core_clk``): FIFO read, table read, assign and rank, copy
   channel register.
#. Top (``core_clk``): lane port queue, per-destination read pointer,
   round-robin grant, crossbar register, SRAM write and sorter insert.
#. Destination close: removal of failed and missing lanes, hand-over of the
   sorted list to the readout queue.
#. Readout: SRAM read in rank order, output register, trailer.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - Routing layers
     - Starting utilization
   * - top (die)
     - ``olomao_mpf``
     - 1
     - 18,000 of its own
     - M1 to M7
     - 52% of the free area
   * - lane partition
     - ``olomao_lane``
     - ``u_lane0`` to ``u_lane7``
     - 22,000
     - M1 to M5
     - 58%

The lane is hardened once and placed eight times with no parameter override.
Its parameter ``TABLE_DEPTH`` sets the ownership table's entries. It is planned
at 32, and 24 to 48 are accepted. It is fixed after the first synthesis at the
value whose cell count comes nearest 22,000.

Lane units
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Job
   * - ``lane_rx_align``
     - rx
     - input register, header search, lock, word count 0 to 9
   * - ``lane_rx_check``
     - rx
     - CRC-16, frame tag and its alignment, frame check result
   * - ``lane_seg_decode``
     - rx
     - segment word to chamber, strip, quality and bend
   * - ``lane_fifo``
     - rx to core
     - 16 flip-flop entries, Gray pointers through synchronizers
   * - ``lane_owner_table``
     - cfg write, core read
     - ``TABLE_DEPTH`` ownership entries
   * - ``lane_assign``
     - core
     - table read, overlap, destination mask, rank
   * - ``lane_copy_out``
     - core
     - copy channel register, end marker
   * - ``lane_counters``
     - core
     - six event counters
   * - ``lane_cfg``
     - cfg
     - configuration bus slave, register read multiplexer

Top units
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Clock
     - Job
   * - ``mpf_clock_reset``
     - ``u_clock_reset``
     - all
     - root clock muxes, ``cfg_clk`` divider, reset synchronizers
   * - ``mpf_axi_slave``
     - ``u_axi``
     - cfg
     - AXI4-Lite slave, CONTROL, DEADLINE, lane configuration buses, counter
       read multiplexer
   * - ``mpf_bx_timer``
     - ``u_bx_timer``
     - core
     - bunch counter from ``bx_strobe``, alignment, close deadlines
   * - ``mpf_lane_port``
     - ``u_port0`` to ``u_port7``
     - core
     - queue of one lane's copies and markers, one read pointer per
       destination
   * - ``mpf_arbiter``
     - ``u_arbiter0`` to ``u_arbiter5``
     - core
     - round-robin grant among the lane ports
   * - ``mpf_dest``
     - ``u_dest0`` to ``u_dest5``
     - core
     - frame ring, close, dropped-run record, readout, output link, counters
   * - ``mpf_sorter``
     - ``u_dest*/u_sorter``
     - core
     - eight-entry insertion sorter, one insert per cycle
   * - ``olomao_frame_ram``
     - ``u_dest*/u_ram``
     - core
     - wrapper of the two-port ``fakeregfile_128x64`` (128 x 64)

SRAMs, clock gates, clock muxes and synchronizers are used only through the
wrappers ``olomao_frame_ram``, ``olomao_clock_gate``, ``olomao_clock_mux``,
``olomao_sync`` and ``olomao_reset_sync``, which both levels share.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Used in
   * - ``core_clk``
     - 941.176 ps (1062.5 MHz)
     - top port
     - top and every lane's core side
   * - ``cfg_clk``
     - 1882.353 ps (531.25 MHz)
     - clock gate on the muxed ``core_clk`` in ``u_clock_reset``
     - AXI slave, CONTROL, DEADLINE, every lane's table and bus
   * - ``rx0_clk`` to ``rx7_clk`` (lane pin ``rx_clk``)
     - 2495.01 ps (400.8 MHz)
     - top port per lane, recovered by the link's receiver
     - that lane's receive side
   * - ``scan_clk``
     - 10 ns
     - top port
     - every register, shift mode only

The receive clocks are asynchronous to ``core_clk`` and to each other. Their
only crossing is the lane FIFO. ``cfg_clk`` is synchronous to ``core_clk`` and
every path between the two is timed.

Divider
~~~~~~~

``cfg_clk`` is made by an integrated clock gate on the muxed ``core_clk``. A
register ``toggle`` on that clock inverts every cycle and the gate is enabled
when ``toggle`` is 0, so the gate passes every other pulse. ``toggle`` is not a
scan register. It has an asynchronous clear, asserted only while ``core_rst_n``
and ``cfg_rst_n`` are both asserted. During such a joint reset the gate passes
every pulse, so ``cfg_clk`` runs at the ``core_clk`` rate and the cfg registers
see the clock edges that their synchronous reset needs. A reset of one domain
alone never stops or re-phases ``cfg_clk``.

Roots, gates and free-running logic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each clock root is a clock mux that selects ``scan_clk`` while ``test_mode`` is
1. The top holds the muxes for ``core_clk`` and for the divided ``cfg_clk`` and
feeds both muxed roots to every lane's ``core_clk`` and ``cfg_clk`` pins and
the cfg root to ``cfg_clk_out``. Each lane holds the mux for its own
``rx_clk``.

Clock gates sit near the roots so that idle logic stops. Each gated stage is
enabled by its own valid bit and by acceptance downstream, never by the state
of the FIFO alone. Every gate's test enable is ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Level
     - Gated, with its enable
     - Free running
   * - lane, rx
     - segment decode registers (segment word)
     - input register, word count, lock state, CRC register (steps on every
       word of a locked frame), frame tag
   * - lane, rx to core
     - each FIFO entry (its own write)
     - FIFO pointers and synchronizers
   * - lane, core
     - wide registers of the FIFO read, table read, assign and output stages
       (stage valid and downstream acceptance), counters (increment)
     - valid bits and the narrow marker path (tag and status) beside them
   * - lane, cfg
     - each table entry (its write)
     - bus registers, reset synchronizer
   * - top, core
     - each lane port's entries (write), each destination slice (copy, close
       or readout pending)
     - bunch timer, close of empty frames, valid bits, reset synchronizers
   * - top, cfg
     - none
     - AXI slave, CONTROL, DEADLINE

The SRAMs are clocked early through their place in the tree, since their
inputs need 50 ps of hold. The clock tree targets are an insertion delay of
595 ps for ``core_clk`` and 714 ps for ``cfg_clk``, and a skew of 80 ps per
domain within a level and 100 ps through the hierarchy. Port registers sit on
balanced branches within 47 ps of their clock's mean arrival.

Resets
------

The resets ``core_rst_n``, ``cfg_rst_n`` and ``rx0_rst_n`` to ``rx7_rst_n``
(lane pin ``rx_rst_n``) are active low and asynchronous at the ports. Each
level synchronizes each reset in the domain it resets with two flops of
``olomao_reset_sync``, and the output is used as a synchronous reset, because
the kit's scan flops have no reset pin. In test mode the synchronized resets
are held inactive. No port accepts a transfer while the logic behind it is in
reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length, clock running
     - Alone
   * - ``core_rst_n``
     - 40 ``core_clk`` cycles (37.6 ns)
     - clears the top's core logic and every lane's core side, drains the lane
       FIFOs, drops the output links' valid, clears the counters and the timer's
       alignment
   * - ``cfg_rst_n``
     - 16 ``cfg_clk`` cycles (30.1 ns)
     - clears the AXI slave, CONTROL, DEADLINE and every table entry
   * - ``rxL_rst_n``
     - 16 ``rx_clk`` cycles (39.9 ns)
     - restarts lane L's receive side (lock search, tag retraining)

The minimums cover the two synchronizer stages at each level, the lane FIFO's
drain of up to 16 entries, and the pipelines and handshakes that each reset
clears. Two resets asserted together must overlap for at least the longer of
their minimums. Only ``core_rst_n`` and ``cfg_rst_n`` together clear the
divider, and only ``rxL_rst_n`` and ``core_rst_n`` together clear both pointers
of lane L's FIFO. After ``cfg_rst_n`` is released the AXI slave accepts nothing
for 8 ``cfg_clk`` cycles, by which time the lanes' own synchronizers have
released. The effect of each reset at every port is given in the *Interface*
document, section Resets.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``core_clk``, ``cfg_clk``, ``rx0_clk`` to ``rx7_clk``
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` only, on every root

The design is full scan. Every register except the divider's ``toggle`` is a
scan register on the chain of the domain that clocks it, and no chain mixes
domains. Each lane has three chains (rx, core, cfg) and the top two (core,
cfg), 26 in all, each on its own ``scan_in`` and ``scan_out`` bit. Bits 3L,
3L+1 and 3L+2 carry lane L's rx, core and cfg chains, bit 24 the top's core
chain and bit 25 the top's cfg chain. The RTL ties ``scan_out`` to 0 and the
flow stitches the chains by location after the first global placement. Chain
lengths are taken from the first synthesis (SYNTH_TBD).

Pipeline and latency
--------------------

The target is 34 core cycles from the last word of a frame at the latest
enabled lane's input to the last kept copy at the output, with no contention.
The count starts at the latest lane because no frame can close before that
lane's end marker reaches the top. The end marker follows the frame's last copy
through the same stages, so the budget below follows the marker to the close
and then the readout of a full frame of eight kept copies.

.. list-table::
   :header-rows: 1

   * - Step
     - Core cycles
     - Sum
   * - input register, frame check and FIFO write (two ``rx_clk`` cycles)
     - 5.3
     - 5.3
   * - write pointer synchronizer (two stages and up to one cycle of phase)
     - 3
     - 8.3
   * - FIFO read register
     - 1
     - 9.3
   * - table read
     - 1
     - 10.3
   * - assign and rank
     - 1
     - 11.3
   * - lane output register
     - 1
     - 12.3
   * - lane port entry
     - 1
     - 13.3
   * - arbitration and crossbar register
     - 1
     - 14.3
   * - SRAM write and sorter insert
     - 1
     - 15.3
   * - end marker at the destination's pointer, and close
     - 2
     - 17.3
   * - SRAM read of the best copy
     - 1
     - 18.3
   * - output register, first copy on the link
     - 1
     - 19.3
   * - seven more copies, one per cycle
     - 7
     - 26.3
   * - trailer
     - 1
     - 27.3

The last kept copy leaves about 27 cycles after the last word, which leaves
about 7 cycles of the target for registers that the top's wires may need. The
one-cycle sorter loop and the request and grant loop between a lane port and a
destination are the critical paths. The latency run measures the figure
(*Verification plan*, section Testbench runs).

Throughput
----------

A lane absorbs a full frame every crossing. A crossing is 26.56 core cycles
(bx_strobe comes every 26 or 27 cycles), and a frame brings at most nine
segments, so the lane's core side, which takes one FIFO entry per cycle, is
busy at most 10 cycles of each crossing including the marker. A lane port
passes one item per cycle to each destination whose pointer is at it, and a
destination accepts one copy per cycle, at most 26 or 27 a crossing and 32 in
one frame. Each destination reads each lane port through a pointer of its own,
so a busy destination never holds a lane's copies to other destinations.

The lane-to-lane skew that the block accepts, the lane port's depth and the
default close deadline are set by the cycle-level rate model of the lanes,
lane ports, arbiters and destinations at full load with random lane phases
(*Rate model*).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - lane port depth (entries)
     - RATE_MODEL_TBD
     - the rate model (the RTL starts with 8)
   * - accepted lane-to-lane skew (core cycles)
     - RATE_MODEL_TBD
     - the rate model
   * - DEADLINE reset value (phase, core cycles)
     - RATE_MODEL_TBD
     - the rate model
   * - lane FIFO depth
     - 16 entries
     - fixed, checked by the rate model

Floorplan
---------

The lanes stand in one row along the south edge of the die, lane L above the
pins of link L, with channels of at most 12 um between them. The top's logic
and its six SRAMs fill a strip north of the row that spans the die. The strip
holds six destination slices side by side, each under its own output pins,
with the lane ports along the strip's south side above their lanes and the AXI
slave at the west end. Each SRAM is placed R0 or MY so that its pins, all on
M4 along one long edge, face its slice's sorter and readout logic. The SRAMs
keep the kit's poly direction and are never turned by 90 degrees. Top signals
cross the lanes only on M6 and M7.

Inside a lane the receive side sits at the south end and the core side at the
north end with the FIFO between them, so each clock's tree stays in its own
half and the data flows along the lane.

Derivation
~~~~~~~~~~

The figures follow from the cell counts. The planned counts are used below.
They are re-derived from the counts of the first synthesis (SYNTH_TBD), and the
outline then becomes a limit. The kit's cells average about 0.125 um2 and a
scan flop takes 0.365 um2. Widths are rounded up to the 0.054 um site and
heights to the 0.27 um row.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Formula
     - Planned
     - From first synthesis
   * - top cell area
     - A_top = N_top x 0.125 um2, N_top = 18,000
     - 2,250 um2
     - SYNTH_TBD
   * - top placeable area
     - A_top / 0.52
     - 4,327 um2
     - SYNTH_TBD
   * - SRAM footprint with a 1 um keep-out
     - 6 x (8.36 + 2) x (33.6 + 2) um2
     - 2,213 um2
     - same
   * - strip height
     - H = 33.6 um SRAM height plus keep-out and pin-side rows
     - 40 um
     - same
   * - strip and row length
     - L = (A_top / 0.52 + SRAM footprint) / H
     - 163.5 um
     - SYNTH_TBD
   * - lane cell area
     - A_lane = N_lane x 0.125 um2, N_lane = 22,000
     - 2,750 um2
     - SYNTH_TBD
   * - lane area
     - A_lane / 0.58
     - 4,741 um2
     - SYNTH_TBD
   * - lane width
     - w = (L - 7 c) / 8, channel c = 2 um
     - 18.7 um
     - SYNTH_TBD
   * - lane height
     - h = (A_lane / 0.58) / w
     - 253.7 um
     - SYNTH_TBD
   * - core area
     - L x (h + c + H)
     - 163.5 x 295.7 um
     - SYNTH_TBD

The lane's north edge carries 181 pins on M5 (94 copy channel, 74
configuration bus, 4 clock and reset, 9 test). At one pin every two M5 tracks
of 0.048 um they need 17.4 um, which the lane width must not fall below. The
south edge carries 66 pins. Scan flops raise the average cell area where the
flop share is high, which the synthesized counts take into account.

Power grid
~~~~~~~~~~

The lane's grid ends in M5 straps, which are its supply pins. The top's grid
runs from M6 to M9, joins the lanes from M6 and the SRAMs through M5 straps in
a macro grid. The static drop budget of 3% per rail is split as 1.0% in the
lane and 2.0% in the top, because the drops of the two levels add. Each SRAM
is taken at 4 mW for the IR analysis, added to the power its Liberty gives.

Idle power
~~~~~~~~~~

With links carrying header-only frames, the standard cells must use at most 15%
of their power at full load. In that state a lane writes one FIFO entry a
crossing (the marker), its core stages pass the marker on their narrow path
while the wide registers stay gated, and the table and counters stay gated
except for one FRAMES_GOOD increment a crossing. In the top, each lane port
writes one entry a crossing, the destination slices stay gated except for the
close and the trailer of each frame, and the close of empty frames runs in the
small free-running block. What runs every cycle is the clock trunk above the
gates, each lane's receive front end on ``rx_clk`` (input register, word count,
lock state and CRC), the FIFO pointers and synchronizers, the valid bits and
the bunch timer. The ratio is measured from the idle and workload activity at
placement and at each routed run (*Verification plan*, section Power).
