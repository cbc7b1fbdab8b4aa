# ============================================================================
# reg_port.sdc : register port budgets against clk_reg
# ============================================================================

set outside [at_mean_arrival clk_reg]

set_input_delay  {*}$outside -max 2500 [get_ports reg_* -filter "direction == input"]
set_input_delay  {*}$outside -min 0    [get_ports reg_* -filter "direction == input"]

set_output_delay {*}$outside -max 2500 [get_ports reg_* -filter "direction == output"]
set_output_delay {*}$outside -min 0    [get_ports reg_* -filter "direction == output"]
