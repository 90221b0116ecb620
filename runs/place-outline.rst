Placement with the row of lanes held to 200 um
==============================================

Both levels were placed at commit b333f19 from the same netlists: the lane with 48 table entries (8,234 cells,
1,642.1 um2 with scan flops) and the top with 55,736 cells (9,876.9 um2 with scan flops). The earlier outline was
placed from those netlists with the flow files of commit 054afcf, so the two columns below differ in the outline
alone. Timing is at the slow corner in the functional mode, with ideal clocks and wires estimated from placement.

Cause
-----

The earlier outline held the strip at the height of an SRAM with its keep-out (40.23 um) and took the row length
from the top's area at 52%. The top has about four times the planned cell area, so the row grew to 543.9 um and a
crossbar path between a lane port and a destination could cross most of the die. Repair strung buffers along those
wires, and the placed top missed setup by 73.4 ps. The worst path ran from ``u_axi.lane_enable[5]`` through lane
port 5's decision to ``u_dest0.input_key[3]``, 85 um from the west edge, with eight slew buffers in a row on its last
240 ps::

    1    9.0   21.3   22.9  723.3 ^ load_slew11338/Y (BUFx6f_ASAP7_75t_SL)
    ...
    2    4.4   14.6   33.8  936.5 ^ load_slew11345/Y (BUFx6f_ASAP7_75t_SL)
    1    0.6   19.1   20.7  957.3 ^ _096791_/Y (XNOR2x1_ASAP7_75t_SL)
                                  -73.4   slack (VIOLATED)

Fix
---

The row length is now the fixed quantity. A crossbar wire between a lane port and a destination slice must stay
under 200 um so that the request and grant loop fits in one core cycle, and the row spans the strip, so the row is
held to 200 um. Eight lanes and seven channels of 2.16 um give a lane width of 22.896 um on the 0.432 um grid and
a row of 198.288 um. The strip's height follows from the top's cells at 52% plus the six SRAM keep-outs, divided by
the row length and rounded up to the 0.27 um row: 110.43 um. The lane height follows from the lane's own 58%.
Each SRAM stays R0 at the north edge of its destination's slice (one sixth of the row), under that destination's
output pins, with its pin edge on the slice's centre line. The pins keep their sides.

Results
-------

================================== ======================= =======================
quantity                           strip of 40.23 um       row of 200 um
================================== ======================= =======================
top die                            548.208 x 92.610 um     202.608 x 245.700 um
strip                              543.888 x 40.230 um     198.288 x 110.430 um
lane                               66.096 x 45.900 um      22.896 x 128.790 um
top utilization, floorplan         0.521                   0.520
top utilization, placed            0.637                   0.546
top cell area, placed              12,079.3 um2            10,369.0 um2
lane utilization, floorplan        0.579                   0.580
lane utilization, placed           0.598                   0.599
top WNS / TNS                      -73.4 / -2,665.0 ps     +34.1 / 0.0 ps
lane WNS / TNS                     +80.1 / 0.0 ps          +69.0 / 0.0 ps
top global route overflow          28,800                  464
top area above capacity            9.5%                    0.6%
top global route wire length       1,400,657 um            825,816 um
lane global route overflow         1                       0
================================== ======================= =======================

The global route figures come from a trial route of each placed database with 30% of every layer's tracks held
back, which the flow does not run yet.

The worst paths of the placed top now are these, all met:

========================================= ========================================= ========
start                                     end                                       slack
========================================= ========================================= ========
``u_axi.lane_enable[7]`` (cfg_clk)        ``u_port7.action_stale[2]``               34.1 ps
``u_dest1.open_bx[5]``                    ``u_dest1.older_lower[10]``               36.6 ps
``u_dest2.open_bx[5]``                    ``u_dest2.older_upper[11]``               38.5 ps
``u_dest3.input_key[4]``                  ``u_dest3.removed_held[1]``               39.7 ps
``u_axi.lane_enable[4]`` (cfg_clk)        ``u_port4.action_stale[3]``               40.8 ps
========================================= ========================================= ========

The first runs through 20 cells from the AXI slave at the west end to lane port 7, and wire is a small part of it.
The lane's worst path is ``copy_ready`` to ``u_fifo.read_pointer[4]`` at 69.0 ps, 11 ps less than in the wider
lane, since the taller lane puts the FIFO farther from its north edge.

Placement
---------

Each destination's registers lie in its own slice, in the north part of the strip (median height 200 to 221 um of
245.7 um). The eight lane ports' registers gather in the south half of the strip near its middle (median x 115 to
121 um for every port) rather than above their own lanes, since each port is read by all six destinations. The
densest spot of the trial route (108% of capacity) lies there, at (114, 140) um. No region guidance was added,
because ports in the middle shorten the longest request and grant loop, and the level meets timing. Inside the
lane the receive side sits at the south end, the FIFO above it, and the core pipeline, table and configuration
registers toward the north edge.

Six entries a lane port
-----------------------

At commit dc882ae each lane port holds six copies instead of eight, and the top falls to 50,034 cells (8,751.8 um2
with scan flops). The outline follows from the netlist: the strip drops to 99.63 um and the die to 202.608 x
234.900 um, with the lane unchanged. The placed top has a utilization of 0.544, 9,175.0 um2 of cells, a trial route
overflow of 441 and a WNS of +54.7 ps with no negative slack. Its worst path runs from ``dst2_ready`` to
``u_dest2.u_copies_kept.value[31]``. The pictures in doc/images show this run.

Not checked
-----------

Hold was not analysed, since placement builds no clock tree. Nothing was routed, so there is no DRC count. The
figures are at the slow corner only.
