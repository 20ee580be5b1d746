Hold buffer cells
=================

Hold repair pads short paths with buffers. The flow's don't-use list
(``DONT_USE`` in the Makefile) bars every weak cell, and its pattern
``*xp*_ASAP7*`` also bars the kit's hold buffers HB1xp67 to HB4xp67. The
repair therefore picks from BUFx2, BUFx3, BUFx4, BUFx4f, BUFx5 and BUFx6f.
We compared both groups in the L, R and SL thresholds from the NLDM Liberty
files alone, to see whether the hold buffers would give the same hold for
fewer cells, less area and less leakage if hold repair alone could use them.

Method
------

Each cell is taken as one stage in a chain of identical cells:

- The load is the input pin capacitance of the next cell plus 0.5 fF of wire.
- The input slew is the cell's own output transition, iterated to a fixed
  point separately for rise and fall.
- The delay is the mean of the rise and fall delays, found by bilinear
  interpolation in the NLDM tables.
- The cell count for 30 ps of hold is rounded up, and its area and leakage
  are that count times one cell.

The INVBUF libraries have no ``cell_leakage_power`` on any cell, only a
library default of 0. We take the ``leakage_power`` value without a ``when``
condition instead, which in these files is the mean of the two input states.

Every BUF cell has its smallest load index at 1.44 fF or 2.88 fF, above the
chain load, so its delay is extrapolated linearly from the first two index
points, as static timing does (the ``Extrapolated`` column). Every HB cell
lies inside its tables. We checked the stage delay of HB4xp67_ASAP7_75t_R,
BUFx2_ASAP7_75t_R and HB1xp67_ASAP7_75t_SL at both corners against static
timing of a six-cell chain with the same loads. They agree within 0.12 ps,
and the difference comes from static timing using the separate rise and fall
pin capacitances.

Running it
----------

The tables below were written by ``flow/scripts/hold_cells.py`` and are
pasted unchanged. It needs Python 3 and reads the gzip Liberty files of the
platform folder (or the files themselves, given one by one)::

   python3 flow/scripts/hold_cells.py --corner FF --corner SS \
       $FLOW_HOME/platforms/asap7/lib/NLDM

The script stops with a message and a non-zero exit when a file, cell, table
or header unit is missing or a line cannot be parsed. ``--hold`` and
``--wire`` change the 30 ps target and the 0.5 fF wire.

FF corner (0.77 V, 0 C)
-----------------------

====================  =========  ============  ==========  ==========  ============  ======  =======  ===========  ================  ==================
Cell                  Load (fF)  Extrapolated  Delay (ps)  Area (um2)  Leakage (uW)  ps/um2  ps/uW    30 ps cells  30 ps area (um2)  30 ps leakage (uW)
====================  =========  ============  ==========  ==========  ============  ======  =======  ===========  ================  ==================
BUFx2_ASAP7_75t_L     1.096      yes           10.87       0.07290     0.0007319     149.2   14856    3            0.21870           0.002196
BUFx2_ASAP7_75t_R     1.077      yes           12.98       0.07290     0.00008698    178.0   149189   3            0.21870           0.0002609
BUFx2_ASAP7_75t_SL    1.116      yes           9.71        0.07290     0.008794      133.2   1104     4            0.29160           0.03518
BUFx3_ASAP7_75t_L     1.223      yes           9.93        0.08748     0.001098      113.5   9048     4            0.34992           0.004391
BUFx3_ASAP7_75t_R     1.194      yes           11.82       0.08748     0.0001305     135.1   90602    3            0.26244           0.0003914
BUFx3_ASAP7_75t_SL    1.252      yes           8.94        0.08748     0.01319       102.2   677.9    4            0.34992           0.05276
BUFx4_ASAP7_75t_L     1.103      yes           14.82       0.10206     0.001281      145.2   11574    3            0.30618           0.003843
BUFx4_ASAP7_75t_R     1.082      yes           17.46       0.10206     0.0001522     171.1   114711   2            0.20412           0.0003044
BUFx4_ASAP7_75t_SL    1.121      yes           13.68       0.10206     0.01539       134.0   888.6    3            0.30618           0.04617
BUFx4f_ASAP7_75t_L    1.628      yes           9.89        0.11664     0.001464      84.77   6755     4            0.46656           0.005855
BUFx4f_ASAP7_75t_R    1.590      yes           11.74       0.11664     0.0001740     100.7   67496    3            0.34992           0.0005219
BUFx4f_ASAP7_75t_SL   1.667      yes           8.90        0.11664     0.01759       76.32   506.2    4            0.46656           0.07035
BUFx5_ASAP7_75t_L     1.223      yes           12.66       0.11664     0.001647      108.6   7690     3            0.34992           0.004940
BUFx5_ASAP7_75t_R     1.194      yes           14.89       0.11664     0.0001957     127.6   76080    3            0.34992           0.0005871
BUFx5_ASAP7_75t_SL    1.251      yes           11.67       0.11664     0.01979       100.1   589.9    3            0.34992           0.05936
BUFx6f_ASAP7_75t_L    1.889      yes           9.16        0.14580     0.002196      62.80   4170     4            0.58320           0.008783
BUFx6f_ASAP7_75t_R    1.833      yes           10.83       0.14580     0.0002609     74.31   41521    3            0.43740           0.0007828
BUFx6f_ASAP7_75t_SL   1.946      yes           8.32        0.14580     0.02638       57.04   315.3    4            0.58320           0.1055
HB1xp67_ASAP7_75t_L   0.848      no            12.94       0.05832     0.0002745     221.8   47134    3            0.17496           0.0008234
HB1xp67_ASAP7_75t_R   0.838      no            15.57       0.05832     0.00003262    266.9   477234   2            0.11664           0.00006524
HB1xp67_ASAP7_75t_SL  0.857      no            11.30       0.05832     0.003298      193.8   3427     3            0.17496           0.009893
HB2xp67_ASAP7_75t_L   1.041      no            20.98       0.07290     0.0002119     287.8   99009    2            0.14580           0.0004238
HB2xp67_ASAP7_75t_R   1.017      no            25.48       0.07290     0.00002854    349.5   892564   2            0.14580           0.00005708
HB2xp67_ASAP7_75t_SL  1.062      no            18.34       0.07290     0.002510      251.6   7309     2            0.14580           0.005019
HB3xp67_ASAP7_75t_L   1.195      no            29.76       0.08748     0.0002025     340.2   146994   2            0.17496           0.0004049
HB3xp67_ASAP7_75t_R   1.161      no            36.24       0.08748     0.00002824    414.3   1283270  1            0.08748           0.00002824
HB3xp67_ASAP7_75t_SL  1.231      no            26.06       0.08748     0.002384      297.9   10933    2            0.17496           0.004767
HB4xp67_ASAP7_75t_L   1.348      no            39.31       0.10206     0.0001989     385.1   197646   1            0.10206           0.0001989
HB4xp67_ASAP7_75t_R   1.302      no            47.92       0.10206     0.00002835    469.5   1690367  1            0.10206           0.00002835
HB4xp67_ASAP7_75t_SL  1.395      no            34.45       0.10206     0.002332      337.5   14772    1            0.10206           0.002332
====================  =========  ============  ==========  ==========  ============  ======  =======  ===========  ================  ==================

- Most delay per cell: HB4xp67_ASAP7_75t_R (47.92 ps)
- Most delay per um2: HB4xp67_ASAP7_75t_R (469.5 ps/um2)
- Most delay per uW: HB4xp67_ASAP7_75t_R (1690367 ps/uW)

SS corner (0.63 V, 100 C)
-------------------------

====================  =========  ============  ==========  ==========  ============  ======  ======  ===========  ================  ==================
Cell                  Load (fF)  Extrapolated  Delay (ps)  Area (um2)  Leakage (uW)  ps/um2  ps/uW   30 ps cells  30 ps area (um2)  30 ps leakage (uW)
====================  =========  ============  ==========  ==========  ============  ======  ======  ===========  ================  ==================
BUFx2_ASAP7_75t_L     1.020      yes           20.70       0.07290     0.01289       284.0   1606    2            0.14580           0.02578
BUFx2_ASAP7_75t_R     1.006      yes           27.54       0.07290     0.001886      377.8   14604   2            0.14580           0.003772
BUFx2_ASAP7_75t_SL    1.033      yes           17.01       0.07290     0.08209       233.3   207.2   2            0.14580           0.1642
BUFx3_ASAP7_75t_L     1.108      yes           18.63       0.08748     0.01934       212.9   963.3   2            0.17496           0.03867
BUFx3_ASAP7_75t_R     1.088      yes           24.72       0.08748     0.002829      282.6   8738    2            0.17496           0.005658
BUFx3_ASAP7_75t_SL    1.129      yes           15.38       0.08748     0.1231        175.9   124.9   2            0.17496           0.2463
BUFx4_ASAP7_75t_L     1.026      yes           27.55       0.10206     0.02256       269.9   1221    2            0.20412           0.04512
BUFx4_ASAP7_75t_R     1.011      yes           36.50       0.10206     0.003300      357.6   11058   1            0.10206           0.003300
BUFx4_ASAP7_75t_SL    1.038      yes           23.04       0.10206     0.1437        225.7   160.3   2            0.20412           0.2874
BUFx4f_ASAP7_75t_L    1.476      yes           18.48       0.11664     0.02578       158.4   716.6   2            0.23328           0.05157
BUFx4f_ASAP7_75t_R    1.449      yes           24.49       0.11664     0.003772      210.0   6494    2            0.23328           0.007544
BUFx4f_ASAP7_75t_SL   1.503      yes           15.24       0.11664     0.1642        130.7   92.83   2            0.23328           0.3284
BUFx5_ASAP7_75t_L     1.108      yes           23.39       0.11664     0.02901       200.6   806.5   2            0.23328           0.05802
BUFx5_ASAP7_75t_R     1.088      yes           31.00       0.11664     0.004243      265.7   7305    1            0.11664           0.004243
BUFx5_ASAP7_75t_SL    1.128      yes           19.58       0.11664     0.1848        167.9   106.0   2            0.23328           0.3695
BUFx6f_ASAP7_75t_L    1.659      yes           16.91       0.14580     0.03867       116.0   437.2   2            0.29160           0.07735
BUFx6f_ASAP7_75t_R    1.619      yes           22.41       0.14580     0.005658      153.7   3961    2            0.29160           0.01132
BUFx6f_ASAP7_75t_SL   1.701      yes           14.01       0.14580     0.2463        96.08   56.88   3            0.43740           0.7388
HB1xp67_ASAP7_75t_L   0.810      no            25.59       0.05832     0.004834      438.7   5293    2            0.11664           0.009668
HB1xp67_ASAP7_75t_R   0.803      no            34.16       0.05832     0.0007072     585.7   48298   1            0.05832           0.0007072
HB1xp67_ASAP7_75t_SL  0.817      no            20.71       0.05832     0.03077       355.1   673.0   2            0.11664           0.06155
HB2xp67_ASAP7_75t_L   0.969      no            41.32       0.07290     0.003836      566.8   10772   1            0.07290           0.003836
HB2xp67_ASAP7_75t_R   0.954      no            55.80       0.07290     0.0005617     765.4   99328   1            0.07290           0.0005617
HB2xp67_ASAP7_75t_SL  0.985      no            33.28       0.07290     0.02448       456.5   1359    1            0.07290           0.02448
HB3xp67_ASAP7_75t_L   1.093      no            58.32       0.08748     0.003604      666.7   16182   1            0.08748           0.003604
HB3xp67_ASAP7_75t_R   1.068      no            79.13       0.08748     0.0005284     904.6   149751  1            0.08748           0.0005284
HB3xp67_ASAP7_75t_SL  1.118      no            46.97       0.08748     0.02298       537.0   2044    1            0.08748           0.02298
HB4xp67_ASAP7_75t_L   1.214      no            76.52       0.10206     0.003500      749.8   21861   1            0.10206           0.003500
HB4xp67_ASAP7_75t_R   1.177      no            103.94      0.10206     0.0005137     1018    202320  1            0.10206           0.0005137
HB4xp67_ASAP7_75t_SL  1.248      no            61.70       0.10206     0.02231       604.6   2766    1            0.10206           0.02231
====================  =========  ============  ==========  ==========  ============  ======  ======  ===========  ================  ==================

- Most delay per cell: HB4xp67_ASAP7_75t_R (103.94 ps)
- Most delay per um2: HB4xp67_ASAP7_75t_R (1018 ps/um2)
- Most delay per uW: HB4xp67_ASAP7_75t_R (202320 ps/uW)

Findings
--------

HB4xp67_ASAP7_75t_R gives the most hold delay per cell, per um2 and per uW
at both corners:

.. list-table::
   :header-rows: 1

   * - Corner
     - Delay per cell (ps)
     - Delay per um2 (ps/um2)
     - Delay per uW (ps/uW)
   * - FF
     - 47.92
     - 469.5
     - 1,690,367
   * - SS
     - 103.94
     - 1,018
     - 202,320

At FF, where hold is hardest, the hold buffers meet 30 ps with fewer cells,
less area and less leakage than the buffers allowed today, in every
threshold:

.. list-table::
   :header-rows: 1

   * - Threshold
     - Best buffer today
     - Cells, area (um2), leakage (uW)
     - Best hold buffer
     - Cells, area (um2), leakage (uW)
   * - R
     - BUFx4_ASAP7_75t_R
     - 2, 0.20412, 0.0003044
     - HB3xp67_ASAP7_75t_R
     - 1, 0.08748, 0.00002824
   * - L
     - BUFx2_ASAP7_75t_L
     - 3, 0.21870, 0.002196
     - HB4xp67_ASAP7_75t_L
     - 1, 0.10206, 0.0001989
   * - SL
     - BUFx2_ASAP7_75t_SL
     - 4, 0.29160, 0.03518
     - HB4xp67_ASAP7_75t_SL
     - 1, 0.10206, 0.002332

At SS one cell of either kind covers 30 ps in R, and HB1xp67_ASAP7_75t_R
does it in 0.05832 um2 against 0.10206 um2 for BUFx4_ASAP7_75t_R.

Note that a hold buffer adds delay in coarse steps. One HB4xp67_ASAP7_75t_R
bought for 30 ps at FF gives 47.92 ps there and 103.94 ps at SS, where the
same path must still meet setup. Two BUFx4_ASAP7_75t_R give 73.0 ps at SS.

The tables rest on the Liberty files alone. In the flow we then let the
top's hold repair take the four RVT hold buffers, and nothing else (trial
t21 of run r25, against trial t20b with the same flow otherwise). The top's
hold buffers fell from 6,678 to 3,209, their area from 546 to 266 um2 and
their leakage at TT from 1,118 to 145 nW. The repair chose HB3xp67 1,681
times, HB2xp67 672, HB4xp67 406 and HB1xp67 364, and a plain buffer 86
times.

Release 1.3 gives the lane's hold repair the same four cells. The lane's
hold buffers drive short nets: on release 1.2's routed lane (run r26) the
median hold buffer output net holds 0.107 fF of wire and the 90th
percentile 0.213 fF, against the 0.5 fF assumed above (0.067 and 0.133 fF
on the lane of release 1.3, run r30). At 0.107 and 0.213 fF the script
gives the same result, HB4xp67_ASAP7_75t_R first per cell, per um2 and per
uW at FF and at SS::

   python3 flow/scripts/hold_cells.py --corner FF --corner SS --wire 0.107 \
       $FLOW_HOME/platforms/asap7/lib/NLDM

   FF: HB4xp67_ASAP7_75t_R, 44.61 ps per cell, 437.1 ps/um2, 1573717 ps/uW
   SS: HB4xp67_ASAP7_75t_R, 96.22 ps per cell, 942.8 ps/um2, 187290 ps/uW

With ``--wire 0.213`` the figures are 45.50 and 98.27 ps, 445.8 and
962.9 ps/um2, 1605100 and 191288 ps/uW.

In the first trial (run r30) the repair also resized 215 of the lane's 255
input port buffers into hold buffers, 98 of them into HB4xp67, which takes
105 ps at SS where the BUFx2 took 28 ps. That moved 33 ps of setup at the
bins pins from the top's paths into the lane, and hid those cells from the
hold census, which counts inserted buffers. The lane's repair now leaves
the input ports' buffers as they are. Against release 1.2, whose lane took
770 plain buffers (66.46 um2, 141.3 nW of leakage at TT), the lane of
release 1.3 takes 523 hold buffers (HB1xp67 256, HB2xp67 58, HB3xp67 75,
HB4xp67 132 and two plain buffers; 39.37 um2, 24.1 nW), 4,900.7 um2 of
cells with the plan's 53.8 um2 of spare cells (4,846.9 um2 without them,
against 4,868.4 um2) and 15.237 mW at TT against 15.302 mW (run r31).
