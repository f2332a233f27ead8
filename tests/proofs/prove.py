import json
import os
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

here = os.path.dirname(os.path.abspath(__file__))
root = os.path.dirname(os.path.dirname(here))
work_root = sys.argv[1]

# mutant patch, top of the proof, its sources and the wrapper that joins them
proofs = {
    "read_last_reset": ("operand_dispatch",
                        ["isu_operand.sv", "isu_dispatch.sv", "isu_clock_gate.sv", "isu_sram_1rw_128x64.sv"],
                        ["operand_dispatch.sv"]),
}
names = sys.argv[2:] or list(proofs)


def run(command, log, cwd=root):
    with open(log, "w") as output:
        return subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT).returncode


def prove(name):
    top, sources, wrappers = proofs[name]
    work = os.path.abspath(os.path.join(work_root, name))
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)

    # mutated copy of the sources
    shutil.copytree(os.path.join(root, "rtl"), os.path.join(work, "mutant", "rtl"))
    if run(["patch", "-p1", "--fuzz=0", "-d", os.path.join(work, "mutant"), "-i", os.path.join(here, name + ".patch")],
           os.path.join(work, "patch.log")):
        return f"{name}: ERROR, the patch does not apply"

    # each side read, cut at the memories and modelled
    for side, source_dir in (("gold", os.path.join(root, "rtl")), ("gate", os.path.join(work, "mutant", "rtl"))):
        files = " ".join([os.path.join(source_dir, source) for source in sources] +
                         [os.path.join(here, wrapper) for wrapper in wrappers])
        script = (f"read_verilog -sv -lib tb/cells/ICGx1_ASAP7_75t_L.v sim/fakeram7_128x64.v; "
                  f"read_slang {files} --top {top}; hierarchy -top {top}; proc; flatten; memory; opt_clean; "
                  f"expose -evert t:fakeram7_128x64; write_json {work}/{side}.json")
        if run(["yosys", "-q", "-p", script], os.path.join(work, side + ".log")):
            return f"{name}: ERROR, the {side} sources do not read"
        if run([sys.executable, os.path.join(here, "proof_model.py"), f"{work}/{side}.json",
                f"{work}/{side}_model.json", top], os.path.join(work, side + "_model.log")):
            return f"{name}: ERROR, no proof model of the {side} side"

    # a flop that one side drops, because nothing reads it, still gets its start port on the other
    models = {side: json.load(open(f"{work}/{side}_model.json")) for side in ("gold", "gate")}
    starts = {side: {port for port in model["modules"][top]["ports"] if port.startswith("initial.")}
              for side, model in models.items()}
    for side, model in models.items():
        module = model["modules"][top]
        other = models["gate" if side == "gold" else "gold"]["modules"][top]
        next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))
        for port in sorted(starts["gold"] ^ starts["gate"]):
            if port not in module["ports"]:
                bits = list(range(next_bit, next_bit + len(other["ports"][port]["bits"])))
                next_bit += len(bits)
                module["ports"][port] = {"direction": "input", "bits": bits}
                module["netnames"][port] = {"hide_name": 0, "bits": bits, "attributes": {}}
        json.dump(model, open(f"{work}/{side}_model.json", "w"))

    # miter and proof
    # an x of either side is a free value of its own, so a proof holds whatever synthesis makes of it
    script = (f"read_json {work}/gold_model.json; rename {top} gold; read_json {work}/gate_model.json; "
              f"rename {top} gate; miter -equiv -flatten gold gate miter; hierarchy -top miter; setundef -anyseq; "
              f"opt -fast; techmap; dffunmap; aigmap; opt_clean; write_aiger -zinit {work}/miter.aig")
    if run(["yosys", "-q", "-p", script], os.path.join(work, "miter.log")):
        return f"{name}: ERROR, no miter"
    log = os.path.join(work, "dprove.log")
    try:
        code = subprocess.run(["yosys-abc", "-c", "read_aiger miter.aig; print_stats; dprove -v"], cwd=work,
                              stdout=open(log, "w"), stderr=subprocess.STDOUT, timeout=3600).returncode
    except subprocess.TimeoutExpired:
        return f"{name}: UNDECIDED, no answer within an hour"
    text = open(log).read()
    if code == 0 and "Networks are equivalent." in text:
        status = "PROVED"
    elif "networks are not equivalent" in text.lower():
        status = "DIFFERENT"
    else:
        status = "UNDECIDED"
    return f"{name}: {status}, see {os.path.relpath(log, root)}"


with ThreadPoolExecutor(len(names)) as pool:
    results = list(pool.map(prove, names))
for result in results:
    print("mutant proof " + result)
sys.exit(0 if all(": PROVED," in result for result in results) else 1)
