#!/usr/bin/env python3
import argparse
import concurrent.futures
import csv
import os
import random
import re
import shutil
import subprocess
import sys

TABLE = "tests/mutants.csv"
FIELDS = ["id", "file", "anchor", "operator", "check", "status", "note"]

OPERATORS = {
    "equality": (r"==|!=", lambda m: "!=" if m.group(0) == "==" else "=="),
    "relational": (r"(?<![<>=!-])[<>](?![<>=])", lambda m: m.group(0) + "="),
    "plus-minus": (r"(?<=\w|\))\s*\+\s*(?=\w|\()", lambda m: " - "),
    "bit-literal": (r"1'b[01]", lambda m: "1'b1" if m.group(0) == "1'b0" else "1'b0"),
    "logic-and-or": (r"&&|\|\|", lambda m: "||" if m.group(0) == "&&" else "&&"),
    "constant-off-by-one": (r"(?<![\w'.])([1-9][0-9]*)(?![\w'.])", lambda m: str(int(m.group(1)) + 1)),
    "lpf-frequency": (r"(FREQUENCY\s+(?:PORT|NET)\s+\"[^\"]+\"\s+)([0-9.]+)",
                      lambda m: m.group(1) + format(float(m.group(2)) / 2, "g")),
    "lpf-site": (r"(SITE\s+\")([A-Z])([0-9]+)(\")",
                 lambda m: m.group(1) + m.group(2) + str(int(m.group(3)) % 20 + 1) + m.group(4)),
    "lpf-io-type": (r"LVCMOS25|LVCMOS33", lambda m: "LVCMOS33" if m.group(0) == "LVCMOS25" else "LVCMOS25"),
}


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE, newline="") as handle:
        return list(csv.DictReader(handle))


def write_table(rows):
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def strip_comment(line):
    return line.split("//")[0] if not line.lstrip().startswith("FREQUENCY") else line.split("#")[0]


def applicable(line, operator):
    pattern, _ = OPERATORS[operator]
    code = strip_comment(line)
    if operator.startswith("lpf-") != line.lstrip().upper().startswith(("FREQUENCY", "LOCATE", "IOBUF")):
        return False
    if not operator.startswith("lpf-"):
        if re.match(r"\s*(//|`|import|package|endpackage|module|input|output|inout|localparam|parameter)", code):
            return False
        if "$display" in code or "$error" in code or "$fatal" in code:
            return False
    return re.search(pattern, code) is not None


def mutate_line(line, operator):
    pattern, replace = OPERATORS[operator]
    code = strip_comment(line)
    match = re.search(pattern, code)
    if match is None:
        return None
    return line[:match.start()] + replace(match) + line[match.end():]


def draw(args):
    rows = read_table()
    used = {(row["file"], row["anchor"]) for row in rows}
    rng = random.Random(args.seed)
    next_id = max([int(row["id"][1:]) for row in rows] + [0]) + 1
    for _ in range(args.count):
        for _attempt in range(1000):
            path = rng.choice(args.files)
            lines = open(path).read().splitlines()
            index = rng.randrange(len(lines))
            line = lines[index]
            anchor = line.strip()
            if not anchor or (path, anchor) in used or lines.count(line) != 1:
                continue
            operators = [op for op in args.operators.split(",") if applicable(line, op)]
            if not operators:
                continue
            operator = rng.choice(operators)
            rows.append({"id": f"M{next_id}", "file": path, "anchor": anchor, "operator": operator,
                         "check": args.check, "status": "live", "note": ""})
            used.add((path, anchor))
            print(f"M{next_id} {path}:{index + 1} {operator}: {anchor}")
            next_id += 1
            break
        else:
            sys.exit("mutants: no applicable line found")
    write_table(rows)


def apply(row, destination):
    if os.path.exists(destination):
        shutil.rmtree(destination)
    files = subprocess.run(["git", "ls-files"], capture_output=True, text=True, check=True).stdout.split()
    for name in files:
        if not os.path.isfile(name):
            continue
        target = os.path.join(destination, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(name, target)
    if row is None:
        return None
    path = os.path.join(destination, row["file"])
    lines = open(path).read().split("\n")
    hits = [i for i, line in enumerate(lines) if line.strip() == row["anchor"]]
    if len(hits) != 1:
        raise RuntimeError(f"{row['id']}: anchor found {len(hits)} times in {row['file']}")
    mutated = mutate_line(lines[hits[0]], row["operator"])
    if mutated is None or mutated == lines[hits[0]]:
        raise RuntimeError(f"{row['id']}: operator {row['operator']} does not apply")
    lines[hits[0]] = mutated
    open(path, "w").write("\n".join(lines))
    return hits[0] + 1, mutated.strip()


def run_check(destination, check, timeout):
    build = os.path.join(os.path.abspath(destination), "build")
    try:
        result = subprocess.run(["make", "--no-print-directory", "-C", destination, f"BUILD={build}", check],
                                capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired as error:
        open(destination + ".log", "w").write(f"time-out after {timeout} s\n")
        return None
    open(destination + ".log", "w").write(result.stdout + result.stderr)
    return result.returncode


# wall times in seconds of the slowest checks in CI on 7f73f74, used only to start them first
SLOW_CHECKS = {"unit-zeroize": 163, "unit-cdc": 146, "unit-sram": 116, "unit-rgmii": 114,
               "unit-key-control": 89, "unit-usb": 68}


def run(args):
    rows = read_table()
    if args.ids:
        rows = [row for row in rows if row["id"] in args.ids]
    live = [row for row in rows if row["status"] == "live"]
    if not args.ids and len(live) < 3:
        print(f"mutants: only {len(live)} live rows, at least three are needed")
        return 1

    # Every baseline (one per check) and every planted copy, each in a copy of its own, go
    # to the pool at once, the slowest checks first, so that no planted copy waits for all
    # the baselines. A planted copy is judged only against a baseline that passed.
    checks = sorted({row["check"] for row in live}, key=lambda check: (-SLOW_CHECKS.get(check, 0), check))
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        baselines = {}
        planted = []
        missed = 0
        for check in checks:
            destination = os.path.join(args.build, "baseline-" + check)
            apply(None, destination)
            baselines[check] = pool.submit(run_check, destination, check, args.timeout)
            for row in live:
                if row["check"] != check:
                    continue
                destination = os.path.join(args.build, row["id"])
                try:
                    line_number, mutated = apply(row, destination)
                except RuntimeError as error:
                    print(f"{row['id']}: could not be planted: {error}")
                    missed += 1
                    continue
                planted.append((row, line_number, mutated,
                                pool.submit(run_check, destination, row["check"], args.timeout)))
        for row in rows:
            if row["status"] != "live":
                print(f"{row['id']}: {row['status']} ({row['note']}), not run")
        failed = False
        for check in sorted(checks):
            status = baselines[check].result()
            log = os.path.join(args.build, "baseline-" + check) + ".log"
            if status != 0:
                reason = "times out" if status is None else "fails"
                print(f"baseline {check}: {reason} without a planted fault, so it cannot judge one (log {log})")
                failed = True
            else:
                print(f"baseline {check}: passes without a planted fault")
        for row, line_number, mutated, future in planted:
            status = future.result()
            if baselines[row["check"]].result() != 0:
                verdict = "not judged (its baseline did not pass)"
            elif status is None:
                verdict = "MISSED (time-out)"
            else:
                verdict = "caught" if status != 0 else "MISSED"
            print(f"{row['id']}: {verdict} by {row['check']} ({row['file']}:{line_number} {row['operator']}: {mutated})")
            if status is None or status == 0:
                missed += 1
        if failed:
            print("mutants: failed, since a baseline did not pass")
            return 1
    print(f"mutants: {len(live) - missed} of {len(live)} caught")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--count", type=int, default=1)
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--check", required=True)
    draw_parser.add_argument("--operators", default=",".join(OPERATORS))
    draw_parser.add_argument("files", nargs="+")
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--build", default="build/mutants")
    run_parser.add_argument("--timeout", type=int, default=900)
    run_parser.add_argument("--jobs", type=int, default=int(os.environ.get("MUTANT_JOBS", "6")))
    run_parser.add_argument("ids", nargs="*")
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
        return 0
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
