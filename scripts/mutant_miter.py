#!/usr/bin/env python3
"""Sequential equivalence of a mutated module with its RTL, by a miter and a model checker.

Usage: scripts/mutant_miter.py PATCH MODULE [--registers] [--when REGISTER=CONDITION]...
                                [--assume FILE] [--depth N] [--timeout S]

The patch is applied to a copy of rtl/ in build/mutant_miter/NAME. Both versions
of MODULE are flattened, and each memory macro inside is cut out and replaced by
ports: its read data becomes one input that both versions share, and its other
pins become outputs. The miter starts both versions from all zeros, drives them
with the same inputs and asserts in every cycle that every output is equal, and
that the macro pins agree wherever the macro reads them: addresses while enabled,
write data under its mask while writing. With equal macro pins both memories hold
the same words, so shared read data stands for any memory. An assumption file
holds SystemVerilog statements on the miter's ports, which carry the module's
port names (outputs as the original drives them).

With --registers every register is compared as well, which makes the claim
provable by induction; --when names a register that the mutation may change
while a condition on the original's registers shows that nothing reads it.
Without --registers the checker searches for an invariant itself, which can
take long on a large module. Only a proof passes.
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.realpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
MACROS = ["fakeregfile_128x64", "fakeregfile_64x64", "fakeram_256x128"]

# Pins of each macro kind that count only under an enable: pin -> enable expression
RULES = {
    "fakeregfile": {
        "raddr_in": "{p}ren_in",
        "waddr_in": "{p}wen_in",
        "wmask_in": "{p}wen_in",
        "wdata_in": "{p}wen_in",
    },
    "fakeram": {
        "we_in": "{p}ce_in",
        "addr_in": "{p}ce_in",
        "wd_in": "{p}ce_in && {p}we_in",
    },
}
MASKED = {("fakeregfile", "wdata_in"): "wmask_in"}

# Behaviour of the kit's clock gate for the model checker: a latch open while the clock is low
CLOCK_GATE_MODEL = """module ICGx1_ASAP7_75t_R (output logic GCLK, input logic CLK, input logic ENA, input logic SE);
  logic open;
  always_latch if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
"""


def say(text):
    print(f"mutant miter: {text}", flush=True)


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


def run(command, log, cwd, timeout=None):
    with open(os.path.join(cwd, log), "w") as out:
        return subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT, timeout=timeout).returncode


def flatten(side, rtl_dir, files, module, work, registers):
    """Flatten one version of MODULE with its macros cut out; return its ports."""
    libs = " ".join(f"{LIB_DIR}/{m}.lib" for m in MACROS)
    sources = " ".join(["clock_gate_model.sv"] + [os.path.join(rtl_dir, os.path.relpath(f, "rtl")) for f in files])
    script = (
        f"read_liberty -lib {libs}; read_slang {sources} --top {module}; hierarchy -top {module}; proc; flatten; "
        + "".join(f"expose -evert t:{m}; " for m in MACROS)
        + ("opt_clean; expose -dff; " if registers else "")
        + f"opt_clean; rename {module} {side}; hierarchy -top {side}; write_rtlil {side}.il; write_json {side}.json"
    )
    if run(["yosys", "-q", "-p", script], f"{side}.log", work) != 0:
        sys.exit(f"mutant miter: FAIL, {side} did not elaborate; see {work}/{side}.log")
    ports = json.load(open(os.path.join(work, f"{side}.json")))["modules"][side]["ports"]
    return {name: (p["direction"], len(p["bits"])) for name, p in ports.items()}


def write_miter(ports, assume, work, when):
    lines = ["module miter ("]
    inputs = [n for n, (d, _) in ports.items() if d == "input"]
    lines.append(",\n".join(f"  input logic [{ports[n][1] - 1}:0] {escaped(n)}" for n in inputs))
    lines.append(");")
    outputs = [n for n, (d, _) in ports.items() if d == "output"]
    for n in outputs:
        lines.append(f"  logic [{ports[n][1] - 1}:0] {escaped(n)};")
        lines.append(f"  logic [{ports[n][1] - 1}:0] {escaped('gate.' + n)};")
    for side, prefix in (("gold", ""), ("gate", "gate.")):
        conns = [f"    .{escaped(n)}({escaped(n)})" for n in inputs]
        conns += [f"    .{escaped(n)}({escaped(prefix + n)})" for n in outputs]
        lines.append(f"  {side} u_{side} (\n" + ",\n".join(conns) + "\n  );")

    # Compare every output, and macro pins where the macro reads them
    checks = []
    for n in outputs:
        instance, _, pin = n.rpartition(".")
        kind = None
        if instance and f"{instance}.wen_in" in ports:
            kind = "fakeregfile"
        elif instance and f"{instance}.ce_in" in ports:
            kind = "fakeram"
        gold, gate = escaped(n), escaped("gate." + n)
        if kind and (kind, pin) in MASKED:
            mask = escaped(f"{instance}.{MASKED[(kind, pin)]}")
            same = f"(({gold} & {mask}) == ({gate} & {mask}))"
        else:
            same = f"({gold} == {gate})"
        if n in when:
            checks.append(f"!({when[n]}) || {same}")
        elif kind and pin in RULES[kind]:
            enable = RULES[kind][pin].replace("{p}", f"{instance}.")
            enable = re.sub(r"([A-Za-z_][\w.]*\.[\w]+)", lambda m: escaped(m.group(1)), enable)
            checks.append(f"!({enable}) || {same}")
        else:
            checks.append(same)
    lines.append("  always @* begin")
    for c in checks:
        lines.append(f"    assert ({c});")
    lines.append("  end")
    if assume:
        lines.append(f"  // assumptions from {os.path.relpath(assume, ROOT)}")
        lines.append(open(assume).read().rstrip())
    lines.append("endmodule")
    open(os.path.join(work, "miter.sv"), "w").write("\n".join(lines) + "\n")
    return len(checks)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("patch")
    parser.add_argument("module")
    parser.add_argument("--assume")
    parser.add_argument("--registers", action="store_true",
                        help="compare every register of the two versions too, for a proof by induction")
    parser.add_argument("--when", action="append", default=[], metavar="REGISTER=CONDITION",
                        help="compare a register only where the condition, on the original's ports, holds")
    parser.add_argument("--depth", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=int(os.environ.get("MUTANT_MITER_TIMEOUT_S", "900")))
    args = parser.parse_args()

    patch = os.path.realpath(args.patch)
    assume = os.path.realpath(args.assume) if args.assume else None
    name = os.path.splitext(os.path.basename(patch))[0]
    work = os.path.realpath(os.path.join(ROOT, "build", "mutant_miter", name))
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(os.path.join(work, "mutated"))
    say(f"{name}, {args.module}, in {work}")

    # Apply the mutation to a copy of the RTL
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(work, "mutated", "rtl"))
    if run(["patch", "-s", "-p1", "-i", patch], "patch.log", os.path.join(work, "mutated")) != 0:
        say(f"FAIL, {name} does not apply to rtl/")
        return 1
    if subprocess.run(["diff", "-rq", os.path.join(ROOT, "rtl"), os.path.join(work, "mutated", "rtl")],
                      stdout=subprocess.DEVNULL).returncode == 0:
        say(f"FAIL, {name} changes nothing")
        return 1
    open(os.path.join(work, "clock_gate_model.sv"), "w").write(CLOCK_GATE_MODEL)

    # Flatten both versions with their macros cut out
    files = json.load(open(os.path.join(ROOT, "designs", "pdcp_top.json")))["files"]
    gold = flatten("gold", os.path.join(ROOT, "rtl"), files, args.module, work, args.registers)
    gate = flatten("gate", os.path.join(work, "mutated", "rtl"), files, args.module, work, args.registers)
    when = dict(w.split("=", 1) for w in args.when)
    for register in when:
        if register not in gold:
            say(f"FAIL, {register} is no register or port of {args.module}")
            return 1
    if gold != gate:
        say("FAIL, the two versions have different ports")
        return 1
    count = write_miter(gold, assume, work, when)
    say(f"{count} comparisons of outputs and macro pins")

    # Prove from a start of zeros
    # Registers compared one to one make the claim inductive; otherwise the checker searches for an invariant
    engine = "smtbmc yices" if args.registers else "abc pdr"
    sby = f"""[options]
mode prove
multiclock on
depth {args.depth}

[engines]
{engine}

[script]
read_rtlil gold.il
read_rtlil gate.il
read_verilog -sv -formal miter.sv
hierarchy -top miter
proc
flatten
setundef -undriven -anyseq
setundef -init -zero

[files]
gold.il
gate.il
miter.sv
"""
    open(os.path.join(work, "miter.sby"), "w").write(sby)
    say(f"proving with a time limit of {args.timeout} s")
    try:
        status = run(["sby", "-f", "miter.sby"], "sby.log", work, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        say(f"FAIL, {name}: no answer within {args.timeout} s")
        return 1
    verdict = open(os.path.join(work, "sby.log")).read()
    summary = [l for l in verdict.splitlines() if "summary" in l or "DONE" in l]
    for line in summary[-4:]:
        print("  " + line.split("] ", 1)[-1])
    if status != 0 or "DONE (PASS" not in verdict:
        say(f"FAIL, {name}: not proved; see {work}/sby.log")
        return 1
    say(f"PASS, {name} leaves every output of {args.module} unchanged from a start of zeros")
    return 0


if __name__ == "__main__":
    sys.exit(main())
