# ============================================================================
# ldpc_study.py: check-node rule study, schedule and capacity tables
# ============================================================================

import argparse
import multiprocessing
import os
import pathlib
import re

import numpy as np

from model import l1fec
from model import ldpc
from model import ldpc_tables as tables

SPEC = pathlib.Path(__file__).resolve().parent.parent / "doc" / "spec" / "ldpc.rst"
BEGIN = ".. tables written by model/ldpc_study.py begin"
END = ".. tables written by model/ldpc_study.py end"
SCHEDULE_BEGIN = ".. schedule tables written by model/ldpc_study.py begin"
SCHEDULE_END = ".. schedule tables written by model/ldpc_study.py end"

CYCLE_TARGET = 1400
SPARE_VALUES = 107 * tables.LANES
CN_BITS = 2 * 512 * 32

# ----------------------------------------------------------------------------
# Alternative check-node rules
# ----------------------------------------------------------------------------
# Each rule is a dict for variant(): take-back of the old message from a
# record (sign product, magnitude) or from exact per-edge messages.

RULES = {
    "exact": dict(exact=True, llr_max=1 << 12, message_max=15, offset=0),
    "exact4": dict(exact=True, effective=True, llr_max=7, message_max=7, offset=0),
    "full": dict(record_cap=3, oppose_cap=3, message_max=3, offset=0),
    "full_flip_zero": dict(record_cap=3, oppose_cap=3, message_max=3, offset=0, flip_zero=True),
    "full_clip": dict(record_cap=3, oppose_cap=3, message_max=3, offset=0, clip=True),
    "no_record": dict(record_cap=0, oppose_cap=0, message_max=7, offset=1),
    "three_bit": dict(record_cap=2, oppose_cap=1, message_max=7, offset=1),
    "chosen": dict(record_cap=2, oppose_cap=0, message_max=7, offset=1),
}

RULE_TEXT = {
    "exact": "exact layered min-sum, wide posterior, per-edge messages (reference)",
    "exact4": "layered min-sum, 4-bit posterior, per-edge messages as written (not storable)",
    "full": "sign product and 2-bit minimum, full take-back",
    "full_flip_zero": "as above, record 0 after an update flips a posterior",
    "full_clip": "as above, take-back never flips the posterior read",
    "no_record": "no record, nothing taken back, offset 1",
    "three_bit": "3-bit record, take back 2 (satisfied) or 1 (unsatisfied), offset 1",
    "chosen": "2-bit record, take back up to 2 from satisfied rows only, offset 1",
}


def variant(posterior, layout, rule, max_iterations):
    """Layered decode of a batch with one of RULES; returns (posterior, converged, iterations)."""
    llr_max = rule.get("llr_max", ldpc.LLR_MAX)
    message_max = rule["message_max"]
    offset = rule["offset"]
    frames = posterior.shape[0]
    P = posterior.astype(np.int32)
    sign_state = np.zeros((frames, layout.row_count), dtype=bool)
    size_state = np.zeros((frames, layout.row_count), dtype=np.int32)
    edges = {}
    converged = np.zeros(frames, dtype=bool)
    iterations = np.zeros(frames, dtype=np.int64)
    result = P.copy()
    running = np.ones(frames, dtype=bool)

    for iteration in range(1, max_iterations + 1):
        clean = np.ones(frames, dtype=bool)
        for index, sub in enumerate(layout.sublayers):
            position, valid, rows = sub["position"], sub["valid"], sub["rows"]
            read = P[:, position]
            negative_read = read < 0

            # take-back
            if rule.get("exact"):
                old = edges.get(index, np.zeros(read.shape, dtype=np.int32))
            else:
                cap = np.where(sign_state[:, rows], rule["oppose_cap"], rule["record_cap"])
                size = np.minimum(size_state[:, rows], cap)[:, None, :]
                flip = sign_state[:, rows][:, None, :] ^ negative_read
                old = np.where(valid, np.where(flip, -size, size), 0)
            extrinsic = read - old
            if rule.get("clip"):
                crossed = ((extrinsic < 0) != negative_read) & (extrinsic != 0)
                extrinsic = np.where(crossed, 0, extrinsic)

            # minimum and sign
            negative = (extrinsic < 0) & valid
            size = np.where(valid, np.minimum(np.abs(extrinsic), message_max + 1), message_max + 1)
            product = np.bitwise_xor.reduce(negative, axis=1)
            first, second = ldpc.smallest_two(size, message_max + 1)
            chosen = np.where(size == first[:, None, :], second[:, None, :], first[:, None, :])
            magnitude = np.minimum(np.maximum(chosen - offset, 0), message_max)
            new = np.where(valid, np.where(product[:, None, :] ^ negative, -magnitude, magnitude), 0)

            # write
            delta = (extrinsic + new) - read
            partner = sub["partner"]
            if sub["paired"]:
                k_index, lane_index = np.nonzero(partner >= 0)
                pk, pl = np.unravel_index(partner[k_index, lane_index], partner.shape)
                extra = np.zeros_like(delta)
                extra[:, k_index, lane_index] = delta[:, pk, pl]
                delta = delta + extra
            written = np.where(valid, np.clip(read + delta, -llr_max, llr_max), read)

            # record
            active = sub["active"]
            if rule.get("exact"):
                edges[index] = np.where(valid, written - extrinsic, 0) if rule.get("effective") else new
            else:
                stored = np.maximum(np.minimum(first, message_max) - offset, 0)
                if rule.get("flip_zero"):
                    flipped = (((written < 0) != negative) & valid & (written != 0)).any(axis=1)
                    stored = np.where(flipped, 0, stored)
                sign_state[:, rows[active]] = product[:, active]
                size_state[:, rows[active]] = stored[:, active]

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
# Channel
# ----------------------------------------------------------------------------

def channel_llrs(bits, snr_db, rng):
    """4-bit LLRs of QPSK (Gray, I and Q as two bits) in AWGN at Es/N0 = snr_db."""
    n0 = 10.0 ** (-snr_db / 10.0)
    x = (1.0 - 2.0 * bits) / np.sqrt(2.0)
    y = x + rng.normal(0.0, np.sqrt(n0 / 2.0), x.shape)
    return np.clip(np.rint(2.0 * np.sqrt(2.0) * y / n0), -ldpc.LLR_MAX, ldpc.LLR_MAX).astype(np.int16)


def batch(detail, mode, ksig, snr_db, frames, seed):
    """Random outer codewords, their initial posteriors and the layout."""
    rng = np.random.default_rng(seed)
    p, layout = ldpc.layout_for(detail, mode, ksig)
    pad = l1fec.padded_mask(p)
    info = np.zeros((frames, p["k_ldpc"]), dtype=np.uint8)
    info[:, ~pad] = rng.integers(0, 2, (frames, int((~pad).sum())))
    words = tables.encode(p["code"], info)
    sent = l1fec.sent_positions(p)
    llrs = channel_llrs(words[:, sent], snr_db, rng)

    posterior = np.zeros((frames, tables.N_LDPC), dtype=np.int16)
    posterior[:, :p["k_ldpc"]][:, pad] = ldpc.LLR_MAX
    arrival = np.zeros(sent.size, dtype=np.int64)
    seen = np.zeros(tables.N_LDPC, dtype=np.int64)
    for index, target in enumerate(sent):
        arrival[index] = seen[target]
        seen[target] += 1
    for count in range(arrival.max() + 1):
        pick = arrival == count
        if count == 0:
            posterior[:, sent[pick]] = llrs[:, pick]
        else:
            posterior[:, sent[pick]] = np.clip(posterior[:, sent[pick]] + llrs[:, pick],
                                               -ldpc.LLR_MAX, ldpc.LLR_MAX)
    return p, layout, words, posterior


def trial(job):
    detail, mode, ksig, snr_db, frames, seed, name, max_iterations = job
    p, layout, words, posterior = batch(detail, mode, ksig, snr_db, frames, seed)
    if name == "chosen":
        final, converged, iterations = ldpc.run(posterior, layout, max_iterations)
    else:
        final, converged, iterations = variant(posterior, layout, RULES[name], max_iterations)
    errors = ((final[:, :p["k_ldpc"]] < 0) != words[:, :p["k_ldpc"]]).sum(axis=1)
    return dict(detail=detail, mode=mode, ksig=ksig, snr=snr_db, frames=frames, rule=name,
                fer=float((errors > 0).mean()), fer_bch=float((errors > 12).mean()),
                iterations=float(iterations.mean()))


def run_jobs(jobs, workers):
    with multiprocessing.Pool(workers) as pool:
        return pool.map(trial, jobs)


def check_chosen_equals_variant(seed=7):
    """The production decoder and the variant core agree bit for bit."""
    p, layout, words, posterior = batch(1, 3, 6312, 3.0, 4, seed)
    a = ldpc.run(posterior, layout, 12)
    b = variant(posterior, layout, RULES["chosen"], 12)
    return all(np.array_equal(x, y) for x, y in zip(a, b))


# ----------------------------------------------------------------------------
# Schedule model
# ----------------------------------------------------------------------------
# One lane-array step per cycle, and a cycle of the fetch for every step whose
# entries are all padded and for every skipped layer. A sub-layer closes in the lanes LANE_DELAY cycles
# after its last step issues, and its updates leave one per cycle in step order
# (reversed in the last sub-layer of a layer) once the sub-layer before has
# left. A memory word is written WRITE_DELAY cycles after its update, and a
# register-file word can be read again one cycle earlier. A read waits for the
# write of its word. The last step of a sub-layer waits while SEGMENTS closed
# sub-layers are still in the lanes or updating (two at the end of a layer).

LANE_DELAY = 4
WRITE_DELAY = 3
SEGMENTS = 3
FETCH_DELAY = 3
DRAIN = 5


def sublayer_program(code, skipped_groups, row_limit):
    """Per processed sub-layer: (steps, layer end), each step a list of (word,
    in memory, shared with the next layer) for the words it reads, or None when
    all its entries are padded. A skipped layer is one step with no entry."""
    program = []
    for layer, layer_steps in enumerate(tables.steps(code)):
        if row_limit[layer] == 0:
            program.append(([None], False))
            continue
        for t in range(tables.WORDS_PER_GROUP):
            if t >= row_limit[layer]:
                continue
            cycle_steps = []
            for step in layer_steps:
                a, b = step["a"], step["b"]
                a = a if a is not None and a["group"] not in skipped_groups else None
                b = b if b is not None and b["group"] not in skipped_groups else None
                if a is None and b is None:
                    cycle_steps.append(None)
                    continue
                words = []
                for slot in (a, b):
                    if slot is None or slot.get("source") == tables.SOURCE_PAIR:
                        continue
                    word = 9 * slot["group"] + (t + slot["offset"]) % 9
                    words.append((word, not slot["register_file"], slot["shared"]))
                cycle_steps.append(words)
            program.append((cycle_steps, t == min(tables.WORDS_PER_GROUP, row_limit[layer]) - 1))
    return program


def iteration_cycles(program, iterations=3, detail=False):
    """Cycles of the last of a few back-to-back iterations, and the latest
    write of a word that the next layer reads after its layer's last read."""
    ready = {}
    start = total = 0
    shared_delay = 0
    for _ in range(iterations):
        start = total
        cycle = total + FETCH_DELAY
        closes = []
        update_end = cycle - 1
        layer_words = set()
        for cycle_steps, layer_end in program:
            issued = [words for words in cycle_steps if words is not None]
            cycle += len(cycle_steps) - len(issued)
            if not issued:
                continue
            for position, words in enumerate(issued):
                for word, _, _ in words:
                    cycle = max(cycle, ready.get(word, 0))
                if position == len(issued) - 1:
                    limit = 2 if layer_end else SEGMENTS
                    while sum(1 for close, end in closes if close < cycle <= end) >= limit:
                        cycle += 1
                for word, _, _ in words:
                    ready[word] = 1 << 40
                cycle += 1
            last_read = cycle - 1
            first = max(last_read + LANE_DELAY, update_end + 1)
            order = list(enumerate(issued))
            if layer_end:
                order.reverse()
            for offset, (_, words) in enumerate(order):
                for word, memory, shared in words:
                    ready[word] = first + offset + (WRITE_DELAY if memory else WRITE_DELAY - 1)
                    if layer_end and shared:
                        shared_delay = max(shared_delay, first + offset + WRITE_DELAY - last_read)
            update_end = first + len(issued) - 1
            closes.append((last_read, update_end))
        total = max(cycle, update_end + DRAIN)
    return (total - start, shared_delay) if detail else total - start


def decode_cycles(detail, mode, ksig, with_delay=False, filled=None):
    p, layout = ldpc.layout_for(detail, mode, ksig, filled)
    skipped = set(p["shortening"][:p["n_pad"]])
    return iteration_cycles(sublayer_program(p["code"], skipped, layout.row_limit), detail=with_delay)


def parity_cycles(mode, ksig, k=2, with_delay=False):
    """Cycles of an L1-Detail segment that combines the stored parity of a
    frame of that one segment."""
    return decode_cycles(1, mode, ksig, with_delay, filled=stored_parity(mode, ksig, k))


def largest_segment(detail, mode, cycles=None):
    cycles = cycles or (lambda ksig: decode_cycles(detail, mode, ksig))
    top = l1fec.MODES[(detail, mode)].get("segment", l1fec.L1_BASIC_BITS)
    low, high = 1, top
    if cycles(top) <= CYCLE_TARGET:
        return top
    while high - low > 1:
        middle = (low + high) // 2
        if cycles(middle) <= CYCLE_TARGET:
            low = middle
        else:
            high = middle
    return low


# ----------------------------------------------------------------------------
# Capacity
# ----------------------------------------------------------------------------

def rows_kept(detail, mode, ksig, filled=None):
    p, layout = ldpc.layout_for(detail, mode, ksig, filled)
    blocks = len(layout.sublayers)
    return sum(layout.row_limit), blocks


def additional_parity(detail, mode, ksig, k):
    p = l1fec.parameters(detail, mode, ksig, ap_k=k)
    return p["n_ap"]


def stored_parity(mode, ksig, k):
    """Positions filled by the stored parity of a frame of one segment."""
    p = l1fec.parameters(1, mode, ksig, ap_k=k)
    stored = min(p["n_ap"], 2 * SPARE_VALUES)
    filled = np.zeros(tables.N_LDPC, dtype=bool)
    filled[l1fec.additional_parity_positions(p)[:stored]] = True
    return filled


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def rst_table(header, rows):
    widths = [max(len(str(x)) for x in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    lines += ["  ".join(str(x).ljust(w) for x, w in zip(row, widths)) for row in rows]
    lines.append(rule)
    return lines


def segment_points(detail, mode):
    top = l1fec.MODES[(detail, mode)].get("segment", l1fec.L1_BASIC_BITS)
    if not detail:
        return [top]
    return sorted({200, top // 4, top // 2, 3 * top // 4, top})


def capacity_tables():
    out = []
    rows = []
    for detail in (0, 1):
        for mode in range(1, 8):
            for ksig in segment_points(detail, mode):
                p = l1fec.parameters(detail, mode, ksig)
                kept, blocks = rows_kept(detail, mode, ksig)
                cycles, delay = decode_cycles(detail, mode, ksig, with_delay=True)
                row = ["L1-Detail" if detail else "L1-Basic", mode, p["code"], ksig,
                       p["n_punc"], kept, blocks, 80 * blocks, cycles, delay, "-", "-"]
                if detail:
                    kept, _ = rows_kept(detail, mode, ksig, stored_parity(mode, ksig, 2))
                    row[-2:] = [kept, parity_cycles(mode, ksig)]
                rows.append(row)
    out.append("The rows kept, the record blocks used (80 bits each, 409 available), the cycles "
               "of one iteration and the latest write of a word that the next layer reads, in "
               "cycles after the layer's last read, are given below from the schedule model for "
               "each mode and a set of segment sizes. The last two columns give the rows kept and "
               "the cycles when the segment combines the stored additional parity (K = 2) of a "
               "frame of that one segment.")
    out.append("")
    out += rst_table(("Signaling", "Mode", "Code", "K_sig", "N_punc", "Rows kept", "Blocks",
                      "Record bits", "Cycles", "Shared write", "Rows, parity",
                      "Cycles, parity"), rows)
    out.append("")

    rows = []
    for mode in range(1, 8):
        top = l1fec.MODES[(1, mode)]["segment"]
        rows.append((mode, l1fec.MODES[(1, mode)]["code"], top, decode_cycles(1, mode, top),
                     largest_segment(1, mode), parity_cycles(mode, top),
                     largest_segment(1, mode, lambda ksig: parity_cycles(mode, ksig))))
    out.append("The largest L1-Detail segment (K_sig) whose iteration meets the 1,400-cycle "
               "target in the schedule model is given per mode, without and with the stored "
               "additional parity (K = 2) of a frame of that one segment.")
    out.append("")
    out += rst_table(("L1-Detail mode", "Code", "Largest K_sig", "Cycles at largest K_sig",
                      "Largest K_sig within 1,400", "Cycles with parity",
                      "Largest K_sig within 1,400 with parity"), rows)
    out.append("")

    # one segment per frame, so the announced count is N_AP
    rows = []
    for mode in range(1, 8):
        top = l1fec.MODES[(1, mode)]["segment"]
        for k in (1, 2):
            n_ap = additional_parity(1, mode, top, k)
            stored = min(n_ap, 2 * SPARE_VALUES)
            kept, blocks = rows_kept(1, mode, top, stored_parity(mode, top, k))
            rows.append((mode, k, top, n_ap, "4-bit" if n_ap <= SPARE_VALUES else "2-bit", stored,
                         n_ap - stored, kept, 80 * blocks, parity_cycles(mode, top, k)))
    out.append("The additional parity of one largest segment, sent as a frame of one segment, is "
               "compared below with the spare words (4,280 values of 4 bits, or 8,560 of 2 bits), "
               "together with the rows and record bits kept and the cycles of one iteration when "
               "the stored values are combined.")
    out.append("")
    out += rst_table(("Mode", "K", "K_sig", "N_AP", "Format", "Stored", "Dropped", "Rows kept",
                      "Record bits", "Cycles"), rows)
    out.append("")
    return out


def study_tables(results, snrs, rules, label):
    rows = []
    for name in rules:
        row = [RULE_TEXT[name]]
        for snr in snrs:
            r = [x for x in results if x["rule"] == name and x["snr"] == snr][0]
            row.append(f"{r['fer']:.2f} / {r['fer_bch']:.2f}")
        rows.append(row)
    header = ["Rule"] + [f"{s:.1f} dB" for s in snrs]
    return [label, ""] + rst_table(header, rows) + [""]


def limit(results, rule, key="fer", threshold=0.1):
    """Lowest Es/N0 of the grid from which on the frame error rate stays below threshold."""
    points = sorted((r["snr"], r[key]) for r in results if r["rule"] == rule)
    found = None
    for snr, rate in reversed(points):
        if rate >= threshold:
            break
        found = snr
    return found


def write_spec(lines, begin=BEGIN, end=END):
    text = SPEC.read_text()
    pattern = re.compile(re.escape(begin) + ".*?" + re.escape(end), re.S)
    body = begin + "\n\n" + "\n".join(lines) + "\n\n" + end
    SPEC.write_text(pattern.sub(lambda _: body, text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frames", type=int, default=32)
    parser.add_argument("--iterations", type=int, default=30)
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--write", action="store_true", help="rewrite the tables in doc/spec/ldpc.rst")
    parser.add_argument("--schedule", action="store_true",
                        help="only the schedule tables, without the rule study")
    args = parser.parse_args()

    schedule_lines = capacity_tables()
    if args.schedule:
        for line in schedule_lines:
            print(line)
        if args.write:
            write_spec(schedule_lines, SCHEDULE_BEGIN, SCHEDULE_END)
        return

    print("chosen rule equals variant core:", check_chosen_equals_variant())

    cases = (
        ("6/15, L1-Detail mode 3, K_sig 6,312 (no shortening, 4,652 punctured)", 1, 3, 6312,
         (2.0, 2.5, 3.0, 3.5, 4.0, 4.5, 5.0, 5.5, 6.0, 6.5)),
        ("3/15, L1-Detail mode 2, K_sig 3,072 (no shortening, 6,036 punctured)", 1, 2, 3072,
         (-1.0, -0.5, 0.0, 0.5, 1.0, 1.5, 2.0, 2.5)),
    )
    rules = list(RULES)
    lines = []
    summary = []
    for label, detail, mode, ksig, snrs in cases:
        jobs = [(detail, mode, ksig, snr, args.frames, 1000 + i, name, args.iterations)
                for i, snr in enumerate(snrs) for name in rules]
        results = run_jobs(jobs, args.workers)
        for r in results:
            print(r)
        lines += study_tables(results, snrs, rules,
                              f"Frame error rate without / after a t = 12 outer code (more than 12 "
                              f"bit errors), {label}, {args.frames} codewords per point, at most "
                              f"{args.iterations} iterations.")
        summary.append((label.split(",")[0] + "," + label.split(",")[1],
                        limit(results, "exact"), limit(results, "chosen"),
                        limit(results, "exact", "fer_bch"), limit(results, "chosen", "fer_bch")))
    lines.append("The decoding limit is the lowest Es/N0 of the grid from which on the frame "
                 "error rate stays below 0.1 in the runs above, for the LDPC decoder alone and "
                 "with the outer code correcting up to 12 bit errors. A dash means that the "
                 "grid did not reach it.")
    lines.append("")
    lines += rst_table(("Code and mode", "Exact min-sum", "Chosen rule", "Exact, outer code",
                        "Chosen, outer code"),
                       [(name,) + tuple("-" if v is None else f"{v:.1f} dB" for v in values)
                        for name, *values in summary])
    lines.append("")
    for line in lines + schedule_lines:
        print(line)
    if args.write:
        write_spec(lines)
        write_spec(schedule_lines, SCHEDULE_BEGIN, SCHEDULE_END)


if __name__ == "__main__":
    os.environ.setdefault("OMP_NUM_THREADS", "1")
    main()
