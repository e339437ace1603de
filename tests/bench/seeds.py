#!/usr/bin/env python3
import argparse
import concurrent.futures
import pathlib
import subprocess
import sys


def run_one(binary, out_dir, seed, plusargs, period_ns, limit_s):
    name = "seed%d.%s" % (seed, plusargs.replace("+", "").replace(" ", ","))
    log = out_dir / (name + ".log")
    command = [str(binary), "+verilator+seed+%d" % seed] + plusargs.split() + ["+seed=%d" % seed, "+period_ns=%s" % period_ns]
    try:
        with open(log, "w") as stream:
            code = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=limit_s).returncode
    except subprocess.TimeoutExpired:
        return seed, plusargs, "FAIL", "time-out after %d s" % limit_s
    # the simulator's own report follows the bench's last line, each of its lines led by '- '
    lines = [line for line in log.read_text(errors="replace").splitlines() if not line.startswith("- ")]
    last = lines[-1] if lines else ""
    failures = [line for line in lines if line.startswith("check failed") or "BENCH FAIL" in line]
    if code == 0 and last == "BENCH PASS" and not failures:
        return seed, plusargs, "PASS", ""
    detail = failures[0] if failures else (last or "no output, exit %d" % code)
    return seed, plusargs, "FAIL", detail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--seeds", required=True, type=int, nargs="+")
    parser.add_argument("--run", required=True, action="append", dest="runs")
    parser.add_argument("--period-ns", default="0.8888")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--limit-s", type=int, default=600)
    args = parser.parse_args()

    if not args.bench.is_file():
        print("FAIL no bench at %s" % args.bench)
        return 1
    args.out.mkdir(parents=True, exist_ok=True)
    jobs = [(seed, plusargs) for seed in args.seeds for plusargs in args.runs]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: run_one(args.bench, args.out, job[0], job[1], args.period_ns, args.limit_s), jobs))

    failed = 0
    table = []
    for seed, plusargs, verdict, detail in sorted(results):
        failed += verdict != "PASS"
        table.append("%-5s seed %-3d %-40s %s" % (verdict, seed, plusargs, detail))
    table.append("%d of %d runs passed" % (len(results) - failed, len(results)))
    (args.out / "summary.txt").write_text("\n".join(table) + "\n")
    print("\n".join(table))
    return 1 if failed or len(results) != len(jobs) else 0


if __name__ == "__main__":
    sys.exit(main())
