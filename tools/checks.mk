# ============================================================================
# checks.mk : routed netlist equivalence and layout database checks
# ============================================================================

# Needs the variables of synth.mk and layout.mk, so it is read after them.

CHECKS_DIR     ?= build/checks
CHECKS_THREADS ?= 4
CHECKS_NETLIST ?= $(LAYOUT_RESULTS)/6_final.v
CHECKS_DB      ?= $(LAYOUT_RESULTS)/6_final.odb

.PHONY: layout-eqcheck layout-check-db

# ----------------------------------------------------------------------------
# Equivalence of the routed netlist
# ----------------------------------------------------------------------------

# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real folder with copies of its inputs one level below. Scan is held
# off, and scan_out leaves both sides: the RTL ties it low and the layout
# drives it from the chain ends.
layout-eqcheck: $(CHECKS_NETLIST) $(SYNTH_DIR)/lib/done
	rm -rf $(CHECKS_DIR)/eqcheck
	mkdir -p $(CHECKS_DIR)/eqcheck/in
	set -e; \
	folder=$$(cd $(CHECKS_DIR)/eqcheck && pwd -P); \
	libs=$$(cd $(SYNTH_DIR)/lib && pwd -P); \
	gatesyn ref --top stayla_dsl --threads $(CHECKS_THREADS) \
	  $(foreach lib,$(sort $(wildcard $(SYNTH_DIR)/lib/*.lib)),--lib $(lib)) \
	  --remove-port scan_out \
	  -o $$folder/in/reference.v --findings $$folder/in/findings.txt $(SYNTH_FILES); \
	awk -v ports="scan_out" -f tools/strip_netlist.awk $(CHECKS_NETLIST) > $$folder/in/stayla_dsl.v; \
	cp -r $(SYNTH_DIR)/stages $$folder/in/stages; \
	{ \
	  echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/stayla_dsl.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: 'stayla_dsl'"; \
	  echo "verilog_design2_top: 'stayla_dsl'"; \
	  echo "liberty_files: [$$(ls $$libs/*.lib | sed "s/.*/'&'/" | paste -sd, -)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_core', 'clk_reg']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(CHECKS_THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $$folder/job.yaml; \
	cd $$folder && eqcheck --config job.yaml

# ----------------------------------------------------------------------------
# Layout database
# ----------------------------------------------------------------------------

# CHECKS_DB is a saved stage (.odb) or a DEF, which is read over the
# platform's LEFs.
CHECKS_PLATFORM = $(FLOW_HOME)/platforms/asap7
CHECKS_LEFS     = $(CHECKS_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                  $(foreach flavour,L R SL,$(CHECKS_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                  $(CHECKS_PLATFORM)/lef/fakeram7_64x256.lef \
                  $(CHECKS_PLATFORM)/lef/fakeram7_256x32.lef

layout-check-db:
	mkdir -p $(CHECKS_DIR)/db
	cd $(CHECKS_DIR)/db && LAYOUT_DB=$(abspath $(CHECKS_DB)) LAYOUT_LEFS="$(CHECKS_LEFS)" \
	  laypnr -exit -no_init $(abspath flow/scripts/check_layout.tcl) \
	  2>&1 | tee $(basename $(notdir $(CHECKS_DB))).log; \
	  exit $${PIPESTATUS[0]}
