import hashlib
import json
import re
import shutil
import sys
import tomllib
from pathlib import Path

configuration, runs, views = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
PLACEMENTS = range(1, 9)
TITLES = {"func": "functional peak workload", "shift": "staggered scan shift"}
# the shift workload must not take more than revision 1.1's
SHIFT_POWER_MW = 10.3

with open(configuration, "rb") as handle:
    layout = tomllib.load(handle)["files"]["def"]
layout_hash = hashlib.sha256(Path(layout).read_bytes()).hexdigest()


def placement_line(number):
    text = Path(f"signoff/bumps/placement-{number}.toml").read_text()
    match = re.search(r"^# placement \d+: (.*)$", text, re.M)
    if not match:
        sys.exit(f"ir report: FAIL, no description in signoff/bumps/placement-{number}.toml")
    return match.group(1)


failed = False
shift_power_failed = False
for variant, title in TITLES.items():
    rows = []
    totals = {}
    powers = {}
    for number in PLACEMENTS:
        report_file = runs / f"{Path(configuration).stem}-ir-{variant}-{number}" / "report.json"
        if not report_file.exists():
            sys.exit(f"ir report: FAIL, {report_file} is missing; make ir-placements runs it")
        report = json.loads(report_file.read_text())
        if report["inputs"].get(layout) != layout_hash:
            sys.exit(f"ir report: FAIL, {report_file} judged another {layout} than the current one")
        ir = report["checks"].get("ir")
        power = report["checks"].get("power")
        if not ir or not power:
            sys.exit(f"ir report: FAIL, {report_file} has no ir or power check")
        items = {item["name"]: item for item in ir["items"]}
        drops = {}
        for rail in ("VDD", "VSS"):
            item = items.get(f"drop/{rail}")
            match = item and re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (.*)$", item["text"])
            if not match:
                sys.exit(f"ir report: FAIL, {report_file} has no readable drop/{rail} item")
            drops[rail] = (float(match.group(1)), match.group(2), match.group(3), match.group(4), item["status"])
        total = [item["text"] for item in power["items"] if item["name"] == "total"]
        if not total:
            sys.exit(f"ir report: FAIL, {report_file} has no total power")
        totals[number] = total[0]
        if "power_mw" not in report.get("figures", {}):
            sys.exit(f"ir report: FAIL, {report_file} has no power_mw figure")
        powers[number] = report["figures"]["power_mw"]
        rows.append((number, drops, report, report_file.parent))
        failed |= any(drop[4] != "pass" for drop in drops.values())

    worst = max(rows, key=lambda row: max(drop[0] for drop in row[1].values()))
    number, drops, report, folder = worst
    limit = drops["VDD"][1]
    lines = [
        f"Static IR drop of solofra_isu, {title}",
        "",
        f"Layout: {layout} (sha256 {layout_hash})",
        f"Limit: {limit} % of the supply on each rail",
        f"Power: {totals[number]}",
        "",
        f"{'placement':<10} {'VDD %':>8} {'VSS %':>8}  {'result':<7} bumps",
    ]
    for row_number, row_drops, _, _ in rows:
        result = "pass" if all(drop[4] == "pass" for drop in row_drops.values()) else "FAIL"
        lines.append(f"{row_number:<10} {row_drops['VDD'][0]:>8.3f} {row_drops['VSS'][0]:>8.3f}  {result:<7} {placement_line(row_number)}")
    lines += ["", f"Worst placement: {number}, {placement_line(number)}"]
    for rail, (percent, _, millivolts, where, status) in drops.items():
        lines.append(f"  {rail}: {percent:.3f} % ({millivolts} mV) at {where}, {status}")
    lines += ["", "Notes from the analysis:"]
    lines += [f"  {note}" for check in ("power", "ir") for note in report["checks"][check].get("notes", [])]
    lines += ["", f"The node voltages of the worst placement are in solofra_isu_ir_{variant}_VDD.csv and _VSS.csv."]
    (views / f"solofra_isu_ir_{variant}.txt").write_text("\n".join(lines) + "\n")
    for rail in ("VDD", "VSS"):
        shutil.copyfile(folder / "ir" / f"{rail}.voltage.csv", views / f"solofra_isu_ir_{variant}_{rail}.csv")
    print(f"ir report {variant}: worst placement {number}, VDD {drops['VDD'][0]:.3f} %, VSS {drops['VSS'][0]:.3f} %")
    if variant == "shift":
        shift_power = max(powers.values())
        print(f"shift power: {shift_power:.3f} mW, at most {SHIFT_POWER_MW}")
        if shift_power > SHIFT_POWER_MW:
            shift_power_failed = True

if failed:
    print("ir report: a placement misses the limit, see the tables")
if shift_power_failed:
    sys.exit(f"ir report: FAIL, the shift workload takes more than {SHIFT_POWER_MW} mW")
