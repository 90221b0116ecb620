SIM_VERILATOR ?= verilator
SIM_PERIOD_NS ?= 0.941176
SIM_BUILD := $(BUILD)/tb
SIM_OPEN_BUILD := $(BUILD)/tb_open

SIM_RUNS := workload latency contention hot_spot crc_errors lock_loss backpressure axi_tables reset_core reset_cfg \
            reset_all model

# design and bench sources come from design.json; the cell and SRAM models are for these runs only
SIM_SOURCES = $(shell $(PYTHON) -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")
SIM_MODELS := tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeregfile_128x64.sv

# The root gate checks read enable and valid nets inside the RTL, so they are bound in here and stay out of
# the bench in design.json, which also runs on netlists.
SIM_GATE_CHECKS := tb/olomao_gate_checks.sv

SIM_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module olomao_tb

# the latency run prints the duty of every root gate: three in each lane, one in each lane port, four in
# each destination, the top's two cfg gates and the bunch timer's gate
SIM_DUTY_LINES := 59

# runs whose port traces must not change when every root gate is held open
SIM_OPEN_RUNS := latency workload axi_tables reset_core reset_cfg reset_all

# a build with faults that each check must catch
SIM_FAULT_BUILD := $(BUILD)/tb_faults
SIM_FAULTS := tests/cases/gate_faults/olomao_gate_faults.sv

.PHONY: sim sim-build sim-gates-open sim-checks-bad $(addprefix sim-,$(SIM_RUNS))

sim-build: $(SIM_BUILD)/olomao_tb

$(SIM_BUILD)/olomao_tb: $(SIM_MODELS) $(SIM_SOURCES) $(SIM_GATE_CHECKS) design.json
	mkdir -p $(SIM_BUILD)
	$(SIM_VERILATOR) $(SIM_FLAGS) --Mdir $(SIM_BUILD)/obj -o ../olomao_tb $(SIM_MODELS) $(SIM_SOURCES) $(SIM_GATE_CHECKS)

$(SIM_OPEN_BUILD)/olomao_tb: $(SIM_MODELS) $(SIM_SOURCES) design.json
	mkdir -p $(SIM_OPEN_BUILD)
	$(SIM_VERILATOR) $(SIM_FLAGS) -DOLOMAO_ROOT_GATES_OPEN --Mdir $(SIM_OPEN_BUILD)/obj -o ../olomao_tb \
	  $(SIM_MODELS) $(SIM_SOURCES)

$(SIM_FAULT_BUILD)/olomao_tb: $(SIM_MODELS) $(SIM_SOURCES) $(SIM_GATE_CHECKS) $(SIM_FAULTS) design.json
	mkdir -p $(SIM_FAULT_BUILD)
	$(SIM_VERILATOR) $(SIM_FLAGS) --Mdir $(SIM_FAULT_BUILD)/obj -o ../olomao_tb $(SIM_MODELS) $(SIM_SOURCES) \
	  $(SIM_GATE_CHECKS) $(SIM_FAULTS)

# a run passes when its last line is BENCH PASS and no line reports a failure
$(addprefix sim-,$(SIM_RUNS)): sim-%: $(SIM_BUILD)/olomao_tb
	@$(SIM_BUILD)/olomao_tb +test=$* +period_ns=$(SIM_PERIOD_NS) > $(SIM_BUILD)/$*.log 2>&1; \
	  status=$$?; \
	  grep -E '^(FIGURE|duty) ' $(SIM_BUILD)/$*.log || true; \
	  if [ $$status -ne 0 ] || grep -q 'BENCH FAIL' $(SIM_BUILD)/$*.log \
	     || [ "$$(grep -v '^- ' $(SIM_BUILD)/$*.log | tail -n 1)" != "BENCH PASS" ]; then \
	    echo "sim-$*: FAIL (see $(SIM_BUILD)/$*.log)"; exit 1; \
	  fi; \
	  if [ $* = latency ] && [ "$$(grep -c '^duty ' $(SIM_BUILD)/$*.log)" -ne $(SIM_DUTY_LINES) ]; then \
	    echo "sim-$*: FAIL, not every root gate printed its duty (see $(SIM_BUILD)/$*.log)"; exit 1; \
	  fi; \
	  echo "sim-$*: PASS"

sim: $(SIM_BUILD)/olomao_tb
	@failed=0; \
	for run in $(SIM_RUNS); do \
	  $(MAKE) --no-print-directory sim-$$run || failed=1; \
	done; \
	exit $$failed

# the port traces of both builds, run by run, with the plusargs of design.json
sim-gates-open: $(SIM_BUILD)/olomao_tb $(SIM_OPEN_BUILD)/olomao_tb
	$(PYTHON) tb/compare_ports.py --first $(SIM_BUILD)/olomao_tb --second $(SIM_OPEN_BUILD)/olomao_tb \
	  --runs $(SIM_OPEN_RUNS) --period-ns $(SIM_PERIOD_NS) --out $(SIM_OPEN_BUILD)

# a bench run's output, with a failing status when it reports a failure
sim_outcome = $(1) 2>&1 | awk '{ print } /^BENCH FAIL/ { failed = 1 } END { exit failed }'

# every check of the root gates, the trace comparison, the first-frame check, the lock loss run and the idle window
# fail on their faults
sim-checks-bad: $(SIM_FAULT_BUILD)/olomao_tb $(SIM_OPEN_BUILD)/olomao_tb
	@mkdir -p $(OWN_BAD)
	@$(call expect_failure,$(call sim_outcome,$(SIM_FAULT_BUILD)/olomao_tb +test=latency +fault=valid \
	  +period_ns=$(SIM_PERIOD_NS)),gate-valid,u_lane0.u_gate_check: core_awake is 0 with valid bits set)
	@$(call expect_failure,$(call sim_outcome,$(SIM_FAULT_BUILD)/olomao_tb +test=latency +fault=duty \
	  +period_ns=$(SIM_PERIOD_NS)),gate-duty,u_port0.u_root_gate enabled in 100.00%)
	@$(call expect_failure,$(call sim_outcome,$(SIM_FAULT_BUILD)/olomao_tb +test=latency +fault=timer_strobe \
	  +period_ns=$(SIM_PERIOD_NS)),timer-strobe,u_bx_timer.u_gate_check: timer_awake is 0 with a strobe)
	@$(call expect_failure,$(call sim_outcome,$(SIM_FAULT_BUILD)/olomao_tb +test=latency +fault=timer_alignment \
	  +period_ns=$(SIM_PERIOD_NS)),timer-alignment,u_bx_timer.u_gate_check: timer_awake is 0 at the alignment)
	@$(call expect_failure,$(call sim_outcome,$(SIM_FAULT_BUILD)/olomao_tb +test=latency +fault=timer_hold \
	  +period_ns=$(SIM_PERIOD_NS)),timer-hold,u_bx_timer.u_gate_check: the timer changed while its gate was closed)
	@$(call expect_failure,$(call sim_outcome,$(SIM_FAULT_BUILD)/olomao_tb +test=latency +fault=timer_duty \
	  +period_ns=$(SIM_PERIOD_NS)),timer-duty,u_bx_timer.u_timer_gate enabled in 100.00%)
	@$(call expect_failure,$(call sim_outcome,$(SIM_FAULT_BUILD)/olomao_tb +test=latency +fault=end_finish \
	  +period_ns=$(SIM_PERIOD_NS)),end-finish,u_dest0.u_gate_check: end_awake is 0 in reset)
	@$(call expect_failure,$(call sim_outcome,$(SIM_FAULT_BUILD)/olomao_tb +test=latency +fault=end_hold \
	  +period_ns=$(SIM_PERIOD_NS)),end-hold,u_dest0.u_gate_check: the lane ends changed while their gate was closed)
	@$(call expect_failure,$(call sim_outcome,$(SIM_FAULT_BUILD)/olomao_tb +test=latency +fault=end_duty \
	  +period_ns=$(SIM_PERIOD_NS)),end-duty,u_dest0.u_end_gate enabled in 100.00%)
	@$(call expect_failure,$(call sim_outcome,$(SIM_FAULT_BUILD)/olomao_tb +test=latency +fault=frame_hold \
	  +period_ns=$(SIM_PERIOD_NS)),frame-hold,u_dest0.u_gate_check: the frame state changed while its gate was closed)
	@$(call expect_failure,$(call sim_outcome,$(SIM_FAULT_BUILD)/olomao_tb +test=latency +fault=frame_duty \
	  +period_ns=$(SIM_PERIOD_NS)),frame-duty,u_dest0.u_frame_gate enabled in 100.00%)
	@$(call expect_failure,$(call sim_outcome,$(SIM_FAULT_BUILD)/olomao_tb +test=latency +fault=sort_valid \
	  +period_ns=$(SIM_PERIOD_NS)),sort-valid,u_dest0.u_gate_check: sort_awake is 0 with input_valid set)
	@$(call expect_failure,$(call sim_outcome,$(SIM_FAULT_BUILD)/olomao_tb +test=latency +fault=sort_hold \
	  +period_ns=$(SIM_PERIOD_NS)),sort-hold,u_dest0.u_gate_check: the sort region changed while its gate was closed \(sorter\))
	@$(call expect_failure,$(call sim_outcome,$(SIM_FAULT_BUILD)/olomao_tb +test=latency +fault=arbiter_hold \
	  +period_ns=$(SIM_PERIOD_NS)),arbiter-hold,u_arbiter_gate_check: u_arbiter0 changed while u_dest0.u_sort_gate was closed)
	@$(call expect_failure,$(call sim_outcome,$(SIM_FAULT_BUILD)/olomao_tb +test=latency +fault=sort_duty \
	  +period_ns=$(SIM_PERIOD_NS)),sort-duty,u_dest0.u_sort_gate enabled in 100.00%)
	@$(call expect_failure,$(call sim_outcome,$(SIM_FAULT_BUILD)/olomao_tb +test=latency +fault=readout_valid \
	  +period_ns=$(SIM_PERIOD_NS)),readout-valid,u_dest0.u_gate_check: readout_awake is 0 with valid bits set)
	@$(call expect_failure,$(call sim_outcome,$(SIM_FAULT_BUILD)/olomao_tb +test=latency +fault=readout_hold \
	  +period_ns=$(SIM_PERIOD_NS)),readout-hold,u_dest0.u_gate_check: the readout region changed while its gate was closed \(dropped-run record\))
	@$(call expect_failure,$(call sim_outcome,$(SIM_FAULT_BUILD)/olomao_tb +test=latency +fault=readout_duty \
	  +period_ns=$(SIM_PERIOD_NS)),readout-duty,u_dest0.u_readout_gate enabled in 100.00%)
	@$(call expect_failure,$(call sim_outcome,$(SIM_FAULT_BUILD)/olomao_tb +test=latency +fault=write_entry \
	  +period_ns=$(SIM_PERIOD_NS)),write-entry,u_lane0.u_fifo.u_gate_check: accept is 0 with entry gates enabled)
	@$(call expect_failure,$(call sim_outcome,$(SIM_FAULT_BUILD)/olomao_tb +test=latency +fault=write_hold \
	  +period_ns=$(SIM_PERIOD_NS)),write-hold,u_lane0.u_fifo.u_gate_check: entries changed while the write gate was closed)
	@$(call expect_failure,$(call sim_outcome,$(SIM_FAULT_BUILD)/olomao_tb +test=latency +fault=write_duty \
	  +period_ns=$(SIM_PERIOD_NS)),write-duty,u_lane0.u_fifo.u_write_gate enabled in 100.00%)
	@$(call expect_failure,$(call sim_outcome,$(SIM_FAULT_BUILD)/olomao_tb +test=latency +fault=lane_cfg_write \
	  +period_ns=$(SIM_PERIOD_NS)),lane-cfg-write,dut.u_gate_check: lane 0 table entries would load while u_lane_cfg_gate is closed)
	@$(call expect_failure,$(call sim_outcome,$(SIM_FAULT_BUILD)/olomao_tb +test=reset_cfg +fault=lane_cfg_pin \
	  +period_ns=$(SIM_PERIOD_NS)),lane-cfg-pin,dut.u_gate_check: lane 0 reset synchronizer would load)
	@$(call expect_failure,$(call sim_outcome,$(SIM_FAULT_BUILD)/olomao_tb +test=latency +fault=lane_cfg_duty \
	  +period_ns=$(SIM_PERIOD_NS)),lane-cfg-duty,u_lane_cfg_gate enabled in 100.00%)
	@$(call expect_failure,$(call sim_outcome,$(SIM_FAULT_BUILD)/olomao_tb +test=axi_tables +fault=lane_cfg_status \
	  +period_ns=$(SIM_PERIOD_NS)),lane-cfg-status,dut.u_gate_check: lane 0 read at 40 captured before both status synchronizer stages were clocked)
	@$(call expect_failure,$(call sim_outcome,$(SIM_FAULT_BUILD)/olomao_tb +test=reset_core +fault=starting \
	  +period_ns=$(SIM_PERIOD_NS)),first-frame,dst0 crossing [0-9]+: first frame after a core reset read out)
	@$(call expect_failure,$(call sim_outcome,$(SIM_FAULT_BUILD)/olomao_tb +test=lock_loss +fault=slot_word \
	  +period_ns=$(SIM_PERIOD_NS)),slot-word,lane 0 SEGMENTS at 1110 reads)
	@$(call expect_failure,$(PYTHON) tb/compare_ports.py --first $(SIM_FAULT_BUILD)/olomao_tb --second $(SIM_OPEN_BUILD)/olomao_tb \
	  --runs latency --plusargs +fault=trace --period-ns $(SIM_PERIOD_NS) --out $(OWN_BAD)/ports,gates-open,core cycle [0-9]+. port dst2_)
	@$(call expect_failure,$(PYTHON) $(OWN_SCRIPTS)/idle_power.py --bench-binary $(OWN_CASES)/idle_power/bench_short_idle.sh \
	  --bench $(BENCH_SOURCES) --top-netlist $(OWN_CASES)/hold_buffers/olomao_mpf.v \
	  --lane-netlist $(OWN_CASES)/hold_buffers/olomao_lane.v --models tb/models/ICGx1_ASAP7_75t_R.sv \
	  --liberty $(KIT_LIBERTY_TT) --sdc constraints/olomao_mpf.func.sdc --out $(OWN_BAD)/power_short,idle-power-short,short of 2 to settle)
