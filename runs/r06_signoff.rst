Sign-off of the fixed layout
============================

The second whole sign-off run took the layout of commit c57ec20: the grid
stepped up through M7 straps, the strong scan enable tree, a buffer at every
port, and the same netlist as r05. The flow's own figures at SS in ``func``:

============  =========  ======  ==================  =========
Stage         WNS (ps)   Margin  Target              Met
============  =========  ======  ==================  =========
synthesis     +67.0      6.0%    15%                 no
placement     +65.2      5.9%    10%                 no
clock tree    +77.2      6.9%    6%                  yes
global route  +52.9      4.8%    3%                  yes
routed, ECO   +62.3      5.6%    n/a                 n/a
============  =========  ======  ==================  =========

Hold at FF was +7.0 ps after the ECO, and the router left no marker. The clock
tree reaches the ``core_clk`` registers at 276.6 ps on average at SS, with
42.5 ps of skew, port registers within 19.5 ps of the mean and the SRAMs' clock
pins from -22.1 to +7.4 ps of it.

Lines from the run's log::

    PASS  placement    4 of 4 items passed
    PASS  crossings    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  macros       15 of 15 items passed
    PASS  electrical   ...
    PASS  parasitics   ...
    FAIL  slack        33 of 42 items passed
      fail setup/shift/SS: -3.845 ns, core_rst_n to u_retire.reset$_DFF_P_/D
      fail output_setup/shift/SS: -7.5718 ns, core_rst_n to launch_valid
      fail recovery/shift/SS: -3.2911 ns, core_rst_n to u_east_reset_sync.stage2$_DFF_PN0_/RESETN
    PASS  corners      11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  power        4 of 4 items passed

The fixes of r05 cleared the slew, port-buffer and deck markers: ``electrical``
and ``drc`` pass. Every functional corner meets setup and hold. The shift mode
failed on the reset pins. The bound that r05's fix gave them in shift counted
the 4 ns port budget of shift as the pins' arrival, and the scan bypass leaves
no register between a pin and the units' reset registers or the gated outputs.
The test program holds both resets high through every shift, so the shift
constraints now hold them at 1 by case analysis, and the shift timing was run
again on the same layout (see the end of this record).

The bench check of this run read a half-written test of the bench's working
copy and failed its latency run. The committed bench was run apart on the same
RTL, with coverage and mutants::

    PASS  bench        16 of 16 items passed, 211 s
    PASS  coverage     3 of 3 items passed, 230 s
    PASS  mutants      2 of 2 items passed, 886 s

The project's own checks on this layout:

=====================  ================================  =====================
Check                  Figure                            Target
=====================  ================================  =====================
layer RC               R within 0.1%, C within 3.6%      5% on M2 to M7
                       on M2 to M7
slack correlation      1 of 200 endpoints off, 49.5 ps   4% of the period
                       at u_fit.g_lane[0].reg_report_    (44.4 ps)
                       term[6]; mean +20.6 ps
SLVT share             7.1%                              28%
scan shift             17 of 17 chains                   all
unknown outputs        none on RTL or netlist            none
=====================  ================================  =====================

The layer RC now agrees on a routing other than the one the crowding table was
measured on, which r05's M5 miss could not show.

Shift timing again
------------------

With the resets held in shift, the timing was run again on the same layout
(``signoff run --only slack,sdc,constrained,exceptions,clocks``, its own output
folder). At SS in ``shift`` the worst setup slack is +854 ps, on the register
port's access words, and the worst hold slack +17 ps. Functional timing is the
whole run's: setup +73.4 ps at SS and hold +6.3 ps at FF, with sign-off's own
extraction. The rerun's slack check passed all 39 items, setup, hold,
recovery, removal and pulse width in both modes at SS, TT and FF::

    PASS  slack        39 of 39 items passed, 1857 s

An early run on the placed design with the same constraints passed its
constraint checks (``sdc`` 23 of 23, ``constrained`` 19 of 19, ``exceptions``
3 of 3). The whole run's checks of IR drop, constraints, clocks, routing, goals
and records, and the rerun's clock and constraint checks, were still running
when this record was written, so they are not reported here.
