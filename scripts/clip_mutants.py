#!/usr/bin/env python3
"""Hand-made mutants of an ECO's logic against the patched testbench.

Usage: clip_mutants.py --sim COMMAND --source-dir DIR --design JSON --config TOML --mutants JSON --out DIR
                       [--run PLUSARGS]... [--jobs N] [--name PREFIX]

COMMAND is called once a run as: COMMAND FILE_LIST TOP PLUSARGS..., as tb/run_bench.sh calls it. The file list is
that of the configuration's bound bench: the SRAM and clock-gate models, the design's files and the bench files.

The unchanged sources run first and must pass every run. Then each mutant replaces one text that must stand
exactly once in its file, and is caught when a run prints BENCH FAIL; its later runs are skipped. A mutant whose
text is not found once, a run that ends with neither verdict, and a mutant that passes every run all fail the
check. Every message starts with PREFIX (default clip-mutants).
"""

import argparse
import concurrent.futures
import json
import os
import shlex
import subprocess
import sys
import tomllib

MODELS = ["sim/itic_sram_probe.sv", "sim/fakeram_256x64.sv", "sim/fakeram7_256x32.sv", "sim/icg_cell.sv"]
PREFIX = "clip-mutants"


def file_list(design, config, prefix):
    """Files of the bound bench, models first, as tb/run_bench.sh lists them."""
    bound = [bench for bench in config.get("extra_bench", []) if bench["top"] == design["bench"]["top"]]
    if len(bound) != 1:
        raise SystemExit("%s: FAIL expected one bound bench of %s, found %d" % (prefix, design["bench"]["top"], len(bound)))
    return MODELS + design["files"] + [name for name in bound[0]["files"] if name not in MODELS]


def verdict(log):
    """PASS, FAIL or None from the last bench verdict of a log."""
    result = None
    with open(log, errors="replace") as handle:
        for line in handle:
            line = line.strip()
            if line == "BENCH PASS":
                result = "PASS"
            elif line == "BENCH FAIL":
                return "FAIL"
    return result


def run(sim, files, top, runs, folder):
    """Run the bench on one file list, run after run until one fails; return the verdict, exit code, log and run."""
    os.makedirs(folder, exist_ok=True)
    listing = os.path.join(folder, "files.f")
    with open(listing, "w") as handle:
        handle.write("\n".join(files) + "\n")
    for number, plusargs in enumerate(runs):
        log = os.path.join(folder, "bench_%d.log" % number)
        with open(log, "w") as handle:
            code = subprocess.call(shlex.split(sim) + [listing, top] + plusargs, stdout=handle, stderr=subprocess.STDOUT)
        result = verdict(log)
        if result != "PASS":
            return result, code, log, number
    return "PASS", code, log, number


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True)
    parser.add_argument("--source-dir", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--mutants", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", action="append", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--name", default=PREFIX)
    args = parser.parse_args()
    prefix = args.name

    design = json.load(open(args.design))
    with open(args.config, "rb") as handle:
        config = tomllib.load(handle)
    mutants = json.load(open(args.mutants))
    files = file_list(design, config, prefix)
    top = design["bench"]["top"]
    runs = [shlex.split(entry) + ["+period_ns=%s" % design["clocks"][0]["period_ns"]] for entry in args.run]
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        print("%s: FAIL missing %s" % (prefix, " ".join(missing)))
        return 1
    if not mutants:
        print("%s: FAIL no mutant in %s" % (prefix, args.mutants))
        return 1

    # Write each mutant's file
    status = 0
    jobs = {}
    for mutant in mutants:
        name = mutant["name"]
        source = os.path.join(args.source_dir, mutant["file"])
        if source not in files:
            print("%s: FAIL %s: %s is not in the bench's file list" % (prefix, name, source))
            status = 1
            continue
        text = open(source).read()
        count = text.count(mutant["old"])
        if count != 1:
            print("%s: FAIL %s: the text to replace stands %d times in %s, not once" % (prefix, name, count, source))
            status = 1
            continue
        folder = os.path.join(args.out, name)
        os.makedirs(folder, exist_ok=True)
        changed = os.path.join(folder, os.path.basename(source))
        with open(changed, "w") as handle:
            handle.write(text.replace(mutant["old"], mutant["new"]))
        jobs[name] = (mutant, [changed if entry == source else entry for entry in files], folder)

    # The unchanged sources first, then the mutants side by side
    result, code, log, number = run(args.sim, files, top, runs, os.path.join(args.out, "unchanged"))
    if result != "PASS":
        print("%s: FAIL the unchanged sources did not pass (%s, exit %d), see %s" % (prefix, result, code, log))
        return 1
    print("%s: unchanged sources pass %s" % (prefix, ", ".join(args.run)))
    caught = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {name: pool.submit(run, args.sim, job[1], top, runs, job[2]) for name, job in jobs.items()}
        for name, future in futures.items():
            result, code, log, number = future.result()
            what = jobs[name][0].get("what", "")
            if result == "FAIL":
                caught += 1
                print("%s: caught %s (%s) by %s in %s" % (prefix, name, what, args.run[number], log))
            elif result == "PASS":
                print("%s: FAIL %s survived (%s), see %s" % (prefix, name, what, log))
                status = 1
            else:
                print("%s: FAIL %s gave no verdict (exit %d), see %s" % (prefix, name, code, log))
                status = 1
    print("%s: %s %d of %d mutants caught" % (prefix, "PASS" if status == 0 else "FAIL", caught, len(mutants)))
    return status


if __name__ == "__main__":
    sys.exit(main())
