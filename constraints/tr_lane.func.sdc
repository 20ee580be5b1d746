source /opt/signoff/sdc.tcl

# CLK_SMP
create_clock -name clk_smp -period 1000 [get_ports clk_smp]
set_clock_uncertainty -setup 30 [get_clocks clk_smp]
set_clock_uncertainty -hold 8 [get_clocks clk_smp]

# CLK_DET
# Defined on the select cell after the divider flop, so that its latency is traced from clk_smp through the divider.
create_generated_clock -name clk_det -source [get_ports clk_smp] -master_clock clk_smp \
    -divide_by 2 [get_pins u_clocks.u_det_mux.u_mux/Y]
set_clock_uncertainty -setup 60 [get_clocks clk_det]
set_clock_uncertainty -hold 8 [get_clocks clk_det]

# CLK_LOOP
# Defined on the select cell after the divider flop, like clk_det.
create_generated_clock -name clk_loop -source [get_ports clk_smp] -master_clock clk_smp \
    -divide_by 4 [get_pins u_clocks.u_loop_mux.u_mux/Y]
set_clock_uncertainty -setup 120 [get_clocks clk_loop]
set_clock_uncertainty -hold 8 [get_clocks clk_loop]

# MODE
# The clock selects pass the dividers in functional mode. The chip's test controller holds
# scan_en low in this mode, so it has no budget here. The scan flops' checks at their scan inputs carry no
# condition in the cell library, so the scan paths keep their checks in this mode as well.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

# SAMPLES IN
set smp [at_mean_arrival clk_smp]
set sample_inputs [get_ports {smp_in_data[*] smp_in_valid}]
set_input_delay {*}$smp -max 250 $sample_inputs
set_input_delay {*}$smp -min 0 $sample_inputs

# BINS
# The top launches the bins from clk_smp registers on edges where no divided clock rises, so they are timed
# from clk_smp into the lane's clk_det, one clk_smp period.
set bin_inputs [get_ports {bin_data[*] bin_valid}]
set_input_delay {*}$smp -max 500 $bin_inputs
set_input_delay {*}$smp -min 0 $bin_inputs

# CONTEXT AND BURSTS
set context_inputs [get_ports {ctx_data[*] ctx_valid ctx_index[*] burst_start burst_end}]
set_input_delay {*}$smp -max 250 $context_inputs
set_input_delay {*}$smp -min 0 $context_inputs

# CONTROL
set control_inputs [get_ports {div_start rst_n}]
set_input_delay {*}$smp -max 400 $control_inputs
set_input_delay {*}$smp -min 0 $control_inputs

# SCAN CHAINS
set_input_delay {*}$smp -max 250 [get_ports {scan_in[*]}]
set_input_delay {*}$smp -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$smp -max 200 [get_ports {scan_out[*]}]
set_output_delay {*}$smp -min 0 [get_ports {scan_out[*]}]

# STATE AND STATUS
set status_outputs [get_ports {state_data[*] state_valid div_phase[*] status[*]}]
set_output_delay {*}$smp -max 200 $status_outputs
set_output_delay {*}$smp -min 0 $status_outputs

# SAMPLES OUT
set sample_outputs [get_ports {smp_out_data[*] smp_out_valid}]
set_output_delay {*}$smp -max 200 $sample_outputs
set_output_delay {*}$smp -min 0 $sample_outputs
