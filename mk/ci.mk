SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8

.PHONY: test ci ci-bench ci-model ci-early ci-lane-place ci-floorplan ci-equiv

test: ci

ci: ci-bench ci-model ci-lane-place ci-floorplan ci-equiv ci-early

# bench, coverage, mutants and lock on the top; the lane is tested where it stands
ci-bench:
	$(SIGNOFF) run signoff/olomao_mpf.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-bench

ci-model: model-test

ci-lane-place: place-lane

ci-floorplan: check-floorplan check-floorplan-bad

ci-equiv: equiv-lane

# constraints of each level in every mode and corner, before routing
ci-early: early-lane early-top
