# ============================================================================
# scan.sdc : scan chain ports
# ============================================================================

# Every scan port gets a quarter of its chain's clock period in each mode,
# 2.5 ns at the shift rate. The scan inputs of the flops are timed in
# functional mode too, so the chains must start and end near the west edge.

# Chains 0 to 14, clk_core flops
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}

set budget  [expr {0.25 * [get_property [get_clocks clk_core] period]}]
set outside [at_mean_arrival clk_core]

set_input_delay  {*}$outside -max $budget $core_scan_in
set_input_delay  {*}$outside -min 0       $core_scan_in
set_output_delay {*}$outside -max $budget $core_scan_out
set_output_delay {*}$outside -min 0       $core_scan_out

# Chain 15, clk_reg flops
set budget  [expr {0.25 * [get_property [get_clocks clk_reg] period]}]
set outside [at_mean_arrival clk_reg]

set_input_delay  {*}$outside -max $budget [get_ports {scan_in[15]}]
set_input_delay  {*}$outside -min 0       [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0       [get_ports {scan_out[15]}]
