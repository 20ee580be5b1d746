source /opt/signoff/sdc.tcl

# SCAN_CLK
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# MODE
# Shift mode: scan_mode puts scan_clk on the clk_smp and hclk roots and past the divider, and scan_en selects
# the scan input of every flop.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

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

# SCAN CHAINS
set scan [at_mean_arrival scan_clk]
set_input_delay {*}$scan -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$scan -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan -min 0 [get_ports {scan_out[*]}]

# SRAMS
# Every SRAM wrapper gates ce_in and we_in with scan_mode, so the case analysis above holds them at 0 and
# every SRAM is deselected in shift. A deselected SRAM ignores its address and data, so hold at addr_in and
# wd_in is left out. The scan shift simulation asserts in every shift cycle that each SRAM's ce_in and we_in
# are low while scan_mode is high (sim/scan/shift_check.vh).
set sram_inputs [get_pins {*u_macro/addr_in[*] *u_macro/wd_in[*]}]
set_false_path -hold -to $sram_inputs

# OTHER PORTS
# In shift the resets pass their synchronizers, so rst_n and hresetn are timed as plain inputs on scan_clk.
set other_inputs [get_ports {smp_in_data[*] smp_in_valid bin_in_data[*] bin_in_valid bmap_data[*] bmap_valid
    ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*]
    ahb_hready rst_n hresetn}]
set_input_delay {*}$scan -max 2000 $other_inputs
set_input_delay {*}$scan -min 0 $other_inputs
set other_outputs [get_ports {smp_out_data[*] smp_out_valid[*] bmap_ready ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_output_delay {*}$scan -max 2000 $other_outputs
set_output_delay {*}$scan -min 0 $other_outputs
