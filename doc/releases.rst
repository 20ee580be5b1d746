Releases
========

Each release is a commit on ``main``. A tag may name it too, but a clone
does not always carry tags, so the commit is what counts. Any release is
built and signed off again from a clone of its commit with an empty
``build/`` (a link to a folder of your own):

.. code-block:: sh

   git clone REPOSITORY dykhtau && cd dykhtau
   git checkout COMMIT
   mkdir -p /var/cache/dykhtau-COMMIT && ln -s /var/cache/dykhtau-COMMIT build
   make signoff

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - sign-off runs
     - what changed
   * - 1.0
     - ``f228898`` (tag ``v1.0``)
     - r17 (``make signoff``, layouts of commit 3d46ca1), r18 (``--release``)
     - first release: both levels signed off, hand-off views, integration
       notes
   * - 1.1
     - ``fe69dcf`` (tag ``v1.1``)
     - r23 (``make signoff`` on a fresh clone of commit 9e44a5e, whose
       layouts ``fe69dcf`` builds unchanged), r24 (``--release``, in a
       clone of ``fe69dcf``)
     - hold buffers, area and power recovered at their causes: the lane's
       buffer entries on clock gates (15.42 mW a lane, from 17.55), the
       state SRAM clocked with the rest behind copy registers, the top's
       port registers on trees of their own within the 100 ps skew window,
       SRAM clocks set by their hold, global-route margins from a
       correlation with extraction. Top: 7,654 hold buffers (15,377),
       6,079 um2 (6,897), 187.6 mW (205.6). Open: the top's hold-buffer
       bound of 4,000 and its setup target of +77.7 ps (+39.2 ps on a scan
       input path)

Commits after a release that change only documents build the same layouts
(``make -q tr_top-eco tr_lane-views`` finds every stage up to date).
