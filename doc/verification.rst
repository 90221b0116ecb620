Verification plan
=================

The block is tested against the *Interface* document. The specification, the
reference model, the rate model and the Murphi models come before the RTL. The
self-checking top-level testbench is written from the specification by another
author than the RTL's.

Models
------

Reference model
   A Python model of the whole block at the level of frames, copies and
   trailers. For a stimulus of link words, AXI accesses, strobes and
   back-pressure it gives every output word, every trailer and every counter
   that the *Interface* document defines. The testbench's expected results
   follow the same rules.

Rate model
   A cycle-level Python model of the lanes, lane ports, arbiters and
   destinations at full load with random lane phases. It sets the lane port's
   depth, the accepted lane-to-lane skew and the default DEADLINE, and checks
   the FIFO depth of 16. Its results and the figures it fills in are in the
   *Rate model* record.

Murphi models
   The frame ordering across lanes and destinations is model-checked in two
   models, one of the messages and one of the destination pipeline cycle by
   cycle, at two lanes, two destinations and two frames. They check ownership
   of the quarters, data, order and deadlock. ``make model`` runs them outside
   CI. What they leave out and what their writer had to decide are in
   *Protocol models*, and each counterexample becomes a testbench case.

Testbench runs
--------------

Each run is selected by ``+test=NAME``. A run releases the power-up resets
once, so the ``lock_loss`` and ``reset_core`` runs carry on after their first
scenario with further ones, each with its own checks. Every run checks each output word and
trailer against the expected result, checks that every copy appears at most
once, holds the valid/ready rules at every channel as assertions, and reads the
counters at its end. The arbiter's assertion that a copy is never granted twice
is active in every run.

.. list-table::
   :header-rows: 1
   :widths: 15 40 45

   * - Run
     - Stimulus
     - Checks
   * - ``workload``
     - nine segments per lane every crossing for 160 crossings, random lane
       phases within the accepted skew, empty slots elsewhere, equal ranks
       across lanes. Then light traffic in which lanes 0 to 3 lose lock and
       retrain sixteen times each, with and without a CRC error in a training
       frame, and lanes 4 and 5 take single bunch number errors and three in
       a row
     - every word and trailer, sorter ties, and the sustained throughput.
       Prints ``FIGURE kept_copies_pct``, the share of the copies that the
       model keeps which reach the outputs over the 160 crossings. Its
       activity is the full-load case for power. After the retraining, the
       first frame with copies of each lane, and the lane counters once the
       links are silent, with LOCK_LOSSES and FRAMES_FAILED past several bit
       boundaries
   * - ``latency``
     - header-only frames on all eight links at random lane phases for 16
       crossings after lock, then lone segments with no contention, each
       followed by header-only frames
     - every trailer, the duty of each root gate over the header-only
       stretch against its bound, and that each copy leaves once and in time.
       Prints ``FIGURE latency_cycles``, core cycles from the frame's last
       word at the latest enabled lane to the last kept copy. No other run
       prints it. Its header-only stretch gives the idle activity for power.
   * - ``contention``
     - many lanes to one destination, more than 32 copies in a frame, more
       than eight in the sorter, full random load, and a lane lagging three
       and a half crossings that is then enabled
     - no duplicate, the 32-slot limit, displaced and dropped counts, the late
       lane missing in every frame with its copies dropped
   * - ``hot_spot``
     - 60 crossings in which every lane sends slots 0 to 7 to one destination
       and slot 8 to another, then 20 with every segment sent to two
       destinations, 24 copies a frame at each, lanes within the accepted skew
     - in the hot spot the other destination's frames are exact with no lane
       missing, and the busy one keeps eight copies in every frame but the
       last. No frame of the uniform load misses a lane. Every destination
       accounts for each copy offered in its counters, and FIFO_DROPS stays 0
   * - ``crc_errors``
     - CRC and format errors in chosen frames, among them a failed lane whose
       copies outrank every good one
     - removal at close, failed lanes and removed copies in the trailer,
       FRAMES_FAILED and COPIES_REMOVED
   * - ``lock_loss``
     - missing headers, relock, an owned segment word with the top quality
       where lane 0's header belongs, single bunch number errors and three in
       a row, an rx reset between a lane's copies and its marker, DEADLINE at
       3 and 40. Then, on one lane at a time, an rx reset followed by a
       stray sync word 1 to 9 words ahead of a header with no header ten words
       after it.
       Then lane 5 numbered nine crossings ahead, whose frame at destination
       0 passes a copy on full in contention and is cut by ``rx5_rst_n`` in
       mid-frame, so that it closes at its deadline, while its next frame
       with copies waits in a port that is not full. Last, lane 3 numbered
       three crossings ahead of the others, which send header-only frames,
       with two frames of nine segments and two header-only frames in turn,
       so that its port and core registers fill and its FIFO holds entries,
       then ``rx3_rst_n`` alone at its minimum length while the FIFO holds
       eight or more entries, then the lane numbered as the others
     - lock and tag retraining seen in STATUS, missing lanes and removed
       copies at deadline closes, LOCK_LOSSES, and lane 0's SEGMENTS exact, so
       that the word in the header's place is not counted as a slot. After the
       stray word, lock on the next two headers, copies from the fourth frame
       after the first of them, missing lane before. For lane 5, one to three
       copies of the cut frame in COPIES_DROPPED, and none of its next frame,
       whose copies are kept exactly as predicted (*Protocol models*, finding
       "Pass flag kept past the close"). For lane 3, every copy, marker and
       trailer exact, the entries written before the rx reset sent, the frame
       in progress missing with its copies removed, LOCK_LOSSES unchanged by
       the rx reset, FIFO_DROPS 0 and the lane's six counters exact
   * - ``backpressure``
     - long stretches of ``dstD_ready`` at 0 on some destinations
     - held words on the link, dropped frames, dropped-run records and their
       trailers, FRAMES_DROPPED
   * - ``axi_tables``
     - AXI master on ``cfg_clk_out``, AW and W in both orders, every register,
       unmapped addresses, a write and read of one address together, table
       writes in traffic, counter reads during increments. Every entry of
       every lane's table written with a pattern that differs between entries
       before any is read back, then with its complement. As in every run,
       register accesses follow each other back to back, each issued at the
       falling edge at which the one before it completed
     - responses, read values, the DEADLINE reset value of 24, table updates
       as specified, the counter read rule. The traffic entries read back as
       loaded, no table entry written or read by another address, and the
       addresses above the table reading 0
   * - ``reset_core``
     - ``core_rst_n`` alone at its minimum length, swept across the crossing
       and the strobe phase, during readouts under back-pressure, then lane 0
       disabled, then DEADLINE at 4, 26 and 50. Next, ``rxL_rst_n`` alone at
       its minimum length in mid-traffic, swept across the words of a frame.
       Last, ``core_rst_n`` for 41 cycles, then ``rxL_rst_n`` of one lane for
       17 ``rx_clk`` cycles from 0 to 1.7 ns after its release, with no
       overlap, at the ``rx_clk`` falling edge and with the core release just
       after a ``core_clk`` edge and the rx reset just before an ``rx_clk``
       edge
     - FIFO drain, links drop valid, counters cleared, an access in the first
       cycle after release, alignment on the lowest enabled lane, STATUS,
       deadline closes. After each rx reset, no stale entry replayed, missing
       lane at close, retraining and a transfer in the first cycle after
       release. After the resets apart, no entry from before the core reset
       sent, relock and retraining, the lane's counters exact after both
       resets, no false LOCK_LOSSES or FIFO_DROPS event
   * - ``reset_cfg``
     - ``cfg_rst_n`` alone at its minimum length, in each cycle of an AXI
       write, with a read issued as it ends
     - tables invalid, CONTROL and DEADLINE restored, the slave's hold-off
   * - ``reset_all``
     - every reset together at the longest minimum length, from a random
       start state
     - both FIFO pointers cleared, divider restarted, clean start
   * - ``model``
     - the cases written by the reference model's generator, every lane in
       one phase
     - every output word exactly against the reference model

Mutants and coverage
--------------------

Sign-off runs the testbench on mutants of the RTL from the first landing whose
testbench passes. A surviving mutant calls for a better test. Coverage is
collected from RTL freeze on.

The lane is tested where it stands in the top's testbench. Its sign-off runs
the ``workload``, ``axi_tables`` and ``lock_loss`` runs, the second for the
ownership table's decode and the third for a lane port, the core registers
and the FIFO held full and for an rx reset alone while the FIFO holds
entries.

Netlist checks
--------------

Gate-level runs
   Sign-off runs the testbench on the synthesized and the routed netlists of
   both levels.

Equivalence
   Each synthesized netlist, and the last netlist of the flow that CI runs,
   is proved equal to the RTL with ``scan_en`` held at 0 and the scan outputs
   left out.

Scan shift simulation
   A pattern is shifted through every chain of each level's routed netlist,
   as many as its scan ports carry (3 in the lane and 38 at the top), in mode
   ``shift`` and checked at ``scan_out``, which confirms each chain's
   connection and length.

Four-state reset simulation
   The netlist starts from unknown values, the resets are applied at their
   minimum lengths, and no control output (``copy_valid``, ``copy_ready``,
   ``dstD_valid``, ``dstD_last``, the AXI valid and ready outputs and
   ``cfg_clk_out``) may be unknown afterwards.

Power
   The ratio of idle to full-load standard-cell power is computed at
   placement and at each routed run from the activity of the ``latency`` and
   ``workload`` runs, and must be at most 15%.

Root gates
   In every RTL run of ``make sim``, checks bound into the design fail when a
   root gate is closed while its region is in reset or holds a valid (a FIFO
   read, assign or output stage, a queued item or action of a lane port, a
   destination's input, readout or output, a lane bus access or read stage of
   the AXI slave). The bunch timer's gate must also be open at each strobe, at
   each close and in the alignment and the cycle after it, and the timer's
   bunch number and alignment flag must not change after a cycle in which its
   gate was closed. In the same way a destination's end gate must be open at
   each lane end and at the close, a lane's FIFO write gate whenever an entry
   gate is, and the lane ends, the frame state and the FIFO entries must not
   change after a cycle in which their gate was closed. ``make sim-gates-open`` builds the bench a second time with
   every root gate held open and fails on the first port, in any cycle of
   six runs, that differs between the two builds. ``make sim-checks-bad``
   shows each of these checks failing on a fault, and the ``lock_loss`` run
   failing on lane 0's SEGMENTS when its ``slot_word`` is forced to
   ``locked | ~at_header``.

Physical checks such as the hold-buffer table, skew, insertion delay and IR
drop are recorded with the runs of the flow.

Status
------

Results are kept in the run table and the run records.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - testbench, 12 runs on RTL
     - every run passes in ``make sim`` and in the bench check of both
       levels' sign-off runs on commit 5c27e2a. The twelve runs took 29.3 s
       together in the top's run, against the 40 s that sign-off allows, and
       the lane's three 12.4 s. The workload run gives
       ``FIGURE kept_copies_pct 100`` and the latency run
       ``FIGURE latency_cycles 18``. With the segment word at lane 0's
       header position added to ``lock_loss``, every run passes in
       ``make sim`` and in the bench check of both levels on commit 86b9815
       (25.7 s at the top, 11.1 s in the lane's three runs).
   * - mutants
     - on commit 5c27e2a the top's general draw caught 29 of 30 and its
       control draw 17 of 20 (2 set aside), the lane's 28 of 30 and 20 of
       20, and the same again in the whole sign-off runs of release 1.1.2
       (*Release 1.1.2*, section Sign-off with the outline limits raised),
       and again on commit 86b9815 with the new ``lock_loss`` test (*A word
       at the header position taken as a slot*). The lane's survivors are
       two carry terms of its 32-bit event counters.
   * - coverage
     - 100% of lines and 99.2% of branches at the top, 100% and 98.8% in
       the lane's own runs, on commit 5c27e2a and again on commit 86b9815.
       The coverage build first stopped in the contention run, because its
       simulator evaluated the lane FIFO's entry select one step late. The
       select now has a signal of its own (commit 356b15b).
   * - equivalence
     - proved for the placed lane in CI, and for both final netlists in each
       level's sign-off run
   * - gate-level runs
     - every run passes on the synthesized and final netlists of both levels
       in their sign-off runs on the layouts of commit dd9edd0 with the bench
       of commit 2a4d38a (the lane's three runs, the top's twelve)
   * - scan shift simulation
     - every chain passes its pattern on the final netlists, 3 in the lane
       and 38 at the top (*Scan chains, scan hold buffers and the lanes'
       scan clock*)
   * - four-state reset simulation
     - no control output is unknown after reset, on the final netlists of
       release 1.1.2 (*Release 1.1.2*)
   * - flat timing
     - every path meets setup and hold in both modes at SS, TT and FF on the
       layouts of commit dd9edd0 with sign-off's parasitics; setup is
       +21.1 ps at SS and the worst hold +4.5 ps at FF in both modes
       (*Release 1.1.2*).
   * - clock tree
     - every domain meets its insertion and skew limits at SS, TT and FF in
       both modes on the layouts of commit dd9edd0; the largest skews are
       72.2 ps for ``core_clk`` in the top and 88.3 ps for ``scan_clk``
       flat, at SS (*Release 1.1.2*).
   * - root gates
     - the gate checks of every RTL run, the comparison of six runs with
       every root gate held open, and each check on its fault pass, last on
       commit 86b9815, where ``make sim-checks-bad`` also shows the
       ``lock_loss`` run failing on the ``slot_word`` fault.
   * - idle power ratio
     - 17.50% of full load against at most 15% on release 1.1.2 (layouts of
       commit dd9edd0, bench of commit 2a4d38a), listed as pending
