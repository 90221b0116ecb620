# synthesis of both levels, equivalence of the lane and early sign-off of the constraints

SIGNOFF ?= signoff
LANE_SYNTH := $(BUILD)/olomao_lane/synth
TOP_SYNTH := $(BUILD)/olomao_mpf/synth
LANE_DESIGN ?= designs/olomao_lane.json
TOP_DESIGN ?= design.json

design_files = $(if $(wildcard $(1)),$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)))

.PHONY: synth-lane synth-top equiv-lane early-lane early-top

# slow corner of the kit, unpacked at run time
KIT_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIBERTY_DIR := $(BUILD)/liberty
slow_liberty = $(addprefix $(LIBERTY_DIR)/,$(patsubst %.gz,%,$(notdir $(foreach vt,$(1),$(foreach group,AO INVBUF OA SIMPLE SEQ,\
  $(wildcard $(KIT_LIBERTY)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))))

# synthesis maps to RVT and LVT; layout repair may add SLVT cells, which the equivalence check must know
SLOW_LIBERTY := $(call slow_liberty,RVT LVT)
EQUIV_LIBERTY := $(call slow_liberty,RVT LVT SLVT)
FRAME_RAM_LIBERTY := $(LIBERTY_DIR)/fakeregfile_128x64.lib

$(LIBERTY_DIR)/%.lib: $(KIT_LIBERTY)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@.part && mv $@.part $@

$(LIBERTY_DIR)/%.lib: $(KIT_LIBERTY)/%.lib
	@mkdir -p $(@D)
	cp $< $@

# lane
# LANE_TABLE_DEPTH overrides the table depth in a folder of its own, for size measurements only
LANE_RTL = $(call design_files,$(LANE_DESIGN))
LANE_SDC := constraints/olomao_lane.func.sdc
LANE_OUT := $(LANE_SYNTH)$(if $(LANE_TABLE_DEPTH),/table_depth_$(LANE_TABLE_DEPTH))
LANE_CLOCKS := core_clk cfg_clk rx_clk scan_clk

synth-lane: $(LANE_OUT)/olomao_lane.v

$(LANE_OUT)/olomao_lane.v: $(LANE_RTL) $(LANE_SDC) constraints/olomao_drivers.sdc tools/synth.tcl $(SLOW_LIBERTY)
	@test -n "$(LANE_RTL)" || { echo "$(LANE_DESIGN) lists no sources"; exit 1; }
	@rm -rf $(LANE_OUT)/stages
	@mkdir -p $(LANE_OUT)
	$(call synthesize,olomao_lane,$(LANE_OUT),$(LANE_SDC),$(SLOW_LIBERTY),$(LANE_RTL),$(if $(LANE_TABLE_DEPTH),TABLE_DEPTH=$(LANE_TABLE_DEPTH)),) \
	  > $(LANE_OUT)/synth.log 2>&1 || { tail -20 $(LANE_OUT)/synth.log; exit 1; }
	@grep -E "FLOW-04[0-4]" $(LANE_OUT)/synth.log || true
	@sed 's/^/olomao_lane$(if $(LANE_TABLE_DEPTH), TABLE_DEPTH=$(LANE_TABLE_DEPTH)) /' $(LANE_OUT)/counts.txt

# top, with the lanes as hardened blocks
TOP_RTL = $(call design_files,$(TOP_DESIGN))
TOP_SDC := constraints/olomao_mpf.func.sdc

synth-top: $(TOP_SYNTH)/olomao_mpf.v

$(TOP_SYNTH)/olomao_mpf.v: $(TOP_RTL) $(TOP_SDC) constraints/olomao_drivers.sdc tools/synth.tcl $(SLOW_LIBERTY) $(FRAME_RAM_LIBERTY)
	@test -n "$(TOP_RTL)" || { echo "$(TOP_DESIGN) lists no sources"; exit 1; }
	@rm -rf $(TOP_SYNTH)/stages
	@mkdir -p $(TOP_SYNTH)
	$(call synthesize,olomao_mpf,$(TOP_SYNTH),$(TOP_SDC),$(SLOW_LIBERTY) $(FRAME_RAM_LIBERTY),$(TOP_RTL),,olomao_lane) \
	  > $(TOP_SYNTH)/synth.log 2>&1 || { tail -20 $(TOP_SYNTH)/synth.log; exit 1; }
	@grep -E "FLOW-04[0-4]" $(TOP_SYNTH)/synth.log || true
	@sed 's/^/olomao_mpf /' $(TOP_SYNTH)/counts.txt

# equivalence of the lane with its RTL
# The flow points LANE_EQUIV_NETLIST at its own netlist and sets LANE_EQUIV_SCAN once the chains are stitched.
LANE_EQUIV_NETLIST ?= $(LANE_SYNTH)/olomao_lane.v
LANE_EQUIV_DIR ?= $(LANE_SYNTH)/equiv
LANE_EQUIV_SCAN ?=

equiv-lane: $(LANE_EQUIV_NETLIST) $(LANE_RTL) $(EQUIV_LIBERTY)
	$(call equivalence,olomao_lane,$(LANE_EQUIV_NETLIST),$(LANE_EQUIV_DIR),$(LANE_RTL),,$(EQUIV_LIBERTY),$(LANE_CLOCKS),$(wildcard $(LANE_SYNTH)/stages),$(LANE_EQUIV_SCAN))

# early sign-off of the constraints, on the placed DEF where the flow names one
LANE_EARLY ?= $(LANE_SYNTH)/olomao_lane.v
TOP_EARLY ?= $(TOP_SYNTH)/olomao_mpf.v

early-lane: $(LANE_EARLY)
	$(SIGNOFF) run signoff/olomao_lane.toml -j $(TOOL_THREADS) --early $(LANE_EARLY)

early-top: $(TOP_EARLY)
	$(SIGNOFF) run signoff/olomao_mpf.toml -j $(TOOL_THREADS) --early $(TOP_EARLY)
