# sign-off of both levels from a clean checkout, and the project's own checks of what sign-off does not measure

-include tools/four_state.mk

STA ?= sta
OWN_JOBS ?= 3
OWN_CHECKS := $(BUILD)/own_checks
SIGNOFF_LANE := $(BUILD)/signoff/olomao_lane
SIGNOFF_TOP := $(BUILD)/signoff/olomao_mpf
FLAT := $(OWN_CHECKS)/flat
OWN_SCRIPTS := signoff/scripts
OWN_CASES := tests/cases/own_checks

KIT_LIBERTY_TT = $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,R L SL,\
  $(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_TT_nldm_2*.lib*)))))
LEVEL_LEF = $(KIT_LEF) $(LANE_VIEWS)/olomao_lane.lef

# the RTL runs with the root gate checks, and their comparison with every root gate held open, come first
OWN_CHECK_TARGETS := sim sim-gates-open flat-timing clock-tree hold-table vt-share utilization scan-shift four-state idle-power

.PHONY: power-cts signoff signoff-lane signoff-top own-checks own-checks-bad power-breakdown power-budget $(OWN_CHECK_TARGETS)

# both levels to GDS, with the lane's views that the top reads, then sign-off of the lane and the top, then the own checks; every step runs
# so that one run lists every miss
signoff: gds-lane views-lane gds-top views-top
	@status=0; \
	$(MAKE) --no-print-directory signoff-lane || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

signoff-lane:
	$(SIGNOFF) run signoff/olomao_lane.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_LANE)

signoff-top:
	$(SIGNOFF) run signoff/olomao_mpf.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_TOP)

own-checks:
	@status=0; \
	for check in $(OWN_CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory $$check || { status=1; echo "$$check: MISS"; }; \
	done; \
	exit $$status

# flat setup and hold from both levels' sign-off netlists and parasitics
flat-timing:
	$(PYTHON) $(OWN_SCRIPTS)/flat_timing.py --top-netlist $(SIGNOFF_TOP)/layout/final.v \
	  --lane-netlist $(SIGNOFF_LANE)/layout/final.v \
	  --top-parasitics $(SIGNOFF_TOP)/parasitics --lane-parasitics $(SIGNOFF_LANE)/parasitics \
	  --sdc func constraints/olomao_mpf.func.sdc $(FLAT_SDC) --sdc shift constraints/olomao_mpf.shift.sdc \
	  --sta $(STA) --jobs $(OWN_JOBS) --out $(FLAT)

# insertion delay and skew of every domain, gated and ungated branches apart, from the clock pins that flat-timing wrote
CLOCK_DOMAINS := --domains func core_clk cfg_clk $(foreach lane,0 1 2 3 4 5 6 7,rx$(lane)_clk) --domains shift scan_clk
CLOCK_LIMITS := --insertion core_clk 595 --insertion cfg_clk 714 --level-skew 80 --hierarchy-skew 100

clock-tree:
	$(PYTHON) $(OWN_SCRIPTS)/clock_tree.py --flat $(FLAT) $(CLOCK_DOMAINS) $(CLOCK_LIMITS) \
	  --sdc constraints/olomao_mpf.func.sdc constraints/olomao_mpf.shift.sdc \
	  constraints/olomao_lane.func.sdc constraints/olomao_lane.shift.sdc --out $(OWN_CHECKS)/clock_tree

# hold buffers by the kind of path they fix, from the hold paths that flat-timing wrote
hold-table:
	$(PYTHON) $(OWN_SCRIPTS)/hold_buffers.py --lane-netlist $(SIGNOFF_LANE)/layout/final.v \
	  --top-netlist $(SIGNOFF_TOP)/layout/final.v --flat $(FLAT) --lef $(LEVEL_LEF)

vt-share:
	$(PYTHON) $(OWN_SCRIPTS)/vt_share.py --level lane $(SIGNOFF_LANE)/layout/final.v olomao_lane \
	  --level top $(SIGNOFF_TOP)/layout/final.v olomao_mpf --lef $(LEVEL_LEF)

utilization:
	$(PYTHON) $(OWN_SCRIPTS)/utilization.py \
	  --level lane $(FLOW_LANE)/floorplan/olomao_lane.def $(SIGNOFF_LANE)/layout/final.def 0.58 \
	  --level top $(FLOW_TOP)/floorplan/olomao_mpf.def $(SIGNOFF_TOP)/layout/final.def 0.52 --lef $(LEVEL_LEF)

# a pattern through each chain of the final netlists, as many as each level's scan ports carry
scan-shift:
	$(PYTHON) $(OWN_SCRIPTS)/scan_shift.py --top olomao_lane --netlist $(SIGNOFF_LANE)/layout/final.v \
	  --clocks scan_clk core_clk cfg_clk --models tb/models/ICGx1_ASAP7_75t_R.sv --liberty $(KIT_LIBERTY_TT) \
	  --out $(OWN_CHECKS)/scan_lane
	$(PYTHON) $(OWN_SCRIPTS)/scan_shift.py --top olomao_mpf --netlist $(SIGNOFF_TOP)/layout/final.v $(SIGNOFF_LANE)/layout/final.v \
	  --lane-module olomao_lane --models tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeregfile_128x64.sv \
	  --liberty $(KIT_LIBERTY_TT) --out $(OWN_CHECKS)/scan_top

# idle and full-load windows from the bench's latency and workload runs, simulated on the final netlists
BENCH_SOURCES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")

# the windows on one pair of netlists with their parasitics
# $(call idle_power,TOP_NETLIST,LANE_NETLIST,TOP_SPEF,LANE_SPEF,OUT,EXTRA)
idle_power = $(PYTHON) $(OWN_SCRIPTS)/idle_power.py --bench-binary $(SIM_BUILD)/olomao_tb --bench $(BENCH_SOURCES) \
  --top-netlist $(1) --lane-netlist $(2) --top-spef $(3) --lane-spef $(4) \
  --models tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeregfile_128x64.sv --liberty $(KIT_LIBERTY_TT) \
  --sdc constraints/olomao_mpf.func.sdc --sta $(STA) $(6) --out $(5)

idle-power: sim-build
	$(call idle_power,$(SIGNOFF_TOP)/layout/final.v,$(SIGNOFF_LANE)/layout/final.v,$(SIGNOFF_TOP)/parasitics/TT.spef,$(SIGNOFF_LANE)/parasitics/TT.spef,$(OWN_CHECKS)/power)

# the same windows split by level, clock domain and group, for the run records
power-breakdown: sim-build
	$(call idle_power,$(SIGNOFF_TOP)/layout/final.v,$(SIGNOFF_LANE)/layout/final.v,$(SIGNOFF_TOP)/parasitics/TT.spef,$(SIGNOFF_LANE)/parasitics/TT.spef,$(OWN_CHECKS)/power,--breakdown)

# an attempt judged at the tree stage: the same windows on the tree stage's netlists, with wires estimated from
# the placement at the typical corner
CTS_POWER := $(OWN_CHECKS)/power_cts

$(CTS_POWER)/olomao_lane.spef: $(LANE_CTS) flow/cts_parasitics.tcl
	@mkdir -p $(@D)
	$(call run_stage,flow/cts_parasitics.tcl,parasitics_lane,PARASITICS_LEVEL=lane INPUT_DB=$(LANE_CTS) \
	  SDC=$(LANE_FLOW_SDC) SPEF=$@)

$(CTS_POWER)/olomao_mpf.spef: $(TOP_CTS) flow/cts_parasitics.tcl
	@mkdir -p $(@D)
	$(call run_stage,flow/cts_parasitics.tcl,parasitics_top,PARASITICS_LEVEL=top INPUT_DB=$(TOP_CTS) \
	  SDC=$(TOP_FLOW_SDC) LANE_VIEWS=$(LANE_VIEWS) SPEF=$@)

power-cts: sim-build $(CTS_POWER)/olomao_lane.spef $(CTS_POWER)/olomao_mpf.spef
	$(call idle_power,$(FLOW_TOP)/cts/olomao_mpf.v,$(FLOW_LANE)/cts/olomao_lane.v,$(CTS_POWER)/olomao_mpf.spef,$(CTS_POWER)/olomao_lane.spef,$(CTS_POWER),--breakdown)

# the idle window's budget: units, nets, leakage by threshold voltage and clock branches, from the breakdown
power-budget: power-breakdown
	$(PYTHON) $(OWN_SCRIPTS)/power_budget.py $(OWN_CHECKS)/power/latency.breakdown $(OWN_CHECKS)/power/workload.breakdown \
	  > $(OWN_CHECKS)/power/budget.txt
	@cat $(OWN_CHECKS)/power/budget.txt

four-state:
	$(OWN_SCRIPTS)/four_state.sh $(OWN_CHECKS)/four_state/files.f $(OWN_CHECKS)/four_state/run.log \
	  $(call four_state_sim,four_state_tb,$(OWN_CHECKS)/four_state/files.f)

# every own check must fail on its bad case; a pass there is a fault of the check
OWN_BAD := $(OWN_CHECKS)/bad
expect_failure = if $(1) > $(OWN_BAD)/$(2).log 2>&1; then \
	  echo "$(2): passed a bad case"; cat $(OWN_BAD)/$(2).log; exit 1; \
	elif ! grep -qE '$(3)' $(OWN_BAD)/$(2).log; then \
	  echo "$(2): failed a bad case for another reason"; cat $(OWN_BAD)/$(2).log; exit 1; \
	else echo "$(2): failed its bad case, as it must"; fi

own-checks-bad: sim-checks-bad
	@mkdir -p $(OWN_BAD)
	@$(call expect_failure,$(PYTHON) $(OWN_SCRIPTS)/clock_tree.py --flat $(OWN_CASES)/clock_tree/flat --corners SS \
	  --domains func core_clk cfg_clk --domains shift scan_clk --insertion core_clk 595,clock-tree,skew over)
	@$(call expect_failure,$(PYTHON) $(OWN_SCRIPTS)/clock_tree.py --flat $(OWN_CASES)/clock_tree/domains --corners SS \
	  $(CLOCK_DOMAINS) $(CLOCK_LIMITS),clock-tree-domains,rx5_clk u_lane5 gated: skew over 80)
	@$(call expect_failure,$(PYTHON) $(OWN_SCRIPTS)/clock_tree.py --flat $(OWN_CASES)/clock_tree/domains --corners SS TT \
	  $(CLOCK_DOMAINS) $(CLOCK_LIMITS),clock-tree-corner,missing or unread input: .*/TT/)
	@$(call expect_failure,$(PYTHON) $(OWN_SCRIPTS)/hold_buffers.py --lane-netlist $(OWN_CASES)/hold_buffers/olomao_lane.v \
	  --top-netlist $(OWN_CASES)/hold_buffers/olomao_mpf.v --flat $(OWN_CASES)/hold_buffers/flat --lef $(KIT_LEF),hold-table,MISS)
	@$(call expect_failure,$(PYTHON) $(OWN_SCRIPTS)/vt_share.py --level lane $(OWN_CASES)/vt_share/olomao_lane.v olomao_lane \
	  --lef $(KIT_LEF),vt-share,MISS)
	@$(call expect_failure,$(PYTHON) $(OWN_SCRIPTS)/utilization.py --level lane $(OWN_CASES)/utilization/olomao_lane.def \
	  $(OWN_CASES)/utilization/olomao_lane.def 0.58 --lef $(KIT_LEF),utilization,MISS)
	@$(call expect_failure,$(PYTHON) $(OWN_SCRIPTS)/scan_shift.py --top scan_case --netlist $(OWN_CASES)/scan_shift/scan_case.v \
	  --models tb/models/ICGx1_ASAP7_75t_R.sv --liberty $(KIT_LIBERTY_TT) --out $(OWN_BAD)/scan,scan-shift,SCAN SHIFT FAIL)
	@$(call expect_failure,env FOUR_STATE_MODELS="$(OWN_CASES)/four_state/ICGx1_ASAP7_75t_R.sv tb/models/fakeregfile_128x64.sv" \
	  $(OWN_SCRIPTS)/four_state.sh $(OWN_BAD)/four_state/files.f $(OWN_BAD)/four_state/run.log \
	  $(call four_state_sim,four_state_tb,$(OWN_BAD)/four_state/files.f),four-state,unknown)
	@$(call expect_failure,$(PYTHON) $(OWN_SCRIPTS)/idle_power.py --bench-binary $(OWN_CASES)/idle_power/bench.sh \
	  --bench $(BENCH_SOURCES) --top-netlist $(OWN_CASES)/hold_buffers/olomao_mpf.v \
	  --lane-netlist $(OWN_CASES)/hold_buffers/olomao_lane.v --models tb/models/ICGx1_ASAP7_75t_R.sv \
	  --liberty $(KIT_LIBERTY_TT) --sdc constraints/olomao_mpf.func.sdc --out $(OWN_BAD)/power,idle-power,no two crossings)
	@$(call expect_failure,$(PYTHON) $(OWN_SCRIPTS)/idle_power.py --bench-binary $(OWN_CASES)/idle_power/bench_windows.sh \
	  --bench $(BENCH_SOURCES) --top-netlist $(OWN_CASES)/hold_buffers/olomao_mpf.v \
	  --lane-netlist $(OWN_CASES)/hold_buffers/olomao_lane.v --models tb/models/ICGx1_ASAP7_75t_R.sv \
	  --liberty $(KIT_LIBERTY_TT) --sdc constraints/olomao_mpf.func.sdc \
	  --verilator $(OWN_CASES)/idle_power/simulator_build.sh --sta $(OWN_CASES)/idle_power/timer_low_annotation.sh \
	  --out $(OWN_BAD)/power_annotation,idle-power-annotation,of pins. under)
	@$(call expect_failure,$(PYTHON) $(OWN_SCRIPTS)/power_breakdown.py $(OWN_CASES)/power_breakdown/cut.breakdown \
	  $(OWN_CASES)/power_breakdown/cut.breakdown,power-breakdown,unparsed instance line)
	@$(call expect_failure,$(PYTHON) $(OWN_SCRIPTS)/power_budget.py $(OWN_CASES)/power_budget/cut_pin.breakdown \
	  $(OWN_CASES)/power_budget/cut_pin.breakdown,power-budget,unparsed pin line)
	@$(call expect_failure,$(PYTHON) $(OWN_SCRIPTS)/flat_timing.py --top-netlist $(SIGNOFF_TOP)/layout/final.v \
	  --lane-netlist $(SIGNOFF_LANE)/layout/final.v --top-parasitics $(SIGNOFF_TOP)/parasitics \
	  --lane-parasitics $(SIGNOFF_LANE)/parasitics --sdc func $(OWN_CASES)/flat_timing/olomao_mpf.tight.sdc \
	  --corners SS --sta $(STA) --out $(OWN_BAD)/flat,flat-timing,VIOLATED)
	@$(call expect_failure,$(PYTHON) $(OWN_SCRIPTS)/flat_timing.py --top-netlist $(SIGNOFF_TOP)/layout/final.v \
	  --lane-netlist $(SIGNOFF_LANE)/layout/final.v --top-parasitics $(SIGNOFF_TOP)/parasitics \
	  --lane-parasitics $(SIGNOFF_LANE)/parasitics --sdc func $(FLAT_SDC) \
	  --corners SS --sta $(STA) --out $(OWN_BAD)/flat_alone,flat-timing-alone,rx clocks where the top has 8 lanes)
