One make signoff from a fresh clone, release 1.1
================================================

``make signoff`` on a fresh clone of commit 9e44a5e with an empty
``build/`` (a link to a new cache folder), in 6,750 s (1 h 52 min) of wall
time on 15 cores, the lane's sign-off beside the top's layout. For its
first 25 minutes the repository's CI ran on the same machine. Both levels
signed off, and every own check passed, the hold census's top bound
reported OPEN as ``signoff/pending`` lists it:

.. code-block:: text

   SIGNOFF PASS tr_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tr_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   CLOCK REPORT PASS                                   (both levels)
   FOUR-STATE PASS: tr_lane, 1484 clk_smp cycles
   FOUR-STATE PASS: tr_top, 2545 clk_smp cycles
   SCAN PASS: 8 chains of 715 to 716 stages, 2059 bits checked
   SCAN: 11 SRAMs deselected in every one of 6772 shift cycles
   SCAN PASS: 8 chains of 6507 to 6516 stages, 2086 bits checked
   FLAT TIMING PASS at SS
   FLAT TIMING PASS at FF
   OUTLINE AND DROP PASS
   PASS tr_lane: 805 hold buffers in the final database, within the bound of 842
   OPEN tr_top: 7,654 hold buffers in the final database, above the bound of 4,000; listed as pending: ...
   READ-BACK PASS                                      (both levels, SS, TT and FF)

The clone lay outside the folder that holds the specification's locked
files, so sign-off's ``lock`` check had nothing to compare and stood
not applicable; the release runs (run r24) went in a clone beside them.
``record`` wrote the runs' figures to ``runs/signoff.csv`` (committed with
this record). The lane's and the top's final DEF are byte for byte those of
the main build's trial t19 and its lane (run r22).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``tr_lane``
     - ``tr_top``
   * - synthesized cells, registers
     - 26,718
     - 19,093, 6,305
   * - cell area
     - 4,904.1 um2
     - 6,079.3 um2
   * - setup at SS / hold, worst of SS and FF, both modes
     - +30.1 / +10.0 ps
     - +39.2 / +9.6 ps
   * - flat timing across the hierarchy, setup SS / hold FF
     -
     - +29.7 / +9.6 ps
   * - power at TT
     - 15.42 mW
     - 187.55 mW: SRAMs 40.3 mW (estimate), lanes 8 x 15.42 mW, the top's
       own cells 23.9 mW
   * - static drop VDD / VSS
     - 0.28% / 0.26%
     - 1.26% / 1.54%; with a lane's added 1.54% / 1.80%
   * - clk_smp skew across the hierarchy, clk_det, clk_loop
     -
     - 86.0, 29.1, 17.6 ps
   * - lane registers from the top's clk_smp pin, clk_smp / divided
     -
     - 564.3 / 583.8 ps
   * - hold buffers
     - 805
     - 7,654
   * - coverage, lines / branches
     - 99.7 / 99.3%
     - 99.4 / 98.5%
   * - mutants, all / control
     - 30 of 30 / 20 of 20
     - 30 of 30 / 18 of 20
   * - samples per clk_smp cycle on the workload
     -
     - 63.933
   * - read-back of the hand-off views, largest difference from sign-off
     - 1.7 ps
     - 0.5 ps

The top's worst setup is a scan input in the functional mode
(``scan_in[5]`` into the first hclk register of its chain, under the 1 ns
clk_smp-to-hclk bound); its worst clk_smp path has +101.4 ps (run r22).
