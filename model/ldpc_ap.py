# ============================================================================
# ldpc_ap.py: additional-parity store and combining, final revision
# ============================================================================

import numpy as np

from model import l1fec
from model import ldpc
from model import ldpc_tables as tables

FIRST_WORD = 405
SPARE_WORDS = 512 - FIRST_WORD
FOUR_BIT_VALUES = SPARE_WORDS * tables.LANES
TWO_BIT_VALUES = 2 * FOUR_BIT_VALUES

EMPTY = "empty"
CAPTURED = "captured"
ACTIVE = "active"


# ----------------------------------------------------------------------------
# Value formats
# ----------------------------------------------------------------------------

def two_bit_code(value):
    """Sign in bit 1, magnitude 4 or more in bit 0."""
    return (2 if value < 0 else 0) | (1 if abs(value) >= 4 else 0)


def two_bit_value(code):
    magnitude = 6 if code & 1 else 2
    return -magnitude if code & 2 else magnitude


# ----------------------------------------------------------------------------
# Store
# ----------------------------------------------------------------------------

class Store:
    """One frame of captured parity, as the store in the spare words holds it.

    frame() is the frame pulse (every bootstrap), capture() one parity stream,
    abandon() a frame pulse during that stream, take() the start of an L1-Detail
    decode with its share, basic() the start of an L1-Basic decode, reset() the
    decoder reset.
    """

    def __init__(self):
        self.discarded = 0
        self.reset()

    def reset(self):
        """Held parity is lost without being counted as discarded."""
        self.state = EMPTY
        self.two_bit = False
        self.stored = 0
        self.codes = []
        self.consumed = 0

    def unused(self):
        return self.state == CAPTURED or (self.state == ACTIVE and self.consumed < self.stored)

    def frame(self):
        if self.state == CAPTURED:
            self.state = ACTIVE
            self.consumed = 0
        elif self.state == ACTIVE:
            if self.consumed < self.stored:
                self.discarded += 1
            self.state = EMPTY

    def capture(self, llrs, total=None):
        """llrs: the stream in FEC order; total: the count announced with it."""
        llrs = [int(v) for v in llrs]
        if total is None:
            total = len(llrs)
        if self.unused():
            self.discarded += 1
        self.two_bit = total > FOUR_BIT_VALUES
        kept = llrs[:TWO_BIT_VALUES]
        self.codes = [two_bit_code(v) & 3 if self.two_bit else v & 0xF for v in kept]
        self.stored = len(kept)
        self.state = CAPTURED

    def abandon(self):
        """A frame pulse during a capture drops the frame being captured."""
        self.state = EMPTY
        self.discarded += 1

    def value(self, index):
        code = self.codes[index]
        if self.two_bit:
            return two_bit_value(code)
        return code - 16 if code & 8 else code

    def take(self, share):
        """Values combined into a codeword whose share of the frame is share."""
        if self.state != ACTIVE or share == 0:
            return np.zeros(0, dtype=np.int16)
        count = max(0, min(share, self.stored - self.consumed))
        values = [self.value(self.consumed + i) for i in range(count)]
        self.consumed = min(self.consumed + share, self.stored)
        return np.array(values, dtype=np.int16)

    def basic(self):
        """An L1-Basic decode combines nothing and rewinds the frame's shares."""
        self.consumed = 0
        return np.zeros(0, dtype=np.int16)

    def words(self):
        """Spare words after the capture (160-bit integers). Lanes past the
        last value are 0 here and keep older contents in the memory."""
        per_word = 80 if self.two_bit else 40
        width = 2 if self.two_bit else 4
        image = []
        for start in range(0, self.stored, per_word):
            word = 0
            for lane, code in enumerate(self.codes[start:start + per_word]):
                word |= code << (width * lane)
            image.append(word)
        return image


# ----------------------------------------------------------------------------
# Frame control
# ----------------------------------------------------------------------------

def segment_values(parity_mode, cells):
    """Parity values of one segment: K times its QPSK cell count (N_FEC + N_repeat = 2 cells)."""
    return parity_mode * cells if parity_mode in (1, 2) else 0


def frame_values(parity_mode, cells, segments):
    """Announced count of one capture, saturated to 16 bits."""
    return min(segments * segment_values(parity_mode, cells), 0xFFFF)


def parity_cells(total):
    """Cells the equalizer delivers for a capture, two values each, saturated to 15 bits."""
    return min((total + 1) // 2, 0x7FFF)


# ----------------------------------------------------------------------------
# Combining and decoding
# ----------------------------------------------------------------------------

def parity_sequence(detail, mode, ksig):
    """Codeword positions in additional-parity order, punctured bits first."""
    p = l1fec.parameters(detail, mode, ksig)
    parity = l1fec.parity_positions(p)
    start = p["parity"] - p["n_punc"]
    return p, np.concatenate([parity[start:], parity[:start]])


def combine(posterior, detail, mode, ksig, values):
    """Adds the stored values with saturation; returns the filled-position mask."""
    _, order = parity_sequence(detail, mode, ksig)
    position = order[:len(values)]
    posterior[position] = np.clip(posterior[position] + values, -ldpc.LLR_MAX, ldpc.LLR_MAX)
    filled = np.zeros(tables.N_LDPC, dtype=bool)
    filled[position] = True
    return filled


def decode(llrs_received, detail, mode, ksig, max_iterations, values, order="fec", flags=False):
    """Hard decisions of the N_bch systematic bits, converged, iterations, and
    with flags the count of undecided positions."""
    p, posterior = ldpc.load(llrs_received, detail, mode, ksig, order)
    filled = combine(posterior, detail, mode, ksig, np.asarray(values, dtype=np.int16))
    _, layout = ldpc.layout_for(detail, mode, ksig, filled)
    final, converged, iterations = ldpc.run(posterior[None, :], layout, max_iterations=max_iterations)
    hard = (final[0, :p["k_ldpc"]] < 0).astype(np.uint8)
    hard[l1fec.padded_mask(p)] = 0
    if flags:
        return hard, bool(converged[0]), int(iterations[0]), ldpc.undecided_count(final[0], p)
    return hard, bool(converged[0]), int(iterations[0])


# ----------------------------------------------------------------------------
# Transmit side
# ----------------------------------------------------------------------------

def encode(outer, detail, mode, ap_k):
    """Sent bits in FEC order and the additional parity bits of one outer codeword."""
    return l1fec.encode_l1(outer, detail, mode, ap_k=ap_k)
