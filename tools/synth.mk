# ============================================================================
# synth.mk : gatesyn synthesis, cell counts and eqcheck proof
# ============================================================================

FLOW_HOME     ?= /opt/orfs/flow
SYNTH_DIR     ?= build/synth
SYNTH_THREADS ?= 8
SYNTH_VT      ?= LVT RVT
SYNTH_EFFORT  ?= high
SYNTH_FILES   ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_NETLIST := $(SYNTH_DIR)/stayla_dsl.v

.PHONY: synth synth-libs synth-cells synth-eqcheck

synth: $(SYNTH_NETLIST)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Plain copies of the slow corner, every flavour, with the SRAM views last
SYNTH_KIT_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM

synth-libs: $(SYNTH_DIR)/lib/done

$(SYNTH_DIR)/lib/done:
	mkdir -p $(SYNTH_DIR)/lib
	for flavour in LVT RVT SLVT; do \
	  for group in AO INVBUF OA SIMPLE; do \
	    for lib in $(SYNTH_KIT_LIBS)/asap7sc7p5t_$${group}_$${flavour}_SS_nldm_*.lib.gz; do \
	      gunzip -c $$lib > $(SYNTH_DIR)/lib/$$(basename $$lib .gz); \
	    done; \
	  done; \
	  cp $(SYNTH_KIT_LIBS)/asap7sc7p5t_SEQ_$${flavour}_SS_nldm_*.lib $(SYNTH_DIR)/lib/; \
	done
	cp $(SYNTH_KIT_LIBS)/fakeram7_64x256.lib $(SYNTH_KIT_LIBS)/fakeram7_256x32.lib $(SYNTH_DIR)/lib/
	touch $@

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The log goes through tee, so a run that fails is told by the missing netlist.
$(SYNTH_NETLIST): $(SYNTH_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl $(SYNTH_DIR)/lib/done
	rm -f $@
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_THREADS) "$(SYNTH_VT)" $(SYNTH_EFFORT) $(SYNTH_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log
	test -s $@

# ----------------------------------------------------------------------------
# Cell counts
# ----------------------------------------------------------------------------

# Standard cells by top-level instance and by threshold flavour, macros apart
synth-cells: $(SYNTH_NETLIST)
	awk -f tools/cell_count.awk $(SYNTH_NETLIST) | tee $(SYNTH_DIR)/reports/units.txt

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real folder with copies of its inputs one level below.
SYNTH_EQ_DIR = $(realpath $(SYNTH_DIR))/eqcheck

synth-eqcheck: $(SYNTH_NETLIST)
	rm -rf $(SYNTH_EQ_DIR)
	mkdir -p $(SYNTH_EQ_DIR)/in
	gatesyn ref --top stayla_dsl --threads $(SYNTH_THREADS) \
	  $(foreach lib,$(sort $(wildcard $(SYNTH_DIR)/lib/*.lib)),--lib $(lib)) \
	  -o $(SYNTH_EQ_DIR)/in/reference.v --findings $(SYNTH_EQ_DIR)/in/findings.txt $(SYNTH_FILES)
	cp $(SYNTH_NETLIST) $(SYNTH_EQ_DIR)/in/stayla_dsl.v
	cp -r $(SYNTH_DIR)/stages $(SYNTH_EQ_DIR)/in/stages
	# Two clocks: the guard against new pulses on clocks and resets is off
	{ \
	  echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/stayla_dsl.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: 'stayla_dsl'"; \
	  echo "verilog_design2_top: 'stayla_dsl'"; \
	  echo "liberty_files: [$$(ls $(realpath $(SYNTH_DIR))/lib/*.lib | sed "s/.*/'&'/" | paste -sd, -)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_core', 'clk_reg']"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(SYNTH_THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $(SYNTH_EQ_DIR)/job.yaml
	cd $(SYNTH_EQ_DIR) && eqcheck --config job.yaml
