source /opt/signoff/sdc.tcl

# CLK_SMP
create_clock -name clk_smp -period 1000 [get_ports clk_smp]
set_clock_uncertainty -setup 30 [get_clocks clk_smp]
set_clock_uncertainty -hold 8 [get_clocks clk_smp]

# CLK_DET
# Defined on the select cell after the top's divider flop, so that its latency is traced from clk_smp through
# the divider.
create_generated_clock -name clk_det -source [get_ports clk_smp] -master_clock clk_smp \
    -divide_by 2 [get_pins u_clocks.u_det_mux.u_mux/Y]
set_clock_uncertainty -setup 60 [get_clocks clk_det]
set_clock_uncertainty -hold 8 [get_clocks clk_det]

# HCLK
create_clock -name hclk -period 5000 [get_ports hclk]
set_clock_uncertainty -setup 150 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# MODE
# In functional mode the clock selects pass clk_smp, hclk and the divider. The chip's test controller holds
# scan_en low in this mode, so it has no budget here. The scan flops' checks at their scan inputs carry no
# condition in the cell library, so the scan paths keep their checks in this mode as well.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM models have a typical view only, so they carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_32x46 */fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_32x46 */fakeram_256x128 */fakeram_256x64}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

# SAMPLES IN
set smp [at_mean_arrival clk_smp]
set sample_inputs [get_ports {smp_in_data[*] smp_in_valid}]
set_input_delay {*}$smp -max 500 $sample_inputs
set_input_delay {*}$smp -min 0 $sample_inputs

# BINS IN
set bin_inputs [get_ports {bin_in_data[*] bin_in_valid}]
set_input_delay {*}$smp -max 450 $bin_inputs
set_input_delay {*}$smp -min 0 $bin_inputs

# SAMPLES OUT
set sample_outputs [get_ports {smp_out_data[*] smp_out_valid[*]}]
set_output_delay {*}$smp -max 450 $sample_outputs
set_output_delay {*}$smp -min 0 $sample_outputs

# BURST MAP
set bmap_inputs [get_ports {bmap_data[*] bmap_valid}]
set_input_delay {*}$smp -max 400 $bmap_inputs
set_input_delay {*}$smp -min 0 $bmap_inputs
set_output_delay {*}$smp -max 400 [get_ports bmap_ready]
set_output_delay {*}$smp -min 0 [get_ports bmap_ready]

# SCAN PORTS
set_input_delay {*}$smp -max 200 [get_ports {scan_in[*]}]
set_input_delay {*}$smp -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$smp -max 200 [get_ports {scan_out[*]}]
set_output_delay {*}$smp -min 0 [get_ports {scan_out[*]}]

# CORE RESET
# rst_n is asynchronous and reaches only its reset synchronizers in clk_smp and hclk. The bound keeps its wires
# short without a hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizers take the release on their own clocks, so no hold relation exists at the port.
set_false_path -hold -from [get_ports rst_n]

# AHB-LITE
set bus [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*]
    ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$bus -max 2200 $ahb_inputs
set_input_delay {*}$bus -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_output_delay {*}$bus -max 2000 $ahb_outputs
set_output_delay {*}$bus -min 0 $ahb_outputs

# BUS RESET
# The bus master releases hresetn on an hclk edge, so the hclk logic takes the pin as its synchronous reset and
# it is timed with the other AHB-Lite inputs.
set_input_delay {*}$bus -max 2200 [get_ports hresetn]
set_input_delay {*}$bus -min 0 [get_ports hresetn]
set hreset_synchronizer [get_cells u_clocks.u_smp_hreset.stage*]
# Into clk_smp the pin reaches only the reset synchronizer, which clears asynchronously and releases on its own
# clock. The bound counts from the hclk edge at the registers' mean arrival, like the bus budget, so it allows
# the 2.2 ns outside, 1 ns of hclk latency and one clk_smp period for the wire inside.
set_max_delay 4200 -ignore_clock_latency -from [get_ports hresetn] -to $hreset_synchronizer
# The synchronizer's second stage takes the release on clk_smp, so no hold relation to hclk exists there.
set_false_path -hold -from [get_ports hresetn] -to $hreset_synchronizer

# HCLK TO CLK_SMP
# hclk is asynchronous to clk_smp. The request toggle is synchronized in clk_smp, and the staging registers
# it qualifies are held until the acknowledge returns, so one clk_smp period bounds their skew.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_smp]
# The synchronizers and the held staging data make hold across this crossing meaningless.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_smp]

# CLK_SMP TO HCLK
# The acknowledge toggle is synchronized in hclk, and the read data it qualifies is held until the next request,
# so one clk_smp period bounds their skew as well.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks hclk]
# As above, synchronized or held data has no hold relation across the crossing.
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks hclk]
