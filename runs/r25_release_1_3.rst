Release 1.3
===========

Release 1.3 adds spare cells over the core to release 1.2, so that a
functional fix after the base layers are cut needs new metal only. Function,
RTL, synthesis netlist, outline, macros and pins are those of 1.2. Runs r25 to
r27 built the spare tiles and judged them. The whole run r28 signed off the
flow with the tiles fixed before global placement and missed the layer RC
check, so run r30 inserted them after global placement. Run r31 laid out the
same sources with the tiles fixed first, as the route estimate factor's
independent test. The whole run r32 signed off commit 4455259 with
``--record``, and the release run r33 signed off the commit with its record.
Setup and hold below are the flow's own timing at SS and FF, unless a line
names sign-off. Run r29 was not used.

Run r25: release 1.2 on a new machine
-------------------------------------

The build folders of release 1.2 were gone, so run r25 was ``make layout`` of
commit 15561fd in an empty build folder. Its placement reached +128.41 ps and
its ECO stage +70.61 ps of setup and +6.68 ps of hold, and the clock tree at SS
had 286.3 ps of insertion, 45.5 ps of skew and 19.9 ps of port skew, each equal
to run r23's. Its layout served as the 1.2 reference below.

Run r26: a tile on a 15 um checkerboard
---------------------------------------

The first spare flow fixed 158 tiles before global placement: 90 on a
checkerboard of 15 um and 68 added where a sampled row position had fewer than
8 flip-flops or 50 gates within 30 um of tile centres, 364.0 um2 in all. A
checkerboard of 15 um gives four tiles within 30 um only with every tile on
its point, so the tiles that moved to a free place left short positions in the
open field, and the added tiles stood in clusters of two and three beside
lattice tiles.

=========================  ============  ============
Figure                     r25 (1.2)     r26
=========================  ============  ============
placement                  +128.41 ps    +125.60 ps
clock tree                 +89.77 ps     +89.44 ps
global route, repaired     +78.45 ps     +55.82 ps
routed, ECO                +70.61 ps     +39.11 ps
hold, ECO                  +6.68 ps      +8.45 ps
core_clk skew at SS        45.5 ps       40.0 ps
layer RC, worst            M5 C +4.4%    M6 C -6.7%
slack correlation          3.5% (r23)    2.5%
utilization                55.6%         56.7%
=========================  ============  ============

Global route's hold repair took +86.86 ps to +55.82 ps of setup, and the ECO
stage's worst path ran into the write data of core 11's record SRAM through
four hold buffers. The layer RC check failed on M6, whose fitted capacitance
moved by 7 points against r23's with the routes. Sign-off's structure,
placement, equiv, electrical and slack items passed on r26
(``--only``), so the spares need no entry in the configuration.

Run r27: the checkerboard at 13.5 um
------------------------------------

At 13.5 um the lattice still gives four tiles within 30 um when a tile moves
by up to 3 um. The plan fixed 144 tiles, 112 on the lattice and 32 added at the
edges and channel openings, 331.7 um2 in all, and the tiles stand in rows
(``runs/spares.png`` shows those of r28).

=========================  ============
Figure                     r27
=========================  ============
placement                  +124.19 ps
clock tree                 +89.91 ps
global route, repaired     +59.55 ps
routed, ECO                +55.70 ps
hold, ECO                  +6.31 ps
core_clk skew at SS        36.6 ps
layer RC, worst            M5 C +4.1%
slack correlation          2.5%
utilization                56.5%
=========================  ============

The placed netlist was proved equal to the RTL with the spares in, the
floorplan and scan check passed with 288 spare flip-flops off the chains and
144 spare clock gates on ``scan_en``, and the early sign-off of the placed
design passed. A review of the detailed spare design on r27 (DR49 to DR61)
found that the flip-flops stood at each tile's west end, so that 13 sampled
positions had only 6 or 7 spare flip-flops within 30 um when the cells
themselves were measured. Commit f90f6bb puts them in the middle of the tile,
counts every spare cell by its own place, and adds the table's wiring checks.
The table of f90f6bb fails on r27 for those 13 positions.

Run r28: whole run with the tiles fixed before global placement
---------------------------------------------------------------

Run r28 was ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit
f90f6bb, with an empty build folder. A first start of it on commit 7082571 was
stopped in its sign-off once the review had found DR49. The sign-off::

    PASS  slack        39 of 39 items passed, 1349 s
    PASS  drc          3 of 3 items passed, 2093 s
    PASS  mutants      2 of 2 items passed, 2296 s
    PASS  constrained  19 of 19 items passed, 2791 s
    PASS  routing      6 of 6 items passed, 3032 s
    SIGNOFF PASS wgd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with func setup +75.0 ps at SS, hold +6.34 ps at FF and 147.16 mW. The
project's checks::

    CHECK stage_margins FAIL synthesis:7.6% synthesis:15%
    CHECK rc_correlation FAIL M6_C:-5.6% 5%
    CHECK slack_correlation PASS 2.0% 4%
    CHECK vt_share PASS 4.3% 28%
    CHECK clock_tree PASS core_clk.ss.insertion:281.2ps core_clk.ss.insertion:330ps
    CHECK utilization PASS 56.6% 58.0%
    CHECK scan_shift PASS 0_failing_chains 0_failing_chains

The layer RC check, which release 1.2 met, failed on M6, where the flow's
0.1755 fF/um lies 5.6% under the fitted 0.1858 fF/um and the 73 nets that run
on M6 alone have a median of 0.1838 fF/um. The crowding table stays as
committed in this release. Across the layouts of this release the M6 fit
follows the wire that the router puts on M7:

=========  ====================  ==========  ============  ==============
Run        Tiles placed          M7 wire     M6 C, flow    Worst layer
                                 (um)        against fit
=========  ====================  ==========  ============  ==============
r25 (1.2)  none                  42,481      within 4.4%   M5 +4.4% (r23)
r26        before, 15 um         33,482      -6.7%         M6 -6.7%
r27        before                41,154      +0.3%         M5 +4.1%
r28        before                33,243      -5.6%         M6 -5.6%
r30        after                 40,462      -0.1%         M5 +3.4%
r31        before                40,105      -1.3%         M5 +4.7%
=========  ====================  ==========  ============  ==============

The cause of the two levels of M7 wire was not found.

Run r30: the tiles inserted after global placement
--------------------------------------------------

Commit 4455259 inserts the tiles in the placement stage, after global
placement and scan stitching, where detailed placement moves the cells that
overlap them. That keeps the placement of 1.2, whose routes the crowding
table was judged on. Run r30 was ``make layout`` of that commit:

=========================  ============  ============
Figure                     r25 (1.2)     r30
=========================  ============  ============
legalization, total move   24,189 um     24,827 um
legalization, largest      9.6 um        9.6 um
placement                  +128.41 ps    +128.93 ps
clock tree                 +89.77 ps     +89.28 ps
global route, repaired     +78.45 ps     +50.46 ps
routed, ECO                +70.61 ps     +40.83 ps
hold, ECO                  +6.68 ps      +6.96 ps
core_clk at SS             286.3, 45.5,  268.3, 28.4,
(insertion, skew, port)    19.9 ps       11.5 ps
layer RC, worst            M5 C +4.4%    M5 C +3.4%
slack correlation          3.5% (r23)    2.7%
utilization                55.6%         56.4%
=========================  ============  ============

Global route's repair took its setup from +82.34 ps to +50.46 ps, as in r26
to r28, where 1.2 lost nothing there. The stage still holds 4.5% of the
period against its 3%.

Run r31: the factor's independent test
--------------------------------------

The route estimate's factor (0.841) was calibrated on run r19's routes, and
every layout of 1.2 judged it on r19's placement. Run r31 was ``make layout
SPARES_AT=before_global_placement`` of commit 4455259: the same sources with
the tiles locked before global placement, the named placement change, so
that global placement and everything after it differ from r19's. Routed and
judged with the factor as committed, its slack correlation::

    slack_correlation: extracted minus global-route slack, mean +9.7 ps, largest +25.2 ps at u_fit.waiting[14]$_DFF_P_/D; allowed 44.4 ps; 0 endpoints outside
    CHECK slack_correlation PASS 2.3% 4%

This is the factor's first independent result, and it is met. The other
layouts with the tiles placed first read 2.5% (r26), 2.5% (r27) and 2.0%
(r28). No recalibration was needed. Its layer RC check passed at M5 +4.7%.

Whole run r32
-------------

Run r32 was ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit
4455259, with an empty build folder and the pinned thread counts. Its final
DEF is byte for byte r30's. The sign-off::

    PASS  equiv        6 of 6 items passed, 586 s
    PASS  lvs          7 of 7 items passed, 595 s
    PASS  slack        39 of 39 items passed, 1452 s
    PASS  ir           2 of 2 items passed, 1914 s
    PASS  drc          3 of 3 items passed, 2022 s
    PASS  mutants      2 of 2 items passed, 2171 s
    PASS  constrained  19 of 19 items passed, 2756 s
    PASS  routing      6 of 6 items passed, 3240 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wgd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with func setup +52.7 ps at SS, hold +6.24 ps at FF, shift setup +881.8 ps, IR
drop 1.52% on VDD and 1.17% on VSS, 147.42 mW against r23's 146.28 mW, and
99.4% of lines and 99.3% of branches covered. The project's own checks on the
same build::

    CHECK stage_margins FAIL synthesis:7.6% synthesis:15%
    CHECK rc_correlation PASS M5_C:+3.4% 5%
    CHECK slack_correlation PASS 2.7% 4%
    CHECK vt_share PASS 4.9% 28%
    CHECK clock_tree PASS core_clk.ss.insertion:268.3ps core_clk.ss.insertion:330ps
    CHECK utilization PASS 56.4% 58.0%
    CHECK scan_shift PASS 0_failing_chains 0_failing_chains
    CHECK xprop PASS 0_unknown 0_unknown
    CHECK xprop_netlist PASS 0_unknown 0_unknown
    lint: pass at 32 48 64 128
    trace: 12 passed, 0 failed
    unit_equiv: 12 passed, 0 failed

make exited with 2 on the synthesis margin alone after 74 minutes. The stage
margins after placement, the clock tree and global route were +128.9 ps
(11.6%), +89.3 ps (8.0%) and +50.5 ps (4.5%). The clock tree at SS had 268.3 ps
of insertion, 28.4 ps of skew and 11.5 ps of port skew over 21,114 register
sinks, 288 of them spare flip-flops. The scan shift check counted the spares
apart::

    scan_shift: 2736 spare cells in 144 tiles: 288 and, 288 aoi, 144 buf, 288 dff, 144 icg, 288 inv, 288 nand, 144 nor, 144 oa, 288 or, 144 tiehi, 144 tielo, 144 xor
    scan_shift: 10 DFFASRHQN flops off the chains, reset synchronizers without a scan twin (u_core_reset_sync, u_east_reset_sync, u_north_reset_sync, u_reg_reset_sync, u_west_reset_sync)
    scan_shift: 20895 of 20895 functional flip-flops on the chains
    scan_shift: scan_en reaches SE of 2577 of 2577 functional clock gates
    scan_shift: scan_en reaches SE of 144 of 144 spare clock gates

The spare table of the routed database (``build/pnr/reports/spares.txt``)
counted every kind as planned, and gave the reach::

    spares: 2736 spares in 144 tiles, table in build/pnr/reports/spares.tsv
    spares: dff    DFFHQNx1_ASAP7_75t_R     planned   288, in the layout   288
    spares: icg    ICGx1_ASAP7_75t_R        planned   144, in the layout   144
    spares: 230121 row positions sampled; farthest from a spare 15.1 um at (2.19, 125.42)
    spares: within 30 um of every position at least 56 gates and 8 flip-flops
    spares: served worst (114.51, 71.15): nearest spare 13.1 um, 56 gates and 8 flip-flops within reach
    spares: served worst (114.51, 98.15): nearest spare 13.1 um, 56 gates and 8 flip-flops within reach
    spares: served worst (128.01, 112.46): nearest spare 12.7 um, 56 gates and 8 flip-flops within reach
    spares: served worst (74.44, 29.30): nearest spare 12.6 um, 56 gates and 8 flip-flops within reach
    spares: served worst (33.40, 152.41): nearest spare 12.6 um, 56 gates and 8 flip-flops within reach
    spares: PASS

The other eleven kinds were counted as planned too (288 of each two-per-tile
gate, 144 of the others). Every sampled position sees exactly four tiles or
more, so the flip-flops bind, and the positions listed are those farthest
from a spare among the ones that see the fewest.

Sign-off time
~~~~~~~~~~~~~

The sign-off prints each check's end in seconds from its start, with the
checks side by side on 6 cores. In run r32:

================================  ==========================================
Group                             Checks and their ends (s)
================================  ==========================================
project                           lock 0, goals and record at the end
function                          design 95, bench 290, coverage 274,
                                  gatesim 1,389, mutants 2,171
logic                             size 35, structure 61, crossings 173,
                                  equiv 586, rtl 812
layout                            grid 202, placement 297, macros 1,273,
                                  power 1,577, ir 1,914, routing 3,240
decks                             lvs 595, drc 2,022
timing                            parasitics 1,449, electrical 1,449,
                                  slack 1,452, corners 1,453, clocks,
                                  constrained, exceptions 2,756, sdc 2,757
================================  ==========================================

The timing audit of mode func at SS, which ``clocks``, ``constrained``,
``exceptions`` and ``sdc`` read, ended 2,756 s (46 minutes) after the start,
and 2,791 s in r28. On a machine 1.8 times slower that is some 83 minutes,
over the audit's default time-out of 60 minutes. The configuration's
``patience = 5`` gives it 300 minutes, and every other tool five times its
default.

Release run r33
---------------

Run r33 was ``make signoff SIGNOFF_FLAGS=--release`` in the clone of r32,
checked out at commit c96065a, which adds r32's record and documents to the
sources of 4455259, on r32's build. Make rebuilt nothing. The sign-off applied
the release bars and compared r32's record::

    PASS  slack        39 of 39 items passed, 1251 s
    PASS  ir           2 of 2 items passed, 1764 s
    PASS  drc          3 of 3 items passed, 2004 s
    PASS  mutants      2 of 2 items passed, 2168 s
    PASS  constrained  19 of 19 items passed, 2646 s
    PASS  routing      6 of 6 items passed, 3052 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS wgd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the figures of r32. The project's checks gave r32's lines again, the
synthesis margin missed at 7.6% and every other check met; the lint at 32,
48, 64 and 128 segments, the trace comparison (12 of 12) and the unit proofs
(12 of 12) passed again, and make exited with 2 on the synthesis margin alone
after 65 minutes. Release 1.3 is commit c96065a.

Not run or not met
------------------

- The synthesis margin, 7.6% against 15%, stays in ``signoff/pending`` with its
  figure and cause, as in 1.2. The netlist is 1.2's.
- The layer RC check failed on r26 and r28, the layouts whose routes put some
  33,000 um on M7; the cause of the two levels of M7 wire was not found, and
  the crowding table was not calibrated again.
- The global route's hold repair costs some 32 ps of setup on every 1.3 layout
  (r26 to r32), which 1.2's r25 did not lose. Its cause was not looked for.
- The scan checks take a spare by its name alone and pass every DFFASRHQN
  flip-flop by its cell (DR61). check_floorplan.py follows ``scan_en``
  through inverters as through buffers; scan_shift.py tracks the polarity.
- The spare table cannot see ``dont_touch``, which the DEF does not carry.
- The spare flip-flops are all on ``core_clk`` (DR58), and flip-flops put
  behind a spare clock gate arrive late against their leaf (DR50). No
  metal-only change was made in this release.
- The bad inputs of the scan checks and the spare table are written by
  scripts in ``tests/cases/checks`` from a good layout, which must be built
  first.

