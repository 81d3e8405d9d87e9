#!/usr/bin/env python3
"""Resident size of a detailed-route session over its steps.

Starts openroad on scripts/route_probe.tcl (or on a stage script given with --script), samples the session's
VmRSS and VmSwap from /proc every --interval seconds, and reads the router's progress lines from the log
('Start Nth ... iteration', 'Completing N% with V violations', 'elapsed time = ..., memory = M (MB)').
With --stop ITER:PERCENT the session is ended once the router reports that share of that iteration, and with
--max-rss GB once its resident and swapped size passes that. Writes one
CSV row a sample (seconds, rss_gb, swap_gb, iteration, percent) and prints the resident size at each router line.
Extra environment for the session (PROBE_SESSION, MALLOC_*, LD_PRELOAD) is passed with --env NAME=VALUE.
Exit status: that of the session, or 0 when it was stopped at --stop; 2 when no progress line was ever read.
"""
import argparse
import csv
import os
import re
import signal
import subprocess
import sys
import time

START = re.compile(r"Start (\d+)(?:st|nd|rd|th) optimization iteration")
DONE = re.compile(r"Completing (\d+)% with (\d+) violations")
MEMORY = re.compile(r"elapsed time = ([\d:]+), memory = ([\d.]+) \(MB\)")


def status_gb(pid):
    values = {}
    with open(f"/proc/{pid}/status") as file:
        for line in file:
            key, _, rest = line.partition(":")
            if key in ("VmRSS", "VmSwap", "VmHWM"):
                values[key] = int(rest.split()[0]) / 1048576.0
    return values.get("VmRSS", 0.0), values.get("VmSwap", 0.0), values.get("VmHWM", 0.0)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", type=int, default=10)
    parser.add_argument("--name", required=True, help="name of this probe's log and CSV")
    parser.add_argument("--script", default="scripts/route_probe.tcl")
    parser.add_argument("--stop", help="ITER:PERCENT at which to end the session")
    parser.add_argument("--interval", type=float, default=5.0)
    parser.add_argument("--max-rss", type=float, help="GB of resident size at which to end the session")
    parser.add_argument("--env", action="append", default=[])
    args = parser.parse_args()

    logs = os.path.join(args.build, "logs")
    os.makedirs(logs, exist_ok=True)
    log_path = os.path.join(logs, f"route_probe_{args.name}.log")
    csv_path = os.path.join(logs, f"route_probe_{args.name}.csv")
    env = dict(os.environ, FLOW_BUILD=args.build, FLOW_THREADS=str(args.threads))
    for item in args.env:
        key, _, value = item.partition("=")
        env[key] = value
    stop = tuple(int(x) for x in args.stop.split(":")) if args.stop else None

    command = ["openroad", "-threads", str(args.threads), "-no_init", "-exit", "-log", log_path, args.script]
    process = subprocess.Popen(command, env=env, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT,
                               preexec_fn=os.setsid)
    started = time.time()
    iteration, percent, read_at, stopped, seen = -1, -1, 0, False, False
    peak_rss, peak_swap = 0.0, 0.0
    # the wrapper shell execs openroad.bin, so the pid is the router's own
    with open(csv_path, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["seconds", "rss_gb", "swap_gb", "iteration", "percent"])
        while process.poll() is None:
            time.sleep(args.interval)
            try:
                rss, swap, _ = status_gb(process.pid)
            except (FileNotFoundError, ProcessLookupError):
                break
            peak_rss, peak_swap = max(peak_rss, rss), max(peak_swap, swap)
            if os.path.exists(log_path):
                with open(log_path, errors="replace") as log:
                    log.seek(read_at)
                    text = log.read()
                    read_at = log.tell()
                for line in text.splitlines():
                    if m := START.search(line):
                        iteration, percent, seen = int(m.group(1)), 0, True
                    elif m := DONE.search(line):
                        percent, seen = int(m.group(1)), True
                        print(f"{time.time() - started:7.0f} s  iter {iteration} {percent:3d}%  "
                              f"{m.group(2)} violations  rss {rss:6.2f} GB  swap {swap:5.2f} GB", flush=True)
                    elif m := MEMORY.search(line):
                        print(f"{'':9}  router: elapsed {m.group(1)}, memory {float(m.group(2)) / 1024:6.2f} GB",
                              flush=True)
                    elif line.startswith("probe:"):
                        print(line, flush=True)
            writer.writerow([f"{time.time() - started:.0f}", f"{rss:.3f}", f"{swap:.3f}", iteration, percent])
            out.flush()
            if stop and (iteration, percent) >= stop:
                os.killpg(process.pid, signal.SIGTERM)
                stopped = True
                break
            if args.max_rss and rss + swap > args.max_rss:
                print(f"route_memory {args.name}: {rss + swap:.2f} GB resident and swapped passes --max-rss, ended "
                      f"at iteration {iteration}, {percent}%", flush=True)
                os.killpg(process.pid, signal.SIGTERM)
                stopped = True
                break
    status = process.wait()
    print(f"route_memory {args.name}: peak rss {peak_rss:.2f} GB, peak swap {peak_swap:.2f} GB, "
          f"{time.time() - started:.0f} s, " + (f"stopped at {args.stop}" if stopped else f"exit {status}"))
    if not seen:
        print(f"route_memory {args.name}: no progress line of the router was read from {log_path}")
        return 2
    return 0 if stopped else status


if __name__ == "__main__":
    sys.exit(main())
