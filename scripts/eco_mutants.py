#!/usr/bin/env python3
# ==============================================================================
# eco_mutants.py : mutants of the ECO logic against the patched bench
# ==============================================================================
"""Runs the bench of design.json against each mutant of the ECO logic, on a
copy of rtl/, tb/ and tests/ with eco/rtl.patch and eco/bench.patch applied.
Exits 1 when a mutant survives or cannot be built, run or judged, and 2 when
the list or the unchanged copy is at fault."""

import argparse
import json
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODELS = ["tb/cells/asap7_cells.sv", "tb/macros/fakeram7_64x256.sv", "tb/macros/fakeram_256x64.sv"]
FAILED_MARKS = ("BENCH FAIL", "%Error", "%Fatal")


class Broken(Exception):
    pass


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
def read_mutants(path):
    mutants = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 5 or not all(fields):
                raise Broken(f"{path} line {number}: name, file, original, replacement and reason expected")
            name, file, original, replacement, reason = fields
            if original == replacement:
                raise Broken(f"{path} line {number}: replacement equals the original")
            mutants.append({"name": name, "file": file, "original": original,
                            "replacement": replacement, "reason": reason})
    names = [mutant["name"] for mutant in mutants]
    if not mutants:
        raise Broken(f"{path}: no mutant")
    if len(set(names)) != len(names):
        raise Broken(f"{path}: a name is used twice")
    return mutants


def added_lines(patch):
    """Lines that the patch adds, by file."""
    added = {}
    current = None
    with open(patch) as lines:
        for line in lines:
            if line.startswith("+++ "):
                current = line[4:].split("\t")[0].strip()
                current = current[2:] if current.startswith("b/") else current
            elif line.startswith("+") and current:
                added.setdefault(current, []).append(line[1:].rstrip("\n"))
    return added


# ------------------------------------------------------------------------------
# Copy, build and runs
# ------------------------------------------------------------------------------
def make_copy(folder, patches):
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    for part in ("rtl", "tb", "tests"):
        shutil.copytree(os.path.join(ROOT, part), os.path.join(folder, part))
    for patch in patches:
        done = subprocess.run(["patch", "-p1", "--batch", "--forward", "-i", patch], cwd=folder,
                              capture_output=True, text=True)
        if done.returncode != 0:
            raise Broken(f"{patch} does not apply: {(done.stdout + done.stderr).strip()}")


def mutate(folder, mutant, added):
    path = os.path.join(folder, mutant["file"])
    if not os.path.isfile(path):
        raise Broken(f"{mutant['name']}: no file {mutant['file']}")
    with open(path) as source:
        text = source.read()
    count = text.count(mutant["original"])
    if count != 1:
        raise Broken(f"{mutant['name']}: original text found {count} times in {mutant['file']}")
    if not any(mutant["original"] in line for line in added.get(mutant["file"], [])):
        raise Broken(f"{mutant['name']}: original text is not on a line that the RTL patch adds")
    with open(path, "w") as target:
        target.write(text.replace(mutant["original"], mutant["replacement"]))


def build(folder, design, threads):
    command = ["verilator", "--binary", "--timing", "--timescale", design["bench"]["timescale"],
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
               "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
               "--top-module", design["bench"]["top"], "-o", "bench", "--Mdir", "OBJ",
               "-j", str(threads), "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1", "-Itb", "-Irtl"]
    command += MODELS + design["files"] + design["bench"]["files"]
    with open(os.path.join(folder, "build.log"), "w") as log:
        done = subprocess.run(command, cwd=folder, stdout=log, stderr=subprocess.STDOUT)
    if done.returncode != 0 or not os.path.isfile(os.path.join(folder, "OBJ", "bench")):
        raise Broken(f"Verilator build failed in {folder} (build.log)")


def run(folder, plusargs, period, limit):
    """'pass', or 'fail' with the first failing line of the log."""
    name = "_".join(word.lstrip("+").replace("=", "-") for word in plusargs)
    log_path = os.path.join(folder, f"run_{name}.log")
    command = [os.path.join(folder, "OBJ", "bench")] + plusargs + [f"+period_ns={period}"]
    with open(log_path, "w") as log:
        try:
            done = subprocess.run(command, cwd=folder, stdout=log, stderr=subprocess.STDOUT, timeout=limit)
        except subprocess.TimeoutExpired:
            raise Broken(f"{' '.join(plusargs)} ran past {limit} s in {folder}")
    with open(log_path, errors="replace") as log:
        lines = log.read().splitlines()
    failed = [line for line in lines if line.startswith(FAILED_MARKS) or "BENCH FAIL" in line]
    if failed:
        return "fail", failed[0]
    if done.returncode == 0 and "BENCH PASS" in lines:
        return "pass", ""
    raise Broken(f"{' '.join(plusargs)} ended with exit {done.returncode} and neither BENCH PASS nor "
                 f"BENCH FAIL ({log_path})")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mutants", default=os.path.join(ROOT, "eco", "mutants.txt"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "feco", "mutants"), help="folder of the copies")
    parser.add_argument("--threads", type=int, default=4, help="Verilator threads")
    parser.add_argument("--limit", type=float, default=300.0, help="seconds a run may take")
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    inside = work == ROOT or work.startswith(ROOT + os.sep)
    if inside and not work.startswith(os.path.join(ROOT, "build") + os.sep):
        sys.exit("eco_mutants: the work folder must lie in build/ or outside the repository")
    rtl_patch = os.path.join(ROOT, "eco", "rtl.patch")
    patches = [rtl_patch, os.path.join(ROOT, "eco", "bench.patch")]
    with open(os.path.join(ROOT, "design.json")) as source:
        design = json.load(source)
    period = design["clocks"][0]["period_ns"]
    runs = [entry.split() for entry in design["bench"]["plusargs"]]
    if not runs:
        sys.exit("eco_mutants: no bench runs in design.json")

    try:
        mutants = read_mutants(args.mutants)
        added = added_lines(rtl_patch)

        # Every mutant is checked against a fresh copy before the first build
        check = os.path.join(work, "check")
        make_copy(check, patches)
        for mutant in mutants:
            mutate(check, mutant, added)
            make_copy(check, patches)
        shutil.rmtree(check)

        # unchanged copy
        start = time.time()
        base = os.path.join(work, "base")
        make_copy(base, patches)
        build(base, design, args.threads)
        for plusargs in runs:
            outcome, line = run(base, plusargs, period, args.limit)
            if outcome != "pass":
                raise Broken(f"the unchanged copy fails {' '.join(plusargs)}: {line}")
        shutil.rmtree(os.path.join(base, "OBJ"))
        print(f"base: all {len(runs)} runs pass ({time.time() - start:.0f} s)", flush=True)
    except Broken as problem:
        print(f"eco_mutants: {problem}")
        sys.exit(2)

    caught = survived = errors = 0
    for mutant in mutants:
        folder = os.path.join(work, mutant["name"])
        try:
            make_copy(folder, patches)
            mutate(folder, mutant, added)
            build(folder, design, args.threads)
            catcher = None
            for plusargs in runs:
                outcome, line = run(folder, plusargs, period, args.limit)
                if outcome == "fail":
                    catcher = (" ".join(word.lstrip("+") for word in plusargs), line)
                    break
            shutil.rmtree(os.path.join(folder, "OBJ"))
        except Broken as problem:
            errors += 1
            print(f"{mutant['name']:24s} ERROR     {problem}", flush=True)
            continue
        if catcher:
            caught += 1
            print(f"{mutant['name']:24s} caught    by {catcher[0]}: {catcher[1]}", flush=True)
        else:
            survived += 1
            print(f"{mutant['name']:24s} SURVIVED  ({mutant['reason']})", flush=True)

    print(f"eco_mutants: {len(mutants)} mutants, {caught} caught, {survived} survived, {errors} errors")
    sys.exit(1 if survived or errors else 0)


if __name__ == "__main__":
    main()
