#!/usr/bin/env python3
"""Summary of the clock report's runs, one per corner and mode, with one verdict."""
import argparse
import os
import sys

CLOCKS = ["core_clk", "otn_rx_clk", "otn_tx_clk", "apb_clk"]


def read_figures(path):
    figures = {"failure": []}
    with open(path) as text:
        for line in text:
            name, _, value = line.rstrip("\n").partition("\t")
            if name == "failure":
                figures["failure"].append(value)
            else:
                figures[name] = value
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder of the runs' figures")
    parser.add_argument("runs", nargs="+", help="runs as CORNER.MODE")
    args = parser.parse_args()

    header = ["corner", "mode"]
    for clock in CLOCKS:
        header += [f"{clock} max", "skew"]
    header += ["gates", "pin slew (ps)", "tree slew (ps)", "odd pins", "taps", "verdict"]
    rows = [header]
    problems = []
    for run in args.runs:
        corner, mode = run.split(".")
        path = os.path.join(args.dir, f"{run}.figures")
        figures = read_figures(path) if os.path.exists(path) else None
        if figures is None or "verdict" not in figures:
            rows.append([corner, mode] + ["-"] * (2 * len(CLOCKS) + 5) + ["NOT RUN"])
            problems.append(f"{run}: not run, or stopped before its verdict")
            continue
        row = [corner, mode]
        for clock in CLOCKS:
            row += [figures.get(f"insertion.{clock}", "-"), figures.get(f"skew.{clock}", "-")]
        slew = figures.get("slew", "-")
        if "slew_limit" in figures:
            slew += f" / {figures['slew_limit']}"
        inverted = [int(figures[f"inverted.{clock}"]) for clock in CLOCKS if f"inverted.{clock}" in figures]
        odd = str(sum(inverted)) if inverted else "-"
        row += [figures.get("spread", "-"), slew, figures.get("tree_slew", "-"), odd, figures.get("taps", "-"),
                figures["verdict"]]
        rows.append(row)
        problems += [f"{run}: {failure}" for failure in figures["failure"]]
        if figures["verdict"] != "PASS" and not figures["failure"]:
            problems.append(f"{run}: {figures['verdict']}")

    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    print("Clock report summary: arrivals in ns, gates is the regional gates' spread, pin slew is judged at the clock pins,")
    print("odd pins are sinks and gate CLK pins behind an odd count of inversions")
    for row in rows:
        print("  ".join(cell.ljust(width) if column < 2 else cell.rjust(width)
                        for column, (cell, width) in enumerate(zip(row, widths))))
    print()
    for problem in problems:
        print(f"clock report: {problem}")
    failed = sum(1 for row in rows[1:] if row[-1] != "PASS")
    if failed:
        print(f"CLOCK REPORT FAIL: {failed} of {len(args.runs)} runs over a limit or not run")
        sys.exit(1)
    print(f"CLOCK REPORT PASS: {len(args.runs)} runs, every limit met")


if __name__ == "__main__":
    main()
