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
        print("ranks %d: reference %d bases, %d reads, %d beats, %d records, %d steps (%.0f a read), "
              "%d memory lines, %.0f s, %s" % (
                  index.n, len(index.reference), stats.reads, stats.beats, stats.records, stats.steps,
                  stats.steps / stats.reads, stats.lines, time.time() - start, os.path.join(root, "workload")))
    return 0


if __name__ == "__main__":
    sys.exit(main())
