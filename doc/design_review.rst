Design review
=============

Before design work began, the plan was reviewed against the requirements by
readers who had no part in writing it. They worked concrete cases through it
step by step, recomputed its budgets, and reported only faults that they could
show with a failing case. Each fault is listed below with its severity, the fix
taken into the plan or the reason for none, and the test or run that covers
it. Rows R1 to R16 are the review's findings. Rows C1 to C5 are cases found
later, in reading the plan to write this specification, rows M1 and M2 faults
that the protocol models found, and row P1 a fault found at the first
placement. Rows S1 to S3 come from the same kind of review of the changes that
the first sign-off of the top called for (receive budget, rows of port buffers
and power grid). Rows G1 to G4 come from a review of the root clock gates, read
before their RTL by a reader with no part in the plan, and row G5 from the
first layout with them. Rows K1 to K6 are faults that a reading of the first
signed-off layouts found in the scan structure, the clock figures and the flow. Rows T1 and T2 come from a
review of the bunch timer's root gate by a reader with no part in it. Rows W1 to W7 come from a review of the idle
power plan for release 1.2 (*Idle power: where it goes*, section Budget for release 1.2) by a reader with no
part in it, before its RTL, rows W8 to W10 from reviews of three items added to it later, and rows W11 and
W12 from the gate checks and clock tree stage of the lanes' cfg gate. Rows F1 to F9 come from a
review, by a reader with no part in them, of two later changes before their RTL was merged: the lane port's
pass on full (F1 to F5) and the lane's joint reset decided on the rx side (F6 to F9). Bench runs are named by their ``+test`` argument
(*Verification plan*, section Testbench runs).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The core pipeline's clock gate was enabled only while the FIFO held
       entries. A lone segment in the last slot, followed by header-only
       frames, stayed in the assign stages until later markers pushed it on,
       about 74 cycles, which is past its deadline. Because ``copy_valid``
       cannot fall without a transfer, the top would then take the same copy
       a second time.
     - serious
     - Each stage is gated on its own valid and on acceptance downstream, FIFO
       entries on their own write. Valid bits, pointers and synchronizers run
       free.
     - ``+test=latency`` (lone segment, then header-only frames), and the
       check in every run that each copy appears once
   * - R2
     - The CRC register stepped on segment words only. A frame of three
       segments and six empty slots stepped three times and failed, so nearly
       every frame was lost.
     - serious
     - The CRC steps on every word of a locked frame. Only the decode
       registers are gated.
     - ``+test=workload`` (empty slots), ``+test=crc_errors``, ``+test=model``
       (cases from the reference model)
   * - R3
     - A lane port of one entry with a two-cycle grant loop moved one copy
       every three cycles. Nine copies then take 28 cycles against a crossing
       of 26.56, and the FIFO overflowed after about 25 crossings with no
       contention. Multicast and next-frame copies blocked the port further.
     - serious
     - The lane port passes one copy per cycle to free destinations, and each
       destination reads it through its own pointer. The rate model sets the
       port's depth, the accepted skew and the deadline.
     - ``+test=workload`` (``FIGURE kept_copies_pct`` with random lane
       phases), rate model (*Rate model of the lanes, lane ports and
       destinations*, lane port depth)
   * - R4
     - With a registered grant, a lone lane requesting one destination was
       granted in two consecutive cycles for the same copy, which was then
       written to two slots and sorted twice.
     - serious
     - The granted port's pointer advances in the cycle of the grant, so a
       copy is never granted twice. The arbiter asserts it.
     - arbiter and lane port assertions and the duplicate check in every run,
       ``+test=contention``
   * - R5
     - Two lanes send eight good copies of rank 20 to one destination, and a
       third sends eight of rank 60 and fails its CRC. The sorter held only the
       failed lane's copies, which are removed at close, and the destination
       sent nothing.
     - serious
     - No structural fix. An exact best eight after removal needs 17 entries
       in the one-cycle sorter loop or a second scan of the quarter, which a
       link error does not justify. The outcome is specified and counted.
     - ``+test=crc_errors`` against the model and the counters
   * - R6
     - Lane 0 ended frame B 21 cycles before lane 7. B closed on lane 7's
       marker, so lane 0's last copy left about 47 cycles after its last word.
     - serious
     - Latency is counted from the last word at the latest enabled lane,
       since no frame can close earlier. The accepted skew, the deadline and
       the FIFO depth are derived, and the latency budget has a row for the
       end marker.
     - ``+test=latency`` (``FIGURE latency_cycles`` with random lane phases,
       17 at commit dc882ae), rate model
   * - R7
     - A frame empty at one destination was followed by a frame with three
       copies. Marked only by ``dstD_last``, those copies could not be told
       apart from the first frame's, and empty or dropped frames sent nothing.
     - serious
     - Every closed frame ends with one trailer word, empty and dropped frames
       included.
     - ``+test=workload``, ``+test=backpressure`` (every trailer against the
       model)
   * - R8
     - Seven copies above rank 30 and two of rank 30 from lanes 1 and 6 met at
       one destination. Which rank-30 copy was kept depended on the link
       phases and the round-robin state, so the bench could not predict it.
     - serious
     - The sort key is rank, then lane, then segment index, and the copy
       carries its segment index. The slot only addresses the SRAM.
     - ``+test=workload`` (equal ranks across lanes)
   * - R9
     - An rx reset alone with write pointer 13 and read pointer 11 made the
       Gray pointer jump three bits, so the core side saw 21 entries and
       replayed 19 stale ones. A core reset alone replayed 11.
     - serious
     - An rx reset alone holds the write pointer. A core reset alone steps the
       read pointer one Gray step per cycle up to the write pointer. Only both
       together clear both pointers.
     - ``+test=reset_core`` (its rx resets alone), ``+test=reset_all``
   * - R10
     - The divider's toggle was reset with the core. Held at one value the
       cfg clock stopped and a joint power-up reset never reached the cfg
       registers. Held at the other it ran at 1062.5 MHz on paths timed for
       1,882 ps.
     - serious
     - The toggle is cleared only while both ``core_rst_n`` and ``cfg_rst_n``
       are asserted, and the gate then passes every pulse. A reset of one
       domain alone never stops or re-phases ``cfg_clk``. The cfg reset's
       minimum length and the slave's hold-off after it are stated.
     - ``+test=reset_cfg``, ``+test=reset_all``, and the four-state reset
       simulation
   * - R11
     - An AXI master that divides ``core_clk`` itself took the wrong phase
       after half of the resets. Capture then came 941 ps early and a margin
       of 796 ps became -145 ps.
     - serious
     - ``cfg_clk`` is forwarded on ``cfg_clk_out`` as a generated clock, the
       master runs on it and the AXI delays count from it.
     - every run drives AXI from ``cfg_clk_out``, ``+test=axi_tables``. The
       sign-off port and slack checks in mode ``func`` have not run yet.
   * - R12
     - Each SRAM had 144 clocked inputs needing 50 ps of hold at every corner.
       At three to five buffers each, its 864 pins need 189 to 315 um2 of
       buffers against about 200 um2 of the top's 8% budget.
     - serious
     - The write mask is tied high, which leaves 80 timed inputs per SRAM, and
       the SRAMs are clocked early through their place in the tree. The
       hold-buffer table has a row for macro pins.
     - hold-buffer table of the routed top, not measured until the first
       routed top
   * - R13
     - With header-only frames each lane still sent one marker a crossing
       through five or six stages under one gate. The gated clocks then ran
       about 21% of the time against about 100% at full load, above 15% before
       the free trunk and the receive front end were counted.
     - serious
     - Each stage is gated on its own valid, the end-of-frame status travels
       on a narrow path, FIFO entries are gated on their write, and empty
       frames are closed by a small free-running block.
     - the idle power check on the final netlists, with the ``latency`` and
       ``workload`` runs' activity: 41.9% of full load, which misses the
       15% because the clock network and the free-running registers keep
       7.7 of the 8.87 mW
   * - R14
     - The plan took 0.22 um2 a cell where the kit averages about 0.125 um2,
       so the planned lanes would have sat near 35% utilization.
     - minor
     - The floorplan is derived from the synthesized cell areas, with budgets
       stated in um2 as well as percent.
     - floorplan derivation (*OLOMAO-MPF specification*, section Floorplan),
       *Placement with the row of lanes held to 200 um*, section Placement
   * - R15
     - With a late deadline a frame could bring more than the 32 copies that
       fit its quarter.
     - minor
     - A destination keeps 32 copies of a frame and counts the rest dropped.
       The deadline is derived.
     - ``+test=contention``
   * - R16
     - The kit's simulation model of ``fakeregfile_128x64`` has a single port
       and ORs each write into the stored word.
     - minor
     - The frame RAM wrapper has a two-port model of its own, used by every
       simulation.
     - every bench run
   * - C1
     - The top's bunch counter had nothing to align it to the bunch numbers
       that the links carry, so no frame number could be opened with
       certainty after a core reset.
     - serious
     - After a core reset the timer is aligned by the first good end marker
       of the lowest enabled lane, and the destinations open the next frame.
     - ``+test=reset_core`` (alignment after core resets at several strobe
       phases, and on lane 1 with lane 0 disabled)
   * - C2
     - A frame could close on the markers of every lane while copies of it
       that had arrived in time still waited for a grant, and those copies
       were then dropped.
     - serious
     - Each destination reads a lane port through an in-order pointer, and a
       lane ends frame B at a destination only when its marker reaches that
       destination's pointer, after all its copies of B.
     - ``+test=contention``, Murphi models (*Protocol models*)
   * - C3
     - A close at the deadline would send copies from a lane whose check
       result had not yet arrived, so copies of a failed frame could reach
       the output.
     - serious
     - At close the copies of missing lanes are removed like those of failed
       lanes, and the lane is reported missing in the trailer.
     - ``+test=lock_loss`` (an rx reset between a lane's copies and its
       marker), ``+test=reset_core`` (its rx resets alone), Murphi models
   * - C4
     - A single bit error in a header's bunch number would move the lane's
       copies and markers to the wrong frame and could cost many frames.
     - serious
     - Copies and markers carry the lane's own frame tag. The header number is
       only checked against it and fails the frame, and the tag is retrained
       only after three consecutive mismatches.
     - ``+test=lock_loss`` (bunch number errors in headers)
   * - C5
     - Under long back-pressure on a destination link, the trailers of
       dropped frames needed storage without bound.
     - serious
     - Consecutive dropped frames merge into one dropped-run record, and no
       frame takes a quarter until the record has been completed.
     - ``+test=backpressure``, Murphi models
   * - M1
     - With no lane enabled, "every enabled lane has ended B" held in every
       cycle, so a destination closed one frame a cycle and ran ahead of the
       bunch timer. The protocol models found it in the first steps.
     - serious
     - A frame closes early only while at least one lane is enabled and every
       enabled lane has ended it. Otherwise it closes at its deadline.
     - ``+test=axi_tables`` (no lane enabled for eight crossings in traffic),
       Protocol models
   * - M2
     - A lane disabled between a granted copy and its end marker was neither
       failed nor missing at the close, so its unchecked copy was sent. The
       protocol models found it with a failing check in that frame.
     - serious
     - At close, the copies of every lane that did not end the frame with a
       passing check are removed. The trailer's failed and missing fields
       still count enabled lanes.
     - ``+test=crc_errors`` (the lane disabled across a frame, with and
       without a CRC error), Protocol models
   * - P1
     - The first outline held the strip at the SRAM height with its keep-out
       (40.23 um) and took the row's length from the top's area at 52%. With
       the top at about four times its estimate, the die came to 548 x 93 um
       and crossbar paths ran up to 540 um. The placed top missed setup by
       73.4 ps on such a path, and a trial route put 9.5% of its area above
       capacity.
     - serious
     - The row is held to 200 um, so every crossbar wire stays under about
       200 um and the request and grant loop fits in one core cycle. The
       strip's height follows from the top's cells, and each SRAM sits at the
       north edge of its slice.
     - *Placement with the row of lanes held to 200 um*, and the floorplan
       check in CI of the placed levels against the row
   * - S1
     - The top's mesh took M6 straps of 0.576 um, which is not one of the
       M6 widths of the kit's table (0.032, 0.16, 0.288, 0.416 and 0.544 um).
       The router and the grid generator accepted it, and the DRC deck flags
       such a width only on short pieces.
     - serious
     - M6 takes 0.288 um. At 0.544 um the grid generator removed the M5 to M6
       vias and cut the lanes off; at 0.288 um the drop is unchanged, since
       each SRAM's own M6 straps carry its current.
     - *Second top layout*, section Power grid; the top's sign-off (ir, drc)
   * - S2
     - The top's drop was judged with a bump array of 43.2 um centred on the
       die, but no document gave the array to the chip. The same grid dropped
       2.3% and 2.9% with the array 42 um short of the north edge, against
       1.9% and 1.4% centred, and a coarser array would feed the die from one
       or two pads a rail.
     - serious
     - The integration notes state the array (pads, pitch, rails, placement)
       as a requirement on the chip, and a chip with another array must run
       the top's static drop again with its own pads. The array at another
       phase was not analysed.
     - *OLOMAO-MPF integration notes*, section Power; the top's sign-off (ir)
   * - S3
     - The top's constraints took the receive budget at the mean arrival of
       the rx clock. Flat timing, which reads the lanes' netlists, then used
       the lanes' rx registers 152 to 263 ps behind the pin as the reference,
       and passed at +8.2 ps the receive-input hold that sign-off failed at
       -119.8 ps (FF).
     - minor
     - The receive budgets count from the rx clock ports, since the top has
       no register on those clocks.
     - Flat timing (own check)
   * - G1
     - A destination's enable, listed by hand, left out ``starting`` and
       ``input_valid``. After alignment the gate closes with ``starting`` at
       1, which holds every lane port's actions cleared, so the first frame
       after each core reset closes only at its deadline, 7 to 14 cycles
       late. A copy granted just before the port turns to a pass waits in
       the input register until the next end marker.
     - serious
     - Each enable is derived register by register from the RTL's load
       conditions, and the frame state has a root gate of its own, so a lane
       end wakes only that state. A bench build with every root gate held
       open must give the same port trace, cycle by cycle.
     - ``make sim-gates-open`` (port traces of seven runs), the first-frame
       check after every reset in ``reset_core`` and ``reset_all``, and the
       gate assertions of ``make sim``
   * - G2
     - The top's cfg enable left out the AXI slave's quiet count after
       reset. It would stay at 0 with the gate closed, and ``arready`` would
       stay low eight cycles after the time the interface gives.
     - serious
     - ``cfg_awake`` holds the gate open until the quiet count ends.
     - ``axi_tables``, ``reset_cfg`` and the trace comparison
   * - G3
     - The plan expected about 3.2 mW of idle power. A gate that closes only
       when every register would keep its value changes no data net, so
       combinational power stays near 1.1 mW, the lane's core side keeps
       about 28 free registers, and a destination wakes at each lane's end
       marker, eight times a crossing. The estimate is about 4.5 mW, 21% of
       full load.
     - serious
     - The lane's read pointer moved under the core gate, and the frame state
       under its own gate. The receive front end keeps its CRC and alignment
       state free, since they change in every word of a locked frame.
     - Idle power (own check) and *Idle power: where it goes*
   * - G4
     - The plan gave no clock arrival at the root gates and no budget for the
       enables, so a late input in an enable could not be judged.
     - minor
     - Every enable is timed by sign-off as a clock gating check. Four take
       an input port: the lane's word gate (``rx_data``, 1,120 ps into a
       2,495 ps period), the top's cfg gate (the AXI valids, 1,030 ps
       into 1,882 ps), and the bunch timer's gate and the frame gates
       (``bx_strobe``, 380 ps into 941 ps, the frame gates through the
       deadline). The slice gate no longer does (G5).
     - sign-off timing of both levels
   * - G5
     - The first top layout with root gates missed setup by 107 ps at SS at
       the destinations' slice gates: the enable took the output handshake,
       and ``dst_ready`` arrives 470 ps after the mean clock, while a root
       gate sits early on the trunk.
     - serious
     - The slice gate stays open through a readout and while the output is
       held, so its enable reads no input port.
     - the top's sign-off (slack)
   * - K1
     - The top's core registers formed one scan chain of 12,132 flops against
       1,322 in the longest lane chain, so loading the block took about nine
       times the shifts that its lanes need.
     - serious
     - The top has ten core chains and one cfg chain on ports of the west
       edge, none longer than the longest lane chain.
     - the floorplan check in CI (chain lengths), scan shift of all 35 chains
   * - K2
     - After routing, the top's hold repair inserted 3,672 buffers to raise
       18 endpoints by 12 ps, and 4,395 of the top's 5,569 hold buffers were
       on scan paths, because consecutive flops of a chain hung on branches
       of the tree that arrive far apart.
     - serious
     - Chains are ordered along the built tree, and each lane's ``scan_clk``
       pin is balanced against its ``core_clk`` pin. The top's scan hold
       buffers fell to 1,746 in release 1.0 and to 35 in release 1.1, where
       the repair after routing made no burst; the root gates still split
       runs of a chain between branches.
     - the hold-buffer table (own check), *Scan chains, scan hold buffers and the lanes' scan clock*
   * - K3
     - Flat timing in shift missed hold by 9.1 ps at FF at ``scan_out[0]``,
       lane 0's receive chain end, whose scan clock arrived about 80 ps before
       the mean that the output budget holds against.
     - serious
     - Delay cells ahead of each lane's ``scan_clk`` pin bring its receive
       registers to its core registers.
     - flat timing in shift (own check)
   * - K4
     - In shift the cfg registers of both levels took ``scan_clk`` through the
       cfg root mux's test inputs, about 100 ps ahead of the core registers,
       and ``scan_clk``'s skew at SS was 122.4 ps in the top and flat.
     - serious
     - Delay cells ahead of the mux's test inputs bring them to the arrival of
       its functional input. The skew at SS is 66.2 ps in release 1.0 and
       71.5 ps in release 1.1.
     - the clock tree check (own check), *Clock tree figures of every domain*
   * - K5
     - No run reported insertion delay and skew for each domain, level and
       mode, gated and ungated branches apart, so a miss in one lane or in
       shift mode went unseen.
     - minor
     - The clock tree check reads every register clock pin from the flat
       timing sessions and judges each domain, level, branch and corner.
     - the clock tree check and its three bad cases
   * - K6
     - The flow had no ECO stage, so the last violations of a routed database
       could only be fixed by running the flow again.
     - minor
     - The ECO stage reads every corner and mode on the routed database and
       fixes what remains by sizing, hold buffers at the endpoints and
       incremental routing, with a report of each change.
     - *ECO stage*, the ECO bad case in ``tests/cases/eco``
   * - T1
     - The bench had no check of the bunch timer's gate. With the reset term
       left out of its enable, the timer stays aligned through most of a
       40-cycle core reset until the next strobe, so a STATUS read in that
       window reports alignment that the reset has cleared, and no run reads
       it then.
     - minor
     - The gate check fails when the enable is 0 during a core reset, a
       strobe, a close or the alignment, or when the timer's outputs change
       after a closed cycle, and the duty bound (15%) stands in the latency
       run. Each part but the reset term has a fault in the checks' bad
       cases.
     - ``latency``, the gate faults of the bench's bad cases
   * - T2
     - The timer's enable takes ``bx_strobe`` from the west edge. Where the
       gate lands at the slice gates' depth in the tree, about 150 to 200 ps
       remain, near what the slice gate's ``dst_ready`` path had when it failed
       (G5).
     - minor
     - None needed in the RTL, since the port arrives 380 ps into the period
       and a root gate's clock comes early. The slack at the gate's enable is
       read from the top's sign-off.
     - the top's sign-off (slack)
   * - W1
     - With the slice split into a sort and a readout gate, a close of an
       empty frame opens the readout gate only, but the quarter lists, the
       closed-quarter state, the dropped-run record and the frame counters
       sat in the sort region. The quarter keeps the kept mask, bunch number
       and counts of four closes earlier, so old SRAM words leave as copies
       and the trailer carries the wrong bunch number.
     - serious
     - The quarter lists, the closed-quarter state, the dropped-run record
       and the frame counters go behind the readout gate, and a stale copy
       opens it.
     - the sort and readout gates' checks and faults in the gate checks'
       bad cases, the trace comparison with gates held open
   * - W2
     - Gates moved up the trunk need their enables one cycle ahead, but a
       marker on ``copy_valid``, ``bx_strobe``, a DEADLINE write and an AXI
       handshake cannot be known a cycle early. The lane port would miss the
       marker's transfer edge, and every frame would close at its deadline
       with that lane missing.
     - serious
     - A gate moves up only where a registered superset of its enable exists
       (the bunch timer from its phase count, a lane port from a registered
       early valid on a new lane pin); the others stay, with their chain
       links in delay cells. The enable registers sit on balanced leaves.
     - not yet covered: the move is not built; the trace comparison with
       gates held open and the gate checks will cover it
   * - W3
     - A single end register per destination beside the port queue, with no
       tag rule: while destination D holds frame B open to its deadline, an
       early lane's marker of B+1 overwrites its end of B, so the lane is
       counted missing and its copies are removed.
     - serious
     - Two tagged end registers per destination behind a gate of their own,
       reported only when the tag equals the open bunch number, older ends
       dropped; the protocol models are changed and run first.
     - not yet covered: the change is not built; the protocol models and
       the contention runs will cover it
   * - W4
     - The lane's added cells for the first form of the CRC item (a
       registered CRC data term) and the write data mask come to about
       11.4 um2, 0.4 point of its rows, not 0.3; built, the data term alone
       took 29 um2, since it lost the CRC tree's sharing between its state
       and data terms.
     - minor
     - The data term was dropped for the CRC held over leading empty slots
       (row W9); the mask, the FIFO write gate and the end gates took the
       lane's synthesized area from 1,428.2 to 1,433.9 um2.
     - the utilization check
   * - W5
     - A registered CRC data term would equal the CRC of the input word only
       from the first load of the input register after power-up or a scan
       load, and would lengthen the rx chain to 1,338 flops.
     - minor
     - Moot with the data term dropped; the held CRC adds one flop to the
       rx chain (1,323), which the specification states.
     - the four-state check, the scan shift check
   * - W6
     - The free registers of the lane's core tree must stay on the pin's
       ungated net, or the core gate never wakes; the cfg status and reset
       synchronizers are no longer free once the top gates the lanes' cfg
       clock.
     - minor
     - The plan names the free registers on the ungated net only.
     - the clock tree check's ungated rows, ``latency``
   * - W7
     - The lanes' cfg gate in the top takes an AXI input that arrives
       1,030 ps into the cfg period, and sits near the cfg root, which leaves
       about 300 ps at SS; the scan clock's delay cells ahead of the lanes'
       pins must be derived again.
     - minor
     - None needed in the RTL; the tree stage derives the delay cells from
       the built tree as before.
     - the top's sign-off (slack), the clock tree check's shift rows
   * - W8
     - The FIFO write root gate has no reset term, against the rule that a
       root gate opens in its region's reset, and no row in the duty table or
       gate check; with header-only frames it opens one rx_clk cycle in ten
       and its own cell runs free, which the first power estimate left out.
     - minor
     - The rule now excepts a region with no reset registers (the entries);
       the gate has a check, a fault and a duty bound; the estimate counts
       the open cycles and the cell.
     - ``latency`` (duty), the write gate's fault in the gate checks' bad
       cases, the trace comparison with gates held open
   * - W9
     - With the CRC held over leading empty slots, the header word after an
       empty frame selects the constant table at slot index 15, outside its
       ten entries, which gives X in the RTL for a cycle and leaves the
       netlist's value to synthesis; the documents still said that the CRC
       register steps on every word.
     - minor
     - The table's select is qualified by the slot word; the specification
       and interface say how the held register and the constants account for
       every word, so that the fix of row R2 still holds.
     - ``crc_errors``, ``model``, ``workload``, ``lock_loss``, the trace
       comparison with gates held open, the four-state check
   * - W10
     - With the FIFO's write pointer synchronizer behind a gate opened by a
       synchronized copy of a write parity that toggles on each write, the
       parity agrees with the pointer only after a joint reset. After
       power-up or scan shift followed by one-sided resets, or when one
       write's pointer bit and parity resolve on different edges, the
       synchronizer settles one write behind, and every frame's marker waits
       a whole crossing (574 of 1,000 runs of a timing model at one write a
       frame).
     - serious
     - The item is dropped and the synchronizer stays free. A parity that
       follows the pointer needs an XOR of the next pointer, and a
       self-correcting form took the lane to 1,446.5 um2, over its frozen
       outline's utilization.
     - none needed: not built
   * - W11
     - With the lanes' cfg clock gated in the top, the lanes' status
       synchronizers do not sample ``rx_aligned`` and ``rx_locked`` while the
       gate is closed, against the rule that a root gate opens whenever a
       register of its region would change.
     - minor
     - The status synchronizers are the rule's stated exception: a lane read
       captures on the third lane cfg edge after the gate opens, so both
       stages have sampled and the value read is as current as through a
       free synchronizer. The gate check tests that condition at every lane
       read.
     - ``axi_tables``, the status read check and its fault in the gate
       checks' bad cases
   * - W12
     - The lanes' cfg gate in the top lengthens the lanes' cfg branch, which
       with the lanes' own cfg root gate below it became the tree's longest
       branch: the top's core registers' mean arrival at the tree stage rose
       from 567.5 to 612.7 ps at SS.
     - serious
     - The lane's own cfg root gate goes, since the top's gate heads the
       lane's cfg region and its enable covers the lane gate's (a cfg reset,
       a bus transfer).
     - the clock tree check (insertion), ``make power-cts``
   * - F1
     - A lane that is enabled but sends no marker makes every frame close at
       its deadline. The next frame's items then wait in every lane port as
       newer than the open frame, and the frame after them fills the ports
       before the destinations reach the waiting copies, so copies of a
       destination offered only 7 a frame are passed on full.
     - serious
     - No structural fix: holding two lane frames takes about 21 entries a
       port. The rate model measures the case (2.2% of the copies at
       DEADLINE 24), and the *Integration notes*, section Dead links, ask for
       such a lane's bit in CONTROL to be cleared.
     - the rate model's silent-lane load
   * - F2
     - More entries a port grow the top past its frozen outline, whose area
       had under 1 um2 to spare.
     - serious
     - The outline is derived again from the synthesized top as the
       specification's Floorplan section does, and the outline limit follows
       the new die (55,689 um2).
     - the outline step, the sign-off goals
   * - F3
     - A port of 10 entries can be full with one lane frame alone, so a copy
       could pass on full before the lane sent anything newer.
     - minor
     - The depth is at least 11. The rate model chose 12, the smallest that
       loses no copy in frames of at most 24 copies.
     - the rate model's run
   * - F4
     - A pass term without ``hold`` counts a copy in the cycle after a close
       and again when it passes as older, and one without ``lane_enable``
       counts a copy of a disabled lane. A kept request that moves on to a
       marker after a pass would request the marker as a copy.
     - minor
     - The pass needs the request, ``lane_enable``, no grant and no hold, and
       it clears the kept request.
     - assertions in the lane port, ``+test=hot_spot``
   * - F5
     - The copies passed on full belong to the open frame, whose trailer has
       not left, yet its dropped field does not show them. The count's term
       carries the grant into the readout gate's enable.
     - minor
     - The trailer's dropped field keeps to the copies that the destination
       itself discards, and passes count in COPIES_DROPPED as older copies
       do. The gate's enable is left as it is, since timing is met with the
       grant in it.
     - ``+test=hot_spot`` (counter totals)
   * - F6
     - The read pointer runs on the lane's gated core clock, so a joint clear
       that reaches the core side after its reset has ended could find the
       gate closed and be lost, and stale entries would be read.
     - serious
     - The decision's synchronizer runs on the free core clock, and its
       stretched level is a term of the core root gate's enable.
     - ``+test=reset_core`` (its resets apart), ``+test=reset_all``
   * - F7
     - With a decision one rx cycle long, the toggles' clear can reach the
       counters after a one-cycle stretch at the core side has ended, and a
       false event is counted.
     - minor
     - The decision holds for one rx edge after the resets part, so it lasts
       at least two rx cycles, more than two core cycles of margin.
     - ``+test=reset_all``, ``+test=reset_core`` (its resets apart)
   * - F8
     - A counter of consecutive joint edges stays unknown in a four-state run
       with every reset asserted from time 0, and so do the pointers.
     - minor
     - A shift register of the joint condition, whose stages become known
       after four samples.
     - the four-state check
   * - F9
     - Resets whose pins overlap by less than the longer minimum can clear
       the pointers or act alone, and the *Interface* said neither.
     - minor
     - The *Interface*, section Resets, states both outcomes for such an
       overlap.
     - none needed: documents
