#!/usr/bin/env python3
"""Stand-alone SDCs of the routed block, written from the project's constraints."""

import argparse
import re
import sys
from pathlib import Path

HELPER_SOURCE = re.compile(r"^\s*source\s+\S*/signoff/sdc\.tcl\s*$")
AT_MEAN = re.compile(r"\[at_mean_arrival\s+([\w$]+)\]")
ASSIGN = re.compile(r"^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
PROPAGATED = re.compile(
    r"if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n"
    r"\s*set_propagated_clock \[all_clocks\]\n\}\n")
PORTS = re.compile(r"^\[get_ports\s+(?:\{([^}]*)\}|(\S+?))\]$")
REFERENCE = re.compile(r"^set\s+(\w+)\s+\[list\s+-clock\s+(\w+)(?:\s+-reference_pin\s+\[get_pins\s+\{([^}]*)\}\])?\]$")
DELAY = re.compile(r"^set_(input|output)_delay\s+(?:\{\*\}\$(\w+)|-clock\s+(\w+))\s+(?:-(max|min)\s+)?(-?[\d.]+)\s+(.+)$")
ARRIVAL = re.compile(r"^# reference (\w+) (\w+) early ([-\d.]+) late ([-\d.]+)$")
CORNERS = ("SS", "TT", "FF")


def fail(message):
    sys.exit(f"{Path(sys.argv[0]).name}: {message}")


def commands(text):
    """(first line, last line, command) of each command, joined over lines until its braces close."""
    start, depth, parts = None, 0, []
    for index, line in enumerate(text.splitlines()):
        if start is None:
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            start, depth, parts = index, 0, []
        parts.append(line.strip())
        depth += line.count("{") + line.count("[") - line.count("}") - line.count("]")
        if depth <= 0:
            yield start, index, " ".join(parts)
            start = None
    if start is not None:
        fail(f"unclosed command from line {start + 1}")


class Budgets:
    """Clocks, margins, port groups and port delays of a stand-alone SDC."""

    def __init__(self, text):
        self.periods, self.uncertainty, self.references = {}, {}, {}
        self.groups, self.delays, self.arrivals = {}, [], {}
        for line in text.splitlines():
            match = ARRIVAL.match(line)
            if match:
                clock, corner, early, late = match.groups()
                self.arrivals[(clock, corner)] = (float(early), float(late))
        for first, last, command in commands(text):
            words = command.split()
            if words[0] == "create_clock":
                self.periods[words[words.index("-name") + 1]] = float(words[words.index("-period") + 1])
            elif words[0] == "set_clock_uncertainty":
                value = float(next(word for word in words[1:] if not word.startswith("-")))
                for side, flag in (("max", "-setup"), ("min", "-hold")):
                    if flag in words or not {"-setup", "-hold"} & set(words):
                        self.uncertainty[side] = value
            elif REFERENCE.match(command):
                variable, clock, pin = REFERENCE.match(command).groups()
                self.references[variable] = (clock, pin)
            elif words[0] == "set" and PORTS.match(" ".join(words[2:])):
                self.groups[words[1]] = self.patterns(" ".join(words[2:]))
            elif DELAY.match(command):
                kind, variable, clock, side, value, target = DELAY.match(command).groups()
                if variable:
                    if variable not in self.references:
                        fail(f"line {first + 1}: ${variable} is no clock reference")
                    clock = self.references[variable][0]
                if target.startswith("$"):
                    name, patterns = target[1:], self.groups[target[1:]]
                else:
                    patterns = self.patterns(target)
                    name = " ".join(patterns)
                self.delays.append({"kind": kind, "variable": variable, "clock": clock, "side": side,
                                    "value": float(value), "group": name, "patterns": patterns,
                                    "line": first})
            elif words[0] in ("set_input_delay", "set_output_delay"):
                fail(f"line {first + 1}: port delay not understood: {command}")

    @staticmethod
    def patterns(target):
        match = PORTS.match(target)
        if not match:
            fail(f"not a port list: {target}")
        return (match.group(1) or match.group(2)).split()

    def group_of(self, port):
        """The delays that name the port, by side."""
        found = {}
        for delay in self.delays:
            if any(fnmatch_port(port, pattern) for pattern in delay["patterns"]):
                for side in ([delay["side"]] if delay["side"] else ["max", "min"]):
                    found[side] = delay
        return found


def fnmatch_port(port, pattern):
    regex = "".join(".*" if char == "*" else re.escape(char) for char in pattern)
    return re.fullmatch(regex, port) is not None


def read_arrivals(paths):
    """{(mode, clock): {pin: {corner: (early, late)}}} from the arrival tables of the corners, and the gated pins."""
    found, gated = {}, set()
    for path in paths:
        for line in Path(path).read_text().splitlines():
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 7:
                fail(f"{path}: unparsed line: {line}")
            corner, mode, clock, pin, early, late, behind_gate = fields
            found.setdefault((mode, clock), {}).setdefault(pin, {})[corner] = (float(early), float(late))
            if behind_gate == "1":
                gated.add(pin)
    return found, gated


def choose(pins, gated, ungated_mean=False):
    """The mean arrival of all registers at each corner (of those without a clock gate with
    ungated_mean), and of the registers without a clock gate the one whose mean of early and late
    arrival lies nearest it at every corner."""
    pins = {pin: times for pin, times in pins.items() if set(times) == set(CORNERS)}
    if ungated_mean:
        pins = {pin: times for pin, times in pins.items() if pin not in gated}
    if not pins:
        fail("no register has arrivals at all three corners")
    means = {corner: sum(sum(times[corner]) / 2 for times in pins.values()) / len(pins) for corner in CORNERS}
    ranked = []
    for pin, times in pins.items():
        if pin in gated:
            continue
        gaps = {corner: sum(times[corner]) / 2 - means[corner] for corner in CORNERS}
        ranked.append((max(abs(gap) for gap in gaps.values()), pin, gaps))
    if not ranked:
        fail("every register is behind a clock gate")
    ranked.sort()
    worst, pin, gaps = ranked[0]
    return pin, means, gaps, len(pins)


def propagate(text):
    """The routed block always has its tree, so clocks are propagated without the flow's flag."""
    return PROPAGATED.sub("set_propagated_clock [all_clocks]\n", text)


def plain(text):
    """The project's text with ports counted from the clock edge, as before the tree."""
    lines = []
    for line in propagate(text).splitlines():
        if HELPER_SOURCE.match(line):
            continue
        lines.append(AT_MEAN.sub(lambda match: f"[list -clock {match.group(1)}]", line))
    return "\n".join(lines) + "\n"


def handoff(text, mode, arrivals, gated, source, ungated_mean=False):
    """The project's text with each helper call replaced by the register nearest the mean arrival."""
    lines = []
    for line in propagate(text).splitlines():
        if HELPER_SOURCE.match(line):
            continue
        match = ASSIGN.match(line)
        if match:
            variable, clock = match.groups()
            if (mode, clock) not in arrivals:
                fail(f"no arrivals of {clock} in mode {mode}")
            pin, means, gaps, count = choose(arrivals[(mode, clock)], gated, ungated_mean)
            times = arrivals[(mode, clock)][pin]
            lines.append(f"# {clock} counts from {pin}, the register without a clock gate whose clock arrives")
            gap = {corner: round(value, 1) + 0.0 for corner, value in gaps.items()}
            counted = f"the {count} without a clock gate" if ungated_mean else f"all {count}"
            lines.append(f"# nearest the mean of {counted} at SS, TT and FF: {gap['SS']:+.1f}, {gap['TT']:+.1f} and "
                         f"{gap['FF']:+.1f} ps off means of {means['SS']:.1f}, {means['TT']:.1f} and {means['FF']:.1f} ps.")
            lines.append("# A gated one can lose its clock where scan_en holds the gate open. The top of a model of")
            lines.append("# the block adds these arrivals to the budgets instead.")
            for corner in CORNERS:
                early, late = times[corner]
                lines.append(f"# reference {clock} {corner} early {early:.2f} late {late:.2f}")
            lines.append(f"set {variable} [list -clock {clock} -reference_pin [get_pins {{{pin}}}]]")
            continue
        if "at_mean_arrival" in line or "mean_clock_arrival" in line:
            fail(f"{source}: helper call that is not 'set NAME [at_mean_arrival CLOCK]': {line.strip()}")
        lines.append(line)
    body = "\n".join(lines) + "\n"
    if "/signoff/" in body:
        fail(f"{source}: the result still names the sign-off helper")
    return body


SCAN_CASE = re.compile(r"^set_case_analysis\s+1\s+\[get_ports\s+scan_en\]\s*$")
CORE_OUTPUTS = re.compile(r"^set_output_delay\s+\{\*\}\$core\s+-min\s")
FUNCTIONAL_PORTS = "req_* cpl_* m_axi_* ring_si ring_load ring_so rst_n ring_rst_n"


def scan(text, source):
    """The stand-alone shift SDC with scan_en timed as a signal of clk and every port but the clocks and
    the scan ports disabled, for the shift-mode model."""
    lines, case_found, delay_added = [], False, False
    for line in text.splitlines():
        if SCAN_CASE.match(line):
            case_found = True
            if lines and lines[-1].startswith("# Shift holds scan_en high"):
                lines.pop()
            continue
        lines.append(line)
        if CORE_OUTPUTS.match(line) and not delay_added:
            delay_added = True
            lines += [
                "",
                "# scan_en",
                "# The model times scan_en at the shift budget, so that the top can time its change between shift",
                "# and capture. Held by case analysis, it would get no arc.",
                "set scan_enable [get_ports scan_en]",
                "set_input_delay {*}$core -max 4000 $scan_enable",
                "set_input_delay {*}$core -min 0 $scan_enable",
            ]
    if not case_found:
        fail(f"{source} does not hold scan_en high by case analysis")
    if not delay_added:
        fail(f"{source} has no minimum output delay of the core clock")
    lines += [
        "",
        "# Functional ports",
        "# In shift every flop takes its scan input, so the functional ports carry no arc of this mode. The",
        "# top times them in its functional mode.",
        f"set_disable_timing [get_ports {{{FUNCTIONAL_PORTS}}}]",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    base = sub.add_parser("plain", help="ports counted from the clock edge, for measuring arrivals")
    base.add_argument("sdc")
    base.add_argument("output")
    full = sub.add_parser("handoff", help="ports counted from a fixed register")
    full.add_argument("--mode", required=True)
    full.add_argument("--arrivals", nargs="+", required=True)
    full.add_argument("--database", required=True)
    full.add_argument("--ungated-mean", nargs="*", default=[], metavar="MODE",
                      help="modes whose mean counts only the registers without a clock gate")
    full.add_argument("sdc")
    full.add_argument("output")
    shift = sub.add_parser("scan", help="the hand-off shift SDC with scan_en timed and only the scan ports")
    shift.add_argument("sdc")
    shift.add_argument("output")
    model = sub.add_parser("model", help="the hand-off SDC without driving cells")
    model.add_argument("sdc")
    model.add_argument("output")
    args = parser.parse_args()

    text = Path(args.sdc).read_text()
    if args.command == "plain":
        result = plain(text)
    elif args.command == "handoff":
        result = handoff(text, args.mode, *read_arrivals(args.arrivals), args.sdc, args.mode in args.ungated_mean)
        title, _, rest = result.partition("\n")
        result = f"{title}\n# Stand-alone copy of {args.sdc} for the routed database {args.database}\n{rest}"
    elif args.command == "scan":
        result = scan(text, args.sdc)
    else:
        # The top gives its own drivers, and a driver in the model's constraints can end up in every arc.
        kept = [line for line in text.splitlines() if not line.lstrip().startswith("set_driving_cell")]
        if len(kept) == len(text.splitlines()):
            fail(f"{args.sdc} has no set_driving_cell line")
        result = "\n".join(kept) + "\n"
    Path(args.output).write_text(result)


if __name__ == "__main__":
    main()
