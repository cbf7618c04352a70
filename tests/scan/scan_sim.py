#!/usr/bin/env python3

import argparse
import json
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
LEVELS = ["fec_slice", "fec_outer", "fec_top"]
PARTITIONS = {"fec_top": ["fec_slice", "fec_outer"]}
SRAM_MODEL = os.path.join(ROOT, "tb", "models", "fakeram_256x128.sv")


class RunError(Exception):
    pass


def run(command, log_path, timeout):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise RunError("%s timed out after %d s, see %s" % (os.path.basename(command[0]), timeout, log_path))
    if result.returncode != 0:
        with open(log_path) as log:
            tail = log.read().splitlines()[-5:]
        raise RunError("%s exited with %d, see %s\n    %s" % (os.path.basename(command[0]), result.returncode,
                                                             log_path, "\n    ".join(tail)))


def netlist(level, stage, work, overrides):
    """The level's netlist at a stage, written from its database where needed."""
    if level in overrides:
        path = overrides[level]
        if not os.path.isfile(path):
            raise RunError("no netlist %s" % path)
        return path
    results = os.path.join(ROOT, "build", "flow", level, "results", "asap7", level, "base")
    written = os.path.join(results, stage + ".v")
    if os.path.isfile(written):
        return written
    database = os.path.join(results, stage + ".odb")
    if not os.path.isfile(database):
        raise RunError("no %s.v or %s.odb in %s" % (stage, stage, results))
    path = os.path.join(work, "%s_%s.v" % (level, stage))
    if not os.path.isfile(path) or os.path.getmtime(path) < os.path.getmtime(database):
        environment = dict(os.environ, SCAN_ODB=database, SCAN_NETLIST=path)
        with open(path + ".log", "w") as log:
            result = subprocess.run(["openroad", "-no_splash", "-exit", os.path.join(HERE, "write_netlist.tcl")],
                                    stdout=log, stderr=subprocess.STDOUT, env=environment, timeout=600)
        if result.returncode != 0 or not os.path.isfile(path):
            raise RunError("openroad could not write %s, see %s.log" % (path, path))
    return path


def simulate(level, stage, overrides, threads, timeout, work_root):
    work = os.path.join(work_root, level)
    os.makedirs(work, exist_ok=True)
    netlists = [netlist(level, stage, work, overrides)]
    for partition in PARTITIONS.get(level, []):
        partition_work = os.path.join(work_root, partition)
        os.makedirs(partition_work, exist_ok=True)
        netlists.append(netlist(partition, stage, partition_work, overrides))
    for path in netlists:
        print("%s: netlist %s" % (level, os.path.relpath(path, ROOT)))

    # BENCH
    command = [sys.executable, os.path.join(HERE, "scan_bench.py"), "--top", level, "--out", work,
               "--model", SRAM_MODEL]
    for path in netlists:
        command += ["--netlist", path]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    sys.stdout.write(result.stdout)
    if result.returncode != 0:
        lines = result.stderr.strip().splitlines() or ["scan_bench.py exited with %d" % result.returncode]
        raise RunError("no bench: %s" % lines[-1])
    with open(os.path.join(work, "chains.json")) as handle:
        summary = json.load(handle)

    # BUILD
    # The C++ of a flat netlist is large and runs only a few thousand cycles,
    # so it is compiled without optimization. Verilator's dataflow pass is
    # turned off too, which halves its time on the top with the partitions.
    build = os.path.join(work, "obj")
    started = time.time()
    run(["verilator", "--binary", "--timing", "--x-initial", "unique", "--x-assign", "unique", "-fno-dfg",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD",
         "--top-module", "scan_tb", "-Mdir", build, "-j", str(threads), "--build-jobs", str(threads),
         "--output-split", "20000", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
         os.path.join(work, "cells.v"), SRAM_MODEL, *netlists,
         os.path.join(HERE, "scan_chain_check.sv"), os.path.join(work, "scan_tb.sv")],
        os.path.join(work, "build.log"), timeout)
    built = time.time() - started

    # RUN
    started = time.time()
    log_path = os.path.join(work, "sim.log")
    run([os.path.join(build, "Vscan_tb"), "+verilator+rand+reset+2", "+verilator+seed+7"], log_path, timeout)
    ran = time.time() - started
    print("%s: built in %.0f s, ran in %.0f s" % (level, built, ran))
    with open(log_path) as handle:
        log = handle.read()
    return summary, log


def judge(level, summary, log):
    chains = summary["chains"]
    failed = 0
    reports = {}
    for match in re.finditer(r"^chain (\S+) length (\d+) shift (\d+)/(\d+) errors first cycle (-?\d+) "
                             r"capture (\d+)/(\d+) errors first flop (-?\d+)$", log, re.M):
        reports[match.group(1)] = [int(value) for value in match.groups()[1:]]
    for chain in chains:
        report = reports.get(chain["head"])
        if report is None:
            print("%s: FAIL chain %s to %s, %d flops: no result" % (level, chain["head"], chain["tail"],
                                                                    chain["length"]))
            failed += 1
            continue
        length, shift_errors, shift_checks, _, capture_errors, _, first_flop = report
        good = length == chain["length"] and shift_errors == 0 and shift_checks > 0 and capture_errors == 0
        failed += not good
        detail = "shift %d of %d bits wrong, capture %d of %d flops wrong" % (shift_errors, shift_checks,
                                                                             capture_errors, length)
        if first_flop >= 0:
            detail += ", first at %s" % chain["flops"][first_flop]
        print("%s: %s chain %s to %s, %d flops: %s" % (level, "PASS" if good else "FAIL", chain["head"],
                                                      chain["tail"], chain["length"], detail))
    if summary["gates"]:
        match = re.search(r"^clock gates (\d+) test enable errors (\d+)$", log, re.M)
        good = match is not None and int(match.group(1)) == summary["gates"] and match.group(2) == "0"
        failed += not good
        detail = "%s cycles with a wrong test enable" % (match.group(2) if match else "no result,")
        print("%s: %s %d clock gates: %s" % (level, "PASS" if good else "FAIL", summary["gates"], detail))
    if not re.search(r"^scan bench %s: \d+ of \d+ chains passed" % level, log, re.M):
        print("%s: FAIL the simulation did not finish" % level)
        failed += 1
    return failed


def main():
    parser = argparse.ArgumentParser(description="Scan shift and capture simulation of every level.")
    parser.add_argument("--stage", default="6_final", help="netlist stage, such as 6_final or 3_3_place_gp")
    parser.add_argument("--levels", nargs="+", default=LEVELS, choices=LEVELS)
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE",
                        help="take a level's netlist from FILE")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "scan"), help="folder for the benches")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each build and each run")
    arguments = parser.parse_args()
    overrides = dict(item.split("=", 1) for item in arguments.netlist)

    failed = 0
    for level in arguments.levels:
        try:
            summary, log = simulate(level, arguments.stage, overrides, arguments.threads, arguments.timeout,
                                    os.path.abspath(arguments.work))
            failed += judge(level, summary, log)
        except (RunError, OSError, subprocess.TimeoutExpired) as error:
            print("%s: FAIL %s" % (level, error))
            failed += 1
    print("scan simulation: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
