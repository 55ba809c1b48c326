#!/usr/bin/env python3
"""Writes designs/aec_top.json, aec_shared.json and aec_lane.json from the RTL folder."""
import glob
import json
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

PLUSARGS = [
    "+test=workload",
    "+test=stalls +seed=1",
    "+test=stalls +seed=2",
    "+test=malformed",
    "+test=regs",
    "+test=fullrate",
    "+test=reset_traffic +seed=1",
    "+test=reset_traffic +seed=2",
    "+test=reset_cycles +seed=1",
    "+test=reset_cycles +seed=2",
    "+test=realign",
]

# The partitions are tested inside the top's bench. Each takes the runs that catch its mutants, and no more,
# because gatesim repeats every run on the partition's gate netlists.
PARTITION_PLUSARGS = {
    "aec_shared": ["+test=workload", "+test=malformed", "+test=rounding"],
    "aec_lane": ["+test=workload", "+test=stalls +seed=1", "+test=regs", "+test=rounding"],
}

MODELS = ["sim/fakeram_256x128.v", "sim/fakeram7_128x64.v", "sim/fakeram7_256x32.v"]


def rtl_files():
    files = sorted(os.path.relpath(f, ROOT) for f in glob.glob(os.path.join(ROOT, "rtl", "*.sv")))
    files.remove("rtl/aec_pkg.sv")
    return ["rtl/aec_pkg.sv"] + files


def partition_files(name):
    wrappers = {
        "aec_shared": ["aec_pkg", "aec_clock_gate", "aec_sram_256x128", "aec_cmac"],
        "aec_lane": ["aec_pkg", "aec_clock_gate", "aec_sram_256x128", "aec_sram_128x64", "aec_cmac"],
    }[name]
    keep = []
    for path in rtl_files():
        base = os.path.basename(path)[:-3]
        if base in wrappers or base == name or base.startswith(name + "_"):
            keep.append(path)
    return keep


def bench(instance=None, files=None, plusargs=PLUSARGS):
    entry = {
        "top": "aec_tb",
        "files": (files or []) + ["tb/aec_tb.sv"],
        "inc": [],
        "data": ["tests/cases"],
        "seconds": 40,
        "plusargs": plusargs,
    }
    if instance is not None:
        entry["instance"] = instance
    return entry


def design(top, files, bench_entry, clocks, reset, flow, macros, more_resets=None):
    entry = {
        "top": top,
        "files": files,
        "inc": [],
        "clocks": clocks,
        "reset": reset,
        "bench": bench_entry,
        "spec": "doc/specification.rst",
        "model": "model/aec_model.py",
        "macros": macros,
        "platform": "asap7",
        "flow": flow,
        "goal": {"figure": "bench_frame_cycles", "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }
    if more_resets:
        entry["more_resets"] = more_resets
    return entry


def main():
    core = {"port": "clk", "period_ns": 0.889, "target_ns": 0.889}
    top = design(
        "aec_top", rtl_files(), bench(),
        [core, {"port": "reg_clk", "period_ns": 4.0, "target_ns": 4.0}],
        {"port": "rst_n", "active": "low", "sync": False},
        {"config": "designs/aec_top/config.mk", "sdc": ["constraints/aec_top.sdc"]},
        ["fakeram_256x128", "fakeram7_128x64", "fakeram7_256x32", "aec_lane", "aec_shared"],
        more_resets=[{"port": "reg_rst_n", "active": "low", "sync": False}],
    )
    outputs = {"aec_top": top}
    for name, instance in (("aec_shared", "dut.u_shared"), ("aec_lane", "dut.u_lane0")):
        own = partition_files(name)
        rest = [f for f in rtl_files() if f not in own]
        outputs[name] = design(
            name, own, bench(instance, rest, PARTITION_PLUSARGS[name]), [core],
            {"port": "rst_n", "active": "low", "sync": True},
            {"config": f"designs/{name}/config.mk", "sdc": [f"constraints/{name}.sdc"]},
            ["fakeram_256x128"] + (["fakeram7_128x64"] if name == "aec_lane" else []),
        )
    for name, entry in outputs.items():
        path = os.path.join(ROOT, "designs", name + ".json")
        with open(path, "w") as handle:
            json.dump(entry, handle, indent=2)
            handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
