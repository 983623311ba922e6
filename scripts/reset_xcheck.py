#!/usr/bin/env python3
# Reset X check of a placed level
#
# Seen to fail on a copy of the lane's netlist in which the reset input of
# the gate in front of the rel_valid register was tied high, where rel_valid
# was unknown after the first edge in reset.
#
# With a reference netlist of a level, the registers that the reference lacks
# are judged as control outputs too, each against the reset value that
# synthesis writes into its name: known from the first edge in reset, at that
# value until the release and known after it. This was seen to fail on a copy
# of revision B's delivery netlist in which beyond_count[0] took its own QN
# as D, unknown from the first edge, and on one without beyond_seen, which
# left 8 new registers where 9 were expected.

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

# Output that tells the clear after reset has ended
DONE_OUTPUT = {"pdcp_lane": "init_done", "pdcp_delivery": "init_done", "pdcp_top": "ing_a_ready"}


def is_control(port):
    return port == "init_done" or port.endswith("_valid") or port.endswith("_ready")


def net_reference(module, net):
    """Verilog name of a net bit of the level's module, escaped where needed."""
    match = re.match(r"^(\w+)\[(\d+)\]$", net)
    if re.match(r"^[A-Za-z_]\w*$", net) or (match and match.group(1) in module.width):
        return net
    return "\\" + net + " "


def new_registers(design, level, module_name, reference_path):
    """Registers of a module that its reference netlist lacks, and those it lost."""
    reference = netlist.parse(reference_path).get(module_name)
    if reference is None:
        raise netlist.NetlistError(f"{reference_path} holds no module {module_name}")
    if module_name not in design:
        raise netlist.NetlistError(f"{level} holds no module {module_name}")
    module = design[module_name]
    current = netlist.registers(module)
    before = netlist.registers(reference)
    if module_name == level:
        paths = ["u_level."]
    else:
        paths = [f"u_level.{net_reference(design[level], name)}." for cell, name, _ in design[level].instances
                 if cell == module_name]
    found = []
    for name in sorted(set(current) - set(before)):
        cell, pins = current[name]
        pin = "QN" if "QN" in pins else "Q"
        if not pins.get(pin):
            raise netlist.NetlistError(f"{module_name}: register {name} has no net on Q or QN")
        for prefix in paths:
            found.append((prefix.replace("u_level.", "", 1) + name, prefix + net_reference(module, pins[pin][0]),
                          pin == "QN", netlist.reset_value(name)))
    return found, len(set(before) - set(current)), len(set(current) - set(before))


def write_glue(path, module, controls, data, registers=()):
    """Instance of the level with every input but clocks and resets low."""
    lines = ["// Level under reset", "",
             "module reset_dut (",
             "  input  logic clk,",
             "  input  logic tb_clk,",
             "  input  logic rst_n,",
             "  input  logic tb_rst_n,",
             f"  output wire  [{len(controls) + len(registers) - 1}:0] controls,",
             f"  output wire  [{len(data) - 1}:0] data",
             ");", ""]
    wires = []
    connections = []
    for port in module.ports:
        direction = module.direction[port]
        width = module.width.get(port, 1)
        if port in ("clk", "tb_clk", "rst_n", "tb_rst_n"):
            value = port
        elif direction == "input":
            value = f"{width}'b0"
        else:
            wires.append(f"  wire [{width - 1}:0] out_{port};")
            value = f"out_{port}"
        connections.append(f"    .{port}({value})")
    lines += wires + ["", f"  {module.name} u_level ("]
    lines.append(",\n".join(connections))
    lines += ["  );", ""]
    for group, bits in (("controls", controls), ("data", data)):
        for index, (port, bit) in enumerate(bits):
            lines.append(f"  assign {group}[{index}] = out_{port}[{bit}];")
    # Mark a register high while it is away from its reset value
    for index, (_, reference, inverted, value) in enumerate(registers, len(controls)):
        lines.append(f"  assign controls[{index}] = {reference} ^ 1'b{value ^ int(inverted)};")
    lines += ["", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(DONE_OUTPUT))
    parser.add_argument("--root", default=".")
    parser.add_argument("--work", help="run folder, build/LEVEL/reset_xcheck by default")
    parser.add_argument("--netlist", help="netlist of the level in place of the placed one")
    parser.add_argument("--netlist-of", action="append", metavar="LEVEL=FILE",
                        help="netlist of the level or of a partition in place of the placed one")
    parser.add_argument("--reference", action="append", metavar="LEVEL=FILE",
                        help="earlier netlist of the level or of a partition, whose new registers are judged")
    parser.add_argument("--added", action="append", metavar="LEVEL=COUNT",
                        help="number of registers that the level or partition adds to its reference")
    parser.add_argument("--simulator", required=True, help="command that runs FILELIST TOP")
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()
    root = os.path.abspath(options.root)
    work = os.path.abspath(options.work or os.path.join(root, "build", options.level, "reset_xcheck"))
    start = time.time()

    # Read the netlists and sort the outputs
    try:
        paths = netlist.level_netlists(root, options.level, netlist.pairs(options.netlist_of, "--netlist-of"))
        references = netlist.pairs(options.reference, "--reference")
        added = netlist.pairs(options.added, "--added")
        if set(added) - set(references):
            raise netlist.NetlistError("--added names a level without --reference")
        if options.netlist:
            if not os.path.isfile(options.netlist):
                raise netlist.NetlistError(f"netlist {options.netlist} is missing")
            paths[0] = os.path.abspath(options.netlist)
        print(f"reset_xcheck: {options.level}, reading {' '.join(paths)}", flush=True)
        if references:
            design = netlist.load(paths)
            module = design[options.level]
        else:
            module = netlist.parse(paths[0])[options.level]
    except (netlist.NetlistError, OSError, KeyError) as error:
        print(f"reset_xcheck: FAIL, cannot run: {error}")
        return 1

    # Find the registers that each reference lacks
    registers = []
    failures = 0
    try:
        for name, reference in sorted(references.items()):
            found, lost, count = new_registers(design, options.level, name, reference)
            expected = int(added[name]) if name in added else None
            good = lost == 0 and expected in (None, count)
            failures += not good
            print(f"reset_xcheck: {name} new registers {'PASS' if good else 'FAIL'}, {count} that {reference} lacks"
                  + (f", {expected} expected" if expected is not None else "")
                  + f", {lost} of its registers gone", flush=True)
            for register in found:
                if register[3] is None:
                    failures += 1
                    print(f"reset_xcheck: register {register[0]} FAIL, its name gives no reset value to judge")
                else:
                    registers.append(register)
    except (netlist.NetlistError, OSError, ValueError) as error:
        print(f"reset_xcheck: FAIL, cannot run: {error}")
        return 1
    controls = []
    data = []
    for port in module.ports:
        if module.direction[port] != "output" or port == "scan_out":
            continue
        bits = [(port, bit) for bit in range(module.width.get(port, 1))]
        (controls if is_control(port) else data).extend(bits)
    done = DONE_OUTPUT[options.level]
    if (done, 0) not in controls:
        print(f"reset_xcheck: FAIL, cannot run: {options.level} has no output {done}")
        return 1
    data_low = options.level == "pdcp_top"
    print(f"reset_xcheck: {len(controls)} control outputs, "
          + (f"{len(registers)} new registers, " if references else "")
          + f"{len(data)} data bits, data {'must be low' if data_low else 'reported only'} in reset", flush=True)

    # Write the glue and run the reset sequence
    os.makedirs(work, exist_ok=True)
    write_glue(os.path.join(work, "reset_dut.sv"), module, controls, data, registers)
    harness = os.path.join(root, "tests", "cases", "reset_xcheck_tb.sv")
    print(f"reset_xcheck: simulating, log in {work}/sim.log", flush=True)
    try:
        files = netlist.write_cell_library(work) + netlist.macro_models(root) + paths
        files += [os.path.join(work, "reset_dut.sv"), harness]
        settings = [f"-G CONTROLS={len(controls) + len(registers)}", f"-G DATA={len(data)}",
                    f"-G DONE={controls.index((done, 0))}", f"-G DATA_LOW_IN_RESET={int(data_low)}"]
        status, log_path = netlist.simulate(options.simulator, files, settings, "reset_xcheck_tb",
                                            work, options.timeout)
    except netlist.NetlistError as error:
        print(f"reset_xcheck: FAIL, {error}")
        return 1

    # Read the results back by port
    control_results = {}
    data_results = {}
    summary = None
    notes = []
    for line in open(log_path):
        line = line.strip()
        match = re.match(r"^reset_xcheck: control (\d+) (PASS|FAIL)(.*)$", line)
        if match:
            control_results[int(match.group(1))] = (match.group(2), match.group(3))
        match = re.match(r"^reset_xcheck: data (\d+) (FAIL|note)(.*)$", line)
        if match:
            data_results[int(match.group(1))] = (match.group(2), match.group(3))
        if re.match(r"^reset_xcheck: (done|resets released)", line):
            notes.append(line)
        if line.startswith("reset_xcheck: simulation done"):
            summary = line
    if summary is None or len(control_results) != len(controls) + len(registers):
        print(f"reset_xcheck: FAIL, the simulation did not report every output (exit {status})")
        os.system(f"tail -n 20 {log_path}")
        return 1
    for line in notes:
        print(line)
    for index, (port, bit) in enumerate(controls):
        verdict, detail = control_results[index]
        name = f"{port}[{bit}]" if module.width.get(port) else port
        print(f"reset_xcheck: {name} {verdict}{detail}", flush=True)
        failures += verdict == "FAIL"
    for index, (name, _, _, value) in enumerate(registers, len(controls)):
        verdict, detail = control_results[index]
        detail = detail.replace("first high in reset", "first off its reset value in reset")
        print(f"reset_xcheck: register {name} {verdict}, reset value {value}{detail}", flush=True)
        failures += verdict == "FAIL"
    by_port = {}
    for index, (verdict, detail) in sorted(data_results.items()):
        port, bit = data[index]
        by_port.setdefault((port, verdict), []).append((bit, detail))
    for (port, verdict), bits in sorted(by_port.items()):
        print(f"reset_xcheck: {port} {verdict}, {len(bits)} bits, bit {bits[0][0]}{bits[0][1]}")
        failures += len(bits) if verdict == "FAIL" else 0
    data_ports = sorted({port for port, _ in data})
    for port in data_ports:
        if (port, "FAIL") not in by_port and (port, "note") not in by_port:
            print(f"reset_xcheck: {port} PASS, low in reset and known after")
    if "done FAIL" in open(log_path).read():
        print(f"reset_xcheck: {done} FAIL, not high within the limit after the release")
        failures += 1
    if status != 0 and failures == 0:
        print(f"reset_xcheck: FAIL, the simulator exited {status}")
        return 1

    elapsed = int(time.time() - start)
    verdict = "PASS" if failures == 0 else "FAIL"
    checked = (f"{len(controls)} control outputs, {len(registers)} new registers" if references
               else f"{len(controls)} control outputs")
    print(f"reset_xcheck: {verdict}, {options.level}, {checked} and "
          f"{len(data)} data bits checked, {failures} failures, {elapsed} s")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
