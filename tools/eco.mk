# ============================================================================
# eco.mk : eqcheck of the synthesized and routed change
# ============================================================================

# Needs the variables of eco/eco.mk and layout.mk, so it is read after them.

ECO_LAYOUT_RESULTS = $(LAYOUT_DIR)/results/asap7/stayla_dsl/eco
ECO_NETLIST       ?= $(ECO_LAYOUT_RESULTS)/6_final.v
ECO_EQ_THREADS    ?= 4

.PHONY: eco-equiv eco-synth-equiv

# The routed change is proved in two steps: the copy's synthesized netlist
# against the patched RTL (eco-synth-equiv), then the routed netlist against
# that netlist, gate for gate. One step against the RTL ended INCONCLUSIVE in
# run r19, with the hints of either synthesis: the base stages lead to the
# layout but start from the old RTL. The spare flops keep their names in the
# layout, so the copy that eqcheck reads carries the RTL register names that
# the change script lists for them. Scan is held off, and scan_out leaves both
# sides.
ECO_EQ_DIR = $(ECO_DIR)/equiv

eco-equiv: eco-synth-equiv $(ECO_NETLIST) $(ECO_LAYOUT_RESULTS)/eco_registers.txt
	rm -rf $(ECO_EQ_DIR)
	mkdir -p $(ECO_EQ_DIR)/in
	set -e; \
	folder=$$(cd $(ECO_EQ_DIR) && pwd -P); \
	libs=$$(cd $(ECO_SRC)/build/synth/lib && pwd -P); \
	awk -v ports="scan_out" -f tools/strip_netlist.awk $(ECO_SRC)/build/synth/stayla_dsl.v > $$folder/in/golden.v; \
	awk -v ports="scan_out" -f tools/strip_netlist.awk $(ECO_NETLIST) > $$folder/in/routed.v; \
	python3 eco/name_registers.py --map $(ECO_LAYOUT_RESULTS)/eco_registers.txt $$folder/in/routed.v \
	  --out $$folder/in/changed.v; \
	{ \
	  echo "input_paths:"; \
	  echo "  - ['in/golden.v']"; \
	  echo "  - ['in/changed.v']"; \
	  echo "verilog_design1_top: 'stayla_dsl'"; \
	  echo "verilog_design2_top: 'stayla_dsl'"; \
	  echo "liberty_files: [$$(ls $$libs/*.lib | sed "s/.*/'&'/" | paste -sd, -)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "clock: ['clk_core', 'clk_reg']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: $(ECO_EQ_THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $$folder/job.yaml; \
	cd $$folder && eqcheck --config job.yaml

# The synthesized netlist of the copy, which the ECO configuration names
eco-synth-equiv: eco-synth
	$(ECO_MAKE) synth-eqcheck SYNTH_THREADS=$(ECO_EQ_THREADS)
