#!/usr/bin/env python3
# Worst-path excerpts of the sign-off runs

import argparse
import re
import subprocess
import sys
from pathlib import Path

LEVELS = ["pdcp_lane", "pdcp_delivery", "pdcp_top"]

# Registers of the lane's update cycle, the one loop that can't be pipelined
LOOP_END = re.compile(r"^u_pipe\.(s6_state|s6_word|s6_sel|c_owned|live_ok|c_deliv|c_rp|c_next|c_reord)\[")
LOOP_START = re.compile(r"^u_pipe\.(s6|s6_state|s6_word|s6_sel|c_owned|live_ok|c_deliv|c_rp|c_next|c_reord)[\[$]")

CLOCK_PIN = re.compile(r"/(CLK|clk)$")
STAGE = re.compile(r"^\s*(?:\d+\s+)?(?:[-\d.]+\s+)?(?:[-\d.]+\s+)?([-\d.]+)\s+([-\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)")


class Missing(Exception):
    pass


def read(path):
    if not path.is_file():
        raise Missing(f"missing {path}")
    return path.read_text()


def paths_of(report):
    blocks = re.split(r"\n(?=Startpoint: )", report)
    found = []
    for block in blocks:
        if not block.startswith("Startpoint: "):
            continue
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not slack:
            raise Missing("a path without its slack line")
        found.append((float(slack.group(1)), block))
    if not found:
        raise Missing("no path in the report")
    return found


def summarize(block, scale):
    """Start, end, clock arrivals and the largest data stages of a path."""
    start = re.search(r"^Startpoint: (\S+)", block, re.M).group(1)
    end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
    group = re.search(r"^Path Group: (.+)$", block, re.M)
    halves = re.split(r"\n\s*[-\d.]+\s+data arrival time\n", block, maxsplit=1)
    launch = [match.groups() for match in map(STAGE.match, halves[0].splitlines()) if match]
    capture = [match.groups() for match in map(STAGE.match, halves[1].splitlines()) if match] if len(halves) > 1 else []

    def clock_pin(stages):
        for index, (delay, time, edge, pin, cell) in enumerate(stages):
            if CLOCK_PIN.search(pin):
                return index, float(time) * scale
        return -1, None

    index, launch_time = clock_pin(launch)
    _, capture_time = clock_pin(capture)
    data = [(float(delay) * scale, pin, cell) for delay, time, edge, pin, cell in launch[index + 1:]]
    arrival = re.search(r"^\s*([-\d.]+)\s+data arrival time", block, re.M)
    required = re.search(r"^\s*([-\d.]+)\s+data required time", block, re.M)
    return {
        "start": start,
        "end": end,
        "group": group.group(1).strip() if group else "",
        "launch": launch_time,
        "capture": capture_time,
        "arrival": float(arrival.group(1)) * scale if arrival else None,
        "required": float(required.group(1)) * scale if required else None,
        "stages": sorted(data, key=lambda item: -item[0])[:4],
        "count": len(data),
    }


def excerpt(title, slack, info):
    lines = [title, "~" * len(title), "", ".. code-block:: text", ""]
    lines.append(f"   slack      {slack:+.1f} ps ({info['group']})")
    lines.append(f"   start      {info['start']}")
    lines.append(f"   end        {info['end']}")
    if info["launch"] is not None:
        lines.append(f"   launch clock at the register   {info['launch']:.1f} ps")
    if info["capture"] is not None:
        lines.append(f"   capture clock at the register  {info['capture']:.1f} ps")
    if info["arrival"] is not None and info["required"] is not None:
        lines.append(f"   data arrival {info['arrival']:.1f} ps, required {info['required']:.1f} ps")
    lines.append(f"   largest of {info['count']} stages:")
    for delay, pin, cell in info["stages"]:
        lines.append(f"     {delay:6.1f} ps  {pin} ({cell})")
    lines.append("")
    return lines


def worst_of(path, side):
    found = paths_of(read(path))
    slack, block = min(found, key=lambda item: item[0])
    return slack * 1000.0, summarize(block, 1000.0)


def loop_path(tsv):
    worst = None
    for line in read(tsv).splitlines():
        fields = line.split("\t")
        if len(fields) < 7 or fields[0] != "slack" or fields[1] != "max" or fields[2] != "setup":
            continue
        end = fields[5]
        start = fields[6]
        if LOOP_END.match(end) and LOOP_START.match(start):
            slack = float(fields[4]) * 1000.0
            if worst is None or slack < worst[0]:
                worst = (slack, start, end)
    if worst is None:
        raise Missing(f"no update-loop endpoint in {tsv}")
    return worst


def flat_paths(log, corner):
    text = read(log)
    found = []
    for check in ("setup", "hold"):
        match = re.search(rf"^PASS: {check} at {corner}, paths across a partition boundary: worst slack ([-+\d.]+) ps",
                          text, re.M)
        heading = f"flat_timing: worst {check} path at {corner}, paths across a partition boundary\n"
        if not match or heading not in text:
            raise Missing(f"no {check} path across a boundary in {log}")
        block = text.split(heading, 1)[1]
        block = re.split(r"\n(?=PASS: |FAIL: |flat_timing: )", block, maxsplit=1)[0]
        found.append((check, float(match.group(1)), summarize(block, 1.0)))
    offsets = re.findall(r"^flat_timing: (\S+) clocked ([-\d.]+) ps ahead", text, re.M)
    if not offsets:
        raise Missing(f"no clock arrival lines in {log}")
    return found, offsets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--owncheck", default="build/owncheck")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = ["Worst paths of the sign-off runs", "================================", "",
           f"Generated by scripts/path_excerpts.py from the sign-off runs of commit {args.commit}",
           "(timing reports of each level at SS and FF, the flat timing check). Times are in ps.", ""]
    try:
        for level in LEVELS:
            timing = Path(args.signoff) / level / "timing"
            out += [level, "-" * len(level), ""]
            print(f"path_excerpts: {level}")
            for title, mode, corner, side in (("Setup, func, SS", "func", "SS", "setup"),
                                              ("Hold, func, FF", "func", "FF", "hold"),
                                              ("Hold, shift, FF", "shift", "FF", "hold")):
                slack, info = worst_of(timing / mode / corner / f"{side}.rpt", side)
                out += excerpt(f"{level}: {title}", slack, info)
            if level == "pdcp_lane":
                slack, start, end = loop_path(timing / "func" / "SS" / "sta.tsv")
                out += ["pdcp_lane: update loop, func, SS", "~" * 32, "",
                        "The worst setup path from a register of the update cycle back into one, read from",
                        "the sign-off run's endpoint slacks:", "", ".. code-block:: text", "",
                        f"   slack      {slack:+.1f} ps", f"   start      {start}", f"   end        {end}", ""]
        out += ["Across a partition boundary, flat", "-" * 33, ""]
        for corner in ("SS", "FF"):
            found, offsets = flat_paths(Path(args.owncheck) / f"flat_pdcp_top_{corner}.log", corner)
            for check, slack, info in found:
                out += excerpt(f"Flat: {check.capitalize()}, func, {corner}", slack, info)
            out += [f"Clock arrival at {corner}", "~" * (17 + len(corner)), "", ".. code-block:: text", ""]
            for instance, ahead in offsets:
                out.append(f"   {instance} clocked {float(ahead):+.1f} ps ahead of the top's own registers (mean)")
            out.append("")
    except Missing as error:
        print(f"path_excerpts: FAIL: {error}")
        return 1
    Path(args.out).write_text("\n".join(out))
    print(f"path_excerpts: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
