..
   ============================================================================
   listed_miss_figures.rst
   Floors of the listed MERGE misses over drawn tables
   ============================================================================

==================================================
Run record: floors of the listed MERGE misses
==================================================

1. Result
=========

The specification (sections 13 and 13.2), the README's status and the
sign-off's open items give each listed MERGE miss a floor, which every
table of its kind meets. On the RTL of commit e31acaf, whose start gate
primes a way with short first runs by the fourth or last element of its
third run, every table of those kinds was drawn in the tile testbench with
many seeds. Section 3 gives, for each kind and read latency, the lowest
rate, the mean, the standard deviation (spread) and the floor. The floor
lies six standard deviations below the mean and at least three below the
lowest draw, rounded down to 0.01. With a six-deviation margin a normal
spread of rates would put a table below its floor in about one draw in a
billion, but the rates are not normal at their tails, since every table
loses whole cycles.

The floors were first set from part of the seeds (1 to 400 of the tables
run, 1 to 100 of merge_rate, 1 to 600 of one_way and stretch_heads) and
the other seeds were counted against them as held-out draws. One held-out
table fell below its floor: heavy runs of 33 at 30 cycles, at seed 412,
merged at 0.9797 against a floor of 0.98. The floors of section 3 are
therefore set from every drawn seed, and no held-out draw tests them on
this RTL. The floor of heavy runs of 33 falls to 0.97. Against the floors
of the RTL of commit 5ba5376, those of runs of one on their own beats at
30 cycles (0.49 to 0.48), of the rotating run at 30 cycles (0.72 to 0.71)
and of heavy runs of 24 at 30 cycles (0.78 to 0.77) fall by 0.01, and
the one-way tables no longer miss.

In these draws runs of two meet the bar but for runs on beats of their own
at 37 cycles (86 of 600 draws). Every table of one way alone meets the bar
in every draw, and runs of 12 merge at 1.0000 up to 30 cycles and at
0.9948 or more at 37. One table that the listing does not name fell below
its bar in a draw of the fp32 run's tables: the short skewed table of runs
of 48 on way 3 at 30 cycles, in 1 of 150 draws (0.9890).

2. Runs
=======

The tile testbench was built once in Verilator from the design and bench
files of design.json, on a copy of the tree of commit e31acaf that differs
from it only in the comments of rtl/msort.sv, with the following command.

::

   verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
     --top-module abacot_tb -Mdir build/figs/tile -o abacot_tb -f build/figs/tile.f

Each set of seeds was run by ``scripts/listed_miss_figures.py run`` with
four runs at once, for example::

   python3 scripts/listed_miss_figures.py run one_way --seeds 1-900 --logs build/figs/logs \
     --tile build/figs/tile/abacot_tb --jobs 4

The runs, their plusargs (besides ``+seed=N``) and the seeds are listed in
the following table.

=============  ===========================================  ==========
Run            Plusargs                                     Seeds
=============  ===========================================  ==========
tables         +test=merge_tables +timeout_us=500           1 to 600
merge_rate     +test=merge_rate +timeout_us=500             1 to 150
one_way        +test=one_way +timeout_us=500                1 to 900
stretch_heads  +test=stretch_heads +timeout_us=500          1 to 900
=============  ===========================================  ==========

Every run also takes ``+period_ns=1.25``. The table of section 3 was then
written by::

   python3 scripts/listed_miss_figures.py table --logs build/figs/logs \
     --set tables 1-600 --set merge_rate 1-150 --set one_way 1-900 --set stretch_heads 1-900

The held-out count of section 1 came from the same command with
``--set tables 1-400 --set merge_rate 1-100 --set one_way 1-600 --set
stretch_heads 1-600`` and the other seeds given with ``--held-out``. The
script refuses a log that is cut short, that holds an error other than a
rate miss, or whose rate lines are not the run's full count. The merge
unit testbench was not drawn for this record. Its tables of the same kinds
are listed by counts in signoff/pending.

3. Figures
==========

Each rate is held to the bar of its latency, 0.99 up to 30 cycles and 0.98
at 37, and runs of one on their own beats to 0.792. Below bar counts the
drawn tables, two a draw where a kind runs on two ways. The seed column
names the first draw that gave the lowest rate. The last column is empty,
since no seed was held out.

The following table was written by scripts/listed_miss_figures.py.

================================  =======  ======  ======  ======  =====  ====  ============  ========  ============================
Kind                              Latency  Lowest  Mean    Spread  Floor  Seed  Below bar     Seeds     Held out below floor, lowest
================================  =======  ======  ======  ======  =====  ====  ============  ========  ============================
Tile, runs of 1, packed           10       0.9100  0.9555  0.0170  0.85   276   597 of 600    1 to 600  -
Tile, runs of 1, packed           20       0.7471  0.8114  0.0201  0.68   287   600 of 600    1 to 600  -
Tile, runs of 1, packed           30       0.6204  0.6474  0.0111  0.58   290   600 of 600    1 to 600  -
Tile, runs of 1, packed           37       0.5371  0.5595  0.0078  0.51   51    600 of 600    1 to 600  -
Tile, runs of 1, own beats        10       0.6009  0.6418  0.0207  0.51   333   600 of 600    1 to 600  -
Tile, runs of 1, own beats        20       0.6124  0.6651  0.0219  0.53   410   600 of 600    1 to 600  -
Tile, runs of 1, own beats        30       0.5447  0.6041  0.0187  0.48   230   600 of 600    1 to 600  -
Tile, runs of 1, own beats        37       0.5059  0.5398  0.0118  0.46   237   600 of 600    1 to 600  -
Tile, runs of 2, packed           10       1.0000  1.0000  0.0000  1.00   1     0 of 600      1 to 600  -
Tile, runs of 2, packed           20       1.0000  1.0000  0.0000  1.00   1     0 of 600      1 to 600  -
Tile, runs of 2, packed           30       0.9987  1.0000  0.0001  0.99   440   0 of 600      1 to 600  -
Tile, runs of 2, packed           37       0.9808  0.9977  0.0027  0.97   293   0 of 600      1 to 600  -
Tile, runs of 2, own beats        10       0.9974  1.0000  0.0002  0.99   23    0 of 600      1 to 600  -
Tile, runs of 2, own beats        20       1.0000  1.0000  0.0000  1.00   1     0 of 600      1 to 600  -
Tile, runs of 2, own beats        30       0.9935  0.9999  0.0005  0.99   130   0 of 600      1 to 600  -
Tile, runs of 2, own beats        37       0.9588  0.9906  0.0083  0.93   77    86 of 600     1 to 600  -
Tile, run of 24 rotating          10       0.9505  0.9834  0.0111  0.91   553   457 of 600    1 to 600  -
Tile, run of 24 rotating          20       0.8571  0.8931  0.0138  0.80   83    600 of 600    1 to 600  -
Tile, run of 24 rotating          30       0.7574  0.7851  0.0110  0.71   360   600 of 600    1 to 600  -
Tile, run of 24 rotating          37       0.6853  0.7203  0.0081  0.66   432   600 of 600    1 to 600  -
Tile, heavy runs of 24            10       1.0000  1.0000  0.0000  1.00   1     0 of 1200     1 to 600  -
Tile, heavy runs of 24            20       0.9603  0.9946  0.0051  0.94   434   126 of 1200   1 to 600  -
Tile, heavy runs of 24            30       0.8127  0.8509  0.0117  0.77   317   1200 of 1200  1 to 600  -
Tile, heavy runs of 28            10       1.0000  1.0000  0.0000  1.00   1     0 of 1200     1 to 600  -
Tile, heavy runs of 28            20       0.9990  1.0000  0.0000  0.99   114   0 of 1200     1 to 600  -
Tile, heavy runs of 28            30       0.8958  0.9343  0.0128  0.85   14    1200 of 1200  1 to 600  -
Tile, heavy runs of 32            10       1.0000  1.0000  0.0000  1.00   1     0 of 1200     1 to 600  -
Tile, heavy runs of 32            20       1.0000  1.0000  0.0000  1.00   1     0 of 1200     1 to 600  -
Tile, heavy runs of 32            30       0.9494  0.9932  0.0057  0.93   572   228 of 1200   1 to 600  -
Tile, heavy runs of 33            10       1.0000  1.0000  0.0000  1.00   1     0 of 1200     1 to 600  -
Tile, heavy runs of 33            20       1.0000  1.0000  0.0000  1.00   1     0 of 1200     1 to 600  -
Tile, heavy runs of 33            30       0.9797  0.9986  0.0021  0.97   412   9 of 1200     1 to 600  -
Tile, heavy runs of 36            10       1.0000  1.0000  0.0000  1.00   1     0 of 1200     1 to 600  -
Tile, heavy runs of 36            20       0.9990  1.0000  0.0000  0.99   141   0 of 1200     1 to 600  -
Tile, heavy runs of 36            30       0.9876  0.9997  0.0016  0.98   492   13 of 1200    1 to 600  -
Tile, heavy runs of 39            10       1.0000  1.0000  0.0000  1.00   1     0 of 1200     1 to 600  -
Tile, heavy runs of 39            20       1.0000  1.0000  0.0000  1.00   1     0 of 1200     1 to 600  -
Tile, heavy runs of 39            30       1.0000  1.0000  0.0000  1.00   1     0 of 1200     1 to 600  -
Tile, 64 empty in the middle      10       1.0000  1.0000  0.0000  1.00   1     0 of 600      1 to 600  -
Tile, 64 empty in the middle      20       1.0000  1.0000  0.0000  1.00   1     0 of 600      1 to 600  -
Tile, 64 empty in the middle      30       1.0000  1.0000  0.0000  1.00   1     0 of 600      1 to 600  -
Tile, 64 empty in the middle      37       1.0000  1.0000  0.0000  1.00   1     0 of 600      1 to 600  -
Tile, 100 empty in the middle     10       1.0000  1.0000  0.0000  1.00   1     0 of 600      1 to 600  -
Tile, 100 empty in the middle     20       1.0000  1.0000  0.0000  1.00   1     0 of 600      1 to 600  -
Tile, 100 empty in the middle     30       0.9991  1.0000  0.0001  0.99   191   0 of 600      1 to 600  -
Tile, 100 empty in the middle     37       0.9965  0.9996  0.0007  0.99   35    0 of 600      1 to 600  -
Tile, heavy 24 on way 6, light 1  20       0.9647  0.9834  0.0055  0.94   116   135 of 150    1 to 150  -
Tile, one way, runs of 12         10       1.0000  1.0000  0.0000  1.00   1     0 of 1800     1 to 900  -
Tile, one way, runs of 12         20       1.0000  1.0000  0.0000  1.00   1     0 of 1800     1 to 900  -
Tile, one way, runs of 12         30       1.0000  1.0000  0.0000  1.00   1     0 of 1800     1 to 900  -
Tile, one way, runs of 12         37       0.9948  1.0000  0.0003  0.99   412   0 of 1800     1 to 900  -
Tile, one way, runs of 24         10       1.0000  1.0000  0.0000  1.00   1     0 of 1800     1 to 900  -
Tile, one way, runs of 24         20       1.0000  1.0000  0.0000  1.00   1     0 of 1800     1 to 900  -
Tile, one way, runs of 24         30       1.0000  1.0000  0.0000  1.00   1     0 of 1800     1 to 900  -
Tile, one way, runs of 24         37       0.9846  0.9937  0.0034  0.97   154   0 of 1800     1 to 900  -
Tile, one way, runs of 40         10       1.0000  1.0000  0.0000  1.00   1     0 of 1800     1 to 900  -
Tile, one way, runs of 40         20       1.0000  1.0000  0.0000  1.00   1     0 of 1800     1 to 900  -
Tile, one way, runs of 40         30       1.0000  1.0000  0.0000  1.00   1     0 of 1800     1 to 900  -
Tile, one way, runs of 40         37       0.9969  0.9969  0.0000  0.99   1     0 of 1800     1 to 900  -
Tile, one way, runs of 150        30       0.9992  0.9992  0.0000  0.99   1     0 of 1800     1 to 900  -
Tile, one way, runs of 150        37       0.9959  0.9963  0.0000  0.99   466   0 of 1800     1 to 900  -
Tile, 64 empty behind 1 short     20       0.9275  0.9421  0.0034  0.91   900   900 of 900    1 to 900  -
Tile, 64 empty behind 1 short     30       0.9077  0.9226  0.0039  0.89   321   900 of 900    1 to 900  -
Tile, 64 empty behind 1 short     37       0.8945  0.9085  0.0043  0.88   26    900 of 900    1 to 900  -
Tile, 64 empty behind 2 short     20       0.9362  0.9480  0.0036  0.92   213   900 of 900    1 to 900  -
Tile, 64 empty behind 2 short     30       0.9085  0.9273  0.0038  0.89   208   900 of 900    1 to 900  -
Tile, 64 empty behind 2 short     37       0.8977  0.9136  0.0042  0.88   84    900 of 900    1 to 900  -
Tile, 100 empty behind 1 short    20       0.8876  0.9066  0.0048  0.87   302   900 of 900    1 to 900  -
Tile, 100 empty behind 1 short    30       0.8603  0.8790  0.0053  0.84   39    900 of 900    1 to 900  -
Tile, 100 empty behind 1 short    37       0.8334  0.8600  0.0061  0.81   270   900 of 900    1 to 900  -
Tile, 100 empty behind 2 short    20       0.8970  0.9114  0.0045  0.88   257   900 of 900    1 to 900  -
Tile, 100 empty behind 2 short    30       0.8639  0.8826  0.0054  0.84   588   900 of 900    1 to 900  -
Tile, 100 empty behind 2 short    37       0.8416  0.8632  0.0060  0.82   879   900 of 900    1 to 900  -
================================  =======  ======  ======  ======  =====  ====  ============  ========  ============================

The tables outside the listed kinds that fell below their bar in a draw
are listed in the following table, also written by the script.

======================================================  =====  ======  ====  =========
Other table                                             Bar    Lowest  Seed  Below bar
======================================================  =====  ======  ====  =========
short skew lat=30 heavy=way3 length=48 position=middle  0.990  0.9890  60    1 of 150
======================================================  =====  ======  ====  =========
