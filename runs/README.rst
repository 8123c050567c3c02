..
   ============================================================================
   README.rst
   Runs table of the abacot-smt tile
   ============================================================================

==========
Runs table
==========

Every run that decided something is listed in the following table, with its
record. Slack figures are at the slow corner with 5% OCV and 30 ps setup
uncertainty, in ps, for clk_core. Stages not reached are marked with a dash.

==========================  ===========  ======  =====  ======  ========  =====  =============  ==========================
Run                         Stage        WNS     TNS    Hold    Overflow  DRC    Cell area um2  Record
==========================  ===========  ======  =====  ======  ========  =====  =============  ==========================
Synthesis, 16 ways          synthesis    -265    n/a    n/a     n/a       n/a    17,221         first_synthesis.rst
Synthesis, 12 ways          synthesis    n/a     n/a    n/a     n/a       n/a    n/a            first_synthesis.rst
Placement, 12 ways          placement    +47.6   0      n/a     n/a       n/a    19,438         placement_12_ways.rst
First route, no skew bound  global rte   n/a     n/a    n/a     892       n/a    n/a            first_route.rst
Routed, ea924cc             ECO          +43.4   0      +6.2    5         0      20,916         first_route.rst
Routed at freeze, 0c238c6   ECO          +37.8   0      +5.4    17        0      20,896         first_route.rst
Closing layout, 5225231     ECO          +62.6   0      +7.7    13        0      20,754         closing_run.rst
Reset paths, 004cc39        ECO          +52.7   0      +7.7    4         0      n/a            reset_paths.rst
Reset paths, babd307        ECO          +19.2   0      +7.1    13        0      20,872         reset_paths.rst
MERGE rate, 32539f5         synthesis    -330    n/a    n/a     n/a       n/a    n/a            merge_rate.rst
MERGE rate, 1b7c3a5         synthesis    -516    n/a    n/a     n/a       n/a    n/a            merge_rate.rst
MERGE rate, 4062bda         synthesis    -354    n/a    n/a     n/a       n/a    n/a            merge_rate.rst
Release build, 5562877      ECO          +99.1   0      +7.5    4         0      22,411         release_1_1.rst
Release build, 1105ede      ECO          +27.1   0      +7.5    33        0      22,379         release_1_1.rst
Release 1.1, 9610d5d        ECO          +40.4   0      +7.4    22        0      22,684         release_1_1.rst
Reader entries, e6ac295     synthesis    -321    n/a    n/a     n/a       n/a    n/a            reader_entries.rst
Heavy runs, e44773d         synthesis    -462    n/a    n/a     n/a       n/a    18,379         heavy_runs.rst
Heavy runs, 49a2e29         synthesis    -378    n/a    n/a     n/a       n/a    18,327         heavy_runs.rst
scan_en bound, 12bbf25      ECO          +84.3   0      +7.1    9         0      22,356         idle_power.rst
Same, no smaller buffers    ECO          +105.8  0      +7.1    24        0      22,389         idle_power.rst
Spares with flops, db29e49  ECO          +18.3   0      +7.0    14        0      22,387         spare_cells.rst
Spares, 2b7a162             ECO          +13.7   0      +7.0    13        0      22,464         spare_cells.rst
Metal-only trial, 2b7a162   metal ECO    +13.7   0      +7.0    n/a       0      22,464         metal_only_trial.rst
Main branch, 682cbbb        ECO          +32.4   0      +7.9    8         0      22,542         main_layout.rst
ECO missed, 61e0684         ECO          -4.3    n/a    n/a     5         0      22,615         main_layout.rst
ECO setup repair, 7fb5311   ECO          +2.6    0      +8.5    5         0      22,615         main_layout.rst
Spare flops, 3343801        ECO          +0.3    0      +7.2    8         0      22,665         spare_cells.rst
Merged design, c52368e      ECO          +23.7   0      +6.2    10        0      22,350         main_layout.rst
First layout, 06e04cb       ECO          +12.1   0      +7.1    2         0      23,337         release_1_2_build.rst
Candidate 1.2, 14d1e8f      ECO          +40.4   0      +6.4    4         0      23,180         release_1_2_build.rst
Repairs, b0fd31c            ECO          +46.8   0      +7.6    13        0      24,356         repairs_build.rst
Lead of five, d464e80       global rte   n/a     n/a    n/a     45        n/a    n/a            lead_five_build.rst
Lead of five, 5ba5376       ECO          +42.9   0      +8.4    9         0      24,463         lead_five_build.rst
Third run, 283c972          ECO          +57.1   0      +7.3    1         0      24,318         third_run_build.rst
Far requests, db07a3a       ECO          +22.2   0      +4.0    2         0      24,482         far_lead_build.rst
==========================  ===========  ======  =====  ======  ========  =====  =============  ==========================

Synthesis slack is the synthesis tool's own estimate with ideal clocks and
fan-out wires, before any repair, and the rows of the MERGE rate give the
worst slack of the whole tile. Placement area is the design area that the
placement stage reports, macros included. After the clock tree, slack is
with propagated clocks, and after routing on extracted parasitics read back
from the SPEF; hold is the worst of the slow and fast corners. Overflow
counts gcell edges after global routing, and DRC the router's violations.

The records that decided a change of the design or of the flow without a
row of their own above are listed in the following table.

==========================  ==================================================
Record                      Subject
==========================  ==================================================
sorter_empty_runs.rst       Skip tokens for empty runs in a MERGE run table,
                            and the review findings C1 to C5
skip_cells.rst              Skip cells in the sorter, the resting-cell trial
                            that did not fit the size limit, the sorter's
                            registers that synthesis finds equal to others,
                            and the resting cells within the corrected size
network_queues.rst          Prefetching queue readers, exact packet totals
                            across a link reset, and the review findings C6
                            to C14
four_state_start.rst        The writer's pending flag in four-state runs
ir_drop.rst                 The static drop on VSS and the queue grids
repair_cells.rst            Repair cell classes and scan chains ordered by
                            clock branch
views_against_tile.rst      Timing models against the routed tile
closing_run.rst             The closing run and the burn-down of the freeze
                            design's misses
release_1_1.rst             The release 1.1 build, its frozen check, and the
                            two builds that did not stand
workload_merge.rst          The lost output cycles of the workload run's
                            MERGE and the start gate's depth
idle_power.rst              Where the idle power of release 1.0 goes, and
                            the fixes that would lower it
mutant_draws.rst            Mutant draws of seeds 2 and 3, the survivors
                            caught by new checks and those left
simulator_race.rst          MERGE cycle counts that differed between the
                            simulator and Verilator, and the bench's own
                            random streams
empty_stretches.rst         Lost output cycles of long stretches of empty
                            groups and of skip cells, and a sweep change
                            that does not fit the size limit
metal_only_trial.rst        A logic change mapped onto the spare gates by
                            routing alone, and its frozen check
merge_tables.rst            The MERGE tables of the known limits in the tile
                            testbench, on release 1.1 and with the readers'
                            table-entry change
area_recovery.rst           Registers with fixed bits removed from the FP32
                            units, the writer and the read arbiter
short_runs.rst              Bounds of short runs on every way, and joined
                            data requests and group steps, which did not fit
                            the size limit
handoff_views.rst           Hand-off views of the main build, its models
                            against the routed tile and against release
                            1.1's, and the own checks of the routed tile
gated_idle.rst              The readers' and sorter's clock pins in the idle
                            window of the routed tile, and the check's bad
                            case
unit_streams.rst            The unit, reset and scan benches on the random
                            streams, and their logs in both simulators
release_1_2_build.rst       Layout and sign-off of the release 1.2
                            candidate, and the metal-only trial on a copy
merge_tables_1_2.rst        Every known-limit MERGE table's rate on the RTL
                            of commit b223057 and of the release 1.2
                            candidate
listed_miss_figures.rst     Floors of the listed MERGE misses over drawn
                            tables
repairs_build.rst           Layout and sign-off of the RTL repairs: a
                            descriptor's window, a MERGE hang, the
                            generator's rate and the heavy way's tables
lead_five_build.rst         Group ends, the lone way's lead of five, and
                            their layout and sign-off
third_run_build.rst         The third-run start gate, the equivalence bad
                            case, and the layout and sign-off of the build
==========================  ==================================================
