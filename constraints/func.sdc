# times in ps, capacitance in fF

# clock: the period is the grade's, 1111 ps for the 900 MHz grade and 1250 ps for the 800 MHz part
# (plan, Clock and constraints); the flow and each sign-off configuration set CLK_PERIOD_PS
if {![info exists ::env(CLK_PERIOD_PS)] || ![string is double -strict $::env(CLK_PERIOD_PS)]} {
    error "func.sdc: CLK_PERIOD_PS is not set to a period in ps"
}
create_clock -name clk -period $::env(CLK_PERIOD_PS) [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# scan enable is held off in func, and shift.sdc times it as a free input
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM views are typical only, so their delays get twice the cell derate
set sram_cells [get_lib_cells {*/fakeram_* */fakeregfile_*}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# pixel stream, west
set pix_in [get_ports {pix_tdata[*] pix_tvalid pix_tlast pix_tuser[*]}]
set_input_delay {*}$outside -min 0 $pix_in
set_input_delay {*}$outside -max 500 $pix_in
set_output_delay {*}$outside -min 0 [get_ports pix_tready]
set_output_delay {*}$outside -max 500 [get_ports pix_tready]

# corridor requests, west
set req_out [get_ports {req_tdata[*] req_tvalid}]
set_output_delay {*}$outside -min 0 $req_out
set_output_delay {*}$outside -max 680 $req_out
set_input_delay {*}$outside -min 0 [get_ports req_tready]
set_input_delay {*}$outside -max 680 [get_ports req_tready]

# seam output, east
set seam_out [get_ports {seam_tdata[*] seam_tvalid seam_tlast}]
set_output_delay {*}$outside -min 0 $seam_out
set_output_delay {*}$outside -max 625 $seam_out
set_input_delay {*}$outside -min 0 [get_ports seam_tready]
set_input_delay {*}$outside -max 625 [get_ports seam_tready]

# configuration chain in, south
set cfg_in [get_ports {cfg_in_data[*] cfg_in_sop cfg_in_valid}]
set_input_delay {*}$outside -min 0 $cfg_in
set_input_delay {*}$outside -max 440 $cfg_in
set_output_delay {*}$outside -min 0 [get_ports cfg_in_ready]
set_output_delay {*}$outside -max 440 [get_ports cfg_in_ready]

# configuration chain out, north
set cfg_out [get_ports {cfg_out_data[*] cfg_out_sop cfg_out_valid}]
set_output_delay {*}$outside -min 0 $cfg_out
set_output_delay {*}$outside -max 440 $cfg_out
set_input_delay {*}$outside -min 0 [get_ports cfg_out_ready]
set_input_delay {*}$outside -max 440 [get_ports cfg_out_ready]

# resets
set resets [get_ports {rst_n cfg_rst_n}]
set_input_delay {*}$outside -min 0 $resets
set_input_delay {*}$outside -max 440 $resets

# scan
set scan_in [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 $scan_in
set_input_delay {*}$outside -max 440 $scan_in
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 440 [get_ports {scan_out[*]}]
