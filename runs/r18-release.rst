Release runs of both levels
===========================

The release runs went on run r17's build in its clone, after the clone was
moved to commit b07d2cb: the make file found every stage of both levels up
to date there (``make -q tr_top-eco tr_lane-views`` returned 0), so the
layouts judged are those that commit's inputs build. Each run had an
``--out`` folder of its own, so run r17's reports stayed as they were.

.. code-block:: text

   signoff run signoff/tr_lane.toml --release -j 8 --out build/signoff/tr_lane.release
   SIGNOFF PASS tr_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   (1,121 s)
   signoff run signoff/tr_top.toml --release -j 14 --out build/signoff/tr_top.release
   SIGNOFF PASS tr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   (3,690 s)

The ``record`` check passed in both, against the figures that run r17
recorded. Before the release the repository was taken as a new user would
take it: a fresh clone, the README's commands in order, nothing from
outside the checkout. ``make ci`` passed (1,099 s with a sign-off run
beside it), and ``make signoff`` (run r17) found two faults, both mended
before these runs: the flow's make took the outer make's job server and ran
its steps side by side (commit 3d46ca1), and the hand-off read-back used
the router's parasitics instead of sign-off's (commit 8a92af4).
