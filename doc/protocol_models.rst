Protocol models
===============

The order of frames across lanes and destinations is the block's link protocol. It covers the copies and end markers that
each lane port offers every destination, the close of a frame at its deadline, the ring of frame quarters, the dropped-run
record and the readout under back-pressure. Two Murphi models check it before the RTL is written. Both follow the rules of
the specification's sections on the bunch timer, the lane port, the arbiter and the destination, with the rule changes
given under Findings. ``make model`` builds and runs them with Rumur. It is not part of CI.

Models
------

``model/murphi/frame_messages.m`` is the message model. Lanes, lane ports, destinations, the bunch timer, the readout and
the transmitter behind each output link are separate processes whose steps interleave freely. A lane sends copies and an end
marker per frame into its lane port. Each destination reads the port through its own pointer and takes deadlines from the
timer on a channel of its own. The readout puts one word at a time on the link, and the transmitter takes it when ready.
Each receiver decodes every message against its own state, and a message that the state does not expect stops the check
with an error. Examples are a second end marker for one frame, a copy after its lane's end marker, a deadline for a frame
that is not open yet, and a trailer out of frame order. Its lane port holds one entry and it has no arbiter, so a
destination takes each item in a step of its own and a copy never waits for a grant. The lane port's pass on full is
therefore checked in the pipeline model only.

``model/murphi/destination_pipeline.m`` is the pipeline model. One rule is one core clock cycle, and every register is
updated from the values it held at the start of the cycle. The cycle chooses the inputs (bunch timer event, one action per
lane, the ready input of the link and a write of ``CONTROL.lane_enable``) and then steps the destination side of each lane
port, the round-robin arbiter, the slot write and sorter insert, the close, the opening of the next frame, the ring, the
dropped-run record and the two-stage readout (SRAM read register, then output register). The model holds every table of
the destination: lane port entries with one pointer and one pass flag per destination, the ended and passed flags per
lane, the sorter, the frame RAM contents per quarter and slot, the quarter states and their readout lists, and the record.
No stall or bypass is added beyond the specification's. In particular a quarter that the readout frees is offered to a
new frame one cycle later, and a port entry freed in a cycle takes no new copy in that cycle.

The lane port follows the *Interface*, section Lane port, with the clear at the close given under Findings. Each cycle
a destination judges the item at its pointer on the port as it stood at the start of the cycle, and a copy of its open
frame addressed to it requests the arbiter. A request that is not granted passes and counts dropped when the port was
full at the start of the cycle and the pointer stands at its oldest entry (a pass on full). That pass sets the
destination's flag for the port, and while the flag is set every later request of that destination in the port that is
not granted passes the same way. The flag clears when the destination's pointer passes a marker or the destination
closes its frame. A grant in the same cycle always wins, and a copy or marker newer than the open frame waits even in a
full port. In the two cycles after a close decision the destination's pointers hold and it requests nothing, and in the
first of them no close is decided, so a deadline event in that cycle is not seen.

The port holds three entries, one more than a lane frame of the model (one copy and its end marker), so a full port
always holds an item of the lane's next frame, as the block's 12 entries do against a lane frame of ten items. This is
the smallest such depth. A port of two entries can be full with one lane frame, and at that depth the model fails its
check in three cycles.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - quantity
     - block
     - message model
     - pipeline model
   * - lanes, destinations
     - 8, 6
     - 2, 2
     - 2, 2
   * - frame tag modulus
     - 3564
     - 4
     - 4
   * - quarters in the ring
     - 4
     - 4
     - 2
   * - slots a quarter, sorter entries
     - 32, 8
     - 2 kept copies
     - 2, 2
   * - lane port entries
     - 12
     - 1
     - 3
   * - copies a lane sends per frame
     - 9
     - 1
     - 1
   * - cycles a destination's pointers hold after a close decision
     - 2
     - none
     - 2

Tags modulo four keep the older and newer windows of the lane port (one to two frames older, one frame newer), and every
model runs through more frames than the ring has quarters, so tags wrap and the dropped-run record is formed and sent.
The complete pipeline run has one destination, and its lanes send two and three frames.

Invariants
----------

Ownership
  A quarter is free, open or closed and waiting. It is open exactly when it belongs to the open frame, and a frame that was
  dropped whole owns none. A copy is written only to the open quarter, a close finds its quarter open, and the readout
  reads only closed quarters. A dropped-run record waits only while the open frame is dropped, so no frame gets a quarter
  before the record is sent.

Data
  Every copy carries the frame tag and the check result of its lane as reference values that the logic never reads.
  When the transmitter takes a copy, the copy must belong to the frame of the next trailer and must come from a lane whose
  frame passed its check. The pipeline model also checks that the slot a readout list names still holds the copy that was
  written there, and that the trailer's kept count equals the copies sent before it.

Lane port
  A full port holds an item of the lane's next frame. A copy passes without a grant only at the oldest entry of a port
  that was full at the start of the cycle, or later in the lane frame of such a pass, and the pass flag stays set only
  while the frame of its pass on full is open at its destination. No destination passes a marker of its open frame
  without recording the lane's end, and no item newer than its open frame passes while its lane is enabled. Each
  destination keeps a count of the copies offered to it that were neither sent, counted in a counter, nor passed while
  their lane was disabled. The count must equal the copies still waiting in its lane ports, sorter, closed quarters and
  readout, so a copy lost without being counted, or granted and also counted dropped, fails the check.

Order
  Trailers leave in frame order. The transmitter tracks the next bunch number and advances it by the frame count of each
  trailer, so a dropped-run record must cover exactly the frames that are missing between its neighbours. The copies of a
  frame precede its trailer, and in the pipeline model they leave in sorter key order. No destination takes a second end
  marker for one frame or a copy after its lane's end marker.

Progress
  The open frame of every destination stays within one crossing of the bunch timer. The message model with one lane and
  one destination also proves the liveness property that, from every reachable state, a state with no closed frame, no
  record and no word on the link can be reached (the transmitter is ready along that path). The complete pipeline run
  proves that from every reachable state a state can be reached in which every lane port is empty and nothing waits for
  readout, and it uses Rumur's deadlock check, which fails on a state whose only successor is itself. A write of
  ``CONTROL`` is possible in every step and changes the state, so the deadlock check cannot fail in a run with such
  writes. The bounded pipeline runs end every path at their cycle bound and leave the check off.

Decisions taken for the models
------------------------------

The specification leaves the following points open. The models take the simplest behaviour, and the RTL should do the same.

* A lane's frame reaches its lane port while the bunch timer holds its own tag or the next one, and the frames of a crossing
  have passed every lane port before the next strobe. The rate model sets the skew and the port depth so that this holds.
  A lane that never started the frame of the previous crossing loses it (no copies, no end marker), and one that starts
  it does so before the strobe's cycle.
* The deadline phase is reached once a crossing, before the next strobe, so the second deadline clause (two crossings or
  more behind) is never needed. The message model treats a deadline for a frame the destination has not opened as an error.
* The dropped-run record counts as sent once its trailer leaves the record register for the readout pipeline. A dropped
  frame that closes in that same cycle starts a new record.
* The SRAM read register holds its word while the output register is full, so one read is issued only when the read
  register is empty or moves on in the same cycle.
* A quarter is freed when its trailer enters the readout pipeline.
* The copies of one frame share one rank, so the sorter order is decided by lane and then by segment index.

Findings
--------

Each finding is a counterexample against the rules as first written. The models now carry the fixed rule, and each trace
becomes a bench test.

.. list-table::
   :header-rows: 1

   * - case
     - trace
     - rule change
     - bench test
   * - No lane enabled
     - With ``CONTROL.lane_enable`` at 0 the early close condition "every enabled lane has ended B" holds in every cycle.
       In the message model, with the timer in crossing 1, writes of ``CONTROL`` close frame 1 and then frame 2, and the
       destination opens frame 3, two crossings ahead of the timer. The pipeline model found the same case when frame 1
       closed in the first cycle after reset, before its crossing began. Left alone a destination closes one frame a
       cycle, floods the readout with empty trailers and forms dropped runs, and after half the tag range its open frame
       reads lane tags as older or newer the wrong way.
     - A frame closes early only when at least one lane is enabled and every enabled lane has ended it. With no lane
       enabled it closes at its deadline and sends one empty trailer per crossing.
     - Write ``CONTROL`` to 0 for several crossings in mid-traffic, then enable the lanes again. One trailer per crossing
       is expected, with consecutive bunch numbers, and every copy after the write is kept as the reference model keeps it.
   * - Lane disabled between its copy and its end marker
     - Lane 1 sends a copy of frame 1 to destination 0, and its frame will fail its check. The copy is granted and
       enters the sorter. In the next cycle lane 0's end marker passes and ``CONTROL`` disables lane 1. Frame 1 closes
       because its only enabled lane has ended it. Lane 1 is neither failed nor missing, since those count enabled lanes
       only, so its copy is kept and sent although its frame failed. The pipeline model reached this in six cycles from
       reset, and the message model reached it with lane 1's copy to destination 1 in twelve steps.
     - At close, a sorter entry is kept only when its lane ended the frame with ``copy_ok`` = 1. The failed and missing lane
       fields of the trailer still count enabled lanes only.
     - Disable a lane in the cycle after one of its copies is granted and before its end marker, with and without a CRC
       error on that frame. No copy of that lane and frame may appear at the output.
   * - Pass flag kept past the close
     - With the flag of a pass on full cleared only when the pointer passes a marker, as the rule was first written, the
       port run fails in seven cycles. Lane 1 sends a copy and the marker of frame 1, a copy and the marker of frame 2
       and a copy of frame 3, and lane 0 sends nothing of frame 1 and a copy of frame 2. Destination 0 closes frame 1 at
       its deadline in cycle 4, with lane 0 missing, and holds in cycles 5 and 6. In cycle 7 it meets lane 1's copy of
       frame 2 at the oldest entry of the full port while lane 0's copy of frame 2 is granted, passes it on full, and
       closes frame 2 at its deadline in the same cycle, so the flag is still set in frame 3. Here the old marker of
       frame 2 clears it before any copy of frame 3 is requested. A lane frame that has lost its marker (an rx reset in
       mid-frame) leaves the flag set, and its lane's next frame then passes every copy that is not granted from a port
       that is not full. At the model's size a frame without a marker cannot pass on full. Its port fills only with two
       items of the next frame, which follow the strobe after the close of the frame before. By then the destination
       has met the copy, and round robin grants it within two cycles unless the frame closes first. The model therefore
       shows the first half of the case.
     - The flag also clears when the destination closes its open frame, in the first cycle after the close decision.
     - The lock_loss run fills lane 5's port behind destination 0, resets that lane's rx in mid-frame after a pass on
       full, and lets the frame close at its deadline. No copy of the lane's next frame may count in COPIES_DROPPED,
       and that frame must match the reference model.

Runs
----

``make model`` installs Rumur if it is missing, generates the C verifiers in ``build/model``, compiles them with
``-O2 -mcx16``, runs each with four threads under a limit of 300 s, and fails on any error, counterexample, timeout or
cover that is never reached. The pipeline runs count core cycles in the state, so that each explores exactly every state
within its bound and gives the same count in every run. A state there counts once for each cycle count at which it is
reached. Rumur's own bound is not exact with several threads, since a state that one thread first reaches by a longer
path is not expanded again when another reaches it by a shorter one. At four cycles, three runs of the pipeline model
with Rumur's bound reached 135,602 to 195,098 of the 235,530 states that one thread finds. The message model's bounded
run still uses Rumur's bound, so its count varies from one run to the next.

The runs below were made at commit 0cbad56 on a shared machine, and the whole target took 15.7 minutes, compilation
included.

.. list-table::
   :header-rows: 1

   * - run
     - exploration
     - states
     - time
   * - message model, two lanes and two destinations
     - Rumur's bound of 16 steps from reset
     - 2,279,237
     - 18 s
   * - message model, one lane and one destination
     - complete, with the liveness property
     - 1,213,064
     - 23 s
   * - pipeline model, every input
     - every state within 5 cycles of reset
     - 1,203,703
     - 123 s
   * - pipeline model, as above with one quarter
     - every state within 5 cycles of reset
     - 1,198,247
     - 132 s
   * - pipeline model, lane port, without back-pressure, ``CONTROL`` writes and failed frames
     - every state within 7 cycles of reset, 124,264 passes on full
     - 933,388
     - 165 s
   * - pipeline model, one destination, lane 0 sending two frames and lane 1 three, inputs as above
     - complete, with the deadlock check and the liveness property, 1,280 passes on full
     - 218,502
     - 165 s

No run found an error. A bounded run cannot decide a liveness property, so the make fragment removes it from the
bounded copies, and it removes the cover of the pass on full from the runs of 5 cycles, since the first pass on full
comes in cycle 7.

A dropped-run record needs a full ring, which takes more steps than the bounds allow at full size. The record is therefore
covered by the complete one-lane run of the message model, which has four quarters, and by the pipeline run with a single
quarter, in which every frame that closes while its predecessor waits for readout is dropped. Both runs were seen to fail
when the record invariant was inverted.

Each new check of the pipeline model was seen to fail on a changed model. A port of two entries fails the full port's
check in 3 cycles. The port run fails the pass flag's check with the flag kept past the close (the finding above), the
count's check with the grant left out of the pass term, the check of the passing entry with a pass allowed at any entry
of a full port, and its cover with a port that waits at every copy for its grant. The run of 5 cycles fails the count's
check when an older copy passes uncounted. The complete run finds a deadlock when older items wait at the pointer, and
with the deadlock check off and lanes sending one and two frames it fails the liveness property.

What the models leave out
-------------------------

The complete state spaces at two lanes and two destinations were not explored within the time limit. The message model
was past 18 million states after two and a half minutes with its queue still growing. The pipeline model with every
input cannot be explored completely at all, since back-pressure that holds its link over four crossings wraps its tags
and fails the ring order check (see below). The full-size runs are therefore bounded, the pipeline's at 5
cycles with every input and 7 cycles for the lane port, and the complete pipeline run has one destination and five lane
frames. Safety violations deeper than the bounds, and liveness at full size, are not covered by the models. The bench's
long random runs cover them instead.

The models also leave out the following.

* The rest of a lane frame after a pass on full. With two lanes, round robin gives the lane that passed on full the next
  grant, so a later copy of its frame can go ungranted only with three copies a lane frame, which needs a port of five
  entries and more cycles than the runs reach. The pass flag, its clears and its checks are in the model, but no copy
  passes on the flag alone. The lane port's assertions and the bench's hot spot run cover it.
* A pass on full together with back-pressure, a ``CONTROL`` write or a failed frame. The run with every input stops two
  cycles before the first pass on full can come.
* In the pipeline model, the lane port's action register. A copy can be requested in the cycle after the lane writes it,
  one cycle earlier than in the RTL. The port's count and the item at the pointer, which the pass on full reads, are
  taken at the start of the cycle as in the RTL.
* Ranks, displacement beyond the sorter's depth and the 32-slot limit of a quarter (one copy a lane a frame fits the model's
  slots). The sorter and slot counters are checked by the unit and bench tests.
* The counters and the dropped, failed and missing fields of the trailer, beyond the pipeline's count of the copies
  offered to a destination, which does not tell the counters apart. The frame count of a record is kept modulo four, so
  its saturation at 4095 is not modelled.
* In the pipeline model, back-pressure on destination 1 (its link is always ready), copies addressed to destination 1 alone,
  and writes of ``CONTROL`` that disable lane 0. The message model keeps them except back-pressure on destination 1, whose
  readout drains in the step that closes a frame.
* Crossings of the model's bunch timer may last two cycles, against 26 or 27 in the block, so a destination can close a
  frame at every other cycle. Back-pressure on the link held over four crossings wraps the model's tags, which the
  block's tags do only after 3564 crossings, so the complete run leaves back-pressure out.
* Alignment of the bunch timer, resets, the lane FIFO and clock domains. Both models start aligned, with the timer at
  crossing 1 and frame 1 open at every destination.
* The deadline phase register and its value; the deadline is an input event once a crossing.
