#!/usr/bin/env python3
# ============================================================================
# undecided_study.py: undecided positions of decoded and of empty codewords
# ============================================================================
"""Counts the undecided positions (posterior 0 in a non-padded information position)
that the LDPC decoder leaves in each codeword, with the bit-exact arithmetic of the
equalizer, the LDPC decoder and the BCH decoder, and tells which codewords the BCH
decoder brings to the sent bits.

Frames: 8K preamble (preamble_structure 7, L1-Basic mode 3) with one L1-Detail segment of
mode 3, in symbol 8 of 6,529 carriers. Pilots of 1,400 and data cells of 900 per
component (unit power 1,024) times the channel, with white noise the given SNR under the
data level per component. Channels: flat, two paths (1.0 and 0.3 at 2.5 carrier periods)
and sloped (gain from 0.6 to 1.1 at the lowest carrier, 30% less at the highest, phase
turning by 0.5 rad); the flat and sloped gains are drawn per frame. Codewords without
information: data cells of 0, or data cells the given level under unit power with pilots
at the normal level and noise 30 dB under the data.

Run from the repository root:
    python3 model/undecided_study.py [--frames N] [--jobs J] [--limit L] [--quick]
It prints one line per group and the extremes that the limit must separate.
"""

import argparse
import multiprocessing
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from model import frame  # noqa: E402
from model import l1  # noqa: E402
from model import preamble  # noqa: E402

STRUCTURE = 7
CARRIERS = 6529
PILOT_LEVEL = 1400
DATA_LEVEL = 900
CHANNELS = ("flat", "two_path", "sloped")
SNRS = (6, 8, 10, 12, 15, 17, 20, 25, 30)
EMPTY_LEVELS = (None, 30, 34, 38, 42, 46)


def channel_shape(name, carriers, rng):
    k = np.arange(carriers) / (carriers - 1)
    if name == "flat":
        return np.full(carriers, rng.uniform(0.6, 1.1), dtype=complex)
    if name == "two_path":
        return preamble.channel_response(carriers, ((1.0, 0.0), (0.3, 2.5)))
    start = rng.uniform(0.6, 1.1)
    return start * (1.0 - 0.3 * k) * np.exp(0.5j * k)


def place(plan, info, data_level, snr_db, shape, rng):
    """Symbol 8 of one decode with the L1 cells of plan, at 12 bits."""
    stream = np.concatenate([frame.transmit_codeword(plan["basic_bits"], False, info["basic_mode"])] +
                            [frame.transmit_codeword(bits, True, 3) for bits in plan["segments"]])
    level = data_level if data_level else preamble.QPSK_LEVEL
    gain = level / preamble.QPSK_LEVEL
    boost_db = 20.0 * np.log10(PILOT_LEVEL / (preamble.CELL_SCALE * gain))
    symbol = frame.make_symbol(stream, info["fft"], 4, info["dx"], boost_db, 8, CARRIERS, gain * shape,
                               snr_db - 20.0 * np.log10(gain), rng, full_precision=True)
    if data_level == 0:
        symbol["cells"] = [cell if cell[1] else (cell[0], 0, 0, 0) for cell in symbol["cells"]]
    return [symbol]


def decode_all(plan, info, symbols, max_iterations):
    """Results of every codeword of the decode, also after a failed one."""
    fft = info["fft"]
    dx = info["dx"]
    decimation = preamble.decimation(fft, dx)
    seeds = [preamble.reference_seed(fft, 4), preamble.reference_seed(fft, 0)]
    position = (8, 0)
    items = [(False, info["basic_mode"], plan["basic_bits"])]
    items += [(True, 3, bits) for bits in plan["segments"]]
    results = []
    for detail, mode, sent in items:
        ksig = sent.size
        cells = l1.codeword_cells(detail, mode, ksig)
        equalizer = preamble.Equalizer()
        equalizer.configure(position[0], position[1], cells, preamble.dx_code(dx), 0, decimation, seeds[0], seeds[1])
        beats, position = equalizer.run(symbols)
        result = frame.receive_codeword(beats, detail, mode, ksig, max_iterations)
        right = bool(np.array_equal(result["info"], sent))
        results.append(dict(detail=detail, count=result["undecided_count"], bch_ok=result["bch_ok"],
                            right=right, corrected=result["corrected"], iterations=result["iterations"],
                            converged=result["converged"]))
    return results


def task(job):
    kind, channel, level, index, max_iterations = job
    channel_code = CHANNELS.index(channel) if channel in CHANNELS else len(CHANNELS)
    level_code = 999 if level is None else int(level)
    rng = np.random.default_rng([channel_code, level_code, index, max_iterations])
    info = preamble.structure(STRUCTURE)
    plan = frame.plan_variant(76, 3, rng)
    shape = channel_shape(channel if channel in CHANNELS else "flat", CARRIERS, rng)
    if kind == "signal":
        symbols = place(plan, info, DATA_LEVEL, float(level), shape, rng)
    else:
        data_level = 0 if level is None else preamble.CELL_SCALE * 10.0 ** (-level / 20.0) / np.sqrt(2.0)
        symbols = place(plan, info, data_level, 30.0, np.ones(CARRIERS, dtype=complex), rng)
    return job, decode_all(plan, info, symbols, max_iterations)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frames", type=int, default=100)
    parser.add_argument("--empty-frames", type=int, default=40)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--limit", type=int, default=None)
    parser.add_argument("--iterations", type=int, nargs="*", default=[30])
    parser.add_argument("--snrs", type=int, nargs="*", default=list(SNRS))
    args = parser.parse_args()

    jobs = []
    for max_iterations in args.iterations:
        for channel in CHANNELS:
            for snr in args.snrs:
                jobs += [("signal", channel, snr, i, max_iterations) for i in range(args.frames)]
        for level in EMPTY_LEVELS:
            jobs += [("empty", "none", level, i, max_iterations) for i in range(args.empty_frames)]

    groups = {}
    with multiprocessing.Pool(args.jobs) as pool:
        for job, results in pool.imap_unordered(task, jobs, chunksize=2):
            kind, channel, level, _, max_iterations = job
            groups.setdefault((max_iterations, kind, channel, level), []).extend(results)

    print("limit  kind    channel   level  codewords  bch_ok  right  bch_ok_wrong  "
          "right_with_ties  max_ties_right  min_ties_bch_ok_wrong")
    extremes = dict(max_right=0, min_wrong=None)
    for key in sorted(groups, key=lambda k: (k[0], k[1], k[2], -1 if k[3] is None else k[3])):
        max_iterations, kind, channel, level = key
        items = groups[key]
        right = [r for r in items if r["bch_ok"] and r["right"]]
        wrong = [r for r in items if r["bch_ok"] and not r["right"]]
        tied = [r for r in right if r["count"]]
        max_right = max((r["count"] for r in right), default=0)
        min_wrong = min((r["count"] for r in wrong), default=None)
        extremes["max_right"] = max(extremes["max_right"], max_right)
        if min_wrong is not None:
            extremes["min_wrong"] = min_wrong if extremes["min_wrong"] is None else min(extremes["min_wrong"],
                                                                                        min_wrong)
        print("%5d  %-6s  %-8s  %5s  %9d  %6d  %5d  %12d  %15d  %14d  %21s" %
              (max_iterations, kind, channel, "zero" if level is None else level, len(items),
               sum(r["bch_ok"] for r in items), len(right), len(wrong), len(tied), max_right,
               "-" if min_wrong is None else min_wrong))
        if args.limit is not None:
            lost = sum(1 for r in right if r["count"] >= args.limit)
            passed = sum(1 for r in wrong if r["count"] < args.limit)
            if lost or passed:
                print("       limit %d: %d right codewords failed, %d wrong codewords passed" %
                      (args.limit, lost, passed))
    print("most undecided positions in a codeword brought to the sent bits: %d" % extremes["max_right"])
    print("fewest undecided positions in a codeword passed with other bits: %s" % extremes["min_wrong"])


if __name__ == "__main__":
    main()
