# ============================================================================
# l1fec.py: L1 signaling shortening, puncturing and bit order
# ============================================================================

import numpy as np

from model import ldpc_tables as tables

BCH_PARITY = 168

# ----------------------------------------------------------------------------
# FEC mode parameters
# ----------------------------------------------------------------------------
# ATSC A/322, Physical Layer Protocol, section 6.5: code, bits per cell,
# repetition constants C (fraction) and D, puncturing constants A (fraction)
# and B, and the largest K_sig of one L1-Detail segment.

MODES = {
    (0, 1): dict(code="3/15", bits_per_cell=2, c=(0, 1), d=3672, a=(0, 1), b=9360),
    (0, 2): dict(code="3/15", bits_per_cell=2, c=None, d=0, a=(0, 1), b=11460),
    (0, 3): dict(code="3/15", bits_per_cell=2, c=None, d=0, a=(0, 1), b=12360),
    (0, 4): dict(code="3/15", bits_per_cell=4, c=None, d=0, a=(0, 1), b=12292),
    (0, 5): dict(code="3/15", bits_per_cell=6, c=None, d=0, a=(0, 1), b=12350),
    (0, 6): dict(code="3/15", bits_per_cell=8, c=None, d=0, a=(0, 1), b=12432),
    (0, 7): dict(code="3/15", bits_per_cell=8, c=None, d=0, a=(0, 1), b=12766),
    (1, 1): dict(code="3/15", bits_per_cell=2, c=(61, 16), d=-508, a=(7, 2), b=0, segment=2352),
    (1, 2): dict(code="3/15", bits_per_cell=2, c=None, d=0, a=(2, 1), b=6036, segment=3072),
    (1, 3): dict(code="6/15", bits_per_cell=2, c=None, d=0, a=(11, 16), b=4653, segment=6312),
    (1, 4): dict(code="6/15", bits_per_cell=4, c=None, d=0, a=(29, 32), b=3200, segment=6312),
    (1, 5): dict(code="6/15", bits_per_cell=6, c=None, d=0, a=(3, 4), b=4284, segment=6312),
    (1, 6): dict(code="6/15", bits_per_cell=8, c=None, d=0, a=(11, 16), b=4900, segment=6312),
    (1, 7): dict(code="6/15", bits_per_cell=8, c=None, d=0, a=(49, 256), b=8246, segment=6312),
}

L1_BASIC_BITS = 200

# Zero-padding group order, ATSC A/322, Physical Layer Protocol, section 6.5
# (one order for every L1-Basic mode, one per L1-Detail mode)
SHORTENING_ORDER = {
    0: (4, 1, 5, 2, 8, 6, 0, 7, 3),
    1: (7, 8, 5, 4, 1, 2, 6, 3, 0),
    2: (6, 1, 7, 8, 0, 2, 4, 3, 5),
    3: (0, 12, 15, 13, 2, 5, 7, 9, 8, 6, 16, 10, 14, 1, 17, 11, 4, 3),
    4: (0, 15, 5, 16, 17, 1, 6, 13, 11, 4, 7, 12, 8, 14, 2, 3, 9, 10),
    5: (2, 4, 5, 17, 9, 7, 1, 6, 15, 8, 10, 14, 16, 0, 11, 13, 12, 3),
    6: (0, 15, 5, 16, 17, 1, 6, 13, 11, 4, 7, 12, 8, 14, 2, 3, 9, 10),
    7: (15, 7, 8, 11, 5, 10, 16, 4, 12, 3, 0, 6, 9, 1, 14, 17, 2, 13),
}

# Parity group order (column group sent as parity group j), same section
PARITY_ORDER = {
    0: (20, 23, 25, 32, 38, 41, 18, 9, 10, 11, 31, 24, 14, 15, 26, 40, 33, 19,
        28, 34, 16, 39, 27, 30, 21, 44, 43, 35, 42, 36, 12, 13, 29, 22, 37, 17),
    1: (16, 22, 27, 30, 37, 44, 20, 23, 25, 32, 38, 41, 9, 10, 17, 18, 21, 33,
        35, 14, 28, 12, 15, 19, 11, 24, 29, 34, 36, 13, 40, 43, 31, 26, 39, 42),
    2: (9, 31, 23, 10, 11, 25, 43, 29, 36, 16, 27, 34, 26, 18, 37, 15, 13, 17,
        35, 21, 20, 24, 44, 12, 22, 40, 19, 32, 38, 41, 30, 33, 14, 28, 39, 42),
    3: (19, 37, 30, 42, 23, 44, 27, 40, 21, 34, 25, 32, 29, 24,
        26, 35, 39, 20, 18, 43, 31, 36, 38, 22, 33, 28, 41),
    4: (20, 35, 42, 39, 26, 23, 30, 18, 28, 37, 32, 27, 44, 43,
        41, 40, 38, 36, 34, 33, 31, 29, 25, 24, 22, 21, 19),
    5: (19, 37, 33, 26, 40, 43, 22, 29, 24, 35, 44, 31, 27, 20,
        21, 39, 25, 42, 34, 18, 32, 38, 23, 30, 28, 36, 41),
    6: (20, 35, 42, 39, 26, 23, 30, 18, 28, 37, 32, 27, 44, 43,
        41, 40, 38, 36, 34, 33, 31, 29, 25, 24, 22, 21, 19),
    7: (44, 23, 29, 33, 24, 28, 21, 27, 42, 18, 22, 31, 32, 37,
        43, 30, 25, 35, 20, 34, 39, 36, 19, 41, 40, 26, 38),
}


def table_index(detail, mode):
    return mode if detail else 0


# ----------------------------------------------------------------------------
# Derived sizes
# ----------------------------------------------------------------------------

def parameters(detail, mode, ksig, ap_k=0):
    spec = MODES[(int(bool(detail)), mode)]
    code = spec["code"]
    k_ldpc = tables.CODES[code]["k"]
    parity = tables.N_LDPC - k_ldpc
    n_outer = ksig + BCH_PARITY
    if n_outer > k_ldpc:
        raise ValueError("K_sig too large for the code")
    eta = spec["bits_per_cell"]

    pad = k_ldpc - n_outer
    n_pad = pad // tables.GROUP
    pad_bits = pad - n_pad * tables.GROUP

    if spec["c"] is None:
        n_repeat = 0
    else:
        n_repeat = 2 * ((spec["c"][0] * n_outer) // spec["c"][1]) + spec["d"]

    punc_temp = (spec["a"][0] * pad) // spec["a"][1] + spec["b"]
    fec_temp = n_outer + parity - punc_temp
    n_fec = -(-fec_temp // eta) * eta
    n_punc = punc_temp - (n_fec - fec_temp)

    # L1-Detail additional parity, K = ap_k (0, 1 or 2); count not checked against the standard
    n_ap = (ap_k * (n_fec + n_repeat)) // 2 if detail else 0

    return dict(code=code, k_ldpc=k_ldpc, parity=parity, n_outer=n_outer, ksig=ksig,
                n_pad=n_pad, pad_bits=pad_bits, n_repeat=n_repeat, n_punc=n_punc,
                n_fec=n_fec, n_sent=n_fec + n_repeat, bits_per_cell=eta, n_ap=n_ap,
                shortening=SHORTENING_ORDER[table_index(detail, mode)],
                parity_order=PARITY_ORDER[table_index(detail, mode)])


# ----------------------------------------------------------------------------
# Position maps
# ----------------------------------------------------------------------------

def padded_mask(p):
    """Codeword positions (first K_ldpc) that carry zero padding."""
    mask = np.zeros(p["k_ldpc"], dtype=bool)
    order = p["shortening"]
    for j in range(p["n_pad"]):
        mask[order[j] * tables.GROUP:(order[j] + 1) * tables.GROUP] = True
    if p["pad_bits"]:
        start = order[p["n_pad"]] * tables.GROUP
        mask[start:start + p["pad_bits"]] = True
    return mask


def repeated_positions(p):
    """Repeated parity bits. They run through the permuted parity cyclically,
    because the L1-Detail mode 1 count exceeds 12,960 for N_outer above 1,766."""
    return np.resize(parity_positions(p), p["n_repeat"])


def parity_positions(p):
    """Codeword positions of the permuted parity bits, in sent order."""
    value = np.arange(tables.GROUP)
    return np.concatenate([g * tables.GROUP + value for g in p["parity_order"]])


def sent_positions(p):
    """Codeword position of every sent bit, before bit interleaving."""
    systematic = np.flatnonzero(~padded_mask(p))
    parity = parity_positions(p)
    kept = parity[:p["parity"] - p["n_punc"]]
    return np.concatenate([systematic, repeated_positions(p), kept])


def punctured_positions(p):
    return parity_positions(p)[p["parity"] - p["n_punc"]:]


def additional_parity_positions(p):
    """Codeword positions of the additional parity bits, punctured bits first."""
    parity = parity_positions(p)
    start = p["parity"] - p["n_punc"]
    order = np.concatenate([parity[start:], parity[:start]])
    return order[:p["n_ap"]]


def cell_order(p):
    """Index into the FEC bit stream of every bit in cell order (label bit 0 first)."""
    eta = p["bits_per_cell"]
    rows = p["n_sent"] // eta
    cell = np.repeat(np.arange(rows), eta)
    bit = np.tile(np.arange(eta), rows)
    shift = cell % eta if eta > 2 else 0
    column = (bit + shift) % eta
    return column * rows + cell


def cell_fec_indices(p):
    """FEC bit index of each bit of every cell, one row per cell (label bit 0
    first). For QPSK, cell r carries FEC bits r and R + r, R = N_sent / 2."""
    return cell_order(p).reshape(-1, p["bits_per_cell"])


def stream_order(p):
    """FEC bit index of every value of the decoder's input stream.

    The decoder takes value 2 r as FEC bit r and value 2 r + 1 as FEC bit
    R + r in every mode. This is the QPSK cell order; the higher-order modes
    reach the decoder only as erasures, whose order does not matter.
    """
    return np.arange(p["n_sent"]).reshape(2, -1).T.ravel()


# ----------------------------------------------------------------------------
# Transmit side
# ----------------------------------------------------------------------------

def encode_l1(bits, detail, mode, ap_k=0, order="fec"):
    """Sent bits of one outer codeword (K_sig bits then 168 BCH parity).

    order "fec" is the decoder's LLR order, "cell" the order on the cells
    (after the bit interleaver, label bit 0 first).
    """
    bits = np.asarray(bits, dtype=np.uint8)
    p = parameters(detail, mode, bits.size - BCH_PARITY, ap_k)
    info = np.zeros(p["k_ldpc"], dtype=np.uint8)
    info[~padded_mask(p)] = bits
    word = tables.encode(p["code"], info)[0]
    sent = word[sent_positions(p)]
    if order == "cell":
        sent = sent[cell_order(p)]
    if ap_k:
        return sent, word[additional_parity_positions(p)]
    return sent


def fec_positions(detail, mode, ksig):
    """Codeword position of every sent bit in FEC order (before bit interleaving)."""
    return sent_positions(parameters(detail, mode, ksig))


def load_map(detail, mode, ksig, order="fec"):
    """Codeword position of every received LLR, in cell order, the decoder's
    stream order or FEC order."""
    p = parameters(detail, mode, ksig)
    position = sent_positions(p)
    if order == "cell":
        position = position[cell_order(p)]
    elif order == "stream":
        position = position[stream_order(p)]
    return p, position


def position_sources(detail, mode, ksig, order="fec"):
    """Per codeword position (16200): first stream index, or -1 padded, -2 punctured.

    Repeated positions receive a second LLR later in the stream; repeats
    lists (stream index, position) of those.
    """
    p, position = load_map(detail, mode, ksig, order)
    source = np.full(tables.N_LDPC, -2, dtype=np.int64)
    source[:p["k_ldpc"]][padded_mask(p)] = -1
    repeats = []
    for index, target in enumerate(position):
        if source[target] >= 0:
            repeats.append((index, int(target)))
        else:
            source[target] = index
    return source, repeats
