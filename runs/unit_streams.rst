..
   ============================================================================
   unit_streams.rst
   Unit, reset and scan benches in both simulators
   ============================================================================

====================================================
Run record: unit, reset and scan benches on streams
====================================================

1. Cause
========

The unit testbenches and the scan shift bench drew from ``$urandom``. Every
unit bench was built and run in Verilator alone, and the reset test and the
scan shift bench in the simulator alone. The simulator and Verilator give
other words for one seed, share the stream between processes or not, and
evaluate several draws in one expression in other orders
(runs/simulator_race.rst, section 3), so the two drew other stimulus. On
the bench of commit 7215216 with seed 1, the merge bench missed 55 heavy
tables in the simulator, against 54 in Verilator in main's last build, and
the writer bench failed in the simulator alone, with ``clear left
counters`` and four received-packet errors.

Further faults of the benches showed once the draws agreed. Verilator runs a
sequence woken by a rising edge ahead of the always blocks of that edge and
lets its nonblocking drives act on the same edge, while the simulator
applies them on the next one, so the reader, merge and writer benches ran a
cycle apart from every descriptor start on. In the merge bench the output
process set ``first_out`` and ``desc_ends`` with blocking writes that the
counting processes of the same edge read in either order. In the writer
bench the check at wr_done counted inbox bursts still awaiting their beats,
again in either order, and in the network interface bench two link-clock
processes shared the age of a core reset in the same way. Verilator also
pads a choice between two string literals of unequal length and prints
left-justified field widths apart from the simulator.

The network interface bench's synchronizer models and some link-side
registers have no reset. In the simulator they start unknown, and the
unknowns delayed the core side's first exchange after reset by about 6 ns,
while Verilator starts them at 0. Every later count differed.

The scan shift bench did not shift in Verilator with the kit's cell models.
Their flops take clock and data through nets that only the timing checks
drive, and with those nets tied every chain still failed, because a
primitive flop passed its bit to the next flop on the same edge.

2. Fix
======

Every draw of tb/unit/, tb/reset and tb/scan now comes from the streams of
``tb/abacot_random_pkg.sv``, one stream for each process that draws, each
draw in a statement of its own. The package gained ranges as
``$urandom_range`` takes them, a restart from another seed for the merge
bench's fixed-latency tables, and a count of draws that every bench prints
before its verdict. The reset test draws nothing. The partial-product
bench's A columns in its throughput runs now take one drawn length each,
where ``$urandom`` had drawn the loop bound again at every element.

The sequences of the reader, merge and writer benches wait on falling
edges. ``first_out`` and ``desc_ends`` change with nonblocking writes, the
check at wr_done counts the data IDs alone, the network interface bench
takes the age of an accepted packet after the count, and string choices are
cast to strings. ``make same-logs`` (tb/README.rst, section 10) runs the
benches in both simulators and compares their logs, with the simulator's
registers starting at 0 for the network interface bench and the scan bench
on the Liberty-derived cell models of the power runs.

3. Runs
=======

``make same-logs SAME_SCAN_NETLIST=... SAME_SCAN_CHAINS=...`` was run on
commit d939632 with two cores, with the placed netlist and chain file of a
build of main (md5 3f1e3598 and 74b6a037) copied into the build folder. It
took about 16 minutes, most of it Verilator's build of the netlist. Its
bad case printed::

    same-logs: bad case: DIFFER in 2 of 6 lines, 6 and 6 lines in all
      line 4
        < FIGURE add_cross_checked 51707
        > FIGURE add_cross_checked 51807
    same-logs: fp32 of seed 1 against seed 2 refused as expected

and its last line was ``same-logs: 21 runs agree, 0 listed misses, 0
differ or could not be judged``. An earlier run of the target on the
partial-product, ALU, reader, writer and network interface benches, before
the falling-edge change, ended in ``4 runs agree, 6 differ or could not be
judged`` and failed. On commit 03c24e6, before the network interface fixes,
the full target gave 19 runs alike and that bench's two apart, then as a
listed miss. The results are listed in the following table. The
simulator's runs before the change are those of commit 7215216 with seed 1.

========  =======================  =================================  ==========
Bench     Simulator, before        Both simulators, seeds 1 and 2     Lines
========  =======================  =================================  ==========
fp32      pass                     same, pass                         6
ppgen     pass                     same, pass                         10
salu      pass                     same, pass                         7
msort     pass (12 ways)           same, pass (12 ways)               60
mreader   pass                     same, pass                         10
merge     fail, 85 errors          same, fail with 84 and 83 errors   2,230
                                   (listed misses)                    and 2,229
mwriter   fail, 5 errors           same, pass                         14
netif     pass                     same, pass                         93
regblk    pass (phase 0)           same, pass                         13
reset     not run here             same, pass (seed 1 alone)          3
scan      not run here             same, pass                         15
========  =======================  =================================  ==========

The merge bench's errors are its listed misses: 53 heavy tables (33 at 37
cycles), 12 stretch tables behind a short head, 8 alone, 7 skew and 3
rotating tables below their bar, and the table after the reset with the
memory keeping its reads. With ``$urandom`` they had been 55, 12, 8, 6 and 3
in the simulator.

``make units`` on the same commit, in Verilator with each bench's own
command, passed eight benches and failed the merge bench on its listed
misses in all four runs, as on main::

    units: merge FAIL, see build/units/merge.log
    units: 8 passed, 1 failed

The tile testbench's random run (``+test=random +seed=1``) gave the same
log in the simulator with the package of commit 7215216 and with the new
one, because the words of every stream are unchanged.

4. Not checked
==============

The network interface bench is compared with the simulator's registers
starting at 0, so its four-state start is not compared with Verilator's.
Moving its sequence to falling edges had not cured its difference and was
taken back before the cause was found.

The scan bench was compared on the Liberty-derived models only. With the
kit's models and the same netlist, run by hand in the simulator with the
options of the scan-shift rule, the new bench gave ``SCAN PASS``. The
scan-shift target itself and its broken-chain case were not rerun, because
this build holds no placed netlist. Verilator runs the reset test in two
states, so there its check of unknown outputs cannot fail. The reader bench's earlier failure at
``emul odd`` with ``$urandom`` in Verilator no longer shows. The bench
passed seeds 1 to 6 in the simulator, and whether the failure came from the
stimulus or from the drive on the rising edge was not established.
