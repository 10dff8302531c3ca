#!/usr/bin/env python3
# Read-back of the hand-off views

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

LEVELS = ["blm_channel", "blm_top"]
MODES = ["func", "shift"]
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}
SRAMS = {
    "blm_channel": ["RM_IHPSG13_1P_512x32_c2_bm_bist"],
    "blm_top": ["RM_IHPSG13_1P_512x16_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"],
}

# Sign-off figures must come back within 2%, or within 1 ps where 2% is less
TOLERANCE = 0.02
FLOOR_NS = 0.001


def log(text):
    print(f"handoff_readback: {text}", flush=True)


def run_tool(command, log_file, environment):
    with open(log_file, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                env={**os.environ, **environment})
    return result.returncode, Path(log_file).read_text()


def check_manifest(folder):
    manifest = folder / "MANIFEST.txt"
    if not manifest.is_file():
        return [f"{manifest} is missing"]
    problems = []
    rows = [line.split("\t") for line in manifest.read_text().splitlines() if line and not line.startswith("#")]
    if not rows or rows[0][0] != "file":
        return [f"{manifest} has no header"]
    listed = set()
    commits = set()
    for row in rows[1:]:
        if len(row) != 6:
            problems.append(f"{manifest}: malformed row {row}")
            continue
        commits.add(row[4])
        name, digest = row[0], row[5]
        listed.add(name)
        path = folder / name
        if not path.is_file():
            problems.append(f"{path} is listed but missing")
        elif hashlib.sha256(path.read_bytes()).hexdigest() != digest:
            problems.append(f"{path} does not match its sha256")
    # Every commit that the manifest names must be one that a reader can
    # check out from this repository
    for commit in sorted(commits):
        found = subprocess.run(["git", "rev-parse", "--verify", "--quiet", f"{commit}^{{commit}}"],
                               capture_output=True, text=True)
        if found.returncode != 0:
            problems.append(f"{manifest}: commit {commit} is not a commit of this repository")
    for path in folder.rglob("*"):
        name = str(path.relative_to(folder))
        if path.is_file() and name != "MANIFEST.txt" and name not in listed:
            problems.append(f"{path} is not in the manifest")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Load the hand-off views alone and compare them with sign-off")
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--flow-home", default="/opt/orfs/flow")
    parser.add_argument("--threads", default="2")
    arguments = parser.parse_args()

    root = Path(__file__).resolve().parent.parent
    handoff = Path(arguments.handoff).resolve()
    signoff = Path(arguments.signoff).resolve()
    out = handoff / "readback"
    out.mkdir(parents=True, exist_ok=True)
    platform = Path(arguments.flow_home) / "platforms" / "ihp-sg13g2"
    sram_dir = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram"
    failures = []

    # Check every level's files against its manifest
    for level in LEVELS:
        problems = check_manifest(handoff / level)
        for problem in problems:
            log(f"FAIL {problem}")
        failures += problems
        log(f"{level}: manifest {'checked' if not problems else 'FAILED'}")

    # Link the top's netlist with the partition's LEF and Liberty
    lefs = [platform / "lef" / "sg13g2_tech.lef", platform / "lef" / "sg13g2_stdcell.lef"]
    lefs += [sram_dir / "lef" / f"{sram}.lef" for sram in SRAMS["blm_top"]]
    lefs.append(handoff / "blm_channel" / "blm_channel.lef")
    libs = [platform / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"]
    libs += [sram_dir / "lib" / f"{sram}_slow_1p08V_125C.lib" for sram in SRAMS["blm_top"]]
    libs.append(handoff / "blm_channel" / "blm_channel_slow.lib")
    log("blm_top: linking the netlist in OpenROAD")
    code, text = run_tool(
        ["openroad", "-exit", "-no_init", "-threads", arguments.threads, str(root / "scripts" / "handoff_link.tcl")],
        out / "link.log",
        {"LEFS": " ".join(map(str, lefs)), "LIBS": " ".join(map(str, libs)),
         "NETLIST": str(handoff / "blm_top" / "blm_top.v")})
    messages = [line for line in text.splitlines() if re.match(r"^\[(WARNING|ERROR)|^(Warning|Error):", line)]
    summary = [line for line in text.splitlines() if line.startswith("handoff_link:")]
    for line in messages + summary:
        log(f"  {line}")
    if code != 0 or messages:
        failures.append(f"link_design of blm_top: exit {code}, {len(messages)} warnings or errors")
        log("blm_top: link FAILED")
    else:
        log("blm_top: link clean")

    # Time each level, mode and corner from the views alone
    rows = []
    for level in LEVELS:
        report_file = signoff / level / "report.json"
        figures = json.loads(report_file.read_text())["figures"] if report_file.is_file() else {}
        if not figures:
            failures.append(f"{report_file} is missing or has no figures")
        folder = handoff / level
        for mode in MODES:
            for corner, (name, sram_corner) in CORNERS.items():
                libs = [platform / "lib" / f"sg13g2_stdcell_{name}.lib"]
                libs += [sram_dir / "lib" / f"{sram}_{sram_corner}.lib" for sram in SRAMS[level]]
                if level == "blm_top":
                    libs.append(handoff / "blm_channel" / f"blm_channel_{corner}.lib")
                log(f"{level} {mode} {corner}: timing in OpenSTA")
                code, text = run_tool(
                    ["sta", "-no_init", "-threads", arguments.threads, "-exit",
                     str(root / "scripts" / "handoff_timing.tcl")],
                    out / f"{level}_{mode}_{corner}.log",
                    {"LEVEL": level, "MODE": mode, "CORNER": corner, "NETLIST": str(folder / f"{level}.v"),
                     "SPEF": str(folder / f"{level}_{corner}.spef"), "SDC": str(folder / f"{level}_{mode}.sdc"),
                     "LIBS": " ".join(map(str, libs))})
                found = re.search(r"handoff_timing: \S+ \S+ \S+: setup (\S+) hold (\S+)", text)
                if code != 0 or not found:
                    failures.append(f"{level} {mode} {corner}: OpenSTA did not finish (exit {code})")
                    log(f"FAIL {level} {mode} {corner}: OpenSTA did not finish, see {out}/{level}_{mode}_{corner}.log")
                    continue
                for check, value in zip(["setup", "hold"], map(float, found.groups())):
                    key = f"{check}_slack_{mode}_{name}_ns"
                    if key not in figures:
                        failures.append(f"{level}: sign-off has no figure {key}")
                        continue
                    reference = figures[key]
                    allowed = max(TOLERANCE * abs(reference), FLOOR_NS)
                    verdict = "ok" if abs(value - reference) <= allowed else "FAIL"
                    if verdict == "FAIL":
                        failures.append(f"{level} {mode} {corner} {check}: {value:.6f} against {reference:.6f}")
                    rows.append((level, mode, corner, check, reference, value, verdict))
                    log(f"{level} {mode} {corner} {check}: sign-off {reference:.6f} ns, hand-off {value:.6f} ns, {verdict}")

    # Write the comparison
    with open(out / "timing.txt", "w") as handle:
        handle.write("level\tmode\tcorner\tcheck\tsignoff_ns\thandoff_ns\tdifference_pct\tverdict\n")
        for level, mode, corner, check, reference, value, verdict in rows:
            difference = 100.0 * (value - reference) / abs(reference) if reference else 0.0
            handle.write(f"{level}\t{mode}\t{corner}\t{check}\t{reference:.6f}\t{value:.6f}\t{difference:+.2f}\t{verdict}\n")
    log(f"wrote {out / 'timing.txt'}")

    if failures:
        log(f"FAIL, {len(failures)} problems")
        for failure in failures:
            log(f"  {failure}")
        return 1
    log(f"PASS, manifests, link and {len(rows)} slack figures")
    return 0


if __name__ == "__main__":
    sys.exit(main())
