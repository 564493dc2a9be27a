Closure
=======

Runs r09 to r12 took the block from run r08 to the closure run and the
release. The RTL changed once, to size the record slot map (DR22). The flow
changed in synthesis effort, in the extraction that the project's own checks
read, and in the layer crowding table. Every layout was built by
``make layout`` at the pinned thread counts. The slack correlation was run on
each, the layer RC check on r10 and r11, and all of the project's checks on
r11.

========  ========  =============================================  ===========
Run       Commit    Change                                         Layout
========  ========  =============================================  ===========
r08       6ef853e   (before)                                       rebuilt
r09       9f83f2a   synthesis at the highest effort                full
r10       c473a65   record slot map of 32 bits (DR22)              full
r11       1be5416   crowding table recalibrated on r10             sign-off
r12       a2ee745   r11's recorded figures                         release
========  ========  =============================================  ===========

Synthesis margin
----------------

The synthesis figure is the slack of the synthesis tool's own layout estimate,
at SS. Run r08 had +77.0 ps, 6.9% of the period against the 15% that the
specification asks for.

The 40 worst endpoints of r08's synthesized netlist were timed after global
placement, before any repair, and again after the placement's repair. Before
repair the worst was +18.4 ps at ``u_fit.shm_sum[98]``. Its path starts at an
x1 RVT flip-flop (``u_fit.reg_hold_size[72]``) that drives 9 pins and 13.8 fF,
169.7 ps from clock to output, and crosses four FAx1 carry cells of RVT and
SLVT at 40 to 85 ps each, behind a BUFx3 that drives 12 pins and 35.6 fF::

     9   13.8  217.1  169.7  169.7 ^ u_fit.reg_hold_size[72]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
    12   35.6  138.3   50.9  597.9 ^ rebuffer3674/Y (BUFx3_ASAP7_75t_SL)
     1    2.1   85.8   85.5  683.4 v u_fit._22665_/CON (FAx1_ASAP7_75t_SL)
     1    2.0   67.7   57.3  780.3 v u_fit._22667_/CON (FAx1_ASAP7_75t_R)
                              18.4   slack (MET)

After repair the same endpoint had +153.1 ps. The start flip-flop is SLVT with
an isolation inverter (71.8 + 59.5 ps), the carry cells are LVT (42 to 52 ps)
and the buffer drives 21.2 fF. The 40 endpoints gained 105 to 135 ps in the
same way, by the flavour and size of the same cells and by isolation buffers,
with the logic depth unchanged. Synthesis had built every path to its aim and
left 2 ps of it, so the flavour and size choices were its own.

Four settings of synthesis were tried on the RTL of r08, each called for by
those paths. Asking for more time (an aim of 0.78 of the period, or 167 ps of
extra setup uncertainty) and building the buffers of wide nets in synthesis
each moved the latest path out of the fit engine to the walker's checks, whose
long wires the estimate times in full, and lowered the slack. The highest
synthesis effort, which searches longer over the sizes and flavours of the
mapped cells, raised it and was kept:

=========================================  ==========  =========  ===================================
Setting                                    Slack (ps)  Cells      Latest path
=========================================  ==========  =========  ===================================
lower effort, aim 0.85 (r08)               +77         117,146    ``u_fit.pick_reg_need`` to ``reg_bound``
aim 0.78                                   +17         118,013    ``u_frontend.stage_queue`` to ``u_walker.cur_walk``
extra setup uncertainty of 167 ps          +39         117,706    ``u_frontend.stage_queue`` to ``u_walker.parked``
wide nets buffered in synthesis            +37         118,402    ``u_frontend.stage_queue`` to ``u_walker.cur_checked``
highest effort (r09)                       +85         116,126    ``u_fit.pick_reg_need`` to ``reg_bound``
=========================================  ==========  =========  ===================================

The narrower slot map of r10 took 5,503 cells out of the allocators and left
the fit engine as it was, yet the estimate fell to +44 ps, and to +59 ps with
the recalibrated crowding table of r11. The latest path stays the fit engine's
pick, debit and bound loop in each of these runs, so the estimate of that loop
moves by some 40 ps between netlists whose loop is the same. The margin stays
open, with r11's figure, in ``signoff/pending``.

Slack correlation
-----------------

In run r08, 31 of the 200 worst endpoints after global route lay more than
44.4 ps (4% of the period) from their extracted slack.

The first cause was in the check itself. The kit's technology LEF gives the
cut layers no resistance, so the project's own extraction left vias at zero
ohms, where sign-off sets the kit's via resistances first. The check now does
the same, and on r08's layout its endpoint slacks equal sign-off's own. That
left 6 endpoints outside, worst +51.9 ps at ``u_fit.waiting[17]``, mean
+29.5 ps.

The remaining bias lies in the global-route estimate. Per net, against the
routed and extracted layout of r10:

===============  ===================  ==========================  =====================
Routed length    Estimate C over      Estimate length over        Extracted C over routed
                 extracted C          routed length               length x unit C
===============  ===================  ==========================  =====================
under 2 um       1.13                 1.19                        1.02
2 to 5 um        1.06                 1.08                        1.00
5 to 20 um       1.05                 1.06                        1.00
20 to 50 um      1.05                 1.05                        1.00
over 50 um       1.03                 1.04                        1.01
===============  ===================  ==========================  =====================

The unit values agree (last column), and the global routes are as long as the
routed wires in total (918,617 against 931,822 um on r08), but the estimate
prices each net 4 to 19% longer than its routed wire, most on short nets,
where the segments from the pins to the gcell centres count most. On r08 the
clock's leaf nets read 19% over extraction as well. On the endpoints that missed, the worst
global-route paths run over long fit-engine nets that the global router puts
on M4 and M2 and the detailed router on M6, so the estimate reads their
resistance up to 43% high and their capacitance 18 to 36% high. Those paths
are the worst after global route because their estimate is the most
pessimistic, and their extracted slack is 50 to 60 ps better.

Three other estimates were tried, the first two on r08's layout and the third on r11's flow:

- The estimate from the kit's extraction rules in place of the unit values:
  mean +29.2 ps, 8 endpoints outside.
- The estimate from gcell centres: estimated C 18% over extraction, mean
  +47.0 ps, 133 outside.
- A fifth more of M4 held back from the global router, to move long
  horizontal nets to M6 as the detailed router does: 3 outside, worst
  +51.0 ps, and the layer RC check then missed M7 by 8.7%.

The estimate from taut routes and unit values was kept. The recalibrated
crowding table of r11 brought the worst endpoint to within 44.3 ps, inside
the 44.4 ps allowed, with a mean of +25.3 ps.

Layer RC
--------

The crowding table was calibrated on run r07. On r10's layout the layer RC
check fitted M6 at 0.1798 and M7 at 0.1360 fF/um, 5.4% and 7.1% from the
table, and failed. The table was recalibrated on r10's own fit
(``flow/tech/calibrate_crowding.py``), and r11 agrees within 1.9% on M2 to M7.

Stage figures
-------------

Setup WNS at SS in ``func``, in ps, from the flow's own timing:

=============  =======  =======  =======  =======  ======
Stage          r08      r09      r10      r11      Target
=============  =======  =======  =======  =======  ======
synthesis      +77.0    +85.0    +44.0    +59.0    +166.7
placement      +123.3   +125.8   +132.2   +134.0   +111.1
clock tree     +87.1    +88.9    +89.7    +90.8    +66.7
global route   +64.4    +116.1   +51.3    +72.1    +33.3
routed, ECO    +81.1    +118.8   +47.6    +81.9
=============  =======  =======  =======  =======  ======

Closure run
-----------

Run r11 was one ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
commit 1be5416 with an empty build folder, at the pinned thread counts and the
sign-off at 6 cores. It took 85 minutes, the layout included. The sign-off's
lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 53 s
    PASS  structure    7 of 7 items passed, 87 s
    PASS  design       14 of 14 items passed, 93 s
    PASS  bench        15 of 15 items passed, 158 s
    PASS  coverage     3 of 3 items passed, 245 s
    PASS  crossings    6 of 6 items passed, 253 s
    PASS  equiv        6 of 6 items passed, 736 s
    PASS  rtl          6 of 6 items passed, 945 s
    PASS  lvs          7 of 7 items passed, 980 s
    PASS  grid         7 of 7 items passed, 1198 s
    PASS  placement    4 of 4 items passed, 1507 s
    PASS  macros       15 of 15 items passed, 1727 s
    PASS  electrical   13 of 13 items passed, 1758 s
    PASS  parasitics   3 of 3 items passed, 1761 s
    PASS  slack        39 of 39 items passed, 1767 s
    PASS  corners      11 of 11 items passed, 1767 s
    PASS  gatesim      22 of 22 items passed, 1955 s
    PASS  power        4 of 4 items passed, 2061 s
    PASS  ir           2 of 2 items passed, 2405 s
    PASS  drc          3 of 3 items passed, 2633 s
    PASS  mutants      2 of 2 items passed, 2815 s
    PASS  exceptions   3 of 3 items passed, 3600 s
    PASS  clocks       16 of 16 items passed, 3600 s
    PASS  constrained  19 of 19 items passed, 3600 s
    PASS  sdc          23 of 23 items passed, 3601 s
    PASS  routing      6 of 6 items passed, 3996 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wgd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +93.8 ps at SS and hold +8.25 ps at FF in ``func`` (+908.5 ps and
+8.25 ps in ``shift``). The static IR drop is 1.52% on ``VDD`` and 1.18% on
``VSS``, and the block drew 145.7 mW on the ``workload`` run at TT, 124.7 mW of
it in the SRAMs, whose power is an estimate. The mutant item caught 27 of 30
(90%) with the testbench of the same commit (DR23), and coverage reached
99.4% of lines and 99.3% of branches.

The project's own checks on the same layout::

    CHECK stage_margins FAIL synthesis:5.3% synthesis:15%
    CHECK rc_correlation PASS M4_C:+1.9% 5%
    CHECK slack_correlation PASS 4.0% 4%
    CHECK vt_share PASS 5.3% 28%
    CHECK clock_tree PASS core_clk.ss.insertion:281.3ps core_clk.ss.insertion:330ps
    CHECK utilization PASS 54.4% 58.0%
    CHECK scan_shift PASS 0_failing_chains 0_failing_chains
    CHECK xprop PASS 0_unknown 0_unknown
    CHECK xprop_netlist PASS 0_unknown 0_unknown

``make signoff`` therefore exited non-zero, on the synthesis margin alone. The
slack correlation passed with 0.1 ps to spare, and its estimate still reads
+25.3 ps pessimistic on the mean, so a small change of the layout can tip it.
The figures went to ``runs/signoff.csv`` by ``--record``, and the layout
picture in ``runs/layout.png`` is this run's.

Release run
-----------

Run r12 was ``signoff run signoff/wgd.toml -j 6 --release`` on the build of
run r11, from the same clone at commit a2ee745, which adds the recorded
figures and changes no design or flow file. It took 71 minutes. Its lines
differ from r11's in the times and in the record item, which a release
compares::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS wgd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The block is released as 1.0 (tag ``v1.0``). The setup margin after synthesis
is the project's own target and stays open in ``signoff/pending``; the release
bars of the sign-off command do not cover it.

``.ci/run`` on a clean clone of commit 11653fc, with an empty ``HOME``, ran the
sign-off items beside the flow and ended in ``ci: 6 passed, 0 failed`` after
686 s, against the 26 minutes of the serial CI of run r08 (DR24).
