# ============================================================================
# ports_core.sdc: match and deparser interfaces on core_clk
# ============================================================================

set core_outside [at_mean_arrival core_clk]

# West: hit, nxt and handle ports
set west_inputs  [get_ports {hit_valid hit_table[*] hit_index[*] hit_handle[*] hit_hdr[*] hnd_take}]
set west_outputs [get_ports {hit_ready nxt_* hnd_valid hnd_id[*]}]
set_input_delay  {*}$core_outside -max 400 $west_inputs
set_input_delay  {*}$core_outside -min 0   $west_inputs
set_output_delay {*}$core_outside -max 400 $west_outputs
set_output_delay {*}$core_outside -min 0   $west_outputs

# East: deparser ports
set east_inputs  [get_ports dp_stop]
set east_outputs [get_ports {dp_valid dp_handle[*] dp_hdr[*] dp_drop dp_port[*] dp_group[*] dp_queue[*]}]
set_input_delay  {*}$core_outside -max 500 $east_inputs
set_input_delay  {*}$core_outside -min 0   $east_inputs
set_output_delay {*}$core_outside -max 500 $east_outputs
set_output_delay {*}$core_outside -min 0   $east_outputs
