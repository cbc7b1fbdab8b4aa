# ============================================================================
# checks.mk : layout targets the sign-off does not measure
# ============================================================================

# Needs the variables of the layout make file, so it is read after it.

OWN_CHECKS_DIR     ?= build/ownchecks
OWN_CHECKS_THREADS ?= 4
OWN_CHECKS_LEF_DIR  = $(FLOW_HOME)/platforms/asap7/lef
OWN_CHECKS_LEFS     = $(addprefix $(OWN_CHECKS_LEF_DIR)/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
                        asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x256.lef fakeram7_256x32.lef)

.PHONY: own-checks vt-check outline-check stage-slack stage-slack-check congestion-picture floorplan-picture \
        stage-slack-table clock-slew-check clock-slew-check-fault spare-reach-check spare-reach-check-fault \
        revision-check revision-check-fault spare-power handoff-known-fault

own-checks: vt-check outline-check stage-slack-check spare-reach-check revision-check

# ----------------------------------------------------------------------------
# Threshold mix and outline
# ----------------------------------------------------------------------------

vt-check:
	python3 flow/check_vt_share.py --lef-dir $(OWN_CHECKS_LEF_DIR) $(LAYOUT_RESULTS)/6_final.def

outline-check:
	python3 flow/check_utilization.py --lef-dir $(OWN_CHECKS_LEF_DIR) \
	  $(LAYOUT_RESULTS)/2_floorplan.def

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Every group holds all kinds of the group kit in LVT, every register lies
# within the reach of the specification's section on changes after release,
# and every bank overflow tap within the tap reach of the cells of a first
# stage. Distances are along x plus y.
SPARE_REACH_UM     = 70
SPARE_TAP_REACH_UM = 50
SPARE_KINDS        = 14
SPARE_REACH        = python3 flow/spare_reach.py --kinds $(SPARE_KINDS) $(LAYOUT_RESULTS)/6_final.def

spare-reach-check:
	$(SPARE_REACH) --max-reach $(SPARE_REACH_UM) --max-tap-reach $(SPARE_TAP_REACH_UM)

# A 5 um reach, a 5 um tap reach and a fifteenth kind must each fail on the
# same layout.
spare-reach-check-fault:
	if $(SPARE_REACH) --max-reach 5 --max-tap-reach $(SPARE_TAP_REACH_UM) > /dev/null; then \
	  echo "spare-reach-check-fault: a 5 um reach passed"; exit 1; fi
	if $(SPARE_REACH) --max-reach $(SPARE_REACH_UM) --max-tap-reach 5 > /dev/null; then \
	  echo "spare-reach-check-fault: a 5 um tap reach passed"; exit 1; fi
	if python3 flow/spare_reach.py --kinds 15 --max-reach $(SPARE_REACH_UM) --max-tap-reach $(SPARE_TAP_REACH_UM) \
	  $(LAYOUT_RESULTS)/6_final.def > /dev/null; then \
	  echo "spare-reach-check-fault: a fifteenth kind passed"; exit 1; fi
	@echo "spare-reach-check-fault: the check failed on every bad bound, as it must"

# Leakage and power of the spare cells at SS, for the release record. The
# spare flops draw clock power, the gates and ties only leakage.
SPARE_POWER_LOG = $(OWN_CHECKS_DIR)/6_final_spare_power.log

spare-power:
	mkdir -p $(OWN_CHECKS_DIR)
	libraries=$$($(LAYOUT_FLOW) print-SLOW_LIB_FILES | sed 's/^[A-Z_]*: //'); \
	lefs=$$($(LAYOUT_FLOW) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //' | paste -sd' '); \
	test -n "$$libraries" || { echo "spare-power: no libraries"; exit 1; }; \
	SPARE_POWER_CORNER=ss SPARE_POWER_LIBS="$$libraries" SPARE_POWER_LEFS="$$lefs" \
	SPARE_POWER_DEF=$(LAYOUT_RESULTS)/6_final.def SPARE_POWER_SDC=$(abspath constraints/func.sdc) \
	SPARE_POWER_INSTANCES=$(abspath $(OWN_CHECKS_DIR))/6_final_spare_power_cells.txt \
	  openroad -threads $(OWN_CHECKS_THREADS) -no_init -exit $(abspath flow/scripts/spare_power.tcl) > $(SPARE_POWER_LOG) 2>&1 \
	  || { tail -5 $(SPARE_POWER_LOG); exit 1; }
	sed -n '/== All cells/,/^ *[0-9.]*%/p' $(SPARE_POWER_LOG)
	grep '^spare cells at' $(SPARE_POWER_LOG)

# Each ID revision bit is one tie cell whose net reaches its own buffer alone,
# and the tie cells give the RTL's revision. Another revision must fail.
revision-check:
	python3 flow/check_revision.py $(LAYOUT_RESULTS)/6_final.def

revision-check-fault:
	if python3 flow/check_revision.py --expect 0x02 $(LAYOUT_RESULTS)/6_final.def > /dev/null; then \
	  echo "revision-check-fault: revision 0x02 passed"; exit 1; fi
	@echo "revision-check-fault: the check failed on another revision, as it must"

# ----------------------------------------------------------------------------
# Weight pipeline stage balance
# ----------------------------------------------------------------------------

# The report is read from the flow's results and written here, so the log
# folder is moved out of the flow's work area.
stage-slack: LAYOUT_CORES = $(OWN_CHECKS_THREADS)
stage-slack: $(LAYOUT_SPEF)
	mkdir -p $(OWN_CHECKS_DIR)
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/scripts/stage_slack.tcl) TIMING_STAGE=6_final ROUTED_SPEF=$(LAYOUT_SPEF) \
	  LOG_DIR=$(abspath $(OWN_CHECKS_DIR)) RUN_LOG_NAME_STEM=6_final_stage_slack

STAGE_SLACK_PERIOD = 677.9
STAGE_SLACK_LOG    = $(OWN_CHECKS_DIR)/6_final_stage_slack.log

stage-slack-check: stage-slack
	python3 flow/check_stage_slack.py --period $(STAGE_SLACK_PERIOD) $(STAGE_SLACK_LOG)

# Table for runs/. The layout's commit and run are given on the command line
# (STAGE_SLACK_COMMIT, STAGE_SLACK_RUN) because the layout folder can hold an
# older build than the checkout.
STAGE_SLACK_TABLE ?= runs/stage_slack.rst

# Make keeps the command line's variables last first, so they are turned
# round for the record.
reverse_words = $(if $(1),$(call reverse_words,$(wordlist 2,$(words $(1)),$(1))) $(firstword $(1)))

stage-slack-table: stage-slack
	test -n "$(STAGE_SLACK_COMMIT)" -a -n "$(STAGE_SLACK_RUN)" || \
	  { echo "stage-slack-table: give STAGE_SLACK_COMMIT and STAGE_SLACK_RUN of the layout"; exit 1; }
	python3 flow/check_stage_slack.py --period $(STAGE_SLACK_PERIOD) $(STAGE_SLACK_LOG) \
	  --table $(STAGE_SLACK_TABLE) --commit $(STAGE_SLACK_COMMIT) --run $(STAGE_SLACK_RUN) \
	  --command "make stage-slack-table $(strip $(call reverse_words,$(MAKEOVERRIDES)))"

# ----------------------------------------------------------------------------
# Clock network slew
# ----------------------------------------------------------------------------

# Every pin of both clock networks against the clock-path limit of the mode's
# constraints, one session a corner and mode, so make -j runs them side by
# side.
CLOCK_SLEW_CORNERS   = ss ff
CLOCK_SLEW_MODES     = func shift
CLOCK_SLEW_SDC_func  = $(abspath constraints/func.sdc)
CLOCK_SLEW_SDC_shift = $(abspath constraints/shift.sdc)
CLOCK_SLEW_SESSIONS  = $(foreach corner,$(CLOCK_SLEW_CORNERS),$(foreach mode,$(CLOCK_SLEW_MODES),clock-slew-$(corner)-$(mode)))
clock_slew_log       = $(OWN_CHECKS_DIR)/6_final_clock_slew_$(1).log

# Session at corner $(1) and mode $(2) with constraints $(3), logged to $(4)
clock_slew = libraries=$$($(LAYOUT_FLOW) print-$(TIMING_LIBRARIES_$(1)) | sed 's/^[A-Z_]*: //'); \
  lefs=$$($(LAYOUT_FLOW) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //' | paste -sd' '); \
  test -n "$$libraries" || { echo "clock-slew: no libraries for corner $(1)"; exit 1; }; \
  CLOCK_SLEW_CORNER=$(1) CLOCK_SLEW_MODE=$(2) CLOCK_SLEW_LIBS="$$libraries" CLOCK_SLEW_LEFS="$$lefs" \
  CLOCK_SLEW_DEF=$(LAYOUT_RESULTS)/6_final.def CLOCK_SLEW_SPEF=$(LAYOUT_SPEF) CLOCK_SLEW_SDC=$(3) \
    openroad -threads $(OWN_CHECKS_THREADS) -no_init -exit $(abspath flow/scripts/clock_slew.tcl) > $(4) 2>&1

# Two sessions side by side, about 10 GB each
CLOCK_SLEW_JOBS ?= 2

clock-slew-check:
	$(MAKE) --no-print-directory -j $(CLOCK_SLEW_JOBS) $(CLOCK_SLEW_SESSIONS)
	python3 flow/check_clock_slew.py $(foreach session,$(CLOCK_SLEW_SESSIONS),\
	  $(call clock_slew_log,$(subst -,_,$(session:clock-slew-%=%))))

$(CLOCK_SLEW_SESSIONS): clock-slew-%: $(LAYOUT_SPEF)
	mkdir -p $(OWN_CHECKS_DIR)
	log=$(call clock_slew_log,$(subst -,_,$*)); \
	$(call clock_slew,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(CLOCK_SLEW_SDC_$(word 2,$(subst -, ,$*))),$$log) \
	  || { grep -E '^(limit|pins|worst|over|FAIL|clock-slew) ' $$log | head -30; tail -3 $$log; exit 1; }; \
	grep -E '^(pins|worst|clock-slew) ' $$log

# The same session on the functional constraints with a 20 ps clock-path
# limit, well under the routed tree's slews, must fail on pins over it.
CLOCK_SLEW_FAULT_SDC ?= $(abspath tests/clock_slew/tight.sdc)

clock-slew-check-fault: $(LAYOUT_SPEF)
	mkdir -p $(OWN_CHECKS_DIR)
	log=$(call clock_slew_log,fault); \
	if $(call clock_slew,ss,func,$(CLOCK_SLEW_FAULT_SDC),$$log); then \
	  echo "clock-slew-check-fault: the check passed a 20 ps limit"; exit 1; fi; \
	grep -E '^(limit|pins|worst|FAIL|clock-slew) ' $$log; \
	grep '^over ' $$log | head -5; \
	grep -q '^over ' $$log || { echo "clock-slew-check-fault: the check failed with no pin over the limit"; exit 1; }
	@echo "clock-slew-check-fault: the check failed on the tight limit, as it must"

# ----------------------------------------------------------------------------
# Global route overflow picture (needs Python's pillow)
# ----------------------------------------------------------------------------

CONGESTION_REPORT ?= $(LAYOUT_DIR)/reports/asap7/stayla_dsl/base/congestion.rpt
CONGESTION_IMAGE  ?= build/congestion.png
CONGESTION_TITLE  ?= global route overflow

congestion-picture:
	python3 flow/congestion_map.py --def $(LAYOUT_RESULTS)/3_place.def $(addprefix --lef ,$(OWN_CHECKS_LEFS)) \
	  --congestion $(CONGESTION_REPORT) --title "$(CONGESTION_TITLE)" $(CONGESTION_IMAGE)

# ----------------------------------------------------------------------------
# Macros, units and clock tree picture (needs Python's pillow)
# ----------------------------------------------------------------------------

# A DEF written after clock tree synthesis has no clock wires, so its clock
# nets are drawn from driver to loads.
FLOORPLAN_DEF   ?= $(LAYOUT_RESULTS)/6_final.def
FLOORPLAN_IMAGE ?= doc/layout.png

floorplan-picture:
	python3 flow/floorplan_picture.py --def $(FLOORPLAN_DEF) $(addprefix --lef ,$(OWN_CHECKS_LEFS)) $(FLOORPLAN_IMAGE)

# ----------------------------------------------------------------------------
# Listed misses of the timing model check
# ----------------------------------------------------------------------------

# A failure that the list does not hold, and a check log without its summary
# line, must both fail.
handoff-known-fault:
	if python3 flow/handoff_known.py --log tests/handoff/unlisted_check.log \
	  --known flow/handoff_known.txt --status 1 > /dev/null; then \
	  echo "handoff-known-fault: an unlisted port failure passed"; exit 1; fi
	if head -1 tests/handoff/unlisted_check.log | python3 flow/handoff_known.py --log /dev/stdin \
	  --known flow/handoff_known.txt --status 1 > /dev/null; then \
	  echo "handoff-known-fault: a log without its summary passed"; exit 1; fi
	@echo "handoff-known-fault: the check failed on both bad logs, as it must"
