# times in ps, capacitance in fF

# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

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

# scan, west
set scan_in [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 $scan_in
set_input_delay {*}$outside -max 4000 $scan_in
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]

# functional ports, held to the tester's budget while shifting
set other_in [get_ports {pix_tdata[*] pix_tvalid pix_tlast pix_tuser[*] req_tready seam_tready
    cfg_in_data[*] cfg_in_sop cfg_in_valid cfg_out_ready rst_n cfg_rst_n}]
set_input_delay {*}$outside -min 0 $other_in
set_input_delay {*}$outside -max 4000 $other_in
set other_out [get_ports {pix_tready req_tdata[*] req_tvalid seam_tdata[*] seam_tvalid seam_tlast
    cfg_in_ready cfg_out_data[*] cfg_out_sop cfg_out_valid}]
set_output_delay {*}$outside -min 0 $other_out
set_output_delay {*}$outside -max 4000 $other_out
