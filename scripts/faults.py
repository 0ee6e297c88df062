#!/usr/bin/env python3
import argparse
import csv
import pathlib
import random
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
TABLE = ROOT / "faults" / "table.csv"
FIELDS = ["id", "file", "line", "operator", "original", "mutant", "check", "status"]

# Which check is expected to catch a fault in each part of the tree.
CHECKS = {
    "rtl/bandsplit/": "python3 tests/unit/run.py band_split",
    "rtl/beam/delay": "python3 tests/unit/run.py delay_unit",
    "rtl/beam/": "python3 tests/unit/run.py beamformer",
    "rtl/detect/": "python3 tests/unit/run.py detect_blend",
    "rtl/receive/": "python3 tests/unit/run.py receive",
    "rtl/transmit/": "python3 tests/unit/run.py transmit",
    "rtl/core/": "python3 tests/unit/run.py control",
    "rtl/usb/": "python3 tests/unit/run.py bridge",
    "rtl/cine/hyperram": "python3 tests/unit/run.py hyperram",
    "rtl/cine/": "python3 tests/unit/run.py cine",
    "constraints/": "python3 scripts/check_pins.py --lpf constraints/veritate.lpf --top rtl/top/veritate_top.sv",
}

RTL_OPERATORS = {
    "compare": (re.compile(r"(==|!=|>=)"), {"==": "!=", "!=": "==", ">=": ">"}),
    "add-sub": (re.compile(r"(?<=[\w)\]]) ([+-]) (?=[\w(])"), {"+": "-", "-": "+"}),
    "constant": (re.compile(r"\b(\d+)'d(\d+)\b"), None),
    "invert": (re.compile(r"\bif \(([^()]*(?:\([^()]*\)[^()]*)*)\)"), None),
}

LPF_OPERATORS = {
    "io-type": (re.compile(r"IO_TYPE=(LVDS|LVCMOS33|LVCMOS25|LVCMOS18)"),
                {"LVDS": "LVCMOS25", "LVCMOS33": "LVCMOS25", "LVCMOS25": "LVCMOS33", "LVCMOS18": "LVCMOS33"}),
    "site": (re.compile(r'SITE "([A-Z]+\d+)"'), None),
}


def mutate(line, operator, rng):
    if operator in RTL_OPERATORS:
        pattern, swap = RTL_OPERATORS[operator]
    else:
        pattern, swap = LPF_OPERATORS[operator]
    matches = list(pattern.finditer(line))
    if not matches:
        return None
    match = rng.choice(matches)
    if operator == "constant":
        width, value = match.group(1), int(match.group(2))
        replacement = f"{width}'d{value + 1}"
    elif operator == "invert":
        replacement = f"if (!({match.group(1)}))"
    elif operator == "site":
        ball = match.group(1)
        replacement = 'SITE "%s%d"' % (re.sub(r"\d", "", ball), int(re.sub(r"\D", "", ball)) % 18 + 2)
    else:
        token = match.group(1)
        replacement = match.group(0).replace(token, swap[token], 1)
    return line[:match.start()] + replacement + line[match.end():]


def check_for(path):
    for prefix, command in CHECKS.items():
        if path.startswith(prefix):
            return command
    return None


def load():
    if not TABLE.is_file():
        return []
    with TABLE.open() as handle:
        return list(csv.DictReader(handle))


def save(rows):
    with TABLE.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)


def draw(options):
    rng = random.Random(options.seed)
    rows = load()
    taken = {(row["file"], row["line"]) for row in rows}
    candidates = sorted(
        str(path.relative_to(ROOT)) for path in ROOT.glob("rtl/*/*.sv")
        if check_for(str(path.relative_to(ROOT))) and "generated" not in path.read_text()[:200].lower()
        and (not options.under or str(path.relative_to(ROOT)).startswith(tuple(options.under)))
    )
    wanted = [("rtl", options.rtl), ("constraints", options.constraints)]
    for kind, count in wanted:
        added = 0
        while added < count:
            if kind == "rtl":
                name = rng.choice(candidates)
                operator = rng.choice(sorted(RTL_OPERATORS))
            else:
                name = "constraints/veritate.lpf"
                operator = rng.choice(sorted(LPF_OPERATORS))
            lines = (ROOT / name).read_text().splitlines()
            number = rng.randrange(len(lines))
            text = lines[number]
            if text.strip().startswith(("//", "#")) or (name, str(number + 1)) in taken:
                continue
            mutant = mutate(text, operator, rng)
            if mutant is None or mutant == text:
                continue
            rows.append({
                "id": str(max((int(row["id"]) for row in rows), default=0) + 1), "file": name, "line": str(number + 1),
                "operator": operator, "original": text, "mutant": mutant,
                "check": check_for(name), "status": "live",
            })
            taken.add((name, str(number + 1)))
            added += 1
    save(rows)
    print(f"faults: table has {len(rows)} rows")


def plant(row, destination):
    if destination.exists():
        shutil.rmtree(destination)
    files = subprocess.run(["git", "ls-files"], cwd=ROOT, capture_output=True, text=True, check=True).stdout.split()
    for name in files:
        source = ROOT / name
        if source.is_file():
            target = destination / name
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, target)
    path = destination / row["file"]
    lines = path.read_text().split("\n")
    number = int(row["line"]) - 1
    if number >= len(lines) or lines[number] != row["original"]:
        # A line that moved is planted where its text now stands, if that text is found once.
        found = [index for index, text in enumerate(lines) if text == row["original"]]
        if len(found) != 1:
            return False
        number = found[0]
        print(f"faults: row {row['id']}: line {row['line']} of {row['file']} moved to line {number + 1}")
    lines[number] = row["mutant"]
    path.write_text("\n".join(lines))
    return True


def run(options):
    rows = load()
    live = [row for row in rows if row["status"] == "live"]
    if len(live) < 3 or not any(row["file"].startswith("constraints/") for row in live):
        print("faults: the table needs three live rows, one of them in the constraints")
        return 1
    # A row marked missed is a fault its check is known not to catch. It is still planted and
    # run, and reported, but only a live row that is missed fails the run.
    failures = 0
    for row in rows:
        if options.only and row["id"] not in options.only:
            continue
        if row["status"] not in ("live", "missed"):
            print(f"faults: row {row['id']}: unknown status {row['status']}")
            failures += 1
            continue
        destination = ROOT / "build" / "faults" / row["id"]
        if not plant(row, destination):
            print(f"faults: row {row['id']}: line {row['line']} of {row['file']} is gone, update the table")
            failures += 1
            continue
        result = subprocess.run(row["check"], shell=True, cwd=destination, capture_output=True, text=True,
                                timeout=options.timeout)
        caught = result.returncode != 0
        if row["status"] == "missed":
            verdict = "caught, mark the row live" if caught else "MISSED, a listed miss"
        else:
            verdict = "caught" if caught else "MISSED"
            failures += 0 if caught else 1
        print(f"faults: row {row['id']} {row['operator']} in {row['file']}:{row['line']}: {verdict} by {row['check']}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    drawing = commands.add_parser("draw")
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--rtl", type=int, default=3)
    drawing.add_argument("--constraints", type=int, default=1)
    drawing.add_argument("--under", nargs="*", help="draw RTL lines only from these folders")
    running = commands.add_parser("run")
    running.add_argument("--only", nargs="*")
    running.add_argument("--timeout", type=int, default=900)
    options = parser.parse_args()
    if options.command == "draw":
        draw(options)
        return 0
    return run(options)


if __name__ == "__main__":
    sys.exit(main())
