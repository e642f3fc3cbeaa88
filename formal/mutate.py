#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

SOURCES = {
    "backtrack": pathlib.Path("rtl/sfe_backtrack.sv"),
    "start_gen": pathlib.Path("rtl/sfe_start_gen.sv"),
    "cost": pathlib.Path("rtl/sfe_cost.sv"),
    "frame_ctrl": pathlib.Path("rtl/sfe_frame_ctrl.sv"),
    "bank_store": pathlib.Path("rtl/sfe_bank_store.sv"),
}


def replace_once(rtl, unit, old, new):
    if rtl[unit].count(old) != 1:
        sys.exit(f"mutate: '{old.strip()}' found {rtl[unit].count(old)} times in {SOURCES[unit]}, expected once")
    rtl[unit] = rtl[unit].replace(old, new)


# one register of the launch block loads in every cycle out of reset, as a launch condition stuck at 1
# in the logic of that register alone
def load_free(rtl, register, reset_value, value):
    replace_once(rtl, "start_gen", f"      {register} <= {reset_value};\n", "")
    replace_once(rtl, "start_gen", f"      {register} <= {value};\n", "")
    block = (f"  always_ff @(posedge clk) begin\n"
             f"    if (rst) begin\n"
             f"      {register} <= {reset_value};\n"
             f"    end else begin\n"
             f"      {register} <= {value};\n"
             f"    end\n"
             f"  end\n\n")
    replace_once(rtl, "start_gen", "  // word queue, filled on arrival\n", block + "  // word queue, filled on arrival\n")


# the active flag gets its own end condition, as a mutant of that condition in the logic of active alone
def split_end(rtl, condition):
    replace_once(rtl, "start_gen",
                 "      if (valid & advance & last) begin\n        active <= 1'b0;\n        row_ready <= 1'b0;\n      end\n",
                 f"      if ({condition}) begin\n        active <= 1'b0;\n      end\n"
                 "      if (valid & advance & last) begin\n        row_ready <= 1'b0;\n      end\n")


# registers of both copies, equal once the first reset has acted
START_GEN_REGISTERS = (
    "active row_ready word_count fetch_pending fetch_left sequence_level sequence_descending sequence_constant "
    "sequence_base row coarse_byte fetch_word coarse_low coarse_high start change word_head word_tail".split()
)

BANK_REGISTERS = (
    "first_valid first_bank first_address first_data queue_valid queue_bank queue_address queue_data queue_last "
    "read1_valid read1_quotient read1_rotation read1_level read1_row read1_start bank_ce bank_we write_done "
    "bank_addr bank_wr_data raw_words row_window rc_valid rc_cost rc_level rc_row rc_start".split()
    + [f"read{k}_{name}" for k in range(2, 6) for name in ("valid", "row", "start", "level")]
    + [f"read{k}_rotation" for k in range(2, 5)]
)

INGRESS_REGISTERS = (
    [f"{{copy}}_cost.{name}" for name in
     "cb_valid cb_corridor cb_first cb_row_last cb_frame_last cb_row cb_beat cb_cost frame_mask_cost".split()]
    + [f"{{copy}}_control.{name}" for name in
       "phase restart_pending frame_wanted go_pending level level_go corridor_start lines_to_search weight "
       "previous_valid stat_frames lane_active".split()]
)

BACKTRACK_REGISTERS = (
    "issuing rd_valid previous_push rd_level rd_row rd_start previous_column min_index first_valid second_valid "
    "min_ready tracing trace_row trace_lane trace_seam line_write line_select line_addr line_mask write_last "
    "line_data written draining level_done".split()
    + [f"u_start_gen.{name}" for name in START_GEN_REGISTERS]
    + [f"{queue}.{name}" for queue in ("u_request_out", "u_seam_out")
       for name in "write_pointer read_pointer out_valid out_data entry[0] entry[1]".split()]
    + [f"{array}[{g}]" for array in ("first_value", "first_index") for g in range(16)]
    + [f"{array}[{g}]" for array in ("second_value", "second_index") for g in range(4)]
)


def place(name, copy):
    return name.format(copy=copy) if "{copy}" in name else f"{copy}.{name}"


def relation(registers, relaxed, extra):
    lines = ["always_comb begin", "  if (started && !settled) begin"]
    lines += [f"    assume ({place(name, 'original')} == {place(name, 'mutant')});" for name in registers
              if relaxed == "none" or relaxed.get(name) != "gone"]
    lines += ["  end", "  if (started) begin"]
    for name in registers:
        if relaxed == "none":
            continue
        equal = f"{place(name, 'original')} == {place(name, 'mutant')}"
        if name not in relaxed:
            lines.append(f"    assert ({equal});")
        elif relaxed[name] not in (None, "gone"):
            lines.append(f"    assert ({equal} || ({relaxed[name]}));")
    lines += [f"    assert ({condition});" for condition in extra]
    lines += ["  end", "end", ""]
    return "\n".join(lines)


# the draining flag is set by every level-0 seam push but the last
def draining_row(rtl):
    replace_once(rtl, "backtrack", "if (seam_push && emit_row == 8'd0) begin", "if (seam_push && !(emit_row == 8'd0)) begin")


# the sequence level follows the level input outside a launch too
def sequence_level(rtl):
    load_free(rtl, "sequence_level", "2'd0", "level")


# bit 3 of the offset reads as 1 in the clamp against the corridor limit
def offset_bit3(rtl):
    replace_once(rtl, "start_gen", "(offset[8:0] > {1'b0, limit})", "({offset[8:4], 1'b1, offset[2:0]} > {1'b0, limit})")


# the trace waits for seam queue space at every level
def trace_space(rtl):
    replace_once(rtl, "backtrack", "assign trace_step = tracing & gen_valid & (~fine_level | seam_space);",
                 "assign trace_step = tracing & gen_valid & (~1'b1 | seam_space);")


# the active flag drops at the last row before its corridor row is in
def active_early(rtl):
    split_end(rtl, "valid & ~advance & last")


# the active flag never drops at the end of a sequence
def active_held(rtl):
    split_end(rtl, "1'b0")


# bit 4 of the next row is 0
def row_bit4(rtl):
    replace_once(rtl, "start_gen", "      row <= descending ? ((level == 2'd0) ? 8'd255 : (level == 2'd1) ? 8'd127 : 8'd63) : 8'd0;\n",
                 "      row <= (descending ? ((level == 2'd0) ? 8'd255 : (level == 2'd1) ? 8'd127 : 8'd63) : 8'd0) & 8'hef;\n")
    replace_once(rtl, "start_gen", "        row <= sequence_descending ? row - 8'd1 : row + 8'd1;\n",
                 "        row <= (sequence_descending ? row - 8'd1 : row + 8'd1) & 8'hef;\n")


# a frame's first beat is taken without its valid flag
def first_valid(rtl):
    replace_once(rtl, "frame_ctrl", "assign first_beat = cb_valid & cb_first & ~cb_corridor;",
                 "assign first_beat = 1'b1 & cb_first & ~cb_corridor;")


# a frame's first beat is taken from a corridor beat too
def first_corridor(rtl):
    replace_once(rtl, "frame_ctrl", "assign first_beat = cb_valid & cb_first & ~cb_corridor;",
                 "assign first_beat = cb_valid & cb_first & 1'b1;")


# the first-beat flag of the cost stage is always set
def first_stuck(rtl):
    replace_once(rtl, "cost", "      cb_first <= 1'b0;\n", "")
    replace_once(rtl, "cost", "      cb_first <= pb_valid & pb_first;\n", "")
    replace_once(rtl, "cost", "  // |Ya - Yb|", "  assign cb_first = 1'b1;\n\n  // |Ya - Yb|")


# one register of the bank read stage loads in every cycle, as rd_valid stuck at 1 in its logic alone does
def read_free(rtl, register, value):
    replace_once(rtl, "bank_store", f"      {register} <= {value};\n", "")
    replace_once(rtl, "bank_store", "  // bank input registers\n",
                 f"  always_ff @(posedge clk) begin\n    {register} <= {value};\n  end\n\n  // bank input registers\n")


# the bank read row loads outside a read too
def read_row(rtl):
    read_free(rtl, "read1_row", "rd_row")


# the bank read rotation loads outside a read too
def read_rotation(rtl):
    read_free(rtl, "read1_rotation", "read_rotation")


# not equivalent: the ingest ends at the frame's second beat, so the lane clock starts early
def flush_early(rtl):
    replace_once(rtl, "frame_ctrl", "if (cb_valid && !cb_corridor && cb_frame_last) begin",
                 "if (!(cb_valid && !cb_corridor && cb_frame_last)) begin")


# not equivalent: bit 0 of the next row is 0, so the row pairs are read wrongly
def row_bit0(rtl):
    replace_once(rtl, "start_gen", "        row <= sequence_descending ? row - 8'd1 : row + 8'd1;\n",
                 "        row <= (sequence_descending ? row - 8'd1 : row + 8'd1) & 8'hfe;\n")


# not equivalent: the read base follows the level outside a launch, so the address differs while no read is made
def sequence_base(rtl):
    load_free(rtl, "sequence_base", "6'd0", "base_addr")


# each mutant: the proof's harness, its edit, the registers that may differ and when, and the further
# facts that its proof needs
MUTANTS = {
    "draining_row": ("backtrack", draining_row, {
        "draining": "original.tracing && original.fine_level && mutant.draining",
    }, [
        "!(original.tracing && original.fine_level) || (mutant.draining && !original.seam_idle)",
    ]),
    "sequence_level": ("backtrack", sequence_level, {
        "u_start_gen.sequence_level": "!original.u_start_gen.active",
    }, []),
    "offset_bit3": ("backtrack", offset_bit3, {}, []),
    "trace_space": ("backtrack", trace_space, {}, []),
    "active_early": ("lane_start", active_early, {
        "active": "(original.row_ready && original.row == 8'd255 && !mutant.active) || (!original.active && mutant.active)",
    }, []),
    "active_held": ("lane_start", active_held, {
        "active": "!original.active && mutant.active",
    }, []),
    "row_bit4": ("lane_start", row_bit4, {
        "row": "(mutant.row == {4'd0, original.row[3:0]} && original.active && !(original.row_ready && original.row == 8'd255))"
               " || (stuck && original.row == 8'd255)",
        "active": "stuck && !original.active",
        "row_ready": "stuck && !original.row_ready",
        "change": None,
    }, [
        "!(original.active && !(original.row_ready && original.row == 8'd255)) || mutant.row == {4'd0, original.row[3:0]}",
    ]),
    "first_valid": ("ingress", first_valid, {}, []),
    "first_corridor": ("ingress", first_corridor, {}, []),
    "first_stuck": ("ingress", first_stuck, {"{copy}_cost.cb_first": "gone"}, []),
    "read_row": ("bank", read_row, {
        f"read{k}_row": f"!original.read{k}_valid" for k in range(1, 6)
    }, []),
    "read_rotation": ("bank", read_rotation, {
        f"read{k}_rotation": f"!original.read{k}_valid" for k in range(1, 5)
    }, []),
    "sequence_base": ("backtrack", sequence_base, "none", []),
    "row_bit0": ("lane_start", row_bit0, "none", []),
    "flush_early": ("ingress", flush_early, "none", []),
}

# each harness: the units copied as mutants, and their registers
HARNESSES = {
    "backtrack": (("backtrack", "start_gen"), BACKTRACK_REGISTERS),
    "lane_start": (("backtrack", "start_gen"), START_GEN_REGISTERS),
    "ingress": (("cost", "frame_ctrl"), INGRESS_REGISTERS),
    "bank": (("bank_store",), BANK_REGISTERS),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("output")
    args = parser.parse_args()

    harness, edit, relaxed, extra = MUTANTS[args.mutant]
    units, registers = HARNESSES[harness]
    rtl = {unit: SOURCES[unit].read_text() for unit in units}
    edit(rtl)
    for unit in units:
        for other in units:
            rtl[unit] = re.sub(rf"\b(module )?sfe_{other}\b(?= #\(| \()", lambda match: match.group(0) + "_mutant", rtl[unit])

    output = pathlib.Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    stamp = f"// generated by formal/mutate.py {args.mutant}\n"
    (output / "mutant.sv").write_text(stamp + "\n".join(rtl[unit] for unit in units))
    (output / "relation.svh").write_text(stamp + relation(registers, relaxed, extra))


if __name__ == "__main__":
    main()
