#!/usr/bin/env python3
# Writes the mutant copy and register relation of one survivor proof, with the harness helpers of
# formal/mutate.py, for the harnesses in tests/survivors/formal.
import argparse
import os
import pathlib
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, os.pardir, "formal"))

import mutate

mutate.SOURCES.update({
    "regfile": pathlib.Path("rtl/macros/fakeregfile_64x64.sv"),
    "pixel_in": pathlib.Path("rtl/sfe_pixel_in.sv"),
    "pyramid": pathlib.Path("rtl/sfe_pyramid.sv"),
})


def replace(rtl, unit, old, new):
    mutate.replace_once(rtl, unit, old, new)


# the trace of levels 1 and 2 also starts only with seam queue space
def trace_init_space(rtl):
    replace(rtl, "backtrack", "assign trace_init = min_ready & gen_valid & (~fine_level | seam_space);",
            "assign trace_init = min_ready & gen_valid & (1'b0 | seam_space);")


# a launch loads the fetch flag from the read enable, as in every other cycle
def lane_fetch_launch(rtl):
    replace(rtl, "start_gen", "      fetch_pending <= 1'b0;\n      fetch_left <= (level",
            "      fetch_pending <= rd_en;\n      fetch_left <= (level")


# the upper coarse value loads in a launch cycle too
def lane_coarse_launch(rtl):
    replace(rtl, "start_gen", "      coarse_high <= coarse_high_next;\n",
            "    end\n    if (launching || stepping) begin\n      coarse_high <= coarse_high_next;\n    end\n"
            "    if (!launch && (launching || stepping)) begin\n")


# not equivalent: a launch sets the fetch flag, so a word is taken that was never read
def lane_fetch_set(rtl):
    replace(rtl, "start_gen", "      fetch_pending <= 1'b0;\n      fetch_left <= (level",
            "      fetch_pending <= 1'b1;\n      fetch_left <= (level")


# the frame-end flag is set on the last corridor row too
def frame_last_corridor(rtl):
    replace(rtl, "pixel_in", "pb_frame_last <= phase != PHASE_CORRIDOR && row_end &&", "pb_frame_last <= 1'b1 && row_end &&")


# the frame-end flag is set on every beat of row 255, so the sequencer leaves the ingest at the row's first
# beat and the lane clock starts early
def frame_last_row(rtl):
    replace(rtl, "pixel_in", "pb_frame_last <= phase != PHASE_CORRIDOR && row_end &&", "pb_frame_last <= 1'b1 &&")


# the mutant's sequencer flushes from the first beat of row 255 while the original takes the rest of the row
EARLY_FLUSH = ("original_control.phase == 3'd3 && mutant_control.phase == 3'd4"
               " && ((original_pixel_in.phase == 2'd1 && original_pixel_in.row_count[7:0] == 8'd255)"
               " || (original_pixel_in.pb_valid && original_pixel_in.pb_row == 8'd255)"
               " || (original_cost.cb_valid && original_cost.cb_row == 8'd255))")


# not equivalent: the row-end flag is set on every beat
def row_last_stuck(rtl):
    replace(rtl, "pixel_in", "      pb_row_last <= row_end;\n", "      pb_row_last <= 1'b1;\n")


# not equivalent: the lane clock stops through the engine reset, which then clears no lane register
def lane_reset_off(rtl):
    replace(rtl, "frame_ctrl", "assign lane_clock_enable = lane_active | rst;", "assign lane_clock_enable = lane_active | 1'b0;")


# not equivalent: the line-buffer macro writes at every edge of its write clock
def line_write_free(rtl):
    replace(rtl, "regfile", "    if (wen_in) begin\n      mem[waddr_in]", "    if (1'b1) begin\n      mem[waddr_in]")


PIXEL_IN_REGISTERS = (
    "head_valid head_data head_last head_kind skid_valid skid_data skid_last skid_kind phase row_count beat_count "
    "cutting padding restart_needed pb_valid pb_corridor pb_first pb_row_last pb_frame_last pb_pad pb_row pb_beat "
    "pb_pairs pb_mask pix_tready stat_dropped stat_framing".split()
)

mutate.HARNESSES["frame_last"] = (("pixel_in", "cost", "frame_ctrl"),
                                  [f"{{copy}}_pixel_in.{name}" for name in PIXEL_IN_REGISTERS]
                                  + mutate.INGRESS_REGISTERS + ["{copy}_cost.frame_mask_cost"])

PYRAMID_REGISTERS = (
    "window0 window0_beat window0_row window0_flush h1_valid h1_group h1_row h1_pixels h1_low_pixels h1_live "
    "v1_low_arrive v1_high_arrive v1_valid v1_top v1_bottom v1_row v1_word v1_above2 v1_above1 v1_centre v1_below1 "
    "p1_valid p1_row p1_word p1_pixels p1_low_pixels l1_valid l1_row l1_word l1_data "
    "window1 window1_word window1_row window1_flush h2_valid h2_group h2_row h2_pixels h2_low_pixels h2_live "
    "read2_left read2_step read2_word read2_row v2_arrive v2_step v2_row v2_word v2_out_row v2_out_word "
    "v2_above2 v2_above1 v2_centre v2_below1 v2_valid p2_valid p2_row p2_word p2_pixels p2_low_pixels "
    "l2_valid store_done l2_row l2_word l2_data l2_last".split()
)

mutate.HARNESSES["pyramid"] = (("pyramid",), PYRAMID_REGISTERS)
mutate.HARNESSES["pyramid_lines"] = (("frame_ctrl",), PYRAMID_REGISTERS + [name for name in mutate.INGRESS_REGISTERS
                                                                          if "_control." in name])


# the engine reset leaves the line buffers with the search, which is idle then, until the next first beat
def lines_reset_lost(rtl):
    replace(rtl, "frame_ctrl", "    if (rst) begin\n      lines_to_search <= 1'b0;\n",
            "    if (1'b0) begin\n      lines_to_search <= 1'b0;\n")


# not equivalent: the engine reset hands the line buffers to the search and the first beat leaves them there,
# so the pyramid's first writes are lost
def lines_reset_kept(rtl):
    replace(rtl, "frame_ctrl", "    if (rst) begin\n      lines_to_search <= 1'b0;\n",
            "    if (rst) begin\n      lines_to_search <= 1'b1;\n")
    replace(rtl, "frame_ctrl", "    end else if (first_beat) begin\n      lines_to_search <= 1'b0;\n",
            "    end else if (1'b0) begin\n      lines_to_search <= 1'b0;\n")


# not equivalent: u_line0 is written with the low half of each level-1 word too
def line0_write_low(rtl):
    replace(rtl, "pyramid", "line_wr_en[0] = h1_valid & h1_high & ~h1_row[0];", "line_wr_en[0] = h1_valid & ~h1_row[0];")


# not equivalent: the level-2 output word is one past the word read
def v2_out_next(rtl):
    replace(rtl, "pyramid", "      v2_out_word <= v2_word;\n", "      v2_out_word <= v2_word + 3'd1;\n")


# at the fourth read's arrival the mutant holds the row and word of the third, which are the same
V2_FOURTH = ("!(original.v2_arrive && original.v2_step == 2'd3)"
             " || (mutant.v2_out_row == original.v2_row && mutant.v2_out_word == original.v2_word)")


# the mutant copy keeps the line buffers after a reset only while both sides leave them idle
LINES_HELD = ("mutant_control.lines_to_search && !original_control.lines_to_search && original_control.phase <= 3'd2"
              " && !original.h1_valid && !original.window0_flush && original.read2_left == 2'd0 && !original.h2_valid"
              " && !original.window1_flush && !original.p1_valid && !original.v1_valid && !original.v1_high_arrive")


# the level-2 horizontal row loads in every cycle, not only with a horizontal output
def h2_row_free(rtl):
    replace(rtl, "pyramid", "      h2_group <= window1_word;\n      h2_row <= window1_row;\n",
            "      h2_group <= window1_word;\n    end\n    h2_row <= window1_row;\n    if (fire1) begin\n")


# the level-2 horizontal row loads in the cycles without a horizontal output
def h2_row_inverted(rtl):
    replace(rtl, "pyramid", "      h2_group <= window1_word;\n      h2_row <= window1_row;\n",
            "      h2_group <= window1_word;\n    end\n    if (!fire1) begin\n      h2_row <= window1_row;\n"
            "    end\n    if (fire1) begin\n")


# the level-2 output row and word load with the third read of a word, not the fourth
def v2_out_step2(rtl):
    replace(rtl, "pyramid", "if (v2_arrive && v2_step == 2'd3) begin", "if (v2_arrive && v2_step == 2'd2) begin")


# the level-2 output row and word load in every cycle but that of the fourth read
def v2_out_inverted(rtl):
    replace(rtl, "pyramid", "if (v2_arrive && v2_step == 2'd3) begin", "if (!(v2_arrive && v2_step == 2'd3)) begin")


MUTANTS = dict(mutate.MUTANTS)
MUTANTS.update({
    "trace_init_space": ("backtrack", trace_init_space, {}, []),
    "frame_last_corridor": ("frame_last", frame_last_corridor, {
        "{copy}_pixel_in.pb_frame_last": "original_pixel_in.pb_corridor",
        "{copy}_cost.cb_frame_last": "original_cost.cb_corridor",
    }, []),
    "frame_last_row": ("frame_last", frame_last_row, {
        "{copy}_pixel_in.pb_frame_last": "original_pixel_in.pb_row == 8'd255",
        "{copy}_cost.cb_frame_last": "original_cost.cb_row == 8'd255",
        "{copy}_control.phase": EARLY_FLUSH,
        "{copy}_control.lane_active": "mutant_control.lane_active && !original_control.lane_active"
                                      " && (original_control.phase == 3'd3 || original_control.phase == 3'd4)",
    }, []),
    "row_last_stuck": ("frame_last", row_last_stuck, "none", []),
    "lane_fetch_launch": ("lane_start", lane_fetch_launch, {}, []),
    "lane_coarse_launch": ("lane_start", lane_coarse_launch, {}, []),
    "lane_fetch_set": ("lane_start", lane_fetch_set, "none", []),
    "lane_idle": ("lane_idle", lambda rtl: None, None, []),
    "h2_row_free": ("pyramid", h2_row_free, {"h2_row": "!original.h2_valid"}, []),
    "h2_row_inverted": ("pyramid", h2_row_inverted, {"h2_row": "!original.h2_valid"},
                        ["!original.fire1 || mutant.h2_row == original.window1_row"]),
    "v2_out_step2": ("pyramid", v2_out_step2, {"v2_out_row": "!original.v2_valid", "v2_out_word": "!original.v2_valid"},
                     [V2_FOURTH]),
    "lines_reset_lost": ("pyramid_lines", lines_reset_lost, {"{copy}_control.lines_to_search": LINES_HELD}, []),
    "lines_reset_kept": ("pyramid_lines", lines_reset_kept, {"{copy}_control.lines_to_search": "gone"}, []),
    "line0_write_low": ("pyramid", line0_write_low, "none", []),
    "v2_out_next": ("pyramid", v2_out_next, {"v2_out_row": "!original.v2_valid", "v2_out_word": "!original.v2_valid"},
                    [V2_FOURTH]),
    "v2_out_inverted": ("pyramid", v2_out_inverted, {"v2_out_row": "!original.v2_valid", "v2_out_word": "!original.v2_valid"},
                        [V2_FOURTH]),
    "lane_reset_off": ("lane_idle", lane_reset_off, None, []),
    "line_idle": ("line_idle", lambda rtl: None, None, []),
    "lane_reach": ("lane_idle", lambda rtl: None, None, []),
    "line_read": ("line_read", lambda rtl: None, None, []),
    "line_read_late": ("line_read", lambda rtl: None, None, []),
    "line_write_free": ("line_idle", line_write_free, None, []),
})

# harnesses that read one edited unit in place of its RTL file, with no second copy
IN_PLACE = {"lane_idle": ("frame_ctrl",), "line_idle": ("regfile",), "line_read": ("regfile",)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("output")
    args = parser.parse_args()

    harness, edit, relaxed, extra = MUTANTS[args.mutant]
    output = pathlib.Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    if harness in IN_PLACE:
        rtl = {unit: mutate.SOURCES[unit].read_text() for unit in IN_PLACE[harness]}
        edit(rtl)
        for unit in rtl:
            (output / mutate.SOURCES[unit].name).write_text(rtl[unit])
        return

    units, registers = mutate.HARNESSES[harness]
    rtl = {unit: mutate.SOURCES[unit].read_text() for unit in units}
    edit(rtl)
    for unit in units:
        for other in units:
            rtl[unit] = re.sub(rf"\b(module )?sfe_{other}\b(?= #\(| \()", lambda match: match.group(0) + "_mutant", rtl[unit])

    stamp = f"// generated by tests/survivors/prove.py {args.mutant}\n"
    (output / "mutant.sv").write_text(stamp + "\n".join(rtl[unit] for unit in units))
    (output / "relation.svh").write_text(stamp + mutate.relation(registers, relaxed, extra))


if __name__ == "__main__":
    main()
