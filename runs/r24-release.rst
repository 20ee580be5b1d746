Release runs of both levels, release 1.1
========================================

The release runs went on run r23's build, in a fresh clone of commit
fe69dcf beside the specification's locked files (so that sign-off's
``lock`` check ran), with ``build/`` linked to run r23's build folder. The
make file found every stage of both levels up to date there (``make -q
tr_top-eco tr_lane-views`` returned 0): fe69dcf differs from 9e44a5e, whose
clone run r23 built, only in records, documents, the floorplan check and
the equivalence stage's reference, none of which enters a layout. Each run
had an ``--out`` folder of its own, and the machine ran nothing else.

.. code-block:: text

   signoff run signoff/tr_lane.toml --release -j 14 --out build/signoff/tr_lane.release
   SIGNOFF PASS tr_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   (599 s)
   signoff run signoff/tr_top.toml --release -j 14 --out build/signoff/tr_top.release
   SIGNOFF PASS tr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   (3,298 s)

The ``record`` check passed in both, against the figures that run r23
recorded in ``runs/signoff.csv``, and ``lock`` passed in both. The top's
hold-census bound stays open in ``signoff/pending`` under a key of the
project's own, which names no sign-off check; the census reports it as
OPEN (run r23). The top's setup target of +77.7 ps is missed (+39.2 ps, a
scan input path, run r22) and is not a sign-off bar.
