#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "flow", "common"))
import scan_shift  # noqa: E402


def pin_of(text, instance, pin):
    block = re.search(re.escape(instance) + r"\s+\((.*?)\);", text, re.S)
    return re.search(r"\." + pin + r"\(([^()]*)\)", block.group(1)).group(1)


def rewire(text, instance, pin, net):
    pattern = re.compile(re.escape(instance) + r"\s+\((.*?)\);", re.S)
    match = pattern.search(text)
    block = match.group(0)
    changed, count = re.subn(r"\." + pin + r"\([^()]*\)", "." + pin + "(" + net + ")", block)
    if count != 1 or changed == block:
        sys.exit("cannot rewire %s of %s" % (pin, instance))
    return text[:match.start()] + changed + text[match.end():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", help="slice database")
    parser.add_argument("--netlist", help="slice netlist instead of the database")
    parser.add_argument("--work", required=True)
    parser.add_argument("--chain", type=int, default=3)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    netlist = args.netlist
    if not netlist:
        netlist = os.path.join(args.work, "stlf_slice.v")
        subprocess.run(["openroad", "-threads", "1", "-no_init", "-exit",
                        os.path.join(ROOT, "flow", "common", "scan_shift.tcl")],
                       env=dict(os.environ, STLF_DB=args.db, STLF_NETLIST=netlist),
                       check=True, stdout=subprocess.DEVNULL)
    with open(netlist) as source:
        text = source.read()

    # a flop in the middle of the chain and its predecessor
    modules = scan_shift.read_netlist(netlist)
    cells = scan_shift.kit_cells()
    cells.update(scan_shift.macro_cells())
    tracer = scan_shift.Tracer(modules, cells)
    flops = [name for name, root, index in tracer.trace("stlf_slice", args.chain)["flops"]]
    victim = flops[len(flops) // 2]
    previous = flops[len(flops) // 2 - 1]
    print("fault flop %s, chain %d position %d of %d" % (victim, args.chain, len(flops) // 2, len(flops)))

    # A moved scan input forks the chain, which the trace reports before simulation.
    # The tied scan enable and the wrong clock leave a chain that traces, and the
    # simulation itself must show wrong bits on it.
    faults = [
        ("scan_input", rewire(text, victim, "SI", pin_of(text, previous, "SI")), False),
        ("scan_enable", rewire(text, victim, "SE", "1'b0"), True),
        ("clock", rewire(text, victim, "CLK", "ring_clk"), True),
    ]
    status = 0
    for name, broken, by_simulation in faults:
        work = os.path.join(args.work, name)
        os.makedirs(work, exist_ok=True)
        path = os.path.join(work, "stlf_slice.v")
        with open(path, "w") as out:
            out.write(broken)
        run = subprocess.run([sys.executable, os.path.join(ROOT, "flow", "common", "scan_shift.py"),
                              "--level", "slice", "--netlist", path, "--work", work],
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        lines = run.stdout.splitlines()
        simulated = [line for line in lines
                     if line.startswith("simulation: chain %d FAIL" % args.chain) and "bits wrong" in line]
        for line in lines:
            if line.startswith(("FAIL", "simulation: chain", "SCAN")):
                print("  %s: %s" % (name, line))
        if run.returncode == 0:
            print("FAULT NOT SHOWN: %s passed" % name)
            status = 1
        elif by_simulation and not simulated:
            print("FAULT NOT SHOWN: %s failed, but not in the simulation of chain %d" % (name, args.chain))
            status = 1
        else:
            print("as expected: %s" % name)
    sys.exit(status)


if __name__ == "__main__":
    main()
