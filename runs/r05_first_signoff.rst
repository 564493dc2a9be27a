First whole sign-off run
========================

The first whole run of the sign-off command took the layout of commit e76788d
(110,927 cells after synthesis, core 260.06 by 162.54 um, routed with no
overflow and no router marker). It was stopped after 64 minutes, once every
check but the constraint audits, clock, routing and goal checks had reported,
to start the run on the fixed layout (r06). These lines are from its log::

    PASS  bench        16 of 16 items passed, 189 s
    PASS  coverage     3 of 3 items passed, 425 s
    PASS  crossings    6 of 6 items passed, 454 s
    PASS  equiv        6 of 6 items passed, 602 s
    PASS  lvs          7 of 7 items passed, 1044 s
    PASS  rtl          6 of 6 items passed, 1465 s
    PASS  gatesim      24 of 24 items passed, 2158 s
    FAIL  electrical   10 of 13 items passed, 2488 s
      fail slew/func/SS: 29 pins over; worst load_slew17825/A 0.4141 ns (at most 0.32), scan_en_buffer_1_8/A
      fail port_buffers: 17 ports meet logic with no buffer or pad between: cmp1_valid, cmp_credit[0], ...
    FAIL  slack        39 of 45 items passed, 2499 s
      fail setup/shift/SS: -3.5246 ns, core_rst_n to u_regs.u_core_ready_sync.stage1$_DFF_P_/D
      fail removal/shift/SS: -0.043394 ns, reg_rst_n to u_reg_reset_sync.stage1$_DFF_PN0_/RESETN
    PASS  power        4 of 4 items passed, 2670 s
    PASS  ir           2 of 2 items passed, 3190 s
    FAIL  drc          3 of 5 items passed, 3488 s
      fail rule/M7.W.2: 173 of 'Max. horizontal width of M7 : 640nm'
      fail rule/V6.S.1-2-3: 936 of 'Min. spacing between V6 : 45nm'
    FAIL  mutants      1 of 2 items passed, 3642 s
      fail all: 73.333 % (at least 85), 22 of 30 caught

Functional timing met at every corner. The misses and their fixes:

- The scan enable tree's second level drove 18 first-level buffers each across
  half the block with BUFx4f, and the placer's repair leaves a net under case
  analysis alone. Levels above the first now use BUFx12f with a fan-out of 8.
- No port had a buffer of its own. The placement stage now buffers every port,
  and ``scan_mode``, which the port buffering leaves out because of its case
  analysis, by hand.
- In ``shift`` the reset synchronizers are bypassed, so the reset pins reach the
  register domain's copy of the core reset state directly. The shift
  constraints lacked the functional mode's bound and hold relaxation on the
  reset pins. They now have both.
- The grid's via stacks from M6 to M9 landed pads of the M9 straps' 1.2 um width
  on M7, where 0.64 um is the most across the layer, and their V6 cuts stood
  too close. M7 straps of 0.544 um now sit under the M9 straps, with the V6 cuts
  at a 78 nm pitch.
- The first early run in CI found the scan ports in ``func`` constrained with no
  budget of the specification's. The sign-off configuration now gives them a
  functional budget of no outside time.
- Eight mutants survived. They get better tests (see the testbench's README).

The project's own checks on this layout:

=====================  =========================  =====================
Check                  Figure                     Target
=====================  =========================  =====================
stage margins          synthesis 6.0%,            15%, 10%, 6%, 3%
                       placement 9.9%,
                       clock tree 6.9%,
                       global route 4.3%
layer RC               M5 C +8.6%, others within  5% on M2 to M7
                       5%
slack correlation      2 of 200 endpoints off,    4% of the period
                       largest 65.1 ps            (44.4 ps)
SLVT share             5.7%                       28%
scan shift             17 of 17 chains            all
unknown outputs        none on RTL or netlist     none
=====================  =========================  =====================
