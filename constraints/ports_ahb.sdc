# ============================================================================
# ports_ahb.sdc: AHB-Lite slave on ahb_hclk
# ============================================================================

set ahb_outside [at_mean_arrival ahb_hclk]

set ahb_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*]
                            ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay  {*}$ahb_outside -max 1800 $ahb_inputs
set_input_delay  {*}$ahb_outside -min 0    $ahb_inputs
set_output_delay {*}$ahb_outside -max 1800 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0    $ahb_outputs
