#!/usr/bin/env python3
# ============================================================================
# mutants.py: writes a copy of the RTL with one mutant
# ============================================================================
# Usage: python3 scripts/mutants.py NAME OUT    (from the repository root)
#        python3 scripts/mutants.py --list
# OUT/rtl/ receives every file of rtl/, with the change of NAME applied to a
# single one. Each edit must match its text exactly as often as given.

import argparse
import os
import shutil
import sys

REPEAT_LINE = "            repeat_bits <= repeats ? 15'({product >> c_shift, 1'b0}) + 15'(d_constant) : '0;\n"

# The repetition count loses the !start && delay == '0 condition that guards
# the rest of the sequencer's datapath, keeping only the priority of the
# delay == 1 branch above it.
REPEAT_BLOCK = """  always_ff @(posedge clk) begin
    if (!(!start && delay == 5'd1) && phase == REPEAT_PRODUCT && count == '0) begin
""" + REPEAT_LINE.replace("            ", "      ", 1) + """    end
  end

"""

MUTANTS = {
    "bsd_best_index": (
        "bit 22 of best_index stuck at 0",
        "bsd_metric.sv",
        [("best_index <= index + 24'd1;", "best_index <= (index + 24'd1) & ~24'h400000;", 2)],
    ),
    "l1c_bit_count": (
        "bit 11 of bit_count stuck at 0",
        "l1c_top.sv",
        [("bit_count <= bit_count + 13'd1;", "bit_count <= (bit_count + 13'd1) & ~13'h0800;", 1)],
    ),
    "ldpc_config_repeat": (
        "!start && delay == '0 stuck at 1 for repeat_bits",
        "ldpc_config.sv",
        [(REPEAT_LINE, "", 1),
         ("  // ==========================================================================\n"
          "  // Skipped and limited layers\n",
          REPEAT_BLOCK +
          "  // ==========================================================================\n"
          "  // Skipped and limited layers\n", 1)],
    ),
    "ldpc_ap_abort": (
        "receiving set to 1 by an abort",
        "ldpc_ap_capture.sv",
        [("    end else if (abort) begin\n"
          "      busy          <= 1'b0;\n"
          "      receiving     <= 1'b0;\n",
          "    end else if (abort) begin\n"
          "      busy          <= 1'b0;\n"
          "      receiving     <= 1'b1;\n", 1)],
    ),
    "ldpc_ap_request": (
        "bit 5 of request stuck at 1",
        "ldpc_ap_store.sv",
        [("request <= values;", "request <= values | 16'h0020;", 1)],
    ),
    "ldpc_load_section": (
        "bit 10 of section_left stuck at 0 for section_end",
        "ldpc_load.sv",
        [("section_end[cursor] = piece_full[cursor] && section_left[cursor] == 15'(take[cursor]);",
          "section_end[cursor] = piece_full[cursor] && (section_left[cursor] & ~15'h0400) == 15'(take[cursor]);",
          1)],
    ),
    "ldpc_core_cursor": (
        "pending_lifo stuck at 0 for cursor_down",
        "ldpc_core.sv",
        [("        cursor_down    <= pending_lifo;\n", "        cursor_down    <= 1'b0;\n", 1)],
    ),
}


def apply(name, out):
    _, file_name, edits = MUTANTS[name]
    target = os.path.join(out, "rtl")
    if os.path.isdir(target):
        shutil.rmtree(target)
    shutil.copytree("rtl", target)

    path = os.path.join(target, file_name)
    with open(path) as handle:
        text = handle.read()
    for old, new, count in edits:
        found = text.count(old)
        if found != count:
            sys.exit("mutants.py: %s: %r found %d times in %s, expected %d" % (name, old, found, file_name, count))
        text = text.replace(old, new)
    with open(path, "w") as handle:
        handle.write(text)
    print("mutants.py: %s written to %s" % (name, path))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name", nargs="?", choices=sorted(MUTANTS))
    parser.add_argument("out", nargs="?")
    parser.add_argument("--list", action="store_true")
    args = parser.parse_args()
    if args.list:
        for name, (text, file_name, _) in sorted(MUTANTS.items()):
            print("%-20s %-20s %s" % (name, file_name, text))
        return
    if not args.name or not args.out:
        parser.error("NAME and OUT are needed")
    apply(args.name, args.out)


if __name__ == "__main__":
    main()
