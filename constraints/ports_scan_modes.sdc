# ============================================================================
# ports_scan_modes.sdc: functional ports at the test budget
# ============================================================================

# Each interface is timed against the shift clock of the register group that
# holds its boundary registers. The functional clock ports carry no clock in
# these modes and take the budget of their register groups.
set test_budget 5000
foreach {clock ports} {
    shift_clk0 {hit_valid hit_ready hit_table[*] hit_index[*] hit_handle[*] hit_hdr[*]
                hnd_valid hnd_id[*] hnd_take nxt_valid nxt_table[*] nxt_handle[*] core_clk}
    shift_clk2 {nxt_meta[*] nxt_hdr[*]}
    shift_clk3 {dp_valid dp_handle[*] dp_hdr[*] dp_drop dp_port[*] dp_group[*] dp_queue[*] dp_stop
                ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*]
                ahb_hprot[*] ahb_hwdata[*] ahb_hready ahb_hreadyout ahb_hresp ahb_hrdata[*] ahb_hclk}
} {
    set outside [at_mean_arrival $clock]
    foreach port [get_ports $ports] {
        if {[get_property $port direction] eq "input"} {
            set_input_delay  {*}$outside -max $test_budget $port
            set_input_delay  {*}$outside -min 0            $port
        } else {
            set_output_delay {*}$outside -max $test_budget $port
            set_output_delay {*}$outside -min 0            $port
        }
    }
}
