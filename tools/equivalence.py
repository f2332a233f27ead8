import os
import re
import shutil
import subprocess
import sys

top = "solofra_isu"
clocks = ["core_clk", "fabric_clk", "test_clk"]
scan_outputs = "scan_out"

platform = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
libraries = []
for vt in ["LVT", "SLVT"]:
    for group in ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]:
        libraries += sorted(f for f in os.listdir(platform) if f.startswith(f"asap7sc7p5t_{group}_{vt}_SS_nldm_"))
libraries = [os.path.join(platform, f) for f in libraries]
libraries += [os.path.join(platform, "fakeram7_128x64.lib"), os.path.join(platform, "fakeregfile_128x64.lib")]


# eqcheck refuses paths through a link and inputs in its own folder, so it works in the
# real folder with every input one folder below it
def prepare(work):
    work = os.path.realpath(work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(os.path.join(work, "in"))
    return work


# a netlist without the scan outputs, which the chains will drive
def remove_scan_outputs(netlist, copy):
    text = open(netlist).read()
    header_end = text.index(";")
    header = re.sub(r"\s*\b%s\b\s*,?" % scan_outputs, " ", text[:header_end])
    header = re.sub(r",\s*\)", ")", header)
    body = re.sub(r"\boutput(\s+\[\d+:\d+\])?\s+%s\s*;" % scan_outputs, r"wire\1 %s;" % scan_outputs, text[header_end:])
    open(copy, "w").write(header + body)


def common_keys():
    return f"""verilog_design1_top: '{top}'
verilog_design2_top: '{top}'
liberty_files: [{", ".join("'%s'" % library for library in libraries)}]
clock: [{", ".join(clocks)}]
constants: {{scan_en: 0, test_mode: 0}}
control_rule: off
threads: 8
budget_wall_s: 900
report_json: 'report.json'
log_file: 'eqcheck.log'
"""


# only exit 0 is a proof, 1 a difference and 2 and up no answer
def prove(work, job, name):
    open(os.path.join(work, "job.yaml"), "w").write(job)
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    print(f"equivalence {name}: eqcheck exit {result.returncode} ({'proved' if result.returncode == 0 else 'not proved'})")
    return result.returncode == 0


# sources against a netlist
def prove_sources(netlist, source_list, stages, work):
    work = prepare(work)
    inputs = os.path.join(work, "in")
    shutil.copytree(os.path.realpath(stages), os.path.join(inputs, "stages"))
    sources = [os.path.realpath(line) for line in open(source_list).read().split()]

    reference = os.path.join(inputs, "reference.v")
    command = ["gatesyn", "ref", "--top", top, "-o", reference, "--findings", reference + ".findings",
               "--remove-port", scan_outputs]
    for library in libraries:
        command += ["--lib", library]
    with open(os.path.join(work, "reference.log"), "w") as log:
        subprocess.run(command + sources, check=True, stdout=log, stderr=subprocess.STDOUT)

    remove_scan_outputs(netlist, os.path.join(inputs, "netlist.v"))

    findings = open(reference + ".findings").read()
    golden_x = "dont_care" if re.search(r"^(x|undriven|full_case|parallel_case)\b", findings, re.M) else "free"
    job = f"""input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
mode: replace
golden_x: {golden_x}
coarse_cells: true
hints: ['in/stages']
""" + common_keys()
    return prove(work, job, f"of {netlist} with the sources")


# an earlier netlist of the layout against a later one
# the later netlist runs alone for the first tick of core_clk after power-up, because a copy of
# a clock gate can power up with its latch open where the original's is shut. that tick loads
# both latches from the same enable.
def prove_netlists(earlier, later, work):
    work = prepare(work)
    remove_scan_outputs(earlier, os.path.join(work, "in", "earlier.v"))
    remove_scan_outputs(later, os.path.join(work, "in", "later.v"))
    job = """input_paths: ['in/earlier.v', 'in/later.v']
mode: replace
settle_ticks: 1
settle_on: each_clock
""" + common_keys()
    return prove(work, job, f"of {later} with {earlier}")


if sys.argv[1] == "--netlists":
    proved = prove_netlists(*sys.argv[2:5])
else:
    proved = prove_sources(*sys.argv[1:5])
sys.exit(0 if proved else 1)
