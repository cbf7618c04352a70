"""Make ORFS rebuild a level by content rather than by file dates.

ORFS compares dates, so a fresh checkout next to a kept build/ would redo
every stage. 'record' stores a hash of the level's inputs once a run has
finished. 'check' compares the inputs with that hash and, when they are
unchanged, touches the level's results in their original order, so that make
finds them newer than the checkout.
"""
import hashlib
import json
import os
import subprocess
import sys
import time

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_SCRIPTS = ["flow/scan_swap.tcl", "flow/scan_stitch.tcl", "flow/partition_pdn.tcl",
                "flow/design_files.py", "flow/pre_cts.tcl", "flow/post_cts.tcl",
                "flow/write_views.tcl", "Makefile"]
DESIGNS = {"fec_slice": "designs/fec_slice.json", "fec_outer": "designs/fec_outer.json",
           "fec_top": "design.json"}
PARTITION_VIEWS = ["fec_slice.lef", "fec_slice_slow.lib", "fec_slice_fast.lib",
                   "fec_outer.lef", "fec_outer_slow.lib", "fec_outer_fast.lib"]


def results_dir(level):
    return os.path.join(PROJECT, "build/flow", level, "results/asap7", level, "base")


def inputs(level):
    listed = subprocess.run([sys.executable, os.path.join(PROJECT, "flow/design_files.py"),
                             PROJECT, DESIGNS[level]], check=True, capture_output=True,
                            text=True).stdout.split()
    files = [os.path.relpath(path, PROJECT) if os.path.isabs(path) else path for path in listed]
    files += [DESIGNS[level], f"constraints/{level}.sdc"] + FLOW_SCRIPTS
    level_dir = os.path.join("flow", level)
    files += [os.path.join(level_dir, name) for name in sorted(os.listdir(os.path.join(PROJECT, level_dir)))]
    paths = [os.path.join(PROJECT, name) for name in sorted(set(files))]
    if level == "fec_top":
        for name in PARTITION_VIEWS:
            partition = name.split(".")[0].replace("_slow", "").replace("_fast", "")
            paths.append(os.path.join(results_dir(partition), name))
    return paths


def content(path):
    with open(path, "rb") as handle:
        data = handle.read()
    # Only the Makefile's head, which sets how ORFS is called (the cells it
    # may not use, its thread count), shapes a level's results. The rest
    # orders the stages, the ECO and the checks.
    if os.path.basename(path) == "Makefile":
        head = []
        for line in data.splitlines(keepends=True):
            head.append(line)
            if line.startswith(b"FLOW_INPUTS"):
                break
        else:
            sys.exit("restamp: no FLOW_INPUTS line in the Makefile")
        data = b"".join(head)
    return data


def digest(level):
    hasher = hashlib.sha1()
    for path in inputs(level):
        if not os.path.isfile(path):
            hasher.update(f"missing {path}\n".encode())
            continue
        hasher.update(path.encode())
        hasher.update(content(path))
    return hasher.hexdigest()


def stamp_file(level):
    return os.path.join(PROJECT, "build/flow", level, "inputs.json")


def record(level):
    os.makedirs(os.path.dirname(stamp_file(level)), exist_ok=True)
    with open(stamp_file(level), "w") as handle:
        json.dump({"sha1": digest(level)}, handle)


def check(level):
    if not os.path.isfile(stamp_file(level)):
        return
    with open(stamp_file(level)) as handle:
        stored = json.load(handle)["sha1"]
    if stored != digest(level):
        print(f"restamp: {level} inputs changed, dates decide")
        return
    root = os.path.join(PROJECT, "build/flow", level)
    produced = []
    for folder, _, names in os.walk(root):
        for name in names:
            path = os.path.join(folder, name)
            produced.append((os.path.getmtime(path), path))
    now = time.time()
    for index, (_, path) in enumerate(sorted(produced)):
        stamp = now + index * 1e-3
        os.utime(path, (stamp, stamp))
    print(f"restamp: {level} inputs unchanged, {len(produced)} results kept")


if __name__ == "__main__":
    if len(sys.argv) != 3 or sys.argv[1] not in ("check", "record") or sys.argv[2] not in DESIGNS:
        sys.exit("usage: restamp.py check|record fec_slice|fec_outer|fec_top")
    {"check": check, "record": record}[sys.argv[1]](sys.argv[2])
