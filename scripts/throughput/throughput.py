#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# throughput.py : seed sweep and bubble counts of the cluster workload
# -----------------------------------------------------------------------------
import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys

PROBE_FIELDS = ("cycles steps control hold clear fill window no_room no_read in_flight retired misses "
                "requests blocked fill_beats wakes latency_sum latency_max wait_cycles ready_sum "
                "active_sum buffer_empty result_waiting").split()


class Failure(Exception):
    pass


def parse_seeds(text):
    seeds = []
    for part in text.split(","):
        if "-" in part:
            low, high = part.split("-")
            seeds.extend(range(int(low), int(high) + 1))
        else:
            seeds.append(int(part))
    if not seeds:
        raise Failure("no seeds in '%s'" % text)
    return seeds


PROBES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "smem_throughput_probe.sv")


def build(simulator, root, files, out):
    os.makedirs(out, exist_ok=True)
    binary = os.path.join(out, "Vcluster_tb")
    command = shlex.split(simulator) + [
        "--binary", "--timing", "-j", "4", "--timescale", "1ns/1ps", "-Wno-fatal",
        "-f", "tb/cluster_tb.f"] + files + ["--top-module", "cluster_tb", "-Mdir", os.path.join(out, "obj"), "-o", binary]
    with open(os.path.join(out, "build.log"), "w") as log:
        status = subprocess.run(command, cwd=root, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.exists(binary):
        raise Failure("the testbench did not build (%s)" % os.path.join(out, "build.log"))
    return binary


def run(binary, root, seed, log_path, extra, timeout):
    command = [binary, "+test=workload", "+seed=%d" % seed, "+period_ns=10"] + extra
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, cwd=root, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return {"seed": seed, "ok": False, "why": "timed out after %d s" % timeout, "log": log_path}
    with open(log_path, errors="replace") as log:
        text = log.read()
    result = {"seed": seed, "log": log_path, "text": text}
    lines = [line for line in text.splitlines()
             if line.strip() and not line.startswith("- ") and not line.startswith("PROBE")]
    passed = status == 0 and lines and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in text
    figure = re.findall(r"^FIGURE steps_per_cycle ([0-9.]+)$", text, re.M)
    lowest = re.findall(r"^lowest lane (\d+)$", text, re.M)
    start = re.findall(r"^FIGURE window_start_ns ([0-9.]+)$", text, re.M)
    end = re.findall(r"^FIGURE window_end_ns ([0-9.]+)$", text, re.M)
    if not passed:
        result.update(ok=False, why="the run failed (exit %d)" % status)
    elif len(figure) != 1 or len(lowest) != 1 or len(start) != 1 or len(end) != 1:
        result.update(ok=False, why="the run printed no single figure, lowest lane and window")
    else:
        result.update(ok=True, figure=float(figure[0]), lowest=int(lowest[0]),
                      start=float(start[0]), end=float(end[0]))
    return result


def run_all(jobs, tasks):
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        return list(pool.map(lambda task: task(), tasks))


def write(path, text):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


# -----------------------------------------------------------------------------
# Sweep
# -----------------------------------------------------------------------------
# A seed below the bar, a failed run and a run without its figure all fail.
def sweep(arguments):
    seeds = parse_seeds(arguments.seeds)
    binary = build(arguments.simulator, arguments.root, [], os.path.join(arguments.out, "bench"))
    logs = os.path.join(arguments.out, "logs")
    os.makedirs(logs, exist_ok=True)
    results = run_all(arguments.jobs, [
        (lambda s=seed: run(binary, arguments.root, s, os.path.join(logs, "seed%d.log" % s), [],
                            arguments.timeout)) for seed in seeds])
    rows = []
    faults = []
    for result in results:
        if not result["ok"]:
            rows.append("%4d  %-8s  %-6s  %s" % (result["seed"], "-", "-", "FAIL: " + result["why"]))
            faults.append("seed %d: %s (%s)" % (result["seed"], result["why"], result["log"]))
        elif result["figure"] < arguments.bar:
            rows.append("%4d  %-8.4f  %-6d  FAIL: below %.2f" % (result["seed"], result["figure"],
                                                                result["lowest"], arguments.bar))
            faults.append("seed %d: %.4f steps a cycle at lane %d, below %.2f"
                          % (result["seed"], result["figure"], result["lowest"], arguments.bar))
        else:
            rows.append("%4d  %-8.4f  %-6d  pass" % (result["seed"], result["figure"], result["lowest"]))
    figures = [r["figure"] for r in results if r["ok"]]
    summary = "%d seeds, %d below %.2f or failed" % (len(seeds), len(faults), arguments.bar)
    if figures:
        summary += "; lowest %.4f, mean %.4f" % (min(figures), sum(figures) / len(figures))
    table = "\n".join(["Generated by scripts/throughput/throughput.py sweep; do not edit.",
                       "Cluster run workload: lowest lane's steps a cycle of each seed, bar %.2f." % arguments.bar, "",
                       "seed  lowest    lane    verdict", "----  --------  ------  -------"] + rows +
                      ["", summary, ""])
    write(arguments.table, table)
    print(table)
    if faults:
        for fault in faults:
            print("FAIL  " + fault)
        return 1
    print("PASS  every seed at %.2f steps a cycle or more" % arguments.bar)
    return 0


# -----------------------------------------------------------------------------
# Diagnosis
# -----------------------------------------------------------------------------
def parse_probes(text):
    lanes = {}
    port = grants = None
    for line in text.splitlines():
        if line.startswith("PROBE lane "):
            words = line.split()
            lane = int(words[2])
            values = {}
            index = 3
            for name in PROBE_FIELDS:
                if words[index] != name:
                    raise Failure("unparsed probe line: %s" % line)
                values[name] = int(words[index + 1])
                index += 2
            if words[index] != "hist":
                raise Failure("unparsed probe line: %s" % line)
            values["hist"] = [int(w) for w in words[index + 1:index + 9]]
            lanes[lane] = values
        elif line.startswith("PROBE port "):
            words = line.split()
            port = {words[i]: int(words[i + 1]) for i in range(2, len(words), 2)}
        elif line.startswith("PROBE grants "):
            grants = [int(w) for w in line.split()[2:]]
        elif line.startswith("PROBE"):
            continue
    if sorted(lanes) != list(range(8)) or port is None or grants is None or len(grants) != 8:
        raise Failure("the probes printed no counts for every lane, the port and the grants")
    return lanes, port, grants


# Each seed runs once for the testbench's window, then again with the probes
# counting inside it.
def diagnose(arguments):
    seeds = parse_seeds(arguments.seeds)
    binary = build(arguments.simulator, arguments.root, [PROBES], os.path.join(arguments.out, "probe"))
    logs = os.path.join(arguments.out, "logs")
    os.makedirs(logs, exist_ok=True)
    first = run_all(arguments.jobs, [
        (lambda s=seed: run(binary, arguments.root, s, os.path.join(logs, "seed%d.log" % s), [],
                            arguments.timeout)) for seed in seeds])
    for result in first:
        if not result["ok"]:
            raise Failure("seed %d: %s (%s)" % (result["seed"], result["why"], result["log"]))

    def windowed(result):
        extra = ["+probe_from_ns=%d" % int(result["start"]), "+probe_to_ns=%d" % int(round(result["end"]))]
        return run(binary, arguments.root, result["seed"],
                   os.path.join(logs, "seed%d_window.log" % result["seed"]), extra, arguments.timeout)

    second = run_all(arguments.jobs, [(lambda r=result: windowed(r)) for result in first])
    out = ["Generated by scripts/throughput/throughput.py diagnose; do not edit.",
           "Cluster run workload, seeds %s; counts inside the testbench's window of each seed." % arguments.seeds,
           ""]
    header = ("seed lane  steps/cyc  cycles  steps ctrl hold  fill win room noread other  retired "
              "misses reqs  lat_mean lat_max  wait_cyc  req_wait")
    out.append(header)
    totals = {}
    for result in second:
        if not result["ok"]:
            raise Failure("seed %d with the window: %s (%s)" % (result["seed"], result["why"], result["log"]))
        lanes, port, grants = parse_probes(result["text"])
        for lane in range(8):
            v = lanes[lane]
            mean = v["latency_sum"] / v["fill_beats"] if v["fill_beats"] else 0.0
            marker = " <" if lane == result["lowest"] else ""
            out.append("%4d %4d  %9.4f  %6d  %5d %4d %4d  %4d %3d %4d %6d %5d  %7d  %5d %4d  %8.1f %7d  %8d  %8d%s" % (
                result["seed"], lane, v["retired"] / v["cycles"], v["cycles"], v["steps"], v["control"], v["hold"],
                v["fill"], v["window"], v["no_room"], v["no_read"], v["in_flight"], v["retired"], v["misses"],
                v["requests"], mean, v["latency_max"], v["wait_cycles"], v["blocked"], marker))
            for key in ("cycles", "retired", "fill", "hold", "misses", "control", "window", "no_read",
                        "no_room", "in_flight", "latency_sum", "fill_beats", "wait_cycles"):
                totals[key] = totals.get(key, 0) + v[key]
        out.append("%4d port: %d requests in %d cycles (%.3f a cycle), %d stalled, arbiter captures held %.3f "
                   "a cycle, outstanding mean %.2f, max %d; grants by lane %s" % (
                       result["seed"], port["requests"], port["cycles"], port["requests"] / port["cycles"],
                       port["stalled"], port["capture_sum"] / port["cycles"],
                                          port["outstanding_sum"] / port["cycles"], port["outstanding_max"],
                                          " ".join(str(g) for g in grants)))
        out.append("")
    lost = totals["cycles"] - totals["retired"]
    out.append("All seeds and lanes: %d cycles, %d steps retired, %d lost: %d fill-wait bubbles, %d fill holds, "
               "%d missed passes, %d control passes, %d window, %d no read, %d no room, %d other" % (
                   totals["cycles"], totals["retired"], lost, totals["fill"], totals["hold"], totals["misses"],
                   totals["control"], totals["window"], totals["no_read"], totals["no_room"], totals["in_flight"]))
    if totals["fill_beats"]:
        out.append("Fill latency at the lanes' pins: mean %.1f cycles over %d beats; %d cycles of context waits "
                   "for %d misses" % (totals["latency_sum"] / totals["fill_beats"], totals["fill_beats"],
                                      totals["wait_cycles"], totals["misses"]))
    out.append("")
    write(arguments.table, "\n".join(out))
    print("\n".join(out))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Seed sweep (sweep) or probe counts (diagnose) of the cluster workload")
    parser.add_argument("mode", choices=["sweep", "diagnose"])
    parser.add_argument("--simulator", required=True, help="the simulator's build command")
    parser.add_argument("--root", default=".", help="project tree with rtl/, tb/ and tests/cases/")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--table", required=True, help="file to write the table to")
    parser.add_argument("--seeds", default="1-40")
    parser.add_argument("--bar", type=float, default=0.95)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=300, help="seconds a run may take")
    arguments = parser.parse_args()
    arguments.root = os.path.abspath(arguments.root)
    arguments.out = os.path.abspath(arguments.out)
    try:
        return sweep(arguments) if arguments.mode == "sweep" else diagnose(arguments)
    except Failure as failure:
        print("FAIL  %s" % failure)
        return 1


if __name__ == "__main__":
    sys.exit(main())
