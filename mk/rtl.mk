RTL_LINT_BUILD = $(BUILD)/rtl_lint
RTL_PACKAGE = rtl/olomao_pkg.sv
RTL_FILES = $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))
RTL_MODELS = $(sort $(wildcard tb/models/*.sv))

.PHONY: lint

# warnings are printed; an error fails the target
lint:
	mkdir -p $(RTL_LINT_BUILD)
	verilator --lint-only -Wall -Wno-fatal --top-module olomao_mpf --Mdir $(RTL_LINT_BUILD) $(RTL_FILES) $(RTL_MODELS) $(RTL_EXTRA)
