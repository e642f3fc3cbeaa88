#!/usr/bin/env python3
import argparse
import pathlib
import sys

BACKTRACK = pathlib.Path("rtl/sfe_backtrack.sv")
START_GEN = pathlib.Path("rtl/sfe_start_gen.sv")


def replace_once(text, old, new, where):
    if text.count(old) != 1:
        sys.exit(f"mutate: '{old.strip()}' found {text.count(old)} times in {where}, expected once")
    return text.replace(old, new)


# one register of the launch block loads in every cycle out of reset, as a launch condition stuck at 1
# in the logic of that register alone
def load_free(text, register, reset_value, value):
    text = replace_once(text, f"      {register} <= {reset_value};\n", "", START_GEN)
    text = replace_once(text, f"      {register} <= {value};\n", "", START_GEN)
    block = (f"  always_ff @(posedge clk) begin\n"
             f"    if (rst) begin\n"
             f"      {register} <= {reset_value};\n"
             f"    end else begin\n"
             f"      {register} <= {value};\n"
             f"    end\n"
             f"  end\n\n")
    return replace_once(text, "  // word queue, filled on arrival\n", block + "  // word queue, filled on arrival\n", START_GEN)


# the active flag gets its own end condition, as a mutant of that condition in the logic of active alone
def split_end(text, condition):
    return replace_once(text, "      if (valid & advance & last) begin\n        active <= 1'b0;\n        row_ready <= 1'b0;\n      end\n",
                        f"      if ({condition}) begin\n        active <= 1'b0;\n      end\n"
                        "      if (valid & advance & last) begin\n        row_ready <= 1'b0;\n      end\n", START_GEN)


# registers of both copies, equal once the first reset has acted
START_GEN_REGISTERS = (
    "active row_ready word_count fetch_pending fetch_left sequence_level sequence_descending sequence_constant "
    "sequence_base row coarse_byte fetch_word coarse_low coarse_high start change word_head word_tail".split()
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


def relation(registers, relaxed, extra):
    lines = ["always_comb begin", "  if (started && !settled) begin"]
    lines += [f"    assume (original.{name} == mutant.{name});" for name in registers]
    lines += ["  end", "  if (started) begin"]
    for name in registers:
        if relaxed == "none":
            continue
        if name in relaxed:
            if relaxed[name] is not None:
                lines.append(f"    assert (original.{name} == mutant.{name} || ({relaxed[name]}));")
        else:
            lines.append(f"    assert (original.{name} == mutant.{name});")
    lines += [f"    assert ({condition});" for condition in extra]
    lines += ["  end", "end", ""]
    return "\n".join(lines)


# the draining flag is set by every level-0 seam push but the last
def draining_row(backtrack, start_gen):
    backtrack = replace_once(backtrack, "if (seam_push && emit_row == 8'd0) begin",
                             "if (seam_push && !(emit_row == 8'd0)) begin", BACKTRACK)
    return backtrack, start_gen


# the sequence level follows the level input outside a launch too
def sequence_level(backtrack, start_gen):
    return backtrack, load_free(start_gen, "sequence_level", "2'd0", "level")


# the active flag drops at the last row before its corridor row is in
def active_early(backtrack, start_gen):
    return backtrack, split_end(start_gen, "valid & ~advance & last")


# the active flag never drops at the end of a sequence
def active_held(backtrack, start_gen):
    return backtrack, split_end(start_gen, "1'b0")


# bit 4 of the next row is 0
def row_bit4(backtrack, start_gen):
    start_gen = replace_once(start_gen, "      row <= descending ? ((level == 2'd0) ? 8'd255 : (level == 2'd1) ? 8'd127 : 8'd63) : 8'd0;\n",
                             "      row <= (descending ? ((level == 2'd0) ? 8'd255 : (level == 2'd1) ? 8'd127 : 8'd63) : 8'd0) & 8'hef;\n",
                             START_GEN)
    start_gen = replace_once(start_gen, "        row <= sequence_descending ? row - 8'd1 : row + 8'd1;\n",
                             "        row <= (sequence_descending ? row - 8'd1 : row + 8'd1) & 8'hef;\n", START_GEN)
    return backtrack, start_gen


# not equivalent: bit 0 of the next row is 0, so the row pairs are read wrongly
def row_bit0(backtrack, start_gen):
    start_gen = replace_once(start_gen, "        row <= sequence_descending ? row - 8'd1 : row + 8'd1;\n",
                             "        row <= (sequence_descending ? row - 8'd1 : row + 8'd1) & 8'hfe;\n", START_GEN)
    return backtrack, start_gen


# bit 3 of the offset reads as 1 in the clamp against the corridor limit
def offset_bit3(backtrack, start_gen):
    return backtrack, replace_once(start_gen, "(offset[8:0] > {1'b0, limit})",
                                   "({offset[8:4], 1'b1, offset[2:0]} > {1'b0, limit})", START_GEN)


# the trace waits for seam queue space at every level
def trace_space(backtrack, start_gen):
    backtrack = replace_once(backtrack, "assign trace_step = tracing & gen_valid & (~fine_level | seam_space);",
                             "assign trace_step = tracing & gen_valid & (~1'b1 | seam_space);", BACKTRACK)
    return backtrack, start_gen


# not equivalent: the read base follows the level outside a launch, so the address differs while no read is made
def sequence_base(backtrack, start_gen):
    return backtrack, load_free(start_gen, "sequence_base", "6'd0", "base_addr")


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
    "sequence_base": ("backtrack", sequence_base, "none", []),
    "row_bit0": ("lane_start", row_bit0, "none", []),
}

REGISTERS = {
    "backtrack": BACKTRACK_REGISTERS,
    "lane_start": START_GEN_REGISTERS,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("output")
    args = parser.parse_args()

    unit, edit, relaxed, extra = MUTANTS[args.mutant]
    backtrack, start_gen = edit(BACKTRACK.read_text(), START_GEN.read_text())
    backtrack = replace_once(backtrack, "module sfe_backtrack #(", "module sfe_backtrack_mutant #(", BACKTRACK)
    backtrack = replace_once(backtrack, "  sfe_start_gen #(", "  sfe_start_gen_mutant #(", BACKTRACK)
    start_gen = replace_once(start_gen, "module sfe_start_gen #(", "module sfe_start_gen_mutant #(", START_GEN)

    output = pathlib.Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    stamp = f"// generated by formal/mutate.py {args.mutant}\n"
    (output / "mutant.sv").write_text(stamp + backtrack + "\n" + start_gen)
    (output / "relation.svh").write_text(stamp + relation(REGISTERS[unit], relaxed, extra))


if __name__ == "__main__":
    main()
