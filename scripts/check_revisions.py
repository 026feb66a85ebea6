#!/usr/bin/env python3
# ============================================================================
# check_revisions.py: outline identity and clock caps of both revisions
# ============================================================================

import argparse
import hashlib
import os
import re
import subprocess
import sys

SRAM_MASTER = "sky130_sram_2kbyte_1rw1r_32x512_8"
MACRO_UNITS = (
    "u_bsd_delay",
    "u_peq_cells0", "u_peq_cells1",
    "u_ldpc_llr0", "u_ldpc_llr1", "u_ldpc_llr2", "u_ldpc_llr3", "u_ldpc_llr4",
    "u_ldpc_cn0", "u_ldpc_cn1",
)

CORNERS     = ("slow", "typical", "fast")
CLOCKS      = ("clk", "axil_clk")
LATENCY_MAX = 3.6
SKEW_MAX    = 0.7

# Sections that hold nothing the check compares. NETS makes up most of a
# routed DEF, so it is passed over by a plain search for its end.
SKIPPED_SECTIONS = {
    "PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS",
    "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "NETS", "SCANCHAINS", "GROUPS",
}
PLACEMENT_STATUSES = ("PLACED", "FIXED", "COVER")
SUPPLY_USES        = ("POWER", "GROUND")
SHAPE_POINTS       = {"LAYER": (2, 2), "POLYGON": (3, None), "VIA": (1, 1)}


# ============================================================================
# Results
# ============================================================================

class Results:
    def __init__(self):
        self.count    = 0
        self.failures = 0

    def check(self, ok, name, figure, limit, details=()):
        self.count += 1
        if not ok:
            self.failures += 1
        word = "pass" if ok else "FAIL"
        print("%-4s  %-52s %-32s %s" % (word, name, figure, limit))
        for line in details:
            print("      " + line)


def listed(details, most=20):
    if len(details) <= most:
        return details
    return details[:most] + ["... %d more" % (len(details) - most)]


# ============================================================================
# DEF reader
# ============================================================================

class DefError(Exception):
    pass


def tokens_of(text):
    return text.replace("(", " ( ").replace(")", " ) ").split()


def points_of(tokens, where):
    points = []
    index = 0
    while index < len(tokens):
        if tokens[index] != "(":
            index += 1
            continue
        if index + 3 >= len(tokens) or tokens[index + 3] != ")":
            raise DefError("cannot parse a point in %s" % where)
        try:
            points.append((int(tokens[index + 1]), int(tokens[index + 2])))
        except ValueError:
            raise DefError("cannot parse a point in %s" % where)
        index += 4
    return points


def statement_of(first_text, stream):
    tokens = tokens_of(first_text)
    while not tokens or tokens[-1] != ";":
        line = next(stream, "")
        if not line:
            raise DefError("file ends inside %s" % first_text.split()[0])
        tokens += tokens_of(line)
    return tokens


def declared_count(text):
    words = text.split()
    try:
        return int(words[1])
    except (IndexError, ValueError):
        raise DefError("cannot parse section header '%s'" % text)


def skip_section(stream, keyword):
    marker = "END " + keyword
    for line in stream:
        if marker in line and line.split() == ["END", keyword]:
            return
    raise DefError("no END %s" % keyword)


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

def parse_pin(tokens):
    if len(tokens) < 3 or tokens[0] != "-":
        raise DefError("cannot parse pin statement '%s'" % " ".join(tokens[:6]))
    name = tokens[1]
    clauses = []
    for token in tokens[2:-1]:
        if token == "+":
            clauses.append([])
        elif clauses:
            clauses[-1].append(token)
        else:
            raise DefError("cannot parse pin %s" % name)

    pin = {"direction": None, "use": "SIGNAL", "special": False, "ports": []}
    for clause in clauses:
        if not clause:
            raise DefError("empty clause in pin %s" % name)
        keyword = clause[0]
        if keyword in ("DIRECTION", "USE"):
            if len(clause) != 2:
                raise DefError("cannot parse %s of pin %s" % (keyword, name))
            pin[keyword.lower()] = clause[1]
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "PORT":
            pin["ports"].append({"shapes": [], "placement": None})
        elif keyword in SHAPE_POINTS:
            fewest, most = SHAPE_POINTS[keyword]
            count = len(points_of(clause, "pin " + name))
            if len(clause) < 2 or count < fewest or (most is not None and count > most):
                raise DefError("cannot parse %s of pin %s" % (keyword, name))
            if not pin["ports"]:
                pin["ports"].append({"shapes": [], "placement": None})
            pin["ports"][-1]["shapes"].append(" ".join(clause))
        elif keyword in PLACEMENT_STATUSES:
            points = points_of(clause, "pin " + name)
            if len(points) != 1 or len(clause) != 6:
                raise DefError("cannot parse placement of pin %s" % name)
            if not pin["ports"]:
                pin["ports"].append({"shapes": [], "placement": None})
            pin["ports"][-1]["placement"] = (keyword, points[0][0], points[0][1], clause[5])
    for port in pin["ports"]:
        port["shapes"].sort()
    return name, pin


def read_pins(stream, declared):
    pins = {}
    tokens = []
    for line in stream:
        words = tokens_of(line)
        if words == ["END", "PINS"]:
            if tokens:
                raise DefError("unfinished pin statement before END PINS")
            if len(pins) != declared:
                raise DefError("PINS declares %d pins, %d read" % (declared, len(pins)))
            return pins
        for word in words:
            tokens.append(word)
            if word == ";":
                name, pin = parse_pin(tokens)
                if name in pins:
                    raise DefError("pin %s given twice" % name)
                pins[name] = pin
                tokens = []
    raise DefError("no END PINS")


# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

def parse_macro(tokens):
    name = tokens[1]
    macro = None
    index = 3
    while index < len(tokens):
        if tokens[index] == "+" and index + 1 < len(tokens):
            keyword = tokens[index + 1]
            if keyword in PLACEMENT_STATUSES:
                clause = tokens[index + 1:index + 7]
                points = points_of(clause[:5], "component " + name)
                if len(points) != 1 or len(clause) != 6 or clause[5] in ("+", ";"):
                    raise DefError("cannot parse placement of component %s" % name)
                macro = (keyword, points[0][0], points[0][1], clause[5])
            elif keyword == "UNPLACED":
                macro = ("UNPLACED", None, None, None)
        index += 1
    if macro is None:
        raise DefError("component %s has no placement" % name)
    return name, macro


def read_components(stream, declared):
    macros = {}
    count = 0
    tokens = None
    for line in stream:
        text = line.lstrip()
        if text.startswith("- "):
            if tokens is not None:
                raise DefError("unfinished component statement '%s'" % " ".join(tokens[:3]))
            count += 1
            words = text.split(None, 3)
            if len(words) >= 3 and words[2] != SRAM_MASTER:
                continue
            tokens = []
        elif text.startswith("END"):
            if text.split() == ["END", "COMPONENTS"]:
                if tokens is not None:
                    raise DefError("unfinished component statement before END COMPONENTS")
                if count != declared:
                    raise DefError("COMPONENTS declares %d, %d read" % (declared, count))
                return macros, count
        if tokens is None:
            continue

        # Statement of an SRAM, or one whose master is on a later line
        tokens += tokens_of(text)
        if tokens[-1] != ";":
            continue
        if len(tokens) >= 3 and tokens[2] == SRAM_MASTER:
            name, macro = parse_macro(tokens)
            if name in macros:
                raise DefError("component %s given twice" % name)
            macros[name] = macro
        tokens = None
    raise DefError("no END COMPONENTS")


# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# The wiring of each supply net is kept as a line count and a digest, in the
# order written. A grid rewritten in another order then fails, which errs on
# the safe side.
def read_special_nets(stream, declared):
    grid = {}
    name = None
    digest = None
    count = 0
    for line in stream:
        text = " ".join(line.split())
        if text == "END SPECIALNETS":
            if name is not None:
                grid[name] = (count, digest.hexdigest())
            if len(grid) != declared:
                raise DefError("SPECIALNETS declares %d nets, %d read" % (declared, len(grid)))
            return grid
        if text.startswith("- "):
            if name is not None:
                grid[name] = (count, digest.hexdigest())
            name = text.split()[1]
            if name in grid:
                raise DefError("special net %s given twice" % name)
            digest = hashlib.sha256()
            count = 0
        elif name is None:
            continue
        digest.update(text.encode("latin-1") + b"\n")
        count += 1
    raise DefError("no END SPECIALNETS")


# ----------------------------------------------------------------------------
# File
# ----------------------------------------------------------------------------

def read_def(path):
    layout = {"design": None, "units": None, "diearea": None, "pins": None,
              "macros": None, "components": 0, "grid": None}
    ended = False
    with open(path, encoding="latin-1") as stream:
        for line in stream:
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            keyword = text.split(None, 1)[0]

            if keyword == "PINS":
                if layout["pins"] is not None:
                    raise DefError("two PINS sections")
                layout["pins"] = read_pins(stream, declared_count(text))
            elif keyword == "COMPONENTS":
                if layout["macros"] is not None:
                    raise DefError("two COMPONENTS sections")
                layout["macros"], layout["components"] = read_components(stream, declared_count(text))
            elif keyword == "SPECIALNETS":
                if layout["grid"] is not None:
                    raise DefError("two SPECIALNETS sections")
                layout["grid"] = read_special_nets(stream, declared_count(text))
            elif keyword in SKIPPED_SECTIONS:
                skip_section(stream, keyword)
            elif keyword == "DESIGN":
                tokens = statement_of(text, stream)
                layout["design"] = " ".join(tokens[1:-1])
            elif keyword == "UNITS":
                tokens = statement_of(text, stream)
                if len(tokens) != 5 or tokens[1:3] != ["DISTANCE", "MICRONS"] or not tokens[3].isdigit():
                    raise DefError("cannot parse UNITS")
                layout["units"] = int(tokens[3])
            elif keyword == "DIEAREA":
                tokens = statement_of(text, stream)
                points = points_of(tokens, "DIEAREA")
                if len(points) < 2:
                    raise DefError("cannot parse DIEAREA")
                layout["diearea"] = points
            elif text.split() == ["END", "DESIGN"]:
                ended = True
                break

    # A truncated file would otherwise compare as far as it goes
    if not ended:
        raise DefError("no END DESIGN, file incomplete")
    for item in ("units", "diearea", "pins", "macros", "grid"):
        if layout[item] is None:
            raise DefError("no %s" % {"grid": "SPECIALNETS"}.get(item, item.upper()))
    return layout


# ============================================================================
# DEF comparison
# ============================================================================

def microns(value, units):
    return "%g" % (value / units)


def die_figure(layout):
    xs = [x for x, _ in layout["diearea"]]
    ys = [y for _, y in layout["diearea"]]
    units = layout["units"]
    return "%s x %s um" % (microns(max(xs) - min(xs), units), microns(max(ys) - min(ys), units))


def counts(base, final):
    if len(base) == len(final):
        return "%d" % len(base)
    return "%d / %d" % (len(base), len(final))


def pin_differences(base, final):
    details = []
    for name in sorted(set(base) | set(final)):
        if name not in final:
            details.append("%s: in base only" % name)
            continue
        if name not in base:
            details.append("%s: in final only" % name)
            continue
        old, new = base[name], final[name]
        if old["direction"] != new["direction"]:
            details.append("%s: direction %s / %s" % (name, old["direction"], new["direction"]))
        if len(old["ports"]) != len(new["ports"]):
            details.append("%s: %d / %d ports" % (name, len(old["ports"]), len(new["ports"])))
            continue
        for index, (old_port, new_port) in enumerate(zip(old["ports"], new["ports"])):
            label = name if len(old["ports"]) == 1 else "%s port %d" % (name, index)
            if old_port["shapes"] != new_port["shapes"]:
                details.append("%s: shapes %s / %s" % (label, "; ".join(old_port["shapes"]),
                                                        "; ".join(new_port["shapes"])))
            old_place, new_place = old_port["placement"], new_port["placement"]
            old_where = old_place[1:] if old_place else None
            new_where = new_place[1:] if new_place else None
            if old_where != new_where:
                details.append("%s: at %s / %s" % (label, placement_text(old_place),
                                                   placement_text(new_place)))
    return details


def placement_text(placement):
    if placement is None or placement[1] is None:
        return "unplaced"
    return "( %d %d ) %s" % placement[1:]


def pins_by_edge(layout):
    xs = [x for x, _ in layout["diearea"]]
    ys = [y for _, y in layout["diearea"]]
    west, east, south, north = min(xs), max(xs), min(ys), max(ys)
    edges = {"west": [], "south": [], "north": [], "east": []}
    for name, pin in layout["pins"].items():
        if pin["special"] or pin["use"] in SUPPLY_USES or not pin["ports"]:
            continue
        placement = pin["ports"][0]["placement"]
        if placement is None:
            continue
        x, y = placement[1], placement[2]
        distances = {"west": x - west, "east": east - x, "south": y - south, "north": north - y}
        edge = min(distances, key=distances.get)
        along = (y, x) if edge in ("west", "east") else (x, y)
        edges[edge].append((along, name))
    return {edge: [name for _, name in sorted(pins)] for edge, pins in edges.items()}


def macro_units(macros):
    found = {unit: [] for unit in MACRO_UNITS}
    for name in macros:
        for segment in re.split(r"[./]", name.replace("\\", "")):
            if segment in found:
                found[segment].append(name)
    return found


def compare_defs(results, base_path, final_path):
    layouts = {}
    for revision, path in (("base", base_path), ("final", final_path)):
        try:
            layout = read_def(path)
        except (OSError, DefError) as error:
            results.check(False, "read %s DEF" % revision, "unreadable", "complete file",
                          ["%s: %s" % (path, error)])
            continue
        layouts[revision] = layout
        results.check(True, "read %s DEF" % revision,
                      "%d pins, %d macros" % (len(layout["pins"]), len(layout["macros"])),
                      "complete file", [path])

    names = ["design name", "units", "die area", "pins"]
    names += ["pin order, %s edge" % edge for edge in ("west", "south", "north", "east")]
    names += ["macro units, base", "macro units, final", "macro placement", "power grid"]
    if len(layouts) != 2:
        for name in names:
            results.check(False, name, "not run", "both DEFs read")
        return
    base, final = layouts["base"], layouts["final"]

    # Header
    results.check(base["design"] == final["design"], "design name",
                  "%s / %s" % (base["design"], final["design"]), "same")
    results.check(base["units"] == final["units"], "units",
                  "%d / %d per um" % (base["units"], final["units"]), "same")
    same_die = base["diearea"] == final["diearea"]
    details = [] if same_die else ["base  %s" % base["diearea"], "final %s" % final["diearea"]]
    results.check(same_die, "die area", die_figure(base) if same_die else "differs",
                  "same as base", details)

    # Pins
    details = pin_differences(base["pins"], final["pins"])
    results.check(not details, "pins",
                  "%s pins, %d differ" % (counts(base["pins"], final["pins"]), len(details)),
                  "0 differ", listed(details))
    base_edges, final_edges = pins_by_edge(base), pins_by_edge(final)
    for edge in ("west", "south", "north", "east"):
        old, new = base_edges[edge], final_edges[edge]
        if old == new:
            results.check(True, "pin order, %s edge" % edge, "%d pins, same order" % len(old),
                          "same order")
            continue
        position = next((i for i, (a, b) in enumerate(zip(old, new)) if a != b), min(len(old), len(new)))
        old_name = old[position] if position < len(old) else "end"
        new_name = new[position] if position < len(new) else "end"
        results.check(False, "pin order, %s edge" % edge, "%d / %d pins" % (len(old), len(new)),
                      "same order",
                      ["first difference at pin %d: %s / %s" % (position + 1, old_name, new_name)])

    # Macros
    for revision, layout in (("base", base), ("final", final)):
        found = macro_units(layout["macros"])
        details = ["%s: %d macros" % (unit, len(names)) for unit, names in found.items() if len(names) != 1]
        ok = not details and len(layout["macros"]) == len(MACRO_UNITS)
        results.check(ok, "macro units, %s" % revision,
                      "%d macros, %d units" % (len(layout["macros"]), len(MACRO_UNITS) - len(details)),
                      "%d, one each" % len(MACRO_UNITS), details)
    details = []
    for name in sorted(set(base["macros"]) | set(final["macros"])):
        if name not in final["macros"]:
            details.append("%s: in base only" % name)
        elif name not in base["macros"]:
            details.append("%s: in final only" % name)
        elif base["macros"][name] != final["macros"][name]:
            old, new = base["macros"][name], final["macros"][name]
            details.append("%s: %s %s / %s %s" % (name, old[0], placement_text(old),
                                                  new[0], placement_text(new)))
    results.check(not details, "macro placement",
                  "%s macros, %d differ" % (counts(base["macros"], final["macros"]), len(details)),
                  "0 differ", details)

    # Power grid
    details = []
    for name in sorted(set(base["grid"]) | set(final["grid"])):
        if name not in final["grid"]:
            details.append("%s: in base only" % name)
        elif name not in base["grid"]:
            details.append("%s: in final only" % name)
        elif base["grid"][name] != final["grid"][name]:
            details.append("%s: wiring differs, %d / %d lines" % (name, base["grid"][name][0],
                                                                  final["grid"][name][0]))
    lines = sum(count for count, _ in base["grid"].values())
    results.check(not details, "power grid",
                  "%d nets, %d lines, %d differ" % (len(base["grid"]), lines, len(details)),
                  "0 differ", details)


# ============================================================================
# Clock reports
# ============================================================================

NUMBER        = r"(-?\d+(?:\.\d+)?)"
HEADER_RE     = re.compile(r"^clock tree of (\S+) at the (\S+) corner, wires (.+)$")
RESULT_RE     = re.compile(r"^(pass|FAIL)\s+(\S+)\s+(\S+)\s+(insertion|skew)\b")
INSERTION_RE  = re.compile(r"^(?:pass|FAIL)\s+(\S+)\s+(\S+) insertion delay, (\d+) sinks\s+"
                           + NUMBER + r" ns \(mean " + NUMBER + r"\)\s+<= \S+ ns$")
SKEW_RE       = re.compile(r"^(?:pass|FAIL)\s+(\S+)\s+(\S+) skew\s+"
                           + NUMBER + r" ns \(" + NUMBER + " to " + NUMBER + r"\)\s+<= \S+ ns$")


def check_report(results, revision, corner, path):
    prefix = "%s %s" % (revision, corner)
    expected = [(clock, kind) for clock in CLOCKS for kind in ("insertion", "skew")]
    try:
        with open(path, encoding="latin-1") as stream:
            lines = [line.rstrip("\n") for line in stream]
    except OSError as error:
        results.check(False, prefix + " report", "missing", "routed, extracted", [str(error)])
        for clock, kind in expected:
            results.check(False, "%s %s %s" % (prefix, clock, label_of(kind)), "no report", limit_of(kind))
        return

    # The cap holds only on a routed database with extracted wires
    header = HEADER_RE.match(lines[0]) if lines else None
    if header is None:
        results.check(False, prefix + " report", "no header", "routed, extracted", [path])
    else:
        database, report_corner, wires = header.groups()
        ok = report_corner == corner and wires == "extracted"
        if report_corner != corner:
            figure = "%s, corner %s" % (database, report_corner)
        else:
            figure = "%s, wires %s" % (database, wires.split()[0])
        results.check(ok, prefix + " report", figure, "routed, extracted", [path])

    found = {}
    for line in lines:
        result = RESULT_RE.match(line)
        if result is None or result.group(3) not in CLOCKS:
            continue
        found.setdefault((result.group(3), result.group(4)), []).append(line)

    for clock, kind in expected:
        name = "%s %s %s" % (prefix, clock, label_of(kind))
        limit = limit_of(kind)
        matches = found.get((clock, kind), [])
        if len(matches) != 1:
            results.check(False, name, "line missing" if not matches else "%d lines" % len(matches), limit)
            continue
        line = matches[0]
        parsed = (INSERTION_RE if kind == "insertion" else SKEW_RE).match(line)
        if parsed is None or parsed.group(1) != corner:
            results.check(False, name, "cannot parse", limit, [line])
            continue
        if kind == "insertion":
            value = float(parsed.group(4))
            name = "%s, %s sinks" % (name, parsed.group(3))
            results.check(value <= LATENCY_MAX, name, "%.3f ns" % value, limit)
        else:
            value = float(parsed.group(3))
            results.check(value <= SKEW_MAX, name, "%.3f ns" % value, limit)


def label_of(kind):
    return "insertion delay" if kind == "insertion" else "skew"


def limit_of(kind):
    return "<= %g ns" % (LATENCY_MAX if kind == "insertion" else SKEW_MAX)


def check_clocks(results, base_dir, final_dir):
    for revision, folder in (("base", base_dir), ("final", final_dir)):
        for corner in CORNERS:
            check_report(results, revision, corner, os.path.join(folder, "check_clock_%s.rpt" % corner))


# ============================================================================
# Self-test
# ============================================================================

# Each case gives its arguments, the exit status it must end with and the
# checks that must fail, and only those.
DEF_NOT_RUN = ("design name", "units", "die area", "pins", "pin order", "macro units", "macro placement",
               "power grid")

SELF_TEST_CASES = (
    ("identical outline", ["--defs", "base.def", "final.def",
                           "--reports", "reports/base", "reports/final"], 0, ()),
    ("base against itself", ["--defs", "base.def", "base.def"], 0, ()),
    ("pin moved", ["--defs", "base.def", "final_pin_moved.def"], 1,
     ("pins", "pin order, west edge")),
    ("macro moved", ["--defs", "base.def", "final_macro_moved.def"], 1, ("macro placement",)),
    ("macro turned", ["--defs", "base.def", "final_macro_turned.def"], 1, ("macro placement",)),
    ("macro missing", ["--defs", "base.def", "final_macro_missing.def"], 1,
     ("macro units, final", "macro placement")),
    ("grid changed", ["--defs", "base.def", "final_grid_changed.def"], 1, ("power grid",)),
    ("DEF cut short", ["--defs", "base.def", "final_truncated.def"], 1,
     ("read final DEF",) + DEF_NOT_RUN),
    ("DEF missing", ["--defs", "base.def", "no_such.def"], 1, ("read final DEF",) + DEF_NOT_RUN),
    ("corner missing", ["--reports", "reports/base", "reports/corner_missing"], 1,
     ("final fast",)),
    ("line missing", ["--reports", "reports/base", "reports/line_missing"], 1,
     ("final typical axil_clk skew",)),
    ("insertion delay over cap", ["--reports", "reports/base", "reports/over_cap"], 1,
     ("final slow clk insertion delay",)),
    ("skew over limit", ["--reports", "reports/base", "reports/skew_over"], 1,
     ("final slow clk skew",)),
    ("figure unreadable", ["--reports", "reports/base", "reports/unreadable"], 1,
     ("final fast axil_clk insertion delay",)),
    ("wires estimated", ["--reports", "reports/base", "reports/estimated"], 1,
     ("final slow report", "final typical report", "final fast report")),
)


def self_test(cases_dir):
    failures = 0
    for title, arguments, status, failing in SELF_TEST_CASES:
        run = subprocess.run([sys.executable, os.path.abspath(__file__)] + arguments,
                             cwd=cases_dir, capture_output=True, text=True)
        failed = [line[6:] for line in run.stdout.splitlines() if line.startswith("FAIL  ")]
        unexpected = [line for line in failed if not line.startswith(failing)] if failing else failed
        missed = [prefix for prefix in failing if not any(line.startswith(prefix) for line in failed)]
        ok = run.returncode == status and not unexpected and not missed and not run.stderr
        failures += not ok
        print("%-4s  self-test %-30s exit %d, %d checks failed" % ("pass" if ok else "FAIL", title,
                                                                   run.returncode, len(failed)))
        if not ok:
            for line in (run.stdout + run.stderr).splitlines():
                print("      " + line)
    print("check_revisions: self-test, %d cases, %d failed" % (len(SELF_TEST_CASES), failures))
    return 1 if failures else 0


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Compare the outline of two revisions and check "
                                                 "their clock insertion delay and skew.")
    parser.add_argument("--defs", nargs=2, metavar=("BASE_DEF", "FINAL_DEF"))
    parser.add_argument("--reports", nargs=2, metavar=("BASE_DIR", "FINAL_DIR"),
                        help="folders holding check_clock_{slow,typical,fast}.rpt")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--cases", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                        "..", "tests", "cases", "revisions"))
    arguments = parser.parse_args()

    if arguments.self_test:
        return self_test(arguments.cases)
    if not arguments.defs and not arguments.reports:
        parser.error("give --defs, --reports or both")

    results = Results()
    if arguments.defs:
        compare_defs(results, *arguments.defs)
    if arguments.reports:
        check_clocks(results, *arguments.reports)

    unchecked = []
    if not arguments.defs:
        unchecked.append("DEFs not compared")
    if not arguments.reports:
        unchecked.append("clock reports not read")
    summary = "check_revisions: %d checks, %d failed" % (results.count, results.failures)
    print(summary + "".join(", " + item for item in unchecked))
    return 1 if results.failures else 0


if __name__ == "__main__":
    sys.exit(main())
