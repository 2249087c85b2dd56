source /opt/signoff/sdc.tcl

create_clock -name clk -period 941 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]

# scan shift is off in service
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

set compute [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# transmit and capture trigger
set transmit [get_ports {tx_i[*] tx_q[*] tx_valid cap_trigger}]
set_input_delay {*}$compute -max 424 $transmit
set_input_delay {*}$compute -min 0 $transmit

# observation
set observation [get_ports {obs_i[*] obs_q[*] obs_valid}]
set_input_delay {*}$compute -max 376 $observation
set_input_delay {*}$compute -min 0 $observation

# predistorted out
set predistorted [get_ports {pd_i[*] pd_q[*] pd_valid}]
set_output_delay {*}$compute -max 470 $predistorted
set_output_delay {*}$compute -min 0 $predistorted

# ahb-lite, hresetn and irq
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq}]
set_input_delay {*}$fabric -max 1000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 1000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# rst_n and the scan ports, 40% of their clock's period
set compute_budget [expr {0.4 * [get_property [get_clocks clk] period]}]
set compute_test_inputs [get_ports {rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set compute_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$compute -max $compute_budget $compute_test_inputs
set_input_delay {*}$compute -min 0 $compute_test_inputs
set_output_delay {*}$compute -max $compute_budget $compute_scan_outputs
set_output_delay {*}$compute -min 0 $compute_scan_outputs

set fabric_budget [expr {0.4 * [get_property [get_clocks hclk] period]}]
set_input_delay {*}$fabric -max $fabric_budget [get_ports {scan_in[8]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric -max $fabric_budget [get_ports {scan_out[8]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[8]}]
