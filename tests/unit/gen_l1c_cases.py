#!/usr/bin/env python3
# ============================================================================
# gen_l1c_cases.py: frame control unit vectors from model/l1.py
# ============================================================================
# Writes tests/cases/l1c/l1c_cases.txt, and l1c_final_cases.txt for the final
# revision. Run from the repository root.

import os
import sys

import numpy as np

sys.path.insert(0, os.getcwd())
from model import l1  # noqa: E402
from model import ldpc_ap  # noqa: E402
from model import preamble as P  # noqa: E402

OUTPUT = "tests/cases/l1c/l1c_cases.txt"
FINAL_OUTPUT = "tests/cases/l1c/l1c_final_cases.txt"


class Frame:
    """Expected traffic of one frame and the decoder results the stubs give back.

    held_parity, for the final revision, is the K of the last parity capture, which sets
    the decoder shares, and cancel marks a frame whose capture a bootstrap prevents.
    """

    def __init__(self, rng, structure, basic, detail_bits=None, basic_ok=True, frame=1,
                 sample=0x123456, metric=200, fields_rest=0x5A00A5, replay=False,
                 held_parity=None, cancel=False, basic_undecided=False):
        self.rng = rng
        self.held_parity = held_parity
        self.captured = False
        self.lines = []
        self.words = []
        self.events = [0] * 8
        fields = (metric << 24) | (structure << 16) | (fields_rest & 0xFFFF)
        self.fields = fields
        info = P.structure(structure)
        self.words += l1.boot_record(frame, fields, sample, metric, bad=info is None)
        if info is None:
            return
        dx, fft, mode = info["dx"], info["fft"], info["basic_mode"]
        decimation = P.decimation(fft, dx)
        seeds = [P.reference_seed(fft, 4), P.reference_seed(fft, 0)]
        position = [8, 0]

        basic_bits = l1.pack_fields(basic)
        if not l1.decoded_modulation(mode):
            self.words += l1.codeword_record(frame, False, mode, 0, 200)
            self.events[3] += 1
            return
        cells = l1.codeword_cells(False, mode, 200)
        self.expect_codeword(False, mode, 200, position, cells, dx, decimation, seeds, replay, 0)
        self.serve(basic_bits, basic_ok, 3, 9, basic_undecided)
        self.words += l1.codeword_record(frame, False, mode, 0, 200, basic_bits, bch_ok=basic_ok,
                                         corrected=3, iterations=9, undecided=basic_undecided)
        position[1] += cells
        if not basic_ok or basic_undecided:
            self.events[3] += 1
            return
        self.events[2] += 1

        size = basic["detail_size_bytes"]
        detail_mode = basic["detail_fec_type"] + 1
        if size == 0 or detail_mode > 7:
            return
        seeds[1] = P.reference_seed(fft, basic["preamble_reduced_carriers"])
        if detail_bits is None:
            detail_bits = rng.integers(0, 2, 8 * size)
        segments = l1.split_detail(detail_bits, detail_mode)
        for segment, bits in enumerate(segments):
            ksig = bits.size
            if not l1.decoded_modulation(detail_mode):
                self.words += l1.codeword_record(frame, True, detail_mode, segment, ksig)
                self.events[5] += 1
                return
            cells = l1.codeword_cells(True, detail_mode, ksig)
            share = ldpc_ap.segment_values(held_parity or 0, cells)
            self.expect_codeword(True, detail_mode, ksig, position, cells, dx, decimation, seeds, True, share)
            self.serve(bits, True, segment, 12 + segment)
            self.words += l1.codeword_record(frame, True, detail_mode, segment, ksig, bits,
                                             corrected=segment, iterations=12 + segment)
            self.events[4] += 1
            position[1] = (position[1] + cells) % (1 << 15)

        # Parity of the next frame, from the cell after the last segment
        parity_mode = basic["detail_additional_parity_mode"]
        if held_parity is not None and parity_mode in (1, 2) and not cancel:
            total = ldpc_ap.frame_values(parity_mode, cells, len(segments))
            self.lines.append("expect_capture %d" % total)
            self.expect_codeword(None, 0, 0, position, ldpc_ap.parity_cells(total), dx, decimation, seeds, True)
            self.captured = True

    def expect_codeword(self, detail, mode, ksig, position, cells, dx, decimation, seeds, replay, share=None):
        """A decoder start (none when detail is None), the equalizer start and a symbol request."""
        if detail is not None:
            line = "expect_ldpc %d %d %d" % (int(detail), mode, ksig)
            if self.held_parity is not None:
                line += " %d" % share
            self.lines.append(line)
        self.lines.append("expect_peq %d %d %d %d %d %d %d" % (position[0], position[1], cells, P.dx_code(dx),
                                                           decimation, seeds[0], seeds[1]))
        if replay:
            self.lines.append("expect_fft %d" % position[0])

    def serve(self, bits, ok, corrected, iterations, undecided=False):
        """Decoded stream of one codeword: scrambled information bits among masked-out bits."""
        sent = l1.scramble(bits)
        stream = []
        for b in sent:
            while self.rng.random() < 0.15:
                stream.append((int(self.rng.integers(0, 2)), 0))
            stream.append((int(b), 1))
        stream += [(int(self.rng.integers(0, 2)), 0) for _ in range(168)]
        stream += [(0, 0)] * (-len(stream) % 8)
        beats = len(stream) // 8
        line = "codeword %d %d %d %d" % (int(ok), corrected, iterations, beats)
        self.lines.append(line + " 1" if undecided else line)
        for n in range(beats):
            data = sum(stream[8 * n + b][0] << b for b in range(8))
            mask = sum(stream[8 * n + b][1] << b for b in range(8))
            self.lines.append("beat %02x %02x %d %d" % (data, mask, int(n == 0), int(n == beats - 1)))

    def expect_lines(self):
        out = ["expect_word %08x %d %d" % w for w in self.words]
        return out


def basic_fields(rng, size, fec, reduction=0, parity_mode=0):
    values = {name: int(rng.integers(0, 1 << min(width, 30))) for name, width in l1.BASIC_FIELDS}
    values.update(preamble_num_symbols=0, preamble_reduced_carriers=reduction, detail_size_bytes=size,
                  detail_fec_type=fec, detail_additional_parity_mode=parity_mode)
    return values


def emit_frame(out, frame, sample, metric, tready, extra=()):
    out.append("tready %d" % tready)
    out += frame.lines
    out.append("bootstrap %d %d" % (sample, metric))
    out.append("fields %08x" % frame.fields)
    out += list(extra)
    out.append("wait_idle")
    out += frame.expect_lines()


def main():
    rng = np.random.default_rng(11)
    out = []

    # Two L1-Detail segments of FEC mode 3 after an L1-Basic of mode 2
    out.append("case two_segments")
    basic = basic_fields(rng, 800, 2, reduction=2)
    frame = Frame(rng, 5 * 4 + 1, basic)
    emit_frame(out, frame, 0x123456, 200, 100)
    out.append("expect_events 1 0 1 0 2 0 0 0")

    # FEC mode 1 with repetition, 16K and a pilot spacing of 32, under back-pressure
    out.append("case repetition")
    basic = basic_fields(rng, 250, 0, reduction=3)
    frame = Frame(rng, 5 * 7 + 0, basic, sample=0xABCDEF, metric=17)
    emit_frame(out, frame, 0xABCDEF, 17, 30)
    out.append("expect_events 1 0 1 0 1 0 0 0")

    # L1-Basic in 16-QAM is not decoded
    out.append("case basic_skipped")
    basic = basic_fields(rng, 100, 2)
    frame = Frame(rng, 5 * 2 + 3, basic)
    emit_frame(out, frame, 0x123456, 200, 100)
    out.append("expect_events 1 0 0 1 0 0 0 0")

    # L1-Detail in 64-QAM is not decoded
    out.append("case detail_skipped")
    basic = basic_fields(rng, 100, 4)
    frame = Frame(rng, 5 * 3 + 2, basic)
    emit_frame(out, frame, 0x123456, 200, 100)
    out.append("expect_events 1 0 1 0 0 1 0 0")

    # Uncorrectable L1-Basic ends the frame
    out.append("case basic_failed")
    basic = basic_fields(rng, 100, 2)
    frame = Frame(rng, 5 * 10 + 0, basic, basic_ok=False)
    emit_frame(out, frame, 0x123456, 200, 100)
    out.append("expect_events 1 0 0 1 0 0 0 0")

    # preamble_structure out of range
    out.append("case bad_structure")
    frame = Frame(rng, 200, {})
    emit_frame(out, frame, 0x123456, 200, 100)
    out.append("expect_events 1 0 0 0 0 0 0 0")

    # A bootstrap while the frame is decoded is dropped, then the frame is decoded again
    out.append("case dropped_and_redecode")
    basic = basic_fields(rng, 60, 0)
    detail = rng.integers(0, 2, 8 * 60)
    frame = Frame(rng, 5 * 20 + 1, basic, detail_bits=detail)
    emit_frame(out, frame, 0x123456, 200, 70, extra=("gap 5", "bootstrap 77 77"))
    again = Frame(rng, 5 * 20 + 1, basic, detail_bits=detail, frame=2, replay=True)
    out += again.lines
    out.append("redecode")
    out.append("wait_idle")
    out += again.expect_lines()
    out.append("expect_events 2 1 2 0 2 0 0 0")

    # A stream held for long: the decoder finishes while the header still waits
    out.append("case held_stream")
    basic = basic_fields(rng, 40, 0)
    frame = Frame(rng, 5 * 4 + 0, basic)
    emit_frame(out, frame, 0x123456, 200, 2)
    out.append("expect_events 1 0 1 0 1 0 0 0")

    # Segment arithmetic at the segment size boundaries of FEC modes 1 to 3
    out.append("case segment_sizes")
    number = 0
    for fec, size in ((0, 294), (0, 295), (1, 384), (1, 385), (2, 789), (2, 790)):
        number += 1
        basic = basic_fields(rng, size, fec, reduction=fec + 1)
        frame = Frame(rng, 5 * (9 + number) + 2, basic, frame=number)
        emit_frame(out, frame, 0x123456, 200, 90)
    out.append("expect_events 6 0 6 0 9 0 0 0")

    # An L1-Basic with undecided bits fails although the BCH decoder accepts it
    out.append("case basic_undecided")
    basic = basic_fields(rng, 100, 2)
    frame = Frame(rng, 5 * 10 + 0, basic, basic_undecided=True)
    emit_frame(out, frame, 0x123456, 200, 100)
    out.append("expect_events 1 0 0 1 0 0 0 0")

    os.makedirs(os.path.dirname(OUTPUT), exist_ok=True)
    with open(OUTPUT, "w") as handle:
        handle.write("# generated by tests/unit/gen_l1c_cases.py from model/l1.py\n")
        handle.write("\n".join(out) + "\nfinish\n")
    final_cases()


# ----------------------------------------------------------------------------
# Final revision: additional-parity capture and decoder shares
# ----------------------------------------------------------------------------

def parity_frames(out, rng, frames, tready=100):
    """Consecutive frames of one case, each a tuple (structure, size, fec, K, extra lines).
    Returns the event counts."""
    events = [0] * 8
    held = 0
    for number, (structure, size, fec, parity_mode, extra) in enumerate(frames, start=1):
        basic = basic_fields(rng, size, fec, reduction=1, parity_mode=parity_mode)
        cancel = any(line.startswith("bootstrap_at_event") for line in extra)
        frame = Frame(rng, structure, basic, frame=number, held_parity=held, cancel=cancel)
        emit_frame(out, frame, 0x123456, 200, tready, extra)
        events = [a + b for a, b in zip(events, frame.events)]
        events[0] += 1 + len(extra)
        events[1] += len(extra)
        if frame.captured:
            held = parity_mode
    return events


def final_cases():
    rng = np.random.default_rng(12)
    out = []

    # Parity of frame 1 (K 1) gives the shares of frame 2, whose own parity (K 2) is captured
    out.append("case parity_chain")
    events = parity_frames(out, rng, [(5 * 4 + 1, 800, 2, 1, ()), (5 * 4 + 1, 1500, 2, 2, ())], tready=60)
    out.append("expect_events %s" % " ".join(str(n) for n in events))

    # Totals of 75,770 and 151,540 values saturate at 65,535 values and 32,767 cells
    out.append("case parity_saturated")
    events = parity_frames(out, rng, [(5 * 7 + 0, 1400, 0, 1, ()), (5 * 7 + 0, 1400, 0, 2, ())])
    out.append("expect_events %s" % " ".join(str(n) for n in events))

    # A bootstrap after the last segment and before the capture drops the capture
    out.append("case parity_cancelled")
    events = parity_frames(out, rng, [(5 * 4 + 1, 800, 2, 1, ("bootstrap_at_event 4 2 1",)),
                                      (5 * 4 + 1, 800, 2, 1, ())])
    out.append("expect_events %s" % " ".join(str(n) for n in events))

    # A bootstrap that starts no frame moves the store on, so a re-decode asks for no share
    # and captures nothing
    out.append("case parity_redecode")
    basic = basic_fields(rng, 800, 2, reduction=1, parity_mode=1)
    detail = rng.integers(0, 2, 8 * 800)
    frame = Frame(rng, 5 * 4 + 1, basic, detail_bits=detail, held_parity=0)
    emit_frame(out, frame, 0x123456, 200, 100)
    out += ["enable 0", "bootstrap 77 77", "gap 5", "enable 1"]
    again = Frame(rng, 5 * 4 + 1, basic, detail_bits=detail, frame=2, replay=True, held_parity=0,
                  cancel=True)
    out += again.lines
    out.append("redecode")
    out.append("wait_idle")
    out += again.expect_lines()
    out.append("expect_events 2 0 2 0 4 0 0 0")

    with open(FINAL_OUTPUT, "w") as handle:
        handle.write("# generated by tests/unit/gen_l1c_cases.py from model/l1.py and model/ldpc_ap.py\n")
        handle.write("\n".join(out) + "\nfinish\n")


if __name__ == "__main__":
    main()
