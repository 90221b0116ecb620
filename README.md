# OLOMAO-MPF

OLOMAO-MPF is the segment fanout block of an endcap muon trigger ASIC, built in ASAP7 at 1.0625 GHz.
Eight lane partitions (`olomao_lane`) each take the frames of one receive link, check and decode the
chamber segments, look every segment up in an ownership table and send one multicast copy of it to
the top (`olomao_mpf`). The top routes the copies through an 8-to-6 crossbar into six destinations,
each of which keeps the best eight copies of a frame in a two-port SRAM frame buffer and sends them,
with a trailer, to its transmitter once the frame closes. The design is specified in
[doc/specification.rst](doc/specification.rst) and [doc/interface.rst](doc/interface.rst).

![Placed top level: eight lanes in a row along the south edge, the strip with six frame buffers above](doc/images/top_placed.png)

The design is not signed off. It is placed at both levels; clock trees, routing, GDS and the full
sign-off run are still open.

## Targets and results

| target | limit | result | run, commit |
|---|---|---|---|
| core_clk setup at SS, func, placed (scan, clock gates, 5% OCV, 3% uncertainty) | WNS within 47 ps of 941 ps | lane +69.0 ps, top +54.7 ps (ideal clocks) | place-outline-port6, dc882ae |
| kept copies at full load | 100% | 100% (FIGURE kept_copies_pct) | bench workload run, dc882ae |
| last word to last kept copy, no contention | at most 34 core cycles | 17 cycles (FIGURE latency_cycles) | bench latency run, dc882ae |
| lane size, synthesized | planned 22,000 cells | 8,234 cells at TABLE_DEPTH 48 | synthesis, dc882ae |
| top's own logic, synthesized | at most 54,000 cells (1.5 times the planned 36,000) | 50,034 cells | synthesis, dc882ae |
| starting utilization | lane 58%, top 52% | lane 58.0%, top 52.0% | place-outline-port6, dc882ae |
| SLVT share | at most 25% of cells | lane 0%, top 8.2% (placed) | place-outline-row200, b333f19 |
| hold at SS, TT and FF, both modes | met | not measured: no clock tree yet | |
| hold buffers by path kind | at most 8% of cell area per level | not measured | |
| clock skew | 80 ps per domain and level, 100 ps flat | not measured | |
| insertion delay | core_clk 595 ps, cfg_clk 714 ps | not measured | |
| idle standard-cell power | at most 15% of full load | not measured | |
| static IR drop | lane 1.0%, top 2.0% | not measured | |

The run records are in [runs/](runs/), with the run table in [runs/runs.csv](runs/runs.csv).

## What is open

- Clock tree synthesis, routing, GDS, hand-off views and the full sign-off run of both levels.
- The project's own scripts for flat timing, the hold-buffer table, idle power, clock-pin slew,
  scan shift simulation and the four-state reset simulation.
- Coverage, which joins CI at RTL freeze.
- Open items of the testbench stand in `tb/pending`, those of sign-off in `signoff/pending`.

## Building and testing

The project needs the installed sign-off command `signoff`, the ASAP7 platform of the
OpenROAD flow scripts (`$FLOW_HOME`), Verilator, OpenROAD, Python 3 and the four tools that
[tools/README.rst](tools/README.rst) names, with the step that each of them runs.

| command | what it does |
|---|---|
| `make test` | the CI checks: lock, bench and mutants, model unit tests, the lane through placement with its floorplan check, equivalence, and early sign-off of both levels |
| `make sim` | every testbench run |
| `make model` | the protocol models (outside CI) |
| `make rate-model` | the rate model (outside CI) |
| `make place-lane place-top images` | both levels through placement, and their pictures |

`make test` is what `.ci/run` calls. Outputs go under `build/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench and simulation models of the frame RAM and clock gate |
| `model/` | Python reference model, rate model and protocol models |
| `constraints/` | SDC of each level and mode |
| `flow/` | floorplan, pins, power grid, scan and placement scripts |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools |
| `signoff/` | sign-off configurations, the specification's locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, verification plan |
| `runs/` | run table and run records |
| `tests/` | inputs written by the project (`tests/cases/`) |
