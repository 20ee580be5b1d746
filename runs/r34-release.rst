Release runs of release 1.3
===========================

The ``--release`` runs of both levels, one after the other, in a clone of
the release commit 2edd97d beside the locked files, on run r33's build.

.. code-block:: text

   signoff run signoff/tr_lane.toml --release      23:41 to 23:48
   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tr_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   signoff run signoff/tr_top.toml --release       23:48 to 00:10
   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Nothing was open in either run. The figures are run r33's, which are run
r31's. The own checks are not part of these runs; run r33 ran them on the
same build. Not run here: the metal ECO rehearsal (run r32).
