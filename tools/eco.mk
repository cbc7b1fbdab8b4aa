# ============================================================================
# eco.mk : eqcheck of the routed ECO netlist against the patched RTL
# ============================================================================

# Needs the variables of eco/eco.mk and layout.mk, so it is read after them.

ECO_LAYOUT_RESULTS = $(LAYOUT_DIR)/results/asap7/stayla_dsl/eco
ECO_NETLIST       ?= $(ECO_LAYOUT_RESULTS)/6_final.v
ECO_EQ_THREADS    ?= 4

.PHONY: eco-equiv eco-synth-equiv

# The copy's layout-eqcheck, with the reference from the patched RTL and the
# routed netlist of the change in place of the copy's own layout. The routed
# netlist descends from the base synthesis, so its stages are the hints: with
# the copy's own, eqcheck paired no registers and ended INCONCLUSIVE.
eco-equiv: eco-src $(SYNTH_DIR)/lib/done
	test -s $(ECO_NETLIST)
	$(ECO_MAKE) layout-eqcheck CHECKS_NETLIST=$(ECO_NETLIST) CHECKS_THREADS=$(ECO_EQ_THREADS) \
	  SYNTH_DIR=$(abspath $(SYNTH_DIR))

# The synthesized netlist of the copy, which the ECO configuration names
eco-synth-equiv: eco-synth
	$(ECO_MAKE) synth-eqcheck SYNTH_THREADS=$(ECO_EQ_THREADS)
