# ============================================================================
# ldpc_tables.py: 16K LDPC codes, encoder and layer structure
# ============================================================================

import numpy as np

N_LDPC = 16200
GROUP = 360
LANES = 40
WORDS_PER_GROUP = GROUP // LANES
GROUPS = N_LDPC // GROUP

# ----------------------------------------------------------------------------
# Parity-check address tables
# ----------------------------------------------------------------------------

# ATSC A/322, Physical Layer Protocol, section 6.1.3 (Type A, rate 3/15, N = 16200).
# Rows 0 to 8 belong to the information groups, rows 9 to 11 to the three
# groups of the first (M1) parity part.
ADDRESSES_3_15 = (
    (8, 372, 841, 4522, 5253, 7430, 8542, 9822, 10550, 11896, 11988),
    (80, 255, 667, 1511, 3549, 5239, 5422, 5497, 7157, 7854, 11267),
    (257, 406, 792, 2916, 3072, 3214, 3638, 4090, 8175, 8892, 9003),
    (80, 150, 346, 1883, 6838, 7818, 9482, 10366, 10514, 11468, 12341),
    (32, 100, 978, 3493, 6751, 7787, 8496, 10170, 10318, 10451, 12561),
    (504, 803, 856, 2048, 6775, 7631, 8110, 8221, 8371, 9443, 10990),
    (152, 283, 696, 1164, 4514, 4649, 7260, 7370, 11925, 11986, 12092),
    (127, 1034, 1044, 1842, 3184, 3397, 5931, 7577, 11898, 12339, 12689),
    (107, 513, 979, 3934, 4374, 4658, 7286, 7809, 8830, 10804, 10893),
    (2045, 2499, 7197, 8887, 9420, 9922, 10132, 10540, 10816, 11876),
    (2932, 6241, 7136, 7835, 8541, 9403, 9817, 11679, 12377, 12810),
    (2211, 2288, 3937, 4310, 5952, 6597, 9692, 10445, 11064, 11272),
)

# ATSC A/322, Physical Layer Protocol, section 6.1.3 (Type B, rate 6/15, N = 16200)
ADDRESSES_6_15 = (
    (27, 430, 519, 828, 1897, 1943, 2513, 2600, 2640, 3310, 3415, 4266, 5044, 5100, 5328,
     5483, 5928, 6204, 6392, 6416, 6602, 7019, 7415, 7623, 8112, 8485, 8724, 8994, 9445, 9667),
    (27, 174, 188, 631, 1172, 1427, 1779, 2217, 2270, 2601, 2813, 3196, 3582, 3895, 3908,
     3948, 4463, 4955, 5120, 5809, 5988, 6478, 6604, 7096, 7673, 7735, 7795, 8925, 9613, 9670),
    (27, 370, 617, 852, 910, 1030, 1326, 1521, 1606, 2118, 2248, 2909, 3214, 3413, 3623,
     3742, 3752, 4317, 4694, 5300, 5687, 6039, 6100, 6232, 6491, 6621, 6860, 7304, 8542, 8634),
    (990, 1753, 7635, 8540),
    (933, 1415, 5666, 8745),
    (27, 6567, 8707, 9216),
    (2341, 8692, 9580, 9615),
    (260, 1092, 5839, 6080),
    (352, 3750, 4847, 7726),
    (4610, 6580, 9506, 9597),
    (2512, 2974, 4814, 9348),
    (1461, 4021, 5060, 7009),
    (1796, 2883, 5553, 8306),
    (1249, 5422, 7057),
    (3965, 6968, 9422),
    (1498, 2931, 5092),
    (27, 1090, 6215),
    (26, 4232, 6354),
)

# ----------------------------------------------------------------------------
# Code parameters
# ----------------------------------------------------------------------------

CODES = {
    "3/15": dict(kind="A", k=3240, m1=1080, m2=11880, q1=3, q2=33, table=ADDRESSES_3_15),
    "6/15": dict(kind="B", k=6480, m=9720, q=27, table=ADDRESSES_6_15),
}

ENTRY_INFO = 0
ENTRY_PARITY = 1
ENTRY_WRAP = 2
ENTRY_DEGREE1 = 3


def info_groups(code):
    return CODES[code]["k"] // GROUP


def layer_count(code):
    return (N_LDPC - CODES[code]["k"]) // GROUP


# ----------------------------------------------------------------------------
# Encoder
# ----------------------------------------------------------------------------

def _accumulate(parity, columns, addresses, offset, modulus, step, base):
    bits_index = np.arange(GROUP)
    for group, row in enumerate(addresses):
        bits = columns[:, group * GROUP:(group + 1) * GROUP]
        for x in row:
            target = base + (x - offset + bits_index * step) % modulus
            parity[:, target] ^= bits


def encode(code, info):
    """Return the codewords (batch x 16200, uint8) of info (batch x K or K)."""
    info = np.atleast_2d(np.asarray(info, dtype=np.uint8))
    spec = CODES[code]
    k = spec["k"]
    batch = info.shape[0]
    word = np.zeros((batch, N_LDPC), dtype=np.uint8)
    word[:, :k] = info
    s = np.arange(GROUP)

    if spec["kind"] == "B":
        m, q = spec["m"], spec["q"]
        parity = np.zeros((batch, m), dtype=np.uint8)
        _accumulate(parity, word, spec["table"], 0, m, q, 0)
        parity = np.bitwise_xor.accumulate(parity, axis=1)
        for t in range(q):
            word[:, k + GROUP * t + s] = parity[:, q * s + t]
        return word

    m1, m2, q1, q2 = spec["m1"], spec["m2"], spec["q1"], spec["q2"]
    table = spec["table"]
    first = [[x for x in row if x < m1] for row in table[:k // GROUP]]
    second = [[x for x in row if x >= m1] for row in table]

    # first parity part, dual diagonal
    parity1 = np.zeros((batch, m1), dtype=np.uint8)
    _accumulate(parity1, word, first, 0, m1, q1, 0)
    parity1 = np.bitwise_xor.accumulate(parity1, axis=1)
    for t in range(q1):
        word[:, k + GROUP * t + s] = parity1[:, q1 * s + t]

    # second parity part, identity
    parity2 = np.zeros((batch, m2), dtype=np.uint8)
    _accumulate(parity2, word, second, m1, m2, q2, 0)
    for t in range(q2):
        word[:, k + m1 + GROUP * t + s] = parity2[:, q2 * s + t]
    return word


# ----------------------------------------------------------------------------
# Quasi-cyclic view
# ----------------------------------------------------------------------------
# Layer = row group of 360 checks. An entry (group, offset) connects row i of
# the layer to value (i + offset) mod 360 of the column group.

def layers(code):
    """Return a list of layers, each a list of (group, offset, kind)."""
    spec = CODES[code]
    k_groups = info_groups(code)
    count = layer_count(code)
    result = [[] for _ in range(count)]

    if spec["kind"] == "B":
        q = spec["q"]
        for group, row in enumerate(spec["table"]):
            for x in row:
                result[x % q].append((group, (-(x // q)) % GROUP, ENTRY_INFO))
        for layer in range(count):
            if layer == 0:
                result[0].append((k_groups + q - 1, GROUP - 1, ENTRY_WRAP))
            else:
                result[layer].append((k_groups + layer - 1, 0, ENTRY_PARITY))
            result[layer].append((k_groups + layer, 0, ENTRY_PARITY))
        return result

    m1, q1, q2 = spec["m1"], spec["q1"], spec["q2"]
    for group, row in enumerate(spec["table"]):
        for x in row:
            if x < m1:
                result[x % q1].append((group, (-(x // q1)) % GROUP, ENTRY_INFO))
            else:
                y = x - m1
                result[q1 + y % q2].append((group, (-(y // q2)) % GROUP, ENTRY_INFO))
    for layer in range(q1):
        if layer == 0:
            result[0].append((k_groups + q1 - 1, GROUP - 1, ENTRY_WRAP))
        else:
            result[layer].append((k_groups + layer - 1, 0, ENTRY_PARITY))
        result[layer].append((k_groups + layer, 0, ENTRY_PARITY))
    for t in range(q2):
        result[q1 + t].append((k_groups + q1 + t, 0, ENTRY_DEGREE1))
    return result


def edge_positions(code):
    """Per layer: (entries x 360) codeword positions and validity of each edge."""
    out = []
    rows = np.arange(GROUP)
    for entries in layers(code):
        position = np.array([g * GROUP + (rows + d) % GROUP for g, d, _ in entries])
        valid = np.ones_like(position, dtype=bool)
        for e, (_, _, kind) in enumerate(entries):
            if kind == ENTRY_WRAP:
                valid[e, 0] = False
        out.append((position, valid))
    return out


def syndrome(code, words):
    """Unsatisfied checks per codeword (batch)."""
    words = np.atleast_2d(words)
    total = np.zeros(words.shape[0], dtype=np.int64)
    for position, valid in edge_positions(code):
        bits = words[:, position] & valid
        total += np.count_nonzero(np.bitwise_xor.reduce(bits, axis=1), axis=1)
    return total


def same_group_pairs(code):
    """Entries of one layer on one column group: (layer, group, offset a, offset b)."""
    pairs = []
    for layer, entries in enumerate(layers(code)):
        seen = {}
        for g, d, _ in entries:
            if g in seen:
                pairs.append((layer, g, seen[g], d))
            seen[g] = d
    return pairs


# ----------------------------------------------------------------------------
# Schedule order
# ----------------------------------------------------------------------------
# Within a layer, groups that the next layer does not read come first, so that
# the shared words are read last and written back first.

def schedule(code):
    """Per layer: entries in read order as dicts with the ROM flags."""
    plain = layers(code)
    count = len(plain)
    result = []
    for layer, entries in enumerate(plain):
        following = {g for g, _, _ in plain[(layer + 1) % count]}
        ordered = sorted(entries, key=lambda e: (e[0] in following, e[0], e[1]))
        rows = []
        for index, (g, d, kind) in enumerate(ordered):
            partners = [e for e in ordered if e[0] == g and e[1] != d]
            same_word = any((d - e[1]) % WORDS_PER_GROUP == 0 for e in partners)
            adjacent = any((d - e[1]) % WORDS_PER_GROUP in (1, WORDS_PER_GROUP - 1) for e in partners)
            rows.append(dict(group=g, offset=d, q=d // WORDS_PER_GROUP, r=d % WORDS_PER_GROUP,
                             kind=kind, shared=g in following, adjacent=adjacent,
                             same_word_second=same_word and index > 0 and ordered[index - 1][0] == g,
                             same_word_first=same_word and index + 1 < len(ordered) and ordered[index + 1][0] == g,
                             last=index == len(ordered) - 1))
        result.append(rows)
    return result


# ----------------------------------------------------------------------------
# Decoder steps
# ----------------------------------------------------------------------------
# One step is one cycle of the lane array with slot A (a memory word, or at
# 6/15 a column-group-0 register-file word) and slot B (a register-file word,
# the held parity group of the previous layer, or the second entry of a
# same-word pair). At 6/15 the parity group of layer i goes to the hold
# registers (A) and comes back from them in layer i + 1 (B), where it is
# written to memory, so each step writes at most one memory word. At 3/15 the
# two register files keep groups 9 and 10 for the whole decode, and their
# entries ride in B beside the memory entries.

SOURCE_REGISTER_FILE = 0
SOURCE_HOLD = 1
SOURCE_PAIR = 2
SOURCE_KEEP = 3

KEPT_GROUPS = {9: SOURCE_REGISTER_FILE, 10: SOURCE_KEEP}


def _early_of(early, late):
    """Entry early of an adjacent pair writes in sub-layer t the word that late
    reads in sub-layer t + 1."""
    return early["group"] == late["group"] and (early["r"] - late["r"]) % WORDS_PER_GROUP == 1


def _entry_slot(entry, **flags):
    slot = dict(group=entry["group"], offset=entry["offset"], wrap=entry["kind"] == ENTRY_WRAP,
                shared=entry["shared"], register_file=False, hold=False)
    slot.update(flags)
    return slot


def _pack_layer(code, layer, entries):
    """Steps of one layer in the order that the RTL packs them."""
    count = layer_count(code)
    k_groups = info_groups(code)
    held = code == "6/15"
    hold_read = hold_write = None
    register = []
    for e in entries:
        if held and e["kind"] == ENTRY_PARITY and e["group"] == k_groups + layer - 1:
            hold_read = e
        elif held and e["kind"] == ENTRY_PARITY and e["group"] == k_groups + layer and layer < count - 1:
            hold_write = e
        elif (held and e["group"] == 0) or (not held and e["group"] in KEPT_GROUPS and e["kind"] != ENTRY_WRAP):
            register.append(e)

    # the hold step first, then the memory entries with their same-word partners
    out = []
    if hold_write is not None:
        b = _entry_slot(hold_read, source=SOURCE_HOLD) if hold_read is not None else None
        out.append(dict(a=_entry_slot(hold_write, hold=True), b=b, early=False, kind="hold"))
    for index, e in enumerate(entries):
        if e is hold_write or e is hold_read or any(e is x for x in register) or e["same_word_second"]:
            continue
        b = _entry_slot(entries[index + 1], source=SOURCE_PAIR) if e["same_word_first"] else None
        out.append(dict(a=_entry_slot(e), b=b, early=False, kind="memory", entry=e))

    # an adjacent pair: the early entry leads, the late one closes
    pair = None
    for left in out:
        for right in out:
            if (left is not right and left["kind"] == right["kind"] == "memory" and left["b"] is None
                    and right["b"] is None and _early_of(left["entry"], right["entry"])):
                pair = (left, right)
    if pair is not None:
        rest = [x for x in out if x is not pair[0] and x is not pair[1]]
        pair[0]["early"] = True
        out = [pair[0]] + rest + [pair[1]]

    # the last 6/15 layer pairs its hold read with a group-0 entry in A
    early = [any(_early_of(e, x) for x in register if x is not e) for e in register]
    remaining = list(zip(register, early))
    if hold_read is not None and hold_write is None:
        used = min(index for index, flag in enumerate(early) if not flag)
        out.append(dict(a=_entry_slot(register[used], register_file=True),
                        b=_entry_slot(hold_read, source=SOURCE_HOLD), early=False, kind="register"))
        remaining.pop(used)

    # register-file entries in B: shared ones (and 6/15 ones) on the last free
    # step, early and private 3/15 ones on the first
    for e, is_early in remaining:
        front = is_early or (not held and not e["shared"])
        free = [x for x in out if x["b"] is None]
        source = KEPT_GROUPS[e["group"]] if not held else SOURCE_REGISTER_FILE
        if free:
            target = free[0] if front else free[-1]
            target["b"] = _entry_slot(e, register_file=True, source=source)
            target["early"] = target["early"] or is_early
        else:
            out.append(dict(a=_entry_slot(e, register_file=True), b=None, early=False, kind="register"))

    # a step carrying an early group-0 entry leads the sub-layer
    lead = [x for x in out[1:] if x["early"] and x["b"] is not None
            and x["b"]["source"] == SOURCE_REGISTER_FILE]
    if lead:
        out.remove(lead[0])
        out.insert(0, lead[0])
    return out


def steps(code):
    """Per layer: list of steps, each a dict with slots 'a' and 'b' (or None),
    in the order of the RTL (rtl/ldpc_pkg.sv and the last-layer order of
    rtl/ldpc_schedule.sv)."""
    result = []
    plain = schedule(code)
    for layer, entries in enumerate(plain):
        out = _pack_layer(code, layer, entries)

        # The last 6/15 layer moves its hold read to the front with slot A
        # empty, and its group-0 entry to the free slot B of the last plain
        # memory step.
        if code == "6/15" and layer == len(plain) - 1:
            hold = [x for x in out if x["a"] is not None and x["a"]["register_file"]
                    and x["b"] is not None and x["b"]["source"] == SOURCE_HOLD]
            target = [x for x in out if x["a"] is not None and not x["a"]["register_file"]
                      and not x["a"]["hold"] and x["b"] is None and not x["early"]]
            if hold and target:
                hold, target = hold[0], target[-1]
                target["b"] = dict(hold["a"], source=SOURCE_REGISTER_FILE)
                hold["a"] = None
                hold["early"] = False
                out.remove(hold)
                out.insert(1 if out[0]["early"] else 0, hold)
        result.append([dict(a=x["a"], b=x["b"], early=x["early"]) for x in out])
    return result


# ----------------------------------------------------------------------------
# Self-check
# ----------------------------------------------------------------------------

def check(trials=8, seed=1):
    rng = np.random.default_rng(seed)
    for code in CODES:
        info = rng.integers(0, 2, (trials, CODES[code]["k"]), dtype=np.uint8)
        assert not syndrome(code, encode(code, info)).any(), code
        assert syndrome(code, rng.integers(0, 2, (2, N_LDPC), dtype=np.uint8)).all(), code
    assert sum(int(v.sum()) for _, v in edge_positions("6/15")) == 71639
    same_layer = [(layer, g) for layer, g, _, _ in same_group_pairs("6/15")]
    assert 2813 % 27 == 7673 % 27 == 5 and (5, 1) in same_layer
    return True


if __name__ == "__main__":
    print("tables and encoder:", "pass" if check() else "fail")
