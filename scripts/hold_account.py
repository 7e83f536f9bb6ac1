#!/usr/bin/env python3
"""Hold account of the compact and the release 1.0 databases (runs/hold_tables.rst)

python3 scripts/hold_account.py --compact-final DIR --compact-cts DIR --frozen-final DIR \
    --frozen-cts DIR > runs/hold_tables.rst

Each DIR is a folder written by scripts/hold_dump.tcl (make hold). The script reads the timer's
worst hold path at FF into every register and SRAM data input, every output and every scan input,
the clock arrival of every register and SRAM, and the netlist. It stops with a message on a
missing file, an unread path or a path whose clock pins it cannot find.
"""

import argparse
import collections
import re
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from area_account import InputError, hold_analysis, kit_settings, prose, read_lefs, read_netlist, table  # noqa: E402

PIN_LINE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)\s*$")
VALUE_LINE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(clock uncertainty|clock reconvergence pessimism|"
                        r"library hold time|output external delay|input external delay)\s*$")
SLACK_LINE = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)\s*$")
HOLD_BUFFER = re.compile(r"^hold\d+/")
SKEW_BINS = [(-1e9, 0.0, "capture earlier"), (0.0, 10.0, "0 to 10 ps"), (10.0, 20.0, "10 to 20 ps"),
             (20.0, 30.0, "20 to 30 ps"), (30.0, 40.0, "30 to 40 ps"), (40.0, 60.0, "40 to 60 ps"),
             (60.0, 1e9, "60 ps or more")]
# The flow's hold margin and the constraints' hold uncertainty, ps
HOLD_MARGIN = 5.0
HOLD_UNCERTAINTY = 8.0


def fail(message):
    sys.exit(f"hold_account: {message}")


class Path_:
    __slots__ = ("start", "start_kind", "end", "end_kind", "end_pin", "clock", "launch", "launch_leaf",
                 "ctoq", "capture", "capture_leaf", "uncertainty", "crpr", "hold_time", "slack", "holds",
                 "start_pin", "launch_path", "capture_path", "hold_delay")


def kind_of(text):
    if "input port" in text:
        return "port"
    if "output port" in text:
        return "port"
    if "flip-flop" in text:
        return "register"
    return None


def parse_report(path, macros):
    """Worst hold paths {end pin: Path_}"""
    if not path.is_file():
        fail(f"{path} is missing")
    text = path.read_text()
    if not text.rstrip().endswith("end of report"):
        fail(f"{path} has no closing line: the report was cut")
    text = text.rstrip()[:-len("end of report")]
    blocks = [b for b in re.split(r"\n(?=Startpoint: )", text) if b.startswith("Startpoint: ")]
    if not blocks:
        fail(f"no path in {path}")
    found = {}
    for block in blocks:
        lines = block.splitlines()
        item = Path_()
        head = re.match(r"^Startpoint: (\S+)(?: \((.+)\))?$", lines[0])
        if not head:
            fail(f"{path}: cannot read {lines[0]}")
        item.start = head.group(1)
        index = 1
        start_text = head.group(2)
        if start_text is None:
            start_text = lines[1].strip()
            index = 2
        end = re.match(r"^Endpoint: (\S+)(?: \((.+)\))?$", lines[index])
        if not end:
            fail(f"{path}: cannot read {lines[index]} after {lines[0]}")
        item.end = end.group(1)
        end_text = end.group(2) if end.group(2) is not None else lines[index + 1].strip()
        clock = re.search(r"clocked by (\w+)", end_text)
        if not clock or kind_of(start_text) is None or kind_of(end_text) is None:
            fail(f"{path}: cannot read the kinds of the path from {item.start} to {item.end}")
        item.clock = clock.group(1)
        item.start_kind = "SRAM" if item.start in macros else kind_of(start_text)
        item.end_kind = "SRAM" if item.end in macros else kind_of(end_text)
        arrival_at = next((n for n, line in enumerate(lines) if line.strip().endswith("data arrival time")), None)
        required_at = next((n for n, line in enumerate(lines) if line.strip().endswith("data required time")), None)
        if arrival_at is None or required_at is None or required_at < arrival_at:
            fail(f"{path}: no arrival or required time in the path to {item.end}")
        launch_lines = lines[index:arrival_at]
        capture_lines = lines[arrival_at + 1:required_at + 1]

        item.launch = item.launch_leaf = item.ctoq = None
        item.launch_path = item.capture_path = None
        pins = [(n, PIN_LINE.match(line)) for n, line in enumerate(launch_lines)]
        pins = [(n, m) for n, m in pins if m]
        if not pins:
            fail(f"{path}: no pin in the path to {item.end}")
        for position, (n, match) in enumerate(pins):
            if re.search(r"/(CLK|clk)$", match.group(3)) and position + 1 < len(pins):
                item.launch = float(match.group(2))
                item.launch_leaf = pins[position - 1][1].group(3).rsplit("/", 1)[0] if position else "-"
                item.ctoq = float(pins[position + 1][1].group(1))
                item.start_pin = match.group(3)
                item.launch_path = [(m.group(3), float(m.group(2))) for _, m in pins[:position + 1]]
                data_pins = pins[position + 1:]
                break
        else:
            if item.start_kind != "port":
                fail(f"{path}: no launch clock pin in the path to {item.end}")
            start = next((k for k, (n, m) in enumerate(pins) if m.group(4) == "in"), None)
            if start is None:
                fail(f"{path}: no input pin in the path from {item.start}")
            data_pins = pins[start:]
            item.start_pin = item.start
        item.end_pin = data_pins[-1][1].group(3)
        item.holds = sorted({m.group(3).split("/")[0] for n, m in data_pins if HOLD_BUFFER.match(m.group(3))})
        item.hold_delay = sum(float(m.group(1)) for n, m in data_pins if HOLD_BUFFER.match(m.group(3)))

        item.capture = item.capture_leaf = None
        item.uncertainty = item.crpr = item.hold_time = 0.0
        capture_pins = [PIN_LINE.match(line) for line in capture_lines]
        capture_pins = [m for m in capture_pins if m]
        for position, match in enumerate(capture_pins):
            if re.search(r"/(CLK|clk)$", match.group(3)):
                item.capture = float(match.group(2))
                item.capture_path = [(m.group(3), float(m.group(2))) for m in capture_pins[:position + 1]]
                item.capture_leaf = capture_pins[position - 1].group(3).rsplit("/", 1)[0] if position else "-"
        for line in capture_lines:
            value = VALUE_LINE.match(line)
            if value:
                name = value.group(3)
                if name == "clock uncertainty":
                    item.uncertainty = float(value.group(1))
                elif name == "clock reconvergence pessimism":
                    item.crpr = float(value.group(1))
                elif name == "library hold time":
                    item.hold_time = float(value.group(1))
        if item.capture is None and item.end_kind != "port":
            fail(f"{path}: no capture clock pin in the path to {item.end}")
        slack = [SLACK_LINE.match(line) for line in lines]
        slack = [m for m in slack if m]
        if len(slack) != 1:
            fail(f"{path}: no slack in the path to {item.end}")
        item.slack = float(slack[0].group(1))
        if item.end_pin in found:
            fail(f"{path}: two paths to {item.end_pin}")
        found[item.end_pin] = item
    return found


def read_clock_pins(path):
    """{instance: (master, x, y, clock net, early, late)}"""
    if not path.is_file():
        fail(f"{path} is missing")
    pins = {}
    with path.open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "master", "x_um", "y_um", "clock_net", "early_ps", "late_ps"]:
            fail(f"{path}: unexpected header")
        for number, line in enumerate(handle, 2):
            words = line.rstrip("\n").split("\t")
            if len(words) != 7:
                fail(f"{path}:{number}: cannot parse")
            name, master, x, y, net, early, late = words
            # Spare flops have their clock pins tied low until a fix uses them
            if name.startswith("spare_") and net.endswith("_zero"):
                continue
            if early == "-" or late == "-":
                fail(f"{path}:{number}: {name} has no clock arrival")
            pins[name.replace("\\", "")] = (master, float(x), float(y), net, float(early), float(late))
    return pins


def read_summary(folder):
    path = folder / "summary.txt"
    if not path.is_file():
        fail(f"{path} is missing")
    text = path.read_text()
    found = re.search(r"^hold buffers (\d+)$", text, re.M)
    if not found:
        fail(f"{path}: no hold buffer count")
    return text, int(found.group(1))


class Database:
    def __init__(self, folder, label, masters):
        self.folder = Path(folder)
        self.label = label
        self.summary, self.hold_count = read_summary(self.folder)
        self.ports, self.instances = read_netlist(self.folder / "netlist.v")
        self.macros = {name for name, (master, _) in self.instances.items() if masters[master]["class"].startswith("BLOCK")}
        self.clock_pins = read_clock_pins(self.folder / "clock_pins.tsv")
        self.func = parse_report(self.folder / "hold_func_ff.txt", self.macros)
        self.func_ss = parse_report(self.folder / "hold_func_ss.txt", self.macros)
        self.scan = parse_report(self.folder / "hold_scan_ff.txt", self.macros)
        self.scan_ss = parse_report(self.folder / "hold_scan_ss.txt", self.macros)
        self.holds, self.ends, self.hops, self.leaf = hold_analysis(self.ports, self.instances, masters)
        if len(self.holds) != self.hold_count:
            fail(f"{self.folder}: {len(self.holds)} hold buffers in the netlist, {self.hold_count} in the summary")
        self.on_hop = set()
        for _, _, buffers in self.hops:
            self.on_hop.update(name for name in buffers if name in set(self.holds))
        self.functional = set(self.holds) - self.on_hop


def number(value):
    return f"{value:,}"


def ps(value):
    return "n/a" if value is None else f"{value:+.1f}" if value < 0 else f"{value:.1f}"


def median(values):
    return statistics.median(values) if values else None


def leaf_kind(leaf, instances):
    """What drives a register's clock pin"""
    if leaf in (None, "-"):
        return "none"
    if leaf.startswith("port_clock_"):
        return "delayed port leaf"
    if leaf.startswith("sram_clock_"):
        return "SRAM clock buffer"
    master = instances.get(leaf, ("",))[0]
    if master.startswith("ICG"):
        return "clock gate"
    if re.search(r"_clk_?$", leaf) or re.search(r"_clk$", leaf):
        return "ungated leaf"
    return "gated leaf"


def group_name(item):
    return f"{item.start_kind} to {item.end_kind}, {item.clock}"


def functional_table(db, other):
    """Functional hold buffers by path group, with clock arrivals at FF, against the other database"""
    rows = []
    groups = collections.OrderedDict()
    for item in db.func.values():
        groups.setdefault(group_name(item), []).append(item)
    total_holds = set()
    for name in sorted(groups, key=lambda g: -len({h for i in groups[g] for h in i.holds if h in db.functional})):
        items = groups[name]
        buffered = [i for i in items if any(h in db.functional for h in i.holds)]
        holds = {h for i in buffered for h in i.holds if h in db.functional}
        total_holds |= holds
        other_items = [i for i in other.func.values() if group_name(i) == name]
        other_buffered = [i for i in other_items if any(h in other.functional for h in i.holds)]
        other_holds = {h for i in other_buffered for h in i.holds if h in other.functional}
        if not holds and not other_holds:
            continue
        needing = 0
        for i in buffered:
            at_ss = db.func_ss.get(i.end_pin)
            if at_ss is None:
                fail(f"{db.folder}: no SS path to {i.end_pin}")
            if i.slack - i.hold_delay < HOLD_MARGIN or at_ss.slack - at_ss.hold_delay < HOLD_MARGIN:
                needing += 1
        launch = median([i.launch for i in buffered if i.launch is not None])
        capture = median([i.capture for i in buffered if i.capture is not None])
        skew = median([i.capture - i.launch for i in buffered if i.launch is not None and i.capture is not None])
        other_skew = median([i.capture - i.launch for i in other_buffered if i.launch is not None and i.capture is not None])
        rows.append([name, f"{number(len(items))}", f"{number(len(buffered))} / {number(len(holds))}", number(needing),
                     ps(launch), ps(capture), ps(skew),
                     f"{number(len(other_buffered))} / {number(len(other_holds))}", ps(other_skew)])
    return rows, total_holds


def leaf_table(db):
    """Functional hold-buffered paths by what drives the launch and capture clock pins"""
    counts = collections.Counter()
    holds = collections.defaultdict(set)
    skews = collections.defaultdict(list)
    for item in db.func.values():
        own = [h for h in item.holds if h in db.functional]
        if not own:
            continue
        key = (leaf_kind(item.launch_leaf, db.instances), leaf_kind(item.capture_leaf, db.instances))
        counts[key] += 1
        holds[key].update(own)
        if item.launch is not None and item.capture is not None:
            skews[key].append(item.capture - item.launch)
    return [[f"{a} to {b}", number(counts[(a, b)]), number(len(holds[(a, b)])), ps(median(skews[(a, b)])),
             ps(max(skews[(a, b)]) if skews[(a, b)] else None)]
            for (a, b) in sorted(counts, key=lambda k: -len(holds[k]))]


def same_paths(db, other):
    """Endpoints buffered in db, read in the other database under the same name"""
    buffered = [i for i in db.func.values() if any(h in db.functional for h in i.holds)]
    matched = [(i, other.func[i.end_pin]) for i in buffered if i.end_pin in other.func]
    rows = collections.Counter()
    deltas = collections.defaultdict(list)
    for mine, theirs in matched:
        key = "buffered there too" if any(h in other.functional for h in theirs.holds) else "not buffered there"
        rows[key] += 1
        if None not in (mine.launch, mine.capture, theirs.launch, theirs.capture):
            deltas[key].append((mine.capture - mine.launch) - (theirs.capture - theirs.launch))
    return len(buffered), len(matched), [[key, number(rows[key]), ps(median(deltas[key]))] for key in sorted(rows)]


def need_table(db):
    """Buffered hops and paths by the corner at which they would miss the flow's margin without
    their hold buffers: the timer's slack less the delay of the hold buffers on the path"""
    rows = []
    for title, at_ff, at_ss, own in (("scan hops", db.scan, db.scan_ss, db.on_hop),
                                     ("functional paths", db.func, db.func_ss, db.functional)):
        counts = collections.Counter()
        spare = set()
        kept = set()
        for pin, item in at_ff.items():
            holds = [h for h in item.holds if h in own]
            if not holds:
                continue
            other = at_ss.get(pin)
            if other is None:
                fail(f"{db.folder}: no SS path to {pin}")
            ff = item.slack - item.hold_delay < HOLD_MARGIN
            ss = other.slack - other.hold_delay < HOLD_MARGIN
            key = "both" if ff and ss else "FF" if ff else "SS" if ss else "neither"
            counts[key] += 1
            (spare if key == "neither" else kept).update(holds)
        spare -= kept
        total = sum(counts.values())
        rows.append([f"{db.label}: {title}", number(total), number(counts["FF"]), number(counts["SS"]),
                     number(counts["both"]), number(counts["neither"]), number(len(spare))])
    return rows


def credit_row(db):
    """Scan hops that meet the margin without their buffers: the reconvergence credit at FF, and how
    many would miss the margin without it"""
    credits = []
    without = 0
    for source, sink, buffers in db.hops:
        if source is None or not any(b in db.on_hop for b in buffers):
            continue
        ff = db.scan[f"{sink}/SI"]
        ss = db.scan_ss[f"{sink}/SI"]
        if ff.slack - ff.hold_delay < HOLD_MARGIN or ss.slack - ss.hold_delay < HOLD_MARGIN:
            continue
        credits.append(-ff.crpr)
        if ff.slack - ff.hold_delay + ff.crpr < HOLD_MARGIN or ss.slack - ss.hold_delay + ss.crpr < HOLD_MARGIN:
            without += 1
    return [db.label, number(len(credits)), ps(median(credits)), number(without)]


def skew_bin(value):
    for low, high, name in SKEW_BINS:
        if low <= value < high:
            return name
    fail(f"skew {value} outside every bin")


def hop_table(db):
    """Scan hops between flops by the skew of capture over launch clock at FF"""
    rows = collections.OrderedDict((name, [0, 0, 0]) for _, _, name in SKEW_BINS)
    same_leaf = [0, 0, 0]
    port = [0, 0, 0]
    for source, sink, buffers in db.hops:
        holds = [b for b in buffers if b in db.on_hop]
        if source is None:
            entry = port
        elif db.leaf(source) == db.leaf(sink):
            entry = same_leaf
        else:
            item = db.scan.get(f"{sink}/SI")
            if item is None or item.launch is None or item.capture is None:
                fail(f"{db.folder}: no timed hop into {sink}/SI")
            entry = rows[skew_bin(item.capture - item.launch)]
        entry[0] += 1
        entry[1] += bool(holds)
        entry[2] += len(holds)
    table_rows = [["same leaf"] + [number(v) for v in same_leaf]]
    table_rows += [[f"other leaf, {name}"] + [number(v) for v in entry] for name, entry in rows.items()]
    table_rows += [["from a scan_in port"] + [number(v) for v in port]]
    totals = [sum(e[k] for e in list(rows.values()) + [same_leaf, port]) for k in range(3)]
    table_rows += [["all hops"] + [number(v) for v in totals]]
    return table_rows


# Chain order by clock arrival bands

def chains_of(db):
    """Chains as lists of flops from the scan_in port, from the netlist's hops"""
    following = {}
    heads = []
    for source, sink, _ in db.hops:
        if source is None:
            heads.append(sink)
        else:
            if source in following:
                fail(f"{db.folder}: {source} drives two scan inputs")
            following[source] = sink
    chains = []
    for head in heads:
        chain = [head]
        while chain[-1] in following:
            chain.append(following[chain[-1]])
            if len(chain) > len(db.hops):
                fail(f"{db.folder}: a chain loops")
        chains.append(chain)
    if sum(len(c) for c in chains) != len(db.hops):
        fail(f"{db.folder}: the chains hold {sum(len(c) for c in chains)} flops, the hops {len(db.hops)}")
    return chains


def mid(db, flop):
    entry = db.clock_pins[flop]
    return (entry[4] + entry[5]) / 2


def place(db, flop):
    entry = db.clock_pins[flop]
    return entry[1], entry[2]


class Clocks:
    """Every flop's early (launch) and late (capture) clock path from the scan hops' worst hold paths
    at FF. A flop that launches no hop (a chain's last) takes its late path scaled by the constraints'
    derates (0.95 early, 1.05 late) below the clock port."""

    def __init__(self, report):
        self.early = {}
        self.late = {}
        self.ctoq = {}
        self.hold_time = {}
        for item in report.values():
            sink = item.end_pin.rsplit("/", 1)[0]
            self.late[sink] = dict(item.capture_path)
            self.late_order = item.capture_path
            self.hold_time[sink] = item.hold_time
            if item.start_kind == "register":
                self.early[item.start] = dict(item.launch_path)
                self.ctoq[item.start] = item.ctoq
        roots = {}
        for path in self.early.values():
            pin, time = next(iter(path.items()))
            roots[pin] = time
        self.derived = 0
        for flop, path in self.late.items():
            if flop in self.early:
                continue
            root_pin, base = next(iter(path.items()))
            if root_pin not in roots:
                fail(f"no early clock path starts at {root_pin}, the clock of {flop}")
            self.early[flop] = {pin: roots[root_pin] + (time - base) * 0.95 / 1.05 for pin, time in path.items()}
            self.derived += 1
        self.floor = min(self.ctoq.values())
        self.pin_of = {}
        for flop, path in self.late.items():
            self.pin_of[flop] = list(path)[-1]

    def crpr(self, launch, capture):
        """Late less early arrival at the last pin that both clock paths share"""
        early = self.early[launch]
        late = self.late[capture]
        common = None
        for pin in late:
            if pin in early:
                common = pin
        if common is None:
            return 0.0
        return late[common] - early[common]

    def skew(self, launch, capture):
        """Capture clock (late, less the reconvergence credit) against launch clock (early)"""
        return (self.late[capture][self.pin_of[capture]] - self.crpr(launch, capture)
                - self.early[launch][self.pin_of[launch]])

    def slack(self, launch, capture):
        """Hold slack of an unbuffered hop with no wire delay"""
        return (self.ctoq.get(launch, self.floor) - self.skew(launch, capture)
                - HOLD_UNCERTAINTY - self.hold_time[capture])


def serpentine(items, strip_um=20.0):
    """Order (leaf, x, y) items in columns of strip_um, north and south in turn"""
    columns = collections.defaultdict(list)
    for item in items:
        columns[int(item[1] // strip_um)].append(item)
    order = []
    for index, column in enumerate(sorted(columns)):
        order += sorted(columns[column], key=lambda i: i[2], reverse=bool(index % 2))
    return order


def banded_order(db, chain, width):
    """The chain's leaves in bands of clock arrival, latest band first; each band's leaves in a
    serpentine over the chain's area, each leaf's flops together"""
    leaves = collections.OrderedDict()
    for flop in chain:
        leaves.setdefault(db.leaf(flop), []).append(flop)
    records = []
    for leaf, flops in leaves.items():
        arrival = max(mid(db, f) for f in flops)
        x = statistics.mean(place(db, f)[0] for f in flops)
        y = statistics.mean(place(db, f)[1] for f in flops)
        records.append((leaf, x, y, arrival))
    top = max(r[3] for r in records)
    bands = collections.defaultdict(list)
    for record in records:
        bands[int((top - record[3]) // width)].append(record)
    order = []
    for band in sorted(bands):
        for leaf, x, y in [(r[0], r[1], r[2]) for r in serpentine(bands[band])]:
            order += sorted(leaves[leaf], key=lambda f: place(db, f))
    return order


def wire(db, order):
    total = 0.0
    for a, b in zip(order, order[1:]):
        (xa, ya), (xb, yb) = place(db, a), place(db, b)
        total += abs(xa - xb) + abs(ya - yb)
    return total


BAND_WIDTHS = (10.0, 5.0, 2.0)


def reorder_table(db):
    """Hops that break the rule and hops estimated to need a hold buffer, in the present order and
    in banded orders, with the chains' wire length"""
    chains = chains_of(db)
    clocks = Clocks(db.scan)
    clocks_ss = Clocks(db.scan_ss)

    def in_need(a, b):
        return min(clocks.slack(a, b), clocks_ss.slack(a, b)) < HOLD_MARGIN
    present_holds = 0
    present_buffered = 0
    calibration = collections.Counter()
    crpr_error = []
    slack_error = []
    for source, sink, buffers in db.hops:
        holds = [b for b in buffers if b in db.on_hop]
        present_holds += len(holds)
        present_buffered += bool(holds)
        if source is None:
            continue
        item = db.scan[f"{sink}/SI"]
        crpr_error.append(abs(clocks.crpr(source, sink) + item.crpr))
        need = in_need(source, sink)
        calibration[(need, bool(holds))] += 1
        if not buffers:
            slack_error.append(item.slack - clocks.slack(source, sink))
            other = db.scan_ss[f"{sink}/SI"]
            crpr_error.append(abs(clocks_ss.crpr(source, sink) + other.crpr))
    per_hop = present_holds / present_buffered if present_buffered else 0.0

    def score(orders):
        broken = needing = 0
        for order in orders:
            for a, b in zip(order, order[1:]):
                if clocks.skew(a, b) > clocks.ctoq.get(a, clocks.floor):
                    broken += 1
                if in_need(a, b):
                    needing += 1
        return broken, needing, sum(wire(db, order) for order in orders)

    rows = []
    present = score(chains)
    rows.append(["present order", number(present[0]), number(present[1]), number(present_holds),
                 f"{present[2] / 1000:,.1f}"])
    for width in BAND_WIDTHS:
        orders = [banded_order(db, chain, width) for chain in chains]
        for chain, order in zip(chains, orders):
            if sorted(chain) != sorted(order):
                fail("a banded order lost a flop")
        result = score(orders)
        estimate = round(result[1] * per_hop)
        rows.append([f"bands of {width:.0f} ps", number(result[0]), number(result[1]), f"about {number(estimate)}",
                     f"{result[2] / 1000:,.1f}"])
    facts = {
        "calibration": calibration, "per_hop": per_hop, "floor": clocks.floor, "derived": clocks.derived,
        "crpr_error": max(crpr_error) if crpr_error else 0.0,
        "slack_error": (min(slack_error), statistics.median(slack_error)) if slack_error else (0.0, 0.0),
    }
    return rows, facts


def compare(pairs):
    """Hold buffers, their need, the functional path groups and the scan hops of databases, each
    later one against the first that has the same wires (the label after its first comma)"""
    try:
        lefs, _ = kit_settings()
        masters = read_lefs(lefs)
        views = []
        for pair in pairs:
            label, _, folder = pair.partition("=")
            if not folder:
                fail(f"--compare takes LABEL=FOLDER, not {pair}")
            views.append(Database(folder, label, masters))
    except InputError as error:
        fail(str(error))
    out = [".. Generated by scripts/hold_account.py --compare (make hold-recovery, make hold-spares) from the folders of",
           "   scripts/hold_dump.tcl; do not edit.\n"]
    out.append(table(["Database", "Hold buffers", "On scan hops", "Functional", "Hops", "Hops between leaves"],
                     [[db.label, number(len(db.holds)), number(len(db.on_hop)), number(len(db.functional)),
                       number(len(db.hops)),
                       number(sum(1 for s, t, _ in db.hops if s is not None and db.leaf(s) != db.leaf(t)))]
                      for db in views]))
    out.append("")
    need_rows = []
    for db in views:
        need_rows += need_table(db)
    out.append(table(["Database and wires", "Buffered", "Need at FF only", "Need at SS only", "Need at both",
                      "Need at neither", "Buffers only on those"], need_rows))
    out.append("")
    for index, db in enumerate(views):
        same_wires = [v for v in views[:index] if v.label.partition(",")[2] == db.label.partition(",")[2]]
        if not db.func or not same_wires:
            continue
        base = same_wires[0]
        rows, _ = functional_table(db, base)
        out.append(f"Functional hold buffers by path group, {db.label} against {base.label}:\n")
        out.append(table(["Path group", "Paths", "Buffered paths / buffers", "Paths that need them",
                          "Launch clock", "Capture clock", "Skew", "Before: buffered paths / buffers",
                          "Skew before"], rows))
        out.append("")
    for db in views:
        if not db.scan:
            continue
        out.append(f"Scan hops by clock skew, {db.label}:\n")
        out.append(table(["Hop", "Hops", "With hold buffers", "Hold buffers"], hop_table(db)))
        out.append("")
    print("\n".join(out))


def main():
    if "--compare" in sys.argv[1:2]:
        compare(sys.argv[2:])
        return
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    for name in ("compact-cts", "compact-global", "compact-final", "frozen-cts", "frozen-global", "frozen-final"):
        parser.add_argument(f"--{name}", required=True)
    parser.add_argument("--probe-list", help="write the clock-tree database's buffered hops that meet the "
                        "margin at FF and SS without their buffers: SI pin and hold buffers, a line each")
    parser.add_argument("--probe-needed", help="write the clock-tree database's buffered hops that miss the "
                        "margin without their buffers, in the same form")
    args = parser.parse_args()
    try:
        lefs, _ = kit_settings()
        masters = read_lefs(lefs)
        compact_cts = Database(args.compact_cts, "compact, clock tree, estimated wires", masters)
        compact_global = Database(args.compact_global, "compact, routed, global-route wires", masters)
        compact = Database(args.compact_final, "compact, routed, extracted", masters)
        frozen_cts = Database(args.frozen_cts, "release 1.0, clock tree, estimated wires", masters)
        frozen_global = Database(args.frozen_global, "release 1.0, routed, global-route wires", masters)
        frozen = Database(args.frozen_final, "release 1.0, routed, extracted", masters)
        views = (compact_cts, compact_global, compact, frozen_cts, frozen_global, frozen)
    except InputError as error:
        fail(str(error))

    for path, met in ((args.probe_list, True), (args.probe_needed, False)):
        if not path:
            continue
        with open(path, "w") as handle:
            for source, sink, buffers in compact_cts.hops:
                holds = [b for b in buffers if b in compact_cts.on_hop]
                if not holds or source is None:
                    continue
                ff = compact_cts.scan[f"{sink}/SI"]
                ss = compact_cts.scan_ss[f"{sink}/SI"]
                if (ff.slack - ff.hold_delay >= HOLD_MARGIN and ss.slack - ss.hold_delay >= HOLD_MARGIN) == met:
                    handle.write(" ".join([f"{sink}/SI"] + holds) + "\n")

    out = []
    out.append(".. Generated by scripts/hold_account.py (make hold) from the folders of scripts/hold_dump.tcl;")
    out.append("   do not edit.\n")

    out.append("Hold buffers in each database\n" + "-" * 29 + "\n")
    out.append(table(["Database", "Hold buffers", "On scan hops", "Functional", "Hops", "Hops between leaves"],
                     [[db.label, number(len(db.holds)), number(len(db.on_hop)), number(len(db.functional)),
                       number(len(db.hops)),
                       number(sum(1 for s, t, _ in db.hops if s is not None and db.leaf(s) != db.leaf(t)))]
                      for db in (compact_cts, compact, frozen_cts, frozen)]))
    out.append("")

    out.append("What the hold buffers are for\n" + "-" * 29 + "\n")
    out.append(prose("A buffered hop or path is one whose worst hold path carries a hold buffer. Without its "
                     "hold buffers it is taken to have the timer's slack less the buffers' delay on that path "
                     f"(their load on the launching cell aside), and it needs them where that falls under "
                     f"the flow's margin of {HOLD_MARGIN:.0f} ps at FF, at SS, or at both.") + "\n")
    need_rows = []
    for db in views:
        need_rows += need_table(db)
    out.append(table(["Database and wires", "Buffered", "Need at FF only", "Need at SS only", "Need at both",
                      "Need at neither", "Buffers only on those"], need_rows))
    out.append("")

    out.append(prose("Scan hops that meet the margin without their buffers, with the clock reconvergence "
                     "credit on their worst hold path at FF (median) and the count that would miss the "
                     "margin at FF or SS without the credit.") + "\n")
    out.append(table(["Database and wires", "Hops", "Credit at FF, ps", "Would miss without it"],
                     [credit_row(db) for db in views]))
    out.append("")

    out.append("Functional hold buffers by path group\n" + "-" * 37 + "\n")
    out.append("Worst hold path at FF (func_ff) into every register and SRAM data input and every output of the\n"
               "routed databases. A path counts where a functional hold buffer lies on it; arrivals are the\n"
               "medians over those paths, in ps, with the clock derates of the constraints (early launch, late\n"
               "capture).\n")
    rows, _ = functional_table(compact, frozen)
    out.append(table(["Path group", "Paths", "Compact: buffered paths / buffers", "Paths that need them",
                      "Launch clock", "Capture clock",
                      "Skew", "Release 1.0: buffered paths / buffers", "Release 1.0 skew"], rows))
    out.append("")

    out.append("By what drives the launch and capture clock pins\n" + "-" * 48 + "\n")
    for db in (compact, frozen):
        out.append(f"{db.label}:\n")
        out.append(table(["Launch to capture clock driver", "Buffered paths", "Hold buffers", "Median skew",
                          "Largest skew"], leaf_table(db)))
        out.append("")

    buffered, matched, rows = same_paths(compact, frozen)
    out.append("The same endpoints in release 1.0\n" + "-" * 33 + "\n")
    out.append(f"Of the compact database's {number(buffered)} paths with a functional hold buffer, "
               f"{number(matched)} end on a pin of the same name in release 1.0's routed database. The skew "
               "change is the compact skew less release 1.0's, median in ps.\n")
    out.append(table(["In release 1.0", "Endpoints", "Skew change"], rows))
    out.append("")

    out.append("Scan hops by clock skew\n" + "-" * 23 + "\n")
    out.append("Skew is the capture clock arrival less the launch clock arrival on the hop's worst hold path\n"
               "at FF in shift mode (shift_ff).\n")
    for db in (compact, frozen):
        out.append(f"{db.label}:\n")
        out.append(table(["Hop", "Hops", "With hold buffers", "Hold buffers"], hop_table(db)))
        out.append("")

    out.append("Chain order by clock arrival\n" + "-" * 28 + "\n")
    for db in (compact_cts, compact, frozen_cts, frozen):
        rows, facts = reorder_table(db)
        cal = facts["calibration"]
        out.append(f"{db.label}:\n")
        out.append(prose(
            f"A hop breaks the rule where its capture clock (late, less the reconvergence credit) arrives "
            f"later than its launch clock (early) by more than the launching flop's clock-to-output at FF "
            f"(at least {facts['floor']:.1f} ps). A hop is estimated in need of a buffer where its hold "
            f"slack without buffers and without wire delay, at FF or at SS, with the hold uncertainty of "
            f"{HOLD_UNCERTAINTY:.0f} ps and the capturing flop's hold time, is under the flow's margin of "
            f"{HOLD_MARGIN:.0f} ps. The reconvergence credit, read from the two clock paths, is within "
            f"{facts['crpr_error']:.1f} ps of the timer's on every present hop at FF and on the unbuffered ones at SS; on hops without buffers the "
            f"timer's slack exceeds the estimate by {facts['slack_error'][0]:.1f} ps at least and "
            f"{facts['slack_error'][1]:.1f} ps in the median (the wire). On the present hops the estimate "
            f"calls {number(cal[(True, True)])} buffered hops in need, {number(cal[(False, True)])} buffered "
            f"hops not in need and {number(cal[(True, False)])} hops without a buffer in need. "
            f"{number(facts['derived'])} flops launch no hop, and their early clock path is scaled from the "
            f"late one. A buffered hop carries {facts['per_hop']:.2f} hold buffers now, which turns the "
            f"hops in need of an order into buffers. Each chain keeps its flops, a leaf's flops stay "
            f"together, and a band's leaves run in a serpentine of 20 um columns over the chain's area, "
            f"latest band first.") + "\n")
        out.append(table(["Order", "Hops over the rule", "Hops estimated in need", "Hold buffers on hops",
                          "Chain wire, mm"], rows))
        out.append("")
    print("\n".join(out))


if __name__ == "__main__":
    main()
