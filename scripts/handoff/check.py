#!/usr/bin/env python3
# usage: check.py parasitics REPORT LEVEL LAYOUT (the sign-off run of REPORT read this very layout)
#        check.py compare PROJECT STANDALONE (timing under the two SDCs agrees within 1 ps)
#        check.py manifest FOLDER COMMIT RUN (every view is there and not empty; writes manifest.tsv)

import hashlib
import json
import sys
from pathlib import Path

LEVELS = ("sch_port", "mirabelle_sch")
VIEWS = (
    ("{level}.gds", "gds", "-"),
    ("{level}.lef", "lef", "-"),
    ("{level}_slow.lib", "liberty", "slow"),
    ("{level}_fast.lib", "liberty", "fast"),
    ("{level}.v", "netlist", "-"),
    ("{level}_power.v", "netlist with supplies", "-"),
    ("{level}_slow.spef", "spef", "slow"),
    ("{level}_fast.spef", "spef", "fast"),
    ("{level}_func.sdc", "sdc", "func"),
    ("{level}_shift.sdc", "sdc", "shift"),
)
TOLERANCE_NS = 0.001


def fail(message):
    print(f"handoff: FAIL, {message}")
    sys.exit(1)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def parasitics(report_path, level, layout):
    try:
        report = json.loads(Path(report_path).read_text())
    except (OSError, ValueError) as error:
        fail(f"no sign-off report to take the parasitics from: {error}")
    if report.get("name") != level:
        fail(f"{report_path} is a run of {report.get('name')}, not of {level}")
    wanted = digest(layout)
    suffix = "/".join(Path(layout).parts[-2:])
    read = {name: value for name, value in report.get("inputs", {}).items() if name.endswith("/6_final.odb")}
    if not read:
        fail(f"{report_path} names no layout that it read")
    if not any(name.endswith(suffix) and value == wanted for name, value in read.items()):
        fail(f"the sign-off run of {report_path} read {', '.join(sorted(read))}, not this {suffix} (sha256 {wanted[:12]})")
    print(f"handoff: {level} parasitics from the sign-off run of {report_path} (SIGNOFF {report.get('verdict')}), on {suffix}")


def figures(path):
    found = {}
    text = Path(path).read_text() if Path(path).is_file() else ""
    for line in text.splitlines():
        words = line.split()
        if len(words) == 4 and words[0] == "worst":
            found[tuple(words[:3])] = words[3]
        elif len(words) == 6 and words[0] in ("port", "end") and words[2] == "max" and words[4] == "min":
            found[(words[0], words[1], "max")] = words[3]
            found[(words[0], words[1], "min")] = words[5]
        else:
            fail(f"{path}: unparsed line '{line}'")
    if not any(key[0] == "worst" for key in found) or not any(key[0] == "port" for key in found):
        fail(f"{path} holds no slack or no port")
    return found


def compare(project_path, standalone_path):
    project, standalone = figures(project_path), figures(standalone_path)
    if project.keys() != standalone.keys():
        odd = sorted(" ".join(key) for key in project.keys() ^ standalone.keys())
        fail(f"{standalone_path} and {project_path} time different items: {', '.join(odd[:5])}")
    largest = 0.0
    for key, value in project.items():
        other = standalone[key]
        try:
            difference = 0.0 if value == other else abs(float(value) - float(other))
        except ValueError:
            difference = float("inf")
        if not difference <= TOLERANCE_NS:
            fail(f"{' '.join(key)} is {other} under {standalone_path} and {value} under {project_path}")
        largest = max(largest, difference)
    print(f"handoff: {standalone_path} agrees with the project's SDC on {len(project)} figures, "
          f"within {largest * 1000:.3f} ps")


def manifest(folder, commit, run):
    folder = Path(folder)
    if not (folder / "sources.tsv").is_file():
        fail(f"{folder} has no list of sources")
    sources = {}
    for line in (folder / "sources.tsv").read_text().splitlines():
        name, source = line.split("\t")
        sources[name] = source
    rows = ["file\tlevel\tkind\tcorner or mode\tsha256\tcommit\trun\tsource"]
    for level in LEVELS:
        for pattern, kind, scope in VIEWS:
            name = f"{level}/{pattern.format(level=level)}"
            path = folder / name
            if not path.is_file() or path.stat().st_size == 0:
                fail(f"{name} is missing or empty")
            if name not in sources:
                fail(f"{name} has no source")
            rows.append("\t".join((name, level, kind, scope, digest(path), commit, run, sources[name])))
    extra = sorted(set(sources) - {row.split("\t")[0] for row in rows})
    if extra:
        fail(f"files outside the list of views: {', '.join(extra)}")
    (folder / "sources.tsv").unlink()
    (folder / "manifest.tsv").write_text("\n".join(rows) + "\n")
    print(f"handoff: {len(rows) - 1} views in {folder}, listed in {folder / 'manifest.tsv'}")


if __name__ == "__main__":
    commands = {"parasitics": (parasitics, 3), "compare": (compare, 2), "manifest": (manifest, 3)}
    if len(sys.argv) < 2 or sys.argv[1] not in commands or len(sys.argv) - 2 != commands[sys.argv[1]][1]:
        sys.exit("usage: check.py parasitics REPORT LEVEL LAYOUT | compare PROJECT STANDALONE | manifest FOLDER COMMIT RUN")
    commands[sys.argv[1]][0](*sys.argv[2:])
