#!/usr/bin/env python3
"""Formal proofs for the surviving mutants, run outside CI."""

import argparse
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
RTL = ROOT / "rtl"

# name, sby file, mutant patch, expected status of each task
# A control task must fail: it shows that its proof can see the difference.
PROOFS = [
    ("tile_97", "tile_coefficients.sby", "tile_97.patch", {"any_reset": "PASS"}),
    ("tile_102", "tile_coefficients.sby", "tile_102.patch", {"any_reset": "PASS"}),
    ("tile_104", "tile_coefficients.sby", "tile_104.patch", {"long_reset": "PASS", "any_reset": "FAIL"}),
    ("tile_105", "tile_coefficients.sby", "tile_105.patch", {"long_reset": "PASS", "any_reset": "FAIL"}),
    ("tile_datapath", "tile_datapath.sby", None, {"proof": "PASS", "control": "FAIL"}),
    ("top_90_94", "delay_line.sby", "top_90_94.patch", {"proof": "PASS", "control": "FAIL"}),
    ("top_101", "register_port.sby", None, {"proof": "PASS", "control_ack": "FAIL", "control_reset": "FAIL"}),
]


def listed_files(sby):
    files = []
    section = None
    for line in sby.read_text().splitlines():
        line = line.strip()
        if line.startswith("["):
            section = line
        elif section == "[files]" and line:
            files.append(line)
    return files


def make_mutant(source, patch, target, module):
    shutil.copy(source, target)
    subprocess.run(["patch", "--quiet", "--forward", str(target), str(patch)], check=True)
    text = target.read_text()
    declaration = re.compile(rf"^module {module}$", re.MULTILINE)
    if len(declaration.findall(text)) != 1:
        raise RuntimeError(f"{target.name}: no single 'module {module}' line to rename")
    target.write_text(declaration.sub(f"module {module}_mutant", text))


def prepare(name, sby_name, patch_name, out):
    work = out / name
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    sby = HERE / sby_name
    shutil.copy(sby, work / sby_name)
    for file in listed_files(sby):
        mutant = re.fullmatch(r"(\w+)_mutant\.sv", file)
        if mutant:
            if patch_name is None:
                raise RuntimeError(f"{name}: {file} needs a patch")
            module = mutant.group(1)
            make_mutant(RTL / f"{module}.sv", HERE / "mutants" / patch_name, work / file, module)
        elif (HERE / file).exists():
            shutil.copy(HERE / file, work / file)
        elif (RTL / file).exists():
            shutil.copy(RTL / file, work / file)
        else:
            raise RuntimeError(f"{name}: {file} not found")
    return work


def run_task(work, sby_name, task, timeout):
    log = work / f"{task}.log"
    try:
        with log.open("w") as stream:
            subprocess.run(["sby", "-f", sby_name, task], cwd=work, stdout=stream,
                           stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return "TIMEOUT", log
    status = work / f"{Path(sby_name).stem}_{task}" / "status"
    if not status.exists():
        return "ERROR", log
    words = status.read_text().split()
    return (words[0] if words else "ERROR"), log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(ROOT / "build" / "mut_formal"))
    parser.add_argument("-j", "--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each task")
    parser.add_argument("only", nargs="*", help="names of proofs to run")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    jobs = []
    for name, sby_name, patch_name, expected in PROOFS:
        if args.only and name not in args.only:
            continue
        work = prepare(name, sby_name, patch_name, out)
        for task, want in expected.items():
            jobs.append((name, work, sby_name, task, want))
    if not jobs:
        print("no proof selected")
        return 1

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: run_task(job[1], job[2], job[3], args.timeout), jobs))

    passed = 0
    failed = 0
    for (name, _work, _sby, task, want), (got, log) in zip(jobs, results):
        good = got == want
        passed += good
        failed += not good
        verdict = "ok" if good else "MISMATCH"
        print(f"{verdict:8} {name}/{task}: {got}, expected {want} ({log.relative_to(out)})")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
