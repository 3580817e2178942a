import os
import re
import shlex
import subprocess

from netlist import CheckError

CELL_MODEL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
                    "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
                    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]


def cell_models():
    root = os.environ.get("FLOW_HOME")
    if not root:
        raise CheckError("FLOW_HOME is not set, so the kit's cell models cannot be found")
    folder = os.path.join(root, "platforms", "asap7", "verilog", "stdcell")
    models = [os.path.join(folder, name) for name in CELL_MODEL_FILES]
    missing = [path for path in models if not os.path.isfile(path)]
    if missing:
        raise CheckError(f"no cell model {missing[0]}")
    return models


def source_files(paths):
    files = []
    for path in paths:
        found = list_files(path) if path.endswith(".f") else [os.path.abspath(path)]
        for name in found:
            if not os.path.isfile(name):
                raise CheckError(f"no file {name}")
            if name not in files:
                files.append(name)
    return files


# A list names its files from the root of the tree that holds it (rtl/files.f names rtl/...), so the list of a
# patched copy reads the copy's files and never the base's.
def list_files(path):
    files = []
    root = os.path.dirname(os.path.dirname(os.path.abspath(path)))
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].split("#")[0].strip()
            if not line:
                continue
            if line.startswith("-"):
                raise CheckError(f"{path}: options are not read ({line})")
            candidate = line if os.path.isabs(line) else os.path.join(root, line)
            if not os.path.isfile(candidate):
                raise CheckError(f"{path}: no file {line}")
            files.append(os.path.abspath(candidate))
    return files


# The kit ships models of its RVT cells only. The LVT and SLVT cells have the same functions under other suffixes, so a
# run-time copy of the netlist names the RVT twins.
def netlist_for_models(source, target):
    with open(source) as handle:
        text = handle.read()
    text = re.sub(r"\b(\w+_ASAP7_75t_)(?:L|SL)\b", r"\1R", text)
    with open(target, "w") as handle:
        handle.write(text)


def command_template():
    template = os.environ.get("SIM_FOURSTATE", "").strip()
    if not template:
        raise CheckError("SIM_FOURSTATE is not set (a command with {files} and {top})")
    if "{files}" not in template or "{top}" not in template:
        raise CheckError("SIM_FOURSTATE must hold {files} and {top}")
    return template


def simulate(files, top, folder, log_name, timeout):
    template = command_template()
    os.makedirs(folder, exist_ok=True)
    file_list = os.path.join(folder, f"{log_name}.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")
    command = template.format(files=shlex.quote(file_list), top=shlex.quote(top))
    log_path = os.path.join(folder, f"{log_name}.log")
    try:
        result = subprocess.run(command, shell=True, cwd=folder, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the simulation ran past {timeout} s (command: {command})")
    with open(log_path, "w") as handle:
        handle.write(f"$ {command}\n{result.stdout}{result.stderr}")
    return result.returncode, result.stdout, log_path
