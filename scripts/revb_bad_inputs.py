#!/usr/bin/env python3
# Revision B checks on bad inputs
#
# Seen to fail when asked for a register that the build lacks: with
# --flag-register u_exception.beyond_lost the database edit printed "FAIL: 0
# flip-flops of register u_exception.beyond_lost in
# build/revb/pdcp_delivery/pdcp_delivery.odb, 1 expected", and with
# --count-register u_exception.beyond_cnt the netlist edit printed "no bad
# copy chain_skip, 0 flip-flops of register u_exception.beyond_cnt[3] in
# build/revb/pdcp_delivery/pdcp_delivery.v, 1 expected". On a build without
# the top's sign-off folder, flat-timing-top-revb failed on the stale SPEF
# only for the missing build/signoff/pdcp_top/layout/final.v, and counted as
# a miss.

import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import revb_checks_record as record

KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"


class BadCopy(Exception):
    pass


def say(text):
    print(f"revb_bad_inputs: {text}", flush=True)


def register_pattern(register):
    """Instance name of a register's flip-flop, with or without the escape."""
    return re.compile(r"^(\s*)(\w+)(\s+)(\\?" + re.escape(register) + r"\$\S*)(\s*)\((.*?)\);", re.M | re.S)


def find_flop(text, register, path):
    matches = list(register_pattern(register).finditer(text))
    if len(matches) != 1:
        raise BadCopy(f"{len(matches)} flip-flops of register {register} in {path}, 1 expected")
    return matches[0]


def pin_net(match, pin, path):
    nets = re.findall(r"\.\s*" + pin + r"\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", match.group(6))
    if len(nets) != 1:
        raise BadCopy(f"{match.group(4)} in {path} has {len(nets)} connections of pin {pin}, 1 expected")
    return nets[0]


def set_pin(text, register, pin, net, path):
    """Connect one pin of a register's flip-flop to another net."""
    match = find_flop(text, register, path)
    before = pin_net(match, pin, path)
    if before == net:
        raise BadCopy(f"{match.group(4)} pin {pin} is on {net.strip()} already")
    body = re.sub(r"(\.\s*" + pin + r"\s*\(\s*)(\\\S+\s|[^()\s]+)(\s*\))",
                  lambda found: found.group(1) + net + found.group(3), match.group(6))
    edited = text[:match.start(6)] + body + text[match.end(6):]
    if pin_net(find_flop(edited, register, path), pin, path) != net:
        raise BadCopy(f"pin {pin} of {match.group(4)} did not take {net.strip()}")
    say(f"{match.group(4)} pin {pin} moved from {before.strip()} to {net.strip()}")
    return edited


def read(path):
    if not path.is_file():
        raise BadCopy(f"missing input {path}")
    return path.read_text()


def write(path, text):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)
    say(f"wrote {path}")


def lib_cells(group):
    """RVT cells of one Liberty group of the kit at SS."""
    found = sorted((KIT / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_RVT_SS_nldm_*.lib.gz"))
    if not found:
        raise BadCopy(f"no RVT Liberty of group {group} in {KIT}")
    cells = set()
    for path in found:
        with gzip.open(path, "rt") as handle:
            cells.update(re.findall(r"^\s*cell\s*\(\s*(\w+_ASAP7_75t_R)\s*\)", handle.read(), re.M))
    return cells


class Maker:
    """Bad copies of revision B's delivery inputs, made from the build."""

    def __init__(self, options):
        self.options = options
        build = Path(options.build)
        self.netlist = build / "revb" / "pdcp_delivery" / "pdcp_delivery.v"
        self.order = build / "revb" / "pdcp_delivery" / "scan_order.txt"
        self.database = build / "revb" / "pdcp_delivery" / "pdcp_delivery.odb"
        self.views = build / "revb"
        self.reva_spef = build / "pdcp_delivery" / "views" / "pdcp_delivery.spef"
        self.count = options.count_register
        self.flag = options.flag_register

    def edit_database(self, folder, edit, register, pin=""):
        out = folder / "pdcp_delivery"
        log = folder / "make_copy.log"
        environment = dict(os.environ, BAD_ODB=str(self.database), BAD_EDIT=edit, BAD_REGISTER=register,
                           BAD_PIN=pin, BAD_OUT=str(out))
        command = [self.options.tool, "-threads", "4", "-exit", str(Path(__file__).with_name("revb_bad_db.tcl"))]
        with open(log, "w") as handle:
            status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
        lines = log.read_text().splitlines()
        for line in lines:
            if line.startswith(("revb_bad_db: ", "FAIL: ")):
                print(f"  {line}", flush=True)
        if status != 0 or not any(line.startswith("revb_bad_db: wrote ") for line in lines):
            raise BadCopy(f"the database edit {edit} of {register} failed, exit {status}, log in {log}")
        for suffix in (".odb", ".def", ".v"):
            if not out.with_suffix(suffix).is_file():
                raise BadCopy(f"the database edit wrote no {out.with_suffix(suffix)}")
        return {}

    def chain_skip(self, folder):
        text = read(self.netlist)
        skipped = find_flop(text, f"{self.count}[3]", self.netlist)
        text = set_pin(text, f"{self.count}[4]", "SI", pin_net(skipped, "SI", self.netlist), self.netlist)
        write(folder / "pdcp_delivery.v", text)
        return {"REVB_NETLIST_pdcp_delivery": folder / "pdcp_delivery.v"}

    def order_swapped(self, folder):
        lines = read(self.order).splitlines()
        first, second = f"{self.count}[1]$", f"{self.count}[2]$"
        places = [[index for index, line in enumerate(lines) if line.replace("\\", "").startswith(name)]
                  for name in (first, second)]
        if any(len(place) != 1 for place in places):
            raise BadCopy(f"{self.order} lists {first} and {second} {len(places[0])} and {len(places[1])} times, "
                          "once each expected")
        (low,), (high,) = places
        lines[low], lines[high] = lines[high], lines[low]
        say(f"swapped lines {low + 1} and {high + 1} of {self.order}")
        write(folder / "scan_order.txt", "\n".join(lines) + "\n")
        return {"REVB_SCAN_ORDER_pdcp_delivery": folder / "scan_order.txt"}

    def reset_broken(self, folder):
        text = read(self.netlist)
        register = f"{self.count}[0]"
        own = pin_net(find_flop(text, register, self.netlist), "QN", self.netlist)
        text = set_pin(text, register, "D", own, self.netlist)
        write(folder / "pdcp_delivery.v", text)
        return {"REVB_NETLIST_pdcp_delivery": folder / "pdcp_delivery.v"}

    def flop_gone(self, folder):
        self.edit_database(folder, "drop", self.flag)
        if f"{self.flag}$" in read(folder / "pdcp_delivery.v").replace("\\", ""):
            raise BadCopy(f"{folder / 'pdcp_delivery.v'} still holds {self.flag}")
        return {"REVB_NETLIST_pdcp_delivery": folder / "pdcp_delivery.v",
                "REVB_ODB_pdcp_delivery": folder / "pdcp_delivery.odb"}

    def stray_clock(self, folder):
        self.edit_database(folder, "clock_buffer", self.flag)
        return {"REVB_ODB_pdcp_delivery": folder / "pdcp_delivery.odb"}

    def si_open(self, folder):
        self.edit_database(folder, "open_pin", f"{self.count}[4]", "SI")
        return {"REVB_DEF_pdcp_delivery": folder / "pdcp_delivery.def"}

    def no_views(self, folder):
        # Keep everything of the views but the LEF and the timing views
        copied = 0
        for part in ("pdcp_lane", "pdcp_delivery"):
            source = self.views / part / "views"
            if not source.is_dir():
                raise BadCopy(f"missing input {source}")
            target = folder / "views" / part / "views"
            target.mkdir(parents=True)
            for path in sorted(source.iterdir()):
                if path.is_file() and not re.search(r"\.(lef|lib)(\.gz)?$", path.name):
                    shutil.copy2(path, target / path.name)
                    copied += 1
            left = sorted(path.name for path in target.iterdir() if re.search(r"\.(lef|lib)", path.name))
            if left:
                raise BadCopy(f"{target} still holds {' '.join(left)}")
        say(f"copied {copied} files of the partitions' views without their LEF and timing views")
        return {"REVB_VIEWS": folder / "views"}

    def stale_spef(self, folder):
        if not self.reva_spef.is_file():
            raise BadCopy(f"missing input {self.reva_spef}")
        shutil.copy2(self.reva_spef, folder / "pdcp_delivery.spef")
        say(f"copied revision A's {self.reva_spef}")
        return {"REVB_SPEF_pdcp_delivery": folder / "pdcp_delivery.spef"}

    def slvt(self, folder):
        text = read(self.netlist)
        simple = lib_cells("INVBUF") | lib_cells("SIMPLE")
        slvt_lef = read(KIT / "lef" / "asap7sc7p5t_28_SL_1x_220121a.lef")
        twins = {cell: cell[:-1] + "SL" for cell in simple
                 if re.search(r"^MACRO\s+" + re.escape(cell[:-1] + "SL") + r"\s*$", slvt_lef, re.M)}
        swapped = 0

        def swap(match):
            nonlocal swapped
            if match.group(2) not in twins:
                return match.group(0)
            swapped += 1
            return match.group(1) + twins[match.group(2)] + match.group(3)

        text = re.sub(r"^(\s*)(\w+_ASAP7_75t_R)(\s+(?:\\\S+|\w+)\s*\()", swap, text, flags=re.M)
        if not swapped:
            raise BadCopy(f"no RVT inverter, buffer or simple gate in {self.netlist}")
        say(f"swapped {swapped} cells to their SLVT twins")
        write(folder / "pdcp_delivery.v", text)
        return {"REVB_NETLIST_pdcp_delivery": folder / "pdcp_delivery.v"}

    def no_db(self, folder):
        absent = folder / "pdcp_delivery.odb"
        if absent.exists():
            raise BadCopy(f"{absent} exists")
        return {"REVB_ODB_pdcp_delivery": absent}


# A line that each bad input must bring into the target's logs, besides the
# failure itself, so that a target which fails for some other reason counts
# as a miss. None takes any failure.
REASONS = {
    ("scan-shift-delivery-revb", "chain_skip"): r"chain 9 .*FAIL",
    ("scan-shift-top-revb", "chain_skip"): r"chain 97 .*FAIL",
    ("scan-shift-delivery-revb", "order_swapped"): r"chain 9 .*FAIL",
    ("reset-xcheck-delivery-revb", "reset_broken"): r"beyond_count\[0\]\S* FAIL",
    ("reset-xcheck-delivery-revb", "flop_gone"): r"new registers FAIL, 8 that",
    ("reset-xcheck-top-revb", "flop_gone"): r"new registers FAIL, 8 that",
    ("clock-tree-delivery-revb", "flop_gone"): r"^FAIL: 8 registers that",
    ("clock-tree-delivery-revb", "stray_clock"): r"^FAIL: every one of \d+ new registers hangs .*beyond_seen",
    ("check-floorplan-delivery-revb", "si_open"): r"^FAIL: \d+ scan flip-flops, \d+ of them on no chain",
    ("check-floorplan-top-revb", "no_views"): None,
    ("clock-tree-top-revb", "no_views"): r"^FAIL: missing input .*\.lib",
    ("flat-timing-delivery-revb", "stale_spef"): r"^FAIL: every loaded driver has parasitics",
    ("flat-timing-top-revb", "stale_spef"): r"^FAIL: every loaded driver has parasitics",
    ("vt-share-delivery-revb", "slvt"): r"^FAIL: SLVT (area|cells)",
    ("ir-top-revb", "no_db"): r"^FAIL: missing input .*pdcp_delivery\.odb",
}


def run_target(options, target, folder, variables, logs):
    """Run one target on a bad copy and judge its exit status and logs."""
    for log in logs:
        (folder / log).unlink(missing_ok=True)
    settings = [f"REVB_CHECK_DIR={folder}"] + [f"{name}={value}" for name, value in sorted(variables.items())]
    command = options.make.split() + ["--no-print-directory", "-k", target] + settings
    say(f"{target} on {folder.name}: {' '.join(command)}")
    output = folder / f"make_{target}.log"
    start = time.time()
    with open(output, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    say(f"{target} on {folder.name}: exit {status} after {time.time() - start:.0f} s, make output in {output}")
    if status == 0:
        return f"{target} passed on {folder.name}"
    paths = [folder / log for log in logs]
    try:
        line = record.first_fail(paths)
    except record.Missing as error:
        return f"{target} on {folder.name} failed without a failing line: {error}"
    reason = REASONS.get((target, folder.name), "")
    if reason == "":
        return f"{target} on {folder.name} has no expected reason"
    if reason is not None:
        lines = [text for path in paths for text in path.read_text().splitlines()
                 if re.search(r"FAIL", text) and re.search(reason, text)]
        if not lines:
            return f"{target} on {folder.name} failed, but no FAIL line matches {reason!r}; first {line}"
    print(f"PASS: {target} fails on {folder.name}, {line}", flush=True)
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", default="build/revb_bad")
    parser.add_argument("--tool", required=True, help="layout tool that runs revb_bad_db.tcl")
    parser.add_argument("--make", default="make")
    parser.add_argument("--only", nargs="+", metavar="CASE", help="cases to make and run, all by default")
    parser.add_argument("--count-register", default="u_exception.beyond_count")
    parser.add_argument("--flag-register", default="u_exception.beyond_seen")
    options = parser.parse_args()
    maker = Maker(options)
    root = Path(options.out)
    cases = list(dict.fromkeys(case for _, _, case, _ in record.BAD_INPUTS))
    if options.only:
        unknown = sorted(set(options.only) - set(cases))
        if unknown:
            say(f"FAIL, no case {' '.join(unknown)}; the cases are {' '.join(cases)}")
            return 1
        cases = [case for case in cases if case in options.only]
    start = time.time()
    misses = []
    runs = 0

    for case in cases:
        # Make the bad copy afresh, so that no earlier run's logs remain
        folder = root / case
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        say(f"making {case} in {folder}")
        try:
            variables = getattr(maker, case)(folder)
        except BadCopy as error:
            print(f"FAIL: no bad copy {case}, {error}", flush=True)
            misses.append(f"no bad copy {case}")
            continue

        # Run every target on it
        for target, _, target_case, logs in record.BAD_INPUTS:
            if target_case != case:
                continue
            runs += 1
            miss = run_target(options, target, folder, variables, logs)
            if miss:
                print(f"FAIL: {miss}", flush=True)
                misses.append(miss)

    verdict = "FAIL" if misses or not runs else "PASS"
    say(f"{verdict}, {runs} runs on {len(cases)} bad copies, {len(misses)} failures, {time.time() - start:.0f} s")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
