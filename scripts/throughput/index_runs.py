#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# index_runs.py : workload step rate on larger sample tables
# -----------------------------------------------------------------------------
import argparse
import os
import re
import shlex
import subprocess
import sys

import index_cases
import throughput
from index_cases import gen_cases
from throughput import Failure

HERE   = os.path.dirname(os.path.abspath(__file__))
PROBES = [os.path.join(HERE, "smem_throughput_probe.sv"), os.path.join(HERE, "smem_index_probe.sv")]

INDEX_FIELDS = ("sample_first sample_again sample_evicted line_first line_again line_evicted sample_fills "
                "line_fills distinct_ranks distinct_lines run_beats run_latency_sum run_latency_min").split()

# Fill latency of the lane testbench in cycles: the workload's own, and the
# cluster's, whose memory answers in 8 to 40 core cycles behind the top's five
# registers.
LATENCIES = {"bench": (4, 30), "cluster": (13, 45)}

# The lane workload's window: 4,000 cycles once a quarter of its 48 reads
# are complete.
LANE_WINDOW_AFTER = 12
LANE_WINDOW       = 4000

# The lane testbench's watchdog is 100 us of simulated time, and the runs on
# the largest table take about 210,000 cycles, so every lane run uses a 0.3 ns
# clock. The lane counts in cycles, and its figures do not depend on it.
LANE_PERIOD_NS = 0.3


def build(simulator, root, bench, out):
    os.makedirs(out, exist_ok=True)
    binary = os.path.join(out, "V%s_tb" % bench)
    command = shlex.split(simulator) + [
        "--binary", "--timing", "-j", "4", "--timescale", "1ns/1ps", "-Wno-fatal",
        "-f", "tb/%s_tb.f" % bench] + PROBES + [
        "--top-module", "%s_tb" % bench, "-Mdir", os.path.join(out, "obj"), "-o", binary]
    if os.path.exists(binary):
        os.remove(binary)
    with open(os.path.join(out, "build.log"), "w") as log:
        status = subprocess.run(command, cwd=root, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.exists(binary):
        raise Failure("the %s testbench did not build (%s)" % (bench, os.path.join(out, "build.log")))
    return binary


def simulate(binary, root, arguments, log_path, timeout):
    try:
        with open(log_path, "w") as log:
            status = subprocess.run([binary] + arguments, cwd=root, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        raise Failure("timed out after %d s (%s)" % (timeout, log_path))
    with open(log_path, errors="replace") as log:
        return status, log.read()


def judge(status, text, log_path):
    lines = [line for line in text.splitlines()
             if line.strip() and not line.startswith("- ") and not line.startswith("PROBE")]
    if status != 0 or not lines or lines[-1] != "BENCH PASS" or "BENCH FAIL" in text:
        errors = [line for line in lines if line.startswith("ERROR")]
        raise Failure("the run failed (exit %d%s) (%s)" % (status, ", " + errors[0] if errors else "", log_path))
    figure = re.findall(r"^FIGURE steps_per_cycle ([0-9.]+)$", text, re.M)
    if len(figure) != 1:
        raise Failure("the run printed no single step rate (%s)" % log_path)
    return float(figure[0])


def parse_index(text):
    lanes = {}
    for line in text.splitlines():
        if not line.startswith("PROBE index lane "):
            continue
        words = line.split()
        if len(words) != 4 + 2 * len(INDEX_FIELDS) or words[4::2] != INDEX_FIELDS:
            raise Failure("unparsed probe line: %s" % line)
        lanes[int(words[3])] = {name: int(value) for name, value in zip(INDEX_FIELDS, words[5::2])}
    return lanes


def lane_probes(text, count):
    lanes = throughput.parse_probes(text)[0] if count == 8 else parse_lane_only(text)
    index = parse_index(text)
    if sorted(index) != list(range(count)):
        raise Failure("the index probes printed no counts for every lane")
    for lane in lanes:
        lanes[lane].update(index[lane])
    return lanes


def parse_lane_only(text):
    lines = [line for line in text.splitlines() if line.startswith("PROBE lane ")]
    if len(lines) != 1:
        raise Failure("the lane run printed %d lane probe lines, not 1" % len(lines))
    values = {}
    words = lines[0].split()
    index = 3
    for name in throughput.PROBE_FIELDS:
        if words[index] != name:
            raise Failure("unparsed probe line: %s" % lines[0])
        values[name] = int(words[index + 1])
        index += 2
    return {int(words[2]): values}


# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
def lane_run(binary, arguments, ranks, latency):
    plusargs = ["+test=workload", "+case_root=%s" % os.path.join(arguments.out, "cases", "ranks%d" % ranks),
                "+period_ns=%g" % LANE_PERIOD_NS, "+probe_after_reads=%d" % LANE_WINDOW_AFTER,
                "+probe_cycles=%d" % LANE_WINDOW]
    low, high = LATENCIES[latency]
    if latency != "bench":
        plusargs += ["+fill_latency_min=%d" % low, "+fill_latency_max=%d" % high]
    log_path = os.path.join(arguments.out, "logs", "lane_%d_%s.log" % (ranks, latency))
    status, text = simulate(binary, arguments.root, plusargs, log_path, arguments.timeout)
    figure = judge(status, text, log_path)
    counts = lane_probes(text, 1)[0]
    if counts["cycles"] != LANE_WINDOW:
        raise Failure("the probes counted %d cycles, not %d (%s)" % (counts["cycles"], LANE_WINDOW, log_path))

    # A testbench that ignores the latency plusargs answers sooner than asked
    if counts["run_beats"] == 0 or counts["run_latency_min"] < low:
        raise Failure("%d ranks, %s latency: shortest fill %d cycles, below the setting's %d (%s)" % (
            ranks, latency, counts["run_latency_min"], low, log_path))
    return {"bench": "lane", "ranks": ranks, "setting": latency, "figure": figure, "lane": 0, "counts": counts,
            "log": log_path}


# The cluster runs once for its window and again with the probes inside it.
def cluster_run(binary, arguments, ranks, seed):
    plusargs = ["+test=workload", "+seed=%d" % seed, "+period_ns=10",
                "+case_root=%s" % os.path.join(arguments.out, "cases", "ranks%d" % ranks)]
    log_path = os.path.join(arguments.out, "logs", "cluster_%d_seed%d.log" % (ranks, seed))
    status, text = simulate(binary, arguments.root, plusargs, log_path, arguments.timeout)
    figure = judge(status, text, log_path)
    lowest = re.findall(r"^lowest lane (\d+)$", text, re.M)
    start = re.findall(r"^FIGURE window_start_ns ([0-9.]+)$", text, re.M)
    end = re.findall(r"^FIGURE window_end_ns ([0-9.]+)$", text, re.M)
    if len(lowest) != 1 or len(start) != 1 or len(end) != 1:
        raise Failure("the run printed no single lowest lane and window (%s)" % log_path)
    window_log = os.path.join(arguments.out, "logs", "cluster_%d_seed%d_window.log" % (ranks, seed))
    status, text = simulate(binary, arguments.root, plusargs + [
        "+probe_from_ns=%d" % int(float(start[0])), "+probe_to_ns=%d" % int(round(float(end[0])))],
        window_log, arguments.timeout)
    if judge(status, text, window_log) != figure:
        raise Failure("the run with the probes' window gave another figure (%s)" % window_log)
    lane = int(lowest[0])
    return {"bench": "cluster", "ranks": ranks, "setting": "seed %d" % seed, "figure": figure, "lane": lane,
            "counts": lane_probes(text, 8)[lane], "log": window_log}


# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------
def row(result, bar):
    c = result["counts"]
    per = 1000.0 / c["retired"] if c["retired"] else float("nan")
    sample = c["sample_first"] + c["sample_again"] + c["sample_evicted"]
    line = c["line_first"] + c["line_again"] + c["line_evicted"]
    window_latency = c["latency_sum"] / c["fill_beats"] if c["fill_beats"] else 0.0
    run_latency = c["run_latency_sum"] / c["run_beats"] if c["run_beats"] else 0.0
    verdict = "met" if result["figure"] >= bar else "MISS"
    return ("%6d  %-7s  %-7s  %6.4f  %4d  %7.1f  %5.1f %5.1f %6.1f  %6.1f  %5.1f %5.1f %6.1f  %6.1f  %5.1f  %6.1f  %s" % (
        result["ranks"], result["bench"], result["setting"], result["figure"], result["lane"],
        sample * per, c["sample_first"] * per, c["sample_again"] * per, c["sample_evicted"] * per,
        line * per, c["line_first"] * per, c["line_again"] * per, c["line_evicted"] * per,
        c["fill_beats"] * per, window_latency, run_latency, verdict))


def table(results, arguments):
    header = ["Generated by scripts/throughput/index_runs.py; do not edit.",
              "Workload reads on indexes of %s ranks. Steps a cycle at the lowest lane; misses (missed passes) "
              "and fill beats" % ", ".join(str(r) for r in arguments.ranks),
              "per 1,000 steps retired in the window: first = rank or line never filled before, again = not yet "
              "filled, evicted = filled and replaced.",
              "Fill latency (cycles) from miss handshake to beat at the lane's pins, in the window and over the "
              "whole run. Bar %.2f." % arguments.bar, "",
              " ranks  bench    setting  steps/c  lane  sample/k  first again evict  line/k  first again "
              "evict  beats/k  lat_w   lat_run  verdict",
              "------  -------  -------  -------  ----  --------  ----- ----- ------  ------  ----- ----- "
              "------  -------  -----  ------  -------"]
    return "\n".join(header + [row(result, arguments.bar) for result in results] + [""])


def main():
    parser = argparse.ArgumentParser(description="Lane and cluster workload on larger sample tables")
    parser.add_argument("--simulator", required=True, help="the simulator's build command")
    parser.add_argument("--root", default=".", help="project tree with rtl/ and tb/")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--table", required=True, help="file to write the table to")
    parser.add_argument("--ranks", type=int, nargs="+", default=[256, 16000])
    parser.add_argument("--benches", nargs="+", default=["lane"], choices=["lane", "cluster"])
    parser.add_argument("--seeds", default="1", help="seeds of the cluster runs")
    parser.add_argument("--bar", type=float, default=0.95)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds a run may take")
    arguments = parser.parse_args()
    arguments.root = os.path.abspath(arguments.root)
    arguments.out = os.path.abspath(arguments.out)
    try:
        os.makedirs(os.path.join(arguments.out, "logs"), exist_ok=True)
        for ranks in arguments.ranks:
            case = index_cases.workload_case(ranks)
            gen_cases.run_case(case, os.path.join(arguments.out, "cases", "ranks%d" % ranks))

        tasks = []
        if "lane" in arguments.benches:
            lane = build(arguments.simulator, arguments.root, "lane", os.path.join(arguments.out, "lane"))
            tasks += [(lambda r=ranks, l=latency: lane_run(lane, arguments, r, l))
                      for ranks in arguments.ranks for latency in LATENCIES]
        if "cluster" in arguments.benches:
            cluster = build(arguments.simulator, arguments.root, "cluster", os.path.join(arguments.out, "cluster"))
            tasks += [(lambda r=ranks, s=seed: cluster_run(cluster, arguments, r, s))
                      for ranks in arguments.ranks for seed in throughput.parse_seeds(arguments.seeds)]

        outcomes = throughput.run_all(arguments.jobs, [(lambda t=task: capture(t)) for task in tasks])
    except (Failure, ValueError, RuntimeError) as failure:
        print("FAIL  %s" % failure)
        return 1

    results = [outcome for outcome in outcomes if not isinstance(outcome, Failure)]
    text = table(results, arguments)
    throughput.write(arguments.table, text)
    print(text)
    faults = [outcome for outcome in outcomes if isinstance(outcome, Failure)]
    for fault in faults:
        print("FAIL  %s" % fault)
    misses = sum(result["figure"] < arguments.bar for result in results)
    print("%d runs, %d failed or unparsed, %d below %.2f (recorded misses)" % (len(outcomes), len(faults), misses,
                                                                          arguments.bar))
    return 1 if faults else 0


def capture(task):
    try:
        return task()
    except Failure as failure:
        return failure


if __name__ == "__main__":
    sys.exit(main())
