# ============================================================================
# pixel.sdc : pixel stream budgets against clk_core
# ============================================================================

set outside [at_mean_arrival clk_core]

set_input_delay  {*}$outside -max 270 [get_ports pix_* -filter "direction == input"]
set_input_delay  {*}$outside -min 0   [get_ports pix_* -filter "direction == input"]

set_output_delay {*}$outside -max 270 [get_ports pix_* -filter "direction == output"]
set_output_delay {*}$outside -min 0   [get_ports pix_* -filter "direction == output"]
