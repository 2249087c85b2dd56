set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# clock-path slew: the specification's 60 ps at register clock pins at TT is 63 ps at SS, where the slew at the
# far end of a leaf wire is 1.06 times that at TT
set_max_transition -clock_path 63 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the macros have a typical view only, so they take twice the derate of the cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# outside drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# rst_n is asynchronous and enters a two-flop synchroniser, so its path to the first stage is bounded to one
# compute period and has no hold check
set_max_delay -ignore_clock_latency 941 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# clk and hclk are asynchronous. Only the bridge's held payload, its request and acknowledge, irq and the
# registered hresetn cross, each into a synchroniser or a register that a synchronised handshake enables,
# so each crossing is bounded to one compute period and has no hold check
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency 941 -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
