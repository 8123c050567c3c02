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
table of its kind meets. On the RTL of commit db07a3a, whose readers let a
data request more than three groups ahead yield to the other ways' near
ones while fewer than half of the beats are free, every table of those
kinds was drawn in the tile testbench with many seeds. Section 3 gives,
for each kind and read latency, the lowest rate, the mean, the standard
deviation (spread) and the floor. The floor lies six standard deviations
below the mean and at least three below the lowest draw, rounded down to
0.01. With a six-deviation margin a normal spread of rates would put a
table below its floor in about one draw in a billion, but the rates are
not normal at their tails, since every table loses whole cycles. No seed
was held out.

Against the floors of the RTL of commit e31acaf, drawn with the same seeds,
four floors fall by 0.01: runs of one packed at 10 cycles (0.85 to 0.84),
runs of two on their own beats at 37 cycles (0.93 to 0.92), heavy runs of
24 at 20 cycles (0.94 to 0.93) and heavy runs of 28 at 30 cycles (0.85 to
0.84). In each of them the lowest draw lies above the earlier floor, and
the rates of the same seeds moved both ways: of the 1,200 tables of heavy
runs of 24 at 20 cycles 84 fell by more than 0.01 and 74 rose by more
than 0.01, and the mean fell by 0.0006, with 154 tables below the bar
against 126. Four floors rise by 0.01: runs of one on their own beats at
30 and 37 cycles, the rotating run at 37 cycles and 64 groups behind two
short groups at 30 cycles.

The tables of 100 groups empty on every way in the middle of 106, behind
three groups of runs that overlap in part (``+test=middle_stretch``), miss
at 37 cycles in 40 of 600 draws, with a floor of 0.94. No table outside
the listed kinds fell below its bar in any draw, the MERGE-rate run's
heavy runs of 48 with repeated keys included.

2. Runs
=======

The tile testbench was built once in Verilator from the design and bench
files of design.json, on the tree of commit 1bf5bf1, whose RTL is that of
commit db07a3a, with the following command.

::

   verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
     --top-module abacot_tb -Mdir build/figs/tile -o abacot_tb -f build/figs/tile.f

Each set of seeds was run by ``scripts/listed_miss_figures.py run`` with
five runs at once, for example::

   python3 scripts/listed_miss_figures.py run one_way --seeds 1-900 --logs build/figs/logs \
     --tile build/figs/tile/abacot_tb --jobs 5

The runs, their plusargs (besides ``+seed=N``) and the seeds are listed in
the following table.

==============  ===========================================  ==========
Run             Plusargs                                     Seeds
==============  ===========================================  ==========
tables          +test=merge_tables +timeout_us=500           1 to 600
merge_rate      +test=merge_rate +timeout_us=500             1 to 150
one_way         +test=one_way +timeout_us=500                1 to 900
stretch_heads   +test=stretch_heads +timeout_us=500          1 to 900
middle_stretch  +test=middle_stretch +timeout_us=500         1 to 60
==============  ===========================================  ==========

Every run also takes ``+period_ns=1.25``. The middle_stretch run holds ten
tables a seed, so its 60 seeds give 600 tables. The table of section 3 was
then written by::

   python3 scripts/listed_miss_figures.py table --logs build/figs/logs \
     --set tables 1-600 --set merge_rate 1-150 --set one_way 1-900 --set stretch_heads 1-900 \
     --set middle_stretch 1-60

The script refuses a log that is cut short, that holds an error other than
a rate miss, or whose rate lines are not the run's full count. The
comparison with the floors of commit e31acaf in section 1 read the logs of
that record's draws, kept outside the repository, beside these. The merge
unit testbench was not drawn for this record. Its tables of the same kinds
are listed by counts in signoff/pending.

3. Figures
==========

Each rate is held to the bar of its latency, 0.99 up to 30 cycles and 0.98
at 37, and runs of one on their own beats to 0.792. Below bar counts the
drawn tables, two a draw where a kind runs on two ways and ten a draw of
the middle_stretch run. The seed column names the first draw that gave the
lowest rate. The last column is empty, since no seed was held out.

The following table was written by scripts/listed_miss_figures.py.

=======================================================  =======  ======  ======  ======  =====  ====  ============  ========  ============================
Kind                                                     Latency  Lowest  Mean    Spread  Floor  Seed  Below bar     Seeds     Held out below floor, lowest
=======================================================  =======  ======  ======  ======  =====  ====  ============  ========  ============================
Tile, runs of 1, packed                                  10       0.9014  0.9557  0.0179  0.84   66    597 of 600    1 to 600  -
Tile, runs of 1, packed                                  20       0.7604  0.8102  0.0203  0.68   599   600 of 600    1 to 600  -
Tile, runs of 1, packed                                  30       0.6164  0.6474  0.0110  0.58   196   600 of 600    1 to 600  -
Tile, runs of 1, packed                                  37       0.5386  0.5597  0.0075  0.51   95    600 of 600    1 to 600  -
Tile, runs of 1, own beats                               10       0.5981  0.6433  0.0214  0.51   54    600 of 600    1 to 600  -
Tile, runs of 1, own beats                               20       0.6144  0.6640  0.0220  0.53   333   600 of 600    1 to 600  -
Tile, runs of 1, own beats                               30       0.5486  0.6041  0.0183  0.49   111   600 of 600    1 to 600  -
Tile, runs of 1, own beats                               37       0.5039  0.5397  0.0112  0.47   134   600 of 600    1 to 600  -
Tile, runs of 2, packed                                  10       1.0000  1.0000  0.0000  1.00   1     0 of 600      1 to 600  -
Tile, runs of 2, packed                                  20       1.0000  1.0000  0.0000  1.00   1     0 of 600      1 to 600  -
Tile, runs of 2, packed                                  30       1.0000  1.0000  0.0000  1.00   1     0 of 600      1 to 600  -
Tile, runs of 2, packed                                  37       0.9834  0.9978  0.0025  0.97   3     0 of 600      1 to 600  -
Tile, runs of 2, own beats                               10       0.9987  1.0000  0.0001  0.99   16    0 of 600      1 to 600  -
Tile, runs of 2, own beats                               20       1.0000  1.0000  0.0000  1.00   1     0 of 600      1 to 600  -
Tile, runs of 2, own beats                               30       0.9961  0.9999  0.0003  0.99   162   0 of 600      1 to 600  -
Tile, runs of 2, own beats                               37       0.9540  0.9905  0.0088  0.92   28    99 of 600     1 to 600  -
Tile, run of 24 rotating                                 10       0.9505  0.9841  0.0112  0.91   553   443 of 600    1 to 600  -
Tile, run of 24 rotating                                 20       0.8521  0.8919  0.0146  0.80   531   600 of 600    1 to 600  -
Tile, run of 24 rotating                                 30       0.7564  0.7851  0.0112  0.71   518   600 of 600    1 to 600  -
Tile, run of 24 rotating                                 37       0.6944  0.7205  0.0075  0.67   406   600 of 600    1 to 600  -
Tile, heavy runs of 24                                   10       1.0000  1.0000  0.0000  1.00   1     0 of 1200     1 to 600  -
Tile, heavy runs of 24                                   20       0.9539  0.9939  0.0057  0.93   320   154 of 1200   1 to 600  -
Tile, heavy runs of 24                                   30       0.8114  0.8516  0.0120  0.77   239   1200 of 1200  1 to 600  -
Tile, heavy runs of 28                                   10       1.0000  1.0000  0.0000  1.00   1     0 of 1200     1 to 600  -
Tile, heavy runs of 28                                   20       1.0000  1.0000  0.0000  1.00   1     0 of 1200     1 to 600  -
Tile, heavy runs of 28                                   30       0.8871  0.9343  0.0132  0.84   312   1200 of 1200  1 to 600  -
Tile, heavy runs of 32                                   10       1.0000  1.0000  0.0000  1.00   1     0 of 1200     1 to 600  -
Tile, heavy runs of 32                                   20       1.0000  1.0000  0.0000  1.00   1     0 of 1200     1 to 600  -
Tile, heavy runs of 32                                   30       0.9547  0.9930  0.0058  0.93   347   238 of 1200   1 to 600  -
Tile, heavy runs of 33                                   10       1.0000  1.0000  0.0000  1.00   1     0 of 1200     1 to 600  -
Tile, heavy runs of 33                                   20       1.0000  1.0000  0.0000  1.00   1     0 of 1200     1 to 600  -
Tile, heavy runs of 33                                   30       0.9825  0.9987  0.0020  0.97   353   8 of 1200     1 to 600  -
Tile, heavy runs of 36                                   10       1.0000  1.0000  0.0000  1.00   1     0 of 1200     1 to 600  -
Tile, heavy runs of 36                                   20       0.9990  1.0000  0.0000  0.99   244   0 of 1200     1 to 600  -
Tile, heavy runs of 36                                   30       0.9876  0.9997  0.0016  0.98   544   16 of 1200    1 to 600  -
Tile, heavy runs of 39                                   10       1.0000  1.0000  0.0000  1.00   1     0 of 1200     1 to 600  -
Tile, heavy runs of 39                                   20       1.0000  1.0000  0.0000  1.00   1     0 of 1200     1 to 600  -
Tile, heavy runs of 39                                   30       1.0000  1.0000  0.0000  1.00   1     0 of 1200     1 to 600  -
Tile, 64 empty in the middle                             10       1.0000  1.0000  0.0000  1.00   1     0 of 600      1 to 600  -
Tile, 64 empty in the middle                             20       1.0000  1.0000  0.0000  1.00   1     0 of 600      1 to 600  -
Tile, 64 empty in the middle                             30       1.0000  1.0000  0.0000  1.00   1     0 of 600      1 to 600  -
Tile, 64 empty in the middle                             37       1.0000  1.0000  0.0000  1.00   1     0 of 600      1 to 600  -
Tile, 100 empty in the middle                            10       1.0000  1.0000  0.0000  1.00   1     0 of 600      1 to 600  -
Tile, 100 empty in the middle                            20       1.0000  1.0000  0.0000  1.00   1     0 of 600      1 to 600  -
Tile, 100 empty in the middle                            30       1.0000  1.0000  0.0000  1.00   1     0 of 600      1 to 600  -
Tile, 100 empty in the middle                            37       0.9956  0.9996  0.0007  0.99   214   0 of 600      1 to 600  -
Tile, heavy 24 on way 6, light 1                         20       0.9614  0.9828  0.0057  0.94   83    136 of 150    1 to 150  -
Tile, one way, runs of 12                                10       1.0000  1.0000  0.0000  1.00   1     0 of 1800     1 to 900  -
Tile, one way, runs of 12                                20       1.0000  1.0000  0.0000  1.00   1     0 of 1800     1 to 900  -
Tile, one way, runs of 12                                30       1.0000  1.0000  0.0000  1.00   1     0 of 1800     1 to 900  -
Tile, one way, runs of 12                                37       0.9948  1.0000  0.0003  0.99   412   0 of 1800     1 to 900  -
Tile, one way, runs of 24                                10       1.0000  1.0000  0.0000  1.00   1     0 of 1800     1 to 900  -
Tile, one way, runs of 24                                20       1.0000  1.0000  0.0000  1.00   1     0 of 1800     1 to 900  -
Tile, one way, runs of 24                                30       1.0000  1.0000  0.0000  1.00   1     0 of 1800     1 to 900  -
Tile, one way, runs of 24                                37       0.9846  0.9937  0.0034  0.97   154   0 of 1800     1 to 900  -
Tile, one way, runs of 40                                10       1.0000  1.0000  0.0000  1.00   1     0 of 1800     1 to 900  -
Tile, one way, runs of 40                                20       1.0000  1.0000  0.0000  1.00   1     0 of 1800     1 to 900  -
Tile, one way, runs of 40                                30       1.0000  1.0000  0.0000  1.00   1     0 of 1800     1 to 900  -
Tile, one way, runs of 40                                37       0.9969  0.9969  0.0000  0.99   1     0 of 1800     1 to 900  -
Tile, one way, runs of 150                               30       0.9992  0.9992  0.0000  0.99   1     0 of 1800     1 to 900  -
Tile, one way, runs of 150                               37       0.9959  0.9963  0.0000  0.99   466   0 of 1800     1 to 900  -
Tile, 100 empty in the middle, runs overlapping in part  37       0.9579  0.9910  0.0057  0.94   6     40 of 600     1 to 60   -
Tile, 64 empty behind 1 short                            20       0.9275  0.9421  0.0034  0.91   900   900 of 900    1 to 900  -
Tile, 64 empty behind 1 short                            30       0.9097  0.9226  0.0039  0.89   476   900 of 900    1 to 900  -
Tile, 64 empty behind 1 short                            37       0.8958  0.9086  0.0043  0.88   66    900 of 900    1 to 900  -
Tile, 64 empty behind 2 short                            20       0.9362  0.9478  0.0036  0.92   213   900 of 900    1 to 900  -
Tile, 64 empty behind 2 short                            30       0.9166  0.9274  0.0037  0.90   844   900 of 900    1 to 900  -
Tile, 64 empty behind 2 short                            37       0.9014  0.9135  0.0042  0.88   223   900 of 900    1 to 900  -
Tile, 100 empty behind 1 short                           20       0.8911  0.9066  0.0047  0.87   369   900 of 900    1 to 900  -
Tile, 100 empty behind 1 short                           30       0.8582  0.8790  0.0051  0.84   196   900 of 900    1 to 900  -
Tile, 100 empty behind 1 short                           37       0.8334  0.8600  0.0060  0.81   270   900 of 900    1 to 900  -
Tile, 100 empty behind 2 short                           20       0.8969  0.9115  0.0045  0.88   619   900 of 900    1 to 900  -
Tile, 100 empty behind 2 short                           30       0.8624  0.8826  0.0054  0.84   17    900 of 900    1 to 900  -
Tile, 100 empty behind 2 short                           37       0.8402  0.8633  0.0061  0.82   879   900 of 900    1 to 900  -
=======================================================  =======  ======  ======  ======  =====  ====  ============  ========  ============================

The tables outside the listed kinds that fell below their bar in a draw
would be listed by the script in a second table. It printed none.
