Retry slots and the register handshake
======================================

Six cases from a second review of the plan were turned into testbench runs
(DR16 to DR21 in the design review) and run on the RTL of commit b383068.
Three passed as they stood (``bound_merge``, ``parked_wake``,
``starving_pair``). Three failed::

    ERROR scoreboard t=1074000 cycle 965: reg_ack rose while a domain is in reset (reg_rst_n 1, core_rst_n 0)
    ERROR tb t=3910000 cycle 3516: free latency 7 over 30 samples, 3 of them over the bound of 5
    ERROR tb t=2165000 cycle 1946: free latency 21 beside opens and closes, 2 of 4 samples over the bound of 5

The first came from the register domain learning of a core reset only through
a two-stage synchronizer, so an echo sent just before the reset still raised
``reg_ack``. The register domain now takes ``core_rst_n`` through a reset
synchronizer of its own, which the pin asserts at once. The second came from
the one-entry retry slot, which held the queue that parked first while the
workgroup that the completion could hold went back through the walker. Every
queue now has its own slot, and after a release the slots are retried one per
cycle, those that fit a just-credited core first. The third was not caused by
dispatch opens and closes, which never delay completions. A workgroup that
needed a whole core waited 20 cycles for the allocator's report to merge four
freed runs. A core with nothing left in flight now gets its whole totals at
the last completion.

All 18 runs and random seeds 2 to 9 pass in Verilator on commit b613463, with
``free_latency_cycles`` 4 in ``latency`` and ``parked_free`` and 5 in
``open_close``.

Layout
------

The retry slots grew the fit engine from 14,702 to 18,096 cells and the block
to 116,325. The first layouts of the new netlist failed in three places, each
fixed before the next run:

- The credit-ordered choice of the next retry was the worst path after
  placement, +42.1 ps, from ``u_retire.credit_core`` through a chain of
  comparisons to ``u_fit.waiting``. The counts of the credited core are now
  registered a cycle ahead, with the core known from the record read, and the
  slot is chosen by pairwise comparisons. Placement WNS rose to +124.3 ps.
- Global routing left one track of overflow on two edges at the fit engine.
  Its padding went from one site to two on each side.
- After the clock tree, hold repair put a buffer on the record SRAM write data
  of core 15 and took the worst setup slack from +87.9 to +57.4 ps, under the
  6% margin. A setup repair that keeps the hold buffers now follows it, for
  +85.8 ps.

The synthesis margin had been read from the layout estimate's unused time less
the uncertainty, which stayed at 69 ps on a netlist that the estimate met with
32 ps. It is now the estimate's own slack. The allocator's stage 1 and the
walker's buffer checks were restructured and proved equal to the former units,
which brought the estimate to +81 ps. A restructure of the fit engine's
arithmetic was also tried and set aside, because the estimate for the block
fell to -72 ps with it.

Figures of the layout at SS in ``func``, with 6 threads:

============  =========  ======  ======
Stage         WNS (ps)   Margin  Target
============  =========  ======  ======
synthesis     +81.0      7.3%    15%
placement     +124.3     11.2%   10%
clock tree    +85.8      7.7%    6%
global route  +64.9      5.8%    3%
routed, ECO   +72.4      6.5%    n/a
============  =========  ======  ======

Hold at FF was +5.9 ps and the router left no marker. The project's checks on
this layout failed twice besides the synthesis margin::

    CHECK rc_correlation FAIL M5_C:+5.7% 5%
    CHECK slack_correlation FAIL 5.1% 4%

The layer RC was -5.3% on M2, +5.0% on M3 and +5.7% on M5. No spacing of the
pattern under the next layer up reaches the extracted capacitance of M3 or M5,
so the crowding table may now name a higher upper plane, and it was calibrated
again on this routing (M3 under M5, M5 under M7). The slack correlation put 17
of the 200 worst endpoints outside 44.4 ps, all in the fit engine, the worst at
``u_fit.waiting[6]`` (+56.5 ps), with a mean of +33.2 ps. The scan shift check
did not run, because ``make layout`` did not build the views that it reads; it
does now.

A layout with the new table overflowed by one track at the fit engine and over
the north record SRAMs. With 10% of M4 to M7 held back in place of 15%, one
edge over the north record SRAMs still overflowed, at 6 threads and again at
the flow's pinned 4 threads, which gave the same placement and clock tree. The
congestion report put it beside record SRAMs 2 and 3, on nets of retirement and
of those allocators that run east to west there, and over the SRAMs only M6
carries horizontal wires. Global routing alone was tried on that clock tree with four settings of
the tracks held back (5% of M4 to M7; 100 congestion iterations; a fifth of M2
and M3; 22% and 8%). Only a fifth of M2 and M3 with 10% of M4 to M7 left no
overflow, and the detailed router then left no marker. The final layout was built at the pinned 4
threads, as a clean ``make layout`` builds it (run r08).
