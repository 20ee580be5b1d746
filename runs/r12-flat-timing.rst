Flat timing of the whole hierarchy
==================================

``make flat-timing`` on the layouts of run r11 (top, commit 0bf0b48) and
run r10 (lane): both levels' final netlists from their sign-off runs, each
lane's extracted parasitics read by its instance path, the top's own, both
modes, SS and FF, each corner in a session of its own. It passes at both
corners. The bins crossing has 127.8 ps of setup at SS and 48.2 ps of hold
at FF; the worst hold of the whole hierarchy, 11.4 ps at FF, lies inside
the lanes (``u_window.history_2``), 4.3 ps more than the lane's own run
(+7.1 ps). The worst setup, 34.0 ps at SS, is the lane's own Farrow path.

Excerpt of the report (``build/checks/flat_timing/flat_timing.rpt``),
written by ``flow/scripts/flat_timing.tcl``:

.. code-block:: text

   SUMMARY SS, worst slack in ps (setup / hold)
     func   bins      127.8 /   204.0
     func   loop      528.8 /   105.8
     func   chains    173.5 /   193.5
     func   setup      34.0
     func   hold       38.3
     shift  bins     8884.7 /   206.1
     shift  chains   8903.5 /   193.6
     shift  setup    4435.4
     shift  hold       38.3
   FLAT TIMING PASS at SS

   MODE func (constraints/tr_top.func.sdc), at FF
   
   bins, top to lane              setup ps   hold ps
     u_lane0                        599.3      58.7
     u_lane1                        616.6      51.7
     u_lane2                        684.3      48.2
     u_lane3                        676.4      57.7
     u_lane4                        679.0      48.7
     u_lane5                        641.7      60.5
     u_lane6                        570.1     133.8
     u_lane7                        561.4     139.0
     worst hold: u_bins.bin_data[125]$_DFFE_PP_ -> u_lane2/u_rotator.y_part[11]$_DFFE_PP_

   SUMMARY FF, worst slack in ps (setup / hold)
     func   bins      561.4 /    48.2
     func   loop      751.0 /    45.9
     func   chains    572.3 /    51.0
     func   setup     383.1
     func   hold       11.4
     shift  bins     9320.8 /    48.1
     shift  chains   9302.3 /    51.0
     shift  setup    4568.5
     shift  hold       11.4
   FLAT TIMING PASS at FF
