# ============================================================================
# final_report_pre.tcl : supply-layer resistance before the final report
# ============================================================================

# The platform leaves M8 and M9 without resistance, which stops the drop
# analysis. These are the extraction rules' values, in ohm per um.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
