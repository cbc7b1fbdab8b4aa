# ============================================================================
# boundary.sdc : port drivers, port loads and on-chip variation
# ============================================================================

# Port drivers
# The neighbouring blocks drive every input, clocks included, through a BUFx4.
# The integration views are written without them (handoff.sdc sets
# without_port_drivers), because a timing model would count the clock
# driver into every arc and the parent times its own drivers.
if {![info exists without_port_drivers] || !$without_port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Port loads
# An input of a BUFx4 at the neighbour and a short abutment wire.
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take a wider derate.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells
