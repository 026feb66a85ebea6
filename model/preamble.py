# ============================================================================
# preamble.py: preamble cell generator and bit-exact equalizer model
# ============================================================================

import numpy as np

# ----------------------------------------------------------------------------
# Preamble structure
# ----------------------------------------------------------------------------
# ATSC A/322, Physical Layer Protocol, Annex H: preamble_structure = 5 * row +
# (L1-Basic FEC mode - 1), rows 0 to 31 for FFT size and guard interval. The
# preamble pilot spacing Dx and pilot boost (dB) of each row are from section 8.1.

ROW_DX = (16, 8, 6, 4, 3, 4, 3,
          32, 16, 12, 8, 6, 4, 3, 3, 4, 4, 3,
          32, 32, 24, 16, 12, 8, 6, 6, 8, 3, 8, 3, 3, 3)

ROW_BOOST_DB = (5.3, 3.6, 2.9, 1.8, 0.9, 1.8, 0.9,
                6.8, 5.3, 4.6, 3.6, 2.9, 2.1, 1.3, 1.3, 2.1, 2.1, 1.3,
                6.8, 6.8, 6.2, 5.3, 4.6, 4.0, 3.2, 3.2, 4.0, 1.3, 4.0, 1.3, 1.3, 1.3)

# Carriers per FFT size (8K, 16K, 32K) for Cred_coeff 0 to 4, ATSC A/322 section 7.2
CARRIERS = ((6913, 6817, 6721, 6625, 6529),
            (13825, 13633, 13441, 13249, 13057),
            (27649, 27265, 26881, 26497, 26113))

FIRST_SYMBOL_REDUCTION = 4
REFERENCE_INIT = 0x1B
PILOT_LIMIT = 2048
UNIT_LOG = 12
CELL_SCALE = 1024.0
QPSK_LEVEL = 724


def structure(preamble_structure):
    """FFT size code (0 8K, 1 16K, 2 32K), Dx, boost, L1-Basic mode, or None."""
    if not 0 <= preamble_structure < 160:
        return None
    row, rest = divmod(preamble_structure, 5)
    fft = 0 if row < 7 else (1 if row < 18 else 2)
    return dict(row=row, fft=fft, dx=ROW_DX[row], boost_db=ROW_BOOST_DB[row], basic_mode=rest + 1)


def decimation(fft, dx):
    """Smallest power of two so that at most 2,048 pilots are stored per symbol."""
    count = (CARRIERS[fft][0] - 1) // dx + 1
    shift = 0
    while -(-count // (1 << shift)) > PILOT_LIMIT:
        shift += 1
    return shift


def dx_code(dx):
    """cfg_dx encoding: 32 is sent as 0."""
    return dx & 31


# ----------------------------------------------------------------------------
# Reference sequence
# ----------------------------------------------------------------------------
# ATSC A/322 section 8.1.2: one value per carrier, from a 13-bit register started
# at 0x1B on the first carrier of the largest carrier set, shifted down with bits
# 0, 1, 3 and 4 fed back into bit 12. A symbol with fewer carriers starts
# (NoC_max - NoC) / 2 steps later.

def reference_advance(state, steps):
    for _ in range(steps):
        feedback = (state ^ (state >> 1) ^ (state >> 3) ^ (state >> 4)) & 1
        state = (state >> 1) | (feedback << 12)
    return state


def reference_seed(fft, reduction):
    offset = (CARRIERS[fft][0] - CARRIERS[fft][reduction]) // 2
    return reference_advance(REFERENCE_INIT, offset)


def reference_bits(fft, reduction, count):
    state = reference_seed(fft, reduction)
    bits = np.zeros(count, dtype=np.uint8)
    for k in range(count):
        bits[k] = state & 1
        state = reference_advance(state, 1)
    return bits


# ----------------------------------------------------------------------------
# Transmit side
# ----------------------------------------------------------------------------

def qpsk_cells(bits):
    """Cells of label bit pairs: the first bit sets the sign of Q, the second that of I."""
    bits = np.asarray(bits, dtype=np.int64).reshape(-1, 2)
    return (1 - 2 * bits[:, 1]) * QPSK_LEVEL / CELL_SCALE + 1j * (1 - 2 * bits[:, 0]) * QPSK_LEVEL / CELL_SCALE


def symbol_layout(fft, reduction, dx, extra_pilots=(), carriers=None):
    """Carrier count, pilot carriers (grid and extra) and data carriers of one symbol.
    A smaller carrier count may be given for short tests (its last carrier must be on the grid)."""
    carriers = CARRIERS[fft][reduction] if carriers is None else carriers
    pilot = np.zeros(carriers, dtype=bool)
    pilot[::dx] = True
    for k in extra_pilots:
        pilot[k] = True
    return carriers, np.flatnonzero(pilot), np.flatnonzero(~pilot)


def channel_response(carriers, paths=((1.0, 0.0),), phase=0.0):
    """Gain per carrier of a channel with (amplitude, delay in carrier periods) paths."""
    k = np.arange(carriers)
    response = np.zeros(carriers, dtype=complex)
    for amplitude, delay in paths:
        response += amplitude * np.exp(-2j * np.pi * k * delay / carriers)
    return response * np.exp(1j * phase)


def quantize12(values):
    re = np.clip(np.round(values.real * CELL_SCALE), -2048, 2047).astype(np.int64)
    im = np.clip(np.round(values.imag * CELL_SCALE), -2048, 2047).astype(np.int64)
    return re, im


def transmit_symbol(data_cells, fft, reduction, dx, boost_db, tag, channel=None, snr_db=None,
                    rng=None, extra_pilots=(), order_seed=0, carriers=None):
    """FFT engine cell stream of one preamble symbol: pilots in carrier order, then data
    cells in L1 order. Unused data carriers are filled with random QPSK. A seeded
    permutation stands in for the frequency interleaver, which the equalizer never sees."""
    rng = np.random.default_rng(0) if rng is None else rng
    carriers, pilots, data = symbol_layout(fft, reduction, dx, extra_pilots, carriers)
    cells = np.zeros(carriers, dtype=complex)
    amplitude = 10.0 ** (boost_db / 20.0)
    reference = reference_bits(fft, reduction, carriers)
    cells[pilots] = amplitude * (1.0 - 2.0 * reference[pilots])

    fill = np.asarray(data_cells, dtype=complex)
    if fill.size > data.size:
        raise ValueError("more cells than data carriers")
    spare = qpsk_cells(rng.integers(0, 2, 2 * (data.size - fill.size)))
    l1_order = np.concatenate([fill, spare])
    placement = np.random.default_rng(order_seed).permutation(data.size)
    carrier_of_cell = data[placement]
    cells[carrier_of_cell] = l1_order

    if channel is not None:
        cells = cells * channel[:carriers]
    if snr_db is not None:
        sigma = np.sqrt(0.5 * 10.0 ** (-snr_db / 10.0))
        cells = cells + sigma * (rng.standard_normal(carriers) + 1j * rng.standard_normal(carriers))
    re, im = quantize12(cells)

    stream = []
    for k in pilots:
        stream.append((int(k), 1, int(re[k]), int(im[k])))
    for k in carrier_of_cell:
        stream.append((int(k), 0, int(re[k]), int(im[k])))
    return dict(tag=tag, cells=stream, data_count=int(data.size))


# ----------------------------------------------------------------------------
# Receive side (bit-exact with peq_top)
# ----------------------------------------------------------------------------

def round_component(value):
    """8-bit component of a 12-bit one, rounded to nearest and saturated."""
    return min((int(value) + 8) >> 4, 127)


def _wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def _msb(value):
    return value.bit_length() - 1 if value > 0 else 0


def llr_round(metric, scale):
    half = metric >> (scale - 1)
    if half >= 16:
        return 7
    if half < -16:
        return -7
    return max(-7, min(7, (half + 1) >> 1))


class Equalizer:
    """Pilot store, interpolation and QPSK demapping as built in peq_top."""

    def __init__(self):
        self.memory = [[0] * 1024, [0] * 1024]

    def configure(self, symbol, first_cell, cells, dx, modulation, pilot_decimation, seed_first, seed_later):
        self.target_symbol = symbol
        self.target_cell = first_cell
        self.target_cells = cells
        self.dx = 32 if dx == 0 else dx
        self.decimation = pilot_decimation
        self.spacing = self.dx << pilot_decimation
        self.third = self.dx in (3, 6, 12, 24)
        shift = (self.dx & -self.dx).bit_length() - 1
        self.spacing_shift = shift + pilot_decimation
        self.keep_mask = (1 << pilot_decimation) - 1
        self.offset = 32 + (0, 16, 24, 28)[pilot_decimation]
        self.erase = modulation != 0
        self.seeds = (seed_first, seed_later)

    def _write(self, entry, value):
        self.memory[entry & 1][entry >> 1] = ((value[0] & 0xFF) << 8) | (value[1] & 0xFF)

    def _store_pilots(self, tag, pilots):
        """Channel estimates of one symbol. Each group of 2^decimation grid pilots is averaged,
        and entry g holds the mean of group values g and g + 1 (the last group's own value at
        the end). The groups start at the pilots that the decimation keeps."""
        grid = 0
        phase = 0
        groups = 0
        group_open = False
        total = [0, 0]
        previous = (0, 0)
        state = self.seeds[0] if tag == 8 else self.seeds[1]
        magnitude = 0
        for index, _, re, im in pilots:
            if index != grid:
                continue
            grid += self.dx
            upper_i, upper_q = round_component(re), round_component(im)
            if state & 1:
                upper_i = 127 if upper_i == -128 else -upper_i
                upper_q = 127 if upper_q == -128 else -upper_q
            state = reference_advance(state, self.dx)
            start = (phase & self.keep_mask) == 0
            finish = (phase & self.keep_mask) == self.keep_mask
            phase = (phase + 1) & 7
            value = None
            if start:
                group_open = groups < PILOT_LIMIT
                if not group_open:
                    continue
                total = [upper_i, upper_q]
                magnitude += abs(upper_i) + abs(upper_q)
                entry = groups
                groups += 1
                value = (upper_i, upper_q)
            elif group_open:
                total = [total[0] + upper_i, total[1] + upper_q]
                entry = groups - 1
            else:
                continue
            if finish:
                value = (total[0] >> self.decimation, total[1] >> self.decimation)
            if value is not None:
                self._write(entry, value)
                if entry > 0:
                    self._write(entry - 1, ((previous[0] + value[0]) >> 1, (previous[1] + value[1]) >> 1))
                if finish:
                    previous = value
                    group_open = False
        return groups, magnitude

    def _scale(self, stored, magnitude):
        """Final shift and the 0.75 channel factor, from the mean pilot magnitude in half octaves.
        Below UNIT_LOG (a mean of 64, unit power) the correlation falls with the data level as
        well, so the shift falls a whole step per half octave and weak cells get the LLRs of a
        log of 14."""
        if stored == 0:
            return 4, 0
        power_msb, count_msb = _msb(magnitude), _msb(stored)
        power_half = (magnitude >> (power_msb - 1)) & 1 if power_msb > 0 else 0
        count_half = (stored >> (count_msb - 1)) & 1 if count_msb > 0 else 0
        log = 2 * (power_msb - count_msb) + power_half - count_half
        if log < UNIT_LOG:
            return max(log - 3, 1), 0
        return (log >> 1) + 4, log & 1

    def _cell_llrs(self, index, re, im, scale):
        shift, odd = scale
        position = (index << 6) >> self.spacing_shift
        if self.third:
            position //= 3
        # Entry g sits (g + 1/2) stored spacings plus half a group above carrier 0.
        position = max(position - self.offset, 0)
        left = (position >> 6) & 0x7FF
        right = (left + 1) & 0x7FF
        weight = position & 63
        left_word = self.memory[left & 1][left >> 1]
        right_word = self.memory[right & 1][right >> 1]
        channel = []
        for bit in (8, 0):
            low = _wrap(left_word >> bit, 8)
            step = _wrap(right_word >> bit, 8) - low
            if odd:
                low = low - (low >> 2)
                step = step - (step >> 2)
            channel.append(_wrap(low + ((step * weight) >> 6), 8))
        cell_i, cell_q = round_component(re), round_component(im)
        metric_i = cell_i * channel[0] + cell_q * channel[1]
        metric_q = cell_q * channel[0] - cell_i * channel[1]
        return llr_round(metric_q, shift), llr_round(metric_i, shift)

    def run(self, symbols):
        """LLR beats (values, count, last) and the end position for a list of symbols."""
        beats = []
        left = self.target_cells
        started = False
        end = None
        for symbol in symbols:
            tag = symbol["tag"]
            pilots = [c for c in symbol["cells"] if c[1]]
            data = [c for c in symbol["cells"] if not c[1]]
            if left == 0:
                break
            if not started and tag != self.target_symbol:
                continue
            stored, magnitude = self._store_pilots(tag, pilots)
            scale = self._scale(stored, magnitude)
            for position, (index, _, re, im) in enumerate(data):
                if not started:
                    if position != self.target_cell:
                        continue
                    started = True
                if self.erase:
                    values, count = (0, 0, 0, 0), 4
                else:
                    values, count = self._cell_llrs(index, re, im, scale), 2
                left -= 1
                beats.append((values, count, left == 0))
                if left == 0:
                    if position + 1 == len(data):
                        end = (tag + 1, 0)
                    else:
                        end = (tag, position + 1)
                    break
        return beats, end


def pack_llrs(values):
    word = 0
    for n, value in enumerate(values):
        word |= (value & 0xF) << (4 * n)
    return word
