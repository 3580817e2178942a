#!/usr/bin/env python3
import argparse
import concurrent.futures
import glob
import json
import os
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import CheckError  # noqa: E402
import simulate  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# the sign-off bench's simulator options
BUILD_OPTIONS = ["--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
                 "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
                 "--cc", "--main", "--exe", "--x-initial", "unique", "--x-assign", "unique"]


def read_mutations(path):
    mutations = []
    current = {}
    with open(path) as handle:
        lines = handle.read().split("\n")
    for number, line in enumerate(lines + [""], 1):
        if line.startswith("#"):
            continue
        if not line.strip():
            if current:
                missing = [key for key in ("name", "file", "from", "to") if key not in current]
                if missing:
                    raise CheckError(f"{path}: the mutation ending at line {number} has no {missing[0]}")
                mutations.append(current)
                current = {}
            continue
        key, _, value = line.partition(" ")
        if key not in ("name", "file", "from", "to") or key in current:
            raise CheckError(f"{path}:{number}: unexpected line: {line}")
        current[key] = value.replace("\\n", "\n")
    if not mutations:
        raise CheckError(f"{path} holds no mutation")
    names = [mutation["name"] for mutation in mutations]
    if len(set(names)) != len(names):
        raise CheckError(f"{path}: a name is used twice")
    return mutations


# a scratch copy of the sources with one change, whose original text must occur exactly once
def make_copy(source, folder, mutation):
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    for part in ("rtl", "tb"):
        shutil.copytree(os.path.join(source, part), os.path.join(folder, part))
    if mutation is None:
        return
    path = os.path.join(folder, mutation["file"])
    if not os.path.isfile(path):
        raise CheckError(f"mutation {mutation['name']}: no file {mutation['file']}")
    with open(path) as handle:
        text = handle.read()
    count = text.count(mutation["from"])
    if count != 1:
        raise CheckError(f"mutation {mutation['name']}: its text occurs {count} times in {mutation['file']}")
    with open(path, "w") as handle:
        handle.write(text.replace(mutation["from"], mutation["to"]))


def bench_files(design, source, folder):
    prefix = os.path.relpath(source, ROOT).rstrip("/") + "/"
    files = []
    for pattern in design["bench"]["files"]:
        if not pattern.startswith(prefix):
            raise CheckError(f"bench file {pattern} is not in {prefix}")
        found = sorted(glob.glob(os.path.join(folder, pattern[len(prefix):])))
        if not found:
            raise CheckError(f"no bench file matches {pattern}")
        files += found
    includes = []
    for path in design["bench"]["inc"]:
        if not path.startswith(prefix.rstrip("/")):
            raise CheckError(f"bench include folder {path} is not in {prefix}")
        includes.append(os.path.join(folder, path[len(prefix):]))
    return files, includes


def build(design, source, folder, jobs, timeout):
    rtl = simulate.list_files(os.path.join(folder, "rtl", "files.f"))
    macros = simulate.list_files(os.path.join(folder, "rtl", "macros.f"))
    tb_files, tb_includes = bench_files(design, source, folder)
    command = ["verilator"] + BUILD_OPTIONS + [
        "--Mdir", os.path.join(folder, "obj"), "--top-module", design["bench"]["top"], "-o", "bench",
        "--build", "-j", str(jobs), "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1"]
    command += [f"-I{path}" for path in tb_includes + [os.path.join(folder, "rtl")]]
    command += simulate.cell_models() + macros + rtl + tb_files
    log_path = os.path.join(folder, "build.log")
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the build in {folder} ran past {timeout} s")
    with open(log_path, "w") as handle:
        handle.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    executable = os.path.join(folder, "obj", "bench")
    if result.returncode != 0 or not os.path.isfile(executable):
        raise CheckError(f"the build in {folder} failed, see {log_path}")
    return executable


# a run passes as at sign-off: its last line is BENCH PASS, and no failure is printed
def run_passes(executable, plusargs, period_ns, log_path, timeout):
    command = [executable, "+verilator+seed+1"] + plusargs.split() + [f"+period_ns={period_ns}"]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
        output = result.stdout + result.stderr
        returncode = result.returncode
    except subprocess.TimeoutExpired as timeout_error:
        partial = timeout_error.stdout or ""
        if isinstance(partial, bytes):
            partial = partial.decode(errors="replace")
        output = partial + f"\nran past {timeout} s\n"
        returncode = None
    with open(log_path, "w") as handle:
        handle.write(" ".join(command) + "\n" + output)
    # the simulator's own report lines start with "- "
    lines = [line.strip() for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    failed = any("BENCH FAIL" in line or line.startswith("%Error") or "Assertion failed" in line for line in lines)
    return returncode == 0 and not failed and bool(lines) and lines[-1] == "BENCH PASS"


# runs in the design's order, stopping at the first failure: returns the failing run's plusargs, or None
def first_failure(design, executable, folder, period_ns, timeout):
    for index, plusargs in enumerate(design["bench"]["plusargs"]):
        log_path = os.path.join(folder, f"run{index}.log")
        if not run_passes(executable, plusargs, period_ns, log_path, timeout):
            return plusargs
    return None


def main():
    parser = argparse.ArgumentParser(description="the bench against mutations of the lines that an ECO changed")
    parser.add_argument("--source", required=True, help="the patched copy, with rtl/ and tb/")
    parser.add_argument("--design", required=True, help="the level's design description")
    parser.add_argument("--mutations", default="tests/cases/mutations/eco1.txt")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs of each build")
    parser.add_argument("--parallel", type=int, default=1, help="mutations built and run side by side")
    parser.add_argument("--build-timeout", type=int, default=1800)
    parser.add_argument("--run-timeout", type=int, default=120)
    options = parser.parse_args()

    try:
        with open(options.design) as handle:
            design = json.load(handle)
        mutations = read_mutations(options.mutations)
        period_ns = design["clocks"][0]["period_ns"]
        source = os.path.abspath(options.source)
        out = os.path.abspath(options.out)
        os.makedirs(out, exist_ok=True)

        # the unchanged copy must pass every run, or no verdict on a mutant means anything
        folder = os.path.join(out, "unchanged")
        make_copy(source, folder, None)
        start = time.time()
        failure = first_failure(design, build(design, source, folder, options.jobs, options.build_timeout),
                                folder, period_ns, options.run_timeout)
        if failure is not None:
            raise CheckError(f"the unchanged copy fails its run {failure}, see {folder}")
        print(f"unchanged: every run passes ({time.time() - start:.0f} s)", flush=True)

        def judge(mutation):
            folder = os.path.join(out, mutation["name"])
            make_copy(source, folder, mutation)
            start = time.time()
            executable = build(design, source, folder, options.jobs, options.build_timeout)
            failure = first_failure(design, executable, folder, period_ns, options.run_timeout)
            if failure is not None:
                shutil.rmtree(os.path.join(folder, "obj"), ignore_errors=True)
            return failure, time.time() - start

        survivors = []
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, options.parallel)) as pool:
            verdicts = pool.map(judge, mutations)
            for mutation, (failure, seconds) in zip(mutations, verdicts):
                verdict = f"caught by {failure}" if failure else "SURVIVED"
                print(f"{mutation['name']}: {verdict} ({seconds:.0f} s)", flush=True)
                if failure is None:
                    survivors.append(mutation["name"])
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"ERROR: {error}")
        return 2

    print(f"{len(mutations) - len(survivors)} of {len(mutations)} mutations caught")
    if survivors:
        print("FAIL: survived: " + ", ".join(survivors))
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
