=================================================
top-mutants-1: The Cluster's Draw with a New Test
=================================================

1. Purpose
==========

The cluster's draw over all modules read 25 of 30 in release-2, against a bar
of 26, with survivors 3, 4, 9, 17 and 19. Mutant 3 keeps lane 1 enabled in
every cycle but the one that applies a configuration copy. The bench checked
only that a record came from a lane enabled at some time, so the mutant's
reads, which still end correctly, passed. The record checker now keeps the
lanes that were enabled from before each read was taken until its end, and
cluster ``basic`` offers its second half of reads only after CTRL = 0x3C has
been applied (design review, section 5, item M3).

2. Run
======

The sign-off's mutant check alone was run on commit 5ee3e60, with the
layouts of commit 5074dee in the build folder, which the check does not read.

.. code-block:: text

    signoff run signoff/smem_cluster.toml --only mutants -j 4 --out build/so-mut3

It took 232 s. The mutant check's items before (run release-2, commit
527c8fe) and after are below.

.. code-block:: text

    release-2     FAIL all      83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
                  PASS control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
    top-mutants-1 PASS all      90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
                  PASS control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

3. Result
=========

Mutant 3 is caught by ``test=basic`` with a record from lane 1 for a read
taken while only lanes 2 to 5 were enabled. The sign-off's proof of mutant 19
ended within its limit in this run and replaced it, so 27 of 30 were caught,
with 4, 9 and 17 surviving. Where the proof stops undecided, mutant 19 counts
as a survivor and the draw reads 26 of 30, which still meets the bar. The
draw's items with the design's own bench alone, which bind at a release, are
90% and 85%. The survivors of both draws are answered in the design review,
section 5. The control draw is unchanged.
