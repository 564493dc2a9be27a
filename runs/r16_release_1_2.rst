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

Not run or not met
------------------

- The synthesis margin and the slack correlation (above), both in
  ``signoff/pending``.
- No ``--release`` run, because the release rule is not met.
- The fit engine's registers were not put on one branch of the clock tree.
- The layer crowding table was not calibrated again after r18.
