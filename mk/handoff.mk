# abstract and timing views of the top, and the set of files that each level hands over

TOP_VIEWS := $(FLOW_TOP)/views
TOP_VIEW_FILES := $(TOP_VIEWS)/olomao_mpf.lef $(foreach corner,slow typical fast,$(TOP_VIEWS)/olomao_mpf_$(corner).lib)
HANDOFF := $(BUILD)/handoff

.PHONY: views-top handoff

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
# The mode constraints travel with the files that they source beside themselves; a source by an absolute path
# names a file of the machine that reads them.
mode_constraints = constraints/$(1).func.sdc constraints/$(1).shift.sdc
sourced_constraints = $(addprefix constraints/,$(sort $(shell sed -n 's/.*\[info script\]\] *\([^] ]*\)\].*/\1/p' $(1))))
level_files = $(FLOW_$(2))/final/$(1).gds $($(2)_VIEW_FILES) $(FLOW_$(2))/final/$(1).v $(FLOW_$(2))/final/$(1).spef \
  $(call mode_constraints,$(1)) $(call sourced_constraints,$(call mode_constraints,$(1)))

HANDOFF_LANE := $(call level_files,olomao_lane,LANE)
HANDOFF_TOP := $(call level_files,olomao_mpf,TOP)

handoff: $(HANDOFF)/MANIFEST

$(HANDOFF)/MANIFEST: $(HANDOFF_LANE) $(HANDOFF_TOP)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/olomao_lane $(HANDOFF)/olomao_mpf
	cp $(HANDOFF_LANE) $(HANDOFF)/olomao_lane
	cp $(HANDOFF_TOP) $(HANDOFF)/olomao_mpf
	@cd $(HANDOFF) && for file in olomao_lane/* olomao_mpf/*; do \
	  test -s $$file || { echo "$$file is empty" >&2; exit 1; }; \
	  printf '%-36s %10d  %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1); \
	done > MANIFEST.part && mv MANIFEST.part MANIFEST
	@cat $@
