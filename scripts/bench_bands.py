#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
INSTANCE = "  anoa_svc dut (\n"
RUN_SECONDS = 600


def failure(message):
    print(f"bench-bands: {message}")
    return 2


def bench_copy(source, target):
    # the bench gives its dut no parameter, so that the sign-off sees the design as built
    text = source.read_text()
    if text.count(INSTANCE) != 1:
        raise ValueError(f"{source} does not hold exactly one '{INSTANCE.strip()}'")
    target.write_text(text.replace(INSTANCE, "  anoa_svc #(\n    .NUM_BANDS (NUM_BANDS)\n  ) dut (\n"))


def build(design, bands, folder, threads):
    bench = design["bench"]
    files = [ROOT / name for name in design["files"]]
    benches = []
    for name in bench["files"]:
        copy = folder / Path(name).name
        bench_copy(ROOT / name, copy)
        benches.append(copy)
    models = sorted((ROOT / "tb" / "models").glob("*.v"))
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "--x-initial", "unique", "--x-assign", "unique", "-O1", "-j", str(threads),
               "--Mdir", str(folder / "obj"), "--top-module", bench["top"], f"-GNUM_BANDS={bands}",
               "-o", "bench"]
    command += [str(path) for path in models + files + benches]
    with open(folder / "build.log", "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    return result.returncode == 0


def run(folder, index, plusargs, period_ns):
    name = plusargs.replace("+", "").replace(" ", ",")
    log_path = folder / f"run{index:02d}.log"
    command = [str(folder / "obj" / "bench"), "+verilator+rand+reset+1"] + plusargs.split() + \
              [f"+period_ns={period_ns:g}"]
    start = time.time()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=RUN_SECONDS)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = "time-out"
    seconds = time.time() - start
    lines = log_path.read_text(errors="replace").splitlines()
    # verilator's closing lines start with "- "
    printed = [line.strip() for line in lines if not line.startswith("- ")]
    last = printed[-1] if printed else ""
    bad = [line for line in printed if "BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line]
    passed = code == 0 and last == "BENCH PASS" and not bad
    detail = "" if passed else f": exit {code}, last line '{last}'" + (f", {bad[0].strip()}" if bad else "")
    return passed, f"{'pass' if passed else 'FAIL'}  {name} ({seconds:.1f} s){detail}"


def main():
    parser = argparse.ArgumentParser(description="the sign-off bench's runs on anoa_svc at another band count")
    parser.add_argument("--bands", type=int, default=3)
    parser.add_argument("--out", default="build/bench_bands")
    parser.add_argument("--threads", type=int, default=8)
    args = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    folder = (ROOT / args.out).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    for old in folder.glob("run*.log"):
        old.unlink()
    try:
        built = build(design, args.bands, folder, args.threads)
    except (OSError, ValueError) as error:
        return failure(f"cannot build: {error}")
    if not built:
        return failure(f"the build failed, see {folder / 'build.log'}")

    period_ns = design["clocks"][0]["period_ns"]
    runs = design["bench"]["plusargs"]
    with ThreadPoolExecutor(max_workers=args.threads) as pool:
        results = list(pool.map(lambda item: run(folder, item[0], item[1], period_ns), enumerate(runs)))
    for _, line in results:
        print(line)
    passed = sum(1 for ok, _ in results if ok)
    print(f"bench at {args.bands} bands: {passed} of {len(runs)} runs passed (logs in {folder})")
    return 0 if passed == len(runs) else 1


if __name__ == "__main__":
    sys.exit(main())
