Interface
=========

This document gives what is seen at the ports and registers of ``olomao_mpf``
and of its lane partition ``olomao_lane``. Where two requests can meet on one
address or resource, the outcome is given, or the order is stated to be free.
In the tables L is a lane (0 to 7) and D a destination (0 to 5). Budgets are
input and output delays against the mean arrival of the named clock. Their
derivation is in the *Integration notes*.

Top ports
---------

=================  =====  ====  ===========  ===========================  =======================
Port               Width  Dir   Clock        Edge                         Budget
=================  =====  ====  ===========  ===========================  =======================
``core_clk``       1      in    (clock)      north, centre
``core_rst_n``     1      in    async        west                         into synchronizers
``cfg_rst_n``      1      in    async        west                         into synchronizers
``cfg_clk_out``    1      out   (clock)      west                         forwarded ``cfg_clk``
``bx_strobe``      1      in    core_clk     west                         input 380 ps
``rxL_clk``        1      in    (clock)      south, below lane L
``rxL_rst_n``      1      in    async        south, below lane L          into synchronizers
``rxL_data``       64     in    rxL_clk      south, below lane L          input 1,120 ps, min 50 ps
``dstD_valid``     1      out   core_clk     north, above destination D   output 470 ps
``dstD_ready``     1      in    core_clk     north, above destination D   input 470 ps
``dstD_data``      64     out   core_clk     north, above destination D   output 470 ps
``dstD_last``      1      out   core_clk     north, above destination D   output 470 ps
``s_axi_awaddr``   16     in    cfg_clk      west                         input 1,030 ps
``s_axi_awvalid``  1      in    cfg_clk      west                         input 1,030 ps
``s_axi_awready``  1      out   cfg_clk      west                         output 1,030 ps
``s_axi_wdata``    32     in    cfg_clk      west                         input 1,030 ps
``s_axi_wstrb``    4      in    cfg_clk      west                         input 1,030 ps
``s_axi_wvalid``   1      in    cfg_clk      west                         input 1,030 ps
``s_axi_wready``   1      out   cfg_clk      west                         output 1,030 ps
``s_axi_bresp``    2      out   cfg_clk      west                         output 1,030 ps
``s_axi_bvalid``   1      out   cfg_clk      west                         output 1,030 ps
``s_axi_bready``   1      in    cfg_clk      west                         input 1,030 ps
``s_axi_araddr``   16     in    cfg_clk      west                         input 1,030 ps
``s_axi_arvalid``  1      in    cfg_clk      west                         input 1,030 ps
``s_axi_arready``  1      out   cfg_clk      west                         output 1,030 ps
``s_axi_rdata``    32     out   cfg_clk      west                         output 1,030 ps
``s_axi_rresp``    2      out   cfg_clk      west                         output 1,030 ps
``s_axi_rvalid``   1      out   cfg_clk      west                         output 1,030 ps
``s_axi_rready``   1      in    cfg_clk      west                         input 1,030 ps
``scan_clk``       1      in    (clock)      west
``scan_en``        1      in    static       west
``test_mode``      1      in    static       west
``scan_in``        38     in    scan_clk     west                         input 5,000 ps
``scan_out``       38     out   scan_clk     west                         output 5,000 ps
=================  =====  ====  ===========  ===========================  =======================

The AXI4-Lite ports are timed against ``cfg_clk_out``, on which the AXI master
runs. ``test_mode`` and ``scan_en`` are 0 in mode ``func`` and 1 in mode
``shift``.

Scan chains
-----------

In mode ``shift`` each ``scan_in`` bit enters one chain, which leaves at the
``scan_out`` bit of the same number after as many ``scan_clk`` rising edges as
it holds flip-flops. Every flip-flop inverts, so a chain with an odd count of
inversions returns the pattern inverted. No chain mixes clock domains.

============  =============================  ============  ==========  ==========
Chain         ``scan_in``, ``scan_out`` bit  Domain        Flip-flops  Inversions
============  =============================  ============  ==========  ==========
lane L, rx    3L                             ``rxL_clk``   1,336       1,336
lane L, core  3L + 1                         ``core_clk``  504         504
lane L, cfg   3L + 2                         ``cfg_clk``   1,286       1,286
top, core     24, 26 to 30, 32, 34 to 36     ``core_clk``  1,277 each  1,277 each
top, core     25, 31, 33                     ``core_clk``  1,278 each  1,278 each
top, cfg      37                             ``cfg_clk``   177         177
============  =============================  ============  ==========  ==========

The longest chain holds 1,336 flip-flops, so a load takes 1,336 ``scan_clk``
cycles.

Lane ports
----------

The lane is ``olomao_lane #(parameter TABLE_DEPTH = 48)``, placed with its
default.

==============  =====  ====  ========  =====  ============================
Port            Width  Dir   Clock     Edge   Budget
==============  =====  ====  ========  =====  ============================
``rx_clk``      1      in    (clock)   south
``rx_rst_n``    1      in    async     south  into synchronizers
``rx_data``     64     in    rx_clk    south  input 1,120 ps, min 50 ps, from the pin
``core_clk``    1      in    (clock)   north  muxed root from the top
``core_rst_n``  1      in    async     north  into synchronizers
``cfg_clk``     1      in    (clock)   north  gated cfg root from the top
``cfg_rst_n``   1      in    async     north  into synchronizers
``copy_valid``  1      out   core_clk  north  output 565 ps
``copy_ready``  1      in    core_clk  north  input 565 ps
``copy_end``    1      out   core_clk  north  output 565 ps
``copy_ok``     1      out   core_clk  north  output 565 ps
``copy_bx``     12     out   core_clk  north  output 565 ps
``copy_dest``   6      out   core_clk  north  output 565 ps
``copy_rank``   8      out   core_clk  north  output 565 ps
``copy_data``   64     out   core_clk  north  output 565 ps
``cfg_valid``   1      in    cfg_clk   north  input 1,129 ps
``cfg_write``   1      in    cfg_clk   north  input 1,129 ps
``cfg_addr``    8      in    cfg_clk   north  input 1,129 ps
``cfg_wdata``   32     in    cfg_clk   north  input 1,129 ps
``cfg_rdata``   32     out   cfg_clk   north  output 1,129 ps
``scan_clk``    1      in    (clock)   north
``scan_en``     1      in    static    north
``test_mode``   1      in    static    north
``scan_in``     3      in    scan_clk  north  input 5,000 ps
``scan_out``    3      out   scan_clk  north  output 5,000 ps
==============  =====  ====  ========  =====  ============================

The top drives each lane's ``rx_clk``, ``rx_rst_n`` and ``rx_data`` from its
``rxL_*`` ports, its ``core_clk`` from the top's muxed core root, its
``cfg_clk`` from a root gate on the cfg root that is closed between
configuration accesses and resets, and its resets from the top's reset ports.
Scan bits 0, 1 and 2 are the rx, core and cfg chains.

Link frame
----------

A lane receives one 64-bit word on each rising edge of ``rx_clk`` with no
valid signal. A frame is ten words, one frame a bunch crossing.

=======  ==========  =================================================
Word     Bits        Content
=======  ==========  =================================================
0        [63:56]     sync byte ``8'hBC``
0        [55:28]     0, ignored on receipt
0        [27:16]     bunch number, 0 to 3563
0        [15:0]      CRC-16
1 to 9   [63:0]      slot 0 to 8: ``{8'h5E, segment[55:0]}``, or 0 when empty
=======  ==========  =================================================

A slot word that is neither a segment word nor 0 is a format error. The frame
then fails its check and the word is treated as empty.

CRC
~~~

The CRC-16 has polynomial 0x1021, initial value 0xFFFF, no reflection and no
final XOR. It covers the nine slot words (words 1 to 9, 576 bits), starting
with bit 63 of word 1, empty words included, and the result is compared with
word 0's bits [15:0]. A frame whose slots are all empty carries 0x040E.

The lane's CRC register sits behind a clock gate and holds the initial value
through a leading run of empty slots. At the first slot word that is not 0, in
slot k, the CRC starts from the CRC of k zero words, and a frame with no such
word is compared with the CRC of nine zero words. Each frame therefore gets the
result of a register that steps on every slot word.

Lock
~~~~

An unlocked lane searches for a word whose bits [63:56] are ``8'hBC``. It is
locked after two such words exactly ten words apart, and the second one starts
the first locked frame. A locked lane whose word 0 is not a header loses lock.
The loss is counted in LOCK_LOSSES, that frame produces nothing, and the search
starts again.

Frame tag
~~~~~~~~~

Each lane keeps a frame tag, its own 12-bit frame count from 0 to 3563 that
wraps from 3563 to 0. After an rx reset the tag is not aligned. It is aligned
by three consecutive locked frames that pass their CRC with consecutive header
numbers n, n+1 and n+2 (mod 3564). The tag is then loaded with n+2 at the end
of the third frame and advances by one with every locked frame, so the next
frame carries tag n+3 and is the first to produce copies.

While the tag is aligned, a header whose bunch number differs from the tag
fails its frame (bunch error). The header number is only checked and never
reloads the tag. After three consecutive bunch errors the alignment is dropped
at the end of the third frame, which still ends with its failing marker, and
retraining starts with the next frame. Loss of lock also drops the alignment.

A frame produces copies and an end marker only while the lane is locked and
its tag is aligned. Its check passes (``copy_ok`` = 1) when the CRC matches,
the header number equals the tag and no slot word had a format error.

Segment fields and rank
-----------------------

========  ======================================================
Bits      Field
========  ======================================================
[55:50]   chamber, 0 to 63
[49:42]   strip, 0 to 255
[41:38]   quality, 0 to 15
[37:32]   bend, 6-bit two's complement, -32 to 31
[31:0]    payload, passed through unchanged
========  ======================================================

The rank is ``{quality, 4'd15 - min(|bend|, 15)}``, eight bits, larger is
better.

Ownership table
---------------

Each lane holds ``TABLE_DEPTH`` entries, one per chamber, at lane word
addresses 0 to ``TABLE_DEPTH`` - 1. A cfg reset clears every entry to 0, which
is invalid.

========  =============================================================
Bits      Field
========  =============================================================
[0]       valid
[3:1]     owner sector, 0 to 5 (6 and 7 mean no owner)
[11:4]    strip_low
[19:12]   strip_high
[25:20]   neighbor mask, bit D for destination D
[31:26]   0 on read, ignored on write
========  =============================================================

Assign rule
~~~~~~~~~~~

For a segment with chamber c and strip s:

#. If c >= ``TABLE_DEPTH`` or entry c is invalid, no copy is sent and UNOWNED
   counts the segment.
#. ``overlap = (s < strip_low) | (s > strip_high)``.
#. ``dest_mask = (owner <= 5 ? 1 << owner : 0) | (overlap ? neighbor_mask : 0)``.
#. If ``dest_mask`` is 0, no copy is sent and UNOWNED counts the segment.
   Otherwise one copy goes out with that mask.

Copy channel
------------

The lane sends copies and end markers to the top over a valid/ready channel in
the ``core_clk`` domain. A transfer happens on a rising edge where
``copy_valid`` and ``copy_ready`` are both 1. Once ``copy_valid`` is 1, it and
every field hold until the transfer.

==============  ================================  ==========================
Port            Copy (``copy_end`` = 0)           End marker (``copy_end`` = 1)
==============  ================================  ==========================
``copy_bx``     frame tag                         frame tag
``copy_ok``     0                                 frame check result
``copy_dest``   ``dest_mask``, never 0            0
``copy_rank``   rank                              0
``copy_data``   copy word                         0
==============  ================================  ==========================

The copy word is ``{3'b000, seg_index[3:0], overlap, segment[55:0]}``, where
``seg_index`` is the slot number 0 to 8. A frame's copies leave in slot order,
followed by its end marker. Every frame that was locked and aligned gets
exactly one marker. ``copy_valid`` is 0 while the lane's core side is in reset.

Lane FIFO
~~~~~~~~~

The FIFO between the receive side and the core side holds 16 entries of 73
bits: the marker flag, the slot index (the check result for a marker), the
frame tag and the 56 segment bits. A segment is written in the ``rx_clk`` cycle
after its word enters the input register. A frame's end marker is written in
the cycle in which its last word is checked when slot 8 is empty, and one
``rx_clk`` cycle later when slot 8 holds a segment. A segment is written only
when at least two entries are free and a marker when one is free, so a marker
is never lost to segments of its own frame. An entry that cannot be written is
dropped and counted in FIFO_DROPS.

The core side reads the FIFO through three registers: the FIFO read register,
the assign register, which also takes the table entry of the segment's chamber,
and the output register that drives the copy channel. Its end marker appears on
``copy_valid`` 6.7 to 10.3 core cycles after the frame's last word enters the
lane.

Lane configuration bus
----------------------

The bus runs on ``cfg_clk``. A transfer happens on every rising edge with
``cfg_valid`` = 1 and is always accepted. A write (``cfg_write`` = 1) writes
``cfg_wdata`` to word address ``cfg_addr``. A read (``cfg_write`` = 0) returns
the register on ``cfg_rdata`` in the following ``cfg_clk`` cycle.
``cfg_rdata`` is defined only in that cycle. While the lane's cfg side is in
reset, writes are ignored and reads return 0.

Lane register map
~~~~~~~~~~~~~~~~~

=====================  ==============  ====  ==========================================
Word address           Name            Type  Content
=====================  ==============  ====  ==========================================
0x00 to TABLE_DEPTH-1  table entry     RW    see Ownership table
0x40                   STATUS          RO    [0] locked, [1] tag aligned, [13:2] tag
0x41                   FRAMES_GOOD     RO    counter
0x42                   FRAMES_FAILED   RO    counter
0x43                   LOCK_LOSSES     RO    counter
0x44                   SEGMENTS        RO    counter
0x45                   UNOWNED         RO    counter
0x46                   FIFO_DROPS      RO    counter
0x47                   TABLE_DEPTH     RO    constant ``TABLE_DEPTH``
other                  unmapped        none  reads 0, writes ignored
=====================  ==============  ====  ==========================================

STATUS bits [0] and [1] are the receive side's states seen through two-flop
synchronizers. Bits [13:2] hold the tag of the last end marker that the core
side read from the FIFO, which is 0 after a core reset until the first marker.

Lane counters
~~~~~~~~~~~~~

The counters are 32 bits wide, wrap, live in the core domain and are cleared
by a core reset.

==============  =============================================================
Counter         Counts
==============  =============================================================
FRAMES_GOOD     end markers with ``copy_ok`` = 1 read from the FIFO
FRAMES_FAILED   end markers with ``copy_ok`` = 0 read from the FIFO
LOCK_LOSSES     losses of lock (a locked word 0 that is not a header). An rx reset is not counted
SEGMENTS        segments read from the FIFO
UNOWNED         segments that got no copy
FIFO_DROPS      entries that found no room in the FIFO
==============  =============================================================

LOCK_LOSSES and FIFO_DROPS count events of the receive side, which reach the
core domain as toggles through a two-flop synchronizer, a few core cycles
after they happen. The toggles are cleared only with the FIFO pointers
(section Resets), and their clear is not counted, so no reset counts a false
event. An event during a core reset is not counted.

A lane counter is sampled at the ``cfg_clk`` edge that ends its bus read, and
an increment in the core cycle ending at that edge is included.

AXI4-Lite slave
---------------

The slave runs on ``cfg_clk``, which leaves the die on ``cfg_clk_out``. It
holds one write and one read in flight. AW and W may arrive in either order or
together. Once both have been taken, the write is carried out and
``s_axi_bvalid`` rises at the next ``cfg_clk`` edge. No new AW or W is taken
until B has transferred, and no new AR until R has transferred.
``s_axi_bresp`` and ``s_axi_rresp`` are always OKAY (0), unmapped addresses
included. ``s_axi_wstrb`` is ignored and every write is a whole word. Address
bits [1:0] are ignored.

A read starts once its address has been taken and no part of a write is held,
and it takes two cycles, so ``s_axi_rvalid`` rises at the third ``cfg_clk``
edge after the AR transfer at the earliest. A read therefore waits while the
slave holds an AW without its W, or a W without its AW. A master must not hold
W back until it receives R, because the read would then never start. A write
waits for a read in progress. The master waits for ``s_axi_bvalid`` and
``s_axi_rvalid``.

An access to lane L's registers is passed to that lane's configuration bus as
one transfer with word address A. A lane read returns the lane's
``cfg_rdata``.

Top register map
~~~~~~~~~~~~~~~~

==================================  ==========  ====  ==============================================
Byte address                        Name        Type  Content
==================================  ==========  ====  ==============================================
0x0000                              CONTROL     RW    [7:0] lane_enable, reset 0xFF
0x0004                              DEADLINE    RW    [5:0] deadline phase, reset 24
0x0008                              STATUS      RO    [0] timer aligned, [27:16] ``bx_now``
0x0100 + 0x20 D + 4 k, k = 0 to 5   counters    RO    destination D counter k
0x1000 + 0x400 L + 4 A, A = 0..255  lane L      lane  lane L register A
other                               unmapped    none  reads 0, writes ignored
==================================  ==========  ====  ==============================================

Unused bits of CONTROL, DEADLINE and STATUS read 0. CONTROL and DEADLINE are
cfg registers, restored by a cfg reset, which the core side reads directly. A
change takes effect in the first core cycle after the ``cfg_clk`` edge that
writes it.

Destination counters
~~~~~~~~~~~~~~~~~~~~

The counters are 32 bits wide, wrap, live in the core domain and are cleared
by a core reset.

===  =================  =============================================================
k    Counter            Counts
===  =================  =============================================================
0    FRAMES_CLOSED      frames closed at D, dropped frames included
1    COPIES_KEPT        copy words sent on the link
2    COPIES_DROPPED     copies passed in a lane port without a grant, granted over 32,
                        or in a dropped frame
3    COPIES_REMOVED     sorter entries removed at close
4    FRAMES_DROPPED     frames dropped whole
5    COPIES_DISPLACED   copies not inserted into a full sorter or pushed out of it
===  =================  =============================================================

A destination counter is sampled at the ``cfg_clk`` edge at which
``s_axi_rvalid`` rises. It includes every increment in the core cycles ending
before that edge but not one in the core cycle that ends at it.
FRAMES_CLOSED and FRAMES_DROPPED count in the cycle after the close decision,
and COPIES_REMOVED one cycle later.

Bunch timer
-----------

``bx_strobe`` is synchronous to ``core_clk`` and is 1 for one cycle per
crossing, every 26 or 27 cycles. The timer holds ``bx_now`` (0 to 3563) and
``phase``. Both step in the strobe's own cycle: ``bx_now`` advances by one,
wrapping from 3563 to 0, and ``phase`` is 0. ``phase`` then counts core cycles
since the strobe and saturates at 63. A core reset clears ``bx_now``,
``phase`` and the alignment.

Alignment
~~~~~~~~~

After a core reset the timer is not aligned, and every lane port discards every
copy and marker it takes, without counting them. The first end marker with
``copy_ok`` = 1 from the lowest-numbered enabled lane that reaches its lane
port loads ``bx_now`` with its tag and sets the alignment. The frame of that
marker is not sent. Frame tag + 1 can lack copies that reached their lane port
before the alignment, and its trailer does not show them. Every destination
then opens frame tag + 1 with its first quarter. If the strobe comes in the
same cycle, the load wins and the strobe's step is not applied. Items of the aligning frame that other lanes deliver after
the alignment are older than the open frame, so their copies count in
COPIES_DROPPED.

Deadline
~~~~~~~~

Frame B reaches its deadline in the cycle in which ``bx_now`` = B + 1 and
``phase`` = DEADLINE, or in any cycle in which (``bx_now`` - B) mod 3564 is 2
to 1781. Since ``phase`` returns to 0 at every strobe, 26 matches only in
crossings of 27 cycles, and a value above 26 never matches, so it acts as a
close at the strobe of B + 2. The timer tracks each destination's open frame
against ``bx_now`` with a lag counter of its own, stepped by strobes and
closes.

Tags are compared modulo 3564. With d = (B - tag) mod 3564, a tag is equal to
B for d = 0, older for d from 1 to 1781 and newer for d from 1782 to 3563.

Lane port
---------

Each lane port holds its lane's copies and markers in order in a queue of 12
entries, more than the ten items of a lane frame (nine copies and the marker).
``copy_ready`` is 1 when the queue is not full at the start of the cycle and
the top's synchronized core reset is inactive. The port writes the lane number
into bits [63:61] of the copy word.

Each destination D reads the queue through its own pointer, which passes at
most one item per cycle. An entry is freed when every destination's pointer has
passed it. For D's open frame B, the item at D's pointer is handled as follows.

===========================================  ============================================
Item at D's pointer                          Action
===========================================  ============================================
anything, lane disabled in CONTROL           pass
copy not addressed to D                      pass
copy addressed to D, tag equal to B          request D's arbiter, pass on grant, or pass
                                             without a grant as described below
copy addressed to D, tag older than B        pass, count in COPIES_DROPPED
marker, tag equal to B                       pass, lane has ended B with ``copy_ok``
marker, tag older than B                     pass
copy or marker, tag newer than B             wait
===========================================  ============================================

A request that is not granted in its cycle passes without a grant, and its
copy counts in COPIES_DROPPED, in two cases. The first is a pass on full, where
the queue is full at the start of the cycle and D's pointer stands at its
oldest entry. The second follows a pass on full, since every later request of
D in the same lane frame then passes unless it is granted in its first cycle,
until D's pointer passes the lane's next marker or D closes its open frame,
which ends the rule where a marker was lost. A grant in the same cycle always
wins. Because the queue holds more than a lane frame, a full queue holds an
item of the lane's next frame, so only copies still blocked when the next
frame has arrived pass this way. The lane is held off for one cycle per
pass on full.

Because the pointer moves in order, a lane ends frame B at D only after every
one of its copies of B for D has been granted or passed. A copy or marker
newer than B still waits, even in a full queue, so a lane whose tags run ahead
of the timer by more than the accepted skew holds its items at the pointer,
fills its port, and then its FIFO.

Arbiter
-------

Each destination's arbiter grants one request per cycle, round robin among the
requesting lane ports, starting with the lane after the last granted one. After
a core reset lane 0 comes first. The granted port's pointer advances in the
cycle of the grant, so one copy is never granted twice.

Destination
-----------

Frame ring
~~~~~~~~~~

The SRAM holds four quarters of 32 slots at address ``{quarter[1:0],
slot[4:0]}``. The open frame owns one quarter, and closed frames wait for
readout in theirs, in order. A quarter is free when it holds neither the open
frame nor a closed frame whose trailer has not yet been read out of it into
the output stages. A frame takes the quarter after the previous frame's in ring
order.

A granted copy of the open frame is written to the next free slot of its
quarter and inserted into the sorter in the same cycle. Granted copies beyond
the 32nd of a frame are discarded and counted dropped.

Sorter
~~~~~~

The sorter holds eight entries, each with its key, slot and lane. The key is
``{rank[7:0], 7 - lane[2:0], 8 - seg_index[3:0]}`` and the larger key is
better, so equal ranks go to the lower lane and then to the lower segment
index. Keys are unique within a frame at one destination. One copy is inserted
per cycle. A copy whose key is below all eight entries of a full sorter is not
inserted, and an entry pushed out of a full sorter is lost. Both count in
COPIES_DISPLACED.

Close
~~~~~

The close of open frame B at D is decided in the first cycle c in which either
holds:

* at least one lane is enabled and every enabled lane has ended B at D,
* B's deadline is reached.

A marker passed in c counts as ended. The open frame moves to B + 1 at the end
of c. A copy granted in c belongs to B. It is written and inserted into the
sorter in cycle c + 1, at the end of which the sorted list is stored for
readout and the sorter clears. In c + 1 D's pointers in every lane port hold
and a grant to D is ignored and requested again, so a destination closes at
most every other cycle. D's pointers take up their items again in c + 2, and
the first copy of B + 1 can be granted in c + 3. With no lane enabled, frames
close at their deadlines only.

In c + 1 the failed lanes are the enabled lanes whose marker for B had
``copy_ok`` = 0, and the missing lanes are the enabled lanes with no marker for
B, judged on CONTROL as it stands in c + 1. Sorter entries from every lane
that did not end B with ``copy_ok`` = 1 are removed and counted in
COPIES_REMOVED. This covers failed and missing lanes, and also a lane disabled
between its copies and its marker, whose copies are never sent unchecked. It is
not reported in the trailer. A good copy pushed out
of the sorter by a failed lane's copy stays lost. The remaining entries form
the quarter's readout list.

Whether B + 1 gets a quarter, and whether a dropped-run record starts, joins or
is completed, is decided on the state of the quarters at the start of c.

Dropped frames
~~~~~~~~~~~~~~

A frame that opens when the next quarter is not free starts a dropped-run
record. While the record exists, every frame that opens is dropped whole. A
dropped frame holds no quarter. Its granted copies are discarded and counted
dropped, and at its close it joins the record, which keeps the first frame's
bunch number, the frame count and the sum of the discarded copies. At most one
record exists.

The record is completed at the first close of a dropped frame after the
trailer of every frame queued ahead of it has been read out. That frame joins
it, the record's trailer goes to the output stages, and the frame that opens in
the same cycle takes the next quarter as usual. The record is never read out
while a dropped frame is open, because that frame would then start a new
record and drop the next frame in turn, without end. The record's trailer thus
follows every frame closed before it and precedes every frame opened after it.

Readout
~~~~~~~

Closed frames are read out in order. For each frame, the kept copies leave in
rank order, best first, one per cycle while ``dstD_ready`` is 1, each read from
the SRAM into the output register. One trailer word with ``dstD_last`` = 1
follows. A frame with no kept copy sends the trailer alone, and a dropped-run
record sends one trailer. A word transfers on a rising edge where
``dstD_valid`` and ``dstD_ready`` are both 1. Once ``dstD_valid`` is 1, it,
``dstD_data`` and ``dstD_last`` hold until the transfer. ``dstD_valid`` is 0
while the top's synchronized core reset is active. Back-pressure on the link
never delays a close.

The words pass through an output queue of three entries, whose first entry
drives the link. The readout of frames fills at most two entries, so the
trailer of a completed record always finds room. A frame's trailer frees its
quarter when it enters the queue.

Output copy word:

========  ==================
Bits      Field
========  ==================
[63:61]   lane
[60:57]   segment index
[56]      overlap
[55:0]    segment
========  ==================

Trailer word:

========  ==================================================================
Bits      Field
========  ==================================================================
[11:0]    bunch number (first frame of a dropped run)
[15:12]   kept copies, 0 to 8
[27:16]   dropped copies, saturating at 4095
[39:28]   frame count, 1 or the frames of a dropped run, saturating at 4095
[47:40]   failed lanes, bit L for lane L
[55:48]   missing lanes, bit L for lane L
[56]      dropped whole
[60:57]   removed copies, 0 to 8
[63:61]   0
========  ==================================================================

A frame's dropped copies are those granted beyond its 32nd, or every granted
copy of a dropped frame. Copies that a lane port passes without a grant, as
older or in a full port, count only in COPIES_DROPPED, since an older copy's
trailer may already have left. A dropped-run trailer has kept copies, failed lanes,
missing lanes and removed copies at 0 and dropped whole at 1.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - several lane ports request one destination in one cycle
     - one grant, round robin from the lane after the last grant
   * - two destinations' pointers pass one lane port entry in one cycle
     - both pass, and the entry is freed once every pointer has passed it
   * - a lane port is full and an entry is freed in the same cycle
     - ``copy_ready`` stays 0 in that cycle
   * - a lane port is full at the start of a cycle, and the pointers of
       several destinations stand at its oldest entry
     - a destination whose request for it is granted takes the copy, one
       whose request is not granted passes it and counts it dropped, one
       whose item there is newer than its open frame waits and keeps the
       queue full, and one in either of the two cycles after its close
       decision passes nothing
   * - equal ranks in the sorter
     - the lower lane wins, then the lower segment index
   * - a trailer enters the output queue, freeing its quarter, in the cycle
       in which a close is decided
     - the quarter counts as busy for the frame that opens at that close
   * - a marker passes and the deadline is reached in one cycle
     - the marker counts, and the lane is not missing
   * - a copy is granted in the cycle in which the close is decided
     - it belongs to the closing frame
   * - a copy is granted in the cycle after the close decision
     - the grant is ignored, and the copy is requested again for the new frame
   * - a strobe and the aligning marker in one cycle
     - ``bx_now`` takes the marker's tag
   * - an AXI write to a table entry and a segment's table read
     - a segment assigned in the first core cycle after the ``cfg_clk`` edge
       that completes the write sees the new entry, and whether copies already
       in the lane use the old or the new entry is free
   * - a counter read and its increment
     - an increment in the core cycle ending at the sampling ``cfg_clk`` edge
       is included for a lane counter and not for a destination counter
   * - an AXI write and read of one address in flight together
     - a read whose AR transfer comes before both AW and W returns the old
       value, and the write waits for it. Otherwise the write completes first
       and the read returns the written value
   * - an AXI write and read of different addresses in flight together
     - the order is free
   * - a write to CONTROL or DEADLINE and a close or deadline
     - a new value applies from the first core cycle after the writing
       ``cfg_clk`` edge. The values in the cycle of the close decision decide
       the close, and CONTROL in the cycle after it decides the failed and
       missing lanes. Removal does not depend on CONTROL
   * - a close while a dropped-run record waits for frames ahead of it
     - the closing dropped frame joins the record
   * - a core reset during a readout
     - ``dstD_valid`` falls in the reset, the frame's remaining words and its
       trailer are never sent, and the link restarts with the first frame after
       alignment

Resets
------

No port accepts a transfer while the logic behind it is in reset. Two resets
are together when they overlap for at least the longer of their minimum
lengths.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect at the ports when asserted alone
   * - ``rxL_rst_n``
     - 16 ``rx_clk`` cycles
     - Lane L loses lock and tag alignment and searches again. Its FIFO keeps
       the entries written before the reset, which are still sent. A frame in
       progress gets no marker, so at its close its copies are removed and the
       lane is reported missing.
   * - ``core_rst_n``
     - 40 ``core_clk`` cycles
     - ``copy_valid``, ``copy_ready`` and every ``dstD_valid`` are 0. The lane
       FIFOs are drained, every lane port, sorter, quarter and dropped-run
       record is cleared, the timer loses alignment and the lane and
       destination counters clear. Tables, CONTROL and DEADLINE keep their
       contents, ``cfg_clk`` keeps running, and the AXI slave keeps working
       with the counters reading 0.
   * - ``cfg_rst_n``
     - 16 ``cfg_clk`` cycles
     - The AXI slave takes nothing and has no response pending. CONTROL and
       DEADLINE return to their reset values and every table entry becomes
       invalid, so the lanes send markers but no copies. The core side keeps
       running. A transaction in flight is lost, so the AXI master is reset
       with the slave.

The synchronized ``cfg_rst_n`` is released two ``cfg_clk`` edges after the
pin. ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` stay 0 until
the 10th ``cfg_clk`` edge after the pin, so the first transfer is taken at the
11th. ``core_rst_n`` and
``cfg_rst_n`` together also clear the divider, and ``cfg_clk`` then runs at the
``core_clk`` rate until one of them is released. ``rxL_rst_n`` and
``core_rst_n`` together clear both pointers of lane L's FIFO. They clear once
the lane's rx side has seen both synchronized resets asserted for 4
consecutive ``rx_clk`` cycles. Resets that it sees together for fewer cycles
act alone, as does an rx reset asserted just after a core reset ends, and
resets whose pins overlap by less than the longer minimum length can act
either way. A core
reset alone drains the FIFO by stepping its read pointer up to the write
pointer, so entries written during the core reset are discarded and entries
written after it are sent. In test mode every synchronized reset is held
inactive.
