Release runs of both levels, release 1.2
========================================

The release runs went on run r26's build, in a fresh clone of commit
5f32b98 beside the specification's locked files, with ``build/`` linked to
run r26's build folder. The make file found every stage of both levels up
to date there (``make -q tr_top-eco tr_lane-views`` returned 0): 5f32b98
differs from e581bc9, whose clone run r26 built, only in records, the
pictures, ``signoff/pending`` and the read-back's handling of a listed
miss, none of which enters a layout. Each run had an ``--out`` folder of
its own, one after the other.

.. code-block:: text

   signoff run signoff/tr_lane.toml --release -j 8 --out build/signoff/tr_lane.release
   SIGNOFF PASS tr_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   (16:08 to 16:18)
   signoff run signoff/tr_top.toml --release -j 8 --out build/signoff/tr_top.release
   SIGNOFF PASS tr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   (16:18 to 17:13)

``lock``, ``goals`` and ``record`` passed in both, the last against the
figures that run r26 recorded in ``runs/signoff.csv``. For the first 14
minutes of the top's run the repository's CI ran on the same machine (on
commit 1b50ccd, EXIT 0). The one open item, the top's hand-off read-back
in shift-mode setup at TT and FF, is an own check that these runs do not
make; ``signoff/pending`` lists it under a key of the project's own.
