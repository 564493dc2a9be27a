First placements
================

The first placement of the synthesized netlist on the derived outline (250.1 by
156.3 um of core, aspect 1.600, 52.9% utilization at the floorplan) met the
core clock with +105 ps but missed overall by 890 ps on one path::

    Startpoint: core_rst_n (input port clocked by core_clk)
    Endpoint: reg_ack (output port clocked by reg_clk)
    1111.000 1111.000   max_delay
    -1800.000 -689.000   output external delay
    -890.012   slack (VIOLATED)

``reg_ack`` was gated in the top by both reset synchronizers' outputs. A reset pin
that gates a ``reg_clk`` output has 1.111 ns less the 1.8 ns output budget, which
no layout can meet. ``reg_ack`` now comes from the register block's own register,
which both resets clear within three ``reg_clk`` cycles, and the interface says
so.

With that fixed, placement gave +22 ps. The worst paths were ripple adders in the
fit engine's bound arithmetic and about 35 levels of logic in the walker's
configuration re-check. Aiming synthesis at 85% of the period gave +29 ps, and
routability-driven global placement, which spreads the fit engine at the centre,
gave +118 ps.

==============================  ========  ========  ======
Run                             WNS (ps)  TNS (ps)  Util.
==============================  ========  ========  ======
first placement                 -890.0    -890.0    55%
``reg_ack`` registered          +22.3     0         55%
synthesis aim 0.85              +28.9     0         55%
routability-driven placement    +118.0    0         54%
==============================  ========  ========  ======
