#!/usr/bin/env python3
# ============================================================================
# gen_ldpc_ap_cases.py: writes the additional-parity unit test vectors
# ============================================================================
"""Run from the repository root: python3 tests/unit/gen_ldpc_ap_cases.py

The vectors are one script of frame pulses, parity captures, decodes and
resets, with the expected results from model/ldpc_ap.py and model/ldpc.py.
"""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import l1fec  # noqa: E402
from model import ldpc  # noqa: E402
from model import ldpc_ap  # noqa: E402

OUTPUT = os.path.join("tests", "cases", "ldpc_ap")
SEED = 1322
LLR_SCALE = 3.0
LIMIT = 12


# ----------------------------------------------------------------------------
# Channel
# ----------------------------------------------------------------------------

def llrs_of(bits, sigma, rng):
    received = (1.0 - 2.0 * bits.astype(np.float64)) + sigma * rng.standard_normal(bits.size)
    return np.clip(np.rint(received * LLR_SCALE), -ldpc.LLR_MAX, ldpc.LLR_MAX).astype(np.int16)


def segment(mode, ksig, ap_k, sigma, rng):
    """Received LLRs of one L1-Detail codeword and of its additional parity."""
    outer = rng.integers(0, 2, ksig + l1fec.BCH_PARITY).astype(np.uint8)
    sent, parity = ldpc_ap.encode(outer, 1, mode, ap_k)
    return llrs_of(sent, sigma, rng), llrs_of(parity, sigma, rng)


def basic_codeword(mode, sigma, rng):
    """Received LLRs of one L1-Basic codeword."""
    outer = rng.integers(0, 2, l1fec.L1_BASIC_BITS + l1fec.BCH_PARITY).astype(np.uint8)
    return llrs_of(ldpc_ap.encode(outer, 0, mode, 0), sigma, rng)


def pack_bytes(bits):
    bits = bits.reshape(-1, 8)
    return [int(sum(int(b) << i for i, b in enumerate(row))) for row in bits]


def write_stream(name, values):
    padded = np.concatenate([values, np.zeros((-values.size) % 4, dtype=np.int16)])
    with open(os.path.join(OUTPUT, name), "w") as f:
        for beat in padded.reshape(-1, 4):
            f.write(f"{sum((int(v) & 0xF) << (4 * i) for i, v in enumerate(beat)):04x}\n")


# ----------------------------------------------------------------------------
# Script
# ----------------------------------------------------------------------------

class Script:
    def __init__(self):
        self.store = ldpc_ap.Store()
        self.lines = []
        self.files = 0

    def name(self):
        self.files += 1
        return self.files - 1

    def frame(self, note):
        self.store.frame()
        self.lines.append(f"F  // {note}")

    def reset(self, note):
        self.store.reset()
        self.lines.append(f"R  // {note}")

    def capture(self, values, note):
        number = self.name()
        write_stream(f"stream{number}.llr", values)
        self.store.capture(values)
        image = self.store.words()
        with open(os.path.join(OUTPUT, f"stream{number}.mem"), "w") as f:
            for word in image:
                f.write(f"{word:040x}\n")
        self.lines.append(f"C {values.size:04x} {len(image):02x} {number:02x}  // {note}, "
                          f"{self.store.stored} stored, {'2' if self.store.two_bit else '4'}-bit")

    def abandoned(self, values, beat, note):
        """A capture whose frame pulse comes with the given beat, 0 meaning with ap_capture."""
        number = self.name()
        write_stream(f"stream{number}.llr", values)
        if beat == 0:
            self.store.frame()
        else:
            self.store.capture(values)
            self.store.abandon()
        self.lines.append(f"A {values.size:04x} {beat:04x} {number:02x}  // {note}")

    def decode(self, mode, ksig, llrs, share, note, detail=1):
        """llrs in FEC order, sent to the decoder in its stream order."""
        number = self.name()
        values = self.store.take(share) if detail else self.store.basic()
        llrs = llrs[l1fec.stream_order(l1fec.parameters(detail, mode, ksig))]
        hard, converged, iterations = ldpc_ap.decode(llrs, detail, mode, ksig, LIMIT, values, order="stream")
        plain = ldpc.decode(llrs, detail, mode, ksig, LIMIT, order="stream")
        write_stream(f"stream{number}.llr", llrs)
        bits, mask_bits = ldpc.hard_stream(hard, detail, mode, ksig)
        data = pack_bytes(bits)
        mask = pack_bytes(mask_bits)
        with open(os.path.join(OUTPUT, f"stream{number}.hd"), "w") as f:
            for d, m in zip(data, mask):
                f.write(f"{d:02x}{m:02x}\n")
        errors = int(np.count_nonzero(hard != plain[0]))
        self.lines.append(f"{'D' if detail else 'B'} {mode:x} {ksig:04x} {LIMIT:02x} {share:04x} {llrs.size:04x} {len(data):04x} "
                          f"{iterations:02x} {int(converged):x} {number:02x}  // {note}, {len(values)} combined, "
                          f"{iterations} iterations, {errors} decisions differ without parity")

    def discarded(self):
        self.lines.append(f"X {self.store.discarded:02x}  // parity discarded so far")


def main():
    os.makedirs(OUTPUT, exist_ok=True)
    for old in os.listdir(OUTPUT):
        os.remove(os.path.join(OUTPUT, old))
    rng = np.random.default_rng(SEED)
    script = Script()

    # Captured in one frame, combined in the next (3/15, four-bit)
    llrs, parity = segment(2, 1536, 1, 0.75, rng)
    script.capture(parity, "mode 2 K_sig 1536, K 1")
    script.decode(2, 1536, llrs, parity.size, "same frame, nothing combined")
    script.frame("next frame")
    script.decode(2, 1536, llrs, parity.size, "combined")
    script.discarded()

    # A frame without parity, and a share asked of an empty store
    llrs, _ = segment(3, 1578, 1, 0.50, rng)
    script.frame("frame without parity, used store retired")
    script.decode(3, 1578, llrs, 0, "no share")
    script.decode(3, 1578, llrs, 1780, "share of an empty store")
    script.discarded()

    # More than fits: two-bit values, the tail dropped, wrapping into sent parity
    llrs, parity = segment(2, 3072, 2, 0.75, rng)
    script.capture(parity, "mode 2 K_sig 3072, K 2")
    script.frame("next frame")
    script.decode(2, 3072, llrs, parity.size, "combined, two-bit")
    script.discarded()

    # Repetition with two-bit parity
    llrs, parity = segment(1, 1764, 1, 0.80, rng)
    script.frame("frame without parity")
    script.capture(parity, "mode 1 K_sig 1764, K 1")
    script.frame("next frame")
    script.decode(1, 1764, llrs, parity.size, "combined into repeated parity")

    # Two frames live: the older, never used, is discarded by the newer
    first, first_parity = segment(3, 1578, 1, 0.50, rng)
    second, second_parity = segment(3, 1578, 1, 0.50, rng)
    script.frame("frame without parity")
    script.capture(np.concatenate([first_parity, second_parity]), "two segments, older frame")
    script.frame("next frame, its decodes missed")
    first, first_parity = segment(3, 1578, 1, 0.50, rng)
    second, second_parity = segment(3, 1578, 1, 0.50, rng)
    script.capture(np.concatenate([first_parity, second_parity]), "two segments, newer frame")
    script.discarded()
    script.frame("next frame")
    script.decode(3, 1578, first, first_parity.size, "segment 0")
    script.decode(3, 1578, second, second_parity.size, "segment 1, starts inside a word")
    script.frame("next frame, store used up")
    script.discarded()

    # Two captures in one frame
    _, parity = segment(3, 3156, 1, 0.50, rng)
    script.capture(parity, "mode 3 K_sig 3156, first capture")
    llrs, parity = segment(3, 3156, 1, 0.50, rng)
    script.capture(parity, "second capture in the same frame")
    script.frame("next frame")
    script.decode(3, 3156, llrs, parity.size, "combined from the second")
    script.discarded()

    # A reset between the frames discards the held parity
    llrs, parity = segment(2, 1536, 1, 0.75, rng)
    script.capture(parity, "mode 2 K_sig 1536, K 1")
    script.reset("reset between the frames")
    script.frame("next frame")
    script.decode(2, 1536, llrs, parity.size, "nothing combined after the reset")
    script.discarded()

    # A bootstrap during a capture abandons it, and the rest of its stream is dropped
    llrs, parity = segment(2, 1536, 1, 0.75, rng)
    script.capture(parity, "mode 2 K_sig 1536, K 1")
    script.frame("next frame")
    _, other = segment(2, 1536, 1, 0.75, rng)
    script.abandoned(other, 300, "frame pulse with beat 300, active frame replaced unused")
    script.discarded()
    script.frame("next frame")
    script.decode(2, 1536, llrs, parity.size, "nothing combined after the abandoned capture")
    _, other = segment(2, 1536, 1, 0.75, rng)
    script.abandoned(other, (other.size + 1) // 2, "frame pulse with the last beat")
    script.discarded()

    # A bootstrap in the cycle of ap_capture: the held frame moves on and the stream is dropped
    llrs, parity = segment(2, 1536, 1, 0.75, rng)
    script.capture(parity, "mode 2 K_sig 1536, K 1")
    _, other = segment(2, 1536, 1, 0.75, rng)
    script.abandoned(other, 0, "frame pulse with ap_capture, capture refused")
    script.decode(2, 1536, llrs, parity.size, "combined from the capture before")
    script.discarded()

    # A frame decoded again takes its shares from the start at its L1-Basic decode
    basic = basic_codeword(3, 0.60, rng)
    first, first_parity = segment(3, 1578, 1, 0.57, rng)
    second, second_parity = segment(3, 1578, 1, 0.57, rng)
    script.capture(np.concatenate([first_parity, second_parity]), "two segments")
    script.frame("next frame")
    script.decode(3, 200, basic, 0, "L1-Basic", detail=0)
    script.decode(3, 1578, first, first_parity.size, "segment 0, the pass stops after it")
    script.decode(3, 200, basic, 0, "L1-Basic again", detail=0)
    script.decode(3, 1578, first, first_parity.size, "segment 0 again")
    script.decode(3, 1578, second, second_parity.size, "segment 1")
    script.decode(3, 200, basic, 0, "L1-Basic, third pass", detail=0)
    script.decode(3, 1578, first, first_parity.size, "segment 0, third pass")
    script.decode(3, 1578, second, second_parity.size, "segment 1, third pass")
    script.discarded()

    # Two frames live beyond the spare words: the older is given up whole for the newer
    basic = basic_codeword(3, 0.60, rng)
    first, first_parity = segment(3, 3156, 1, 0.50, rng)
    second, second_parity = segment(3, 3156, 1, 0.50, rng)
    newer, newer_parity = segment(3, 6312, 1, 0.60, rng)
    script.frame("frame without parity, used store retired")
    script.capture(np.concatenate([first_parity, second_parity]), "mode 3 K_sig 3156, two segments, older frame")
    script.frame("next frame")
    script.decode(3, 200, basic, 0, "L1-Basic", detail=0)
    script.decode(3, 3156, first, first_parity.size, "segment 0, the pass stops after it")
    script.capture(newer_parity, "mode 3 K_sig 6312, newer frame, 11996 values live in the two")
    script.discarded()
    script.decode(3, 200, basic, 0, "L1-Basic again", detail=0)
    script.decode(3, 3156, first, first_parity.size, "segment 0 again, older frame gone")
    script.decode(3, 3156, second, second_parity.size, "segment 1, older frame gone")
    script.frame("next frame")
    script.decode(3, 200, basic, 0, "L1-Basic", detail=0)
    script.decode(3, 6312, newer, newer_parity.size, "newer frame")
    script.frame("next frame, store used up")
    script.discarded()

    # Two shares of 1,744 from 3,488 values held, bit 5 of the count clear
    first, first_parity = segment(3, 1536, 1, 0.52, rng)
    second, second_parity = segment(3, 1536, 1, 0.52, rng)
    script.capture(np.concatenate([first_parity, second_parity]), "mode 3 K_sig 1536, two segments")
    script.frame("next frame")
    script.decode(3, 1536, first, first_parity.size, "segment 0, less than the store holds")
    script.decode(3, 1536, second, second_parity.size, "segment 1")
    script.frame("next frame, store used up")
    script.discarded()

    with open(os.path.join(OUTPUT, "script.txt"), "w") as f:
        f.write("\n".join(script.lines) + "\n")
    print("\n".join(script.lines))


if __name__ == "__main__":
    main()
