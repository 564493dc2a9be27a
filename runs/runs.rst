Runs
====

Each row is a run that decided something. Times are setup WNS and TNS at SS in
mode ``func``, and hold WNS at FF, in ps. Figures from placement onward come
from the flow's own timing, with extracted parasitics after detailed routing.
The record of each run says what failed, why, and what changed.
``runs/signoff.csv`` holds the figures of the last whole sign-off run of level
``wgd``, r43, as ``signoff run --record`` wrote them. Runs r13 to r15 are
release 1.1, the functional ECO on r11's routed database, and their WNS is the
flow's own after the timing ECO. The ECO flow and its sign-off rows stand at
commit 3ea16e7. Runs r16 to r24 are release 1.2, built by the full flow, and
runs r25 to r33 release 1.3, which adds spare cells, runs r34 to r37
release 1.4, which mends the walker and the front end, and runs r38 to r44
release 1.5, which mends the front end's use of the packet buffer and the
re-checks after a configuration write. Run r29 was not used.

Areas are in um2. The core area is the product of the core outline that the
run's record gives. The cell area counts the standard cells alone, without
macros, taps and fill. For r08 it is the sign-off's ``cell_area_um2`` of the
routed block, and for r09 to r11 the routed block's logic cells as
``make utilization`` counts them. The earlier records give no cell area, and
r02 gives only the utilization (52.9% at the floorplan).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Core area
     - Cell area
     - Record
   * - r01
     - 59da7e4
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 107,240
     - n/a
     - not recorded
     - `First synthesis <r01_first_synthesis.rst>`_
   * - r02
     - 025613f
     - placement
     - -890.0, then +118.0
     - -890.0, then 0
     - n/a
     - n/a
     - n/a
     - 97,013
     - 39,091 (250.1 x 156.3 um)
     - not recorded
     - `First placements <r02_first_placement.rst>`_
   * - r03
     - 724e94c
     - routed, GDS
     - +41.8 on core_clk
     - -1,136 (reset path)
     - +4.8
     - 3 edges
     - 18
     - 99,486
     - not recorded
     - not recorded
     - `First back end <r03_first_back_end.rst>`_
   * - r04
     - 5e0d365
     - routed, GDS, ECO
     - +50.2
     - 0
     - +3.6
     - 0
     - 0
     - 99,636
     - not recorded
     - not recorded
     - `Bench fixes and held runs <r04_fixes_and_held_runs.rst>`_
   * - r05
     - e76788d
     - whole sign-off, stopped after 64 minutes
     - +51.7
     - 0
     - +8.0
     - 0
     - 0 (router), 1,109 (deck)
     - 110,927
     - 42,270 (260.06 x 162.54 um)
     - not recorded
     - `First whole sign-off run <r05_first_signoff.rst>`_
   * - r06
     - c57ec20
     - whole sign-off
     - +62.3
     - 0
     - +7.0
     - 0
     - 0 (router)
     - 110,927
     - not recorded
     - not recorded
     - `Sign-off of the fixed layout <r06_signoff.rst>`_
   * - r07
     - b613463
     - routed, GDS, ECO
     - +72.4
     - 0
     - +5.9
     - 0
     - 0 (router)
     - 116,325
     - not recorded
     - not recorded
     - `Retry slots and the register handshake <r07_retry_slots.rst>`_
   * - r08
     - 6ef853e
     - whole sign-off
     - +81.1
     - 0
     - +7.6
     - 0
     - 0 (router)
     - 117,146
     - 44,116 (265.68 x 166.05 um)
     - 18,875 (routed)
     - `Sign-off of the retry slots <r08_signoff.rst>`_
   * - r09
     - 9f83f2a
     - routed, GDS, ECO
     - +118.8
     - 0
     - +6.7
     - 0
     - 0 (router)
     - 116,126
     - 44,116 (265.68 x 166.05 um)
     - 18,720 (routed)
     - `Closure <r09_closure.rst>`_
   * - r10
     - c473a65
     - routed, GDS, ECO, checks
     - +47.6
     - 0
     - +7.2
     - 0
     - 0 (router)
     - 110,623
     - 44,116 (265.68 x 166.05 um)
     - 18,222 (routed)
     - `Closure <r09_closure.rst>`_
   * - r11
     - 1be5416
     - whole sign-off
     - +81.9
     - 0
     - +8.2
     - 0
     - 0 (router)
     - 110,447
     - 44,116 (265.68 x 166.05 um)
     - 18,111 (routed)
     - `Closure <r09_closure.rst>`_
   * - r12
     - a2ee745
     - release sign-off of r11's build
     - +81.9
     - 0
     - +8.2
     - 0
     - 0 (router)
     - 110,447
     - 44,116 (265.68 x 166.05 um)
     - 18,111 (routed)
     - `Closure <r09_closure.rst>`_
   * - r13
     - 697b8f4
     - functional ECO, routed, GDS
     - +1.0
     - 0
     - +8.2
     - 0
     - 0 (router)
     - 114,734
     - 44,116 (265.68 x 166.05 um)
     - 18,646 (routed)
     - `Release 1.1 ECO <r13_release_1_1.rst>`_
   * - r14
     - 92ee7a5
     - release sign-off of r13's layout
     - +1.0
     - 0
     - +8.2
     - 0
     - 0 (router)
     - 114,734
     - 44,116 (265.68 x 166.05 um)
     - 18,646 (routed)
     - `Release 1.1 ECO <r13_release_1_1.rst>`_
   * - r15
     - 5774ff2
     - release sign-off of level wgd on r11's build
     - +81.9
     - 0
     - +8.2
     - 0
     - 0 (router)
     - 110,447
     - 44,116 (265.68 x 166.05 um)
     - 18,111 (routed)
     - `Release 1.1 ECO <r13_release_1_1.rst>`_
   * - r16
     - c1f0d7a
     - whole sign-off run, refused: --record with --release
     - +64.7
     - 0
     - +6.0
     - 0
     - 0 (router)
     - 114,734
     - 44,116 (265.68 x 166.05 um)
     - 18,625 (routed)
     - `Release 1.2 <r16_release_1_2.rst>`_
   * - r17
     - c79f0d8
     - layout and own checks
     - +61.1
     - 0
     - +7.2
     - 0
     - 0 (router)
     - 115,656
     - 44,116 (265.68 x 166.05 um)
     - 18,805 (routed)
     - `Release 1.2 <r16_release_1_2.rst>`_
   * - r18
     - acb622b
     - layout and own checks
     - +73.6
     - 0
     - +8.0
     - 0
     - 0 (router)
     - 115,302
     - 44,116 (265.68 x 166.05 um)
     - 18,647 (routed)
     - `Release 1.2 <r16_release_1_2.rst>`_
   * - r19
     - cf630e6
     - whole sign-off run with --record
     - +73.6
     - 0
     - +8.0
     - 0
     - 0 (router)
     - 115,302
     - 44,116 (265.68 x 166.05 um)
     - 18,647 (routed)
     - `Release 1.2 <r16_release_1_2.rst>`_
   * - r20
     - a91f03c
     - layout and own checks, crowding table of r10
     - +59.8
     - 0
     - +6.0
     - 0
     - 0 (router)
     - 114,791
     - 44,116 (265.68 x 166.05 um)
     - 18,714 (routed)
     - `Release 1.2 <r16_release_1_2.rst>`_
   * - r21
     - 694a827
     - synthesis given r19's floorplan
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 115,438
     - n/a
     - not recorded
     - `Release 1.2 <r16_release_1_2.rst>`_
   * - r22
     - 32d4292
     - route stage to the ECO from r19's clock tree, global route estimate factor 0.841
     - +70.6
     - 0
     - +6.7
     - 0
     - 0 (router)
     - 115,302
     - 44,116 (265.68 x 166.05 um)
     - 18,647 (routed)
     - `Release 1.2 <r16_release_1_2.rst>`_
   * - r23
     - 32d4292
     - whole sign-off run with --record
     - +70.6
     - 0
     - +6.7
     - 0
     - 0 (router)
     - 115,302
     - 44,116 (265.68 x 166.05 um)
     - 18,647 (routed)
     - `Release 1.2 <r16_release_1_2.rst>`_
   * - r24
     - 593662a
     - release run with --release on r23's build
     - +70.6
     - 0
     - +6.7
     - 0
     - 0 (router)
     - 115,302
     - 44,116 (265.68 x 166.05 um)
     - 18,647 (routed)
     - `Release 1.2 <r16_release_1_2.rst>`_
   * - r25
     - 15561fd
     - make layout, release 1.2 on a new machine
     - +70.6
     - 0
     - +6.7
     - 0
     - 0 (router)
     - 115,302
     - 44,116 (265.68 x 166.05 um)
     - n/a
     - `Release 1.3 <r25_release_1_3.rst>`_
   * - r26
     - 20575a0 with a 15 um checkerboard
     - make layout and checks, first spare tiles
     - +39.1
     - 0
     - +8.5
     - 0
     - 0 (router)
     - 115,302
     - 44,116 (265.68 x 166.05 um)
     - n/a
     - `Release 1.3 <r25_release_1_3.rst>`_
   * - r27
     - 20575a0
     - make layout and checks, 13.5 um checkerboard
     - +55.7
     - 0
     - +6.3
     - 0
     - 0 (router)
     - 115,302
     - 44,116 (265.68 x 166.05 um)
     - n/a
     - `Release 1.3 <r25_release_1_3.rst>`_
   * - r28
     - f90f6bb
     - whole sign-off run with --record, tiles before global placement
     - +60.3
     - 0
     - +7.3
     - 0
     - 0 (router)
     - 115,302
     - 44,116 (265.68 x 166.05 um)
     - 19,082 (sign-off)
     - `Release 1.3 <r25_release_1_3.rst>`_
   * - r30
     - 4455259
     - make layout and checks, tiles after global placement
     - +40.8
     - 0
     - +7.0
     - 0
     - 0 (router)
     - 115,302
     - 44,116 (265.68 x 166.05 um)
     - n/a
     - `Release 1.3 <r25_release_1_3.rst>`_
   * - r31
     - 4455259
     - make layout SPARES_AT=before_global_placement, slack correlation
     - +42.2
     - 0
     - +7.7
     - 0
     - 0 (router)
     - 115,302
     - 44,116 (265.68 x 166.05 um)
     - n/a
     - `Release 1.3 <r25_release_1_3.rst>`_
   * - r32
     - 4455259
     - whole sign-off run with --record
     - +40.8
     - 0
     - +7.0
     - 0
     - 0 (router)
     - 115,302
     - 44,116 (265.68 x 166.05 um)
     - 18,999 (sign-off)
     - `Release 1.3 <r25_release_1_3.rst>`_
   * - r33
     - c96065a
     - release run with --release on r32's build
     - +40.8
     - 0
     - +7.0
     - 0
     - 0 (router)
     - 115,302
     - 44,116 (265.68 x 166.05 um)
     - 18,999 (sign-off)
     - `Release 1.3 <r25_release_1_3.rst>`_
   * - r34
     - 268cda1
     - make layout and checks, walker and front-end repairs
     - +57.3
     - 0
     - +7.5
     - 0
     - n/a
     - 114,944
     - 44,116 (265.68 x 166.05 um)
     - n/a
     - `Release 1.4 <r34_release_1_4.rst>`_
   * - r35
     - 8c5a5d9, sign-off at f17e29b
     - whole sign-off run with --record
     - +67.6
     - 0
     - +6.9
     - 0
     - 0 (router)
     - 115,809
     - 44,116 (265.68 x 166.05 um)
     - 19,192 (sign-off)
     - `Release 1.4 <r34_release_1_4.rst>`_
   * - r36
     - fe5b157 with the cell list of 563d0f2
     - make layout and checks, release 1.3 RTL
     - +45.3
     - 0
     - +6.9
     - 0
     - n/a
     - 114,742
     - 44,116 (265.68 x 166.05 um)
     - n/a
     - `Release 1.4 <r34_release_1_4.rst>`_
   * - r37
     - f17e29b, sign-off at 2cf93f9
     - release run with --release on a rebuild of r35
     - +67.6
     - 0
     - +6.9
     - 0
     - 0 (router)
     - 115,809
     - 44,116 (265.68 x 166.05 um)
     - 19,192 (sign-off)
     - `Release 1.4 <r34_release_1_4.rst>`_
   * - r38
     - 14273c6
     - make layout, stage margins and layer RC, release 1.4 again
     - n/a
     - n/a
     - n/a
     - 0
     - 0 (router)
     - 115,809
     - 44,116 (265.68 x 166.05 um)
     - n/a
     - `Release 1.5 <r38_release_1_5.rst>`_
   * - r39
     - bbf2777
     - global route, 1.4's flow
     - +74.9 (GR)
     - 0
     - n/a
     - 1 edge
     - n/a
     - 116,824
     - 44,116 (265.68 x 166.05 um)
     - n/a
     - `Release 1.5 <r38_release_1_5.rst>`_
   * - r40
     - bbf2777 with 15% of M2 held back
     - make layout and checks
     - +57.0
     - 0
     - +6.3
     - 0
     - 0 (router)
     - 116,824
     - 44,116 (265.68 x 166.05 um)
     - n/a
     - `Release 1.5 <r38_release_1_5.rst>`_
   * - r41
     - bbf2777 with bf5811e's flow
     - make layout and checks
     - +78.5
     - 0
     - n/a
     - 0
     - 0 (router)
     - n/a
     - 44,116 (265.68 x 166.05 um)
     - n/a
     - `Release 1.5 <r38_release_1_5.rst>`_
   * - r42
     - bbf2777, table of r40 alone
     - make layout and checks
     - +50.1
     - 0
     - +8.1
     - 0
     - 0 (router)
     - 116,658
     - 44,116 (265.68 x 166.05 um)
     - n/a
     - `Release 1.5 <r38_release_1_5.rst>`_
   * - r43
     - 9d6aad7, sign-off at 520c72f
     - whole sign-off run with --record
     - +73.1
     - 0
     - +7.6
     - 0
     - 0 (router)
     - 115,810
     - 44,116 (265.68 x 166.05 um)
     - 19,052 (sign-off)
     - `Release 1.5 <r38_release_1_5.rst>`_
   * - r44
     - 520c72f, sign-off at 4a5f4be
     - release run with --release on a rebuild of r43
     - +73.1
     - 0
     - +7.6
     - 0
     - 0 (router)
     - 115,810
     - 44,116 (265.68 x 166.05 um)
     - 19,052 (sign-off)
     - `Release 1.5 <r38_release_1_5.rst>`_
