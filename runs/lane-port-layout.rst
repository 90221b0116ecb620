Layout of the lane port of 12 entries
=====================================

The lane port of 12 entries with its pass on full (*OLOMAO-MPF specification*, section Throughput), the lane's
ten-word lock search and its joint reset decision grew both levels past their frozen outlines. The outlines were
derived again from the synthesized levels (commit fd1ad23: lane 22.896 x 131.49 um, die 202.608 x 274.860 um)
and both levels were taken through the flow.

The lane
--------

The lane's flow at commit fd1ad23 met every corner with the flow's own figures: setup +40.2 ps at SS, hold +6.0 ps
at FF. A sign-off run of its layout with ``--only`` crossings, equivalence, structure, timing, placement and
routing passed every check but the outline goal (``fail die_area_um2: 3010.6 (at most 2949)``), which stands in
``signoff/pending``. The new ``joint_clear`` crossing passed with its entry.

The top at the first placement
------------------------------

The first top run (commit fd1ad23, target density 0.65) placed the lane ports, now most of the top's cells, in
one block at the centre of the strip, above the lanes. The tree stage missed setup
at SS, and the route stage stopped after its repair:

::

   func  SS  setup wns    -38.7 ps tns     -292.5 ps      (tree stage)
   func  SS  setup wns    -69.2 ps tns    -3756.4 ps      (first global route)
   [WARNING GRT-9012] 8% of the die asks for more than detailed routing can fill, up to 159% near (108.3, 149.3) um.
   [ERROR GRT-0232] Routing congestion too high.

The crowded area is the bottom of the strip at its centre, where the ports sat and where the copy channels of the
outer lanes ran along the strip to reach them. The worst setup paths ran from ``bx_strobe`` to a destination's
frame gate enable and through a port's new action logic.

Cause and fix
~~~~~~~~~~~~~

Both global placement passes ran with ``-skip_io``, which lets unfixed ports float and also turns off the placer's
timing and routability aims. The top's pins are placed with the floorplan, so the option had no use and the
timing-driven second pass had never acted. It was removed from both passes, which also ask for routability. At the
same target density of 0.65 the tree stage then met setup (+0.3 ps), and the first global route left 748 gcell
edges over the adjusted capacity by 766 tracks, each with free tracks. The target density then fell to 0.58,
nearer the strip's starting utilization of 52%, so that the ports spread over the strip.

============================  ==========  ============  ==============  ==============================
run                           stage       SS setup ps   FF hold ps      global route
============================  ==========  ============  ==============  ==============================
first, 0.65, ``-skip_io``     tree        -38.7         +6.8            stopped after repair (GRT-0232)
aims restored, 0.65           tree        +0.3          +6.5            766 tracks over adjusted
aims restored, 0.58           tree        +0.3          +6.7            545 tracks over adjusted
aims restored, 0.58           final       +12.8         +6.4            0 DRC after detailed route
============================  ==========  ============  ==============  ==============================

The run with the aims restored at 0.65 ran on commit b4b2cab with that change alone, uncommitted, and was stopped
after its first global route. The run at 0.58 is commit 4abadcc. Its final layout, with the flow's own figures at SS, has its core registers from
531.6 to 591.2 ps (mean 562.0 ps) and 1,372 hold buffers (0.80% of the top's cell area). A sign-off run of it with
``--only`` placement, structure, grid, crossings, equivalence and the RTL comparison passed every one of those
checks.
