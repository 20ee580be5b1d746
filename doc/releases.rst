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
   * - 1.2
     - ``5f32b98`` (tag ``v1.2``)
     - r26 (``make signoff`` on a fresh clone of commit e581bc9, whose
       layouts ``5f32b98`` builds unchanged), r27 (``--release``, in a
       clone of ``5f32b98``), r28 (``make signoff`` again on a fresh clone
       of e98cad7, every own check passing with the read-back's listed
       miss OPEN)
     - derivative outline: the lane's core at 54% of its cells (9,284 um2
       of die, from 9,698), the top laid out again on it (156,355 um2,
       from 160,647); clock trees on SLVT buffers at both levels, the
       top's hold repair on the kit's hold buffers, port stages on
       placement estimates with a derived 15 ps margin, scan chains from
       and to clk_smp registers. Top: 2,793 hold buffers (7,654), 5,867
       um2 (6,079), 184.8 mW (187.6), setup +133.2 ps (+39.2). Open: the
       top's hand-off read-back in shift-mode setup at TT and FF, a
       difference in clock reconvergence between the router's timer and
       sign-off
   * - 1.3
     - ``2edd97d`` (tag ``v1.3``)
     - r31 (``make signoff`` on a fresh clone of commit 680cdb9, whose
       layouts ``2edd97d`` builds unchanged), r32 (metal-only ECO
       rehearsal on scratch copies of its layouts), r33 (``make signoff`` on
       a fresh clone of ``2edd97d``), r34 (``--release``, in a clone of
       ``2edd97d``)
     - spare cells in both levels' base layers (lane 424 cells, 53.8 um2;
       top 816 cells, 103.8 um2), placed and fixed before global placement,
       and the ID register's revision on tie pairs; the metal-only ECO
       stage and the base-layer check; the lane's hold repair on the kit's
       hold buffers. Lane: 523 hold buffers (770), 4,900.7 um2 with spares
       (4,868.4), 15.24 mW (15.30). Top: 2,423 hold buffers (2,793), 5,817.6
       um2 (5,867.1), 184.27 mW (184.76), setup +134.1 ps. Open: the top's
       hand-off read-back in shift-mode hold at SS, where the two timers
       take different reference registers for the port delays

Release 1.1's layouts were built again on a new machine in run r25, from
commit eec1bde (a later commit that builds them unchanged), and their hold
census matched run r22's to the buffer. Commits after a release that change only documents
build the same layouts
(``make -q tr_top-eco tr_lane-views`` finds every stage up to date).
