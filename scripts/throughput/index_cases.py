#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# index_cases.py : workload cases on larger sample tables
# -----------------------------------------------------------------------------
import argparse
import os
import sys
import time

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(REPO, "model"))

import gen_cases  # noqa: E402
import smem_model as model  # noqa: E402

TOP_LEVELS    = 8
COMPARE_RULES = {"lo_by_compare", "hi_by_compare", "hi_query_used_up", "resume_mid"}


# The workload case is built with only its reference length changed, so its
# reads, seed settings and context limit stay exactly those of the committed
# case. One rank is sampled every 16 bases.
def workload_case(ranks):
    original = gen_cases.make_reference

    def longer(rng, length, step, repeats=True):
        return original(rng, ranks * step, step, repeats)

    gen_cases.make_reference = longer
    try:
        case = gen_cases.case_workload()
    finally:
        gen_cases.make_reference = original
    if case.placements[0].index.n != ranks:
        raise RuntimeError("index has %d ranks, not %d" % (case.placements[0].index.n, ranks))
    return case


# Steps a search, and the shares of steps on the tree's top eight levels (255
# ranks, as many as the sample cache holds) and of steps that read the reference
def step_profile(run):
    index = run.placement.index
    depth = {}
    interval_depth = {(0, index.n + 1): 1}
    for lo, mid, hi in model.bisection_tree(index.n):
        depth[mid] = interval_depth[(lo, hi)]
        interval_depth[(lo, mid)] = depth[mid] + 1
        interval_depth[(mid, hi)] = depth[mid] + 1
    searches = 0
    steps = []
    for read in run.reads:
        found = []
        model.process_read(index, read.read_id, read.bases, model.effective_length(read.length_field),
                           run.min_seed_len, run.reseed_len, found, steps)
        searches += len(found)
    top = sum(depth[step.mid] <= TOP_LEVELS for step in steps)
    compared = sum(step.rule in COMPARE_RULES for step in steps)
    return len(steps) / searches, top / len(steps), compared / len(steps)


def main():
    parser = argparse.ArgumentParser(description="Write the workload case on indexes of the given rank counts")
    parser.add_argument("--out", required=True, help="folder for one case root a size (OUT/ranksN/workload)")
    parser.add_argument("ranks", type=int, nargs="+")
    arguments = parser.parse_args()

    for ranks in arguments.ranks:
        start = time.time()
        root = os.path.join(arguments.out, "ranks%d" % ranks)
        case = workload_case(ranks)
        (run, stats), = gen_cases.run_case(case, root)
        index = run.placement.index
        per_search, top, compared = step_profile(run)
        print("ranks %d: reference %d bases, %d reads, %d beats, %d records, %d steps (%.0f a read, %.1f a "
              "search, %.0f%% on the top %d levels, %.0f%% compared), %d memory lines, %.0f s, %s" % (
                  index.n, len(index.reference), stats.reads, stats.beats, stats.records, stats.steps,
                  stats.steps / stats.reads, per_search, 100 * top, TOP_LEVELS, 100 * compared, stats.lines,
                  time.time() - start, os.path.join(root, "workload")))
    return 0


if __name__ == "__main__":
    sys.exit(main())
