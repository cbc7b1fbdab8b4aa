# ============================================================================
# Makefile : STAYLA-DSL tests, implementation and sign-off
# ============================================================================

SHELL   := /bin/bash
CONFIG  := signoff/stayla_dsl.toml
CI_DIR  := build/ci

include tools/synth.mk
include tools/layout.mk
include tools/checks.mk
include tools/handoff.mk
include tools/sim.mk
include flow/checks.mk

# The metal-only change of release 1.2.1 (eco/, tools/eco*.mk) is built on
# the base layout of release 1.2 and runs at the commit that the README names;
# the RTL of this tree holds its function, so it is left out of the build.

.PHONY: ci test-model test-unit cases-check function early-synth \
        implement place-check slack-check route-check early-place picture signoff clean-ci \
        formal-regport formal-regport-wide

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: test-model test-unit cases-check function synth synth-cells synth-eqcheck \
    early-synth implement place-check early-place slack-check route-check \
    layout-check-db layout-eqcheck scan-shift scan-capture scan-capture-fault scan-view-fault \
    four-state own-checks spare-reach-check-fault revision-check-fault handoff-known-fault \
    formal-regport
	@echo "ci: every step passed"

# ----------------------------------------------------------------------------
# Model, unit tests and generated cases
# ----------------------------------------------------------------------------

test-model:
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py

test-unit:
	sh tests/unit/front/run.sh
	sh tests/unit/lanes/run.sh
	bash tests/unit/back/run.sh
	sh tests/unit/regport/run.sh 1 10

# The committed cases must be what the generator writes from the model now.
cases-check:
	rm -rf $(CI_DIR)/cases
	mkdir -p $(CI_DIR)/cases
	python3 tests/gen_cases.py --out $(CI_DIR)/cases
	diff -r tests/cases $(CI_DIR)/cases

# ----------------------------------------------------------------------------
# Formal check of the register handshake
# ----------------------------------------------------------------------------

# The requester keeps the rules of the STAYLA-DSL Interface (4.1, 6.3), and
# clk_core has at least one edge in each clk_reg cycle. The abandoning
# requester also needs the ray table's answer within four core edges.
formal-regport:
	sh tests/formal/regport/run.sh rtl build/formal_regport prove_strict prove_late_drop \
	  prove_interface response response_tight reach_strict reach_interface

# A wider model that fails, kept as a listed miss: a core clock slower than
# clk_reg, or an abandoned access whose ray-table answer comes later than the
# ray table gives it.
formal-regport-wide:
	sh tests/formal/regport/run.sh rtl build/formal_regport_wide prove prove_abandon prove_slow_core reach

# ----------------------------------------------------------------------------
# Sign-off groups run at every landing
# ----------------------------------------------------------------------------

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function

early-synth: $(SYNTH_NETLIST)
	signoff run $(CONFIG) --early $(SYNTH_NETLIST) --out $(CI_DIR)/early_synth

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

implement: layout-final layout-timing layout-timing-final

place-check: layout-check

early-place:
	signoff run $(CONFIG) --early $(LAYOUT_RESULTS)/3_place.def --out $(CI_DIR)/early_place

slack-check:
	python3 flow/check_slack.py --stage placed $(LAYOUT_LOGS)/3_place_timing.log
	python3 flow/check_slack.py --stage routed \
	  $(LAYOUT_LOGS)/6_final_timing_ss.log $(LAYOUT_LOGS)/6_final_timing_ff.log

# The router's violation report must exist and be empty.
LAYOUT_REPORTS = $(LAYOUT_DIR)/reports/asap7/stayla_dsl/base

route-check:
	test -f $(LAYOUT_REPORTS)/5_route_drc.rpt
	test ! -s $(LAYOUT_REPORTS)/5_route_drc.rpt
	@echo "route-check: no router violation"

picture: layout-picture

# ----------------------------------------------------------------------------
# Full sign-off, outside CI
# ----------------------------------------------------------------------------

# Three sign-off jobs fit this machine's memory at 130,000 cells. SIGNOFF_ARGS
# passes --release or --record.
SIGNOFF_JOBS ?= 3
SIGNOFF_ARGS ?=

signoff: synth layout-final layout-eqcheck scan-shift scan-capture four-state own-checks layout-clocks \
         clock-slew-check handoff
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/stayla_dsl

clean-ci:
	rm -rf $(CI_DIR)
