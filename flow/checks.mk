# ============================================================================
# checks.mk : layout targets the sign-off does not measure
# ============================================================================

# Needs the variables of the layout make file, so it is read after it.

OWN_CHECKS_DIR     ?= build/ownchecks
OWN_CHECKS_THREADS ?= 4
OWN_CHECKS_LEF_DIR  = $(FLOW_HOME)/platforms/asap7/lef

.PHONY: own-checks vt-check outline-check stage-slack stage-slack-check

own-checks: vt-check outline-check stage-slack-check

# ----------------------------------------------------------------------------
# Threshold mix and outline
# ----------------------------------------------------------------------------

vt-check:
	python3 flow/check_vt_share.py --lef-dir $(OWN_CHECKS_LEF_DIR) $(LAYOUT_RESULTS)/6_final.def

outline-check:
	python3 flow/check_utilization.py --lef-dir $(OWN_CHECKS_LEF_DIR) \
	  $(LAYOUT_RESULTS)/2_floorplan.def

# ----------------------------------------------------------------------------
# Weight pipeline stage balance
# ----------------------------------------------------------------------------

# The report is read from the flow's results and written here, so the log
# folder is moved out of the flow's work area.
stage-slack: LAYOUT_CORES = $(OWN_CHECKS_THREADS)
stage-slack:
	mkdir -p $(OWN_CHECKS_DIR)
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/scripts/stage_slack.tcl) TIMING_STAGE=6_final \
	  LOG_DIR=$(abspath $(OWN_CHECKS_DIR)) RUN_LOG_NAME_STEM=6_final_stage_slack

stage-slack-check: stage-slack
	python3 flow/check_stage_slack.py --period 677.9 $(OWN_CHECKS_DIR)/6_final_stage_slack.log
