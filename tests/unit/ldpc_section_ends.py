#!/usr/bin/env python3
# ============================================================================
# ldpc_section_ends.py: load piece ends with 1,024 section values left
# ============================================================================
"""Run from the repository root: python3 tests/unit/ldpc_section_ends.py

Lists the QPSK codewords in which a cursor of the decoder's load closes a
piece with exactly 1,024 values of its section left (LDPC decoder
specification, section 3.3), first for the codewords of the frame cases,
then as a count over every K_sig of L1-Detail modes 1 to 3.
"""

import os
import sys

import numpy as np

sys.path.insert(0, os.getcwd())
from model import l1  # noqa: E402
from model import l1fec  # noqa: E402

LEFT = 1024
PIECE = 36

# Frame case codewords: (L1-Detail, FEC mode, K_sig, stored parity combined)
BENCH = (
    (0, 1, 200, 0), (0, 2, 200, 0), (0, 3, 200, 0),
    (1, 1, 200, 0), (1, 1, 296, 0),
    (1, 2, 200, 0), (1, 2, 1600, 0), (1, 2, 2816, 0), (1, 2, 3072, 0), (1, 2, 3072, 8560),
    (1, 3, 200, 0), (1, 3, 2400, 0), (1, 3, 3160, 0), (1, 3, 6312, 0), (1, 3, 6312, 3114),
    (1, 3, 6312, 8560),
)


def section_ends(detail, mode, ksig, stored=0):
    """(cursor, section, values taken) of every piece end that leaves LEFT."""
    p = l1fec.parameters(detail, mode, ksig)
    outer = p["n_outer"]
    kept_start = outer + p["n_repeat"]
    sent = p["n_sent"]
    split = sent // 2
    info = np.flatnonzero(~l1fec.padded_mask(p))

    # Stored parity continues the kept section of the last cursor
    sections = ((0, outer, "information"), (outer, kept_start, "repeat"), (kept_start, sent, "kept"))
    found = []
    for cursor, (low, high) in enumerate(((0, split), (split, sent))):
        for start, end, name in sections:
            first, last = max(low, start), min(high, end)
            if first >= last:
                continue
            if cursor == 1 and name == "kept":
                last += stored
            for index in range(first, last - 1):
                grid = info[index] if name == "information" else index - start
                if grid % PIECE == PIECE - 1 and last - 1 - index == LEFT:
                    found.append((cursor, name, index - first + 1))
    return found


def main():
    print("Frame case codewords")
    for detail, mode, ksig, stored in BENCH:
        ends = section_ends(detail, mode, ksig, stored)
        print("  %-8s mode %d  K_sig %4d  stored %4d  %s" % ("detail" if detail else "basic", mode, ksig, stored,
                                                           ends if ends else "none"))
    print("L1-Detail, K_sig a multiple of 8")
    for mode in (1, 2, 3):
        limit = l1.DETAIL_SEGMENT[mode]
        reached = [ksig for ksig in range(8, limit + 1, 8) if section_ends(1, mode, ksig)]
        print("  mode %d: %d of %d, first %s" % (mode, len(reached), limit // 8, reached[:6]))
    print("Unit case: mode 1, K_sig 1216:", section_ends(1, 1, 1216))


if __name__ == "__main__":
    main()
