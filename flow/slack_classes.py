#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# path classes
# the first row whose endpoint and startpoint patterns both match decides an endpoint's
# class, by the startpoint of its worst path. a star matches any text, brackets are literal.
CLASSES = [
    ("Dispatch ready", "*", "vec_ready"),
    ("Dispatch ready", "*", "sp_issue_ready"),
    ("Counters", "u_control.u_counters.*", "u_control.u_counters.*"),
    ("Memory addresses", "*u_*ram*/*", "*"),
    ("Memory addresses", "*u_arf_bank*/*", "*"),
    ("Memory addresses", "u_ibuf.busy_count*", "*"),
    ("Detector", "u_detect.*", "*"),
    ("Refill tag lookup", "u_window.*.tag[*", "*"),
    ("Refill tag lookup", "u_window.*", "u_ibuf.fill_*"),
    ("Select loop", "u_window.*", "*"),
    ("Select loop", "u_select.*", "*"),
    ("Select loop", "u_operand.*", "*"),
    ("Select loop", "u_scoreboard.*", "*"),
    ("Select loop", "u_control.u_counters.*", "*"),
]
OTHER = "Other"

# startpoints that never change
# at an issue depth of 2 the upper head pointer bit stays 0, yet its paths are timed
CONSTANT_STARTPOINTS = [
    "u_window.g_warp[*].head_index[1]*",
]

# going from 1.111 ns to 1.000 ns takes 111 ps from a path and the smaller setup uncertainty
# gives 3.4 ps back, so a path under +117.6 ps at 1.111 ns misses +10 ps at 1.000 ns
DEFAULT_THRESHOLD_PS = 117.6
DEFAULT_TARGET_PS = 10.0

SIGNOFF_SLACK = re.compile(r"^slack\t(max|min)\t([a-z ]+)\t([01])\t(-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?)\t(\S+)\t(\S+)$")
SIGNOFF_RECORD = re.compile(r"^[a-z_]+(\t|$)")
SIGNOFF_PERIOD = re.compile(r"^clock\tcore_clk\t([0-9.]+)\t")
DUMP_HEADER = re.compile(r"^endpoint\tstartpoint\tslack_(ns|ps)$")
DUMP_ROW = re.compile(r"^(\S+)\t(\S+)\t(-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?)$")
DUMP_PERIOD = re.compile(r"^# period core_clk ([0-9.]+) (ns|ps)$")


class ReportError(Exception):
    pass


def pattern(text):
    return re.compile("^" + ".*".join(re.escape(part) for part in text.split("*")) + "$")


RULES = [(name, pattern(endpoint), pattern(startpoint)) for name, endpoint, startpoint in CLASSES]
CONSTANTS = [pattern(text) for text in CONSTANT_STARTPOINTS]
CLASS_ORDER = list(dict.fromkeys(name for name, _, _ in CLASSES)) + [OTHER]


def classify(endpoint, startpoint):
    for name, endpoint_rule, startpoint_rule in RULES:
        if endpoint_rule.match(endpoint) and startpoint_rule.match(startpoint):
            return name
    return OTHER


def is_constant(startpoint):
    return any(rule.match(startpoint) for rule in CONSTANTS)


def read_report(path):
    if not path.exists():
        raise ReportError(f"{path} does not exist")
    lines = path.read_text().splitlines()
    if not any(line.strip() for line in lines):
        raise ReportError(f"{path} is empty")

    rows = []
    period = None
    header = next((DUMP_HEADER.match(line) for line in lines if not line.startswith("#") and line.strip()), None)

    # list of the layout's own timing
    if header:
        scale = 1000.0 if header.group(1) == "ns" else 1.0
        seen_header = False
        for number, line in enumerate(lines, 1):
            found = DUMP_PERIOD.match(line)
            if found:
                period = float(found.group(1)) / (1.0 if found.group(2) == "ns" else 1000.0)
                continue
            if line.startswith("#") or not line.strip():
                continue
            if not seen_header:
                seen_header = True
                continue
            found = DUMP_ROW.match(line)
            if not found:
                raise ReportError(f"{path}:{number}: cannot parse: {line[:120]}")
            rows.append((found.group(1), found.group(2), float(found.group(3)) * scale))
        return rows, period

    # endpoint slacks of the sign-off, in ns
    for number, line in enumerate(lines, 1):
        if line.startswith("slack\t"):
            found = SIGNOFF_SLACK.match(line)
            if not found:
                raise ReportError(f"{path}:{number}: cannot parse: {line[:120]}")
            side, check, _, slack, endpoint, startpoint = found.groups()
            if side == "max":
                rows.append((endpoint, startpoint, float(slack) * 1000.0))
            continue
        found = SIGNOFF_PERIOD.match(line)
        if found:
            period = float(found.group(1))
            continue
        if not SIGNOFF_RECORD.match(line):
            raise ReportError(f"{path}:{number}: cannot parse: {line[:120]}")
    return rows, period


def summarize(rows, threshold, target):
    worst = {}
    live = {}
    for endpoint, startpoint, slack in rows:
        if endpoint not in worst or slack < worst[endpoint][1]:
            worst[endpoint] = (startpoint, slack)
        if not is_constant(startpoint) and (endpoint not in live or slack < live[endpoint]):
            live[endpoint] = slack

    table = {name: {"endpoints": 0, "under": 0, "target": 0, "worst": None, "live": None} for name in CLASS_ORDER}
    for endpoint, (startpoint, slack) in worst.items():
        entry = table[classify(endpoint, startpoint)]
        entry["endpoints"] += 1
        entry["under"] += slack < threshold
        entry["target"] += slack < target
        if entry["worst"] is None or slack < entry["worst"]:
            entry["worst"] = slack
        if endpoint in live and (entry["live"] is None or live[endpoint] < entry["live"]):
            entry["live"] = live[endpoint]
    return table


def rst_table(header, body):
    widths = [max(len(row[column]) for row in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]
        return "  ".join(cells).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in body] + [rule])


def slack_text(value):
    return "none" if value is None else f"{value:+.1f}"


def main():
    parser = argparse.ArgumentParser(description="Setup endpoints of a timing report by path class.")
    parser.add_argument("report", type=Path, help="the sign-off's endpoint slacks, or a list written by the layout's endpoint dump")
    parser.add_argument("--threshold", type=float, default=DEFAULT_THRESHOLD_PS, help="slack in ps under which an endpoint is counted (default %(default)s)")
    parser.add_argument("--target", type=float, default=DEFAULT_TARGET_PS, help="second slack in ps under which an endpoint is counted (default %(default)s)")
    arguments = parser.parse_args()

    try:
        rows, period = read_report(arguments.report)
        if not rows:
            raise ReportError(f"{arguments.report} holds no setup endpoint")
    except (ReportError, OSError, UnicodeDecodeError) as error:
        print(f"slack classes: FAIL, {error}", file=sys.stderr)
        return 1

    table = summarize(rows, arguments.threshold, arguments.target)
    body = []
    for name in CLASS_ORDER:
        entry = table[name]
        body.append([name, str(entry["endpoints"]), str(entry["under"]), str(entry["target"]),
                     slack_text(entry["worst"]), slack_text(entry["live"])])
    body.append(["Total", str(sum(entry["endpoints"] for entry in table.values())),
                 str(sum(entry["under"] for entry in table.values())),
                 str(sum(entry["target"] for entry in table.values())),
                 slack_text(min((entry["worst"] for entry in table.values() if entry["worst"] is not None))),
                 slack_text(min((entry["live"] for entry in table.values() if entry["live"] is not None), default=None))])
    header = ["Class", "Endpoints", f"Under {arguments.threshold:+.1f} ps", f"Under {arguments.target:+.1f} ps",
              "Worst (ps)", "Worst live (ps)"]

    clock = "core clock period unknown" if period is None else f"core clock period {period:.3f} ns"
    print(f"Setup endpoints of {arguments.report.name} by path class, {clock}. The worst live slack leaves out "
          "the paths from startpoints that never change, so an endpoint with no other path in the list drops out of it.")
    print()
    print(rst_table(header, body))
    return 0


if __name__ == "__main__":
    sys.exit(main())
