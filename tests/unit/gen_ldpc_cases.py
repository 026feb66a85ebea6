#!/usr/bin/env python3
# ============================================================================
# gen_ldpc_cases.py: writes the LDPC decoder unit test vectors
# ============================================================================
"""Run from the repository root: python3 tests/unit/gen_ldpc_cases.py

Each case is a random outer codeword (K_sig bits and their 168 BCH parity bits)
sent over a noisy channel. The LLRs are written in the decoder's stream order
(l1fec.stream_order, the QPSK cell order), and the expected hard-decision
stream, mask, convergence and iteration count come from model/ldpc.py.
"""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import bch  # noqa: E402
from model import l1fec  # noqa: E402
from model import ldpc  # noqa: E402
from model import ldpc_tables as tables  # noqa: E402

OUTPUT = os.path.join("tests", "cases", "ldpc")
SEED = 322

# name, L1-Detail, FEC mode, K_sig, noise sigma, iteration limit
CASES = (
    ("basic_mode1", 0, 1, 200, 0.55, 20),
    ("detail_mode3_full", 1, 3, 6312, 0.40, 20),
    ("detail_mode5_short", 1, 5, 3100, 0.40, 20),
    ("detail_mode2", 1, 2, 2100, 0.55, 20),
    ("detail_mode1_repeat", 1, 1, 1800, 0.55, 20),
    ("detail_mode3_limit", 1, 3, 6312, 0.50, 4),
    ("detail_mode5_offset", 1, 5, 4508, 0.40, 20),
    ("detail_mode3_short", 1, 3, 3160, 0.40, 20),
    ("basic_mode3_empty", 0, 3, 200, None, 20),
)

# Kept apart so that the cases above keep their vectors. L1-Detail mode 1,
# K_sig 1,216 (152 bytes): cursor 0 takes group 0 whole and then has exactly
# 1,024 information values left at a piece end, in groups 2, 3 and 6.
SECTION_OUTPUT = os.path.join("tests", "cases", "ldpc_section")
SECTION_SEED = 1024
SECTION_CASES = (
    ("detail_mode1_section", 1, 1, 1216, 0.55, 20),
)

LLR_SCALE = 3.0


def outer_codeword(p, rng):
    """K_sig random bits and the parity of the BCH code shortened to N_outer."""
    k_bch = p["k_ldpc"] - bch.PARITY_BITS
    info = [int(b) for b in rng.integers(0, 2, p["ksig"])]
    parity = bch.encode([0] * (k_bch - p["ksig"]) + info, p["k_ldpc"])[k_bch:]
    return np.array(info + parity, dtype=np.uint8)


def channel(detail, mode, ksig, sigma, rng):
    """Sent LLRs in stream order and the LDPC codeword."""
    p = l1fec.parameters(detail, mode, ksig)
    info = np.zeros(p["k_ldpc"], dtype=np.uint8)
    info[~l1fec.padded_mask(p)] = outer_codeword(p, rng)
    word = tables.encode(p["code"], info)[0]
    sent = word[l1fec.sent_positions(p)].astype(np.float64)
    if sigma is None:
        return p, np.zeros(sent.size, dtype=np.int16), word
    received = (1.0 - 2.0 * sent) + sigma * rng.standard_normal(sent.size)
    llrs = np.clip(np.rint(received * LLR_SCALE), -ldpc.LLR_MAX, ldpc.LLR_MAX).astype(np.int16)
    return p, llrs[l1fec.stream_order(p)], word


def decode(p, llrs, detail, mode, ksig, limit):
    """Model decode of LLRs given in stream order, added in that order."""
    position = l1fec.sent_positions(p)[l1fec.stream_order(p)]
    posterior = np.zeros(tables.N_LDPC, dtype=np.int16)
    posterior[:p["k_ldpc"]][l1fec.padded_mask(p)] = ldpc.LLR_MAX
    loaded = np.zeros(tables.N_LDPC, dtype=bool)
    for value, target in zip(llrs, position):
        if loaded[target]:
            posterior[target] = np.clip(posterior[target] + value, -ldpc.LLR_MAX, ldpc.LLR_MAX)
        else:
            posterior[target] = value
            loaded[target] = True
    _, layout = ldpc.layout_for(detail, mode, ksig)
    final, converged, iterations = ldpc.run(posterior[None, :], layout, max_iterations=limit)
    hard = (final[0, :p["k_ldpc"]] < 0).astype(np.uint8)
    return hard, bool(converged[0]), int(iterations[0]), ldpc.undecided(final[0], p)


def pack_bytes(bits):
    bits = bits.reshape(-1, 8)
    return [int(sum(int(b) << i for i, b in enumerate(row))) for row in bits]


def write_cases(output, seed, cases, marked):
    """marked adds a line naming this script to each file. The bench reads
    cases.txt up to its first line that is not a case."""
    os.makedirs(output, exist_ok=True)
    note = "// Written by tests/unit/gen_ldpc_cases.py\n" if marked else ""
    rng = np.random.default_rng(seed)
    index_lines = []
    for number, (name, detail, mode, ksig, sigma, limit) in enumerate(cases):
        p, llrs, word = channel(detail, mode, ksig, sigma, rng)
        hard, converged, iterations, undecided = decode(p, llrs, detail, mode, ksig, limit)
        bits, mask_bits = ldpc.hard_stream(hard, detail, mode, ksig)
        data = pack_bytes(bits)
        mask = pack_bytes(mask_bits)

        # The stream of the sent word must be a codeword of the full-length BCH code
        sent_bits, _ = ldpc.hard_stream(word[:p["k_ldpc"]], detail, mode, ksig)
        assert not any(bch.syndromes([int(b) for b in sent_bits])[1:])
        errors = int(np.count_nonzero(bits != sent_bits))

        padded_llrs = np.concatenate([llrs, np.zeros((-llrs.size) % 4, dtype=np.int16)])
        with open(os.path.join(output, f"case{number}.llr"), "w") as f:
            f.write(note)
            for beat in padded_llrs.reshape(-1, 4):
                word = sum((int(v) & 0xF) << (4 * i) for i, v in enumerate(beat))
                f.write(f"{word:04x}\n")
        with open(os.path.join(output, f"case{number}.hd"), "w") as f:
            f.write(note)
            for d, m in zip(data, mask):
                f.write(f"{d:02x}{m:02x}\n")
        index_lines.append(f"{detail:x} {mode:x} {ksig:04x} {limit:02x} {llrs.size:04x} "
                           f"{len(data):04x} {iterations:02x} {int(converged):x} {int(undecided):x}  // {name}")
        print(f"case{number} {name}: {llrs.size} LLRs, converged {converged}, undecided {undecided} "
              f"after {iterations} iterations, {errors} bit errors in the stream")
    with open(os.path.join(output, "cases.txt"), "w") as f:
        f.write("\n".join(index_lines) + "\n" + note)


def main():
    write_cases(OUTPUT, SEED, CASES, marked=False)
    write_cases(SECTION_OUTPUT, SECTION_SEED, SECTION_CASES, marked=True)


if __name__ == "__main__":
    main()
