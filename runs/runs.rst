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
