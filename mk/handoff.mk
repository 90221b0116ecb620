# abstract and timing views of the top, and the set of files that each level hands over

TOP_VIEWS := $(FLOW_TOP)/views
TOP_VIEW_FILES := $(TOP_VIEWS)/olomao_mpf.lef $(foreach corner,slow typical fast,$(TOP_VIEWS)/olomao_mpf_$(corner).lib)
HANDOFF := $(BUILD)/handoff

.PHONY: views-top handoff handoff-checks-bad

views-top: $(TOP_VIEW_FILES)

# top views
# Each corner's timing model comes from a session with only that corner's Liberty and the lane's view of it loaded.
$(TOP_VIEWS)/%.sha: $(TOP_FINAL) $(FLOW_TOP)/final/olomao_mpf.spef $(TOP_FLOW_SDC) $(LANE_VIEW_FILES) flow/views.tcl \
  flow/common.tcl flow/corners.tcl flow/settings/common.tcl flow/settings/top.tcl FORCE
	$(content_sum)

$(TOP_VIEWS)/olomao_mpf_%.lib: $(TOP_VIEWS)/%.sha
	$(call run_stage,flow/views.tcl,views_$*,VIEW_LEVEL=top INPUT_DB=$(TOP_FINAL) SDC=$(TOP_FLOW_SDC) \
	  SPEF=$(FLOW_TOP)/final/olomao_mpf.spef LANE_VIEWS=$(LANE_VIEWS) VIEW_CORNER=$* VIEW_LIB=$@)

$(TOP_VIEWS)/olomao_mpf.lef: $(TOP_VIEWS)/abstract.sha
	$(call run_stage,flow/views.tcl,views_abstract,VIEW_LEVEL=top INPUT_DB=$(TOP_FINAL) VIEW_LEF=$@)

.SECONDARY: $(foreach view,abstract slow typical fast,$(TOP_VIEWS)/$(view).sha)

# hand-off files
# The mode constraints are written again so that they stand alone, with every port delay that counts from the mean
# clock arrival as a number and no file sourced. Each level also hands over its rows of the hold-buffer table.
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_THREADS ?= 4
# a sign-off run record, which then stands as the run that made the layout files
HANDOFF_RUN ?=

sourced_constraints = $(addprefix $(dir $(1)),$(sort $(shell sed -n 's/.*\[info script\]\] *\([^] ]*\)\].*/\1/p' $(1))))

# constraints that stand alone, written at SS from each level's final netlist and parasitics
$(HANDOFF_WORK)/olomao_lane.func.sdc: PROJECT_SDC = $(LANE_FLOW_SDC)
$(HANDOFF_WORK)/olomao_lane.shift.sdc: PROJECT_SDC = $(LANE_SHIFT_SDC)
$(HANDOFF_WORK)/olomao_mpf.func.sdc: PROJECT_SDC = $(TOP_FLOW_SDC)
$(HANDOFF_WORK)/olomao_mpf.shift.sdc: PROJECT_SDC = $(TOP_SHIFT_SDC)
$(HANDOFF_WORK)/olomao_lane.func.sdc: $(LANE_FLOW_SDC) $(call sourced_constraints,$(LANE_FLOW_SDC))
$(HANDOFF_WORK)/olomao_lane.shift.sdc: $(LANE_SHIFT_SDC) $(call sourced_constraints,$(LANE_SHIFT_SDC))
$(HANDOFF_WORK)/olomao_mpf.func.sdc: $(TOP_FLOW_SDC) $(call sourced_constraints,$(TOP_FLOW_SDC))
$(HANDOFF_WORK)/olomao_mpf.shift.sdc: $(TOP_SHIFT_SDC) $(call sourced_constraints,$(TOP_SHIFT_SDC))

LANE_HANDOFF_TIMING := $(FLOW_LANE)/final/olomao_lane.v $(FLOW_LANE)/final/olomao_lane.spef
TOP_HANDOFF_TIMING := $(FLOW_TOP)/final/olomao_mpf.v $(FLOW_TOP)/final/olomao_mpf.spef \
  $(LANE_VIEWS)/olomao_lane.lef $(LANE_VIEWS)/olomao_lane_slow.lib
$(foreach mode,func shift,$(HANDOFF_WORK)/olomao_lane.$(mode).sdc): $(LANE_HANDOFF_TIMING)
$(foreach mode,func shift,$(HANDOFF_WORK)/olomao_mpf.$(mode).sdc): $(TOP_HANDOFF_TIMING)

# the top reads the lane by its slow view and the frame RAM by its one typical view
LANE_HANDOFF_ENV = DESIGN=olomao_lane NETLIST=$(FLOW_LANE)/final/olomao_lane.v \
  SPEF=$(FLOW_LANE)/final/olomao_lane.spef LAYOUT_DB=$(abspath $(LANE_FINAL)) MACRO_LEFS= MACRO_LIBS=
$(HANDOFF_WORK)/olomao_lane.%: LEVEL_ENV = $(LANE_HANDOFF_ENV)
$(HANDOFF_WORK)/olomao_mpf.%: LEVEL_ENV = DESIGN=olomao_mpf NETLIST=$(FLOW_TOP)/final/olomao_mpf.v \
  SPEF=$(FLOW_TOP)/final/olomao_mpf.spef LAYOUT_DB=$(abspath $(TOP_FINAL)) \
  MACRO_LEFS="$(LANE_VIEWS)/olomao_lane.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef" \
  MACRO_LIBS="$(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(LANE_VIEWS)/olomao_lane_slow.lib"

# words: step, level and mode, work folder, hand-off constraints
define handoff_session
env PLATFORM_DIR=$(PLATFORM_DIR) WORK_DIR=$(3) MODE=$(word 2,$(subst ., ,$(2))) SDC=$(PROJECT_SDC) \
  HANDOFF_SDC=$(4) $(LEVEL_ENV) HANDOFF_STEP=$(1) COMMIT=$$(git rev-parse HEAD) \
  TREE="$$(if [ -z "$$(git status --porcelain)" ]; then echo clean tree; else echo tree with uncommitted changes; fi)" \
  $(OPENROAD) -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff_sdc.tcl > $(3)/$(2).$(1).log 2>&1
endef

$(HANDOFF_WORK)/%.sdc: flow/handoff_sdc.tcl
	@mkdir -p $(@D)
	@rm -f $@
	$(call handoff_session,write,$*,$(@D),$@) || { tail -20 $(@D)/$*.write.log; rm -f $@; exit 1; }

# The written constraints are read back alone and must give the project's port slacks within 0.1 ps, and the same
# constraints in the timer, and name no reference pin or script.
handoff_words = grep -nE -e '-reference_pin|at_mean_arrival|/opt/signoff|\.(tcl|py|sdc)\b' \
  -e '(^|[[;{])[[:space:]]*source([[:space:]]|$$)' $(1)

$(HANDOFF_WORK)/%.checked: $(HANDOFF_WORK)/%.sdc
	@rm -f $@
	@if $(call handoff_words,$<); then \
	  echo "$<: names a reference pin or a script of the sign-off command or the project"; exit 1; fi
	$(call handoff_session,check,$*,$(@D),$<) || { cat $(@D)/$*.check.txt 2>/dev/null || tail -20 $(@D)/$*.check.log; exit 1; }
	@cp $(@D)/$*.check.txt $@

# bad cases of the lane's func constraints
# One, written from an earlier layout, still sources the sign-off command's SDC procedures and takes a delay from
# the mean arrival, which the word check must find. The other is the present hand-off constraints without the
# hold false path from rx_clk to the core clocks, which the comparison of the timer's constraints must find. It
# is cut from the present ones because its port delays hold only for the layout that they were written from.
HANDOFF_CASES := tests/cases/handoff
HANDOFF_BAD := $(HANDOFF_WORK)/bad
HANDOFF_CUT := set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks {cfg_clk core_clk}]
handoff-checks-bad: LEVEL_ENV = $(LANE_HANDOFF_ENV)

handoff-checks-bad: $(HANDOFF_WORK)/olomao_lane.func.sdc
	@mkdir -p $(OWN_BAD) $(HANDOFF_BAD)
	@$(call expect_failure,! $(call handoff_words,$(HANDOFF_CASES)/olomao_lane.func.sourced.sdc),handoff-words,at_mean_arrival)
	@grep -q 'source /opt/signoff/sdc.tcl' $(OWN_BAD)/handoff-words.log || \
	  { echo "handoff-words: the sourced procedures file was not found"; exit 1; }
	@rm -f $(HANDOFF_BAD)/olomao_lane.func.check.txt
	@cp $(HANDOFF_WORK)/olomao_lane.func.project_slack.tsv $(HANDOFF_WORK)/olomao_lane.func.expected_written.sdc \
	  $(HANDOFF_WORK)/olomao_lane.func.means.tsv $(HANDOFF_BAD)/
	@grep -qxF '$(HANDOFF_CUT)' $< || { echo "handoff-constraints: the hold false path to cut is not in $<"; exit 1; }
	@grep -vxF '$(HANDOFF_CUT)' $< > $(HANDOFF_BAD)/olomao_lane.func.exception.sdc
	@$(call expect_failure,( $(call handoff_session,check,olomao_lane.func,$(HANDOFF_BAD),$(HANDOFF_BAD)/olomao_lane.func.exception.sdc) \
	  || { cat $(HANDOFF_BAD)/olomao_lane.func.check.txt; exit 1; } ),handoff-constraints,constraints differ from the project)

HANDOFF_CHECKED := $(foreach level,olomao_lane olomao_mpf,$(foreach mode,func shift,$(HANDOFF_WORK)/$(level).$(mode).checked))

# the hold-buffer table of the own checks, from the sign-off netlists and flat timing
# The table is kept only when it changes, so that the hand-off is not gathered again for nothing.
HOLD_TABLE := $(HANDOFF_WORK)/hold_buffers.txt

$(HOLD_TABLE): FORCE
	@mkdir -p $(@D)
	@$(PYTHON) $(OWN_SCRIPTS)/hold_buffers.py --lane-netlist $(SIGNOFF_LANE)/layout/final.v \
	  --top-netlist $(SIGNOFF_TOP)/layout/final.v --flat $(FLAT) --lef $(LEVEL_LEF) > $@.new; \
	if [ $$? -gt 1 ] || ! grep -q '^lane level' $@.new || ! grep -q '^top level' $@.new; then \
	  cat $@.new; rm -f $@.new; echo "$@: no hold-buffer table of both levels"; exit 1; fi
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the exceptions that only flat timing of both levels needs, handed over as they stand
FLAT_SDC := constraints/olomao_mpf.flat.func.sdc

# files of each level, each with the make target that made it
handoff_layout = $(FLOW_$(2))/final/$(1).gds=gds-$(3) $(addsuffix =views-$(3),$($(2)_VIEW_FILES)) \
  $(FLOW_$(2))/final/$(1).v=final-$(3) $(FLOW_$(2))/final/$(1).spef=final-$(3)
HANDOFF_LANE := $(call handoff_layout,olomao_lane,LANE,lane)
HANDOFF_TOP := $(call handoff_layout,olomao_mpf,TOP,top)
entry_file = $(firstword $(subst =, ,$(1)))
entry_target = $(lastword $(subst =, ,$(1)))
layout_run = $(if $(HANDOFF_RUN),run record $(HANDOFF_RUN),make $(call entry_target,$(1)) in $(abspath $(dir $(call entry_file,$(1)))))
handoff_run = make handoff in $(abspath $(BUILD))

# words: level, file, run
define handoff_copy
cp $(2) $(HANDOFF)/$(1)/
@echo "$(1)/$(notdir $(2)) $(3)" >> $(HANDOFF_WORK)/runs.txt

endef

# words: level, the table's name of the level
define handoff_hold_rows
awk -v level="$(2) level" '$$0 ~ "^" level { keep = 1 } keep { print } keep && /^  total/ { exit }' \
  $(HOLD_TABLE) > $(HANDOFF)/$(1)/hold_buffers.txt
@grep -q '^  total' $(HANDOFF)/$(1)/hold_buffers.txt || { echo "$(HOLD_TABLE): no rows of the $(2) level"; exit 1; }
@echo "$(1)/hold_buffers.txt $(handoff_run)" >> $(HANDOFF_WORK)/runs.txt

endef

handoff: $(HANDOFF)/MANIFEST

$(HANDOFF)/MANIFEST: $(foreach entry,$(HANDOFF_LANE) $(HANDOFF_TOP),$(call entry_file,$(entry))) $(HANDOFF_CHECKED) $(HOLD_TABLE) \
  $(FLAT_SDC)
	@if [ -n "$(HANDOFF_RUN)" ] && [ ! -s "$(HANDOFF_RUN)" ]; then echo "$(HANDOFF_RUN): no run record"; exit 1; fi
	rm -rf $(HANDOFF) $(HANDOFF_WORK)/runs.txt
	mkdir -p $(HANDOFF)/olomao_lane $(HANDOFF)/olomao_mpf
	$(foreach entry,$(HANDOFF_LANE),$(call handoff_copy,olomao_lane,$(call entry_file,$(entry)),$(call layout_run,$(entry))))
	$(foreach entry,$(HANDOFF_TOP),$(call handoff_copy,olomao_mpf,$(call entry_file,$(entry)),$(call layout_run,$(entry))))
	$(foreach sdc,$(HANDOFF_CHECKED:.checked=.sdc),$(call handoff_copy,$(basename $(basename $(notdir $(sdc)))),$(sdc),$(handoff_run)))
	$(call handoff_copy,olomao_mpf,$(FLAT_SDC),$(FLAT_SDC) at the commit)
	$(call handoff_hold_rows,olomao_lane,lane)
	$(call handoff_hold_rows,olomao_mpf,top)
	@sort -o $(HANDOFF_WORK)/runs.txt $(HANDOFF_WORK)/runs.txt
	@commit=$$(git rev-parse HEAD); \
	if [ -z "$$(git status --porcelain)" ]; then tree=clean; else tree=modified; fi; \
	cd $(HANDOFF) && { printf '%-34s %10s  %-64s  %-40s %-8s  %s\n' file bytes sha256 commit tree run; \
	while read -r file run; do \
	  test -s $$file || { echo "$$file is empty" >&2; exit 1; }; \
	  printf '%-34s %10d  %s  %s %-8s  %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1) \
	    $$commit $$tree "$$run"; \
	done < $(abspath $(HANDOFF_WORK))/runs.txt; } > MANIFEST.part && mv MANIFEST.part MANIFEST
	@cat $@
