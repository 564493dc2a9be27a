Sign-off of the retry slots
===========================

The third whole sign-off run took the layout of commit 6ef853e, built by
``make layout`` at the flow's pinned thread counts: the RTL with one retry slot
per queue, the drained core's totals and the register handshake's core reset
(run r07), the layer crowding table calibrated on r07's routing, and global
routing that holds back a fifth of M2 and M3 and 10% of M4 to M7. The flow's
own figures at SS in ``func``:

============  =========  ======  ======  =====
Stage         WNS (ps)   Margin  Target  Met
============  =========  ======  ======  =====
synthesis     +77.0      6.9%    15%     no
placement     +123.3     11.1%   10%     yes
clock tree    +87.1      7.8%    6%      yes
global route  +64.4      5.8%    3%      yes
routed, ECO   +81.1      7.3%    n/a     n/a
============  =========  ======  ======  =====

Hold at FF was +7.6 ps after the ECO, global routing left no overflow and the
router left no marker. The block has 117,146 cells after synthesis, on a core
of 265.68 by 166.05 um at 53.0%. The ``core_clk`` tree reaches its 20,826
registers at 291.6 ps on average at SS, with 42.2 ps of skew, port registers
within 21.0 ps of the mean and the SRAMs' clock pins from -23.7 to +19.1 ps of
it.

Lines from the run's log, with the sign-off's own timing after extraction::

    PASS  design       14 of 14 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  crossings    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  lvs          7 of 7 items passed
    PASS  macros       15 of 15 items passed
    PASS  power        4 of 4 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        39 of 39 items passed
    PASS  corners      11 of 11 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    FAIL  mutants      1 of 2 items passed
      fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

The sign-off's timing gives setup +92.2 ps at SS and hold +7.1 ps at FF in
``func``, and setup +856.8 ps at SS and hold +7.1 ps at FF in ``shift``. Paths
that touch the SRAMs are estimates, because their timing views are typical
only. The static IR drop is 1.51% on VDD and 1.17% on VSS.

The run took the testbench of commit 6ef853e, before the tests that were added
for the survivors of its mutant draw. The testbench of commit 78d51cc catches
26 of 30 mutants of the same draw on the same RTL and passes the item, in a CI
run of commit 7884ec9 and again on its own at commit 14ac2ab::

    PASS  coverage     3 of 3 items passed, 324 s
    PASS  mutants      2 of 2 items passed, 1019 s

Of the four survivors left, the allocator's miss flag cannot be reached while
the fit bound holds, and the other three were judged out of reach by reading
the RTL: a record slot above 32 on a core of 32 register segments, and two
bits of the run scan and the window fit whose other inputs are constant there.

The constraint audits took the rest of the run's 2 hours 11 minutes::

    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          23 of 23 items passed
    PASS  routing      6 of 6 items passed
    PASS  goals        3 of 3 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL wgd (not signed off): 27 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run's figures are in ``runs/signoff.csv``, which ``signoff run --record``
wrote. With the testbench of commit 78d51cc the design, bench, coverage and
mutant items pass on the same RTL, but the command has not been run whole with
it, so its gate-level simulations have not run the new tests. The project's
own checks still miss the synthesis margin and the slack correlation, and the
block is not signed off.

The project's own checks on this layout:

=====================  ===================================  ====================
Check                  Figure                               Target
=====================  ===================================  ====================
stage margins          synthesis 6.9%, placement 11.1%,     15%, 10%, 6%, 3%
                       clock tree 7.8%, global route 5.8%
layer RC               R within 0.1%, C within 2.3% on      5% on M2 to M7
                       M2 to M7
slack correlation      31 of 200 endpoints off, worst       4% of the period
                       +58.7 ps at ``u_fit.waiting[17]``,   (44.4 ps)
                       mean +34.7 ps
SLVT share             4.6%                                 28%
scan shift             17 of 17 chains                      all
unknown outputs        none on RTL or netlist               none
=====================  ===================================  ====================

The slack correlation was looked at on its worst endpoint. Its path from
``u_retire.credit_waves[5]`` has the same 34 cells after global route and in
the routed block, and the extracted arrival is 75 ps earlier, spread over
every stage, with the capture clock 16 ps earlier. The last net carries
11.2 fF after global route against 7.8 fF extracted. The unit R and C agree,
so the global routes' wires are longer than the routed ones. The global-route
estimate has not been calibrated for that, and the item stays open.

The synthesis margin stays open after three restructures (run r07).
