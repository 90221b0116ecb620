# OLOMAO-MPF

OLOMAO-MPF is the segment fanout block of an endcap muon trigger ASIC, built in ASAP7 at 1.0625 GHz.
Eight lane partitions (`olomao_lane`) each take the frames of one receive link, check and decode the
chamber segments, look every segment up in an ownership table and send one multicast copy of it to
the top (`olomao_mpf`). The top routes the copies through an 8-to-6 crossbar into six destinations,
each of which keeps the best eight copies of a frame in a two-port SRAM frame buffer and sends them,
with a trailer, to its transmitter once the frame closes. The design is specified in
[doc/specification.rst](doc/specification.rst) and [doc/interface.rst](doc/interface.rst).

<img src="doc/images/top_routed.png" width="300" alt="Routed top level: eight lanes in a row along the south edge, the strip with six frame buffers above">

The design is not signed off. Both levels are routed to GDS and have had a full sign-off run. The lane's
run passed every check but mutants, which the bench has since answered (27 of 30 caught). The top fails static IR drop, port buffers and hold on the receive inputs,
and the forwarded clock in shift mode. The project's own checks miss the idle power ratio and flat
timing in shift mode. Every miss stands in `signoff/pending` with its figure and cause.

The RTL is frozen at commit 356b15b (see RTL freeze below).

## Targets and results

| target | limit | result | run, commit |
|---|---|---|---|
| core_clk setup at SS, with 5% OCV and 3% uncertainty | met | lane +45.3 ps, top +48.2 ps; flat +11.7 ps | lane and top sign-off, 540e935 and 8709e36; own checks, bd4deeb |
| hold at SS, TT and FF, func | met | lane +7.7 ps (FF); top misses on 512 receive inputs (-224.6 ps at SS), other paths +8.3 ps; flat (own check) +8.2 ps at FF | lane and top sign-off, 540e935 and 8709e36; own checks, bd4deeb |
| hold at SS, TT and FF, shift | met | lane +7.7 ps; flat misses by 162.5 ps on the lanes' receive-to-core synchronizers, and cfg_clk_out output by 28.6 ps | own checks, bd4deeb; top sign-off, 8709e36 |
| hold buffers by path kind | at most 8% of cell area per level | lane 0.06% (12 cells); top 3.02% (4,937 cells: crossing 29, macro pin 439, scan 4,038, other 431) | own checks, bd4deeb |
| clock skew | 80 ps per domain and level, 100 ps flat | 73.4 ps (core_clk, SS), flat 73.4 ps | own checks, bd4deeb |
| insertion delay at SS | core_clk 595 ps, cfg_clk 714 ps | 492.8 ps, 477.1 ps | own checks, bd4deeb |
| idle standard-cell power | at most 15% of full load | 63.9% (estimate: 40% of pins annotated) | own checks, bd4deeb |
| SLVT share | at most 25% of cells | lane 0%, top 7.7% | own checks, bd4deeb |
| static IR drop | lane 1.0%, top 2.0% | lane 0.13%; top 16.1% VDD, 26.6% VSS | lane and top sign-off, 540e935 and 8709e36 |
| kept copies at full load | 100% | 100% (FIGURE kept_copies_pct) | bench workload run, ef7501f |
| last word to last kept copy, no contention | at most 34 core cycles | 17 cycles (FIGURE latency_cycles) | bench latency run, ef7501f |
| mutants | 26 of 30 general, 14 of 20 control | top 30 of 30 and 18 of 20; lane 27 of 30 and 19 of 20 | mutant check of each level, ef7501f and 7b3e2b7 |
| coverage | 90% of lines and branches | 100% lines (666 of 666), 99.2% branches (245 of 247) | coverage check, 356b15b |
| starting utilization | lane 58%, top 52% | lane 58.0%, top 51.9% | own checks, bd4deeb |
| size, synthesized | lane planned 22,000; top at most 54,000 | lane 8,234 at TABLE_DEPTH 48; top 50,034 | synthesis, dc882ae |

The run records are in [runs/](runs/), with the run table in [runs/runs.csv](runs/runs.csv) and the
figures that sign-off recorded in [runs/signoff.csv](runs/signoff.csv).

## What is open

- Top: static IR drop in the strip's grid below M9, buffers on the 520 receive ports (no row between the
  lanes and the south edge), hold on the receive inputs (the top counts the receive budget from the clock
  at its port, while each lane samples about 260 ps later behind its own tree), and cfg_clk_out timed as data
  in shift mode.
- Flat timing in shift mode and the idle power ratio.
- The sign-off check `levels` at the top and the recorded figures of the top wait for a passing run.

## RTL freeze

The RTL is frozen at commit 356b15b. From then on an RTL change needs a reason from a report, a review or
a failing test, and is recorded in runs/.

## Building and testing

The project needs the installed sign-off command `signoff`, the ASAP7 platform of the
OpenROAD flow scripts (`$FLOW_HOME`), Verilator, OpenROAD, Python 3 and the four tools that
[tools/README.rst](tools/README.rst) names, with the step that each of them runs.

| command | what it does |
|---|---|
| `make test` | the CI checks: lock, bench, coverage and mutants, model unit tests, the lane through placement with its floorplan check, equivalence, and early sign-off of both levels |
| `make signoff` | both levels from a clean checkout to GDS and hand-off views, the sign-off command on each, and the project's own checks |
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
