# ============================================================================
# frame.py: full-frame generator built from the unit models
# ============================================================================

import copy

import numpy as np

from model import bch
from model import bootstrap
from model import l1
from model import l1fec
from model import ldpc
from model import ldpc_ap
from model import preamble

FRAME_THRESHOLD = 0x0428
SAMPLE_LEAD = 1200
SAMPLE_TAIL = 1500
PERMUTATION_STEP = 97


# ============================================================================
# Codewords
# ============================================================================

def outer_codeword(info_bits, detail, mode):
    """Scrambled information bits and BCH parity of one codeword.

    The outer BCH code is the shortened code of length K_sig + 168 (leading
    information bits of the N_bch code zero).
    """
    info_bits = np.asarray(info_bits, dtype=np.uint8)
    ksig = info_bits.size
    n_bch = l1.bch_bits(detail, mode)
    k_bch = n_bch - bch.PARITY_BITS
    scrambled = l1.scramble(info_bits)
    parity = bch.encode([0] * (k_bch - ksig) + [int(b) for b in scrambled], n_bch)[k_bch:]
    return np.concatenate([scrambled, np.asarray(parity, dtype=np.uint8)])


def transmit_codeword(info_bits, detail, mode):
    """QPSK cells (L1 cell order) of one codeword carrying info_bits.

    Shortening, puncturing, repetition and the L1 bit interleaver follow model/l1fec.py,
    so cell r carries FEC bits r and R + r (ATSC A/322, section 6.5).
    """
    sent = l1fec.encode_l1(outer_codeword(info_bits, detail, mode), detail, mode, order="cell")
    return preamble.qpsk_cells(sent)


def beat_values(beats):
    llrs = []
    for values, count, _ in beats:
        llrs += list(values[:count])
    return llrs


def receive_codeword(beats, detail, mode, ksig, max_iterations, parity=None):
    """Decoder and BCH results of one codeword from the equalizer's LLR beats.

    The beats carry the LLRs in cell order, which the decoder takes as its
    stream order (l1fec.stream_order). parity holds the additional-parity
    values combined into the codeword, if any.
    """
    llrs = beat_values(beats)
    order = "stream"
    if parity is not None and len(parity):
        hard, converged, iterations, undecided_count = ldpc_ap.decode(np.array(llrs), detail, mode, ksig,
                                                                max_iterations, parity, order=order, flags=True)
    else:
        hard, converged, iterations, undecided_count = ldpc.decode(np.array(llrs), detail, mode, ksig, max_iterations,
                                                             order=order, flags=True)
    p = l1fec.parameters(detail, mode, ksig)
    outer = hard[~l1fec.padded_mask(p)]
    n_bch = l1.bch_bits(detail, mode)
    lead = n_bch - outer.size
    corrected, ok, count = bch.decode([0] * lead + [int(b) for b in outer])
    info = l1.descramble(np.asarray(corrected[lead:lead + ksig], dtype=np.uint8))
    undecided = undecided_count >= ldpc.UNDECIDED_LIMIT
    return dict(info=info, bch_ok=bool(ok), converged=converged, corrected=count, iterations=iterations,
                undecided=undecided, undecided_count=undecided_count, failed=not ok or undecided)


# ============================================================================
# Preamble symbols
# ============================================================================

def data_carriers(carriers, dx):
    pilot = np.zeros(carriers, dtype=bool)
    pilot[::dx] = True
    return np.flatnonzero(~pilot)


def fitted_carriers(cells, dx, largest):
    """Smallest symbol on the pilot grid, at most largest carriers, that holds cells."""
    for carriers in range(dx + 1, largest + 1, dx):
        count = data_carriers(carriers, dx).size
        if count >= cells and count % PERMUTATION_STEP:
            return carriers
    return largest


def l1_order(count):
    """Data carrier slot of each L1 cell: slot (j * 97) mod count, so that consecutive
    cells are spread over the symbol (the FFT engine's deinterleaver output)."""
    return (np.arange(count) * PERMUTATION_STEP) % count


def make_symbol(data_cells, fft, reduction, dx, boost_db, tag, carriers, channel, snr_db, rng,
                full_precision=False):
    """Cell stream of one preamble symbol with the cells of data_cells in L1 order.

    The data carriers take the L1 cells in the order of l1_order(); carriers left over
    carry random QPSK. Unless full_precision is set, each component keeps its upper 8
    bits and the lower 4 are 0, since the cases store 8 bits and the testbench fills
    the rest with a remainder that rounds back to them.
    """
    if (carriers - 1) % dx:
        raise ValueError("the last carrier must be a pilot")
    slots = data_carriers(carriers, dx)
    count = slots.size
    if len(data_cells) > count:
        raise ValueError("more cells than data carriers")
    if count % PERMUTATION_STEP == 0:
        raise ValueError("data carrier count must be prime to the permutation step")
    spare = preamble.qpsk_cells(rng.integers(0, 2, 2 * (count - len(data_cells))))
    values = np.concatenate([np.asarray(data_cells, dtype=complex), spare])

    # The model places L1 cell i at data slot placement[i]; arrange the fill so that
    # L1 cell j lands on slot l1_order()[j] instead.
    placement = np.random.default_rng(0).permutation(count)
    inverse = np.empty(count, dtype=np.int64)
    inverse[placement] = np.arange(count)
    order = l1_order(count)
    fill = np.empty(count, dtype=complex)
    fill[inverse[order]] = values
    symbol = preamble.transmit_symbol(fill, fft, reduction, dx, boost_db, tag, channel=channel,
                                      snr_db=snr_db, rng=rng, order_seed=0, carriers=carriers)
    if not full_precision:
        symbol["cells"] = [(c[0], c[1], (int(c[2]) >> 4) << 4, (int(c[3]) >> 4) << 4) for c in symbol["cells"]]
    by_carrier = {cell[0]: cell for cell in symbol["cells"]}
    pilots = [cell for cell in symbol["cells"] if cell[1]]
    data = [by_carrier[int(slots[slot])] for slot in order]
    return dict(tag=tag, cells=pilots + data, carriers=carriers, dx=dx, pilots=len(pilots),
                data_count=count)


# ============================================================================
# Frame
# ============================================================================

def basic_values(detail_size_bytes, detail_mode, rng, parity_mode=0):
    values = {name: int(rng.integers(0, 1 << min(width, 30))) for name, width in l1.BASIC_FIELDS}
    values.update(preamble_num_symbols=0, preamble_reduced_carriers=0,
                  detail_size_bytes=detail_size_bytes, detail_fec_type=detail_mode - 1,
                  detail_additional_parity_mode=parity_mode)
    return values


def plan_variant(detail_size_bytes, detail_mode, rng, parity_mode=0):
    """L1-Basic fields and the L1-Detail segments of one decode."""
    basic = basic_values(detail_size_bytes, detail_mode, rng, parity_mode)
    basic_bits = l1.pack_fields(basic)
    detail_bits = rng.integers(0, 2, 8 * detail_size_bytes).astype(np.uint8)
    segments = l1.split_detail(detail_bits, detail_mode) if detail_size_bytes else []
    return dict(basic=basic, basic_bits=basic_bits, segments=segments)


def place_variant(plan, structure_info, symbol_carriers, snr_db, paths, rng, extra_cells=()):
    """Preamble symbols of one decode of a frame: L1-Basic, every L1-Detail segment and
    extra_cells, in consecutive cells from symbol tag 8. The last symbol is cut to the
    smallest size on the pilot grid that holds the remaining cells. snr_db is one figure
    or one per symbol."""
    fft = structure_info["fft"]
    dx = structure_info["dx"]
    detail_mode = plan["basic"]["detail_fec_type"] + 1
    cells = [transmit_codeword(plan["basic_bits"], False, structure_info["basic_mode"])]
    cells += [transmit_codeword(bits, True, detail_mode) for bits in plan["segments"]]
    if len(extra_cells):
        cells.append(np.asarray(extra_cells, dtype=complex))
    stream = np.concatenate(cells)

    symbols = []
    used = 0
    for index, carriers in enumerate(symbol_carriers):
        tag = 8 + index
        reduction = 4 if tag == 8 else 0
        if index == len(symbol_carriers) - 1:
            carriers = fitted_carriers(stream.size - used, dx, carriers)
        count = data_carriers(carriers, dx).size
        part = stream[used:used + count]
        used += part.size
        channel = preamble.channel_response(carriers, paths, phase=0.3 * index)
        symbol_snr = snr_db[index] if isinstance(snr_db, (list, tuple)) else snr_db
        symbols.append(make_symbol(part, fft, reduction, dx, structure_info["boost_db"], tag, carriers,
                                   channel, symbol_snr, rng))
    if used < stream.size:
        raise ValueError("the symbols hold %d of %d cells" % (used, stream.size))
    return dict(plan, symbols=symbols)


def build_variant(structure_info, detail_size_bytes, detail_mode, symbol_carriers, snr_db, paths, rng):
    plan = plan_variant(detail_size_bytes, detail_mode, rng)
    return place_variant(plan, structure_info, symbol_carriers, snr_db, paths, rng)


# ============================================================================
# Additional parity
# ============================================================================

def announced_parity(plan):
    """K of the frame and the parity values that frame control announces for its capture."""
    parity_mode = plan["basic"]["detail_additional_parity_mode"]
    if parity_mode not in (1, 2) or not plan["segments"]:
        return parity_mode, 0
    mode = plan["basic"]["detail_fec_type"] + 1
    cells = l1.codeword_cells(True, mode, plan["segments"][0].size)
    return parity_mode, ldpc_ap.frame_values(parity_mode, cells, len(plan["segments"]))


def parity_cells(plan, next_plan, rng):
    """Cells that follow the last L1-Detail cell of a frame: the additional parity of the
    next frame's segments in segment order, cut or filled at random to the announced count,
    and a random bit for the second value of an odd count's last cell."""
    parity_mode, total = announced_parity(plan)
    if total == 0:
        return np.zeros(0, dtype=complex)
    parts = []
    if next_plan is not None:
        mode = next_plan["basic"]["detail_fec_type"] + 1
        for bits in next_plan["segments"]:
            _, extra = ldpc_ap.encode(outer_codeword(bits, True, mode), True, mode, parity_mode)
            parts.append(np.asarray(extra, dtype=np.uint8))
    bits = np.concatenate(parts) if parts else np.zeros(0, dtype=np.uint8)
    bits = bits[:total]
    filler = rng.integers(0, 2, total - bits.size + total % 2).astype(np.uint8)
    return preamble.qpsk_cells(np.concatenate([bits, filler]))


def symbol_span(start, end):
    """Preamble symbols that hold the cells from start up to end (both (tag, cell))."""
    last = end[0] - 1 if end[1] == 0 else end[0]
    return last - start[0] + 1


# ============================================================================
# Decoding
# ============================================================================

def other_parity(parity, first, count, share, detail, mode, ksig):
    """Values that a store of another behaviour would combine, to show that the records
    tell it apart: the other value format, no limit of 8,560 values, no reset."""
    others = {}
    store = parity["store"]
    captured = parity.get("captured", [])
    if count:
        if store.two_bit:
            others["as_four_bit"] = np.array(captured[first:first + count], dtype=np.int16)
        else:
            codes = [ldpc_ap.two_bit_value(ldpc_ap.two_bit_code(v)) for v in captured[first:first + count]]
            others["as_two_bit"] = np.array(codes, dtype=np.int16)
        if store.two_bit and store.stored < len(captured) and share > count:
            limit = min(first + share, len(captured), first + l1fec.parameters(detail, mode, ksig)["parity"])
            codes = [ldpc_ap.two_bit_value(ldpc_ap.two_bit_code(v)) for v in captured[first:limit]]
            others["undropped"] = np.array(codes, dtype=np.int16)
    if "before_reset" in parity:
        held_store, held = parity["before_reset"]
        others["without_reset"] = held_store.take(held * l1.codeword_cells(detail, mode, ksig))
    return others


def decode_variant(variant, structure_info, frame_number, boot_words, max_iterations, parity=None):
    """Expected records of one decode, following frame control step by step.

    parity, for frames of the final revision, holds the additional-parity store, the K of
    its last capture and the count of fft_req pulses of the decode.
    """
    fft = structure_info["fft"]
    dx = structure_info["dx"]
    decimation = preamble.decimation(fft, dx)
    seeds = [preamble.reference_seed(fft, 4), preamble.reference_seed(fft, 0)]
    words = list(boot_words)
    figures = []
    position = (8, 0)

    plan = [(False, structure_info["basic_mode"], 0, l1.BASIC_BITS)]
    mode = variant["basic"]["detail_fec_type"] + 1
    for segment, bits in enumerate(variant["segments"]):
        plan.append((True, mode, segment, bits.size))

    failed = False
    for detail, codeword_mode, segment, ksig in plan:
        equalizer = preamble.Equalizer()
        cells = l1.codeword_cells(detail, codeword_mode, ksig)
        equalizer.configure(position[0], position[1], cells, preamble.dx_code(dx), 0, decimation,
                            seeds[0], seeds[1])
        beats, end = equalizer.run(variant["symbols"])
        values = None
        if parity is not None and detail:
            first = parity["store"].consumed
            values = parity["store"].take(parity["held"] * cells)
            parity["requests"] += symbol_span(position, end)
        result = receive_codeword(beats, detail, codeword_mode, ksig, max_iterations, values)
        bits = result["info"]
        words += l1.codeword_record(frame_number, detail, codeword_mode, segment, ksig, bits,
                                    bch_ok=result["bch_ok"], converged=result["converged"],
                                    corrected=result["corrected"], iterations=result["iterations"],
                                    undecided=result["undecided"])
        expected = variant["basic_bits"] if not detail else variant["segments"][segment]
        figure = dict(detail=detail, mode=codeword_mode, segment=segment, ksig=ksig,
                      bch_ok=result["bch_ok"], converged=result["converged"],
                      corrected=result["corrected"], iterations=result["iterations"],
                      undecided=result["undecided"], undecided_count=result["undecided_count"],
                      bit_errors=int(np.count_nonzero(bits != expected)))
        if values is not None:
            plain = receive_codeword(beats, detail, codeword_mode, ksig, max_iterations)
            figure.update(combined=len(values), plain_ok=plain["bch_ok"], plain_iterations=plain["iterations"])
            others = other_parity(parity, first, len(values), parity["held"] * cells, detail, codeword_mode, ksig)
            for name, other in others.items():
                trial = receive_codeword(beats, detail, codeword_mode, ksig, max_iterations, other)
                figure[name] = (trial["bch_ok"], trial["iterations"])
        figures.append(figure)
        position = end
        if result["failed"]:
            failed = True
            break

    # Capture of the next frame's parity after the last segment
    parity_mode, total = announced_parity(variant)
    if parity is not None and not failed and total:
        equalizer = preamble.Equalizer()
        equalizer.configure(position[0], position[1], ldpc_ap.parity_cells(total), preamble.dx_code(dx), 0,
                            decimation, seeds[0], seeds[1])
        beats, end = equalizer.run(variant["symbols"])
        parity["captured"] = beat_values(beats)[:total]
        parity["store"].capture(parity["captured"], total)
        parity["held"] = parity_mode
        parity["requests"] += symbol_span(position, end)
        figures.append(dict(capture=total, stored=parity["store"].stored, two_bit=parity["store"].two_bit))
    return words, figures


def bootstrap_part(preamble_structure, seed, bootstrap_snr_db, lead=SAMPLE_LEAD):
    """Samples, bootstrap cells, detection and signaling fields of the frames of a case.

    lead is the count of noise samples ahead of bootstrap symbol 0."""
    signaling = bootstrap.pack_fields(min_time_to_next=3, system_bandwidth=1, bsr_coefficient=2,
                                      preamble_structure=preamble_structure)

    # Samples up to shortly after symbol 0, which is all the detector needs
    samples_i, samples_q, _ = bootstrap.sample_stream(signaling, lead, 0, bootstrap_snr_db, seed)
    keep = lead + bootstrap.SYMBOL_LENGTH + SAMPLE_TAIL
    samples_i = samples_i[:keep]
    samples_q = samples_q[:keep]
    events = bootstrap.detect(samples_i, samples_q, FRAME_THRESHOLD)
    if len(events) != 1:
        raise ValueError("expected one detection, got %d" % len(events))
    tim_sample, tim_metric, confirm_sample = events[0]

    boot_cells = bootstrap.received_cells(signaling, snr_db=bootstrap_snr_db, seed=seed)
    fields, _, _ = bootstrap.decode(boot_cells)
    if (fields >> 16) & 0xFF != preamble_structure:
        raise ValueError("signaling decode failed")
    return dict(samples=(samples_i, samples_q), boot_cells=boot_cells, fields=fields,
                tim_sample=tim_sample, tim_metric=tim_metric, confirm_sample=confirm_sample)


def build_frame(preamble_structure, variants, seed=1, max_iterations=30,
                bootstrap_snr_db=None, paths=((1.0, 0.0), (0.3, 2.5)), sample_lead=SAMPLE_LEAD,
                boost_db=None):
    """A frame from samples to records.

    variants: list of (detail_size_bytes, detail_mode, symbol_carriers, snr_db); the
    first is sent with the bootstrap, each further one answers a re-decode command.
    boost_db, if given, replaces the pilot boost of the structure's row.
    """
    rng = np.random.default_rng(seed)
    structure_info = preamble.structure(preamble_structure)
    if boost_db is not None:
        structure_info = dict(structure_info, boost_db=boost_db)
    built = bootstrap_part(preamble_structure, seed, bootstrap_snr_db, sample_lead)

    decodes = []
    words = []
    for number, (size, mode, carriers, variant_snr) in enumerate(variants, start=1):
        variant = build_variant(structure_info, size, mode, carriers, variant_snr, paths, rng)
        boot_words = l1.boot_record(number, built["fields"], built["tim_sample"], built["tim_metric"])
        variant_words, figures = decode_variant(variant, structure_info, number, boot_words, max_iterations)
        words += variant_words
        decodes.append(dict(variant=variant, figures=figures))

    return dict(built, decodes=decodes, words=words, structure=structure_info, max_iterations=max_iterations)


def build_chain(preamble_structure, frames, seed=1, max_iterations=30,
                bootstrap_snr_db=None, paths=((1.0, 0.0), (0.3, 2.5)), sample_lead=SAMPLE_LEAD):
    """Consecutive frames of the final revision, each started by its own bootstrap, with
    the additional parity of every frame carried in the frame before it.

    frames: list of (detail_size_bytes, detail_mode, symbol_carriers, snr_db, K, reset),
    K being L1B_L1_Detail_additional_parity_mode and reset a core reset ahead of the
    frame's bootstrap. Frame numbers start again at 1 after a reset. Every bootstrap is
    detected from sample 0 of one stream, so a short sample_lead shortens each detection.
    """
    rng = np.random.default_rng(seed)
    structure_info = preamble.structure(preamble_structure)
    built = bootstrap_part(preamble_structure, seed, bootstrap_snr_db, sample_lead)

    plans = [plan_variant(size, mode, rng, parity_mode) for size, mode, _, _, parity_mode, _ in frames]
    parity = dict(store=ldpc_ap.Store(), held=0, requests=0)
    decodes = []
    words = []
    number = 0
    for index, (_, _, carriers, snr_db, _, reset) in enumerate(frames):
        following = plans[index + 1] if index + 1 < len(plans) else None
        extra = parity_cells(plans[index], following, rng)
        variant = place_variant(plans[index], structure_info, carriers, snr_db, paths, rng, extra)
        parity.pop("before_reset", None)
        if reset:
            parity["before_reset"] = (copy.deepcopy(parity["store"]), parity["held"])
            parity["store"].reset()
            parity["held"] = 0
            number = 0
        number += 1
        parity["store"].frame()
        if "before_reset" in parity:
            parity["before_reset"][0].frame()
        parity["requests"] = 0
        boot_words = l1.boot_record(number, built["fields"], built["tim_sample"], built["tim_metric"])
        variant_words, figures = decode_variant(variant, structure_info, number, boot_words, max_iterations,
                                                parity)
        words += variant_words
        decodes.append(dict(variant=variant, figures=figures, reset=bool(reset), requests=parity["requests"]))

    return dict(built, decodes=decodes, words=words, structure=structure_info, max_iterations=max_iterations)
