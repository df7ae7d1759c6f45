# Continuous integration

SIGNOFF_JOBS ?= 6
CI_OUT := $(BUILD)/signoff/ci

.PHONY: ci ci-model ci-function ci-function-part ci-function-top ci-flow

ci: ci-model check-reset-data ci-function ci-flow
	@echo "ci: every step passed"

# Models, generated cases and design descriptions
ci-model:
	python3 -m pytest -q model tests/checks
	python3 model/vectors.py --check
	python3 scripts/make_designs.py --check

# Lock, design, testbench, coverage (from RTL freeze on) and mutants at both levels
ci-function: ci-function-part ci-function-top

ci-function-part:
	signoff run signoff/ssu_part.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_OUT)/ssu_part

ci-function-top:
	signoff run signoff/ssu_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_OUT)/ssu_top

# Layout at full size through detailed routing, with its gates
ci-flow: part-ci top-ci
