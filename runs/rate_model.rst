Rate model of the lanes, lane ports and destinations
====================================================

Chosen values
-------------

============================== =============== ====================================================
value                          chosen          basis
============================== =============== ====================================================
lane port depth                8 entries       smallest power of two without loss at close in every
                               per lane        load, copy channel stalled at most 0.2% of cycles
lane port read scheme          per-destination a shared head loses copies at close under a hot spot
                               pointers
accepted lane-to-lane skew     12 core cycles  uniform loads close by phase 19 of crossing B+1
DEADLINE reset value           24              5 cycles above the latest close at the accepted skew
============================== =============== ====================================================

The model and its full tables follow below.
