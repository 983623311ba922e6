"""Content key of one layout stage"""

import hashlib
import os
import re
import subprocess
import sys

import yaml


def config_settings(path):
    settings = {}
    pattern = re.compile(r"^\s*export\s+([A-Z0-9_]+)\s*[:?+]?=\s*(.*)$")
    continued = None
    with open(path) as config:
        for line in config:
            line = line.rstrip("\n")
            if continued:
                settings[continued] += " " + line.rstrip("\\").strip()
                if not line.endswith("\\"):
                    continued = None
                continue
            match = pattern.match(line)
            if not match:
                continue
            name, value = match.groups()
            settings[name] = settings.get(name, "") + " " + value.rstrip("\\").strip()
            if line.endswith("\\"):
                continued = name
    return settings


def stage_of(name, table):
    entry = table.get(name) or {}
    stages = entry.get("stages") or ["floorplan"]
    return stages


# The key covers the key of the stage before, the stage's files, the settings
# that the stage reads and the tool's version. The key file is rewritten only
# when the key changes, so a touched but unchanged input reruns nothing.
def main():
    config, flow_stage, previous, output = sys.argv[1:5]
    files = sys.argv[5:]
    table_path = os.path.join(os.environ["FLOW_HOME"], "scripts", "variables.yaml")
    with open(table_path) as handle:
        table = yaml.safe_load(handle)

    digest = hashlib.sha256()
    if previous != "-":
        with open(previous, "rb") as handle:
            digest.update(handle.read())

    tool = os.environ.get("PNR_TOOL", "")
    version = subprocess.run([tool, "-version"], capture_output=True, text=True).stdout
    digest.update(version.encode())

    for name, value in sorted(config_settings(config).items()):
        if flow_stage in stage_of(name, table) or flow_stage == "all":
            digest.update(f"{name}={value}\n".encode())

    for path in files:
        digest.update(path.encode())
        with open(path, "rb") as handle:
            digest.update(handle.read())

    for name in ("PNR_VTS", "PNR_DONT_USE"):
        digest.update(f"{name}={os.environ.get(name, '')}\n".encode())

    key = digest.hexdigest() + "\n"
    old = open(output).read() if os.path.exists(output) else ""
    if key != old:
        with open(output, "w") as handle:
            handle.write(key)
        print(f"pnr: {os.path.basename(output)} changed")


if __name__ == "__main__":
    main()
