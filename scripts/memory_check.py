#!/usr/bin/env python3
"""Stops a heavy stage before it starts when the machine lacks the memory that it needs.

Reads MemAvailable from /proc/meminfo and fails with a plain message when it is under --need GiB. Swap does not count:
the detailed route is to run without it.
"""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--need", type=float, required=True, help="GiB of available memory that the stage needs")
    parser.add_argument("--stage", required=True)
    args = parser.parse_args()
    values = {}
    with open("/proc/meminfo") as meminfo:
        for line in meminfo:
            key, _, rest = line.partition(":")
            values[key] = int(rest.split()[0]) / 1048576.0
    for key in ("MemTotal", "MemAvailable", "SwapFree"):
        if key not in values:
            print(f"memory_check: no {key} in /proc/meminfo")
            return 1
    line = (f"{args.stage}: needs {args.need:.1f} GiB of available memory; the machine has {values['MemTotal']:.1f} GiB, "
            f"{values['MemAvailable']:.1f} GiB available, {values['SwapFree']:.1f} GiB of swap free")
    if values["MemAvailable"] < args.need:
        print(f"memory_check: FAIL {line}. Free memory, or use a machine with more, before this stage; "
              f"swap does not count.")
        return 1
    print(f"memory_check: {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
