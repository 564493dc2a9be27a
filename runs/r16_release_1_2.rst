Release 1.2
===========

Release 1.2 builds the function of release 1.1 with the full flow and closes
the one target that 1.0 and 1.1 missed, the setup margin after synthesis (15%
of the period, 166.7 ps). The 1.1 patch was folded into the sources at commit
fc87264, so that the flow builds the generation bit natively. Run r16 is the
study that found the cause of the synthesis figure, with the restructure of the
fit engine that the plan asked for and the synthesis setting that closed it.
Every synthesis below ran at effort ``max`` with 4 threads.

Cause
-----

The synthesis figure is the slack of the synthesis tool's layout estimate at
SS. Synthesis trades all spare time for area, and its only knob for margin was
the aim, 0.85 of the period. The estimate's report gives how much of the period
the aim leaves unused:

=========  ======================  ==========================================
Aim        Unused by the aim       Figure
=========  ======================  ==========================================
0.85       98.2 ps                 +65 ps
0.80       120.7 ps (restructure)  0 ps
0.78       120.3 ps                +103 ps
0.75       120.3 ps                +103 ps
=========  ======================  ==========================================

Below 0.85 the unused time stops at some 120 ps, so no netlist could show the
167 ps that the margin asks for, whatever its RTL. The latest path of each run
(the synthesis tool's note on the timing of the whole design) also moved between
units from run to run, with the figure, by some 40 ps between netlists that
share those paths.

Restructure of the fit engine
-----------------------------

The plan took the fit engine's next-state logic off its one-cycle loops (DR37
to DR41). Commit 1578b97 formed every value that a pick changes for both
candidates, the head and the waiting workgroup, and selected among them by the
pick, registered the report bound of the next visited core a cycle ahead, and
formed each lane's raised bounds before the pick. The walker got checkers and
grid-end adders of its own for the staged and the read packet and stepped each
queue's coordinates beside the arbitration, since its paths became the latest
ones. The restructure kept 1.1's behaviour exactly:

- ``make trace-compare``: the launch and completion traces of all 12 bench runs
  equal 1.1's cycle for cycle (``trace: 12 passed, 0 failed``).
- An assertion file bound into the fit engine checked every candidate and every
  next value against the 1.1 expressions in all 12 runs, some 43 million checks
  with none failing. A candidate of ``reg_sum`` changed on purpose failed it in
  5 runs, and 8 of 15 other one-line changes failed it while the bench passed.
- A reviewer with the requirements, the specification and the RTL only ran
  it against a one-step model of the specification's rules and found no wrong
  next value. The review found that a ``CORE_TOTALS`` write just before a
  visit ignores five reports, as 1.1 does (DR42), that the added area was not
  stated (DR43), and a wrong statement on clock gates (DR44).

Its synthesis figures, at the aim of 0.85 unless given:

=====================================  ========  ==============================================  ========
Change                                 Figure    Latest path                                     Area um2
=====================================  ========  ==============================================  ========
none, release 1.1                      +65 ps    ``g_core[0].u_alloc.u_reg_scan.count[0]`` to     21,564.9
                                                 ``best[0]``
candidates formed beside the pick      +1 ps     ``u_frontend.stage_queue[1]`` to                 22,098.0
                                                 ``u_walker.pre_dispatch[0][84]``
the same, aim 0.75                     -40 ps    ``u_frontend.stage_queue[1]`` to                 22,078.9
                                                 ``u_walker.parked[6]``
and the walker's own checkers          -36 ps    ``u_regs.queue_priority[23]`` to                 22,080.7
                                                 ``u_walker.cur_coord[2][15]``
the same, aim 0.75                     +3 ps     ``u_fit.visit[2]`` to ``shm_report_bound[5]``    22,110.0
and the walker's coordinate steps      -33 ps    ``u_fit.waiting[14]`` to ``reg_sum[32]``         22,191.9
and the report term less the need      +47 ps    ``u_fit.head[18]`` to ``shm_sum[86]``            22,189.2
taken off the run
=====================================  ========  ==============================================  ========

The first synthesis of the restructure added 533 um2 to 1.1's, inside the plan's
stop at 700 um2, and the last one 624 um2. A full layout of the last one
(aim 0.85) and of release 1.1's RTL, side by side at the same settings:

=====================  ==============  ===============
Figure                 Release 1.1     Restructure
=====================  ==============  ===============
placement WNS          +127.8 ps       +129.1 ps
clock tree WNS         +89.1 ps        +88.0 ps
global route WNS       +52.1 ps        +51.2 ps
routed WNS             +64.7 ps        +52.1 ps
final utilization      55.6%           57.1%
core_clk skew at SS    43.3 ps         55.1 ps (bound 55 ps)
=====================  ==============  ===============

The restructure raised no figure, cost 1.5 points of the 58% utilization bound,
and its clock tree missed the skew bound, so it was taken back (commit c1f0d7a).
The fit engine's clock structure that the plan also asked for (its registers
on one branch of the tree) was not built in this release.

Synthesis with the margin held in hand
--------------------------------------

Since the aim could not leave the margin, synthesis now sees the core clock's
setup uncertainty raised by the margin, and the figure adds it back. Setup
slack falls by exactly the added uncertainty, so the sum is the slack of the
same netlist under the real constraints:

==========================================  ===========  ==========  ==============================================  ========
RTL and held time                           Reported     Figure      Latest path                                     Area um2
==========================================  ===========  ==========  ==============================================  ========
release 1.1, 100 ps                         +53 ps       +153 ps     ``u_fit.pick_shm_need[0]`` to                    21,541.0
                                                                     ``shm_bound[93]``
release 1.1, 140 ps                         +30 ps       +170 ps     ``launch_ready`` to                              21,604.8
                                                                     ``u_launch.buffer_count[3]``
release 1.1, 166.65 ps                      -43 ps       +123.7 ps   ``u_fit.waiting[11]`` to ``shm_hold_base[54]``   21,648.1
release 1.1, 167 ps (whole ps)              +6 ps        +173 ps     ``launch_ready`` to                              21,598.3
                                                                     ``u_launch.buffer_count[3]``
release 1.1, 167 ps, aim 1                  -128 ps      +39 ps      ``u_fit.visit[0]`` to ``reg_bound[78]``          21,622.1
restructure, 166.65 ps                      -10 ps       +156.7 ps   ``u_fit.head[17]`` to ``reg_sum[98]``            22,345.0
restructure, 167 ps                         -69 ps       +98 ps      ``u_frontend.stage_queue[1]`` to                 22,291.4
                                                                     ``u_walker.cur_walk[0][68]``
restructure, 166.65 ps, fit ungated         -30 ps       +136.7 ps   ``u_fit.rewind_queue[0]`` to                     22,557.3
                                                                     ``u_walker.cur_walk[6][28]``
==========================================  ===========  ==========  ==============================================  ========

The flow takes the margin to whole ps, as its clock tree and global route
stages do, which gives 167 ps and +173 ps (15.6%) on release 1.1's RTL for 33
um2 more than at the aim alone. Note how far the figure moves: 166.65 ps held
gave +123.7 ps on the same RTL. The estimate's latest path changes unit with
any change of the netlist, and the figure with it, by up to 50 ps, so a 15%
figure on this block has little to spare. It is checked on each run's own
netlist by ``make stage-margins``.

First whole run of the fold
---------------------------

``make signoff SIGNOFF_FLAGS="--record --release"`` on a clean clone of
commit c1f0d7a (release 1.1's RTL, synthesis at the aim alone) took 21 minutes.
The sign-off command refused the pair of flags::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so the record and the release are now separate runs. The project's checks on
that layout::

    CHECK stage_margins FAIL synthesis:5.9% synthesis:15%
    CHECK rc_correlation FAIL M7_C:-6.0% 5%
    CHECK slack_correlation FAIL 4.3% 4%
    CHECK vt_share PASS 5.0% 28%
    CHECK clock_tree PASS core_clk.ss.insertion:312.4ps core_clk.ss.insertion:330ps
    CHECK utilization PASS 55.6% 58.0%
    CHECK scan_shift PASS 0_failing_chains 0_failing_chains
    CHECK xprop PASS 0_unknown 0_unknown
    CHECK xprop_netlist PASS 0_unknown 0_unknown
    lint: pass at 32 48 64 128
    trace: 12 passed, 0 failed
    unit_equiv: 12 passed, 0 failed

The layer table of run r10 put M6's capacitance 5.4% above the extraction and
M7's 6.0% below it, and the global route slack of the 200 worst endpoints read
up to 47.6 ps under the extracted slack (``u_fit.reg_bound[13]``, 19 endpoints
outside 44.4 ps). The table was calibrated again on this routed layout, which
is not the one that the release is judged on.

Layouts r17 and r18
-------------------

Run r17 laid out commit c79f0d8 (synthesis with the margin held, table
calibrated on r16) and run r18 commit acb622b (table from the mean of r16 and
r17), each by ``make layout`` and then the project's checks. r18's layout is
byte for byte the one that the whole run r19 rebuilt from a clean clone.

==========================  ===============  ===============  ===============
Figure                      r16              r17              r18
==========================  ===============  ===============  ===============
synthesis                   +65.0 ps (5.9%)  +116.0 ps        +84.0 ps (7.6%)
                                             (10.4%)
clock tree                  +89.1 ps         +91.4 ps         +89.8 ps
global route                +52.1 ps         +59.5 ps         +58.4 ps
routed, ECO                 +64.7 ps         +61.1 ps         +73.6 ps
hold, routed                +6.00 ps         +7.24 ps         +8.01 ps
layer RC, worst             M7 C -6.0%       M6 C -5.5%       M5 C +4.0%
slack correlation           47.6 ps (4.3%)   63.7 ps (5.7%)   69.2 ps (6.2%)
utilization                 55.6%            56.0%            55.6%
==========================  ===============  ===============  ===============

The table of the mean keeps every layer within 4.0% on r18. The slack
correlation got worse with each table, and it fails on all three. On r18 the
extracted slack of the 200 worst endpoints is 36.6 ps better than the global
route's on the mean, and 69.2 ps at most, at
``g_core[8].u_alloc.u_reg_scan.run[0]``. The gap is in the global route
estimate. On r17's worst endpoint, ``u_fit.pick_shm_held``, the same path with
the same cells reads 87.1 ps with a fresh global route on the final netlist and
150.5 ps extracted, 55 ps of it in the data path, where every wire load reads 8
to 18% high, and 8 ps in the clock. Per net on r18, the global route estimate
against the extraction of the routed block:

=====================  ========  =====================  =====================
Extracted wire load    Nets      Estimate C, median     Estimate R, median
=====================  ========  =====================  =====================
under 1 fF             96,606    1.149                  1.002
1 to 2 fF              15,223    1.062                  0.951
2 to 5 fF              11,872    1.058                  0.922
5 to 10 fF             4,213     1.058                  0.925
10 to 30 fF            1,995     1.026                  0.956
over 30 fF             71        1.020                  0.942
=====================  ========  =====================  =====================

The layer RC check fits nets of 2 um and more, and the table matches them.
Short nets, three quarters of all and most of each path's stages, read 15%
high in capacitance, which no per-layer value can correct without moving the
layer RC check by about as much. Two other estimates were tried on r17's
worst endpoint: the router's gcell-centre estimate read 84.3 ps, and the
estimate from the extraction rules 77.4 ps, with its clock arrivals within
3 ps of extraction but its data path slower still. The slack correlation
stays open in ``signoff/pending`` with r19's figure and this cause.

The three estimates were then compared over all 200 endpoints, each with a
fresh global route of r19's routed netlist against the same extraction:

=========================  ============  ===========  ===================
Estimate                   Mean gap      Largest      Endpoints outside
=========================  ============  ===========  ===================
taut routes (the flow's)   +36.5 ps      +68.3 ps     49
gcell centres              +47.7 ps      +73.5 ps     116
extraction rules           +38.7 ps      +77.1 ps     60
=========================  ============  ===========  ===================

The flow's own estimate is the closest, and it reproduces the check's figure
(mean +36.6 ps, largest +69.2 ps, 49 outside).

Whole run r19
-------------

Run r19 was one ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
commit cf630e6, with an empty build folder and the pinned thread counts. Its
layout is byte for byte that of r18. The sign-off::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 156 s
    PASS  equiv        6 of 6 items passed, 594 s
    PASS  lvs          7 of 7 items passed, 747 s
    PASS  slack        39 of 39 items passed, 1425 s
    PASS  ir           2 of 2 items passed, 2009 s
    PASS  drc          3 of 3 items passed, 2080 s
    PASS  mutants      2 of 2 items passed, 2291 s
    PASS  routing      6 of 6 items passed, 3310 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wgd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with func setup +84.9 ps at SS, hold +6.25 ps at FF, shift setup +858.0 ps,
IR drop 1.51%, 146.3 mW, and 99.4% of lines and 99.3% of branches covered. The
project's own checks on the same build::

    CHECK stage_margins FAIL synthesis:7.6% synthesis:15%
    CHECK rc_correlation PASS M5_C:+4.0% 5%
    CHECK slack_correlation FAIL 6.2% 4%
    CHECK vt_share PASS 4.0% 28%
    CHECK clock_tree PASS core_clk.ss.port_skew:22.2ps core_clk.ss.port_skew:25ps
    CHECK utilization PASS 55.6% 58.0%
    CHECK scan_shift PASS 0_failing_chains 0_failing_chains
    CHECK xprop PASS 0_unknown 0_unknown
    CHECK xprop_netlist PASS 0_unknown 0_unknown
    lint: pass at 32 48 64 128
    trace: 12 passed, 0 failed
    unit_equiv: 12 passed, 0 failed

make exited with 2 on the two misses after 74 minutes. The stage margins after placement, the clock tree and global route were
+128.4 ps (11.6%), +89.8 ps (8.1%) and +58.4 ps (5.3%). The clock tree at SS
had 287.4 ps of insertion, 46.5 ps of skew and 22.2 ps of port skew.

The mutants were drawn afresh on this RTL and met the lock's thresholds, 27 of
30 and 18 of 20 control mutants. The bench is locked, so the survivors stay
for the next job that opens it, each with the test that would catch it:

- ``g_core[11].u_alloc.miss`` stuck at 0: excluded by the fit bound, as the
  bench README says; no test.
- ``u_reg_scan.window_free[28]`` of core 13 stuck at 0, and bit 10 of the
  shared-memory window of core 15 stuck at 0: a first-fit case on that core
  whose only free run needs that window.
- ``u_fit.pick`` stuck at 1 as the load enable of the pick registers: the pick
  registers then load in cycles without a pick, which no port shows while
  ``pick_valid`` is low; an assertion that they hold between picks.
- bit 1 of ``u_fit.ignore_count[4]`` stuck at 0: a ``CORE_TOTALS`` write to
  core 4 followed within 40 cycles by a workgroup that only the reported run
  can hold, checked against the cycle of its launch.

Run r20
-------

Run r20 laid out commit a91f03c, the sources of r19 with the crowding table of
run r10, and ran the same checks, to see what the table alone moves::

    CHECK stage_margins PASS synthesis:15.6% synthesis:15%
    CHECK rc_correlation PASS M5_C:+3.4% 5%
    CHECK slack_correlation FAIL 4.5% 4%
    CHECK clock_tree FAIL core_clk.ss.skew:58.2ps core_clk.ss.skew:55ps
    CHECK utilization PASS 55.8% 58.0%
    CHECK vt_share PASS 3.6% 28%

The table of r10 puts the synthesis figure at +173 ps and the table of r19 at
+84 ps on the same RTL, and the skew, which r19 met with 46.5 ps, misses here.
The table of r19 stays, because it is the one calibrated on this block's own
layouts, and r20 shows that no single run is far from every bound.

Synthesis with the floorplan (run r21)
--------------------------------------

The synthesis figure's latest paths are long wires between units, whose length
the synthesis estimate takes from a rough placement of its own. Run r21 gave
synthesis the block's floorplan: ``tools/synth.tcl`` with ``read_def`` of run
r19's ``macros.def`` (the die, the rows, the 20 SRAMs in place and the pins)
before the RTL is read, so that the rough placement puts the units round the
SRAMs and towards their pins. Same RTL and settings as r19, effort ``max``, 4
threads:

==============================  ========  ==================================================  ========
Synthesis                       Figure    Latest path                                         Area um2
==============================  ========  ==================================================  ========
r19, no floorplan               +84 ps    ``u_fit.waiting[8]`` to ``u_fit.shm_sum[39]``       21,665.5
r21, r19's floorplan            +63 ps    ``u_frontend.stage_queue[1]`` to                    21,663.4
                                          ``u_walker.pre_dispatch[0][63]``
==============================  ========  ==================================================  ========

With the floorplan the figure fell to 5.7%, and the latest path became the
transport from the front end to the walker across the floorplan. The
floorplan was not taken into the flow. This is the third attempt at the
synthesis margin in this release, after the restructure of the fit engine and
the margin held in hand (run r16). The margin stays open in
``signoff/pending`` with r19's figure, and the next attempt is a stage on the
front end to walker transport, which the packet latency (11 of 12) has room
for, and whose traces would then differ from 1.1's by a cycle.

Global route estimate (run r22)
-------------------------------

Run r22 looked for the cause of the slack correlation on r19's own build, with
the place-and-route tool at 4 threads. The route stage was repeated from r19's clock tree
database up to its endpoint report, which it reproduced byte for byte, and the
global routes of the repaired netlist were kept. The detailed router and the
ECO change no cell, so that netlist is the final one, and every figure below
compares the same cells.

The worst endpoint of r19's correlation, ``g_core[8].u_alloc.u_reg_scan.best[0]``,
reads +58.4 ps on the global routes and +125.3 ps extracted. Its launch and
capture clocks arrive some 10 ps later on the global routes, which cancels;
68 ps of the gap is in the cells of its data path, 51 ps of them at two
inverters that repair put on a 51 um net and its successor, whose loads read
12.2 and 10.4 fF on the global routes and 7.6 and 7.9 fF extracted. On the
other worst paths the gap spreads over every stage, 1 to 2 ps a cell.

Per net, against the extraction of the final layout that the slack
correlation times (OpenROAD's OpenRCX; its timing gives sign-off's setup slack
of +84.92 ps to the 0.01 ps):

==========================================  =======  ===================  =====================
Nets                                        Count    Estimate C over      Estimate C over
                                                     extraction, median   extraction, total
==========================================  =======  ===================  =====================
all, extracted under 0.5 fF                 76,225   1.178                1.149
all, 0.5 to 1 fF                            20,381   1.071                1.080
all, 1 to 8 fF                              30,235   1.056 to 1.064       1.066 to 1.071
on the 200 worst global route paths         1,190    1.230                1.232
on the 200 worst extracted paths            1,564    1.208                1.185
==========================================  =======  ===================  =====================

The nets that decide the worst paths read about 20% high, three times the
block's typical net. Two causes were separated on the 1,564 nets of the worst
extracted paths. The global routes are as long as the detailed routes (0.98
of them on the median net, counted from the router's guides, and 909,627 um
against 922,053 um over the block), and the crowding table on the routed
lengths reads 5.8% over the extraction (median). The rest, 14% on the median
net, is the estimate's own: over the block it adds some 0.025 fF for each pin
beyond the second to what the table gives on the global route's length, and
the nets of the worst paths have more pins than most.

The router's layer adjustments were then varied, each a fresh global route of
the same netlist at the same estimate:

==================================  ==========  =========  ==================
Tracks held back (M2-M3, M4-M7)     Mean gap    Largest    Endpoints outside
==================================  ==========  =========  ==================
0.20, 0.10 (the flow's)             +36.9 ps    +70.3 ps   47
0.10, 0.05                          +36.6 ps    +78.5 ps   50
none                                +36.9 ps    +70.1 ps   48
0.30, 0.20                          +38.9 ps    +70.6 ps   59
==================================  ==========  =========  ==================

None moved the gap, as none moved the estimate of a net. A factor on the
estimate's wire capacitance does, on the same global routes:

==========  ==========  =========  ==================
Factor      Mean gap    Largest    Endpoints outside
==========  ==========  =========  ==================
1.00        +36.5 ps    +68.3 ps   49
0.95        +24.9 ps    +57.9 ps   8
0.92        +19.0 ps    +51.7 ps   7
0.90        +15.8 ps    +47.6 ps   6
0.88        +12.9 ps    +43.6 ps   0
0.844       +7.5 ps     +36.3 ps   0
==========  ==========  =========  ==================

A per-layer table cannot take this out, since the layer RC check holds the
table to the fit of the routed wires, which the table meets within 4.4%. The
flow therefore got a factor of its own on the global route estimate (commit
32d4292): ``flow/tech/calibrate_route_estimate.py`` takes the ratio of the
extraction to the estimate over the nets of the route stage's 200 worst
extracted paths, 1,253.5 fF against 1,489.7 fF on r19, and writes 0.841 to
``flow/tech/route_estimate.txt``; only the route stage reads the scaled
values, and every other stage and the layer RC check keep the table.

The route stage's own extraction is not the one above: the router's extraction of
the same layout reads 9.6% more capacitance in total (14.5% on the median
net), and its timing gives +73.6 ps where sign-off gives +84.9 ps. The route
and ECO stages judge their results by it, so they read some 11 ps low; the
factor is calibrated against the extraction that sign-off's timing matches.

The layout of r22 repeated the route stage and the stages after it with the
factor, from r19's clock tree database, at the commit of the factor::

    Timing: global_route setup WNS 78.45 ps, TNS 0.00 ps
    Timing: global_route hold WNS 7.04 ps, TNS 0.00 ps
    Routing: 0 violations left by the detailed router
    Timing: detailed_route setup WNS 70.61 ps, TNS 0.00 ps
    Timing: detailed_route hold WNS 6.68 ps, TNS 0.00 ps
    CHECK slack_correlation PASS 3.5% 4%
    CHECK rc_correlation PASS M5_C:+4.4% 5%
    CHECK clock_tree PASS core_clk.ss.insertion:286.3ps core_clk.ss.insertion:330ps
    CHECK utilization PASS 55.6% 58.0%
    CHECK vt_share PASS 4.0% 28%
    CHECK scan_shift PASS 0_failing_chains 0_failing_chains
    CHECK xprop PASS 0_unknown 0_unknown
    CHECK xprop_netlist PASS 0_unknown 0_unknown

The 200 worst endpoints lay 8.2 ps under their extracted slack on the mean
and 38.4 ps at most, at ``g_core[8].u_alloc.u_reg_scan.run[0]``, none outside
the 44.4 ps. The global route stage needed no setup repair and repaired hold
from +3.98 ps to +7.04 ps. The skew at SS was 45.5 ps and the port skew 19.9
ps. ``signoff run --only slack,electrical`` on this layout gave setup
+82.8 ps at SS and hold +5.95 ps at FF, with 2 passed. The factor was
calibrated on r19's routes and judged on r22's, new routes over r19's
placement and clock tree. Runs repeat exactly, so the whole run r23 lays out
r22 again: it confirms the figures, and the next layout of other sources will
be the first that shares nothing with the calibration.

Fit engine on one clock branch (run r22)
----------------------------------------

The plan asked for the fit engine's state registers on one branch of the
``core_clk`` tree. In run r11 ``u_fit.visit[0]`` launched 70 ps after
``u_fit.shm_bound[8]`` captured, because the trees parted after level 2. A
trial of run r22 put the 1,242 clock pins of the fit engine that hang on
``core_clk`` (registers and clock gates) under one BUFx12 at their centroid,
built that branch's tree first and then the rest of the tree around it, with
the flow's settings, from r19's placement:

==================================  ======================  ======================
At SS after the clock tree stage    Stock tree (r19, r23)   Branch of its own
==================================  ======================  ======================
fit engine registers, late arrival  306.6 to 340.6 ps       270.6 to 349.1 ps
all registers of core_clk           297.7 to 341.1 ps       270.6 to 349.1 ps
``u_fit.visit[0]``                  331.7 ps                345.3 ps
``u_fit.shm_bound[8]``              337.3 ps                315.6 ps
setup WNS of the stage              +89.8 ps                +89.1 ps
==================================  ======================  ======================

The branch of its own built its subtree with 45.5 ps of skew and a slew of
149.5 ps at a register, so the fit engine's registers spread over 78 ps
against 34 ps, and the path of r11 came out 30 ps the wrong way. A first
trial that built both trees in one call left the branch some 200 ps late and
failed hold by 287 ps before repair. The stock tree stays. On the final layout
of r23, at SS, ``u_fit.visit[0]`` arrives at 331.2 ps and
``u_fit.shm_bound[8]`` at 332.5 ps, so the path of r11 now launches 1.2 ps
before it captures, against 70 ps after in r11; the fit engine's registers
share the tree only as far as its placement puts them together, and the
plan's branch was not built.

Whole run r23
-------------

Run r23 was one ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
commit 32d4292, with an empty build folder and the pinned thread counts. Its
netlist is byte for byte r19's and its final DEF r22's. The sign-off::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 164 s
    PASS  equiv        6 of 6 items passed, 453 s
    PASS  lvs          7 of 7 items passed, 1208 s
    PASS  slack        39 of 39 items passed, 1550 s
    PASS  ir           2 of 2 items passed, 1842 s
    PASS  drc          3 of 3 items passed, 2401 s
    PASS  mutants      2 of 2 items passed, 2577 s
    PASS  routing      6 of 6 items passed, 4215 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wgd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with func setup +82.8 ps at SS, hold +5.95 ps at FF, shift setup +871.8 ps,
IR drop 1.51% on VDD and 1.17% on VSS, 146.3 mW, and 99.4% of lines and 99.3%
of branches covered. The project's own checks on the same build::

    CHECK stage_margins FAIL synthesis:7.6% synthesis:15%
    CHECK rc_correlation PASS M5_C:+4.4% 5%
    CHECK slack_correlation PASS 3.5% 4%
    CHECK vt_share PASS 4.0% 28%
    CHECK clock_tree PASS core_clk.ss.insertion:286.3ps core_clk.ss.insertion:330ps
    CHECK utilization PASS 55.6% 58.0%
    CHECK scan_shift PASS 0_failing_chains 0_failing_chains
    CHECK xprop PASS 0_unknown 0_unknown
    CHECK xprop_netlist PASS 0_unknown 0_unknown
    lint: pass at 32 48 64 128
    trace: 12 passed, 0 failed
    unit_equiv: 12 passed, 0 failed

make exited with 2 on the synthesis margin alone after 96 minutes; the
routing check took 4,215 s against r19's 3,310 s. The stage margins after
placement, the clock tree and global route were +128.4 ps (11.6%),
+89.8 ps (8.1%) and +78.5 ps (7.1%). The clock tree at SS had 286.3 ps of
insertion, 45.5 ps of skew and 19.9 ps of port skew. The slack correlation's
200 worst endpoints lay 8.2 ps under their extracted slack on the mean and
38.4 ps at most, at ``g_core[8].u_alloc.u_reg_scan.run[0]``. The mutants were
those of r19 and survived alike. ``runs/signoff.csv`` holds this run's figures.
Release run r24
---------------

Run r24 was ``make signoff SIGNOFF_FLAGS=--release`` in the clone of r23,
checked out at commit 593662a, which adds r23's record and documents to the
sources of 32d4292, on r23's build. Make rebuilt nothing. The sign-off applied
the release bars and compared r23's record::

    PASS  slack        39 of 39 items passed, 1710 s
    PASS  ir           2 of 2 items passed, 2219 s
    PASS  drc          3 of 3 items passed, 2516 s
    PASS  mutants      2 of 2 items passed, 2679 s
    PASS  routing      6 of 6 items passed, 4170 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS wgd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the figures of r23. The project's checks gave r23's lines again, the
synthesis margin missed at 7.6% and every other check met; the lint at 32,
48, 64 and 128 segments, the trace comparison (12 of 12) and the unit proofs
(12 of 12) passed again, and make exited with 2 on the synthesis margin alone
after 84 minutes. Release 1.2 is commit 593662a.

Before r24, a ``make -n signoff`` in the same clone ran the sign-off command for
real, since the recipe calls make, and it was stopped after 30 minutes. It
changed no file of the build but emptied r23's sign-off folder, whose figures
this record had already taken.

Not run or not met
------------------

- The synthesis margin, 7.6% against 15% after three attempts (runs r16 and
  r21), stays in ``signoff/pending`` with its figure and cause.
- The fit engine's branch of its own in the clock tree was tried and not kept
  (run r22); the plan's branch was not built.
- The layer crowding table was not calibrated again after r18; the layer RC
  check read 4.4% on M5 on r23.
- The route estimate's factor was calibrated on r19 and judged on r22 and r23,
  whose routes are new but whose placement and clock tree are r19's.
- The route and ECO stages judge their results by the router's extraction, which
  reads 9.6% more wire capacitance than the extraction that sign-off's timing
  matches, and none of its engine versions reads closer than 7.1%. The stages
  read some 12 ps low; this was left as it is.
- The mutants of r23 survived as in r19 (above), and the bench stays locked.
- ``make -n signoff`` is no dry run: its recipe calls make, so make runs it.
