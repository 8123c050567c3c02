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
table of its kind meets. On the RTL of commit 5ba5376 every table of those
kinds was drawn again in the tile testbench with many seeds, and section 3
gives, for each kind and read latency, the lowest rate, the mean, the
standard deviation (spread) and the floor. The floor lies six standard
deviations below the mean and at least three below the lowest draw,
rounded down to 0.01. The draws of further seeds, which set no floor, were
then counted against it, and none fell below. The lowest draw of a kind
still falls as draws are added, and with a six-deviation margin a normal
spread of rates would put a table below its floor in about one draw in a
billion. The rates are not normal at their tails, since every table
loses whole cycles, so the held-out draws are the floors' own test.

The stretches behind one or two short groups were drawn on the tile with
the stretch_heads test, so that their floors are the tile's rather than the
merge unit testbench's. In these draws runs of two meet the bar but for
runs on beats of their own at 37 cycles (53 of 400 draws), and the tables
of one way alone meet it but for runs of 12 at 30 and 37 cycles. Three
tables that the listing does not name fell below their bar in some draws
of the fp32 run's tables: the heavy-way tables of runs of 12 alone at 37
cycles, which are the one-way kind in another test, and the short skewed
table of runs of 48 on way 3 at 30 cycles in 1 of 100 draws (0.9890).

2. Runs
=======

The tile testbench was built once in Verilator from the design and bench
files of design.json at commit d464e80, whose RTL and testbench are those
of commit 5ba5376, with the following command.

::

   verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
     --top-module abacot_tb -Mdir build/figs/tile -o abacot_tb -f build/figs/tile.f

Each set of seeds was run by ``scripts/listed_miss_figures.py run`` with
four or five runs at once, for example::

   python3 scripts/listed_miss_figures.py run one_way --seeds 1-900 --logs build/figs/logs \
     --tile build/figs/tile/abacot_tb --jobs 4

The runs, their plusargs (besides ``+seed=N``), the seeds that set the
floors and the held-out seeds are listed in the following table.

=============  ===========================================  ==========  =========
Run            Plusargs                                     Floors      Held out
=============  ===========================================  ==========  =========
tables         +test=merge_tables +timeout_us=500           1 to 400    401 to 600
merge_rate     +test=merge_rate +timeout_us=500             1 to 100    101 to 150
one_way        +test=one_way +timeout_us=500                1 to 600    601 to 900
stretch_heads  +test=stretch_heads +timeout_us=500          1 to 600    601 to 900
=============  ===========================================  ==========  =========

Every run also takes ``+period_ns=1.25``. The table of section 3 was then
written by::

   python3 scripts/listed_miss_figures.py table --logs build/figs/logs \
     --set tables 1-400 --set merge_rate 1-100 --set one_way 1-600 --set stretch_heads 1-600 \
     --held-out tables 401-600 --held-out merge_rate 101-150 --held-out one_way 601-900 \
     --held-out stretch_heads 601-900

The script refuses a log that is cut short, that holds an error other than
a rate miss, or whose rate lines are not the run's full count. The merge
unit testbench was not drawn for this record. Its tables of the same kinds
are listed by counts in signoff/pending.

3. Figures
==========

Each rate is held to the bar of its latency, 0.99 up to 30 cycles and 0.98
at 37, and runs of one on their own beats to 0.792. Below bar counts the
drawn tables that set the floor, two a draw where a kind runs on two ways.
The seed column names the first draw that gave the lowest rate. The last
column gives the held-out draws below the floor and the lowest of them.

The following table was written by scripts/listed_miss_figures.py.

================================  =======  ======  ======  ======  =====  ====  ==========  ========  ============================
Kind                              Latency  Lowest  Mean    Spread  Floor  Seed  Below bar   Seeds     Held out below floor, lowest
================================  =======  ======  ======  ======  =====  ====  ==========  ========  ============================
Tile, runs of 1, packed           10       0.9100  0.9543  0.0176  0.84   276   400 of 400  1 to 400  0 of 200, 0.9057
Tile, runs of 1, packed           20       0.7529  0.8115  0.0206  0.68   119   400 of 400  1 to 400  0 of 200, 0.7559
Tile, runs of 1, packed           30       0.6184  0.6475  0.0101  0.58   214   400 of 400  1 to 400  0 of 200, 0.6234
Tile, runs of 1, packed           37       0.5363  0.5595  0.0079  0.51   63    400 of 400  1 to 400  0 of 200, 0.5401
Tile, runs of 1, own beats        10       0.5981  0.6416  0.0209  0.51   257   400 of 400  1 to 400  0 of 200, 0.6105
Tile, runs of 1, own beats        20       0.6194  0.6639  0.0221  0.53   85    400 of 400  1 to 400  0 of 200, 0.6184
Tile, runs of 1, own beats        30       0.5486  0.6047  0.0186  0.49   230   400 of 400  1 to 400  0 of 200, 0.5598
Tile, runs of 1, own beats        37       0.5086  0.5391  0.0121  0.46   91    400 of 400  1 to 400  0 of 200, 0.5141
Tile, runs of 2, packed           10       1.0000  1.0000  0.0000  1.00   1     0 of 400    1 to 400  0 of 200, 1.0000
Tile, runs of 2, packed           20       1.0000  1.0000  0.0000  1.00   1     0 of 400    1 to 400  0 of 200, 1.0000
Tile, runs of 2, packed           30       0.9987  1.0000  0.0001  0.99   58    0 of 400    1 to 400  0 of 200, 1.0000
Tile, runs of 2, packed           37       0.9859  0.9978  0.0025  0.97   187   0 of 400    1 to 400  0 of 200, 0.9871
Tile, runs of 2, own beats        10       0.9974  1.0000  0.0002  0.99   23    0 of 400    1 to 400  0 of 200, 0.9987
Tile, runs of 2, own beats        20       1.0000  1.0000  0.0000  1.00   1     0 of 400    1 to 400  0 of 200, 1.0000
Tile, runs of 2, own beats        30       0.9961  0.9999  0.0004  0.99   76    0 of 400    1 to 400  0 of 200, 0.9974
Tile, runs of 2, own beats        37       0.9588  0.9902  0.0084  0.93   31    53 of 400   1 to 400  0 of 200, 0.9552
Tile, run of 24 rotating          10       0.9513  0.9832  0.0117  0.91   79    300 of 400  1 to 400  0 of 200, 0.9560
Tile, run of 24 rotating          20       0.8578  0.8916  0.0138  0.80   155   400 of 400  1 to 400  0 of 200, 0.8597
Tile, run of 24 rotating          30       0.7584  0.7860  0.0107  0.72   90    400 of 400  1 to 400  0 of 200, 0.7564
Tile, run of 24 rotating          37       0.6923  0.7201  0.0079  0.66   310   400 of 400  1 to 400  0 of 200, 0.6853
Tile, heavy runs of 24            10       1.0000  1.0000  0.0000  1.00   1     0 of 800    1 to 400  0 of 400, 1.0000
Tile, heavy runs of 24            20       0.9575  0.9945  0.0053  0.94   22    79 of 800   1 to 400  0 of 400, 0.9648
Tile, heavy runs of 24            30       0.8179  0.8515  0.0119  0.78   174   800 of 800  1 to 400  0 of 400, 0.8133
Tile, heavy runs of 28            10       1.0000  1.0000  0.0000  1.00   1     0 of 800    1 to 400  0 of 400, 1.0000
Tile, heavy runs of 28            20       0.9990  1.0000  0.0000  0.99   319   0 of 800    1 to 400  0 of 400, 1.0000
Tile, heavy runs of 28            30       0.8887  0.9347  0.0128  0.85   22    800 of 800  1 to 400  0 of 400, 0.8950
Tile, heavy runs of 32            10       1.0000  1.0000  0.0000  1.00   1     0 of 800    1 to 400  0 of 400, 1.0000
Tile, heavy runs of 32            20       1.0000  1.0000  0.0000  1.00   1     0 of 800    1 to 400  0 of 400, 1.0000
Tile, heavy runs of 32            30       0.9547  0.9931  0.0060  0.93   174   169 of 800  1 to 400  0 of 400, 0.9618
Tile, heavy runs of 33            10       1.0000  1.0000  0.0000  1.00   1     0 of 800    1 to 400  0 of 400, 1.0000
Tile, heavy runs of 33            20       1.0000  1.0000  0.0000  1.00   1     0 of 800    1 to 400  0 of 400, 1.0000
Tile, heavy runs of 33            30       0.9873  0.9987  0.0019  0.98   361   8 of 800    1 to 400  0 of 400, 0.9825
Tile, heavy runs of 36            10       1.0000  1.0000  0.0000  1.00   1     0 of 800    1 to 400  0 of 400, 1.0000
Tile, heavy runs of 36            20       1.0000  1.0000  0.0000  1.00   1     0 of 800    1 to 400  0 of 400, 1.0000
Tile, heavy runs of 36            30       0.9876  0.9998  0.0015  0.98   386   10 of 800   1 to 400  0 of 400, 0.9885
Tile, heavy runs of 39            10       1.0000  1.0000  0.0000  1.00   1     0 of 800    1 to 400  0 of 400, 1.0000
Tile, heavy runs of 39            20       1.0000  1.0000  0.0000  1.00   1     0 of 800    1 to 400  0 of 400, 1.0000
Tile, heavy runs of 39            30       1.0000  1.0000  0.0000  1.00   1     0 of 800    1 to 400  0 of 400, 1.0000
Tile, 64 empty in the middle      10       1.0000  1.0000  0.0000  1.00   1     0 of 400    1 to 400  0 of 200, 1.0000
Tile, 64 empty in the middle      20       1.0000  1.0000  0.0000  1.00   1     0 of 400    1 to 400  0 of 200, 1.0000
Tile, 64 empty in the middle      30       1.0000  1.0000  0.0000  1.00   1     0 of 400    1 to 400  0 of 200, 1.0000
Tile, 64 empty in the middle      37       1.0000  1.0000  0.0000  1.00   1     0 of 400    1 to 400  0 of 200, 1.0000
Tile, 100 empty in the middle     10       1.0000  1.0000  0.0000  1.00   1     0 of 400    1 to 400  0 of 200, 1.0000
Tile, 100 empty in the middle     20       1.0000  1.0000  0.0000  1.00   1     0 of 400    1 to 400  0 of 200, 1.0000
Tile, 100 empty in the middle     30       0.9991  1.0000  0.0000  0.99   105   0 of 400    1 to 400  0 of 200, 0.9991
Tile, 100 empty in the middle     37       0.9965  0.9996  0.0007  0.99   309   0 of 400    1 to 400  0 of 200, 0.9914
Tile, heavy 24 on way 6, light 1  20       0.9684  0.9825  0.0059  0.94   88    94 of 100   1 to 100  0 of 50, 0.9693
Tile, one way, runs of 12         10       1.0000  1.0000  0.0000  1.00   1     0 of 1200   1 to 600  0 of 600, 1.0000
Tile, one way, runs of 12         20       1.0000  1.0000  0.0000  1.00   1     0 of 1200   1 to 600  0 of 600, 1.0000
Tile, one way, runs of 12         30       0.9846  1.0000  0.0006  0.98   250   2 of 1200   1 to 600  0 of 600, 0.9846
Tile, one way, runs of 12         37       0.9600  0.9952  0.0066  0.94   401   51 of 1200  1 to 600  0 of 600, 0.9697
Tile, one way, runs of 24         10       1.0000  1.0000  0.0000  1.00   1     0 of 1200   1 to 600  0 of 600, 1.0000
Tile, one way, runs of 24         20       1.0000  1.0000  0.0000  1.00   1     0 of 1200   1 to 600  0 of 600, 1.0000
Tile, one way, runs of 24         30       1.0000  1.0000  0.0000  1.00   1     0 of 1200   1 to 600  0 of 600, 1.0000
Tile, one way, runs of 24         37       0.9846  0.9939  0.0030  0.97   8     0 of 1200   1 to 600  0 of 600, 0.9846
Tile, one way, runs of 40         10       1.0000  1.0000  0.0000  1.00   1     0 of 1200   1 to 600  0 of 600, 1.0000
Tile, one way, runs of 40         20       1.0000  1.0000  0.0000  1.00   1     0 of 1200   1 to 600  0 of 600, 1.0000
Tile, one way, runs of 40         30       1.0000  1.0000  0.0000  1.00   1     0 of 1200   1 to 600  0 of 600, 1.0000
Tile, one way, runs of 40         37       0.9969  0.9969  0.0000  0.99   1     0 of 1200   1 to 600  0 of 600, 0.9969
Tile, one way, runs of 150        30       0.9992  0.9992  0.0000  0.99   1     0 of 1200   1 to 600  0 of 600, 0.9992
Tile, one way, runs of 150        37       0.9959  0.9963  0.0000  0.99   91    0 of 1200   1 to 600  0 of 600, 0.9963
Tile, 64 empty behind 1 short     20       0.9296  0.9421  0.0036  0.91   90    600 of 600  1 to 600  0 of 300, 0.9275
Tile, 64 empty behind 1 short     30       0.9077  0.9227  0.0041  0.89   321   600 of 600  1 to 600  0 of 300, 0.9122
Tile, 64 empty behind 1 short     37       0.8945  0.9084  0.0043  0.88   26    600 of 600  1 to 600  0 of 300, 0.8970
Tile, 64 empty behind 2 short     20       0.9362  0.9479  0.0037  0.92   213   600 of 600  1 to 600  0 of 300, 0.9395
Tile, 64 empty behind 2 short     30       0.9085  0.9272  0.0038  0.89   208   600 of 600  1 to 600  0 of 300, 0.9176
Tile, 64 empty behind 2 short     37       0.8977  0.9137  0.0043  0.88   84    600 of 600  1 to 600  0 of 300, 0.8997
Tile, 100 empty behind 1 short    20       0.8876  0.9067  0.0049  0.87   302   600 of 600  1 to 600  0 of 300, 0.8924
Tile, 100 empty behind 1 short    30       0.8603  0.8789  0.0054  0.84   39    600 of 600  1 to 600  0 of 300, 0.8620
Tile, 100 empty behind 1 short    37       0.8334  0.8598  0.0062  0.81   270   600 of 600  1 to 600  0 of 300, 0.8383
Tile, 100 empty behind 2 short    20       0.8970  0.9115  0.0045  0.88   257   600 of 600  1 to 600  0 of 300, 0.8997
Tile, 100 empty behind 2 short    30       0.8639  0.8823  0.0054  0.84   588   600 of 600  1 to 600  0 of 300, 0.8673
Tile, 100 empty behind 2 short    37       0.8446  0.8631  0.0059  0.82   132   600 of 600  1 to 600  0 of 300, 0.8416
================================  =======  ======  ======  ======  =====  ====  ==========  ========  ============================

The tables outside the listed kinds that fell below their bar in a draw
are listed in the following table, also written by the script.

=======================================================  =====  ======  ====  =========
Other table                                              Bar    Lowest  Seed  Below bar
=======================================================  =====  ======  ====  =========
heavy way lat=37 heavy=way11 reader=B length=12 light=0  0.980  0.9796  5     4 of 100
heavy way lat=37 heavy=way3 reader=A length=12 light=0   0.980  0.9697  29    5 of 100
short skew lat=30 heavy=way3 length=48 position=middle   0.990  0.9890  60    1 of 100
=======================================================  =====  ======  ====  =========
