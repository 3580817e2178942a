#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import CheckError  # noqa: E402
from mutate_changes import make_copy, read_mutations  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tests", "sorter", "sorter_tb.sv")
TOP = "sorter_tb"
SORTER = "rtl/pdec_sorter.v"
RELEASED_MODULE = "pdec_sorter_eco1"


def command_template():
    template = os.environ.get("SIM_UNIT", "").strip()
    if not template:
        raise CheckError("SIM_UNIT is not set (a simulator command with {files}, {top} and {seed})")
    for field in ("{files}", "{top}", "{seed}"):
        if field not in template:
            raise CheckError(f"SIM_UNIT must hold {field}")
    return template


# Returns (passed, line): the pass line, or the first mismatch. A run that ends in neither verdict raises, so that a
# compile error or a crash of a mutant is never taken for a catch.
def run_bench(grade_sorter, released_sorter, folder, seed, timeout):
    for path in (grade_sorter, released_sorter, BENCH):
        if not os.path.isfile(path):
            raise CheckError(f"no file {path}")
    with open(released_sorter) as handle:
        if not re.search(rf"^module {RELEASED_MODULE}\b", handle.read(), re.M):
            raise CheckError(f"{released_sorter} declares no module {RELEASED_MODULE}")

    os.makedirs(folder, exist_ok=True)
    file_list = os.path.join(folder, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in (grade_sorter, released_sorter, BENCH)) + "\n")
    command = command_template().format(files=shlex.quote(file_list), top=TOP, seed=seed)
    log_path = os.path.join(folder, "bench.log")
    try:
        result = subprocess.run(command, shell=True, cwd=folder, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the bench ran past {timeout} s (command: {command})")
    output = result.stdout + result.stderr
    with open(log_path, "w") as handle:
        handle.write(f"$ {command}\n{output}")

    lines = output.splitlines()
    passes = [line.strip() for line in lines if line.strip().startswith("SORTER PASS")]
    failures = [line for line in lines if "SORTER FAIL" in line]
    if result.returncode == 0 and passes and not failures:
        return True, passes[-1]
    if result.returncode != 0 and any("mismatching cycles" in line for line in failures):
        first = next(line for line in lines if re.search(r"cycle \d+, ", line))
        return False, first[first.index("cycle "):].split(";")[0]
    reason = failures[-1].strip() if failures else f"exit {result.returncode} with no verdict"
    raise CheckError(f"the bench did not run to a verdict ({reason}), see {log_path}")


def main():
    parser = argparse.ArgumentParser(description="the faster grade's sorter beside the ECO revision's")
    parser.add_argument("--grade", required=True, help="the grade's patched copy, with rtl/")
    parser.add_argument("--released", required=True, help=f"the ECO revision's sorter renamed {RELEASED_MODULE}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--mutations", help="run each mutation of the sorter in this list instead")
    parser.add_argument("--parallel", type=int, default=1, help="mutations run side by side")
    parser.add_argument("--timeout", type=int, default=600)
    options = parser.parse_args()
    out = os.path.abspath(options.out)

    try:
        if not options.mutations:
            start = time.time()
            passed, line = run_bench(os.path.join(options.grade, SORTER), options.released, out, options.seed,
                                     options.timeout)
            print(f"{line} (seed {options.seed}, {time.time() - start:.0f} s)")
            if not passed:
                print("FAIL")
                return 1
            print("PASS")
            return 0

        mutations = [mutation for mutation in read_mutations(options.mutations) if mutation["file"] == SORTER]
        if not mutations:
            raise CheckError(f"{options.mutations} holds no mutation of {SORTER}")

        # the unchanged copy must pass, or no verdict on a mutant means anything
        start = time.time()
        folder = os.path.join(out, "unchanged")
        make_copy(options.grade, folder, None)
        passed, line = run_bench(os.path.join(folder, SORTER), options.released, folder, options.seed,
                                 options.timeout)
        if not passed:
            raise CheckError(f"the unchanged copy fails: {line}")
        print(f"unchanged: {line} ({time.time() - start:.0f} s)", flush=True)
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"ERROR: {error}")
        return 2

    def judge(mutation):
        start = time.time()
        folder = os.path.join(out, mutation["name"])
        try:
            make_copy(options.grade, folder, mutation)
            passed, line = run_bench(os.path.join(folder, SORTER), options.released, folder, options.seed,
                                     options.timeout)
        except (CheckError, OSError) as error:
            return "error", str(error), time.time() - start
        return ("survived" if passed else "caught"), line, time.time() - start

    verdicts = {"caught": [], "survived": [], "error": []}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, options.parallel)) as pool:
        for mutation, (verdict, line, seconds) in zip(mutations, pool.map(judge, mutations)):
            verdicts[verdict].append(mutation["name"])
            label = {"caught": "caught at", "survived": "SURVIVED,", "error": "ERROR:"}[verdict]
            print(f"{mutation['name']}: {label} {line} ({seconds:.0f} s)", flush=True)

    print(f"{len(verdicts['caught'])} of {len(mutations)} mutations of the sorter caught")
    if verdicts["error"]:
        print("FAIL: could not run: " + ", ".join(verdicts["error"]))
        return 2
    if verdicts["survived"]:
        print("FAIL: survived: " + ", ".join(verdicts["survived"]))
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
