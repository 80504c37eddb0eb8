..
   ==========================================================================
   gds_repeat.rst -- repeatable GDS merges and content-keyed GDS rules
   ==========================================================================

===================================
Repeatable GDS merges
===================================

Every level is streamed to GDS by ``scripts/gds_merge.py`` (KLayout
0.30.12) from its final DEF and the kit's cell GDS, and the top reads the
partition's GDS as one more cell source. These runs merged the final DEFs
of release 1.2 with spares, copied unchanged from the working build into a
build folder of their own, on 4 threads. The partition's configuration
``signoff/bseq_part_spare.toml`` was run whole once, and the top's levels
check was run alone on a copy of ``signoff/bseq_top_spare.toml``.

1 Cause
=======

Two merges of ``build/spare/bseq_part/final/bseq_part.def`` by the previous
script gave files of the same length (63,672,500 bytes) that differed in
324 bytes. These were the seconds of the two time stamps in the library
header and in the header of each of the 161 structures, which the writer
fills with the time of the write unless told otherwise.

The GDS rules were keyed on file dates, so a level was merged again
whenever its final database was newer than its GDS. The top's levels check
takes a partition GDS only when a whole run of the partition has judged a
file with the same sha256, so a partition merged again after its own run
was refused at the top (``tools/log_excerpts.rst``, section 10). The
working build shows the same drift: its partition GDS has the sha256
``8a64b395...``, while its passing partition report judged ``e72a3a8b...``.

The writer also puts the cells out in an order set by the order in which
they were made in memory. In the merge that order follows the reading of
the DEF and of the cell and block GDS files. It did not change between the
runs here, but it is not fixed by the layout's content.

2 Fix
=====

The changes are listed below.

=====================================  ==============================================================
File                                   Change
=====================================  ==============================================================
``scripts/gds_merge.py``               Time stamps written as zero, library named after the top
                                       cell, cells copied into a new layout in name order and layers
                                       in number order before writing. ``--timestamps`` writes the
                                       time again, as a bad input for the check.
``Makefile``, ``mk/spare.mk``,         Each GDS rule depends on ``keys/gds.key`` of its level, which
``mk/eco.mk``, ``mk/metal.mk``         ``scripts/stage_key.py`` writes from the final DEF, the merge
                                       script, the kit's layer file, the LEFs, the cell GDS, the
                                       partition's LEF and GDS where read, the KLayout version and
                                       the list of empty masters.
``mk/handoff.mk``                      The hand-off takes a GDS whose key records the hash of the
                                       present final DEF and is not newer than the GDS, in place of
                                       comparing the dates of GDS and database. New case
                                       ``handoff-gds`` with a key of another DEF
                                       (``tests/cases/handoff/other_def.sed``).
``mk/signoff.mk``                      ``make gds-repeat`` merges the partition with spares twice and
                                       fails unless the files are equal byte for byte.
                                       ``make gds-repeat-case`` must see it fail on merges with time
                                       stamps.
=====================================  ==============================================================

The first make after this change writes every ``gds.key`` and merges each
level once. The GDS of every level then differs in its bytes from the file
that its last sign-off judged, so the partition's whole run must come
before the top's again. Until a level's GDS has been merged under its key,
the hand-off refuses it with ``run make ...-gds``.

3 Repeatability
===============

The merges below read the same DEF with the arguments of the make rules.
The two direct merges of each level ran side by side, each with its own
``PYTHONHASHSEED``. Times are the merge's wall clock.

=========  =================================================  ==============  ==========
Level      Merge                                              sha256          Time, s
=========  =================================================  ==============  ==========
bseq_part  previous script, twice                             9af61f68...,    18.5, 18.2
                                                              6a1a6698...
bseq_part  new script, twice (seeds 1 and 2)                  0bb3dcfa...     20.3, 20.4
bseq_part  ``make spare-part-gds``, first merge               0bb3dcfa...     24.1
bseq_part  ``make gds-repeat``, both merges                   0bb3dcfa...     27.1, 25.3
bseq_part  ``make spare-part-gds``, after the sign-off run    0bb3dcfa...     21.7
bseq_part  ``make gds-repeat-case`` (``--timestamps``)        a0495575...,    33.9, 28.2
                                                              98a8d038...
bseq_top   new script, twice (seeds 11 and 12)                7a430ff5...     79.1, 79.8
bseq_top   ``make spare-top-gds``                             7a430ff5...     98.1
=========  =================================================  ==============  ==========

The full hashes of the repeated files are:

.. code-block:: text

   0bb3dcface431cd3e1eb895cb76ce716ff66055c11490f6e28611c332743c73a  build/spare/bseq_part/final/bseq_part.gds
   7a430ff55e4600c632c1c2a65b0c2e1724123ce94de470c7c61cf720556ee8c5  build/spare/bseq_top/final/bseq_top.gds

``make gds-repeat`` printed ``gds-repeat: PASS``, and ``make
gds-repeat-case`` printed ``gds-repeat-case: fails as it must: gds-repeat:
FAIL, two merges of one DEF differ``. Compared by KLayout's ``LayoutDiff``
with the working build's GDS of both levels, the new files hold the same
cells (161 and 221), shapes, instances and properties. The top took 67 s in
the working build's last merge. The new times of 79 to 98 s were measured
while the machine ran other jobs (load average 16 to 19 on 15 cores), so
the cost of the ordered copy alone was not measured.

4 Content keys
==============

After ``touch`` of the partition's final database and DEF, ``make
spare-part-gds`` (with ``-o build/spare/bseq_part/keys/final.key``, so that
make took the stages before it as built) merged nothing. The same call on
an export of the previous rules printed a merge (``make -n``). After the
second partition merge, the top's key found the partition GDS unchanged, so
the top was not merged again although the partition's file was newer.

``make handoff-fresh-part SPARE=1`` passed after the same ``touch``, where
the previous check refused with ``the GDS of bseq_part-spare is older than
its final database``. With a copy of the key whose DEF hash was zeroed, and
its date kept, it failed with ``the GDS of bseq_part-spare was not merged
from its final DEF, run make spare-part-gds``.

5 Levels check
==============

The steps below show that the top accepts a partition GDS merged after the
partition's own run.

1. ``make spare-part-gds`` merged the partition (13:25).
2. ``signoff run -j 4 --out build/gds_repeat/part_run
   signoff/bseq_part_spare.toml`` judged that file whole. It took 1,414 s
   and its report records the GDS as ``0bb3dcfa...``.
3. The GDS was removed and ``make spare-top-gds`` merged the partition again
   (13:53), copied it to the partition's views and left the top as it was.
4. ``signoff run -j 4 build/gds_repeat/bseq_top_spare.toml --only levels
   --out build/gds_repeat/top_levels`` judged the top against the second
   merge, in 12 s. The copy of the configuration differs from
   ``signoff/bseq_top_spare.toml`` only in the partition's report, which is
   that of step 2.
5. The same check on a partition GDS from ``make gds-repeat-case``, merged
   with time stamps, ran with its own ``--out``.

The verdicts were:

.. code-block:: text

   SIGNOFF PASS bseq_part-spare: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed, 12 s
           pass bseq_part: build/gds_repeat/part_run/report.json says PASS
   FAIL  levels       0 of 1 items passed, 11 s
           fail bseq_part: no run of its own has judged this GDS; see 'signoff help levels'

The partition's figures and its record check (18 of 18) agree with the
working build's run of the same layout.

6 Not run
=========

No whole sign-off of the top was run, since its levels check alone decides
this question. Only the spare levels of release 1.2 were merged. The GDS
rules of the release levels, the ECO top and the metal-only rehearsals
were changed in the same way and were not run. ``make handoff-cases`` was
not run, because it reads the hand-off views of release 1.0, which this
build does not hold. Its new case was run by hand on the spare partition,
as in section 4. ``make gds-repeat`` is not part of ``make ci`` or ``make
signoff``.
