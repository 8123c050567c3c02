..
   ============================================================================
   listed_miss_figures.rst
   Lowest rates of the listed MERGE misses over drawn tables
   ============================================================================

==================================================
Run record: figures of the listed MERGE misses
==================================================

1. Result
=========

The figures that the specification (section 13), the README's status and
the sign-off's open items give for the listed MERGE misses are rates of
single tables drawn with seed 1, several of them on older RTL. On the RTL
of commit fdf50e3 every table of those kinds was drawn again with many
seeds in the tile testbench and in the merge unit testbench, and section 3
gives, for each kind and read latency, the lowest rate that any draw gave.
Every drawn table meets that figure.

In the tile testbench the lowest draws lie below the documented figures
for runs of one on their own beats (0.4917 at 37 cycles against 0.5059),
runs of two (0.9231 on own beats at 37 cycles against 0.9389), heavy runs
of 24 to 33 at 30 cycles (0.7955 against 0.7986, and 0.8704 for runs of 28
against 0.9201), the tables of one way alone (runs of 12 down to 0.5333,
runs of 24 on way 11 at 37 cycles 0.9253 against 0.9505) and the heavy
runs of 24 on way 6 with one element on every other way at 20 cycles
(0.9532 against 0.9885). The merge unit testbench gives the same picture,
and its stretches of 100 groups behind two short groups reach 0.8326 at 37
cycles against 0.8504. In the tile, runs of one packed stay above their
figures, and the run of 24 rotating over the ways merges far faster than
documented (0.6927 at worst at 37 cycles against 0.4535).

Five tile tables that the listing does not name fall below their bar in
some draws: heavy runs of 24 at 20 cycles (347 of 600 draws, 0.9495),
heavy runs of 36 at 30 cycles (14 of 600, 0.9682), runs of two on their
own beats at 20 cycles (4 of 300, 0.9783), the stretch of 100 groups in
the middle at 37 cycles (25 of 300, 0.9488) and runs of 24 on way 3 alone
at 37 cycles (155 of 300, 0.9771), which is on reader A.

The lowest rate of a kind still falls as draws are added. Heavy runs of 24
at 30 cycles gave 0.8017 over the tile's seeds 1 to 100 and 0.7955 over
seeds 1 to 200, and runs of two on their own beats at 37 cycles 0.9332 and
0.9253. The figures are therefore the lowest of these draws and not
bounds. The bounds that the specification derives are ceilings of the
rate, not floors (section 4).

2. Runs
=======

Both testbenches were built once in Verilator from the files of commit
fdf50e3 with the following commands, the tile testbench from the design
and bench files of design.json.

::

   verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 3 \
     --top-module abacot_tb -Mdir build/figs/tile -o abacot_tb -f build/figs/tile.f
   verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -j 2 --top-module merge_tb \
     -Itb/unit/mreader -Mdir build/figs/merge -o merge_tb <the merge target's sources of tb/unit/mreader/Makefile>

Each run was started by ``scripts/listed_miss_figures.py run`` over a range
of seeds, with at most five runs at once, for example::

   python3 scripts/listed_miss_figures.py run tables --seeds 1-200 --logs build/figs/logs \
     --tile build/figs/tile/abacot_tb --jobs 3
   python3 scripts/listed_miss_figures.py run stretches --seeds 1-200 --logs build/figs/logs \
     --merge build/figs/merge/merge_tb --jobs 2

The runs, their plusargs (besides ``+seed=N``), their seeds and the time
of one run are listed in the following table.

==========  ====================================================  ========  ===========
Run         Plusargs                                              Seeds     One run
==========  ====================================================  ========  ===========
tables      +test=merge_tables +timeout_us=500 +period_ns=1.25    1 to 200  5 s
kinds       +test=kinds +then=merge_tables, as tables             1 to 100  7.5 s
merge_rate  +test=merge_rate +timeout_us=500 +period_ns=1.25      1 to 200  7 s
fp32        +test=fp32 +then=merge_rate, as merge_rate            1 to 100  9 s
short       +rate_only +rate_set=short                            1 to 200  0.6 s
rotating    +rate_only +rate_set=review +select=rotating          1 to 200  0.2 s
stretches   +rate_only +rate_set=stretches +select=short,         1 to 200  0.7 s
alone       +rate_only +rate_set=alone                            1 to 200  1.4 s
heavy       +rate_only +rate_set=heavy                            1 to 200  1.6 s
==========  ====================================================  ========  ===========

The first four runs are of the tile testbench and the others of the merge
unit testbench, which also gets ``+verilator+error+limit+10000`` because
each rate miss is an error there. The kinds and fp32 runs draw the tables
of the merge_tables and merge_rate tests at the points of the random
streams where the sign-off's bench check draws them, so seed 1 of these
runs gives the tables of the sign-off, which leaves +seed at 1. Their draws are counted together
with those of the tests run alone. The merge unit testbench's tables of one
way alone with runs of 24 or more give the same rate in every draw,
because their lengths and places are fixed and the keys of a single way do
not change the merge order. The tile lays the same tables at drawn
addresses, and there they vary.

The table of section 3 was then written by::

   python3 scripts/listed_miss_figures.py table --logs build/figs/logs \
     --set tables 1-200 --set kinds 1-100 --set merge_rate 1-200 --set fp32 1-100 \
     --set short 1-200 --set rotating 1-200 --set stretches 1-200 --set alone 1-200 --set heavy 1-200

3. Figures
==========

Each rate is held to the bar of its latency, 0.99 up to 30 cycles and 0.98
at 37, and runs of one on their own beats to 0.792. The documented figures
are those of the specification (sections 13, 13.2, 13.3, 13.4, 13.7 and
13.8) and, for the tile's tables of one way alone, of the testbench README.
For the tile's short runs the specification gives the lower of the two
layouts. The seed column names the first draw that gave the lowest rate,
with its run where it is not the kind's first run.

The following table was written by scripts/listed_miss_figures.py.

=================================  =======  ================  ======  ======  ========  ============  ========================
Kind                               Latency  Documented        Lowest  Mean    Seed      Below bar     Seeds
=================================  =======  ================  ======  ======  ========  ============  ========================
Tile, runs of 1, packed            10       0.6667            0.8477  0.8717  kinds 92  300 of 300    1 to 200, kinds 1 to 100
Tile, runs of 1, packed            20       0.6833            0.7232  0.7533  95        300 of 300    1 to 200, kinds 1 to 100
Tile, runs of 1, packed            30       0.5639            0.5908  0.6226  58        300 of 300    1 to 200, kinds 1 to 100
Tile, runs of 1, packed            37       0.5059            0.5127  0.5330  49        300 of 300    1 to 200, kinds 1 to 100
Tile, runs of 1, own beats         10       0.6667            0.5836  0.6264  17        300 of 300    1 to 200, kinds 1 to 100
Tile, runs of 1, own beats         20       0.6833            0.5818  0.6457  151       300 of 300    1 to 200, kinds 1 to 100
Tile, runs of 1, own beats         30       0.5639            0.5217  0.5725  kinds 19  300 of 300    1 to 200, kinds 1 to 100
Tile, runs of 1, own beats         37       0.5059            0.4917  0.5154  109       300 of 300    1 to 200, kinds 1 to 100
Tile, runs of 2, packed            10       1.0000            0.9987  1.0000  kinds 44  0 of 300      1 to 200, kinds 1 to 100
Tile, runs of 2, packed            20       1.0000            0.9987  0.9999  kinds 3   0 of 300      1 to 200, kinds 1 to 100
Tile, runs of 2, packed            30       0.9783            0.9734  0.9823  kinds 78  298 of 300    1 to 200, kinds 1 to 100
Tile, runs of 2, packed            37       0.9389            0.9320  0.9477  kinds 19  300 of 300    1 to 200, kinds 1 to 100
Tile, runs of 2, own beats         10       1.0000            0.9948  0.9998  28        0 of 300      1 to 200, kinds 1 to 100
Tile, runs of 2, own beats         20       1.0000            0.9783  0.9994  kinds 88  4 of 300      1 to 200, kinds 1 to 100
Tile, runs of 2, own beats         30       0.9783            0.9734  0.9821  28        298 of 300    1 to 200, kinds 1 to 100
Tile, runs of 2, own beats         37       0.9389            0.9231  0.9443  kinds 68  300 of 300    1 to 200, kinds 1 to 100
Tile, run of 24 rotating           10       0.8403            0.9544  0.9821  kinds 89  230 of 300    1 to 200, kinds 1 to 100
Tile, run of 24 rotating           20       0.6931            0.8527  0.8842  kinds 93  300 of 300    1 to 200, kinds 1 to 100
Tile, run of 24 rotating           30       0.5460            0.7544  0.7773  kinds 64  300 of 300    1 to 200, kinds 1 to 100
Tile, run of 24 rotating           37       0.4535            0.6927  0.7167  104       300 of 300    1 to 200, kinds 1 to 100
Tile, heavy runs of 24             10       1.0000            0.9980  1.0000  12        0 of 600      1 to 200, kinds 1 to 100
Tile, heavy runs of 24             20       0.9902            0.9495  0.9860  12        347 of 600    1 to 200, kinds 1 to 100
Tile, heavy runs of 24             30       0.7986            0.7955  0.8330  kinds 24  600 of 600    1 to 200, kinds 1 to 100
Tile, heavy runs of 28             10       1.0000            0.9990  1.0000  kinds 27  0 of 600      1 to 200, kinds 1 to 100
Tile, heavy runs of 28             20       1.0000            0.9961  0.9999  13        0 of 600      1 to 200, kinds 1 to 100
Tile, heavy runs of 28             30       0.9201            0.8704  0.9192  127       600 of 600    1 to 200, kinds 1 to 100
Tile, heavy runs of 32             10       1.0000            0.9990  1.0000  kinds 50  0 of 600      1 to 200, kinds 1 to 100
Tile, heavy runs of 32             20       1.0000            0.9990  1.0000  kinds 28  0 of 600      1 to 200, kinds 1 to 100
Tile, heavy runs of 32             30       0.9201            0.9390  0.9873  25        297 of 600    1 to 200, kinds 1 to 100
Tile, heavy runs of 33             10       1.0000            1.0000  1.0000  kinds 1   0 of 600      1 to 200, kinds 1 to 100
Tile, heavy runs of 33             20       1.0000            0.9912  1.0000  kinds 23  0 of 600      1 to 200, kinds 1 to 100
Tile, heavy runs of 33             30       0.9806            0.9647  0.9951  kinds 32  86 of 600     1 to 200, kinds 1 to 100
Tile, heavy runs of 36             10       1.0000            1.0000  1.0000  kinds 1   0 of 600      1 to 200, kinds 1 to 100
Tile, heavy runs of 36             20       1.0000            0.9961  1.0000  119       0 of 600      1 to 200, kinds 1 to 100
Tile, heavy runs of 36             30       0.9806            0.9682  0.9994  115       14 of 600     1 to 200, kinds 1 to 100
Tile, heavy runs of 39             10       1.0000            1.0000  1.0000  kinds 1   0 of 600      1 to 200, kinds 1 to 100
Tile, heavy runs of 39             20       1.0000            0.9990  1.0000  15        0 of 600      1 to 200, kinds 1 to 100
Tile, heavy runs of 39             30       0.9806            0.9980  0.9999  29        0 of 600      1 to 200, kinds 1 to 100
Tile, alone, runs of 12            10       0.6421 to 0.9143  0.8000  0.8949  fp32 18   600 of 600    1 to 200, fp32 1 to 100
Tile, alone, runs of 12            20       0.6421 to 0.9143  0.7033  0.8176  fp32 56   600 of 600    1 to 200, fp32 1 to 100
Tile, alone, runs of 12            30       0.6421 to 0.9143  0.5944  0.6957  31        600 of 600    1 to 200, fp32 1 to 100
Tile, alone, runs of 12            37       0.6421 to 0.9143  0.5333  0.6263  fp32 53   600 of 600    1 to 200, fp32 1 to 100
Tile, alone, runs of 24 on way 11  10       -                 1.0000  1.0000  fp32 1    0 of 300      1 to 200, fp32 1 to 100
Tile, alone, runs of 24 on way 11  20       -                 1.0000  1.0000  fp32 1    0 of 300      1 to 200, fp32 1 to 100
Tile, alone, runs of 24 on way 11  30       -                 0.9796  0.9889  fp32 9    220 of 300    1 to 200, fp32 1 to 100
Tile, alone, runs of 24 on way 11  37       0.9505            0.9253  0.9447  fp32 4    264 of 300    1 to 200, fp32 1 to 100
Tile, heavy 24 on way 6, light 1   20       0.9885            0.9532  0.9779  fp32 48   298 of 300    1 to 200, fp32 1 to 100
Unit, runs of 1, packed            10       0.8868            0.8727  0.8859  98        200 of 200    1 to 200
Unit, runs of 1, packed            20       0.7665            0.7300  0.7465  60        200 of 200    1 to 200
Unit, runs of 1, packed            30       0.6164            0.6047  0.6179  86        200 of 200    1 to 200
Unit, runs of 1, packed            37       0.5386            0.5210  0.5329  157       200 of 200    1 to 200
Unit, runs of 1, own beats         10       0.7085            0.6038  0.6625  13        200 of 200    1 to 200
Unit, runs of 1, own beats         20       0.6347            0.5917  0.6288  119       200 of 200    1 to 200
Unit, runs of 1, own beats         30       0.5486            0.5203  0.5499  132       200 of 200    1 to 200
Unit, runs of 1, own beats         37       0.4974            0.4855  0.4982  107       200 of 200    1 to 200
Unit, runs of 2, packed            10       1.0000            1.0000  1.0000  1         0 of 200      1 to 200
Unit, runs of 2, packed            20       1.0000            1.0000  1.0000  1         0 of 200      1 to 200
Unit, runs of 2, packed            30       0.9948            0.9834  0.9914  166       63 of 200     1 to 200
Unit, runs of 2, packed            37       0.9612            0.9517  0.9618  68        200 of 200    1 to 200
Unit, runs of 2, own beats         10       1.0000            0.9961  0.9999  188       0 of 200      1 to 200
Unit, runs of 2, own beats         20       1.0000            0.9948  0.9993  21        0 of 200      1 to 200
Unit, runs of 2, own beats         30       0.9884            0.9771  0.9846  109       195 of 200    1 to 200
Unit, runs of 2, own beats         37       0.9298            0.9275  0.9405  95        200 of 200    1 to 200
Unit, run of 24 rotating           10       0.8546            0.9648  0.9866  28        132 of 200    1 to 200
Unit, run of 24 rotating           20       -                 0.8688  0.9058  103       200 of 200    1 to 200
Unit, run of 24 rotating           30       0.5378            0.7476  0.7673  65        200 of 200    1 to 200
Unit, run of 24 rotating           37       -                 0.6957  0.7237  24        200 of 200    1 to 200
Unit, 64 empty behind 1 short      20       0.9412            0.9330  0.9417  79        200 of 200    1 to 200
Unit, 64 empty behind 1 short      30       0.9164            0.9116  0.9225  128       200 of 200    1 to 200
Unit, 64 empty behind 1 short      37       0.9047            0.8949  0.9093  60        200 of 200    1 to 200
Unit, 64 empty behind 2 short      20       0.9226            0.9171  0.9276  39        200 of 200    1 to 200
Unit, 64 empty behind 2 short      30       0.9171            0.8942  0.9094  153       200 of 200    1 to 200
Unit, 64 empty behind 2 short      37       0.8979            0.8808  0.8965  185       200 of 200    1 to 200
Unit, 100 empty behind 1 short     20       0.8969            0.8956  0.9085  166       200 of 200    1 to 200
Unit, 100 empty behind 1 short     30       0.8724            0.8658  0.8809  159       200 of 200    1 to 200
Unit, 100 empty behind 1 short     37       0.8559            0.8500  0.8631  59        200 of 200    1 to 200
Unit, 100 empty behind 2 short     20       0.8925            0.8753  0.8926  54        200 of 200    1 to 200
Unit, 100 empty behind 2 short     30       0.8646            0.8499  0.8658  135       200 of 200    1 to 200
Unit, 100 empty behind 2 short     37       0.8504            0.8326  0.8504  27        200 of 200    1 to 200
Unit, alone, runs of 12            10       0.8170            0.8170  0.8701  1         1200 of 1200  1 to 200
Unit, alone, runs of 12            20       0.7273            0.7245  0.7870  21        1200 of 1200  1 to 200
Unit, alone, runs of 12            30       0.6295            0.6154  0.6838  68        1200 of 1200  1 to 200
Unit, alone, runs of 12            37       0.5680            0.5533  0.6162  24        1200 of 1200  1 to 200
Unit, alone, runs of 24, reader B  10       -                 1.0000  1.0000  1         0 of 600      1 to 200
Unit, alone, runs of 24, reader B  20       -                 1.0000  1.0000  1         0 of 600      1 to 200
Unit, alone, runs of 24, reader B  30       0.9846            0.9846  0.9888  1         400 of 600    1 to 200
Unit, alone, runs of 24, reader B  37       0.9275            0.9275  0.9290  1         600 of 600    1 to 200
Unit, heavy 24 on way 6, light 1   20       0.9877            0.9412  0.9838  36        133 of 200    1 to 200
Unit, heavy runs of 24             20       0.9722            0.9135  0.9917  106       345 of 1200   1 to 200
Unit, heavy runs of 24             30       0.8116            0.7910  0.8623  141       1200 of 1200  1 to 200
Unit, heavy runs of 24             37       0.7368            0.6939  0.7660  198       1200 of 1200  1 to 200
Unit, heavy runs of 28             20       1.0000            0.9659  0.9998  86        1 of 1200     1 to 200
Unit, heavy runs of 28             30       0.9017            0.8525  0.9402  83        1200 of 1200  1 to 200
Unit, heavy runs of 28             37       0.7889            0.7704  0.8412  200       1200 of 1200  1 to 200
Unit, heavy runs of 32             20       1.0000            0.9759  0.9999  52        4 of 1200     1 to 200
Unit, heavy runs of 32             30       0.9787            0.9186  0.9921  153       302 of 1200   1 to 200
Unit, heavy runs of 32             37       0.8643            0.8339  0.9107  39        1200 of 1200  1 to 200
Unit, heavy runs of 33             20       1.0000            0.9791  1.0000  62        2 of 1200     1 to 200
Unit, heavy runs of 33             30       0.9805            0.9275  0.9954  2         144 of 1200   1 to 200
Unit, heavy runs of 33             37       0.8991            0.8391  0.9262  43        1200 of 1200  1 to 200
Unit, heavy runs of 36             20       1.0000            0.9843  0.9999  52        5 of 1200     1 to 200
Unit, heavy runs of 36             30       0.9895            0.9678  0.9980  168       58 of 1200    1 to 200
Unit, heavy runs of 36             37       0.9137            0.8899  0.9527  10        1131 of 1200  1 to 200
Unit, heavy runs of 39             20       1.0000            0.9988  1.0000  32        0 of 1200     1 to 200
Unit, heavy runs of 39             30       1.0000            0.9852  0.9997  82        1 of 1200     1 to 200
Unit, heavy runs of 39             37       0.9674            0.9249  0.9730  129       830 of 1200   1 to 200
=================================  =======  ================  ======  ======  ========  ============  ========================

The tables outside the listed kinds that fell below their bar in a draw
are listed in the following table, also written by the script.

======================================================  =====  ======  ========  ==========
Other table                                             Bar    Lowest  Seed      Below bar
======================================================  =====  ======  ========  ==========
long empty lat=37 groups=100 at=middle                  0.980  0.9488  kinds 58  25 of 300
heavy way lat=37 heavy=way3 reader=A length=24 light=0  0.980  0.9771  fp32 4    155 of 300
======================================================  =====  ======  ========  ==========

4. Bounds
=========

Section 13.3 derives three ceilings for runs of one, the two group
records of a reader (2kR/(L + 6)), the sorter's group lead (3kR/(L + 15))
and, on own beats, the 19 beats a group of the group steps (0.63). They
bound the steady state from above and cannot serve as a figure that every
table meets. The highest draws even pass some of them (0.7151 on own
beats at 10 cycles, 0.5639 packed at 37 cycles), because a table of 32
groups is counted from its first element out, after the sweep and the
first records have read ahead (section 13.3). The ceilings at k = 12 and
the lowest rates of the tile's draws are listed in the following table.

=======  ============  =============  =========  ===============  ===================
Latency  2kR/(L + 6)   3kR/(L + 15)   Own beats  Lowest, packed   Lowest, own beats
=======  ============  =============  =========  ===============  ===================
10       1.50          1.44           0.63       0.8477           0.5836
20       0.92          1.03           0.63       0.7232           0.5818
30       0.67          0.80           0.63       0.5908           0.5217
37       0.56          0.69           0.63       0.5127           0.4917
=======  ============  =============  =========  ===============  ===================

For runs of two the same ceilings lie above one element a cycle up to 37
cycles (2kR/(L + 6) is 1.12 at 37), and the heavy tables' bounds of
section 13.7 and the sweep time of section 13.2 are steady-state
estimates, so none of the other kinds has a derived floor.

5. Check of the script
======================

The script stops with exit 1 on a log that has no closing BENCH line, that
lists another number of tables than its run holds, that lists a table twice
or a rate after the closing line, or that holds an error other than a rate
miss, such as a lost element. A log cut to its first 150 lines, a log
with one rate line taken out and a merge unit log with an added error of
a lost element were refused::

   $ head -n 150 build/figs/logs/tables_seed7.log > /tmp/figs_bad/tables_seed7.log
   $ python3 scripts/listed_miss_figures.py table --logs /tmp/figs_bad --set tables 7-7
   listed_miss_figures: /tmp/figs_bad/tables_seed7.log: no closing BENCH line, the log is cut short
   $ grep -v "^MERGE_RATE rotating lat=30" build/figs/logs/tables_seed7.log > /tmp/figs_bad/tables_seed7.log
   $ python3 scripts/listed_miss_figures.py table --logs /tmp/figs_bad --set tables 7-7
   listed_miss_figures: /tmp/figs_bad/tables_seed7.log: 95 rate lines, 96 expected
   $ python3 scripts/listed_miss_figures.py table --logs /tmp/figs_bad --set short 4-4
   listed_miss_figures: /tmp/figs_bad/short_seed4.log: error other than a rate miss: [1] %Error:
   merge_tb.sv:887: short 2 packed at 30: 767 elements out, expected 768

No log of the runs above held an error other than a rate miss.

6. Not run
==========

The stretches behind a short head were run at 20, 30 and 37 cycles only,
because the merge unit testbench has no such table at 10 cycles. The merge
unit testbench's full run and its heavy_long set were not run. Every run
was in Verilator, and none in the simulator. No RTL other than that of
commit fdf50e3 was run, so a later change of the readers, even one meant
for MULTIPLY only, has no figure here. The logs stay in the build folder
and are not committed.
