Flow defaults
=============

The layout flow of Sensillum-WGD is the starting point for the next blocks on
ASAP7. What a new block takes from it unchanged stands in ``flow/tech``: the
script that writes the technology set-up from the installed kit, the cell list,
the layer crowding table and the stage margins. The stage scripts in ``flow``
are this block's own (floorplan, macros, grid, clock tree) and serve a new
block as examples only.

Technology set-up
-----------------

``make tech`` runs ``flow/tech/make_tech.py``, which reads the installed kit and
writes ``build/tech``. Synthesis and every layout stage source
``build/tech/tech.tcl`` first, and then the corner files that they time at
(``corner_ss.tcl``, ``corner_tt.tcl``, ``corner_ff.tcl``). The make files read
the same set-up from ``tech.mk``.

==================  ============================================================
Item                Default
==================  ============================================================
corners             SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C),
                    each with the RVT, LVT and SLVT libraries and the SRAMs'
                    one typical view
signal routing      M2 to the block's top layer, M1 for cell pins and rails
clock routing       M4 to the top layer
supply              up to the block's top supply layer
wire RC             unit R and C of each layer from the kit's extraction rules,
                    with the neighbour spacing of the crowding table
==================  ============================================================

The top layer and the supply layer come from the ``[routing]`` table of the
block's locked limits, M7 and M9 for this block, so a new block names its own
there and gets the same set-up. ``make_tech.py`` stops when a file of the kit is
missing, when a layer is not in the kit's technology LEF, or when the cell list
or a table below does not parse.

Cell list
---------

``flow/tech/dont_use.txt`` removes cells from the kit's libraries. Each line
gives a name pattern, the stages it applies to (``all``, or ``synthesis`` for the
scan flip-flops that the scan step puts in later) and the written reason. The
set-up fails when a pattern matches no cell of the kit, and when a cell that
stays has fractional drive, a drive of 16x or more, or is a flip-flop without a
scan twin (the reset synchronizers' ``DFFASRHQNx1`` excepted). Of the kit's
633 cells, 381 stay and 357 of them are open to synthesis, as ``make tech``
prints them. To change the list, add or remove a line with its reason and run
``make tech``.

Layer crowding table
--------------------

``flow/tech/layer_crowding.txt`` gives, for each signal layer, the spacing of the
neighbour wires at which the kit's capacitance pattern matches the extraction
of a routed block, and where needed the upper plane that the pattern runs
under. It is generated, and its first line names the command and the routed
designs behind it. The table in use was calibrated on the mean of the routed
blocks of runs r34 and r36, the first layouts with the cell list of release
1.4, whose table of runs r16 and r17 had drifted to -5.3% and -8.1% on M6 and
+8.9% on M7. The fits of M6 and M7 move against each other with the wire that
the router puts on M7 (27,474 um on run r36, 31,211 um on run r34 and some
40,000 um on the layouts of release 1.3), by up to 8% between layouts, so a
table taken from one layout alone can miss the next one by more than the 5%
bound.
The table of run r10 had drifted to 5.4% on M6 and 6.0% on M7 by run r16, and
that of run r07 to 7.1% on M7 by run r10, so calibrate it again after any
change that moves long nets between layers, on more than one layout where you
can.

The table prices the wire of a routed net, and the layer RC check judges it on
the routed wires alone. The global route estimate of the same nets reads
higher, which the next section corrects.

Calibrate it again once a new block has routed, and whenever the layer RC check
misses 5% on any layer:

1. Run ``make rc-correlation`` on the routed block. It extracts the block and
   writes the unit R and C of each layer fitted to that extraction to
   ``build/checks/route_fit.txt``.
2. Run ``python3 flow/tech/calibrate_crowding.py --fit build/checks/route_fit.txt``,
   which rewrites the table and prints the spacing and pattern of each layer.
   Give ``--fit`` the fits of several routed runs to take their mean.
3. Run ``make tech`` and the flow again from placement, and commit the table
   with the run record that shows the new correlation.

Global route estimate factor
----------------------------

``flow/tech/route_estimate.txt`` holds one factor on the wire capacitance with
which the route stage prices the global routes. ``make_tech.py`` writes the
table's values times the factor to ``build/tech/route_rc.tcl``, which
``flow/route.tcl`` reads in place of ``rc.tcl``; every other stage prices wires
by the table itself. The file is generated, and its first line names the
command and the routed run behind it.

The factor is needed because the nets on the worst paths run with fewer close
neighbours than the block's wires on the mean, which the crowding table
describes, and because their global routes run somewhat longer than their
detailed routes. On a layout of release 1.3's sources, over the 1,360 nets on
the 200 worst extracted setup paths of the route stage, the estimate without
the factor read 19.5% over the OpenRCX extraction of the routed block. The
table on the nets' routed lengths read 11.5% over it, and the global routes of
the nets that repair left alone were 5.6% longer than their detailed routes.
The coupling capacitance of these nets was 0.055 fF/um against 0.078 fF/um on
the other nets of 10 to 80 um, at the same ground capacitance. Over all nets
the estimate read 5.2% over the extraction and the table on the routed lengths
0.4%, and the gap did not grow with a net's pins, since vias and the M1 pin
access carry no capacitance in the estimate. On the worst paths of run r19 the
gap made the global route slack read 36.6 ps low on the mean and up to 69.2 ps
low, against the 44.4 ps that the slack correlation allows. A per-layer table
cannot take out a gap that only the timing-critical nets have without failing
the layer RC check. The router's other estimates (routes through the gcell
centres, and a forecast from the kit's extraction rules) read 24.2% and 20.6%
over the extraction on the nets that repair left alone, where the estimate in
use read 20.1% over it, and the layer adjustments of the global router changed
the mean slack gap by under 3 ps (the study of run r22).

The factor in use, 0.841, is the ratio of the extraction to the estimate over
the 1,468 nets on the 200 worst paths of run r19 (1,253.5 fF extracted from the
final layout against 1,489.7 fF estimated). It scales the unit C of every
layer, so the values that the route stage uses lie outside the 5% that the
layer RC target allows, 13.1% to 18.2% under extraction on M2 to M7 on the
layout of release 1.3's sources. ``make rc-correlation`` reports them apart
from those of ``rc.tcl`` and fails on them. With the factor, the route stage of
run r22 on r19's clock tree database read its worst endpoint at +78.5 ps, and
its 200 worst endpoints lay 8.2 ps under their extracted slack on the mean and
38.4 ps at most (3.5% of the period). The route stage writes what the next
calibration needs: the factor it used (``reports/global_route_factor.txt``),
its estimate of the repaired routes (``reports/global_route_estimate_ss.spef``)
and its 200 worst extracted paths with their nets
(``reports/route_worst_paths.rpt``). Calibrate the factor again after the
crowding table changes, and whenever the slack correlation's mean gap moves
beyond some 15 ps, never on the layout that the correlation is judged on:

1. Run ``make slack-correlation`` on the routed block, which extracts the final
   layout to ``build/checks/final.spef``.
2. Run ``python3 flow/tech/calibrate_route_estimate.py --run build/pnr
   build/checks/final.spef``, which rewrites the factor. Give ``--run`` once
   for each of several routed runs to take the mean of their factors.
3. Run ``make tech`` and the flow again from the route stage, and commit the
   factor with the run record that shows the new correlation.

Stage margins
-------------

``flow/tech/stage_margins.txt`` holds the setup margin of each stage as a
fraction of the core clock period, and the hold margin in ps. Setup margins are
checked at SS and hold margins repaired at FF. Hold margins are not scaled with
the period, because they cover the change from estimated to extracted wires.

============  ============  ==================  ===========
Stage         Setup margin  At 1,111 ps         Hold margin
============  ============  ==================  ===========
synthesis     0.15          167 ps held in      none
                            hand
placement     0.10          111.1 ps            none
clock tree    0.06          67 ps               10 ps
global route  0.03          33 ps               5 ps
ECO           0             0 ps                0 ps
============  ============  ==================  ===========

``make_tech.py`` copies the table into ``tech.tcl``, where a stage calls
``stage_setup_margin STAGE CLOCK`` for the setup margin in ps and
``stage_hold_margin STAGE`` for the hold margin. The clock tree and global route
stages take the setup margin to whole ps, and placement takes it unrounded, as
they did when this block was laid out. Note that the placement is sensitive to
that difference, and repaired to 111 ps in place of 111.1 ps it came out
differently. Synthesis aims at the period less its margin, and because its
aim alone leaves at most some 120 ps unused, it also meets the core clock with
its margin, taken to whole ps, added to the setup uncertainty. The margin
figure adds the held time back (run r16). ``make
stage-margins`` judges each stage against the same table. A change to the table
runs synthesis and the stages from placement on again. ``ECO_SETUP_MARGIN`` and
``ECO_HOLD_MARGIN`` (ps) can raise the ECO's aims for one run.

Figures of this block
---------------------

The flow reached these figures on this block, at SS for setup and FF for hold,
in mode ``func`` (run r23, the whole run of release 1.2's sources):

============  ============  ============  ============
Stage         Setup WNS     Share         Hold WNS
============  ============  ============  ============
synthesis     +84.0 ps      7.6%          n/a
placement     +128.4 ps     11.6%         n/a
clock tree    +89.8 ps      8.1%          +10.00 ps
global route  +78.5 ps      7.1%          +7.04 ps
routed, ECO   +70.6 ps      6.4%          +6.68 ps
============  ============  ============  ============

Synthesis missed its margin with 167 ps held in hand, and the other stages met
theirs. Sign-off gave +82.8 ps of setup at SS and +5.95 ps of hold at FF on the
same layout, some 12 ps more setup than the flow's own extraction after
routing, which reads more capacitance than sign-off's (run r22's record). The
unit R of M2 to M7 agreed with extraction within 0.1% and the unit C of
``rc.tcl`` within 4.4%. The global route slack of the 200 worst endpoints lay
up to 38.4 ps from the extracted slack, against the 44.4 ps allowed, with a
mean of +8.2 ps. In run r19, before the global route estimate's factor, the
same figures were +58.4 ps after global route and 69.2 ps of slack gap, and in
run r11 of release 1.0 +59.0 ps of synthesis slack, 1.9% in C and 44.3 ps of
slack gap.

What a new block sets for itself
--------------------------------

Besides the crowding table and the global route estimate's factor, these
settings were tuned on this block and are worth a first look on the next one:

- The tracks that global routing holds back (15% of M2, a fifth of M3, 10% of
  M4 to M7, in ``flow/route.tcl``), which left no overflow here only after
  several trials (run r07), and on M2 once more in run r39.
- The hold margins, chosen so that hold after extraction stays positive. On
  this block the ECO had no hold to repair and sign-off found +7.1 ps at FF.
- The synthesis margin, which depends on the logic depth of the design's
  one-cycle loops more than on the flow. This block's fit engine kept it
  between 4.0% and 7.7% after three restructures and four synthesis settings
  (runs r08 to r11), and at 7.6% after release 1.2's three attempts (runs r16
  to r21). Synthesis runs at its highest effort here.
