Reconvergence credit in shift mode, release 1.2
===============================================

Release 1.2's hand-off read-back of the top reads shift-mode setup at TT
and FF 10.4 and 7.3 ps below sign-off (run r26), and the pending row
``readback-tr_top`` lists it. This run works out where the difference
comes from and which figure holds. The scripts are in ``runs/r29/``; the
conclusion and its tables are in the integration notes (Reconvergence
credit in shift mode).

The two timers agree on every arrival at the common pin of the path
(``clkbuf_2_0_0__08652_/Y`` on the hclk tree, which scan_clk drives in
shift mode) within 0.5 ps. The path is launched on the rise and captured on
the fall. Sign-off credits the smaller of the rise and fall spreads, here
the rise's (40.3 ps at TT); the router credits about 0.1 times the
underated delay to the common pin (29.7 ps), which is the share of the
spread that its 0.95/1.05 derates put there. The rest of each spread comes
from the Liberty files' early and late pin capacitances, which the rise and
the fall do not share, so the router's smaller credit is the right one, and
sign-off's over-credits by 10.6 ps (TT), 7.5 ps (FF) and 16.9 ps (SS). The
path meets by more than 4.1 ns at every corner either way.

Excerpts
--------

Every run reads the release 1.2 build (hand-off netlist, parasitics of the corner and tr_top.shift.sdc) in a
fresh session of the router's timer with 4 threads, with ``CRPR_DIR`` set to ``runs/r29``, ``BUILD`` to the
release 1.2 build and ``CORNER`` to the corner. The logs were not kept.

Worst shift setup path at TT (``crpr_arrivals.tcl``), launch and capture at the common pin, and the credit::

    0.0000    0.0000   clock scan_clk (rise edge)
    ...  19.6133  319.7326 ^ clkbuf_2_0_0__08652_/Y (BUFx12f_ASAP7_75t_SL)
    5000.0000 5000.0000   clock scan_clk (fall edge)
    ...  20.1455 5300.2764 v clkbuf_2_0_0__08652_/Y (BUFx12f_ASAP7_75t_SL)
              29.6878 5075.5311   clock reconvergence pessimism
                      4349.3496   slack (MET)
    CRPR difference                        10.4170

The arrivals at the common pin and the summary of the same run::

    (scan_clk ^) r 279.6278:319.7326 f ---:---
    (scan_clk v) r ---:--- f 5300.2773:5345.3599
    CRPR TT
      rise early    279.6 late    319.7 late-early   40.1 ps
      fall early    300.3 late    345.4 late-early   45.1 ps
      credit 29.7 ps, slack 4349.3 ps (mode same_pin)
      credit 0.0 ps, slack 4319.7 ps (mode same_transition)

FF, and the same path at SS (``ENDPOINT=scan_lockup1/D``)::

    RESULT FF clkbuf_2_0_0__08652_/Y 217.9 248.7 228.3 262.7 30.8 34.4 23.4 0.0 4434.8 4411.5
    RESULT SS clkbuf_2_0_0__08652_/Y 385.7 442.6 432.1 496.5 57.0 64.4 40.7 0.0 4203.5 4162.8

The worst shift path at SS, launched on the fall and captured on the rise::

    RESULT SS input181/Y 27.9 31.7 31.1 35.2 3.9 4.1 2.9 0.0 4180.4 4177.5

Derate sweep (``crpr_derate.tcl``), TT and FF::

    SWEEP early late rise_spread fall_spread credit (ps)
    SWEEP 1.00 1.00   10.2   12.8    0.2        SWEEP 1.00 1.00    7.4    9.9    0.4
    SWEEP 0.95 1.05   40.1   45.1   29.7        SWEEP 0.95 1.05   30.8   34.4   23.4
    SWEEP 0.90 1.10   70.0   77.3   59.2        SWEEP 0.90 1.10   54.1   59.0   46.3
    SWEEP 0.80 1.20  129.9  141.8  118.2        SWEEP 0.80 1.20  100.7  108.0   92.3

Sign-off's figures, read from its shift-mode setup and hold reports of release 1.2 (``signoff_arrivals.py``)::

    SIGN-OFF TT at clkbuf_2_0_0__08652_/Y, path to scan_lockup1
      rise early    279.6 late    319.9 late-early   40.3 ps
      fall early    300.2 late    345.5 late-early   45.3 ps
      credit 40.3 ps
    RESULT FF clkbuf_2_0_0__08652_/Y 217.9 248.8 228.2 262.9 30.9 34.7 30.9
    RESULT SS clkbuf_2_0_0__08652_/Y 385.5 443.1 432.0 496.6 57.6 64.6 57.6
    RESULT SS input181/Y 27.9 31.7 31.1 35.2 3.8 4.1 3.9

The lines of sign-off's TT setup report that these come from::

    3   27.7641    0.0191    0.0341    0.3199 ^ clkbuf_2_0_0__08652_/Y (BUFx12f_ASAP7_75t_SL)
    3   26.5051    0.0161    0.0325    5.3002 v clkbuf_2_0_0__08652_/Y (BUFx12f_ASAP7_75t_SL)
                              0.0403    5.0862   clock reconvergence pessimism
                                        4.3597   slack (MET)

The early rise is taken from the capture of the recovery paths (``10.2796 ^ clkbuf_2_0_0__08652_/Y``) and the
late fall from the launch of the path out of ``scan_lockup4`` (``5.3455 v``).

Both scripts fail on a bad input. ``ENDPOINT=no_such_pin/D`` ends the router's session with exit 1 (STA-0511),
and a pin that is not on any reported path ends ``signoff_arrivals.py`` with exit 1 and the line
``TT: not found in sign-off's reports: rise early, rise late, fall early, fall late``.

What was run and what was not
-----------------------------

Run, on the release 1.2 build (read only), each in a fresh session of the router's timer with 4 threads:

- ``crpr_arrivals.tcl`` at TT, FF and SS on the worst shift setup path, and at SS once more on the path into
  ``scan_lockup1`` (``ENDPOINT=scan_lockup1/D``). It links the hand-off netlist against the kit's Liberty of the
  corner, the SRAM models and the lane's timing view, reads the corner's SPEF and tr_top.shift.sdc, prints the
  path with ``-format full_clock_expanded``, finds the common pin from the launch and capture pin lists,
  reports the arrivals there with ``report_arrival`` and reads the credit under ``sta_crpr_mode`` same_pin and
  same_transition.
- ``crpr_derate.tcl`` at TT and FF, with the cell and net derates set to 1.00/1.00, 0.95/1.05, 0.90/1.10 and
  0.80/1.20.
- ``signoff_arrivals.py`` on sign-off's shift-mode setup and hold reports of tr_top at TT, FF and SS, for
  ``clkbuf_2_0_0__08652_/Y`` and, at SS, for ``input181/Y`` on the path out of ``scan_lockup4``.
- Both scripts once on a bad input (an endpoint that does not exist, a pin on no reported path). Both exited 1.

Not run:

- Sign-off itself. Its shift-mode timing reports of the top were in the build, so the ``signoff run --only
  timing`` run in a scratch clone was not needed and was not made.
- The project's files were not edited and nothing was built. The read-back rule of the Makefile was not run again. Its
  figures are taken from the read-back reports in the build.
- Functional mode and hold were not analysed. The read-back agrees there within 0.6 ps.
- The router's rule for mixed edges is inferred from the derate sweep. Its help does not state it, and no
  source of the router was read. Sign-off's late fall at the common pin is read from the launch of the path out of
  ``scan_lockup4``, which passes the same pin, because the worst path shows only the early fall.
- No other path with mixed edges was checked beyond the two named above.
