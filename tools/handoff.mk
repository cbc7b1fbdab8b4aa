# ============================================================================
# handoff.mk : integration views of the routed block
# ============================================================================

# Needs the variables of layout.mk, so it is read after it. The flow's
# results are only read.

HANDOFF_DIR     ?= build/handoff
HANDOFF_SDC     ?= $(abspath constraints/handoff.sdc)
HANDOFF_THREADS ?= 4

HANDOFF_ROUTER   = $(LAYOUT_ROUTER) -threads $(HANDOFF_THREADS) -no_init -exit
HANDOFF_VIEWS    = $(addprefix $(HANDOFF_DIR)/stayla_dsl,.gds .lef _ss.lib _ff.lib _ss.sdc _ff.sdc .v .spef .scan)
HANDOFF_COMMITTED = stayla_dsl.lef stayla_dsl_ss.lib stayla_dsl_ff.lib stayla_dsl_ss.sdc stayla_dsl_ff.sdc \
                    stayla_dsl.scan
HANDOFF_SUMMED    = stayla_dsl.gds stayla_dsl.v stayla_dsl.spef

.PHONY: handoff handoff-check handoff-views handoff-sums handoff-clean

handoff: $(HANDOFF_VIEWS) handoff-check

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

$(HANDOFF_DIR)/stayla_dsl.gds: $(LAYOUT_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/stayla_dsl.lef: $(LAYOUT_RESULTS)/6_final.odb flow/scripts/handoff_abstract.tcl \
  flow/scripts/handoff_common.tcl
	mkdir -p $(@D)/logs
	HANDOFF_DB=$(abspath $<) HANDOFF_LEF=$(abspath $@) \
	  $(HANDOFF_ROUTER) $(abspath flow/scripts/handoff_abstract.tcl) > $(@D)/logs/abstract.log 2>&1 \
	  || { tail -20 $(@D)/logs/abstract.log; rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------

# One session a corner. The library lists are the flow's own, read back
# from its settings.
HANDOFF_LIBRARIES_ss = SLOW_LIB_FILES
HANDOFF_LIBRARIES_ff = FAST_LIB_FILES

# Each corner's session also writes the constraints as it resolved them.
# The port budgets' reference registers differ between the corners, so the
# constraints come one a corner too.
$(HANDOFF_DIR)/stayla_dsl_%.lib $(HANDOFF_DIR)/stayla_dsl_%.sdc: \
  $(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_SPEF) \
  flow/scripts/handoff_model.tcl flow/scripts/handoff_common.tcl $(wildcard constraints/*.sdc)
	mkdir -p $(@D)/logs
	libraries=$$($(LAYOUT_FLOW) print-$(HANDOFF_LIBRARIES_$*) | sed 's/^[A-Z_]*: //'); \
	test -n "$$libraries" || { echo "handoff: no libraries for corner $*"; exit 1; }; \
	HANDOFF_CORNER=$* HANDOFF_LIBS="$$libraries" \
	HANDOFF_DB=$(LAYOUT_RESULTS)/6_final.odb HANDOFF_SPEF=$(LAYOUT_SPEF) \
	HANDOFF_SDC=$(HANDOFF_SDC) HANDOFF_LIB=$(abspath $(@D)/stayla_dsl_$*.lib) \
	HANDOFF_SDC_OUT=$(abspath $(@D)/stayla_dsl_$*.sdc) \
	HANDOFF_REFERENCE=$(abspath $(@D)/logs/reference_$*.txt) \
	  $(HANDOFF_ROUTER) $(abspath flow/scripts/handoff_model.tcl) > $(@D)/logs/model_$*.log 2>&1 \
	  || { tail -20 $(@D)/logs/model_$*.log; rm -f $(@D)/stayla_dsl_$*.lib $(@D)/stayla_dsl_$*.sdc; exit 1; }

# ----------------------------------------------------------------------------
# Netlist and parasitics
# ----------------------------------------------------------------------------

$(HANDOFF_DIR)/stayla_dsl.v: $(LAYOUT_RESULTS)/6_final.v tools/strip_netlist.awk
	mkdir -p $(@D)
	awk -v ports="" -f tools/strip_netlist.awk $< > $@.part
	mv $@.part $@

# One extraction, as at sign-off, serves both corners.
$(HANDOFF_DIR)/stayla_dsl.spef: $(LAYOUT_SPEF)
	mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Pin directions come from the cell and macro LEF views the flow placed.
HANDOFF_SCAN_CHAINS ?= 16
HANDOFF_SCAN_LEFS    = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/, \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram7_64x256.lef fakeram7_256x32.lef)

$(HANDOFF_DIR)/stayla_dsl.scan: $(LAYOUT_RESULTS)/6_final.v flow/scan_view.py
	mkdir -p $(@D)
	python3 flow/scan_view.py --netlist $< --lef $(HANDOFF_SCAN_LEFS) \
	  --chains $(HANDOFF_SCAN_CHAINS) --out $@.part
	mv $@.part $@

# ----------------------------------------------------------------------------
# Model check
# ----------------------------------------------------------------------------

# OpenSTA reads both models in one instance of the block, and the setup and
# hold slack of every data port must match the flat slack of each corner.
# Failures listed in flow/handoff_known.txt, with their reasons, are known
# misses of the model writer. Any other failure, or a listed one that passes,
# fails the target.
handoff-check: $(HANDOFF_DIR)/stayla_dsl_ss.lib $(HANDOFF_DIR)/stayla_dsl_ff.lib flow/handoff_known.txt
	cd $(HANDOFF_DIR) && HANDOFF_CONSTRAINTS=$(abspath constraints) \
	  sta -no_init -exit $(abspath flow/scripts/handoff_check.tcl) > logs/check.log 2>&1; \
	  status=$$?; cat logs/check.log; \
	  python3 $(abspath flow/handoff_known.py) --log logs/check.log \
	    --known $(abspath flow/handoff_known.txt) --status $$status

# ----------------------------------------------------------------------------
# Committed views and release sums
# ----------------------------------------------------------------------------

# The views under views/ are renewed only from a build whose check passed.
handoff-views: handoff
	mkdir -p views
	cp $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_COMMITTED)) views/

# Size and SHA-256 of the views that are not committed, for the release notes
handoff-sums: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_SUMMED))
	cd $(HANDOFF_DIR) && sha256sum $(HANDOFF_SUMMED) > SHA256SUMS
	cd $(HANDOFF_DIR) && while read -r sum name; do \
	  printf '%-18s %12s  %s\n' $$name $$(stat -c %s $$name) $$sum; done < SHA256SUMS

handoff-clean:
	rm -rf $(HANDOFF_DIR)
