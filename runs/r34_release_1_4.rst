Release 1.4
===========

Release 1.4 mends the walker's handling of queue updates that meet in one
cycle, the front end's sharing of the packet buffer, which shut the packet
port for long runs, the cell list, and the layer RC check, which did not see
the values of the global route stage. Runs r34 to r36 laid the changes out, and
the whole run r35 signed off commit f17e29b with ``--record``. The build
folders of release 1.3 were gone, so release 1.3's sources were first laid out
again on this machine as the reference (commit fe5b157, synthesis +84.0 ps and
ECO stage +40.83 ps of setup and +6.96 ps of hold, as in run r32). Setup and
hold below are the flow's own timing at SS and FF, unless a line names
sign-off.

Faults and their mends
----------------------

Each fault has a testbench test that fails on release 1.3 (fe5b157) and passes
on release 1.4. The commit messages quote each failure.

====================================================  ===================================  ============================
Fault on release 1.3                                  Test (run)                           Mend
====================================================  ===================================  ============================
a GRID or NEEDS packet behind a resumed dispatch       ``bad_after_resume`` (8)             a re-check of a dispatch
walked, because a re-check written later in the                                            that ends in the cycle is
block cleared its bad mark                                                                 void, a failed check final
a dispatch ended as its parked workgroup resumes       ``resume_abort`` (8)                 the resume step no longer
never closes: the step, registered before the                                              depends on the mark, and a
check, ends it in a cycle that grants nothing                                              dispatch ends only with a
                                                                                           grant
a dispatch ended during a launch stall is parked       ``stall_abort`` (6)                  a rewind to a failed
again and holds its level                                                                  current dispatch does not
                                                                                           park its queue
a failed retry counted after the abort token           ``abort_starving`` (5)               retries and resumes after
leaves a starving queue with nothing to walk                                               the token are not taken
with a full ring, a rewind reloads a slot that was     ``full_ring_rewind`` (2)             the fit engine leaves the
refilled, and walks the new packet from the old                                            close of a resumed last
coordinates                                                                                workgroup to the walker
a buffer read loses the load path to staged            ``full_ring_rewind`` (2)             a lost read is held and
packets every time, and its queue stops                                                    loaded in the next cycle
the dispatch behind a closing or ended one escapes     ``random_config`` (10)               the prefetched dispatch
the check after a configuration write, and a                                               takes the check, and no
waiting workgroup of an ended dispatch launches                                            waiting workgroup of an
after a later write                                                                        ended dispatch is retried
``pkt_ready`` low for up to 202 cycles while           ``port_open`` (2), a check in        a read starts only when the
packets wait                                           every run                            write queue can hold its
                                                                                           beats, each queue once a
                                                                                           round
====================================================  ===================================  ============================

The testbench also checks ``reg_ack`` low at the first ``reg_clk`` edge after
either reset pin falls (it allowed three edges), and was seen to fail on a
register block whose acknowledge takes only the registered reset. The
scoreboard names a launch of a GRID or NEEDS packet and a launch outside its
grid, bounds each queue's oldest credit to 256 idle cycles once nothing of it
is left to launch or complete, ends the active dispatch that a configuration
write leaves with no core, and reads ``QUEUE_STATE`` of every empty queue at
the end of a run.

The updates of a queue's walker state that can meet in one cycle were listed
and each given its outcome:

==================================================  ================================  ======================
Meeting                                             Outcome in release 1.4            Shown by
==================================================  ================================  ======================
re-check and the advance of the next dispatch       re-check void                     ``bad_after_resume``
re-check and a closing step, token or last grant    re-check void, no ABORTED         ``bad_after_resume``
re-check and a configuration write                  a failed check stays failed, a    reasoned
                                                    good one is checked again
registered resume step and a failing re-check       steps, then the token closes      ``resume_abort``
resume of a bad dispatch's last workgroup           steps, one token closes it        reasoned
rewind and a current dispatch already bad           not parked, token sent            ``stall_abort``
abort token and a failed retry report               report ignored to the next rewind ``abort_starving``
abort token and a resume, same cycle or later       resume ignored                    reasoned
abort token and a pick                              count cleared                     reasoned
rewind of an older slot, its last workgroup         close waits for the walker's      ``full_ring_rewind``
picked from the retry slot, the slot refilled       token after the reload
read data and a staged packet of another queue      staged first, read held a cycle   ``full_ring_rewind``
configuration write and a closing or ended          prefetched dispatch checked       ``random_config``
current dispatch with one prefetched
check of a dispatch and a later write, before its   waiting workgroup not retried     ``random_config``
abort token reaches the fit engine
re-check and a staged packet                        staged packet left to a read      ``random_config``
rewind and a release                                kept parked while the slot is     reasoned
                                                    full
step and a release or a failed check                step clears parked                reasoned
advance and a load to the prefetch slot             unchanged                         reasoned
==================================================  ================================  ======================

Rewind and load, rewind and grant or step, rewind and re-check, and load and
re-check cannot meet in one cycle, nor rewind and resume or a retry report on
one queue. Rows marked reasoned were read from the RTL and not set up by a
test of their own.

Run r36: the cell list on release 1.3's RTL
-------------------------------------------

The cell list lost the eight cells of fractional drive above 1x (NAND2x1p5,
NOR2x1p5, three ICG and three CKINVDC cells), and the layer RC check took the
global route stage's values too (commits 563d0f2 and b40c273). Run r36 laid
out release 1.3's RTL (fe5b157) with these two changes. Synthesis read
+173.0 ps (15.6%), and the layout met every stage margin and the slack
correlation (2.3%), but the layer RC check failed on both sets of values:

=========  ================  =================
Layer      rc.tcl            route_rc.tcl
=========  ================  =================
M5         +5.3%             -11.4%
M6         -8.1%             -22.7%
M7         +8.9%             -8.4%
=========  ================  =================

The router put 27,474 um on M7 against some 40,000 um on release 1.3's
layout. The global route stage's values lie under extraction by the factor
0.841 on the unit C. On release 1.3's layout, the 1,360 nets of the 200 worst
paths carry 0.055 fF/um of coupling against 0.078 fF/um on the block's other
nets of 10 to 80 um, and their global routes are 5.6% longer than their
detailed routes. No per-layer value and none of the router's other estimates
(gcell centres, 1.242 of extraction; a forecast from the extraction rules,
1.206) corrects that, so the factor stays and the route stage's layer RC is
listed as missed (``signoff/pending``, ``doc/flow.rst``).

Run r34: the walker and front-end repairs
-----------------------------------------

Run r34 laid out commit 268cda1, with the walker's mends for the first five
faults above, the front end's repair and the cell list: synthesis +124.0 ps
(11.2%), placement +126.31 ps, clock tree +95.96 ps, global route +69.15 ps,
ECO stage +57.28 ps of setup and +7.50 ps of hold. The layer RC check read
-5.3% on M6 for rc.tcl, with 31,211 um on M7. The testbench then found two
more faults on the combined RTL, the read lost to staged packets (queue 3 of
``full_ring_rewind`` stopped after 129 lost reads in 1,000 cycles) and the
check that the dispatch behind a closing one escaped (``random_config`` +seed=1,
queue 2's dispatch 0x913c checked 284 cycles after the write, against a later
setting), which commits 51ac88c and 8c5a5d9 mend.

The crowding table was calibrated again on runs r34 and r36 (commit a54a9de),
which moved M6 from 0.1755 to 0.1881 fF/um, M7 from 0.1416 to 0.1326 and M5
from 0.1460 to 0.1393.

Run r35: the release layout and its sign-off
--------------------------------------------

Run r35 laid out commit 8c5a5d9, the walker and front end as released, and the
whole sign-off ran on that build at commit f17e29b, which adds only documents,
with ``--record`` (``make signoff SIGNOFF_FLAGS=--record``). The command ended in
``SIGNOFF PASS wgd: 28 passed``; frozen, antenna, rebuilt, levels, faults and
record had nothing to judge (N/A), and the record check wrote 19 figures to
``runs/signoff.csv``. The routing check alone took 7,001 s, and the whole
command some 7,000 s of sign-off after the layout. The project's checks ran
beside the sign-off's last items, as separate ``make`` invocations on the same
build, and ``make signoff``'s own pass over them was stopped; their results are
those of the separate invocations.

=============================  ==================  ==================
Figure                         r32 (release 1.3)   r35 (release 1.4)
=============================  ==================  ==================
Synthesis cells                115,302             115,809
Synthesis setup (estimate)     +84.0 ps (7.6%)     +156.0 ps (14.0%)
Placement setup                +128.4 ps (11.6%)   +126.81 ps (11.4%)
Clock tree setup               +88.5 ps (8.0%)     +91.83 ps (8.3%)
Global route setup             +50.4 ps (4.5%)     +74.90 ps (6.7%)
Routed and ECO setup / hold    +40.83 / +6.96 ps   +67.58 / +6.92 ps
Sign-off setup SS / hold FF    +52.7 / +6.24 ps    +79.5 / +7.24 ps
Sign-off shift setup SS        +881.8 ps           +852.5 ps
Clock insertion, skew, port    268.3, 28.4, 11.5   290.1, 32.2, 16.4
Slack correlation              29.8 ps (2.7%)      38.2 ps (3.4%)
Final utilization              56.4%               56.9%
SLVT share                     4.9%                5.4%
Static IR VDD / VSS            1.52% / 1.17%       1.52% / 1.18%
Power, workload at TT          not recorded here   147.04 mW
Cell area (sign-off)           18,999 um2          19,193 um2
Wire length (sign-off)         926,919 um          964,696 um
Mutants                        27/30, 18/20        27/30, 18/20
Line / branch coverage         99.4% / 99.3%       99.8% / 99.8%
=============================  ==================  ==================

Overflow was 0 and the router's DRC count 0. The layer RC check failed: the
crowding table (rc.tcl) read M5 C -5.7% against 5%, with 37,416 um on M7, and
the global route stage read 12.9% to 20.7% under extraction (M5 -20.7%). The
synthesis margin, 14.0%, misses 15%. These three stand in ``signoff/pending``
with their causes. Every other project check passed: utilization, SLVT share,
clock trees, slack correlation (mean +8.7 ps), scan shift (17 of 17 chains;
21,055 functional flip-flops on the chains; 2,602 and 144 spare clock gates on
``scan_en``; 288 spare flip-flops off the chains), unknown outputs on RTL and
netlist, lint at 32, 48, 64 and 128 segments, and the unit proofs (9 passed).
The spare table counted 144 tiles and 2,736 cells, each kind equal to the plan,
with the nearest spare at most 15.1 um from any sampled row position and at
least 56 gates and 8 flip-flops within 30 um.

The sign-off's bench figures (its own simulator) read a launch rate of 1.000 on
large grids, 11 cycles from packet to first launch, 4 cycles from completion
to free (5 in ``open_close`` on the project's simulator), and backlog launch
rates of 0.498, 0.736 and 1.0 for dispatches of two, three and four
workgroups. The first two miss one launch per cycle, bound by the packet
buffer's one port, and the integration guide states the limit.

What was not checked, and weaknesses:

- Line and branch coverage leave the walker's release of a parked queue that is
  not kept (lines 776 to 778) unreached; no input of the specification reaches
  it.
- The tests of faults 1 and 2 meet the update pair at one delay each, as found
  on release 1.3; other delays are left to the random runs.
- The scoreboard's credit bound applies to idle queues only, its rule for
  ended dispatches judges the oldest dispatch of a queue only, the idle queue
  check runs at the end of a run only, and its dispatch numbers wrap at 8,192.
- ``random_config`` compares only the GRID flag of the register file with the
  model, and ``+seed`` does not seed the processes of each test apart.
- The backlog rate bounds leave some 0.02 of margin, and the four-workgroup
  check needs a launch on every cycle.
- ``reg_ack`` is checked at the first ``reg_clk`` edge after a reset pin falls,
  not after the pin rises.
- The front end's bound of 14 reads in 181 cycles was derived by hand, and
  depends on the walker's read order.
- Rows of the meeting table marked reasoned have no test of their own.
- A staged packet held while configuration checks run can take longer than the
  12 cycles from packet to first launch; the interface states the condition.
- A layer's fit moves by up to 8% between layouts of one netlist, so the
  crowding table can meet on one layout and miss on the next.

Run r37: the release run
------------------------

Run r37 laid out commit f17e29b again from an empty build on another machine,
with the same thread counts, and its stage figures equal r35's to the last
digit (synthesis +156.0 ps, ECO stage +67.58 ps of setup and +6.92 ps of
hold). The sign-off then ran on that build at commit 2cf93f9, which adds only
run r35's record and documents, with ``--release`` (``make signoff
SIGNOFF_FLAGS=--release``). It ended in ``SIGNOFF PASS wgd: 29 passed``, with
frozen, antenna, rebuilt, levels and faults not applicable, in some 3,100 s:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 1206 s
   PASS  lvs          7 of 7 items passed, 1255 s
   PASS  gatesim      24 of 24 items passed, 1877 s
   PASS  drc          3 of 3 items passed, 2433 s
   PASS  ir           2 of 2 items passed, 2600 s
   PASS  mutants      2 of 2 items passed, 2700 s
   PASS  routing      6 of 6 items passed, 3097 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS wgd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +79.5 ps at SS and hold +7.24 ps at FF, shift setup +852.5 ps, power
147.04 mW and IR drop 1.52% read as in r35. The project checks that followed
in the same command gave the same results as on r35: stage margins failed on
synthesis (14.0%), the layer RC check on M5 (-5.7% for the table, -20.7% for
the global route stage), and every other check passed, with the unit proofs at
9 passed. ``make signoff`` therefore ended in a failure of the project checks,
as the three rows of ``signoff/pending`` state.
