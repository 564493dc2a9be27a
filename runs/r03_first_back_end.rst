First back end
==============

The first pass from the placed design to GDS ran on the netlist of the first
placements, before the ``reg_ack`` fix. It built the clock trees, routed, filled
and streamed the GDS, and ran an ECO round, in 6 to 8 minutes at 4 threads.

Two faults of the floorplan showed up. Global routing left 3 overflowing gcell
edges at the centre, over the fit engine, and the stage went on only as a trial.
The detailed router cleared them but left 18 spacing markers, all between
back-to-back record SRAMs::

    router_violations 18
    Metal Spacing between g_core[...].u_alloc.u_records.u_macro pairs, M1 to M3

The record SRAM is 8.36 um wide, which is no whole number of 0.054 um sites, so
a pair placed a whole number of sites apart stood 10 nm apart. Pairs now stand
two halos apart. The overflow was cleared in later runs by routability-driven
placement, one site of padding on the fit engine's cells, and 15% rather than
25% of M4 to M7 held back for pin access.

The SRAMs hung straight on a leaf of the clock tree arrived about 130 ps late,
because their two 25 fF clock pins loaded it. Each now gets a buffer of its own
one level above the leaf, raised until it lands within about 25 ps of the
registers' mean, which cut the tree's hold buffers from 4,927 to 2,697.

=====================  ===============  ===============
Figure                 First pass       After the fixes
=====================  ===============  ===============
global route overflow  3 edges          0
router markers         18               0
SRAM clock offset      up to +130 ps    -23 to +16 ps
hold buffers at CTS    4,927            2,697
=====================  ===============  ===============
