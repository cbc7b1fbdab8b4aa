# ============================================================================
# config.mk : layout settings for stayla_dsl on ASAP7
# ============================================================================

LAYOUT_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/scripts

# ---------------------------------------------------------------------------
# Design and libraries
# ---------------------------------------------------------------------------
export PLATFORM         = asap7
export DESIGN_NAME      = stayla_dsl
export DESIGN_NICKNAME  = stayla_dsl

export ASAP7_USE_VT     = LVT RVT SLVT
export CORNER           = WC
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                          $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# The SRAMs have a typical view only, so it serves both corners.
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform sets this list after the design's settings, so it is forced
# here. DFFHQx4 has no scan twin with Q.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
export FLOORPLAN_UTILIZATION = 0.63
export FLOORPLAN_ASPECT      = 4
export FLOORPLAN_MARGIN      = 2.16
# Outline fixed at RTL freeze (RTL of commit 23704ee): the die and core that
# floorplan.tcl sized for that netlist at the settings above. The script now
# only reports utilization and aspect against them.
export DIE_AREA              = 0 0 549.504 140.670
export CORE_AREA             = 2.160 2.160 547.344 138.510
export PRE_FLOORPLAN_TCL     = $(LAYOUT_SCRIPTS)/floorplan.tcl
export POST_FLOORPLAN_TCL    = $(LAYOUT_SCRIPTS)/scan_swap.tcl

export MACRO_PLACEMENT_TCL   = $(LAYOUT_SCRIPTS)/macro_place.tcl
export MACRO_PLACE_HALO      = 1.5 1.5
export MACRO_ROWS_HALO_X     = 1.5
export MACRO_ROWS_HALO_Y     = 1.5

export PDN_TCL               = $(LAYOUT_SCRIPTS)/pdn.tcl

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LAYOUT_SCRIPTS)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(LAYOUT_SCRIPTS)/pins.tcl
export PLACE_DENSITY                 = 0.55
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
# The placer swells cells until routing demand meets this share of capacity.
# At the default of 1.0 global routing left 40 to 60 gcell edges one track
# over in the band and at the bank pin edges, at 0.9 about 25, at 0.8 about
# 20 (run r10).
export GLOBAL_PLACEMENT_ARGS         = -routability_target_rc_metric 0.8

# Spare cells by unit region after global placement, their flops linked
# into the clk_core chains. About 1% of the placed cells: one group for
# every 2,500 of a unit's cells, and four a bank at its overflow taps.
export POST_GLOBAL_PLACE_TCL         = $(LAYOUT_SCRIPTS)/global_place_post.tcl
export SPARE_CHAIN_COUNT             = 15
export SPARE_CELLS_PER_GROUP         = 2500
export SPARE_TIE_FANOUT              = 24
export SPARE_CLOCK_NET               = clk_core

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# Port budgets count from the built tree, so the constraints are read again
# after it and the repair runs in the hook.
export SKIP_CTS_REPAIR_TIMING = 1
# The constraints' clock-path transition limit is left out of every stage.
# The tree builder takes it as its aim at the registers, which gave a tree of
# 514 to 540 ps with 2,848 hold buffers, and the repairs before the tree
# chose other cells with it loaded (run r12). The tree built to the
# libraries' aim meets the limit, and make clock-slew-check measures it.
export LAYOUT_NO_CLOCK_TRANSITION = 1
export LAYOUT_SDC_FILE        = $(abspath $(SDC_FILE))
export PRE_CTS_TCL            = $(LAYOUT_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL           = $(LAYOUT_SCRIPTS)/cts_post.tcl
# The tree builder spends skew on setup unless bounded, and hold repair then
# pays for it at the fast corner.
export CTS_ARGS               = -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
                                -max_skew 30 -repair_clock_nets
# Times in ps, the kit's unit. The margin covers the hold that an end loses
# between the repair after global route and the routed block as sign-off
# times it (make layout-hold-drift): at most 11.6 ps on the layout of run
# r08 and 10.1 ps on that of run r10, 5 to 6 ps at the 1st percentile.
export HOLD_SLACK_MARGIN      = 12
# Added for the pixel inputs alone, whose routed fast hold ended 14 ps below
# the repair's view in the first layout with spare cells (run r16).
export PIXEL_HOLD_MARGIN      = 10
# Hold repair pads only the ends that miss the margin, after the tree and at
# global route (grt_pre.tcl).
export HOLD_REPAIR_ARGS       = -hold_missed_only

# SRAM clocks lead the register leaves at the slow corner (ps).
export SRAM_CLOCK_LEAD        = 60
# Slew at a clock input, estimated after the tree, above which its driver is
# made stronger (ps): the 80 ps clock-path limit less the 11.6 ps that
# routing added at the worst trunk input in run r16, rounded down.
export CLOCK_SLEW_AIM         = 65
export SRAM_CLOCK_TAP_BUFFER  = BUFx12_ASAP7_75t_L
export SRAM_CLOCK_BUFFER      = BUFx8_ASAP7_75t_L

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL   = $(LAYOUT_SCRIPTS)/grt_pre.tcl
# Setup margin of the repair after global route (ps), the gap between its
# estimate and the routed slack at SS in the first layout of release 1.3.1
export GRT_SETUP_MARGIN       = 12
# Slew limit at every pin (ps), the cells' default_max_transition, and the
# percent of it kept in hand by the repair after global route
export PIN_SLEW_LIMIT         = 320
export GRT_SLEW_MARGIN        = 25

# ---------------------------------------------------------------------------
# Final report
# ---------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL   = $(LAYOUT_SCRIPTS)/final_report_pre.tcl
