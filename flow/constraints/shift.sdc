source /opt/signoff/sdc.tcl

create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

# every scan flop takes its scan input while shifting
set_case_analysis 1 [get_ports scan_en]

# the tester holds the compute reset inactive while it shifts, so rst_n, whose path to the synchroniser is
# bounded to one compute period in service, is no path here
set_case_analysis 1 [get_ports rst_n]

source [file join [file dirname [info script]] common.sdc]

set compute [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]
set budget [expr {0.4 * [get_property [get_clocks clk] period]}]

# compute domain, chains 0 to 7
set compute_inputs [get_ports {rst_n tx_i[*] tx_q[*] tx_valid cap_trigger obs_i[*] obs_q[*] obs_valid scan_en
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set compute_outputs [get_ports {pd_i[*] pd_q[*] pd_valid
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$compute -max $budget $compute_inputs
set_input_delay {*}$compute -min 0 $compute_inputs
set_output_delay {*}$compute -max $budget $compute_outputs
set_output_delay {*}$compute -min 0 $compute_outputs

# fabric domain, chain 8
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn scan_in[8]}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq scan_out[8]}]
set_input_delay {*}$fabric -max $budget $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max $budget $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs
