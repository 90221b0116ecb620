#!/bin/sh
# stands in for the timer: a power table for which the dump matched a tenth of the pins
cat <<'REPORT'
Annotated 100 pin activities.
vcd         100
unannotated 900
Group                    Internal    Switching      Leakage        Total
                            Power        Power        Power        Power (Watts)
------------------------------------------------------------------------
Sequential           1.000000e-03 1.000000e-04 1.000000e-05 1.110000e-03  10.0%
Combinational        1.000000e-03 1.000000e-03 1.000000e-04 2.100000e-03  20.0%
Clock                1.000000e-03 1.000000e-03 1.000000e-05 2.010000e-03  20.0%
Macro                5.000000e-03 0.000000e+00 1.000000e-04 5.100000e-03  50.0%
Pad                  0.000000e+00 0.000000e+00 0.000000e+00 0.000000e+00   0.0%
------------------------------------------------------------------------
Total                8.000000e-03 2.100000e-03 2.200000e-04 1.032000e-02 100.0%
power window done
REPORT
