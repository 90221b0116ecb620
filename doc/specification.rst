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
   CRC-16 and frame tag, FIFO write of segments and end markers.
#. Lane core side (``core_clk``): FIFO read register, assign register holding
   the table entry, output register driving the copy channel.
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
     - Cells
     - Routing layers
     - Starting utilization
   * - top (die)
     - ``olomao_mpf``
     - 1
     - about 68,000 of its own
     - M1 to M7
     - 52% of the free area
   * - lane partition
     - ``olomao_lane``
     - ``u_lane0`` to ``u_lane7``
     - about 8,200
     - M1 to M5
     - 58%

The lane is hardened once and placed eight times with no parameter override.
Its parameter ``TABLE_DEPTH`` sets the ownership table's entries, and 24 to 48
are accepted. It is set to 48, the depth in that range whose lane comes nearest
the first estimate for a lane.

The first estimates were 22,000 cells for a lane and 18,000 for the top's own
logic. Synthesis gave about 8,200 and 50,000 (section Synthesis), and these are
now the planned sizes. The lane's FIFO and table are flip-flops and small. The
top is larger because each lane port needs a read multiplexer over its entries
for each destination's pointer, and the rate model requires a pointer per
destination. The lane port of 12 entries (section Throughput) later took the
top's own logic to about 68,000 cells.

The sign-off setting ``cells`` holds twice each planned size, 16,400 for the
lane and 100,000 for the top, and sign-off accepts a synthesized netlist of up
to one and a half times that setting (24,600 and 150,000 cells).

Synthesis
~~~~~~~~~

The figures below are from synthesis at commit dc882ae at the slow corner with
RVT and LVT cells, before scan insertion. Each lane port holds six entries.

.. list-table::
   :header-rows: 1

   * - Level
     - ``TABLE_DEPTH``
     - Cells
     - Flip-flops
     - Clock gates
     - Cell area
   * - lane
     - 24
     - 6,300
     -
     -
     -
   * - lane
     - 32
     - 6,938
     -
     -
     -
   * - lane
     - 40
     - 7,613
     -
     -
     -
   * - lane
     - 48 (chosen)
     - 8,234
     - 3,111
     -
     - 1,415 um2
   * - top, own logic
     -
     - 50,034
     - 12,310
     - 193
     - 7,855 um2

The lane's ten-word lock search and joint reset decision, and the lane port of
12 entries, gave these figures at commit fd1ad23.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flip-flops
     - Clock gates
     - Cell area
   * - lane, ``TABLE_DEPTH`` 48
     - 8,482
     - 3,126
     - 84
     - 1,448.2 um2
   * - top, own logic
     - 68,381
     - 16,782
     - 324
     - 11,052.0 um2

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
     - combinational: slot word check and the 73-bit FIFO entry
   * - ``lane_fifo``
     - rx to core
     - 16 flip-flop entries, Gray pointers through synchronizers, FIFO read
       register
   * - ``lane_owner_table``
     - cfg write, core read
     - ``TABLE_DEPTH`` ownership entries
   * - ``lane_assign``
     - core
     - assign register with the table entry, overlap, destination mask, rank
   * - ``lane_copy_out``
     - core
     - copy channel register, end marker
   * - ``lane_counters``
     - core
     - six event counters, tag of the last end marker
   * - ``lane_cfg``
     - cfg
     - configuration bus slave, register read multiplexer
   * - ``lane_reset``
     - all
     - reset synchronizers, joint reset decision for the FIFO pointers and
       toggles

A FIFO entry holds the marker flag, a four-bit index, the frame tag and the 56
segment bits. A segment entry carries its slot number in the index. In an end
marker's entry the segment bits and the upper three index bits are 0, and the
lowest index bit holds the frame's check result.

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
     - queue of six of one lane's copies and markers, one read pointer per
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
   * - ``mpf_counter``
     - ``u_dest*/u_*``
     - core
     - 32-bit event counter, gated on its increment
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
when ``toggle`` is 0, so the gate passes the high phase of every other
``core_clk`` cycle. ``cfg_clk`` therefore has a duty cycle of 25%, and the
constraints define it as a generated clock on edges 1, 2 and 5 of
``core_clk``. Only its rising edges clock registers.

``toggle`` is not a scan register. Its asynchronous clear is taken from the raw
reset pins and is asserted only while ``core_rst_n`` and ``cfg_rst_n`` are both
low. During such a joint reset the gate passes every pulse, so ``cfg_clk`` runs
at the ``core_clk`` rate and the cfg registers see the clock edges that their
synchronous reset needs. A reset of one domain alone never stops or re-phases
``cfg_clk``.

Roots, gates and free-running logic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each clock root is a clock mux that selects ``scan_clk`` while ``test_mode`` is
1. The top holds the muxes for ``core_clk`` and for the divided ``cfg_clk``. It
feeds the core root to every lane's ``core_clk`` pin, the cfg root to
``cfg_clk_out``, and the cfg root through the root gate ``u_lane_cfg_gate`` to
every lane's ``cfg_clk`` pin. Each lane holds the mux for its own ``rx_clk``.

The lanes' cfg clock therefore stops between configuration accesses and resets.
The gate heads each lane's cfg region (table entries, read data register, status
and reset synchronizers), so the lane has no cfg root gate of its own. It opens
with the top's cfg root gate, which covers each lane bus transfer, and at once
with the ``cfg_rst_n`` pin, so that the lanes' reset synchronizers see the pin on
the same edges as with a free clock.

The lanes' status synchronizers are the one exception to the rule below: they
sample ``rx_aligned`` and ``rx_locked`` only while the gate is open, and hold a
stale value while it is closed. A lane read captures its read data on the third
lane cfg edge after the gate opens for the read (address handshake, bus transfer
decision, bus transfer), so both synchronizer stages have sampled since the
gate opened and the status read is as current as through a free synchronizer.

Clock gates sit near the roots so that idle logic stops. A root gate heads each
gated region, and the stage gates of the region sit below it. Each gated stage
is enabled by its own valid bit and by acceptance downstream, never by the
state of the FIFO alone. Every gate's test enable is ``scan_en``.

A root gate is enabled by a combinational detector over the region's inputs and
over the region's own registers, which hold their value while the gate is
closed. The detector is 1 in every cycle after which a register of the region
would load a value other than the one it holds, and in every cycle in which the
region's synchronized reset is asserted, except where the region holds no
register with a reset (the FIFO entries). The gate therefore opens in the cycle
in which the region has work, no copy waits for it, and the latency is the same
as with a free clock. Root gates are instances of ``olomao_root_gate``.

.. list-table::
   :header-rows: 1

   * - Root gate
     - Region
     - Enable
   * - lane ``u_core_root_gate``
     - FIFO read side, assign and output stages, counters
     - ``core_awake``: core reset, joint reset, FIFO not empty, a stage
       valid, a pending copy, a counter event from the receive side
   * - lane ``u_rx_align.u_word_gate``
     - input register ``word``
     - ``word_change``: ``rx_data`` differs from ``word``
   * - lane ``u_fifo.u_write_gate``
     - the sixteen FIFO entries, through their own gates
     - ``accept``: a segment or marker write that finds room
   * - top ``u_portL.u_root_gate``
     - lane port L: entries, pointers, actions
     - ``port_awake``: core reset, ``copy_valid``, queue not empty, an action
   * - top ``u_destD.u_frame_gate``
     - frame state of destination D (open frame, close)
     - ``frame_awake``: core reset, alignment and the cycle after it, the close
       decision (the last lane end toward D or the deadline), a close in
       progress
   * - top ``u_destD.u_end_gate``
     - lane ends of destination D's open frame (``ended``, ``ended_ok``)
     - ``end_awake``: core reset, a lane end toward D, a close in progress
   * - top ``u_destD.u_sort_gate``
     - input register, ``input_valid``, the open frame's ``slot_count`` and
       ``frame_discards``, sorter, ``removed_held``, COPIES_REMOVED,
       COPIES_DISPLACED, both SRAM clock pins, arbiter D
     - ``sort_awake``: core reset, a request toward D, ``input_valid``,
       ``removed_held`` not 0, ``closing`` while ``slot_count`` or
       ``frame_discards`` is not 0, ``read_busy`` while ``read_mask`` is not
       0
   * - top ``u_destD.u_readout_gate``
     - quarter lists, ``quarter_closed``, dropped-run record, ``read_busy``,
       ``read_quarter``, ``read_mask``, landing register, output queue,
       FRAMES_CLOSED, COPIES_KEPT, COPIES_DROPPED, FRAMES_DROPPED
     - ``readout_awake``: core reset, ``closing``, a stale copy toward D, a
       discarded copy (``input_valid`` while ``frame_dropped`` is 1 or
       ``slot_count`` is 32), ``read_busy`` 0 while the quarter at
       ``read_quarter`` is closed, ``read_busy``, ``landing_valid``,
       ``dstD_valid``, ``landing_quarter`` not equal to ``read_quarter``
   * - top ``u_cfg_root_gate``
     - AXI slave, CONTROL, DEADLINE, counter read registers
     - ``cfg_awake``: cfg reset and the quiet count after it, an AXI valid, a
       transaction in progress
   * - top ``u_lane_cfg_gate``
     - every lane's ``cfg_clk`` pin
     - ``lane_cfg_awake``: ``cfg_awake`` of the top's cfg root gate, the
       ``cfg_rst_n`` pin
   * - top ``u_bx_timer.u_timer_gate``
     - bunch timer: bunch number, alignment flags, each destination's lag
     - ``timer_awake``: core reset, the alignment and the cycle after it,
       ``bx_strobe``, a close at any destination

A destination's copies and its frames are clocked apart. The sort gate
follows the copies into the sorter and the SRAM, and the readout gate follows
the close, the readout and the output link, so a close of an empty frame opens
the readout gate only and still stores its quarter list and counts. The SRAM
has one clock for both ports and sits on the sort gate, which therefore also
opens while kept copies remain to be read. An empty frame reads no SRAM word.
The readout gate stays open from the start of a readout until the output queue
is empty, so that its enable never waits for ``dstD_ready``, which arrives late
in the cycle. Arbiter D takes the sort gate's clock from the destination's
``slice_clk`` output, because its grant state changes only with requests.

Below the root gates the stage gates stay as they were.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage gates, with their enable
   * - lane, rx
     - header fields (header word), frame tag (header word of an aligned
       frame), CRC register (a word that is not 0, and every word after the
       frame's first slot word that is not 0)
   * - lane, rx to core
     - each FIFO entry (its own write)
   * - lane, core
     - narrow registers (marker flag, index, tag) of the FIFO read, assign and
       output stages (stage load), their wide registers (load of a segment),
       counters (increment)
   * - lane, cfg
     - each table entry (its write), read data register (read)
   * - top, core
     - each lane port entry (write, wide part on copies only), each
       destination's input register (grant), sorter (insert or close),
       quarter lists (store), dropped-run record, output queue entries (load),
       counters (increment)

The input register gate is exact, because the register then holds the value it
would load. Empty slots are 0, so in idle it loads twice a frame.

The CRC register loads ``CRC_INITIAL`` at the header and holds it through the
frame's leading run of empty slots. The free flag ``slots_empty`` is set at the
header and cleared by the first slot word that is not 0. At that word, in slot
k, the CRC tree starts from ``EMPTY_CRC[k]``, the CRC of k zero words from
``CRC_INITIAL``, instead of from the register. A frame whose slots are all
empty is compared with ``EMPTY_CRC[9]``. The constants are computed in the RTL
with the CRC's own bit step, so every frame's result is that of a register
that steps on every slot word. In idle the register loads once a frame.

.. list-table::
   :header-rows: 1

   * - Level
     - Free running
   * - lane, rx
     - word count, lock state and sync history, ``slots_empty``, FIFO write
       pointer, read-pointer synchronizer, reset synchronizers, joint reset
       decision
   * - lane, core
     - write-pointer synchronizer, toggle synchronizers and the registers
       that hold their last value, reset synchronizer, joint reset
       synchronizer and its stretch
   * - top, core
     - the bunch timer's phase count (it steps in every cycle between
       strobes), reset synchronizers, divider

The SRAMs' clock pins join the tree at a net 30 ps ahead of the registers'
mean arrival at the slow corner. Their inputs need 50 ps of hold, and hold
repair gives them the rest, since a larger lead would take the top's
``core_clk`` skew past its limit. The tree builder also reaches the lanes'
``core_clk`` pins at different times, so delay cells ahead of each early pin
bring it to the latest lane's arrival at the slow corner, to within one
cell's delay. The clock tree targets are an insertion delay of
595 ps for ``core_clk`` and 714 ps for ``cfg_clk``, and a skew of 80 ps per
domain within a level and 100 ps through the hierarchy. Port registers sit on
balanced branches within 47 ps of their clock's mean arrival.

The tree builder balances the top's free registers and root gates against the
lanes' long internal trees with a chain of buffers for each small cluster of
sinks, and these chains run in idle. Once the tree stands, a free leaf whose
registers all lie within 25 um of a larger free leaf hands them to it, and
parallel buffers of the free part within 15 um of each other fold into one, up
to a fanout of eight. Every sink keeps its number of buffers, so arrivals move
by about 10 ps before the repairs.

The lanes' cfg gate ``u_lane_cfg_gate`` is placed 4 um above the middle of the
row of the lanes' ``cfg_clk`` pins, and the tree builder grows the lanes' cfg
trunk below it. The trunk is balanced, with the lanes' cfg trees as their timing
view states them, against the top's cfg registers, so the gate's clock pin sits
far ahead of those registers. The gate's enable is timed as a clock gating
check against that early edge. Its ``cfg_rst_n`` term is bounded like the reset
inputs and has no hold check.

In shift mode ``scan_clk`` reaches the lanes' core and cfg registers through
the top's root muxes and trees, and their receive registers through each
lane's own ``scan_clk`` pin and rx tree. The top drives each lane's
``scan_clk`` pin from a strong buffer above the middle of the lane row, which
keeps the far lanes from lagging the near ones, through a buffer above the
pin and a chain of delay cells,
which at the slow corner bring the pin as far ahead of the lane's ``core_clk``
pin as the lane's rx tree is longer than its core tree, as the lane's timing
view states them. A lane's receive chain is then clocked with the block's other
registers, and its scan output holds against their mean arrival. The cfg
registers of both levels take ``scan_clk`` through the cfg root mux's test
inputs, which skip the core trunk and the divider's gate, and the lanes' cfg
registers also through ``u_lane_cfg_gate``, which ``scan_en`` holds open.
Delay cells ahead of the test inputs bring them to the arrival of the mux's
functional input at the slow corner, so that in shift the cfg registers of
both levels are clocked with the core registers, as the functional tree
balances them. The scan
clock's nets and buffers are kept unchanged after the clock tree stage, since
the functional mode sees no clock on them and its repairs would buffer them
again.

Resets
------

The resets ``core_rst_n``, ``cfg_rst_n`` and ``rx0_rst_n`` to ``rx7_rst_n``
(lane pin ``rx_rst_n``) are active low and asynchronous at the ports. Each
level synchronizes each reset in the domain it resets with two flops of
``olomao_reset_sync``, and the output is used as a synchronous reset, because
the kit's scan flops have no reset pin. In test mode the synchronized resets
are held inactive. No port accepts a transfer while the logic behind it is in
reset. ``copy_ready``, every ``dstD_valid`` and the AXI ready outputs are gated
by the synchronized reset of their domain.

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
of lane L's FIFO and the toggles on which its LOCK_LOSSES and FIFO_DROPS events
cross to the core side. After ``cfg_rst_n`` is released the AXI slave takes no
transfer until the lanes' own synchronizers have released. The effect of each
reset at every port is given in the *Interface* document, section Resets.

The lane takes its joint decision on the rx side alone. ``lane_reset`` sets the
register ``joint_clear`` once the synchronized rx reset and its own two-flop
copy of the synchronized core reset have both been asserted on 4 consecutive
``rx_clk`` edges, one more than the copy can lag (two flops and a metastable
edge), and clears it one edge after either is seen released. The write
pointer and the toggles clear on its level, one edge after it is set. The core
side takes ``joint_clear`` through ``olomao_sync`` and stretches it by one
cycle. While the stretched level is set the read pointer clears, the FIFO read
register loads nothing and the lane counters count no toggle change. The level
thus reaches the core side before the cleared write pointer and leaves it after
the cleared toggles have been seen there, even with a metastable edge, so the
toggles' clear is never counted. Resets that the rx side sees together on fewer
than 4 edges act alone, which covers the short apparent overlap of an rx reset
asserted just after a core reset ends. A core reset alone steps the read
pointer one Gray step a cycle up to the write pointer, and an rx reset alone
leaves the write pointer and the toggles as they are.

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
scan register on a chain of the domain that clocks it, and no chain mixes
domains. Each lane has three chains (rx, core, cfg). The top's own core
registers are split by location into thirteen compact chains and its cfg registers
form one, so that no chain of the top is longer than the lane's longest chain,
which sets the shift time. There are 38 chains, each on its own ``scan_in`` and
``scan_out`` bit. The RTL ties ``scan_out`` to 0. The flow stitches the chains
by location after the first global placement, and the check of the placed
floorplan fails a top chain longer than the placed lane's longest. Once the
top's clock tree is built, each of the top's chains is ordered along it with
the same flops: consecutive flops share a leaf net or a near branch, and at
each branch point the later branches come first, so that a scan path, which
has no logic, sees little skew or on-chip variation between its launch and
capture clocks.

.. list-table::
   :header-rows: 1

   * - Chain
     - ``scan_in`` and ``scan_out`` bit
     - Domain
     - Flip-flops
     - Inversions
   * - lane L, rx
     - 3L
     - ``rxL_clk``
     - 1,336
     - 1,336
   * - lane L, core
     - 3L + 1
     - ``core_clk``
     - 504
     - 504
   * - lane L, cfg
     - 3L + 2
     - ``cfg_clk``
     - 1,286
     - 1,286
   * - top, core
     - 24, 26 to 30, 32, 34 to 36
     - ``core_clk``
     - 1,277 each
     - 1,277 each
   * - top, core
     - 25, 31, 33
     - ``core_clk``
     - 1,278 each
     - 1,278 each
   * - top, cfg
     - 37
     - ``cfg_clk``
     - 177
     - 177

The lane holds 3,126 flip-flops and the top's own logic 16,782, of which the
divider's ``toggle`` is on no chain (section Synthesis). The kit's scan
flip-flop has only an inverted output, so every flip-flop inverts the pattern,
and a chain with an odd count of inversions returns the pattern inverted at
``scan_out``. The longest
chain holds 1,336 flip-flops, so a load takes 1,336 ``scan_clk`` cycles
(13.4 us at 100 MHz). The counts are those of the scan shift check on the
sign-off netlists of release 1.1.1 (commit 4abadcc).

Pipeline and latency
--------------------

The target is 34 core cycles from the last word of a frame at the latest
enabled lane's input to the last kept copy at the output, with no contention.
The count starts at the latest lane because no frame can close before that
lane's end marker reaches the top. The end marker follows the frame's last copy
through the same stages, so the budget below follows the marker to the close
and then the readout of a full frame of eight kept copies. Figures are core
cycles, and the sums take the longer case of each step.

.. list-table::
   :header-rows: 1

   * - Step
     - Core cycles
     - Sum
   * - last word in the input register, checked, marker written into the FIFO
       (one ``rx_clk`` cycle, two when slot 8 holds a segment)
     - 2.65 or 5.30
     - 5.30
   * - write pointer synchronizer (phase to the next core edge, second stage)
     - 1 to 2
     - 7.30
   * - FIFO read register
     - 1
     - 8.30
   * - assign register, holding the table entry
     - 1
     - 9.30
   * - lane output register, marker on ``copy_valid``
     - 1
     - 10.30
   * - lane port entry
     - 1
     - 11.30
   * - action register at the destination's pointer, lane ended
     - 1
     - 12.30
   * - close decided
     - 1
     - 13.30
   * - close carried out, sorted list stored for readout
     - 1
     - 14.30
   * - readout started
     - 1
     - 15.30
   * - SRAM read of the best copy
     - 1
     - 16.30
   * - output queue, best copy on ``dstD_data``
     - 1
     - 17.30
   * - seven more copies, one per cycle
     - 7
     - 24.30

A lane therefore shows its marker on ``copy_valid`` 6.7 to 10.3 cycles after
the last word. The last of eight kept copies leaves at most about 25 cycles
after the last word, which leaves about 9 cycles of the target for registers
that the top's wires may need. The one-cycle sorter loop and the request and
grant loop between a lane port and a destination are the critical paths.

The latency run measured 18 core cycles for a lone copy (``FIGURE
latency_cycles 18``, bench run of the top's sign-off at commit 3f993c5, whose
lone segments now follow the run's header-only stretch at other lane phases;
17 at commit dc882ae), against the goal of 34 (*Verification plan*, section
Testbench runs).

Throughput
----------

A lane absorbs a full frame every crossing. A crossing is 26.56 core cycles
(bx_strobe comes every 26 or 27 cycles), and a frame brings at most nine
segments, so the lane's core side, which takes one FIFO entry per cycle, is
busy at most 10 cycles of each crossing including the marker. A lane port
passes one item per cycle to each destination whose pointer is at it. A
destination accepts one copy per cycle and 32 in one frame, and each close
costs it three cycles without a grant, so it takes about 23.5 copies a
crossing on average. Each destination reads each lane port through a pointer
of its own. A destination that falls behind passes its blocked copies once the
port has filled with the lane's next frame, so a busy destination never holds
a lane's copies to other destinations for more than one cycle per copy that
it passes and the two cycles after each of its closes (*Interface*, Lane
port).

The lane port's depth and rule, the lane-to-lane skew that the block accepts
and the default close deadline are set by the cycle-level rate model of the
lanes, lane ports, arbiters and destinations at full load with random lane
phases (*Rate model of the lanes, lane ports and destinations*, run of the
model at commit 5a70ddd, whose figures equal those at commit 9e00266).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Basis in the rate model
   * - lane port depth
     - 12 entries
     - the smallest depth of at least a whole lane frame that loses no copy in a
       frame of at most 24 copies under the uniform loads and under two
       destinations a segment at 20 copies a frame, and no copy at the cold
       destination of the hot spot
   * - lane port rule
     - pass on full, then the rest of the lane frame
     - with the pass on full alone the hot destination keeps 2.62 of its best
       eight on average, with the rest of the frame 8.00
   * - accepted lane-to-lane skew
     - 12 core cycles
     - uniform loads close by phase 21 of crossing B+1
   * - DEADLINE reset value
     - 24
     - 3 cycles above the latest close at the accepted skew
   * - lane FIFO depth
     - 16 entries
     - fixed, at most one entry used in the model at every load

In the hot spot, slots 0 to 7 of every lane go to destination H and slot 8 to
destination L, so H is offered 64 copies a frame and L 8. The six-entry port
that waited at every copy for its grant lost all of L's copies there, every
frame at L closing with lanes missing. The chosen port loses none of L's
copies, and H sends eight copies in every frame but two of 3,088. At 10 and
11 entries the passes on full cost the uniform 30% load 77 and 6 of 1.16
million copies in frames of at most 24 copies.

A destination offered more than it takes loses copies at any depth. With 24
copies at every destination in every frame the chosen port passes 5.9% of
them on full. A lane that is enabled but silent makes every frame close at its
deadline while the next frame's copies fill the ports, which cost 2.2% of the
copies at DEADLINE 24 against 0.01% with the six-entry port, so its bit in
CONTROL should be cleared (*Integration notes*, Dead links). DEADLINE values
above 26 never match a phase, because the phase restarts at every strobe, so
they act as a close at the strobe of crossing B+2.

Floorplan
---------

The lanes stand in one row along the south edge of the die, lane L above the
pins of link L, with channels of 2.16 um between them. The top's logic and its
six SRAMs fill a strip north of the row that spans the die. The strip holds six
destination slices side by side, each one sixth of the row wide and under its
own output pins, and the AXI slave sits at the west end. Each SRAM is placed R0
at the north edge of its slice, under that destination's pins, with its pin
edge on the slice's centre line so that its pins, all on M4 along one long
edge, face the slice's sorter and readout logic. The SRAMs keep the kit's poly
direction and are never turned by 90 degrees. Top signals cross the lanes only
on M6 and M7.

Inside a lane the receive side sits at the south end and the core side at the
north end with the FIFO between them, so each clock's tree stays in its own
half and the data flows along the lane.

Derivation
~~~~~~~~~~

The row's length is the fixed quantity. Every crossbar wire runs between a lane
port and a destination slice within the strip, which spans the row, so a row of
200 um keeps each such wire under about 200 um and the request and grant loop
inside one core cycle. The flow derives the outline from the synthesized
netlist in the steps below, counting each flip-flop at the area of its scan
version. Lane outlines are on the 0.432 um grid common to the placement site
(0.054 um) and the M5 tracks (0.048 um), and heights are rounded up to the
0.27 um row. The figures are those of commit fd1ad23.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Formula
     - Value
   * - lane width
     - w = floor((200 - 7 c) / 8) on the 0.432 um grid, channel c = 2.16 um
     - 22.896 um
   * - row and strip length
     - L = 8 w + 7 c
     - 198.288 um
   * - top cell area, flip-flops as scan flip-flops
     - A_top
     - 12,275.3 um2
   * - SRAM keep-outs, 2.16 um halo
     - K = 6 x (8.36 + 4.32) x (33.6 + 4.32) um2
     - 2,885.0 um2
   * - strip height
     - H = (A_top / 0.52 + K) / L, rounded up to the row
     - 133.65 um
   * - lane cell area, flip-flops as scan flip-flops
     - A_lane
     - 1,676.1 um2
   * - lane height
     - h = A_lane / 0.58 / (w - 0.432), rounded up to the row, plus 2.7 um of
       row margins
     - 131.49 um
   * - receive port rows
     - four rows of 0.27 um under the lanes, with the 2.16 um keep-out between
     - 3.24 um
   * - die
     - (L + 2 x 2.16) x (h + 3.24 + 2.16 + H + 2 x 2.16)
     - 202.608 x 274.860 um

The outline limits are a lane of at most 3,011 um2 and a die of at most
55,689 um2, from the figures above.

The four rows under the lanes hold one buffer for each receive
port (520 with the resets), which the electrical sign-off asks for at every
switching port. At 0.378 um a buffer they fill a quarter of the rows' length.

The first outline held the strip at the SRAM height with its keep-out (40.23
um) and took the row's length from the top's area at 52%. Because the top came
out about four times its estimate, that gave a die of 548 x 93 um, crossbar
paths of up to 540 um that missed setup by 73 ps, and a trial route with 9.5% of
the top's area above capacity. The fixed row replaced it.

The lane's north edge carries 181 pins on M5 (94 copy channel, 74
configuration bus, 4 clock and reset, 9 test). At one pin every two M5 tracks
of 0.048 um they need 17.4 um, which the lane width leaves room for. The south
edge carries 66 pins.

Power grid
~~~~~~~~~~

The lane's grid ends in M5 straps, which are its supply pins. The top's grid
runs from M6 to M9, joins the lanes from M6 and the SRAMs through M5 and M6
straps in a macro grid. The static drop budget of 3% per rail is split as 1.0%
in the lane and 2.0% in the top, because the drops of the two levels add. Each
SRAM is taken at 4 mW for the IR analysis, added to the power its Liberty
gives.

The SRAMs set the grid. Each takes about 9.8 mW (14 mA at 0.7 V) through the
M4 rails along its 33.6 um height, and the six together draw about 85% of the
top's power. The resistances that sign-off uses (about 0.4 ohm a square on M5
to M9, and 6 to 17 ohm a cut) make a sparse grid drop most of the budget
within a few micrometres of each SRAM. The grid therefore has the straps
below. The supply comes from the chip's bumps, 16 um pads in an array of 43.2
um centred on the die, with VDD and VSS in a checkerboard. A point inside the
array then lies at most 35 um from a pad of either rail, and the die's corners
at most 47 um. The drop depends on that placement of the array, which the
integration notes state as a requirement on the chip.

=====  ==================================  ============  ==========
Layer  Straps, each rail                   Pitch (um)    Where
=====  ==================================  ============  ==========
M1/M2  rails, 0.018 um                     0.27          rows
M5     0.12 um                             5.4           rows
M5     0.12 um                             0.72          SRAMs
M6     0.288 um                            1.08          SRAMs
M6     0.288 um                            5.4           die
M7     0.544 um                            5.4           die
M8     2.0 um                              6.0           die
M9     2.0 um, supply pins                 6.0           die
=====  ==================================  ============  ==========

Idle power
~~~~~~~~~~

With links carrying header-only frames, the standard cells must use at most 15%
of their power at full load. In that state a lane's input register loads the
header and the zero word after it, its core root gate opens while the frame's
end marker passes the FIFO, the assign and output stages and the counters, its
FIFO write gate opens for the marker's write, and its cfg clock stays
stopped. In the top, each lane port's root gate opens to write the marker and
let every destination pass it, each destination's end gate opens at each lane's
end of the frame and at the close, its frame gate at the close only, and its
readout gate for the close and the trailer. Its sort gate stays closed. The
bunch timer's gate opens at each strobe and at each close. What runs every
cycle is the clock trunk above the root gates, each lane's alignment state and
``slots_empty``, the FIFO write pointer and synchronizers, and the bunch
timer's phase count.

The bench measures each root gate's duty over 16 crossings of header-only frames
at random lane phases (the first stretch of the ``latency`` run) and fails above
these bounds.

.. list-table::
   :header-rows: 1

   * - Root gate
     - Duty bound
     - Expected
   * - lane core
     - 35%
     - one marker through five stages a crossing of 26.6 core cycles
   * - top cfg
     - 0%
     - no access
   * - lanes' cfg clock
     - 0%
     - opens only with the top's cfg gate or a low ``cfg_rst_n``, and the
       stretch has neither
   * - lane input register
     - 20% of ``rx_clk`` cycles
     - two loads a frame of ten words
   * - lane FIFO write
     - 20% of ``rx_clk`` cycles
     - one marker write a frame of ten words
   * - lane port
     - 20%
     - one write and the passes of six destinations
   * - destination end
     - 35%
     - eight lane ends and the close
   * - destination frame
     - 18%
     - the close decision and the close
   * - destination sort
     - 0%
     - no copy, no request
   * - destination readout
     - 25%
     - close, readout start, trailer issued, landed and sent
   * - bunch timer
     - 15%
     - the strobe and the close of the six destinations, about two cycles a
       crossing

The readout gate is open five cycles a crossing, which is 19.2% of the shortest
crossing of 26 cycles and about 20% when the stretch holds a close more than
its 16 crossings, so the bound of 25% leaves room for a trailer that the link
holds for a cycle.

The ratio is measured from the idle stretch and the workload activity on the
final netlists (*Verification plan*, section Power).
