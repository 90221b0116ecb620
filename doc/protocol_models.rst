Protocol models
===============

The order of frames across lanes and destinations is the block's link protocol. It covers the copies and end markers that
each lane port offers every destination, the close of a frame at its deadline, the ring of frame quarters, the dropped-run
record and the readout under back-pressure. Two Murphi models check it before the RTL is written. Both follow the rules of
the specification's sections on the bunch timer, the lane port, the arbiter and the destination, with the two rule changes
given under Findings. ``make model`` builds and runs them with Rumur. It is not part of CI.

Models
------

``model/murphi/frame_messages.m`` is the message model. Lanes, lane ports, destinations, the bunch timer, the readout and
the transmitter behind each output link are separate processes whose steps interleave freely. A lane sends copies and an end
marker per frame into its lane port. Each destination reads the port through its own pointer and takes deadlines from the
timer on a channel of its own. The readout puts one word at a time on the link, and the transmitter takes it when ready.
Each receiver decodes every message against its own state, and a message that the state does not expect stops the check
with an error. Examples are a second end marker for one frame, a copy after its lane's end marker, a deadline for a frame
that is not open yet, and a trailer out of frame order.

``model/murphi/destination_pipeline.m`` is the pipeline model. One rule is one core clock cycle, and every register is
updated from the values it held at the start of the cycle. The cycle chooses the inputs (bunch timer event, one action per
lane, the ready input of the link and a write of ``CONTROL.lane_enable``) and then steps the destination side of each lane
port, the round-robin arbiter, the slot write and sorter insert, the close, the opening of the next frame, the ring, the
dropped-run record and the two-stage readout (SRAM read register, then output register). The model holds every table of
the destination: lane port entries with one pointer per destination, the ended and passed flags per lane, the sorter, the
frame RAM contents per quarter and slot, the quarter states and their readout lists, and the record. No stall or bypass is
added beyond the specification's. In particular a quarter that the readout frees is offered to a new frame one cycle
later, and a port entry freed in a cycle takes no new copy in that cycle.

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
     - 8
     - 1
     - 2
   * - copies a lane sends per frame
     - 9
     - 1
     - 1

Tags modulo four keep the older and newer windows of the lane port (one to two frames older, one frame newer), and every
model runs through more frames than the ring has quarters, so tags wrap and the dropped-run record is formed and sent.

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

Order
  Trailers leave in frame order. The transmitter tracks the next bunch number and advances it by the frame count of each
  trailer, so a dropped-run record must cover exactly the frames that are missing between its neighbours. The copies of a
  frame precede its trailer, and in the pipeline model they leave in sorter key order. No destination takes a second end
  marker for one frame or a copy after its lane's end marker.

Progress
  The open frame of every destination stays within one crossing of the bunch timer. The message model with one lane and
  one destination also proves the liveness property that, from every reachable state, a state with no closed frame, no
  record and no word on the link can be reached (the transmitter is ready along that path). Both models use Rumur's
  deadlock check, which fails on a state whose only successor is itself.

Decisions taken for the models
------------------------------

The specification leaves the following points open. The models take the simplest behaviour, and the RTL should do the same.

* A lane's frame reaches its lane port while the bunch timer holds its own tag or the next one, and the frames of a crossing
  have passed every lane port before the next strobe. The rate model sets the skew and the port depth so that this holds.
  A lane that never started the frame of the previous crossing loses it (no copies, no end marker).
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

Runs
----

``make model`` installs Rumur if it is missing, generates the C verifiers in ``build/model``, compiles them with
``-O2 -mcx16``, runs each with four threads under a limit of 300 s, and fails on any error, counterexample or timeout.

.. list-table::
   :header-rows: 1

   * - run
     - exploration
     - states
     - time
   * - message model, two lanes and two destinations
     - every state within 16 steps of reset
     - 2.2 to 2.4 million
     - 13 to 15 s
   * - message model, one lane and one destination
     - complete, with the liveness property
     - 1,213,064
     - 17 to 18 s
   * - pipeline model, two lanes and two destinations
     - every state within 6 cycles of reset
     - 1.3 to 1.6 million
     - 129 to 151 s
   * - pipeline model, as above with one quarter
     - every state within 6 cycles of reset
     - 1.0 to 1.3 million
     - 118 to 182 s

A bounded run cannot decide a liveness property, so the make fragment removes it from the bounded copies. With four
verifier threads a bounded run's state count differs from one run to the next, so the table gives the range seen. The
whole target takes about seven and a half minutes, compilation included.

A dropped-run record needs a full ring, which takes more steps than the bounds allow at full size. The record is therefore
covered by the complete one-lane run of the message model, which has four quarters, and by the pipeline run with a single
quarter, in which every frame that closes while its predecessor waits for readout is dropped. Both runs were seen to fail
when the record invariant was inverted.

What the models leave out
-------------------------

The complete state spaces at two lanes and two destinations were not explored within the time limit. The message model
was past 18 million states after two and a half minutes, and the pipeline model past 3 million after five minutes, with
their queues still growing. Both full-size runs are therefore bounded by depth, and the pipeline's bound is short. Safety
violations deeper than the bound, and liveness at full size, are not covered by the models. The bench's long random runs
cover them instead.

The models also leave out the following.

* Ranks, displacement beyond the sorter's depth and the 32-slot limit of a quarter (one copy a lane a frame fits the model's
  slots). The sorter and slot counters are checked by the unit and bench tests.
* The counters and the dropped, failed and missing fields of the trailer. The frame count of a record is kept modulo four,
  so its saturation at 4095 is not modelled.
* In the pipeline model, back-pressure on destination 1 (its link is always ready), copies addressed to destination 1 alone,
  and writes of ``CONTROL`` that disable lane 0. The message model keeps them except back-pressure on destination 1, whose
  readout drains in the step that closes a frame.
* In the message model, the lane port holds one entry, so the destinations' pointers differ by at most one entry.
* Alignment of the bunch timer, resets, the lane FIFO and clock domains. Both models start aligned, with the timer at
  crossing 1 and frame 1 open at every destination.
* The deadline phase register and its value; the deadline is an input event once a crossing.
