Runs
====

One line for each run of the flow that decided something. Slacks are at SS (setup) and FF (hold, SS before the clock tree), in ps. Overflow is the global router's, DRC the detailed router's violations left.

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
     - Cell area (um2)
     - Record
   * - First placement of the full RTL
     - before 5c87c0b
     - detailed placement
     - -45.5 (global), +0.5 (detailed)
     - 0
     - -3.8
     - 
     - 
     - 6,441
     - First placement of the full RTL
   * - Stage balance at placement
     - 0e02417
     - detailed placement
     - +7.4
     - 0
     - +2.0
     - 
     - 
     - 6,438
     - MAC stage balance at placement
   * - Digit selects held twice
     - 5c87c0b
     - detailed placement
     - +1.8
     - 0
     - -6.5
     - 
     - 
     - 6,553
     - MAC stage balance at placement
   * - First full pass
     - 0e02417
     - sign-off
     - -4.2
     - -0.004 ns
     - -10.1 (FF)
     - 0
     - 0 router, 249 deck
     - 6,459
     - First full pass
   * - Second full pass
     - 5c87c0b
     - sign-off
     - -12.1
     - -0.150 ns
     - -0.2 (FF)
     - 0
     - 0 router, 4 deck
     - 7,027
     - Second full pass and RTL freeze
   * - Third full pass
     - 0ad09c1
     - sign-off
     - +9.5
     - 0
     - +7.6 (FF)
     - 0
     - 0 router; patches lost, 13,894 M2 min-area
     - 7,110
     - Third and fourth full passes
   * - Fourth full pass
     - a68907d
     - sign-off
     - +19.2
     - 0
     - -0.15 (FF)
     - 0
     - 0 router, 4 deck (SRAM abstract)
     - 7,158
     - Third and fourth full passes
   * - Fourth pass, ECO hold margin 8 ps
     - 313f6db
     - sign-off, OPEN
     - +19.2
     - 0
     - +8.0 (FF)
     - 0
     - 0 router, 4 deck (SRAM abstract)
     - 7,158
     - Third and fourth full passes
   * - Restream of the fourth pass's database, SRAM cell empty (drc, lvs only)
     - 41ade5c
     - GDS
     - 
     - 
     - 
     - 
     - 0 router, 0 deck
     - 7,158
     - Closure pass
   * - Closure pass: ECO after extraction, margins 2 ps, pins drawn
     - c6ec501
     - sign-off, PASS
     - +19.2
     - 0
     - +7.8 (FF)
     - 0
     - 0 router, 0 deck
     - 7,158
     - Closure pass
   * - Release 1.0, clean checkout
     - 043776c (v1.0)
     - sign-off, PASS; --release PASS
     - +19.2
     - 0
     - +7.8 (FF)
     - 0
     - 0 router, 0 deck
     - 7,158
     - Closure pass
   * - Release 1.1 run 1: leaf order, hold after global routing, SDC after parasitics
     - before 4f8a0dc
     - sign-off, FAIL (hold)
     - +18.6
     - 0
     - -3.0 (FF)
     - 0
     - 0 router
     - 6,597
     - Release 1.1
   * - Release 1.1 run 2: register tree balanced
     - before 4f8a0dc
     - sign-off, record only
     - +30.3
     - 0
     - +4.8 (FF)
     - 0
     - 0 router
     - 6,596
     - Release 1.1
   * - Release 1.1 run 3: stream inputs' margin, ECO setup goal
     - 4f8a0dc
     - sign-off, PASS (--record)
     - +21.0
     - 0
     - +7.0 (FF)
     - 0
     - 0 router
     - 6,597
     - Release 1.1
   * - Release 1.1, clean checkout (ECO stage balance step)
     - 1a5ec0b
     - sign-off, PASS; --release PASS
     - +21.0
     - 0
     - +7.0 (FF)
     - 0
     - 0 router, 0 deck
     - 6,597
     - Release 1.1
   * - Release 1.2 run 1: spare flops as sinks of the tree builder
     - before 18a6f0f
     - clock tree, stopped (no delay chain on the register tree)
     -
     -
     -
     -
     -
     -
     - Release 1.2
   * - Release 1.2 run 2: spare flops hung on the nearest clock net after the tree
     - before 18a6f0f
     - sign-off, FAIL (clock slew 73.7 ps at a spare flop)
     - +26.4
     - 0
     - +6.8 (FF)
     - 0
     - 0 router
     - 6,675
     - Release 1.2
   * - Release 1.2 run 3: leaf nets only, leaf buffers for far spares, clean checkout
     - 18a6f0f
     - sign-off, PASS; hold +4.9 ps, under the 6 ps target
     - +24.4
     - 0
     - +4.9 (FF)
     - 0
     - 0 router, 0 deck
     - 6,678
     - Release 1.2
   * - Release 1.2, clean checkout (port inputs keep 10 ps of hold in the ECO)
     - b0973f2
     - sign-off, PASS; --release PASS
     - +24.4
     - 0
     - +7.1 (FF)
     - 0
     - 0 router, 0 deck in four draws
     - 6,678
     - Release 1.2
   * - Release 1.3 ECO 1: 35 spares on the rebuilt base of b0973f2
     - 0944e01
     - sign-off, FAIL (equiv and rtl on ``u_regs.response_data[4]``, frozen on the layers listed)
     - +24.3
     - 0
     - +7.0 (FF)
     - 
     - 0 router
     - 6,678
     - Release 1.3
   * - Release 1.3 ECO 2: read term gated off in the SRAM cycle, frozen layers V7 to M9
     - 12a45bc
     - sign-off, PASS (30 checks, frozen and equivalence among them)
     - +24.2
     - 0
     - +7.0 (FF)
     - 
     - 0 router, 0 deck in four draws
     - 6,678
     - Release 1.3
   * - Release 1.3, clean checkout (base of b0973f2, ECO, synthesis of the patched RTL)
     - 14b019b
     - sign-off, PASS; --release PASS
     - +24.2
     - 0
     - +7.0 (FF)
     - 
     - 0 router, 0 deck in four draws
     - 6,678
     - Release 1.3
   * - 1.25 GHz baseline: release 1.3's RTL folded in, 800 ps
     - 409716a
     - global route
     - -4.0
     - -15
     - -4.3 (FF)
     - 0
     - 
     - 6,968
     - 1.25 GHz grade
   * - 1.25 GHz run 2: round stage restructured, step outputs at their pins
     - 43f0392
     - global route, stopped in detailed routing
     - -18.6
     - -756
     - -15.6 (FF)
     - 0
     - 
     - 6,958
     - 1.25 GHz grade
   * - 1.25 GHz run 3: shadow buffer preplaced at the east pins, step registers at their pins
     - fa411ec
     - sign-off, FAIL on the record only
     - +4.4
     - 0
     - +4.6 (FF)
     - 0
     - 0 router, pass
     - 6,767
     - 1.25 GHz grade
   * - Release 2.0, clean clone (scan inputs' hold margin, ECO input floor)
     - eee283e, signed off as 15535b2
     - sign-off, PASS
     - +4.2
     - 0
     - +5.7 (FF)
     - 0
     - 0 router, pass
     - 6,768
     - Release 2.0
   * - 1.25 GHz run 4: hold repair with the kit's delay cells, ECO ports on sign-off's reference registers (route, ECO and final from release 2.0's tree stage)
     - fbb4b24
     - sign-off, PASS
     - +2.4
     - 0
     - +6.6 (FF)
     - 0
     - 0 router, pass
     - 6,753
     - 1.25 GHz grade
   * - Release 2.0, clean clone (three-pass hold repair, ECO ports on sign-off's reference registers)
     - fbb4b24, signed off as 7545d1a
     - sign-off, PASS; ``--release`` PASS
     - +3.3
     - 0
     - +6.8 (FF)
     - 0
     - 0 router, pass
     - 6,753
     - Release 2.0
   * - Compact derivative, first run (159.3 x 199.53 um at 889 ps)
     - f94573e
     - sign-off, FAIL (clock slew on one leaf, record row)
     - +24.3
     - 0
     - +7.5 (FF)
     - 0
     - 0 router, pass
     - 6,713
     - Compact derivative: first run
   * - Tree stage trials on the first run's placement (BUFx12f at the ``clk`` pin; gate chain trim; far registers of a leaf sharing a buffer)
     - working tree after f94573e
     - clock tree
     - +15.1, +12.1, +17.0 (estimates)
     - 0
     -
     -
     -
     - 6,877, 6,867, 6,868
     - Compact derivative: first run
   * - Release 3.0, clean clone (compact derivative)
     - 6d6c8ff, signed off as 096fae4
     - sign-off, PASS; ``--release`` PASS
     - +22.3
     - 0
     - +7.0 (FF)
     - 0
     - 0 router, pass
     - 6,711
     - Release 3.0
   * - Release 3.1, clean clone, ``sse_core`` (889 ps, first outline)
     - 89b24c3, signed off again as 4b80741
     - sign-off, PASS (first run: record failed on release 1.3's rows); ``--release`` PASS
     - +30.8
     - 0
     - +6.4 (FF)
     - 0
     - 0 router, pass
     - 6,725
     - Release 3.1
   * - Release 3.1, clean clone, ``sse_core_1g25`` (800 ps, first outline)
     - 89b24c3, signed off again as 4b80741
     - sign-off, PASS (first run: record failed on release 2.0's rows); ``--release`` PASS
     - +19.9
     - 0
     - +7.0 (FF)
     - 0
     - 0 router, pass
     - 6,749
     - Release 3.1
   * - Release 3.1, clean clone, ``sse_core_compact``
     - 89b24c3, signed off again as 4b80741
     - sign-off, PASS; ``--release`` PASS; layout equal to release 3.0's
     - +22.3
     - 0
     - +7.0 (FF)
     - 0
     - 0 router, pass
     - 6,711
     - Release 3.1
   * - Gates' subtrees to the mean, compact level (trial)
     - 89b24c3 with ``clock_balance_gates_to_mean``
     - final, judged by sign-off slack and power; not kept
     - +20.1
     - 
     - +7.5 (FF)
     - 
     - 
     - 
     - Release 3.1
