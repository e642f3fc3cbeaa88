# the surviving mutants, each as one edit of one RTL file: MUTANT_FILE_name and MUTANT_EDIT_name (sed)

SURVIVOR_MUTANTS := line0_write_gate lines_flush_early line1_read_always pad_cost lane45_distance_bit1 v2_out_step2 \
    frames_bit4 queue_valid_once lane_gate_enable line0_write_unvalid frame_last_corridor trace_init_space \
    lane_gate_reset lane1_offset_bit2 line2_read_always lines_reset_lost frame_last_row h2_row_free queue_address_bit1 \
    first_corridor lane_fetch_launch lane_coarse_launch h2_row_inverted \
    frame_last_held first_value11_bit4 lane_gate_test lane60_penalty_bit9 first_value3_bit7 lane48_distance_bit2 \
    v2_out_inverted

# seed 14
MUTANT_FILE_line0_write_gate := rtl/sfe_sram_64x64_2p.sv
MUTANT_EDIT_line0_write_gate := 26s/\.enable(wr_en)/.enable(1'b1)/
MUTANT_FILE_lines_flush_early := rtl/sfe_frame_ctrl.sv
MUTANT_EDIT_lines_flush_early := 130s/phase == FLUSH \&\& store_done/phase == FLUSH \&\& 1'b1/
MUTANT_FILE_line1_read_always := rtl/ningaui_sfe.sv
MUTANT_EDIT_line1_read_always := 278s/= \(.*\);/= (\1) | 3'b010;/
MUTANT_FILE_pad_cost := rtl/sfe_cost.sv
MUTANT_EDIT_pad_cost := 60s/8'd255/8'd223/
MUTANT_FILE_v2_out_step2 := rtl/sfe_pyramid.sv
MUTANT_EDIT_v2_out_step2 := 398s/v2_step == 2'd3/v2_step == 2'd2/
MUTANT_FILE_lane45_distance_bit1 := rtl/sfe_lane.sv
MUTANT_EDIT_lane45_distance_bit1 := 40s/7'(-distance)/7'(-(distance | ((INDEX == 45) ? 10'sd2 : 10'sd0)))/

# seed 19
MUTANT_FILE_frames_bit4 := rtl/sfe_frame_ctrl.sv
MUTANT_EDIT_frames_bit4 := 162s/stat_frames + 16'd1/(stat_frames \& ~16'h0010) + 16'd1/
MUTANT_FILE_queue_valid_once := rtl/sfe_bank_store.sv
MUTANT_EDIT_queue_valid_once := 103s/(queue_valid \& ~queue_go)/(1'b0 \& ~queue_go)/
MUTANT_FILE_lane_gate_enable := rtl/ningaui_sfe.sv
MUTANT_EDIT_lane_gate_enable := 272s/\.enable(lane_clock_enable)/.enable(1'b1)/
MUTANT_FILE_line0_write_unvalid := rtl/sfe_pyramid.sv
MUTANT_EDIT_line0_write_unvalid := 136s/= h1_valid \&/= 1'b1 \&/
MUTANT_FILE_frame_last_corridor := rtl/sfe_pixel_in.sv
MUTANT_EDIT_frame_last_corridor := 200s/phase != PHASE_CORRIDOR \&\&/1'b1 \&\&/
MUTANT_FILE_trace_init_space := rtl/sfe_backtrack.sv
MUTANT_EDIT_trace_init_space := 231s/(~fine_level | seam_space)/(1'b0 | seam_space)/

# seed 22
MUTANT_FILE_lane_gate_reset := rtl/sfe_frame_ctrl.sv
MUTANT_EDIT_lane_gate_reset := 177s/lane_active | rst/lane_active | 1'b1/
MUTANT_FILE_lane1_offset_bit2 := rtl/sfe_lane.sv
MUTANT_EDIT_lane1_offset_bit2 := 39s/signed'(offset)/signed'(offset | ((INDEX == 1) ? 8'd4 : 8'd0))/
MUTANT_FILE_line2_read_always := rtl/ningaui_sfe.sv
MUTANT_EDIT_line2_read_always := 278s/= \(.*\);/= (\1) | 3'b100;/
MUTANT_FILE_lines_reset_lost := rtl/sfe_frame_ctrl.sv
MUTANT_EDIT_lines_reset_lost := 128s/if (rst)/if (1'b0)/
MUTANT_FILE_frame_last_row := rtl/sfe_pixel_in.sv
MUTANT_EDIT_frame_last_row := 200s/phase != PHASE_CORRIDOR \&\& row_end \&\&/1'b1 \&\&/
MUTANT_FILE_h2_row_free := rtl/sfe_pyramid.sv
MUTANT_EDIT_h2_row_free := 288s/.*/    end h2_row <= window1_row; if (fire1) begin/
MUTANT_FILE_queue_address_bit1 := rtl/sfe_bank_store.sv
MUTANT_EDIT_queue_address_bit1 := 113s/.*/    end else begin queue_address <= queue_address \& ~8'd2; end/
MUTANT_FILE_first_corridor := rtl/sfe_frame_ctrl.sv
MUTANT_EDIT_first_corridor := 47s/\& ~cb_corridor/\& 1'b1/
MUTANT_FILE_lane_fetch_launch := rtl/sfe_start_gen.sv
MUTANT_EDIT_lane_fetch_launch := 135s/fetch_pending <= 1'b0/fetch_pending <= rd_en/
MUTANT_FILE_lane_coarse_launch := rtl/sfe_start_gen.sv
MUTANT_EDIT_lane_coarse_launch := 186s/.*/    end if (launching || stepping) begin coarse_high <= coarse_high_next; end if (!launch \&\& (launching || stepping)) begin/
MUTANT_FILE_h2_row_inverted := rtl/sfe_pyramid.sv
MUTANT_EDIT_h2_row_inverted := 288s/.*/    end if (!fire1) begin h2_row <= window1_row; end if (fire1) begin/

# seed 28
MUTANT_FILE_frame_last_held := rtl/sfe_pixel_in.sv
MUTANT_EDIT_frame_last_held := 200s/.*/    end if (1'b0) begin pb_frame_last <= phase != PHASE_CORRIDOR \&\& row_end \&\& row_count[7:0] == 8'd255; end if (emit) begin/
MUTANT_FILE_first_value11_bit4 := rtl/sfe_backtrack.sv
MUTANT_EDIT_first_value11_bit4 := 206s/lowest4({first_value\[4\*g+3\],/lowest4({first_value[4*g+3] | ((g == 2) ? 16'h0010 : 16'h0000),/
MUTANT_FILE_lane_gate_test := rtl/ningaui_sfe.sv
MUTANT_EDIT_lane_gate_test := 273s/\.test_enable(scan_en)/.test_enable(~scan_en)/
MUTANT_FILE_lane60_penalty_bit9 := rtl/sfe_lane.sv
MUTANT_EDIT_lane60_penalty_bit9 := 41s/11'(weight) \* 11'(distance_abs)/((11'(weight) * 11'(distance_abs)) \& ((INDEX == 60) ? ~11'h200 : 11'h7ff))/
MUTANT_FILE_first_value3_bit7 := rtl/sfe_backtrack.sv
MUTANT_EDIT_first_value3_bit7 := 206s/lowest4({first_value\[4\*g+3\],/lowest4({first_value[4*g+3] | ((g == 0) ? 16'h0080 : 16'h0000),/
MUTANT_FILE_lane48_distance_bit2 := rtl/sfe_lane.sv
MUTANT_EDIT_lane48_distance_bit2 := 40s/= \(.*\);/= (\1) | ((INDEX == 48) ? 7'd4 : 7'd0);/
MUTANT_FILE_v2_out_inverted := rtl/sfe_pyramid.sv
MUTANT_EDIT_v2_out_inverted := 398s/if (\(.*\)) begin/if (!(\1)) begin/
