#!/usr/bin/env python3
# Equivalence proofs of the mutants that the bench leaves alive

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
MODELS = ["models/fakeram7_64x256.sv", "models/fakeram_256x128.sv",
          "models/fakeram_256x64.sv", "models/fakeregfile_64x64.sv"]
MACROS = ["fakeram7_64x256", "fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64"]


class ProofError(Exception):
    pass


def run(command, log, cwd, timeout):
    # The whole process group goes on a time-out, solvers included
    with open(log, "w") as out:
        process = subprocess.Popen(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise ProofError(f"{command[0]} timed out after {timeout} s, see {log}")


def yosys(script, work, name, timeout=600):
    path = work / f"{name}.ys"
    path.write_text(script)
    if run(["yosys", "-q", "-l", str(work / f"{name}.log"), "-s", str(path)], work / f"{name}.out", ROOT, timeout):
        raise ProofError(f"yosys failed, see {work / (name + '.log')}")


def sanitize(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name.lstrip("\\"))


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


# Mutation site
def site_line(mutation):
    text = (ROOT / mutation["file"]).read_text()
    matches = list(re.finditer(mutation["pattern"], text, re.MULTILINE))
    if len(matches) != 1:
        raise ProofError(f"pattern {mutation['pattern']!r} matches {len(matches)} sites in {mutation['file']}, expected exactly one")
    return text.count("\n", 0, matches[0].start()) + 1


def fanin_cone(module, register):
    # Cells in the combinational fan-in of the flip-flops driving register
    drivers = {}
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    drivers[bit] = name
    net = module["netnames"].get(register)
    if net is None:
        raise ProofError(f"no signal {register} in {module['name']}")
    flops = {drivers[b] for b in net["bits"] if b in drivers}
    if not flops or any("dff" not in module["cells"][f]["type"] for f in flops):
        raise ProofError(f"{register} is not driven by flip-flops only")
    cone = set()
    todo = [bit for f in flops for port, bits in module["cells"][f]["connections"].items()
            if port == "D" for bit in bits]
    while todo:
        bit = todo.pop()
        cell = drivers.get(bit)
        if cell is None or cell in cone or "dff" in module["cells"][cell]["type"]:
            continue
        cone.add(cell)
        cell_data = module["cells"][cell]
        todo.extend(b for port, bits in cell_data["connections"].items()
                    if cell_data["port_directions"].get(port) == "input" for b in bits)
    return cone


def find_cell(module, mutation, line):
    cone = fanin_cone(module, mutation["register"])
    found = []
    for name in sorted(cone):
        cell = module["cells"][name]
        first = cell["attributes"].get("src", "").split("|")[0]
        place = re.fullmatch(r"(.*):(\d+)\.\d+-\d+\.\d+", first)
        if not place or not place.group(1).endswith(mutation["file"]) or int(place.group(2)) != line:
            continue
        if cell["type"] != mutation["cell"]:
            continue
        bits = cell["connections"].get(mutation["port"], [])
        if len(bits) != mutation["width"]:
            continue
        found.append(name)
    if len(found) != 1:
        raise ProofError(f"{len(found)} {mutation['cell']} cells at {mutation['file']}:{line} in the logic of "
                         f"{mutation['register']} with a {mutation['width']}-bit {mutation['port']}, expected exactly one: {found}")
    return found[0]


# Models of the two copies
def elaborate(proof, work):
    files = json.loads((ROOT / "design.json").read_text())["files"]
    yosys(f"""read_verilog -sv -lib {' '.join(MODELS)}
read_slang --top {proof['module']} -j 1 --single-unit --compat vcs --timescale 1ns/1ps --ignore-timing --ignore-assertions --unroll-limit 100000 -Irtl {' '.join(files)}
setattr -unset keep_hierarchy -unset keep
setattr -mod -unset keep_hierarchy -unset keep
proc
flatten
chformal -remove
delete t:$print t:$scopeinfo
opt_expr -mux_undef -mux_bool
opt_clean
opt_reduce -fine
wreduce
opt_expr -mux_undef -mux_bool
opt_clean
wreduce
opt_clean
hierarchy -top {proof['module']}
write_rtlil {work}/original.il
write_json {work}/original.json
""", work, "elaborate")
    return json.loads((work / "original.json").read_text())["modules"][proof["module"]]


def copies(proof, module, work, cut):
    module_name = proof["module"]
    mutate = ""
    note = "no mutation"
    mutation = proof.get("mutation")
    if mutation:
        line = site_line(mutation)
        cell = find_cell(module, mutation, line)
        mutate = (f"mutate -mode {mutation['mode']} -module mutant -cell {cell} "
                  f"-port {mutation['port']} -portbit {mutation['bit']}\n")
        note = f"{mutation['mode']} on {cell} ({mutation['cell']}) pin {mutation['port']} bit {mutation['bit']} at {mutation['file']}:{line}"

    # Macro pins become ports, so both copies see the same read data
    evert = ""
    for name, cell in module["cells"].items():
        if cell["type"] in MACROS:
            evert += f"rename {escaped(name).strip()} {sanitize(name)}\n"
    prepare = f"{evert}expose -evert -sep __ t:{' t:'.join(MACROS)}\n"

    # Registers start at zero and are compared as outputs, or they are cut
    # into present and next state for a single step
    if cut:
        prepare += "expose -evert-dff -sep __ t:$dff\n"
    else:
        prepare += "setundef -zero -init\nexpose -dff w:*\n"
    suffix = "_cut" if cut else ""
    yosys(f"""read_rtlil {work}/original.il
rename {module_name} gold
copy gold mutant
{mutate}cd gold
{prepare}cd ..
cd mutant
{prepare}cd ..
bwmuxmap
opt_clean
check -assert
{"select -assert-none t:$*dff* t:$*latch* t:$mem*" if cut else ""}
select gold
write_verilog -noattr -selected {work}/gold{suffix}.v
select mutant
write_verilog -noattr -selected {work}/mutant{suffix}.v
select -clear
write_json {work}/copies{suffix}.json
""", work, "copies" + suffix)
    design = json.loads((work / f"copies{suffix}.json").read_text())["modules"]
    return design["gold"], design["mutant"], note


def miter(proof, gold, mutant, work, cut):
    ports = {}
    for name, port in gold["ports"].items():
        ports[name] = (port["direction"], len(port["bits"]))
    mutant_ports = {name: (port["direction"], len(port["bits"])) for name, port in mutant["ports"].items()}
    if ports != mutant_ports:
        raise ProofError("the two copies have different ports")
    names = {}
    for name in ports:
        short = sanitize(name)
        if short in names.values():
            raise ProofError(f"two ports map to {short}")
        names[name] = short

    # A single step is sound only when every register takes the same clock
    registers = {n[:-3] for n in names.values() if n.endswith("__q")}
    if cut:
        clocks = {tuple(gold["ports"][n]["bits"]) for n in ports if names[n].endswith("__c")}
        inputs = {tuple(gold["ports"][n]["bits"]) for n in ports if ports[n][0] == "input"}
        if len(clocks) != 1 or not clocks <= inputs:
            raise ProofError("a single-step proof needs one clock input for every register")

    unchecked_patterns = [re.compile(p) for p in proof.get("unchecked", [])]

    def unchecked(short):
        base = short[:-3] if cut and short[-3:] in ("__q", "__d") else short
        return any(p.fullmatch(base) for p in unchecked_patterns)

    free = set(proof.get("free", []))
    if cut:
        free |= {f"{r}__q" for r in registers if unchecked(r)}
    when = proof.get("when", {})
    for name in list(free) + list(when):
        if name not in names.values():
            raise ProofError(f"{name} is not a port of the copies")

    def state(expression, suffix):
        # Register names stand for the present state, or for the next one
        if not cut:
            return expression
        return re.sub(r"\b((?:gold|mutant)_(\w+?))\b",
                      lambda m: m.group(1) + suffix if m.group(2) in registers else m.group(1), expression)

    lines = ["module miter ("]
    inputs = []
    for name, (direction, width) in ports.items():
        if direction == "input":
            inputs.append(f"  input wire [{width - 1}:0] {names[name]}")
            if names[name] in free:
                inputs.append(f"  input wire [{width - 1}:0] alt_{names[name]}")
    lines.append(",\n".join(inputs))
    lines.append(");")
    for name, (direction, width) in ports.items():
        short = names[name]
        if direction == "input":
            lines.append(f"  wire [{width - 1}:0] gold_{short} = {short};")
            lines.append(f"  wire [{width - 1}:0] mutant_{short} = {'alt_' + short if short in free else short};")
        else:
            lines.append(f"  wire [{width - 1}:0] gold_{short}, mutant_{short};")
    for copy in ("gold", "mutant"):
        connections = ",\n".join(f"    .{escaped(name)}({copy}_{names[name]})" for name in ports)
        lines.append(f"  {copy} u_{copy} (\n{connections}\n  );")

    assumptions = list(proof.get("assume", []))
    checks = []
    if cut:
        assumptions += [state(lemma, "__q") for lemma in proof.get("lemmas", [])]
    for name, (direction, width) in ports.items():
        short = names[name]
        if direction == "input" or short.endswith("__c") or unchecked(short):
            continue
        if short in when:
            checks.append(f"!({when[short]}) || gold_{short} == mutant_{short}")
        else:
            checks.append(f"gold_{short} == mutant_{short}")
    checks += [state(lemma, "__d") for lemma in proof.get("lemmas", [])]
    lines.append("  always @* begin")
    for assumption in assumptions:
        lines.append(f"    assume ({assumption});")
    for check in checks:
        lines.append(f"    assert ({check});")
    # Shows that the assumptions leave some state and input
    lines.append("    cover (1'b1);")
    lines.append("  end")
    lines.append("endmodule")
    (work / f"miter{'_cut' if cut else ''}.sv").write_text("\n".join(lines) + "\n")
    return len(checks)


def prove(proof, build, timeout):
    work = build / proof["name"]
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    start = time.time()
    module = elaborate(proof, work)
    gold, mutant, note = copies(proof, module, work, False)
    checks = miter(proof, gold, mutant, work, False)
    tasks = [""]
    if proof.get("step") == "cut":
        gold, mutant, _ = copies(proof, module, work, True)
        checks = miter(proof, gold, mutant, work, True)
        tasks = ["_base", "_step", "_live"]
    sby = HERE / proof["sby"]
    shutil.copy(sby, work / sby.name)
    code = run(["sby", "-j", "3", "-f", sby.name], work / "sby.log", work, timeout)
    status = "PASS"
    for task in tasks:
        status_file = work / (sby.stem + task) / "status"
        found = status_file.read_text().split()[0] if status_file.exists() else "ERROR"
        if found != "PASS":
            status = found
    if status == "PASS" and code != 0:
        status = "ERROR"
    return status, time.time() - start, note, checks


def main():
    parser = argparse.ArgumentParser(description="prove surviving mutants equivalent")
    parser.add_argument("--list", default=str(HERE / "proofs.toml"))
    parser.add_argument("--build", default=str(ROOT / "build" / "mutant_proofs"))
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()

    proofs = tomllib.loads(Path(args.list).read_text())["proof"]
    if args.names:
        proofs = [p for p in proofs if p["name"] in args.names]
        if len(proofs) != len(args.names):
            print("unknown proof name", file=sys.stderr)
            return 2
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)

    failed = 0
    for proof in proofs:
        try:
            status, seconds, note, checks = prove(proof, build, args.timeout)
        except ProofError as error:
            status, seconds, note, checks = "ERROR", 0.0, str(error), 0
        if status != "PASS":
            failed += 1
        print(f"{proof['name']:28s} {status:7s} {seconds:7.1f} s  {checks} checks  {note}", flush=True)
    print(f"mutant proofs: {len(proofs) - failed} of {len(proofs)} passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
