Bench failures and the held freed run
=====================================

The first full run of the testbench passed 8 of its 12 runs. Four failed:

- ``small_dispatches``: "small dispatches launched at 0.969 per cycle, below
  1.0". A dispatch that arrived in the cycle of the previous one's last
  workgroup went through the walker's prefetch slot and lost a cycle. It now
  goes straight to the current slot.
- ``starvation``: "the large workgroup starved with RETRY_LIMIT 4". A parked
  queue was released only by a completion or a configuration write. When a fit
  bound later rose through an allocator's report of merged runs, nothing released
  it. A raised bound now releases parked queues too.
- ``latency``: "free latency 7 over 4 samples, bound 5". A parked workgroup went
  back through the walker after a release. It now waits in a retry slot of the
  fit engine and is tried in the cycle after each release, which gives 4.
- ``core_reset``: "reg_ack still high 0.5 ns into a core reset". The interface
  was changed to allow three ``reg_clk`` cycles, since a reset pin gating
  ``reg_ack`` directly cannot meet the port budget (r02).

With those fixes the latency run still failed in its shared-core case:
"free latency 21 over 7 samples, bound 5". A 12-segment run freed on core 5
raised the bound to 12, but another queue's one-segment picks to the same core
debited the bound, although first fit placed them elsewhere. The waiting
workgroup then saw 11 until a report visit raised the bound. This is the case of
design review finding DR9. The freed run is now held in the fit engine, masked
from the allocators' searches and snapshots, and a pick that fits only the held
run is placed at its base without a search. All 12 runs and random seeds 2 to
13 then pass, at a cost of 11,300 cells.

=================================  ======  ======  ===============
Figure                             Before  Retry   Held freed run
=================================  ======  ======  ===============
runs passing                       8       11      12
``free_latency_cycles``            7       21      4
``packet_latency_cycles``          11      11      11
``launch_rate``                    1.000   1.000   1.000
cells after synthesis              99,466  99,636  110,927
=================================  ======  ======  ===============
