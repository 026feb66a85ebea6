# ============================================================================
# l1.py: L1 signaling fields, scrambling, segmentation and record stream
# ============================================================================

import numpy as np

# ----------------------------------------------------------------------------
# Scrambling
# ----------------------------------------------------------------------------
# ATSC A/322, Physical Layer Protocol, section 6.5: the information bits of
# every L1 codeword are scrambled before BCH encoding. The generator
# 1 + x + x^3 + x^6 + x^7 + x^11 + x^12 + x^13 + x^16 starts at 0x018F for each
# codeword and advances once per byte. Eight register taps give the byte.

SCRAMBLER_INIT = 0x018F
SCRAMBLER_TAPS = 0xD31C
SCRAMBLER_BIT_TAPS = (2, 3, 4, 5, 9, 12, 13, 15)


def scrambler_sequence(count):
    state = SCRAMBLER_INIT
    bits = np.zeros(count, dtype=np.uint8)
    for n in range(count):
        bits[n] = (state >> SCRAMBLER_BIT_TAPS[n % 8]) & 1
        if n % 8 == 7:
            state = (state >> 1) ^ (SCRAMBLER_TAPS if state & 1 else 0)
    return bits


def scramble(bits):
    bits = np.asarray(bits, dtype=np.uint8)
    return bits ^ scrambler_sequence(bits.size)


descramble = scramble

# ----------------------------------------------------------------------------
# L1-Basic
# ----------------------------------------------------------------------------
# ATSC A/322 section 9.2, 200 bits. Frame length mode 0 carries frame length
# (10) and excess samples (13), mode 1 time offset (16) and additional samples
# (7), so the later fields sit at fixed positions either way.

BASIC_FIELDS = (
    ("version", 3), ("mimo_scattered_pilot_encoding", 1), ("lls_flag", 1),
    ("time_info_flag", 2), ("return_channel_flag", 1), ("papr_reduction", 2),
    ("frame_length_mode", 1), ("frame_timing", 23), ("num_subframes", 8),
    ("preamble_num_symbols", 3), ("preamble_reduced_carriers", 3),
    ("detail_content_tag", 2), ("detail_size_bytes", 13), ("detail_fec_type", 3),
    ("detail_additional_parity_mode", 2), ("detail_total_cells", 19),
    ("first_sub_mimo", 1), ("first_sub_miso", 2), ("first_sub_fft_size", 2),
    ("first_sub_reduced_carriers", 3), ("first_sub_guard_interval", 4),
    ("first_sub_num_ofdm_symbols", 11), ("first_sub_scattered_pilot_pattern", 5),
    ("first_sub_scattered_pilot_boost", 3), ("first_sub_sbs_first", 1),
    ("first_sub_sbs_last", 1), ("reserved", 48), ("crc", 32),
)

BASIC_BITS = sum(width for _, width in BASIC_FIELDS)


def field_offsets(fields=BASIC_FIELDS):
    offsets = {}
    position = 0
    for name, width in fields:
        offsets[name] = (position, width)
        position += width
    return offsets


def pack_fields(values, fields=BASIC_FIELDS):
    bits = []
    for name, width in fields:
        value = int(values.get(name, 0))
        bits += [(value >> (width - 1 - b)) & 1 for b in range(width)]
    return np.array(bits, dtype=np.uint8)


def parse_fields(bits, fields=BASIC_FIELDS):
    values = {}
    position = 0
    for name, width in fields:
        value = 0
        for b in bits[position:position + width]:
            value = (value << 1) | int(b)
        values[name] = value
        position += width
    return values


# ----------------------------------------------------------------------------
# Codeword sizes
# ----------------------------------------------------------------------------
# ATSC A/322 section 6.5: K_bch, puncturing A and B, repetition C and D, and
# the largest information length per L1-Detail segment.

BCH_PARITY = 168
N_LDPC = 16200
DETAIL_SEGMENT = {1: 2352, 2: 3072, 3: 6312, 4: 6312, 5: 6312, 6: 6312, 7: 6312}
BITS_PER_CELL = {1: 2, 2: 2, 3: 2, 4: 4, 5: 6, 6: 8, 7: 8}
BASIC_PUNCTURE = {1: 9360, 2: 11460, 3: 12360, 4: 12292, 5: 12350, 6: 12432, 7: 12766}
DETAIL_PUNCTURE = {1: (7, 2, 0), 2: (2, 1, 6036), 3: (11, 16, 4653), 4: (29, 32, 3200),
                   5: (3, 4, 4284), 6: (11, 16, 4900), 7: (49, 256, 8246)}


def bch_bits(detail, mode):
    return 6480 if detail and mode >= 3 else 3240


def codeword_cells(detail, mode, ksig):
    """Cells of one L1 codeword (FEC bits plus repeated bits over bits per cell)."""
    k_bch = bch_bits(detail, mode)
    outer = ksig + BCH_PARITY
    eta = BITS_PER_CELL[mode]
    if detail:
        numerator, denominator, offset = DETAIL_PUNCTURE[mode]
        puncture = numerator * (k_bch - outer) // denominator + offset
        repeat = 2 * (61 * outer // 16) - 508 if mode == 1 else 0
    else:
        puncture = BASIC_PUNCTURE[mode]
        repeat = 3672 if mode == 1 else 0
    fec = outer + (N_LDPC - k_bch) - puncture
    fec = -(-fec // eta) * eta
    return (fec + repeat) // eta


def detail_segments(size_bytes, mode):
    """Number of L1-Detail codewords and K_sig of each (all equal, the last padded)."""
    total = 8 * size_bytes
    if total == 0:
        return 0, 0
    count = -(-total // DETAIL_SEGMENT[mode])
    ksig = 8 * (-(-total // (8 * count)))
    return count, ksig


def split_detail(bits, mode):
    """Information bits of each L1-Detail codeword, zero padded at the end."""
    bits = np.asarray(bits, dtype=np.uint8)
    count, ksig = detail_segments(bits.size // 8, mode)
    padded = np.zeros(count * ksig, dtype=np.uint8)
    padded[:bits.size] = bits
    return [padded[n * ksig:(n + 1) * ksig] for n in range(count)]


def decoded_modulation(mode):
    """Only QPSK codewords (FEC modes 1 to 3) are equalized and decoded."""
    return BITS_PER_CELL[mode] == 2


# ----------------------------------------------------------------------------
# Record stream
# ----------------------------------------------------------------------------
# Every record is a header word, payload words and a last word. tuser[1:0]
# gives the record type, tuser[2] is set on the last word of a failed record.

RECORD_BOOT = 0
RECORD_BASIC = 1
RECORD_DETAIL = 2


def header_word(frame, mode, segment, bits):
    return ((frame & 0xF) << 24) | ((mode & 0x7) << 18) | ((segment & 0x1F) << 13) | (bits & 0x1FFF)


def trailer_word(failed, bch_ok, converged, overrun, skipped, corrected, iterations, undecided=False):
    return ((int(failed) << 31) | (int(bch_ok) << 30) | (int(converged) << 29) | (int(overrun) << 28) |
            (int(skipped) << 27) | (int(undecided) << 26) | ((corrected & 0x1F) << 16) | (iterations & 0x3F))


def payload_words(bits):
    """32 bits per word, first bit in bit 31, the last word filled with zeros."""
    bits = list(np.asarray(bits, dtype=np.uint8))
    bits += [0] * (-len(bits) % 32)
    words = []
    for n in range(0, len(bits), 32):
        value = 0
        for b in bits[n:n + 32]:
            value = (value << 1) | int(b)
        words.append(value)
    return words


def boot_record(frame, fields, sample, metric, bad=False):
    user = (int(bad) << 2) | RECORD_BOOT
    words = [header_word(frame, 0, 0, 64), fields & 0xFFFFFFFF, ((metric & 0xFF) << 24) | (sample & 0xFFFFFF)]
    return [(w, int(n == 2), user) for n, w in enumerate(words)]


def codeword_record(frame, detail, mode, segment, ksig, bits=None, bch_ok=True, converged=True,
                    overrun=False, corrected=0, iterations=0, undecided=False):
    """Words of one L1-Basic or L1-Detail record. bits is None for a skipped codeword."""
    kind = RECORD_DETAIL if detail else RECORD_BASIC
    skipped = bits is None
    failed = skipped or not bch_ok or overrun or undecided
    words = [(header_word(frame, mode, segment, ksig), 0, kind)]
    if not skipped:
        words += [(w, 0, kind) for w in payload_words(bits)]
    if skipped:
        bch_ok, converged, corrected, iterations, undecided = False, False, 0, 0, False
    last = trailer_word(failed, bch_ok, converged, overrun, skipped, corrected, iterations, undecided)
    words.append((last, 1, (int(failed) << 2) | kind))
    return words


def parse_records(words):
    """Group (data, last, user) words into records."""
    records = []
    current = []
    for data, last, user in words:
        current.append((data, user))
        if last:
            records.append(dict(kind=user & 3, failed=(user >> 2) & 1, words=[d for d, _ in current]))
            current = []
    return records
