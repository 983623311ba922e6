#!/usr/bin/env python3
# Scan chain flush of a placed level
#
# Seen to fail on a copy of the lane's netlist with the SI nets of flip-flop
# 101 of chain 2 and flip-flop 301 of chain 3 swapped, where the trace found
# each chain starting at the other's scan input and the simulator saw
# chain 3 deliver 200 cycles early and chain 2 deliver wrong bits.
#
# A chain given an order file is followed flop by flop. That was seen to fail
# on a copy of revision B's delivery netlist in which beyond_count[4] took
# the scan input of beyond_count[3], which left chain 9 with 513 of its 514
# flip-flops and its data one cycle early, and on an order file with
# beyond_count[1] and beyond_count[2] swapped.

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

# Top scan bits that pass through a partition, as the interface places them
TOP_PARTITION_BITS = [(8 + 20 * lane, 20, f"u_lane{lane}", "pdcp_lane") for lane in range(4)]
TOP_PARTITION_BITS.append((88, 14, "u_delivery", "pdcp_delivery"))
PATTERN = 64
LONGEST_CHAIN = 600


def report_path(root, level):
    return os.path.join(root, "build", level, "orfs", "reports", "asap7", level, "base", "scan_chains.rpt")


def read_report(root, level):
    path = report_path(root, level)
    if not os.path.isfile(path):
        raise netlist.NetlistError(f"chain report {path} is missing")
    chains = {}
    lines = open(path).read().splitlines()
    if not lines or lines[0].split() != ["chain", "domain", "length", "first", "last"]:
        raise netlist.NetlistError(f"{path}: unexpected header")
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
            raise netlist.NetlistError(f"{path}: unparsed line {line!r}")
        chains[int(fields[0])] = {
            "domain": fields[1],
            "length": int(fields[2]),
            "first": fields[3].replace("\\", ""),
            "last": fields[4].replace("\\", ""),
        }
    return chains


def read_order(path):
    """Chain number and flip-flops, scan input first, of a chain order file."""
    if not os.path.isfile(path):
        raise netlist.NetlistError(f"chain order {path} is missing")
    lines = [line.strip() for line in open(path) if line.strip()]
    match = re.match(r"^# scan_in\[(\d+)\] to scan_out\[(\d+)\], (\d+) flip-flops$", lines[0] if lines else "")
    if not match or match.group(1) != match.group(2):
        raise netlist.NetlistError(f"{path}: unexpected header")
    flops = [line.replace("\\", "") for line in lines[1:]]
    if len(flops) != int(match.group(3)):
        raise netlist.NetlistError(f"{path}: header gives {match.group(3)} flip-flops, the file lists {len(flops)}")
    return int(match.group(1)), flops


def ordered(chain, path):
    """Take a chain's length and ends from its order file, which the trace then follows flop by flop."""
    bit, flops = read_order(path)
    if not flops:
        raise netlist.NetlistError(f"{path}: no flip-flops")
    return bit, dict(chain, length=len(flops), first=flops[0], last=flops[-1], order=flops, order_file=path)


def expected_chains(root, level, width, orders=None):
    """Length and end flip-flops of each scan bit, from the chain reports and order files."""
    orders = orders or {}
    own = read_report(root, level)
    expected = {}
    for bit, chain in own.items():
        expected[bit] = dict(chain, prefix="")
    if level in orders:
        bit, chain = ordered({}, orders[level])
        if bit not in own:
            raise netlist.NetlistError(f"{level} report has no chain {bit}")
        expected[bit] = dict(chain, domain=own[bit]["domain"], prefix="")
    if level == "pdcp_top":
        for base, count, instance, partition in TOP_PARTITION_BITS:
            inner = read_report(root, partition)
            if partition in orders:
                bit, chain = ordered({}, orders[partition])
                if bit not in inner:
                    raise netlist.NetlistError(f"{partition} report has no chain {bit}")
                inner[bit] = dict(chain, domain=inner[bit]["domain"])
            for index in range(count):
                if index not in inner:
                    raise netlist.NetlistError(f"{partition} report has no chain {index}")
                expected[base + index] = dict(inner[index], prefix=instance + "/")
    unknown = sorted(set(orders) - {level} - {part for _, _, _, part in TOP_PARTITION_BITS if level == "pdcp_top"})
    if unknown:
        raise netlist.NetlistError(f"chain order given for {' '.join(unknown)}, which {level} does not hold")
    missing = [bit for bit in range(width) if bit not in expected]
    if missing:
        raise netlist.NetlistError(f"no chain reported for scan bits {missing}")
    return expected


def trace(design, module, net):
    """Follow a scan output back to its scan input through buffers, inverters and scan flops."""
    flops = []
    inversions = 0
    for _ in range(100000):
        driver = design.drivers[module].get(net)
        if driver is None:
            raise netlist.NetlistError(f"{module}: net {net} has no driver")
        if driver[0] == "port":
            return driver[1], flops, inversions
        if driver[0] == "assign":
            net = driver[1]
            continue
        _, cell, name, pin = driver
        if cell in design.modules:
            start, inner_flops, inner_inversions = trace(design, cell, pin)
            flops.extend(f"{name}/{flop}" for flop in inner_flops)
            inversions += inner_inversions
            net = design.pin_bit(module, name, start)
            continue
        base = netlist.cell_base(cell) or cell
        if re.match(r"^(BUF|HB)", base):
            net = design.pin_bit(module, name, "A")
        elif re.match(r"^(INV|CKINV)", base):
            inversions += 1
            net = design.pin_bit(module, name, "A")
        elif base.startswith("SDFH") and pin == "QN":
            flops.append(name)
            net = design.pin_bit(module, name, "SI")
        else:
            raise netlist.NetlistError(f"{module}: net {net} is driven by {cell} {name} pin {pin}")
    raise netlist.NetlistError(f"{module}: chain does not end")


def write_glue(path, module, width):
    """Instance of the level in shift: both clocks from the harness, every other input tied."""
    lines = ["// Level in scan shift", "",
             "module scan_dut (",
             "  input  logic clk,",
             f"  input  logic [{width - 1}:0] scan_in,",
             f"  output wire  [{width - 1}:0] scan_out",
             ");", "", f"  {module.name} u_level ("]
    connections = []
    for port in module.ports:
        direction = module.direction[port]
        if port in ("clk", "tb_clk"):
            value = "clk"
        elif port in ("rst_n", "tb_rst_n", "scan_en", "scan_mode"):
            value = "1'b1"
        elif port in ("scan_in", "scan_out"):
            value = port
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["pdcp_lane", "pdcp_delivery", "pdcp_top"])
    parser.add_argument("--root", default=".")
    parser.add_argument("--work", help="run folder, build/LEVEL/scan_shift by default")
    parser.add_argument("--netlist", help="netlist of the level in place of the placed one")
    parser.add_argument("--netlist-of", action="append", metavar="LEVEL=FILE",
                        help="netlist of the level or of a partition in place of the placed one")
    parser.add_argument("--order", action="append", metavar="LEVEL=FILE",
                        help="order file of one chain of the level or of a partition, followed flop by flop")
    parser.add_argument("--simulator", required=True, help="command that runs FILELIST TOP")
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()
    root = os.path.abspath(options.root)
    work = os.path.abspath(options.work or os.path.join(root, "build", options.level, "scan_shift"))
    start = time.time()
    failures = []

    # Read the netlists and the chain reports
    try:
        paths = netlist.level_netlists(root, options.level, netlist.pairs(options.netlist_of, "--netlist-of"))
        orders = {name: os.path.abspath(path) for name, path in netlist.pairs(options.order, "--order").items()}
        if options.netlist:
            if not os.path.isfile(options.netlist):
                raise netlist.NetlistError(f"netlist {options.netlist} is missing")
            paths[0] = os.path.abspath(options.netlist)
        print(f"scan_shift: {options.level}, reading {' '.join(paths)}", flush=True)
        design = netlist.Design(netlist.load(paths))
        module = design.modules[options.level]
        width = module.width.get("scan_out")
        if not width or module.width.get("scan_in") != width:
            raise netlist.NetlistError("scan_in and scan_out are missing or differ in width")
        expected = expected_chains(root, options.level, width, orders)
    except (netlist.NetlistError, OSError) as error:
        print(f"scan_shift: FAIL, cannot run: {error}")
        return 1

    # Trace each chain in the netlist and compare it with the report
    table = []
    for bit in range(width):
        chain = expected[bit]
        length = chain["length"]
        problem = None
        parity = length % 2
        try:
            start_bit, flops, inversions = trace(design, options.level, f"scan_out[{bit}]")
            flops.reverse()
            parity = (len(flops) + inversions) % 2
            if start_bit != f"scan_in[{bit}]":
                problem = f"starts at {start_bit} with {len(flops)} flip-flops"
            elif length > LONGEST_CHAIN:
                problem = f"has {length} flip-flops, more than {LONGEST_CHAIN}"
            elif len(flops) != length:
                source = os.path.basename(chain["order_file"]) if "order" in chain else "the report"
                problem = f"has {len(flops)} flip-flops in the netlist, {length} in {source}"
            elif flops[0] != chain["prefix"] + chain["first"] or flops[-1] != chain["prefix"] + chain["last"]:
                problem = f"runs from {flops[0]} to {flops[-1]}, unlike the report"
            elif "order" in chain:
                order = [chain["prefix"] + flop for flop in chain["order"]]
                wrong = [index for index, (found, listed) in enumerate(zip(flops, order)) if found != listed]
                if wrong:
                    problem = (f"holds {flops[wrong[0]]} at position {wrong[0] + 1}, where "
                               f"{os.path.basename(chain['order_file'])} lists {order[wrong[0]]}")
        except netlist.NetlistError as error:
            inversions = None
            problem = str(error)
        if problem:
            failures.append(bit)
            print(f"scan_shift: chain {bit} netlist trace FAIL, {problem}", flush=True)
        else:
            print(f"scan_shift: chain {bit} netlist trace ok, {length} flip-flops ({chain['domain']}), "
                  f"{inversions} inverters, {'inverting' if parity else 'not inverting'}"
                  + (f", in the order of {os.path.relpath(chain['order_file'], root)}" if "order" in chain else ""), flush=True)
        table.append((length, parity))

    # Write the run folder: cell models, glue and chain table
    os.makedirs(work, exist_ok=True)
    write_glue(os.path.join(work, "scan_dut.sv"), module, width)
    with open(os.path.join(work, "chains.hex"), "w") as handle:
        for length, parity in table:
            handle.write(f"{(parity << 16) | length:08x}\n")
    harness = os.path.join(root, "tests", "cases", "scan_shift_tb.sv")

    # Shift every chain at once in the simulator
    print(f"scan_shift: simulating {width} chains, log in {work}/sim.log", flush=True)
    try:
        files = netlist.write_cell_library(work) + netlist.macro_models(root) + paths
        files += [os.path.join(work, "scan_dut.sv"), harness]
        settings = [f"-G CHAINS={width}", f"-G PATTERN={PATTERN}", f"+chains={work}/chains.hex"]
        status, log_path = netlist.simulate(options.simulator, files, settings, "scan_shift_tb",
                                            work, options.timeout)
    except netlist.NetlistError as error:
        print(f"scan_shift: FAIL, {error}")
        return 1
    results = {}
    summary = None
    for line in open(log_path):
        match = re.match(r"^scan_shift: chain (\d+) (PASS|FAIL)(.*)$", line.strip())
        if match:
            results[int(match.group(1))] = (match.group(2), match.group(3))
        if line.startswith("scan_shift: simulation done"):
            summary = line.strip()
    if summary is None or len(results) != width:
        print(f"scan_shift: FAIL, the simulation did not report every chain (exit {status})")
        os.system(f"tail -n 20 {log_path}")
        return 1
    for bit in range(width):
        verdict, detail = results[bit]
        print(f"scan_shift: chain {bit} simulation {verdict}{detail}", flush=True)
        if verdict == "FAIL" and bit not in failures:
            failures.append(bit)
    if status != 0 and not failures:
        print(f"scan_shift: FAIL, the simulator exited {status}")
        return 1

    elapsed = int(time.time() - start)
    passed = width - len(failures)
    verdict = "PASS" if not failures else "FAIL"
    print(f"scan_shift: {verdict}, {options.level}, {passed} of {width} chains pass, "
          f"{len(failures)} fail, {elapsed} s")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
