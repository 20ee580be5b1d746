source /opt/signoff/sdc.tcl

# SCAN_CLK
# In shift the lane is clocked through its clk_smp port, and the clock selects pass that port to every register.
create_clock -name scan_clk -period 10000 [get_ports clk_smp]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# MODE
# In shift, scan_mode routes clk_smp past the dividers and scan_en selects the scan input of every flop.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

# SCAN CHAINS
set scan [at_mean_arrival scan_clk]
set_input_delay {*}$scan -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$scan -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan -min 0 [get_ports {scan_out[*]}]

# OTHER PORTS
set other_inputs [get_ports {smp_in_data[*] smp_in_valid bin_data[*] bin_valid ctx_data[*] ctx_valid ctx_index[*]
    burst_start burst_end div_start rst_n}]
set_input_delay {*}$scan -max 2000 $other_inputs
set_input_delay {*}$scan -min 0 $other_inputs
set other_outputs [get_ports {state_data[*] state_valid div_phase[*] status[*] smp_out_data[*] smp_out_valid}]
set_output_delay {*}$scan -max 2000 $other_outputs
set_output_delay {*}$scan -min 0 $other_outputs
