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

# revision 1.1's sources that these proofs compare against, copied unchanged from commit db68deb
REVISION_1_1 = os.path.join(here, "revision_1_1")

# proof: sources of rtl/, sources of revision 1.1 renamed with the prefix reference_, bad input
proofs = {
    "row_gate": (["isu_scoreboard.sv"], [], "row_gate_commit.patch"),
    "counter_gate": (["isu_counters.sv"], ["isu_counters.sv"], "counter_gate_write.patch"),
    "scoreboard_lookup": (["isu_scoreboard.sv"], ["isu_scoreboard.sv"], "lookup_bypass.patch"),
    "select_grant": (["isu_select.sv"], [], "select_grant_waiting.patch"),
    "credit_loop": (["isu_select.sv", "isu_operand.sv", "isu_dispatch.sv"], [], "credit_loop_hold.patch"),
}

parser = argparse.ArgumentParser()
parser.add_argument("work")
parser.add_argument("names", nargs="*")
parser.add_argument("--good-only", action="store_true", help="skip the bad inputs")
parser.add_argument("--jobs", type=int, default=2, help="proofs at a time, two solver processes each")
parser.add_argument("--timeout", type=int, default=600)
arguments = parser.parse_args()
names = arguments.names or list(proofs)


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

    # revision 1.1, its module renamed so that both sides elaborate together
    for source in references:
        module = source[:-3]
        text, count = re.subn(rf"^module {module}\b", f"module reference_{module[4:]}",
                              open(os.path.join(REVISION_1_1, source)).read(), flags=re.M)
        if count != 1:
            raise RuntimeError(f"module {module} not found in revision 1.1's {source}")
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

    # A proof passes only by k-induction. A bad input must fail in the base case, with a trace,
    # and a failed induction step alone does not count.
    if not bad:
        if "successful proof by k-induction" in text and "DONE (PASS, rc=0)" in text:
            return True, f"{label}: PROVED in {seconds:.0f} s"
        return False, f"{label}: NOT PROVED in {seconds:.0f} s, see {where}"
    failed = re.search(r"failed assertion \S+ at (\S+)(?: step (\d+))?", text)
    if "DONE (FAIL" in text and "counterexample trace [basecase]" in text and failed:
        return True, (f"{label}: FAILED as it must, {failed.group(1)} at step {failed.group(2) or 0} "
                      f"in {seconds:.0f} s, see {where}")
    return False, f"{label}: ERROR, the bad input was not caught, see {where}"


jobs = [(name, False) for name in names]
if not arguments.good_only:
    jobs += [(name, True) for name in names]

with ThreadPoolExecutor(arguments.jobs) as pool:
    results = list(pool.map(run, jobs))
for passed, line in results:
    print("power proof " + line)
sys.exit(0 if all(passed for passed, line in results) else 1)
