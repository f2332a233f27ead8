import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

here = os.path.dirname(os.path.abspath(__file__))
root = os.path.dirname(os.path.dirname(here))

# revision 1.2's sources that these proofs compare against, copied unchanged from commit 1c2dce3
REVISION_1_2 = os.path.join(here, "revision_1_2")

# Revision 1.3 commits a scalar result ahead of a vector writeback of the same register, and
# gives a source whose bank read waits the tag of the write that it will read. Such a write in R
# also steers the instruction again, and a port's credit and issue events are taken as the
# instruction leaves R. An instruction turned to a port without a credit waits in R, which holds
# the stage but is not counted as a bank conflict. A copy of revision 1.2 takes the same edits
# before each proof, so the proofs still compare the restructured units alone.
COMMIT_REPAIR = os.path.join(here, "commit_repair.patch")

# proof: sources of rtl/, sources of revision 1.2 renamed with the prefix reference_, bad input
proofs = {
    "operand_hold": (["isu_operand.sv"], ["isu_operand.sv"], "operand_hold_bad.patch"),
    "refill_buffer": (["isu_ibuf.sv"], ["isu_ibuf.sv"], "refill_buffer_bad.patch"),
    "refill_lookup": (["isu_tag_table.sv", "isu_scoreboard.sv"], ["isu_tag_table.sv", "isu_scoreboard.sv"],
                      "refill_lookup_bad.patch"),
    "counters": (["isu_counters.sv"], ["isu_counters.sv"], "counters_bad.patch"),
    "detect": (["isu_detect.sv"], ["isu_detect.sv"], "detect_bad.patch"),
    "dispatch": (["isu_dispatch.sv"], ["isu_dispatch.sv"], "dispatch_bad.patch"),
    "select_loop_window": (["isu_window.sv"], ["isu_window.sv"], "select_loop_window_bad.patch"),
    "select_loop_select": (["isu_select.sv"], ["isu_select.sv"], "select_loop_select_bad.patch"),
}

parser = argparse.ArgumentParser()
parser.add_argument("work")
parser.add_argument("names", nargs="*")
parser.add_argument("--good-only", action="store_true", help="skip the bad inputs")
parser.add_argument("--jobs", type=int, default=2, help="proofs at a time, two solver processes each")
parser.add_argument("--timeout", type=int, default=600)
arguments = parser.parse_args()
names = arguments.names or list(proofs)
if not names:
    sys.exit("grade proof: ERROR, no proof is configured")


def setup(name, bad):
    sources, references, patch = proofs[name]
    work = os.path.abspath(os.path.join(arguments.work, name + ("_bad" if bad else "")))
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(os.path.join(work, "rtl"))
    os.makedirs(os.path.join(work, "reference"))

    for source in sources:
        shutil.copy(os.path.join(root, "rtl", source), os.path.join(work, "rtl", source))
    for source in ["open_clock_gate.sv", name + ".sv", name + ".sby"]:
        shutil.copy(os.path.join(here, source), os.path.join(work, source))

    # revision 1.2 with the commit repair, its module renamed so that both sides elaborate together
    repaired = os.path.join(work, "revision_1_2")
    shutil.copytree(REVISION_1_2, repaired)
    applied = subprocess.run(["patch", "-p1", "--forward", "--batch", "--fuzz=0", "-d", repaired,
                              "-i", COMMIT_REPAIR], capture_output=True, text=True)
    if applied.returncode:
        raise RuntimeError(f"the commit repair does not apply to revision 1.2: {applied.stdout.strip()}")
    for source in references:
        module = source[:-3]
        text, count = re.subn(rf"^module {module}\b", f"module reference_{module[4:]}",
                              open(os.path.join(repaired, source)).read(), flags=re.M)
        if count != 1:
            raise RuntimeError(f"module {module} not found in revision 1.2's {source}")
        open(os.path.join(work, "reference", "reference_" + source[4:]), "w").write(text)

    if bad:
        applied = subprocess.run(["patch", "-p1", "--fuzz=0", "-d", work, "-i", os.path.join(here, patch)],
                                 capture_output=True, text=True)
        if applied.returncode:
            raise RuntimeError(f"the bad input {patch} does not apply: {applied.stdout.strip()}")
    return work


def run(job):
    name, bad = job
    label = f"{name} with {proofs[name][2]}" if bad else name
    start = time.time()
    try:
        work = setup(name, bad)
    except (RuntimeError, OSError) as error:
        return False, f"{label}: ERROR, {error}"
    log = os.path.join(work, "sby.log")
    with open(log, "w") as output:
        try:
            process = subprocess.Popen(["sby", "-f", name + ".sby"], cwd=work, stdout=output,
                                       stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            return False, f"{label}: ERROR, {error}"
        try:
            process.wait(timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return False, f"{label}: ERROR, no answer within {arguments.timeout} s"
    seconds = time.time() - start
    text = open(log).read()
    where = os.path.relpath(log) if not os.path.relpath(log).startswith("..") else log

    # A proof passes only by k-induction or by PDR. A bad input must fail with a counterexample
    # from reset, and a failed induction step alone does not count.
    if not bad:
        proved = ("successful proof by k-induction" in text
                  or re.search(r"engine_\d+: Status returned by engine: pass", text, re.I))
        if proved and "DONE (PASS, rc=0)" in text:
            return True, f"{label}: PROVED in {seconds:.0f} s"
        return False, f"{label}: NOT PROVED in {seconds:.0f} s, see {where}"
    failed = re.search(r"failed assertion \S+ at (\S+)(?: step (\d+))?", text)
    trace = "counterexample trace [basecase]" in text or re.search(r"engine_\d+: Status returned by engine: fail", text, re.I)
    if "DONE (FAIL" in text and trace:
        where_failed = f"{failed.group(1)} at step {failed.group(2) or 0}" if failed else "an assertion"
        return True, f"{label}: FAILED as it must, {where_failed} in {seconds:.0f} s, see {where}"
    return False, f"{label}: ERROR, the bad input was not caught, see {where}"

jobs = [(name, False) for name in names]
if not arguments.good_only:
    jobs += [(name, True) for name in names]

with ThreadPoolExecutor(arguments.jobs) as pool:
    results = list(pool.map(run, jobs))
for passed, line in results:
    print("grade proof " + line)
sys.exit(0 if all(passed for passed, line in results) else 1)
