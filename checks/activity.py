#!/usr/bin/env python3
"""Activity of the final netlist over the last whole frames of a bench run, on cell pins."""
import argparse
import os
import re
import shlex
import subprocess
import sys


def duration_ps(saif):
    with open(saif) as text:
        for line in text:
            match = re.match(r"\(DURATION\s+(\d+)", line)
            if match:
                return int(match.group(1))
    sys.exit(f"activity: no DURATION in {saif}")


def simulate(command, log):
    print("activity:", " ".join(command[:3]), "...", " ".join(command[-6:]), flush=True)
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    lines = open(log).read().split("\n")
    if result.returncode != 0 or "BENCH PASS" not in lines:
        sys.exit(f"activity: the run failed, see {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--test", required=True)
    parser.add_argument("--sim", required=True, help="simulator command with its defines")
    parser.add_argument("--activity", required=True, help="options that write activity to the file after them")
    parser.add_argument("--activity-from", required=True, help="option that starts activity at the time after it")
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--bench", required=True, help="models and bench files")
    parser.add_argument("--top", required=True)
    parser.add_argument("--frames", type=int, required=True)
    parser.add_argument("--frame-ns", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    sim = shlex.split(args.sim)
    bench = shlex.split(args.bench) + ["--top", args.top, "--seed", "1", f"+test={args.test}"]
    base = os.path.join(args.out, args.test)

    # The RTL run gives the end time, so the window is the last whole frames before it
    simulate(sim + shlex.split(args.rtl) + bench + shlex.split(args.activity) + [f"{base}.rtl.saif"],
             f"{base}.rtl.log")
    end = duration_ps(f"{base}.rtl.saif")
    window = round(args.frames * args.frame_ns * 1000)
    start = end - window
    if start <= 0:
        sys.exit(f"activity: the {args.test} run lasts {end / 1e6:.1f} us, shorter than the window")

    simulate(sim + [args.netlist] + bench + shlex.split(args.activity) + [f"{base}.saif"]
             + shlex.split(args.activity_from) + [str(start)], f"{base}.log")
    seen = duration_ps(f"{base}.saif")
    if abs(seen - window) > 1000:
        sys.exit(f"activity: the netlist run ends {(seen - window) / 1000:.1f} ns away from the RTL run")
    print(f"activity: {args.test}: {args.frames} frames from {start / 1e6:.3f} us to {end / 1e6:.3f} us")

    subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "saif_pins.py"), args.netlist,
                    f"{base}.saif", "--out", f"{base}.pins.saif"], check=True)


if __name__ == "__main__":
    main()
