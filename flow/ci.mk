# Checks run on every landing

SIGNOFF ?= signoff
CI_OUT := build/ci
CI_ONLY ?= lock,design,bench,mutants,coverage

.PHONY: ci ci-ref ci-function ci-assert ci-flow ci-early sim-assert

ci: ci-ref ci-function ci-assert ci-flow ci-early
	@echo "ci: reference model, bench on both levels, assertions, slice placement, early sign-off"
	@echo "ci: 5 passed, 0 failed"

ci-ref:
	$(PYTHON) -m pytest -q tests

ci-function:
	$(SIGNOFF) run signoff/comoe_slice.toml --only $(CI_ONLY) --out $(CI_OUT)/slice_function
	$(SIGNOFF) run signoff/comoe_d2d.toml --only $(CI_ONLY) --out $(CI_OUT)/top_function

ci-assert sim-assert:
	$(PYTHON) scripts/sim_assert.py

ci-flow: ci-slice

# CI synthesizes the top against views of the placed slice, since routing the slice takes too long for it.
ci-early:
	$(MAKE) SLICE_VIEW_SOURCE=3_place build/comoe_slice/3_1_global.odb build/comoe_d2d/1_synth.v
	$(SIGNOFF) run signoff/comoe_slice.toml --early build/comoe_slice/3_1_global.odb --out $(CI_OUT)/slice_early
	$(SIGNOFF) run signoff/comoe_d2d.toml --early build/comoe_d2d/1_synth.v --out $(CI_OUT)/top_early
