Lane with scan_en held low and repairs on scenes
================================================

The lane of commits d75528f and 75b2947: ``scan_en`` is held low by case
analysis in func (no 400 ps budget any more), and the repairs after the
tree and at global route see func and shift at SS and FF, each a scene of
its own. The whole sign-off run passed every check but ``record``, which
failed only because the constraints changed the recorded counts:

.. code-block:: text

   fail exceptions: 4, recorded as 3 (within 0.02)
   fail timed_endpoints: 23277, recorded as 29002 (within 580)
   SIGNOFF FAIL tr_lane (not signed off): 27 passed; failed: record

The 5,725 endpoints fewer are the paths from ``scan_en`` into every scan
flop's SE pin, which no mode times now. The scan flops' checks at SI stay
timed in func, because the cell library gives them no condition on SE;
they meet it like any other path.

.. list-table::
   :header-rows: 1

   * - figure
     - r10 (before)
     - r13
   * - setup at SS
     - +33.9 ps
     - +24.1 ps
   * - hold at FF
     - +7.1 ps
     - +11.2 ps
   * - hold buffers (tree, global route)
     - 769 (591, 178)
     - 840 (630, 210)
   * - cell area
     - 5,117 um2
     - 5,099 um2
   * - power
     - 17.52 mW
     - 17.58 mW

The shift scenes first came out with every shift input missing hold by up
to 266 ps: their constraints had been read before the scenes existed, so
the port delays counted from an ideal clock. The scenes are now defined
before their constraints are read.
