# ============================================================================
# ldpc.py: bit-exact layered min-sum decoder of the L1 codes
# ============================================================================

import numpy as np

from model import l1fec
from model import ldpc_tables as tables

LLR_MAX = 7
UNDECIDED_LIMIT = 64
GROUP = tables.GROUP
LANES = tables.LANES
WORDS = tables.WORDS_PER_GROUP


# ----------------------------------------------------------------------------
# Layout of one decode
# ----------------------------------------------------------------------------

class Layout:
    """Sub-layer gather tables for one code with its skipped groups and rows.

    skipped_groups: column groups that are fully padded (entries dropped).
    row_limit: per layer, rows i >= row_limit[layer] are absent (punctured
    degree-1 parity); a layer with limit 0 is skipped.
    """

    def __init__(self, code, skipped_groups=(), row_limit=None):
        self.code = code
        schedule = tables.schedule(code)
        count = len(schedule)
        if row_limit is None:
            row_limit = [GROUP] * count
        self.row_limit = list(row_limit)
        self.sublayers = []
        lane = np.arange(LANES)
        for layer, entries in enumerate(schedule):
            if self.row_limit[layer] == 0:
                continue
            kept = [e for e in entries if e["group"] not in skipped_groups]
            for t in range(WORDS):
                rows = WORDS * lane + t
                active = rows < self.row_limit[layer]
                if not active.any():
                    continue
                position = np.array([e["group"] * GROUP + (rows + e["offset"]) % GROUP for e in kept])
                valid = np.ones(position.shape, dtype=bool)
                for k, e in enumerate(kept):
                    if e["kind"] == tables.ENTRY_WRAP and t == 0:
                        valid[k, 0] = False
                valid &= active[None, :]

                # same-word pairs: every position met twice in this sub-layer
                partner = np.full(position.shape, -1, dtype=np.int64)
                flat = position.ravel()
                order = np.argsort(flat, kind="stable")
                sorted_flat = flat[order]
                twice = np.flatnonzero(sorted_flat[1:] == sorted_flat[:-1])
                for i in twice:
                    a, b = order[i], order[i + 1]
                    partner.ravel()[a] = b
                    partner.ravel()[b] = a
                self.sublayers.append(dict(layer=layer, t=t, position=position, valid=valid,
                                           paired=bool((partner >= 0).any()),
                                           active=active, rows=layer * GROUP + rows,
                                           partner=partner))
        self.row_count = count * GROUP


def layout_for(detail, mode, ksig, filled=None):
    """Layout of an L1 codeword; filled marks punctured positions given LLRs
    by additional parity (they bring their rows back)."""
    p = l1fec.parameters(detail, mode, ksig)
    code = p["code"]
    order = p["shortening"]
    skipped = set(order[:p["n_pad"]])
    count = tables.layer_count(code)
    limit = [GROUP] * count
    if code == "3/15":
        spec = tables.CODES[code]
        first = tables.info_groups(code) + spec["q1"]
        punctured = np.zeros(tables.N_LDPC, dtype=bool)
        punctured[l1fec.punctured_positions(p)] = True
        if filled is not None:
            punctured &= ~filled
        for layer in range(spec["q1"], count):
            group = first + layer - spec["q1"]
            values = punctured[group * GROUP:(group + 1) * GROUP]
            limit[layer] = int(np.argmax(values)) if values.any() else GROUP
            assert not values[limit[layer]:].size or values[limit[layer]:].all()
    return p, Layout(code, skipped, limit)


# ----------------------------------------------------------------------------
# Check-node update
# ----------------------------------------------------------------------------
# Record per check row: c in 0..2, the part of its last message that is taken
# back on the next visit. c is 0 when the row's parity was odd at its update.

RECORD_MAX = 2
MAGNITUDE_CAP = 8


def smallest_two(size, absent):
    """First and second smallest size over the entries (axis 1).

    A 3/15 sub-layer can keep a single entry, the degree-1 parity of rows
    whose information entries are all padded, once additional parity fills
    those punctured parity bits. The missing second size then counts as
    absent, as in the lanes, so the lone entry gets the largest message (7).
    """
    missing = 2 - size.shape[1]
    if missing > 0:
        filler = np.full((size.shape[0], missing, size.shape[2]), absent, dtype=size.dtype)
        size = np.concatenate([size, filler], axis=1)
    two = np.partition(size, 1, axis=1)
    return two[:, 0, :], two[:, 1, :]


def check_update(read, record, valid):
    """One sub-layer: read (frames x entries x lanes), record (frames x lanes).

    Returns (delta per edge, new record, sign product).
    """
    old = np.where(read < 0, -record[:, None, :], record[:, None, :])
    old = np.where(valid, old, 0)
    extrinsic = read - old
    negative = (extrinsic < 0) & valid
    size = np.where(valid, np.minimum(np.abs(extrinsic), MAGNITUDE_CAP), MAGNITUDE_CAP)
    product = np.bitwise_xor.reduce(negative, axis=1)
    first, second = smallest_two(size, MAGNITUDE_CAP)
    chosen = np.where(size == first[:, None, :], second[:, None, :], first[:, None, :])
    magnitude = np.maximum(chosen - 1, 0)
    new = np.where(product[:, None, :] ^ negative, -magnitude, magnitude)
    new = np.where(valid, new, 0)
    record_new = np.where(product, 0, np.minimum(np.maximum(first - 1, 0), RECORD_MAX))
    return (new - old).astype(np.int16), record_new.astype(np.int16), product


def run(posterior, layout, max_iterations=30):
    """Decode a batch (frames x 16200) of int posteriors.

    Returns (posterior at stop, converged, iterations) per frame.
    """
    frames = posterior.shape[0]
    P = posterior.astype(np.int16)
    record = np.zeros((frames, layout.row_count), dtype=np.int16)
    converged = np.zeros(frames, dtype=bool)
    iterations = np.zeros(frames, dtype=np.int64)
    result = P.copy()
    running = np.ones(frames, dtype=bool)

    for iteration in range(1, max_iterations + 1):
        clean = np.ones(frames, dtype=bool)
        for sub in layout.sublayers:
            position = sub["position"]
            valid = sub["valid"]
            rows = sub["rows"]
            read = P[:, position]
            delta, record_new, _ = check_update(read, record[:, rows], valid)

            # same-word pair: both deltas go into the one write
            partner = sub["partner"]
            if sub["paired"]:
                k_index, lane_index = np.nonzero(partner >= 0)
                pk, pl = np.unravel_index(partner[k_index, lane_index], partner.shape)
                extra = np.zeros_like(delta)
                extra[:, k_index, lane_index] = delta[:, pk, pl]
                delta = delta + extra
            written = np.clip(read + delta, -LLR_MAX, LLR_MAX)
            written = np.where(valid, written, read)

            active = sub["active"]
            record[:, rows[active]] = record_new[:, active]

            # convergence
            negative_read = read < 0
            parity = np.bitwise_xor.reduce(negative_read & valid, axis=1)
            changed = (((written < 0) != negative_read) & valid).any(axis=(1, 2))
            clean &= ~parity.any(axis=1) & ~changed

            P[:, position[valid]] = written[:, valid]

        newly = running & clean
        converged |= newly
        iterations[running] = iteration
        result[newly] = P[newly]
        running &= ~clean
        if not running.any():
            break
    result[running] = P[running]
    return result, converged, iterations


# ----------------------------------------------------------------------------
# Load and decode
# ----------------------------------------------------------------------------

def load(llrs_received, detail, mode, ksig, order="fec"):
    """Initial posteriors (16200) from the received LLRs. A position that
    receives several LLRs adds them in the given order, saturating after each
    addition."""
    p, position = l1fec.load_map(detail, mode, ksig, order)
    llrs = np.asarray(llrs_received, dtype=np.int16)
    if llrs.size != position.size:
        raise ValueError(f"expected {position.size} LLRs, got {llrs.size}")
    posterior = np.zeros(tables.N_LDPC, dtype=np.int16)
    posterior[:p["k_ldpc"]][l1fec.padded_mask(p)] = LLR_MAX
    loaded = np.zeros(tables.N_LDPC, dtype=bool)
    for index, target in enumerate(position):
        if loaded[target]:
            posterior[target] = np.clip(posterior[target] + llrs[index], -LLR_MAX, LLR_MAX)
        else:
            posterior[target] = llrs[index]
            loaded[target] = True
    return p, posterior


def undecided_count(final, p):
    """Count of undecided positions: positions of the streamed information groups (every
    group that is not wholly shortened, the padded head of the partial group included)
    that end with a posterior of 0."""
    streamed = np.ones(p["k_ldpc"], dtype=bool)
    for group in p["shortening"][:p["n_pad"]]:
        streamed[group * tables.GROUP:(group + 1) * tables.GROUP] = False
    return int(np.count_nonzero(np.asarray(final)[:p["k_ldpc"]][streamed] == 0))


def undecided(final, p):
    """True when the codeword has at least UNDECIDED_LIMIT undecided positions
    (doc/spec/ldpc.rst section 6.2)."""
    return undecided_count(final, p) >= UNDECIDED_LIMIT


def decode(llrs_received, detail, mode, ksig, max_iterations, order="fec", flags=False):
    """Hard decisions of the K_ldpc systematic positions in position order
    (padded positions 0), converged, iterations, and with flags the count of
    undecided positions. hard_stream() gives the order in which the decoder streams them."""
    p, posterior = load(llrs_received, detail, mode, ksig, order)
    _, layout = layout_for(detail, mode, ksig)
    final, converged, iterations = run(posterior[None, :], layout, max_iterations=max_iterations)
    hard = (final[0, :p["k_ldpc"]] < 0).astype(np.uint8)
    hard[l1fec.padded_mask(p)] = 0
    if flags:
        return hard, bool(converged[0]), int(iterations[0]), undecided_count(final[0], p)
    return hard, bool(converged[0]), int(iterations[0])


def hard_stream(hard, detail, mode, ksig):
    """hd_data and hd_mask bits of the N_bch-bit stream, from the systematic
    decisions in position order.

    The outer code is a BCH code shortened by leading zero information bits,
    and the zero padding of the LDPC information part comes after it, so the
    stream is K_ldpc - N_outer zeros and then the N_outer non-padded positions
    in increasing order (K_sig information bits, then 168 BCH parity bits).
    """
    p = l1fec.parameters(detail, mode, ksig)
    lead = p["k_ldpc"] - p["n_outer"]
    bits = np.zeros(p["k_ldpc"], dtype=np.uint8)
    bits[lead:] = np.asarray(hard, dtype=np.uint8)[~l1fec.padded_mask(p)]
    mask = np.zeros(p["k_ldpc"], dtype=np.uint8)
    mask[lead:lead + ksig] = 1
    return bits, mask
