Release 1.5
===========

Release 1.5 mends the front end's use of the packet buffer, which stood idle
while reads waited and pushed a packet's beats behind reads, and the walker's
re-checks after a configuration write, which kept a packet at an empty queue
from its staged load. Its layout meets the crowding table's layer RC target
again. Runs r38 to r43 laid it out, the whole run r43 ran the sign-off with
``--record``, and the release run r44 ran it with ``--release``. Setup and hold below are the flow's own timing at SS and FF,
unless a line names sign-off.

Faults and their mends
----------------------

Each fault has a testbench test that fails on release 1.4 (2cf93f9) and passes
on release 1.5. The commit messages quote each failure.

====================================================  ===================================  ============================
Fault on release 1.4                                  Test (run)                           Mend
====================================================  ===================================  ============================
the packet buffer idle while a read is requested:     ``backlog_rate`` (2): 0.467 and      a read starts in the cycle
the read's beats began a cycle after it was taken,    0.708 launches per cycle for         it is requested, the room
the room test read the write queue of the cycle       dispatches of two and three          test is gone, and the walker
before, and the front end refused queues served       workgroups, against 0.498 and        requests round-robin from
in a round while the walker moved its request on      0.748                                the queue read last
every cycle
a packet at an empty queue within a configuration     ``config_latency`` (9): 18 cycles    re-checks have a checker of
write's checks waited for a buffer read, and a        to the first launch in 16 of 48      their own, and a dispatch
dispatch loaded in the write's cycle was checked      rounds                               loaded or checked in the
again                                                                                      write's cycle keeps its check
a buffer read that starts beside a packet's first     ``read_clash`` (4): up to 15 cycles  beats are written ahead of
beat pushes both beats behind its two cycles, and     (53 of 160 rounds over 12); 17 on    reads, and a beat that meets
the packet is staged two or more cycles late          bbf2777, the first mend's RTL        a read's second cycle waits
                                                                                           one cycle
====================================================  ===================================  ============================

The third fault was found by ``config_latency`` on the first mend (commit
bbf2777), which measured 13 cycles in one round of 48, and ``read_clash`` was
written to reach it. Release 1.4 has it too.

The updates that can meet in one cycle, beyond release 1.4's table:

==================================================  ================================  ======================
Meeting                                             Outcome in release 1.5            Shown by
==================================================  ================================  ======================
read request and a beat to write                    beat written, read waits          ``read_clash``, in 70
                                                                                      of 160 packets
beat arriving in a read's second cycle              held one cycle, then written      ``read_clash``: 12
                                                                                      cycles in 17 rounds
held beat and a read start                          cannot meet                       front end assertion
read request voided by a rewind of its queue        no read, request moves on         walker assertion
re-check and a load of another queue                both checked, each on its own     reasoned
                                                    checker
re-check and a load of its own queue                re-check void, as a load to the   reasoned
                                                    current slot needs it free or
                                                    ending; a load to the prefetch
                                                    slot needs room, and a prefetch
                                                    re-check a full queue
re-check and a staged packet                        both taken                        reasoned
load or re-check in a configuration write's cycle   check kept: the registers take    reasoned
                                                    the write at that edge
==================================================  ================================  ======================

The counts in the first row come from a copy of the bench that reads the
front end's signals, outside the repository; the bench itself sees only the
ports. Rows marked reasoned were read from the RTL and not set up by a test of
their own. ``config_latency`` and ``random_config`` run configuration writes
against loads and re-checks, but no check confirms which of these meetings
they reach.

The front end asserts that a held beat never meets a read and that a requested
read starts within four cycles; the walker asserts that a wanting queue waits
for at most seven reads of other queues and 32 cycles, and that only a rewind
voids a request. Each assertion was seen to fire on a mutant of the RTL outside
the repository (a read allowed beside a held beat, five cycles between read
starts, ``pkt_ready`` never lowered for a read, a fixed lowest-queue read
choice), and the last two mutants also fail ``backlog_rate``'s figures. The
bench's simulator ends with exit code 1 on a fired assertion, which fails the
run.

Run r38: release 1.4 again
--------------------------

The build folders of release 1.4 were gone, so commit 14273c6 (release 1.4's
sources) was laid out again on this machine. The figures read from it equal
run r35's: synthesis +156.0 ps, the layer RC check M5 -5.7% on the crowding
table and -20.7% on the global route stage, with the same fitted values on
every layer. Its timing after routing was not read before the build was
reused.

Runs r39 and r40: the repaired RTL and one track on M2
------------------------------------------------------

Run r39 laid out the first front end and walker mends (commit bbf2777) on
release 1.4's flow: synthesis +157.0 ps (14.1%), clock tree +89.51 ps, global
route +74.90 ps, and one gcell edge of M2 over its capacity by one track (21
of 20), at (175.0, 137.1) um under the bottom edge of core 6's record SRAM. The
nets there are the east-west nets to the free registers of the alloc units of
cores 4 to 7, which stand east of the record SRAMs. Global routes use a fifth
of M2 over the core, so run r40 held back 15% of M2 in place of a fifth (M3
keeps a fifth): no overflow, the tightest area at 119%, the detailed router no
marker, ECO stage +56.98 ps of setup and +6.26 ps of hold. The crowding table of
release 1.4 read M7 at -6.7% on r40, and M5 at -2.2%.

Runs r41 to r43: the crowding table and the release layout
----------------------------------------------------------

The table was calibrated on the mean of runs r38 and r40 (commit bf5811e). On
the same RTL, run r41 with that table read within 4.4% on every layer (M3
+4.4%), and run r42, with a table of r40 alone, M6 at +6.3%. The synthesis
estimate moved with the table, from +157.0 ps to +133.0 ps on r41 and
+112.0 ps on r42, as the estimate of a different netlist.

Run r43 laid out the front end of commit 9d6aad7 with the table of r38 and r40,
and the whole sign-off ran on that build at commit 520c72f, which adds only
the testbench's ``read_clash``, the pending rows and documents, with
``--record`` (``make signoff SIGNOFF_FLAGS=--record``). The design file's new
bench entry made ``make signoff`` synthesize again, to the same netlist, and
the placed layout stood. The command ended in ``SIGNOFF PASS wgd: 28 passed``
in 3,125 s; frozen, antenna, rebuilt, levels, faults and record had nothing to
judge (N/A), and the record check wrote 22 figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 1345 s
   PASS  power        4 of 4 items passed, 1408 s
   PASS  gatesim      24 of 24 items passed, 1926 s
   PASS  ir           2 of 2 items passed, 2058 s
   PASS  drc          3 of 3 items passed, 2327 s
   PASS  mutants      2 of 2 items passed, 2491 s
   PASS  routing      6 of 6 items passed, 3125 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wgd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================  ==================  ==================
Figure                         r35 (release 1.4)   r43 (release 1.5)
=============================  ==================  ==================
Synthesis cells                115,809             115,810
Synthesis setup (estimate)     +156.0 ps (14.0%)   +134.0 ps (12.1%)
Placement setup                +126.81 ps (11.4%)  +132.05 ps (11.9%)
Clock tree setup               +91.83 ps (8.3%)    +88.29 ps (7.9%)
Global route setup             +74.90 ps (6.7%)    +75.91 ps (6.8%)
Routed and ECO setup / hold    +67.58 / +6.92 ps   +73.08 / +7.59 ps
Sign-off setup SS / hold FF    +79.5 / +7.24 ps    +87.7 / +7.19 ps
Sign-off shift setup SS        +852.5 ps           +851.8 ps
Clock insertion, skew, port    290.1, 32.2, 16.4   287.6, 34.2, 15.9
Slack correlation              38.2 ps (3.4%)      37.5 ps (3.4%)
Final utilization              56.9%               56.5%
SLVT share                     5.4%                4.0%
Static IR VDD / VSS            1.52% / 1.18%       1.52% / 1.18%
Power, workload at TT          147.04 mW           146.88 mW
Cell area (sign-off)           19,193 um2          19,052 um2
Wire length (sign-off)         964,696 um          934,656 um
Mutants                        27/30, 18/20        27/30, 17/20
Line / branch coverage         99.8% / 99.8%       99.8% / 99.8%
Layer RC, crowding table       M5 -5.7%            M7 +4.4%, M3 +3.5%
Layer RC, global route stage   -12.9% to -20.7%    -12.2% to -17.5%
=============================  ==================  ==================

Overflow was 0 and the router's DRC count 0. The crowding table met the layer
RC target on every layer. The synthesis margin, 12.1%, misses 15%, and the
global route stage's layer RC misses 5%; both stand in ``signoff/pending`` with
their causes. Every other project check passed: utilization, SLVT share, clock
trees, slack correlation (mean +15.0 ps), scan shift (17 of 17 chains; 20,896
functional flip-flops on the chains; 288 spare flip-flops off the chains),
unknown outputs on RTL and netlist, lint at 32, 48, 64 and 128 segments, and
the unit proofs (9 passed). ``make signoff`` therefore ended in a failure of
the project checks.

The sign-off's bench figures read a launch rate of 1.000, backlog launch rates
of 0.500, 0.750, 1.000 and 1.000 (two, three and four workgroups, and four with
at most 15 packets a ring), 11 cycles from packet to first launch in its
``packet_latency_cycles`` figure and 12 at most over the runs (``read_clash``),
11 in ``config_latency``, and 4 cycles from completion to free.

What was not checked, and weaknesses:

- The control mutant that holds the walker's request valid when no queue
  wanted a read survives. With it, a queue whose read was loaded in the cycle
  before is requested one cycle earlier when no other queue wants a read, so
  its next read starts a cycle sooner; no test measures the read cadence of a
  single queue. Release 1.4's two control survivors in the fit engine stay.
- Branch coverage leaves the walker's release of a parked queue that is not
  kept unreached (line 819), as in release 1.4; no input of the specification
  reaches it.
- No test measures the buffer's read throughput while the packet port is idle,
  where reads could start every two cycles: a mutant with a read start at most
  every three cycles passed the whole bench.
- ``backlog_rate`` holds 96 to 128 packets in the rings during its window, not
  124 to 127: once ``launch_ready`` rises, packets enter only as the buffer
  reads them. It requires 8 or more in every ring, so that every dispatch needs
  a read. Its dispatch-of-four checks need 1,500 launches in 1,500 cycles, and
  release 1.4's RTL met them too; a mutant with five cycles between reads fails
  them.
- The packet path has no spare cycle: 12 of 12 when a read holds the packet's
  last beat. The bench sees only the ports, so that ``read_clash`` reaches the
  meeting was shown by a copy of the bench that reads the front end, outside
  the repository.
- The re-checks after a configuration write run lowest queue first, so queues
  of lower priority whose dispatches are checked first can launch a workgroup
  each before a queue of higher priority whose dispatch waits for its check;
  ``config_latency`` saw a priority-7 dispatch interleaved so on release 1.4
  and 1.5. No test checks the order of launches after a write.
- The tests of release 1.4's weaknesses list stand as listed there (scoreboard
  limits, ``random_config``'s GRID-only compare, ``reg_ack`` after a reset pin
  rises, the meeting rows marked reasoned).

Run r44: the release run
------------------------

Run r44 laid out commit 520c72f again from an empty build in a clean clone,
with the same thread counts. Its synthesis estimate (+134.0 ps), its ECO stage
(+73.08 ps of setup, +7.59 ps of hold) and its ECO stage's DEF equal r43's, byte
for byte in the DEF. The sign-off then ran on that build at commit 4a5f4be,
which adds only run r43's record and documents, with ``--release``
(``make signoff SIGNOFF_FLAGS=--release``). It ended in ``SIGNOFF PASS wgd:
29 passed``, with frozen, antenna, rebuilt, levels and faults not applicable,
in 3,135 s:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 1394 s
   PASS  gatesim      24 of 24 items passed, 2176 s
   PASS  ir           2 of 2 items passed, 2215 s
   PASS  drc          3 of 3 items passed, 2566 s
   PASS  mutants      2 of 2 items passed, 2740 s
   PASS  routing      6 of 6 items passed, 3135 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS wgd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +87.7 ps at SS, hold +7.19 ps at FF, power 146.88 mW, IR drop 1.52% and
cell area 19,052 um2 read as in r43. The project checks that followed in the
same command gave r43's results: stage margins failed on synthesis (12.1%),
the layer RC check on the global route stage (M2 -17.5%) while the crowding
table met (M7 +4.4%), every other check passed, lint passed at every segment
count and the unit proofs gave 9 passed. ``make signoff`` therefore ended in a
failure of the project checks, as the two rows of ``signoff/pending`` state.
