#!/usr/bin/env python3
# Worst timing paths of a sign-off run

import argparse
import os
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

MODE = "func"
SLOW = "slow_1p08V_125C"
FAST = "fast_1p32V_m40C"
LISTED = 10

KINDS = [
    "input to register",
    "register to register",
    "register to SRAM",
    "SRAM to register",
    "register to output",
    "clock-gate enable",
]

# Gate instance and its enable net in the RTL
ENABLES = [
    ("u_gate_coef", "coef_clock_enable"),
    ("u_gate_second_pass", "second_pass_clock_enable"),
]
WATCHED_NET = "u_coef.slope_clamp_sel"

SRAM_MASTER = "RM_IHPSG13_1P_"
GATE_MASTER = "sg13g2_slgcp_1"

# Limit rules, as shares of the data path delay
SRAM_CLOCK_TO_Q_SHARE = 0.5
SKEW_SHARE = 0.4
WIRE_SHARE = 0.3

SETUP_ROLES = {"setup", "output setup"}
HOLD_ROLES = {"hold", "output hold"}

# Router reports, with the check and corner each must hold
OWN_REPORTS = {
    "setup": ("setup_slow.rpt", "max", "slow"),
    "hold": ("hold_fast.rpt", "min", "fast"),
    "enable setup": ("enables_setup_slow.rpt", "max", "slow"),
    "enable hold": ("enables_hold_fast.rpt", "min", "fast"),
    "net": ("net_setup_slow.rpt", "max", "slow"),
}

WORDS = ["no", "one", "two", "three", "four", "five", "six", "seven", "eight", "nine", "ten"]


class ReportError(Exception):
    pass



def plural(count):
    """Cell or cells, for a count or a span such as "1 to 2"."""
    return "cell" if str(count) == "1" else "cells"

def say(message):
    print(f"worst_paths: {message}", file=sys.stderr, flush=True)


# Sign-off's timing facts

@dataclass
class Endpoint:
    side: str
    role: str
    slack: float
    end: str
    start: str


@dataclass
class Facts:
    folder: Path
    endpoints: list = field(default_factory=list)
    masters: dict = field(default_factory=dict)
    ports: set = field(default_factory=set)
    periods: dict = field(default_factory=dict)

    def slacks(self, side, roles):
        return [endpoint for endpoint in self.endpoints if endpoint.side == side and endpoint.role in roles]


def number_of(text, where):
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{where}: '{text}' is not a number") from None


def read_facts(folder):
    path = folder / "sta.tsv"
    if not path.is_file():
        raise ReportError(f"no timing facts {path}")
    say(f"reading {path}")
    facts = Facts(folder)
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{number}"
            if ended:
                raise ReportError(f"{where}: a line after the end mark")
            if fields[0] == "slack":
                if len(fields) != 7 or fields[1] not in ("max", "min") or not fields[5]:
                    raise ReportError(f"{where}: cannot read the slack line")
                facts.endpoints.append(Endpoint(fields[1], fields[2], number_of(fields[4], where), fields[5], fields[6]))
            elif fields[0] == "cell":
                if len(fields) < 4:
                    raise ReportError(f"{where}: cannot read the cell line")
                for instance in fields[3:]:
                    facts.masters[instance] = fields[1]
            elif fields[0] == "port":
                if len(fields) < 3 or fields[2] not in ("input", "output", "tristate", "bidirect"):
                    raise ReportError(f"{where}: cannot read the port line")
                facts.ports.add(fields[1])
            elif fields[0] == "clock":
                if len(fields) < 3:
                    raise ReportError(f"{where}: cannot read the clock line")
                facts.periods[fields[1]] = number_of(fields[2], where)
            elif fields[0] == "end":
                ended = True

    # Refuse a file the timer did not finish
    if not ended:
        raise ReportError(f"{path} has no end mark, so the timer stopped early")
    for side in ("max", "min"):
        if not any(endpoint.side == side for endpoint in facts.endpoints):
            raise ReportError(f"{path} holds no {side} slack")
    for section, found in (("cell", facts.masters), ("port", facts.ports), ("clock", facts.periods)):
        if not found:
            raise ReportError(f"{path} holds no {section} lines")
    say(f"{len(facts.endpoints)} endpoint slacks, {len(facts.masters)} instances, {len(facts.ports)} ports")
    return facts


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def point_kind(facts, pin, end):
    if pin in facts.ports:
        return "output" if end else "input"
    instance = instance_of(pin)
    if instance not in facts.masters:
        raise ReportError(f"{pin} is neither a port nor a pin of a known instance")
    master = facts.masters[instance]
    if master.startswith(SRAM_MASTER):
        return "SRAM"
    if master == GATE_MASTER:
        return "gate"
    return "register"


def path_kind(facts, endpoint):
    start = point_kind(facts, endpoint.start, False) if endpoint.start else "unclocked"
    end = point_kind(facts, endpoint.end, True)
    return "clock-gate enable" if end == "gate" else f"{start} to {end}"


def worst(facts, side, roles, count):
    chosen = facts.slacks(side, roles)
    if len(chosen) < count:
        raise ReportError(f"{facts.folder} holds {len(chosen)} {side} endpoints, fewer than {count}")
    return sorted(chosen, key=lambda endpoint: (endpoint.slack, endpoint.end))[:count]


def endpoint_at(facts, side, roles, pin):
    found = [endpoint for endpoint in facts.slacks(side, roles) if endpoint.end == pin]
    if not found:
        raise ReportError(f"{facts.folder / 'sta.tsv'} has no {side} slack at {pin}")
    return min(found, key=lambda endpoint: endpoint.slack)


# Path reports of the timer

ROW = re.compile(r"^\s*(?P<numbers>-?\d+(?:\.\d+)?(?:\s+-?\d+(?:\.\d+)?)*)\s+(?:[\^v]\s+)?(?P<text>[^\s\d-].*?)\s*$")
PIN = re.compile(r"^(?P<pin>\S+) \([^)]*\)$")
EDGE = re.compile(r"^clock \S+ \((rise|fall) edge\)$")


@dataclass
class Row:
    numbers: list
    text: str

    @property
    def time(self):
        return self.numbers[-1]

    @property
    def delay(self):
        return self.numbers[-2]

    @property
    def pin(self):
        match = PIN.match(self.text)
        return match["pin"] if match and len(self.numbers) in (3, 5) else None

    @property
    def driver(self):
        return len(self.numbers) == 5


@dataclass
class TimingPath:
    source: str
    start: str
    end: str = None
    group: str = None
    check: str = None
    corner: str = None
    slack: float = None
    launch: list = field(default_factory=list)
    capture: list = field(default_factory=list)


def read_paths(path):
    if not path.is_file():
        raise ReportError(f"no path report {path}")
    paths = []
    current = None
    phase = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{number}"
        stripped = line.strip()

        # Between paths
        if current is None:
            if stripped.startswith("Startpoint:"):
                current = TimingPath(where, stripped.split()[1])
                phase = "header"
            elif stripped and not stripped.startswith(("[WARNING", "[INFO")):
                raise ReportError(f"{where}: cannot read '{stripped}'")
            continue

        # Path header
        if phase == "header":
            if stripped.startswith("Endpoint:"):
                current.end = stripped.split()[1]
            elif stripped.startswith("Path Group:"):
                current.group = stripped.split(":", 1)[1].strip()
            elif stripped.startswith("Path Type:"):
                current.check = stripped.split(":", 1)[1].strip()
            elif stripped.startswith(("Corner:", "Scene:")):
                current.corner = stripped.split(":", 1)[1].strip()
            elif stripped.startswith("Fanout"):
                phase = "launch"
            elif stripped and not stripped.startswith("("):
                raise ReportError(f"{where}: cannot read '{stripped}'")
            continue

        # Launch, capture and summary lines
        if not stripped or set(stripped) == {"-"}:
            continue
        match = ROW.match(line)
        if not match:
            raise ReportError(f"{where}: cannot read '{stripped}'")
        row = Row([float(value) for value in match["numbers"].split()], match["text"])
        if len(row.numbers) not in (1, 2, 3, 5):
            raise ReportError(f"{where}: {len(row.numbers)} numbers in a path line")
        if phase == "launch":
            current.launch.append(row)
            if row.text == "data arrival time":
                phase = "capture"
        elif phase == "capture":
            current.capture.append(row)
            if row.text == "data required time":
                phase = "summary"
        elif row.text.startswith("slack"):
            current.slack = row.time
            if None in (current.end, current.group, current.check):
                raise ReportError(f"{current.source}: path without endpoint, group or type")
            paths.append(current)
            current = None
        elif row.text not in ("data required time", "data arrival time"):
            raise ReportError(f"{where}: cannot read '{stripped}'")

    if current is not None:
        raise ReportError(f"{path} ends inside the path of {current.source}")
    if not paths:
        raise ReportError(f"{path} holds no path")
    return paths


@dataclass
class Detail:
    start_pin: str
    end_pin: str
    slack: float
    data: float
    first_arc: float
    wire: float
    cells: int
    skew: float
    check: float

    @property
    def wire_share(self):
        return self.wire / self.data if self.data > 0 else 0.0


def detail(path):
    rows = path.launch
    first = next((index for index, row in enumerate(rows)
                  if row.driver and row.pin and path.start in (row.pin, instance_of(row.pin))), None)
    if not first:
        raise ReportError(f"{path.source}: no data path from {path.start}")
    data_rows = rows[first:-1]

    # Clock latencies from the edge to the launch and capture clock pins
    launch_pins = [row for row in rows[:first] if row.pin]
    capture_pins = [row for row in path.capture if row.pin]
    launch_edge = next((row.time for row in rows if EDGE.match(row.text)), None)
    capture_edge = next((row.time for row in path.capture if EDGE.match(row.text)), None)
    skew = None
    if launch_pins and capture_pins and None not in (launch_edge, capture_edge):
        skew = (capture_pins[-1].time - capture_edge) - (launch_pins[-1].time - launch_edge)

    return Detail(
        start_pin=data_rows[0].pin,
        end_pin=[row.pin for row in data_rows if row.pin][-1],
        slack=path.slack,
        data=rows[-1].time - rows[first - 1].time,
        first_arc=data_rows[0].delay,
        wire=sum(row.delay for row in data_rows[1:] if row.pin and not row.driver),
        cells=sum(1 for row in data_rows[1:] if row.driver),
        skew=skew,
        check=next((row.delay for row in path.capture if row.text.startswith("library ")), None),
    )


def read_details(path, check, corner):
    found = {}
    for timing_path in read_paths(path):
        if timing_path.check != check or timing_path.corner != corner:
            raise ReportError(f"{timing_path.source}: a {timing_path.check} path at corner {timing_path.corner}, "
                              f"where {check} at {corner} was asked")
        item = detail(timing_path)
        key = (item.start_pin, item.end_pin)
        if key not in found or item.slack < found[key].slack:
            found[key] = item
    return found


def limit(kind, item, side):
    if kind.startswith("SRAM") and item.first_arc >= SRAM_CLOCK_TO_Q_SHARE * item.data:
        return f"SRAM clock-to-Q ({item.first_arc:.2f} ns)"
    if item.skew is not None:
        adverse = -item.skew if side == "max" else item.skew
        if adverse >= SKEW_SHARE * item.data:
            word = "earlier" if side == "max" else "later"
            return f"clock skew (capture {abs(item.skew):.2f} ns {word})"
    if item.wire_share >= WIRE_SHARE:
        return f"wire ({item.wire_share:.0%} of the delay)"
    return f"logic depth ({item.cells} cells)"


@dataclass
class Listed:
    kind: str
    endpoint: Endpoint
    item: Detail
    limit: str


def listed(facts, side, roles, details, source):
    rows = []
    for endpoint in worst(facts, side, roles, LISTED):
        key = (endpoint.start, endpoint.end)
        if key not in details:
            raise ReportError(f"{source} has no path from {endpoint.start} to {endpoint.end}, "
                              "so the router's report must reach further down the list")
        kind = path_kind(facts, endpoint)
        rows.append(Listed(kind, endpoint, details[key], limit(kind, details[key], side)))
    order = {kind: index for index, kind in enumerate(KINDS)}
    return sorted(rows, key=lambda row: (order.get(row.kind, len(KINDS)), row.kind, row.endpoint.slack))


def same_layout(run_folder, paths_folder):
    named_file = paths_folder / "layout.txt"
    if not named_file.is_file():
        raise ReportError(f"no {named_file}, which names the router session's layout")
    named = dict(line.split(None, 1) for line in named_file.read_text().splitlines() if line.strip())
    if "def" not in named:
        raise ReportError(f"{named_file} names no DEF")
    own = Path(named["def"].strip())
    signed = run_folder / "layout" / "final.def"
    for layout in (own, signed):
        if not layout.is_file():
            raise ReportError(f"no layout {layout}")
    if own.stat().st_size != signed.stat().st_size or own.read_bytes() != signed.read_bytes():
        raise ReportError(f"the router session read {own}, which differs from the sign-off layout {signed}")


# Record text

def build_name(path):
    """The path from its last folder named build on, such as build/signoff/a0."""
    parts = Path(os.path.normpath(path)).parts
    if "build" not in parts:
        raise ReportError(f"{path} lies in no folder named build, so the record cannot name it by its place in the "
                          "build folder; give it as build/... or through a copy of a build folder")
    return Path(*parts[len(parts) - 1 - parts[::-1].index("build"):])


def record_names(arguments):
    if arguments.output.is_absolute():
        raise ReportError(f"-o {arguments.output} is an absolute path; give the record's path from the project's root")
    return {"run": build_name(arguments.run_folder), "paths": build_name(arguments.paths), "output": arguments.output}


def number_word(count):
    return WORDS[count] if count < len(WORDS) else str(count)


def counted(count, singular, plural):
    return f"{number_word(count).capitalize()} {singular if count == 1 else plural}"


def span(values, digits=None):
    text = (lambda value: f"{value:.{digits}f}") if digits is not None else str
    low, high = text(min(values)), text(max(values))
    return low if low == high else f"{low} to {high}"


def literal(name):
    return f"``{name}``"


def wrap(text, width=78):
    lines, current = [], ""
    for word in text.split():
        if current and len(current) + 1 + len(word) > width:
            lines.append(current)
            current = word
        else:
            current = f"{current} {word}" if current else word
    return lines + ([current] if current else []) + [""]


def heading(text):
    return [text, "-" * len(text), ""]


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def path_table(rows):
    body = []
    for row in rows:
        item = row.item
        skew = "n/a" if item.skew is None else f"{item.skew:+.2f}"
        body.append([row.kind, literal(row.endpoint.start), literal(row.endpoint.end), f"{row.endpoint.slack:+.3f}",
                     str(item.cells), f"{item.wire:.3f} ({item.wire_share:.0%})", skew, row.limit])
    return list_table(["Kind", "Start", "End", "Slack (ns)", "Cells", "Net delay (ns)", "Skew (ns)", "Limit"], body)


def limit_sentences(rows, side, period, clock):
    groups = {}
    for row in rows:
        groups.setdefault(row.limit.split(" (")[0], []).append(row)
    sentences = []
    for name, members in sorted(groups.items(), key=lambda entry: -len(entry[1])):
        count = len(members)
        subject = f"{counted(count, 'path', 'paths')} {'is' if count == 1 else 'are'}"
        cells = span([row.item.cells for row in members])
        if name == "SRAM clock-to-Q":
            delays = [row.item.first_arc for row in members]
            sentences.append(f"{counted(count, 'starts', 'start')} at an SRAM output, whose clock-to-output delay of "
                             f"{span(delays, 2)} ns takes up to {max(delays) / period:.0%} of the {period:g} ns "
                             f"{clock} period, with {cells} {plural(cells)} behind it.")
        elif name == "logic depth" and side == "max":
            sentences.append(f"{subject} limited by logic depth, with {cells} {plural(cells)}.")
        elif name == "logic depth":
            sentences.append(f"{subject} short, with {cells} {plural(cells)} and no large skew or wire delay.")
            srams = [row for row in members if row.kind.endswith("to SRAM") and row.item.check is not None]
            if srams:
                share = "All" if len(srams) == count else number_word(len(srams)).capitalize()
                sentences.append(f"{share} of them end at SRAM inputs, which ask "
                                 f"{span([row.item.check for row in srams], 2)} ns of hold at this corner.")
        elif name == "wire":
            shares = [row.item.wire_share for row in members]
            sentences.append(f"{subject} limited by wires, which take up to {max(shares):.0%} of the path delay.")
        else:
            skews = [abs(row.item.skew) for row in members]
            word = "earlier" if side == "max" else "later"
            sentences.append(f"{subject} limited by clock skew, the capture clock arriving up to "
                             f"{max(skews):.2f} ns {word} than the launch clock.")
    return sentences


def write_record(arguments, figures, names):
    slow, fast = figures["slow"], figures["fast"]
    setup_rows, hold_rows = figures["setup"], figures["hold"]
    timing = names["run"] / "timing" / MODE
    period = slow.periods.get("clk")
    if period is None:
        raise ReportError(f"{slow.folder / 'sta.tsv'} has no clock clk")
    lines = []
    name = f"{arguments.record}: worst timing paths of {arguments.run}'s layout"
    lines += ["=" * len(name), name, "=" * len(name), ""]

    # What limits the design
    worst_setup = min(endpoint.slack for endpoint in slow.slacks("max", SETUP_ROLES))
    worst_hold = min(endpoint.slack for endpoint in fast.slacks("min", HOLD_ROLES))
    setup_slacks = [row.endpoint.slack for row in setup_rows]
    hold_slacks = [row.endpoint.slack for row in hold_rows]
    worst_path = min(setup_rows, key=lambda row: row.endpoint.slack)
    worst_hold_path = min(hold_rows, key=lambda row: row.endpoint.slack)
    verdict = "meets" if min(worst_setup, worst_hold) >= 0 else "misses"
    text = [f"The final layout of {arguments.run} (commit {arguments.commit}) {verdict} timing in mode {MODE} with a "
            f"worst setup slack of {worst_setup:+.3f} ns at the slow corner and a worst hold slack of "
            f"{worst_hold:+.3f} ns at the fast corner. The ten worst setup paths lie between "
            f"{min(setup_slacks):+.3f} and {max(setup_slacks):+.3f} ns, and the worst of them runs from "
            f"{literal(worst_path.endpoint.start)} to {literal(worst_path.endpoint.end)} through "
            f"{worst_path.item.cells} {plural(worst_path.item.cells)}."]
    text += limit_sentences(setup_rows, "max", period, "clk")
    text.append(f"The ten worst hold paths lie between {min(hold_slacks):+.3f} and {max(hold_slacks):+.3f} ns, "
                f"and the worst of them ends at {literal(worst_hold_path.endpoint.end)}.")
    text += limit_sentences(hold_rows, "min", period, "clk")
    lines += wrap(" ".join(text))

    lines += heading("Setup at the slow corner")
    lines += path_table(setup_rows)
    lines += heading("Hold at the fast corner")
    lines += path_table(hold_rows)

    # Clock-gate enables
    enables = figures["enables"]
    lines += heading("Clock-gate enables")
    gates = " and ".join(literal(gate) for gate, _, _, _, _ in enables)
    text = f"The enables of {gates} are timed at the GATE pin of each {GATE_MASTER} against its CLK pin."
    if all(own.cells == 0 for _, _, _, _, own in enables):
        text += " Each comes straight from a register, with no cell between, so it has a single path."
    ahead = [-own.skew for _, _, _, _, own in enables if own.skew is not None]
    if ahead and min(ahead) > 0:
        text += (f" The gates sit near the root of the clock tree, so their clock arrives {span(ahead, 2)} ns "
                 "ahead of the launching register's at the slow corner (router's figure).")
    lines += wrap(text)
    body = [[literal(f"{gate}.u_icg/GATE"), literal(net), literal(setup.start), f"{setup.slack:+.3f}",
             f"{hold.slack:+.3f}"] for gate, net, setup, hold, _ in enables]
    lines += list_table(["Enable pin", "RTL net", "Start", "Setup, slow (ns)", "Hold, fast (ns)"], body)

    # Fan-out of the watched net
    through, fanout, fanout_worst = figures["net"]
    lines += heading(f"Fan-out of {WATCHED_NET.split('.')[-1]}")
    lines += wrap(
        f"B0 adds logic behind {literal(WATCHED_NET)}, which reaches {number_word(len(fanout))} endpoints. The worst "
        f"setup path through the net runs from {literal(through.start_pin)} to {literal(through.end_pin)} through "
        f"{through.cells} {plural(through.cells)} with {through.slack:+.3f} ns in the router's session. Sign-off's worst slack at "
        f"these endpoints, over every path into them, is {fanout_worst.slack:+.3f} ns (at "
        f"{literal(fanout_worst.end)}).")

    # Sources
    shown = figures["shown"]
    if shown["setup.rpt"] == shown["hold.rpt"]:
        reports = f"(setup.rpt and hold.rpt) hold only the {number_word(shown['setup.rpt'])} worst paths"
    else:
        reports = (f"hold only the {number_word(shown['setup.rpt'])} (setup.rpt) and "
                   f"{number_word(shown['hold.rpt'])} (hold.rpt) worst paths")
    lines += heading("Sources")
    lines += wrap(
        "Slack, start and end of the listed paths and of the enables come from sign-off's timing facts "
        f"({literal(timing / SLOW / 'sta.tsv')} and {literal(timing / FAST / 'sta.tsv')}), which hold the worst "
        "path of each endpoint only, so a second path into the same endpoint is never listed. Sign-off's path "
        f"reports {reports} of each path group, and their cell delays include the wire ahead of each cell, so no "
        "figure here comes from them.")
    lines += wrap(
        f"Cells, net delay and skew come from a router session on the same layout ({literal('flow/report_paths.tcl')}), "
        "which reads the flow's extraction instead of sign-off's. Its slack on the listed paths lies within "
        f"{figures['agreement']:.3f} ns of sign-off's. Net delay is the sum of the wire delays on the data path, "
        "and skew is the capture clock's latency less the launch clock's. A path is limited by SRAM clock-to-Q "
        f"where that arc takes at least {SRAM_CLOCK_TO_Q_SHARE:.0%} of the data path delay, else by clock skew "
        f"where the skew works against the check by at least {SKEW_SHARE:.0%} of that delay, else by wire where "
        f"the net delay is at least {WIRE_SHARE:.0%} of it, and else by logic depth. The path through "
        f"{WATCHED_NET.split('.')[-1]} is the router's figure alone, because sign-off reports no path through a "
        "net.")
    recovery = min(endpoint.slack for endpoint in slow.slacks("max", {"recovery"}))
    removal = min(endpoint.slack for endpoint in fast.slacks("min", {"removal"}))
    lines += wrap(f"Not listed: the resets' recovery (worst {recovery:+.3f} ns) and removal (worst {removal:+.3f} ns) "
                  "checks, mode shift and the typical corner.")
    lines += wrap("This record is written by ``scripts/worst_paths.py`` from the sign-off folder and the reports "
                  "that the router writes with ``flow/report_paths.tcl``, which runs like a stage script with "
                  "``PATHS_OUT`` naming its report folder:")
    lines += ["::", "",
              f"   python3 scripts/worst_paths.py {names['run']} --paths {names['paths']} \\",
              f"       --record {arguments.record} --run {arguments.run} --commit {arguments.commit} \\",
              f"       -o {names['output']}"]
    return "\n".join(lines).rstrip() + "\n"


def gather(arguments):
    timing = arguments.run_folder / "timing" / MODE
    slow = read_facts(timing / SLOW)
    fast = read_facts(timing / FAST)
    for facts, side, roles in ((slow, "max", {"recovery"}), (fast, "min", {"removal"})):
        if not facts.slacks(side, roles):
            raise ReportError(f"{facts.folder / 'sta.tsv'} holds no {next(iter(roles))} slack")
    say(f"checking that the router session read the layout of {arguments.run_folder}")
    same_layout(arguments.run_folder, arguments.paths)

    # Count what sign-off's path reports hold
    shown = {}
    for corner, file in ((SLOW, "setup.rpt"), (FAST, "hold.rpt")):
        say(f"reading {timing / corner / file}")
        groups = {}
        for path in read_paths(timing / corner / file):
            groups[path.group] = groups.get(path.group, 0) + 1
        shown[file] = max(groups.values())

    # Pair sign-off's worst endpoints with the router's paths
    own = {}
    for name, (file, check, corner) in OWN_REPORTS.items():
        say(f"reading {arguments.paths / file}")
        own[name] = read_details(arguments.paths / file, check, corner)
    setup_rows = listed(slow, "max", SETUP_ROLES, own["setup"], arguments.paths / OWN_REPORTS["setup"][0])
    hold_rows = listed(fast, "min", HOLD_ROLES, own["hold"], arguments.paths / OWN_REPORTS["hold"][0])
    agreement = max(abs(row.item.slack - row.endpoint.slack) for row in setup_rows + hold_rows)

    # Find the enables
    enables = []
    for gate, net in ENABLES:
        pin = f"{gate}.u_icg/GATE"
        if point_kind(slow, pin, True) != "gate":
            raise ReportError(f"{pin} is not on a {GATE_MASTER}")
        setup = endpoint_at(slow, "max", SETUP_ROLES, pin)
        hold = endpoint_at(fast, "min", HOLD_ROLES, pin)
        matching = [item for item in own["enable setup"].values() if item.end_pin == pin]
        if len(matching) != 1:
            raise ReportError(f"{arguments.paths / OWN_REPORTS['enable setup'][0]} has no single path to {pin}")
        enables.append((gate, net, setup, hold, matching[0]))

    # Find the watched net's fan-out
    through = list(own["net"].values())
    if len(through) != 1:
        raise ReportError(f"{arguments.paths / OWN_REPORTS['net'][0]} holds {len(through)} paths, not one")
    fanout_file = arguments.paths / "net_fanout.txt"
    if not fanout_file.is_file():
        raise ReportError(f"no {fanout_file}")
    fanout = [line.strip() for line in fanout_file.read_text().splitlines() if line.strip()]
    if not fanout:
        raise ReportError(f"{fanout_file} lists no endpoint")
    fanout_worst = min((endpoint_at(slow, "max", SETUP_ROLES, pin) for pin in fanout),
                       key=lambda endpoint: endpoint.slack)

    return {"slow": slow, "fast": fast, "setup": setup_rows, "hold": hold_rows, "agreement": agreement,
            "shown": shown, "enables": enables, "net": (through[0], fanout, fanout_worst)}


def main():
    parser = argparse.ArgumentParser(description="Write the worst-paths record of a sign-off run.")
    parser.add_argument("run_folder", type=Path, help="sign-off run folder in a build folder, such as build/signoff/a0")
    parser.add_argument("--paths", type=Path, required=True, help="report folder of flow/report_paths.tcl")
    parser.add_argument("--record", required=True, help="name of the record, such as r10")
    parser.add_argument("--run", required=True, help="run that built the layout, such as r08")
    parser.add_argument("--commit", required=True, help="commit of that run")
    parser.add_argument("-o", "--output", type=Path, required=True)
    arguments = parser.parse_args()

    try:
        names = record_names(arguments)
        figures = gather(arguments)
        record = write_record(arguments, figures, names)
    except ReportError as error:
        say(str(error))
        say("FAIL")
        return 1

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(record)
    say(f"worst setup {min(row.endpoint.slack for row in figures['setup']):+.3f} ns, "
        f"worst hold {min(row.endpoint.slack for row in figures['hold']):+.3f} ns")
    say(f"wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
