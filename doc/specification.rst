Kamnik-SSE solver core specification
====================================

The solver core ``sse_core`` advances a switched linear network of up to 16 states and 8 sources by one TR-BDF2 step each time the chip's timing unit strobes it. The simulator chip carries four such cores, one for each simulated converter. This block is one of them, built as a flat ASAP7 macro that holds four ``fakeram7_2048x39`` SRAMs for the coefficients. It comes in three grades with the same function, all built from one flow (section "Grades"): the specification's own at 1.125 GHz (889 ps) and a 1.25 GHz grade (800 ps), both on a 194.4 x 199.53 um outline, and the compact derivative at 889 ps on 159.3 x 199.53 um (section "Compact derivative (release 3.0)"). What the block shows at its ports and registers is given in the interface document (Interface of sse_core), which is the reference for verification.

Function
--------

The host precomputes, for each of 16 topologies, the discretized stage matrices of TR-BDF2 with gamma = 2 - sqrt 2. For a network dx/dt = A x + B u and a step h, the first stage is a trapezoidal step to t + gamma h and the second a BDF2 step to t + h. With the sources held over the step, both stages are linear in the present state and sources, so the core only needs three matrix products:

.. code-block:: text

   xg = M1 [x; u]                 intermediate state, stage 1, array A
   hh = M3 [x; u]                 history term, stage 1, array B
   x' = M2 xg + hh                stage 2, rows 0..7 in array A, rows 8..15 in array B

The second stage is L-stable, so it damps the ringing that a plain trapezoidal step leaves after a switching event. Which topology applies is found at the start of each step from the 16 gate bits and the signs of eight chosen states (the currents whose sign decides whether a diode conducts), through a table of 16 patterns and masks. The lowest matching entry wins, and a miss falls back to topology 0 and is flagged to the host.

Formats and arithmetic
~~~~~~~~~~~~~~~~~~~~~~

States and sources are signed 24-bit integers, and coefficients signed 18-bit with 15 fraction bits, so a coefficient spans [-4, 4). Each row is summed exactly in a 48-bit accumulator. A product is at most 2^23 x 2^17 = 2^40 in magnitude, so 24 products and a preload of 2^38 fit with room to spare. The result is rounded half up and saturated to 24 bits, as the interface document gives, and the reference model does the same steps, so results are bit-exact.

We add the rounding constant 2^14 as a preload of the accumulator rather than in the round stage. In stage 2 the preload also carries the history term, ``hh[i] << 15``, and because the low 15 bits of that term are 0 the two preloads combine without an adder into ``{hh[i], 1'b1, 14'b0}`` (sign-extended).

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``sse_core``
     - Top, wiring only
   * - ``sse_step_if``
     - Step input registers at the west pins, beat output registers and beat order
   * - ``sse_topo_lookup``
     - Table of 16 patterns, masks and topologies, the select register, key and priority match
   * - ``sse_sequencer``
     - Step control, halt, SRAM word counter, column select, lane control, store writes
   * - ``sse_state_store``
     - ``x``, ``xg`` and ``hh`` (3 x 16 x 24 bits), column broadcast, preload select, beat staging
   * - ``sse_source_buffer``
     - Stream sink, shadow and active source buffers, the copy at step start
   * - ``sse_mac_lane`` (x 8)
     - Four-stage 24 x 18 multiply-accumulate with a carry-save accumulator
   * - ``sse_round_sat`` (x 8)
     - 48-bit carry-propagate add, shift and saturation, one for each lane, with its registered overflow report
   * - ``sse_apb_bridge``
     - APB3 slave in ``pclk`` and the request and acknowledge handshake
   * - ``sse_regs``
     - Registers, access decode, SRAM staging, in ``clk``, and from release 1.3 the saturation flag
   * - ``sse_coef_ram`` (x 4)
     - Wrapper of ``fakeram7_2048x39``
   * - ``sse_clock_gate``, ``sse_sync``
     - Wrappers of ``ICGx1_ASAP7_75t_L`` and of a two-flop synchronizer

Lanes
~~~~~

Each array has ``LANES`` = 4 lanes, one matrix row per lane, and the column operand is broadcast to all eight lanes in every cycle. The parameter is accepted from 3 to 6, but 4 is the only value in that range that the four 2048 x 39 macros can feed. With 4 lanes a read of the two macros of an array gives exactly one coefficient for each lane, an array needs 512 coefficients (128 words) for each topology, and 16 topologies fill the 2048 words. Three lanes would need 192 words for each topology, which leaves room for only 10 topologies, and five or six lanes need more than the four coefficients that two 39-bit words carry. The RTL keeps the parameter and refuses any other value at elaboration, for that reason.

Memories
--------

The coefficient SRAMs are ``u_coef_a0`` and ``u_coef_a1`` for array A and ``u_coef_b0`` and ``u_coef_b1`` for array B. The packing of coefficients into words and the APB window are given in the interface document. The macro has one write enable and no bit mask, so a word is written whole. The APB side writes it in two halves, and the first half waits in a staging register in ``clk`` logic, tagged with its SRAM and word, until the matching second half arrives.

The kit gives the macro a typical Liberty view only (218 ps from clock to output, 50 ps setup and hold). We estimate its slow and fast views from it by the factor that the kit's own LVT inverters and buffers show between the corners: the median of their delay tables is 1.352 times the typical value at SS and 0.771 times at FF. ``scripts/sram_views.py`` writes these views into the build folder, scaling every delay, transition and setup table and the minimum period, and keeping each hold requirement at no less than its typical 50 ps. The slow view thus gives 295 ps from clock to output and 68 ps of setup, and the fast view 168 ps and 50 ps of hold. The flow and sign-off time the macro with these views, still derated by 10% rather than the 5% of the standard cells, and every figure that rests on them is an estimate. The kit's behavioural model ORs each write into the old word and reads never-written words as X, which would hide a bridge that writes one half with zeros in the other. The project therefore uses its own model of the macro (plain overwrite, X on the output after a cycle with ``ce_in`` low), and the sign-off configuration names it as the macro's model. Because the output is X whenever ``ce_in`` was low, read data is used only in the cycle after a read.

Step schedule
-------------

Edge E0 is the ``clk`` edge that samples ``step_strobe`` high. Word w of both arrays goes through the pipeline as below, and words follow each other in every cycle from word 0 to word 127.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - E0
     - Strobe and gate word captured in the input registers at the west pins
   * - E1
     - Step starts, topology index registered, committed sources copied to the active buffer
   * - E(w+1)
     - Word counter and column select for word w registered, SRAM address {topology, w} presented
   * - E(w+2)
     - SRAM samples the address; broadcast registers capture the column operand
   * - E(w+3)
     - S1, operand registers: coefficient copies from the SRAM, Booth digits from the broadcast
   * - E(w+4), E(w+5)
     - S2 and S3, partial products and the compressor tree
   * - E(w+6)
     - S4, accumulate into the carry-save accumulator
   * - E(w+7)
     - Round register, after the last word of a row group
   * - E(w+8)
     - Result written into the state store
   * - E2 to E97
     - Stage 1, words 0 to 95, row group g = w / 24, column c = w mod 24
   * - E98 to E129
     - Stage 2, words 96 to 127, row group g = (w - 96) / 16, column c = (w - 96) mod 16
   * - E103
     - ``xg[12..15]`` written, first read as a column for word 108 at E110
   * - E119, E135
     - ``x'`` row groups written (rows 0..3 and 8..11, then 4..7 and 12..15)
   * - E136 to E139
     - Beat staging register in the centre loads ``x'[4b..4b+3]``
   * - E137 to E140
     - Beats 0 to 3 driven from the output registers at the west pins
   * - E141
     - Last beat sampled by the receiver, step ends

A step therefore takes 141 cycles (125 ns) against the bound of 151. Stage 2 may start before the last row group of ``xg`` has been written because its columns are taken in order: column 12 is first needed 7 cycles after it is written. The same order keeps ``x`` readable until stage 1 has broadcast its last column at E97, long before the first ``x'`` row group is written at E119. The margin of 10 cycles to the bound leaves room for a pipeline stage that layout may need, for example a second register on the beat path.

Pipeline and stage budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~

The MAC is fixed at four stages, from the operand registers (S1) to the accumulator (S4). At SS, 0.63 V and 100 C, with the 5% OCV derate and 27 ps of setup uncertainty, a register-to-register path keeps about 640 ps for logic once the clock-to-output time and the setup of a scan flip-flop are paid. The worst slacks of the four stages must lie within 10% of the period (80 ps) of one another. S1 is fixed by the SRAM read, about 325 ps at SS with the derived slow view and its derate and some 390 ps with the wire to the lane and the setup, so each of S2 to S4 should carry about 300 to 400 ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Registers
     - Logic
   * - S1
     - Three copies of the coefficient, the Booth digits held twice
     - SRAM read, or broadcast and radix-4 Booth encoding
   * - S2
     - Partial-product rows after the first compressor levels
     - Partial-product selection and 3:2 compressors
   * - S3
     - Product in carry-save form
     - The rest of the tree down to two rows
   * - S4
     - Carry-save accumulator
     - 4:2 compressor of product and accumulator, preload on a row's first word

Keeping the accumulator in carry-save form takes the 48-bit carry-propagate add out of S4. With that adder in S4 the stage would be about 240 ps slower than S1, far outside the balance target. The add, the shift and the saturation happen in the round stage, which is not a MAC stage and has the whole period.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period (func)
     - Period (shift)
     - Domain
   * - ``clk``
     - ``clk``
     - by grade (section "Grades")
     - 10 ns
     - Everything but the APB slave
   * - ``pclk``
     - ``pclk``
     - 10 ns
     - 10 ns
     - APB slave and its half of the handshake

The two clocks are asynchronous. The only crossings are the handshake (request, acknowledge and a flag that tells the APB slave whether ``clk`` logic is out of reset), each through a two-flop synchronizer, and the transfer's address, data and result, which are held stable while the request or acknowledge that qualifies them is up. The resets are synchronized in their own domains and act synchronously, because no ASAP7 scan flip-flop has an asynchronous reset. Their behaviour and minimum lengths are in the interface document. The modes are ``func`` (``scan_en`` = 0) and ``shift`` (``scan_en`` = 1, both clocks at 100 MHz). Clock gates (``ICGx1_ASAP7_75t_L`` with the test enable on ``scan_en``) cover each lane, each state vector, the table and the beat registers. A lane's gate is opened by the sequencer's lane enable, which is set from E1 to E135 of a step, so the lane's registers are clocked on E2 to E135 and hold their values between steps. In functional mode the gate is otherwise open only while the lane's registered copy of the core reset (``rst_n`` three ``clk`` edges late) is asserted and on the edge that releases it, so that the lane's flags are cleared.

Port budgets
~~~~~~~~~~~~

The step interface comes from the chip's timing unit on the far side of the die, which takes 578 ps of the period in each direction, the source stream takes 400 ps and APB 4.0 ns, in every grade. The port budgets count from the mean clock arrival at the block's registers, so the clock tree's insertion delay is not charged to the ports as long as the port registers sit near the mean arrival. The block's share of each port, by grade, and the bound on the crossings and reset inputs are given in the interface document (Interface of sse_core, section "Clock and port budgets"). At the step interface, what remains after the setup uncertainty is all that the pin-to-register path has at the inputs, and all that clock to output and the output buffer have at the outputs. The step inputs are therefore registered next to their pins with nothing but a buffer between, the lookup starts from those registers, and the outputs come straight from registers next to their pins.

Size
----

The first synthesis of the full RTL (``make synth``, mapped for delay at SS with LVT cells) gave 47,608 cells and 6,531 flip-flops, close to the planned 49,000 cells, so the planned size stands. The lanes and their round stages are two thirds of the logic.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - MAC lanes (8)
     - 24,008
   * - State store
     - 7,244
   * - Topology lookup
     - 6,676
   * - Round and saturate (8)
     - 5,112
   * - Source buffer
     - 1,988
   * - Registers
     - 1,404
   * - APB bridge
     - 380
   * - Step interface
     - 352
   * - Sequencer
     - 296

Holding each lane's Booth digit selects twice, which balanced the MAC stages, added 288 flip-flops. After the RTL freeze the register fanout and stage balance reports of the routed block called for more copies: the accumulator's first flag twelve times in each lane, the preload select three times for each lane, the broadcast operand once for each pair of lanes, the coefficient three times and the done flag five times. Synthesis then gives 48,362 cells. Placement, scan, hold repair and the clock tree bring the block to about 56,000 cells.

Floorplan
---------

The four macros stand upright along the south edge of the core, each 20.33 x 166.6 um, with their pins on M4 along one long edge. Each array's two macros face each other across the channel that holds its four lanes, so the read data runs straight into the lanes' operand registers. The state store sits in the centre channel between the arrays, and the broadcast and the results cross one macro (about 30 um) each way. The channel of 30 um above the macros carries the APB slave, the scan ports and the east-west wiring below M5.

.. list-table::
   :header-rows: 1

   * - Region, west to east
     - Width (um)
     - Contents
   * - West
     - 18.4
     - Step input and beat output registers, sequencer
   * - ``u_coef_a0`` (MY, pins east)
     - 20.3
     - Array A, lanes 0 and 1
   * - Lanes A
     - 20.1
     - Lanes A0 to A3 and their round stages
   * - ``u_coef_a1`` (R0, pins west)
     - 20.3
     - Array A, lanes 2 and 3
   * - Centre
     - 20.1
     - State store, broadcast, preload select, active sources
   * - ``u_coef_b0`` (MY)
     - 20.3
     - Array B, lanes 0 and 1
   * - Lanes B
     - 20.1
     - Lanes B0 to B3 and their round stages
   * - ``u_coef_b1`` (R0)
     - 20.3
     - Array B, lanes 2 and 3
   * - East
     - 11.7
     - Stream sink and shadow buffer

The outline is sized from the placed area. The first placement of the full RTL held 6,450 um2 of cells and taps, with scan flip-flops, and the macros take 13,548 um2. At 53% utilization the core needs (6,450 + 13,548) / 0.53 = 37,730 um2. Its height is the macro height plus the north channel, 166.6 + 30 um, rounded up to whole rows (196.8 um), which leaves a width of 191.7 um. With a margin of 1.35 um the die is 194.4 x 199.5 um. The channel widths are the plan's proportions scaled to that width. Every macro has a keep-out of 2 um. The topology lookup was planned for the west region, but placement puts it in the north channel, next to the state whose signs it reads.

Pins of the step interface are on the west edge and those of the source stream on the east edge, on M4 and M6. APB and scan pins are on the north edge, on M5 and M7. Signals use M2 to M7. The power grid has M1 follow-pins under the rows, straps on M5 and M6 that also reach the macros' M4 supply stripes, and straps on M8 and M9 for power only, with the block's supply pins on M9. The static IR drop is held to 2% on each rail, with 3 mW counted for each macro.

Clock tree
~~~~~~~~~~

``clk`` has about 6,800 sinks, the four macro clock pins and 14 clock gates. The tree is built with LVT buffers on M5 and above, whose wire resistance (19 ohm/um) is used for the tree's estimate in place of the platform's default of 51 ohm/um. The port registers of the step interface are timed against the mean clock arrival, so they must sit near that mean and need no separate branch.

Scan
~~~~

Every flip-flop is replaced by its scan twin after synthesis and stitched into eight chains by location after global placement. Seven chains of about 960 flip-flops each shift on ``clk``, and chain 4, whose ports lie beside the APB pins, holds the 90 flip-flops of ``pclk``, so no chain crosses clocks. No chain ends on the first stage of a synchronizer.

Spare cells
~~~~~~~~~~~

The block carries spare cells so that a functional fix after tape-out can be made in metal alone, with the base layers unchanged. The first such change is expected in the register block and the lanes' rounding units: a sticky status flag that any saturated result sets, that a write of 1 clears, and that APB reads back. It needs a flip-flop with a set and a clear term, an OR of the eight rounding units' overflow signals, a write-1-to-clear term from the register decode, and one more input into a ``prdata`` bit.

The mix follows the cells that the control logic already uses. ``scripts/spare_mix.tcl`` walks back from every register of the register block, the sequencer, the step interface and the rounding units to the registers and ports that feed them, and counts the cells of those cones by function in the routed netlist of release 1.1:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Cone cells
     - Most used functions, share of the cone
   * - Register block
     - 212
     - 4,048
     - INV 38%, AO22 14%, AO21 13%, BUF 8%, OA21 6%, AND3 3%, AO221 3%, NOR2 3%, NAND2 2%, AOI22 2%
   * - Sequencer
     - 69
     - 330
     - BUF 34%, INV 25%, AND3 17%, NAND2 5%, AO21 4%, NOR2 3%
   * - Step interface
     - 116
     - 345
     - BUF 41%, INV 29%, AND3 28%
   * - Rounding units
     - 208
     - 5,779
     - INV 33%, NOR2 13%, AND2 11%, AOI21 9%, OAI21 9%, NAND2 4%, XOR2 4%, OA21 3%

Buffers are left out of the mix, because an ECO can take an inverter pair or a spare gate with a tied input in their place. Two kinds of group are placed:

.. list-table::
   :header-rows: 1

   * - Group
     - Cells (LVT)
     - Area
   * - Base
     - DFFHQNx1, two INVx2, NAND2x1, NOR2x1, AND2x2, AO21x1, OA21x2, AO22x1, TIELOx1, TIEHIx1
     - 1.08 um2
   * - Control
     - the base group, a second DFFHQNx1, AO221x1, two OR4x1, OR2x2, AOI22x1, OAI21x1
     - 2.07 um2

For the expected change, a control group holds the flag flop (DFFHQNx1 and an INVx2 for its inverted output), its next state in an OA21 with the other inverter, the OR of eight overflows in two OR4 and an OR2, the write-1-to-clear term in an AND2, and the extra read data input in the AO221. Release 1.3 built the change as the next section describes.

Each group lies in one row. A column of groups runs up the middle of each channel beside the SRAMs at a pitch of 28 um, and a row runs along the north channel at a pitch of 24 um, so every point of a channel lies within 20 um of a spare flip-flop (the widest channel is 24.5 um). The rounding units sit in the three inner channels between 40 and 140 um from the core's bottom edge, and the register block in the north channel between 80 and 115 um, so the groups there are control groups, with one more group between each pair in the inner channels and two more beside the register block. That gives 49 groups (24 base and 25 control) of 714 cells, 74 of them flip-flops, in 77.7 um2, or 1.2% of the cell area.

The cells are named ``spare_gNN_FUNCTION_N`` (for example ``spare_g13_nand2_0``), and each group's tie cells ``spare_gNN_tie_low`` and ``spare_gNN_tie_high`` drive the nets ``spare_gNN_low`` and ``spare_gNN_high``. Every input of a group, the flip-flops' data inputs included, is tied to its ``spare_gNN_low`` net, and every output is left open. An ECO takes a spare by moving its inputs from the tie net to the nets that it needs, and leaves the tie cells for the other spares. The placement stage places the groups before legalization with the status FIRM, so that no later legalization moves them, and marks the gates, tie cells and tie nets dont_touch, so that no repair sizes or removes them. The flip-flops are not dont_touch, because the clock tree steps reconnect their clock pins.

The spare flip-flops hang on the clock tree. A flop with a tied clock pin would be an unclocked register, which the constraint check refuses, and an ECO would then need a new clock wire to a leaf, which changes the leaf's load and skew after the block is signed off. Hung on the tree now, they cost their clock pins' power and are timed with the rest. They are taken off the tree while it is built, because as sinks of the tree builder they spread the ungated register tree over the whole die (71 leaves against 52), made it the deepest branch and removed the delay chain whose length balances it. Once the tree is built, each spare flop is hung on the nearest leaf net of the tree builder, an ungated one if it lies within 25 um, which serves the expected change, and otherwise one behind a clock gate. A spare flop more than 15 um from its leaf's nearest sink gets a leaf buffer of its own beside it, so that the long branch ends in the buffer's input and the flop's clock pin keeps a sharp edge. In release 1.2, 62 spare flops hang on ungated leaves and 12 on gated ones, and 16 have a buffer of their own. Those arrive up to 36 ps after the latest functional register at SS, which an ECO that uses them must time. An ECO that needs the free-running clock on a gated spare moves its clock pin to an ungated leaf in metal. The spare flip-flops are plain flops and stay out of the scan chains.

Saturation flag (release 1.3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 adds ``STATUS.saturated`` (bit 4), which tells the host that a step saturated a result. The interface document gives its behaviour at the ports. It was added after tape-out of release 1.2, so it is built in metal alone from the spare cells, on the routed database of release 1.2. The RTL change is the reference that sign-off proves the layout against. It is kept as a patch on the frozen RTL (``eco/saturated_rtl.patch``), with the testbench change beside it, and ``make eco-source`` applies both to a copy.

.. list-table::
   :header-rows: 1

   * - Register
     - Module
     - Next value
   * - ``overflow_q`` (x 8)
     - ``sse_round_sat``
     - the overflow of the sum that the result register loads on the same edge, every cycle, no reset
   * - ``saturated_q``
     - ``sse_regs``
     - ``saturation | (saturated_q & ~(status_write_q & data_q[4]))``, and 0 in reset

Each rounding unit reports ``overflow_q & round_valid_q``, which is high for one cycle after it loaded a saturated result, and ``sse_core`` ORs the eight reports into ``saturation``. The flag is therefore set on the edge after the load: E31, E55, E79, E103, E119 or E135 of a step. A set on the edge of a clearing write wins, as for ``miss``. ``saturated_q`` is read through the same response register as the other status bits, in the access cycle of a ``STATUS`` read.

The overflow is registered beside the result register because it settles at the very end of the round stage. The add, the compare of the top ten bits and the 24 result multiplexers take the whole period, and the round stage's paths are the block's worst at SS (24 ps of slack in release 1.2). The register block lies in the north channel, 50 to 150 um from the rounding units, so the overflow cannot reach it in the same cycle. Registered, the report has a whole cycle to cross the die through two OR4 and the flag's OA21. The overflow registers take no reset, because the valid flag that qualifies them is cleared by the lane's registered reset, and the flag itself is cleared by the ``clk`` reset.

The layout builds each term from the nets that the base already has. Synthesis merged the overflow into the saturation multiplexers as two signals, the sum's top ten bits all ones and all zeros, each buffered to the 24 result bits, so the overflow is the NOR of the two buffered nets. The valid flags, the ``STATUS`` write strobe and bit 4 of the write data are read from their registers' inverted outputs. Bit 4 of the read data enters the response register's next value through an AO21. Its term takes the access cycle, the ``STATUS`` select and the flag, and it is gated off in the SRAM read cycle, because the response register's multiplexer gives that cycle priority. The two then agree in every state of the one-hot serve register, not only in those that it reaches, which the equivalence check needs. The integration notes list the spare cells taken and the nets that they read.

The nine new flip-flops are spare flip-flops and stay out of the scan chains. Scan cannot set or observe them, so the stuck-at faults of the added logic and of the inputs that it adds to base nets are left to functional patterns. The base logic keeps its scan coverage, since every tapped net still reaches its own scanned loads.

1.25 GHz grade (release 2.0)
----------------------------

Release 2.0 is the same block with the core clock at 800 ps, so that a chip can take it in place of release 1.3, which stays the 1.125 GHz grade. The grade keeps the outline (194.4 x 199.53 um), the pins with their layers, shapes and order, the cycle timing of the step interface (first state beat on E137, busy for 140 edges, the rounding units loading on E30, 54, 78, 102, 118 and 134, 141 cycles a step), the register map with ``STATUS.saturated``, the spare cells and the scan chains. The budgets outside the block keep their absolute times, because the wires across the die do not get faster, so the block's share shrinks with the period (section "Port budgets").

.. list-table::
   :header-rows: 1

   * - Item
     - 1.125 GHz grade (release 1.3)
     - 1.25 GHz grade (release 2.0)
   * - MAC stage balance bar
     - 88.9 ps
     - 80.0 ps
   * - SRAM timing views
     - typical view at every corner
     - slow and fast views estimated from the typical one
   * - Saturation flag
     - metal-only ECO on release 1.2
     - ordinary registers of the netlist, on a scan chain
   * - Hold repair cells
     - ``BUFx2``
     - ``BUFx2`` on the step inputs, the kit's delay cells (``HB1xp67`` to ``HB4xp67``) elsewhere, ``BUFx2`` where those do not fit

The saturation flag of release 1.3 is part of the RTL from this grade on, so its flip-flops are placed, clocked and scanned like any other. In the round stage the 48-bit carry-propagate add was the block's worst path. The unit now resolves only bits 37 to 0 with the Kogge-Stone prefix, and decides overflow and the sign from the top ten bits of the carry-save pair twice, once for each value of the carry into bit 38, which then selects the result. Each decision needs no carry chain, since every bit's carry in and out follow from its own inputs and the value expected. Every result stays bit-exact, and the old and new units were proved equivalent for every input pair.


Compact derivative (release 3.0)
--------------------------------

The compact derivative is the same block on a smaller outline, for a chip that carries its four cores in less area. It runs at the specification's own clock, 889 ps at SS, with the port budgets and cycle timing of release 1.3, and its RTL, testbench, ports, modes and register map are those of release 2.0. The main line of the repository builds it as the sign-off level ``sse_core_compact``. Releases 2.0 and 1.3 are built from their own commits.

Outline
~~~~~~~

The outline is sized from the die area goal of 31,800 um2, not from a utilization figure. The height stays the macro height plus the north channel, 196.83 um of core and 199.53 um of die, so the die can be at most 159.37 um wide. Less the margin of 1.35 um on each side, the core can be 156.67 um wide, which rounds down to 2,900 sites (156.6 um). The die is then 159.3 x 199.53 um (31,784 um2) and the core 30,824 um2. Sizing for 65% instead would have given (13,548 + 6,750) / 0.65 = 31,228 um2 of core and a die of 32,190 um2, over the goal.

The placed block holds 6,754 um2 of cells, taps and spares beside the 13,548 um2 of macros, which fills the core to 65.9%. Routing adds the clock tree and the hold buffers.

Channels
~~~~~~~~

Of the core width, 81.3 um is macros and 16 um their halos, so the five channels share 59.3 um inside the halos, where release 2.0 had 94.4 um. The channels were derived again from where release 2.0's placement put the logic. The lanes and their round stages fill the two lane channels, which keep 20 um inside their halos. The west channel held only 262 um2 of release 2.0's cells (7.7% dense), the step registers at their pins, and the east channel 396 um2, mostly the shadow array, so both give up most of their width. The centre keeps the state store and the broadcast registers, because moving them into the north channel would put the registers where MAC stages S1 and S4 start about 100 um from the lanes. The north channel takes what the narrower centre no longer holds.

.. list-table:: Channels of the derivative, placed (``make place``), against release 2.0's placement
   :header-rows: 1

   * - Channel
     - Width with halos (um)
     - Rows (um2)
     - Cells (um2)
     - Density
     - Release 2.0 width, cells, density
   * - West
     - 7.0
     - 828
     - 109
     - 13%
     - 22.5 um, 262 um2, 8%
   * - Lanes A
     - 24.0
     - 3,320
     - 1,949
     - 59%
     - 24.5 um, 1,863 um2, 55%
   * - Centre
     - 13.5
     - 1,565
     - 930
     - 59%
     - 24.5 um, 1,913 um2, 56%
   * - Lanes B
     - 24.0
     - 3,320
     - 1,905
     - 57%
     - 24.5 um, 1,490 um2, 44%
   * - East
     - 6.8
     - 792
     - 320
     - 40%
     - 14.3 um, 396 um2, 19%
   * - North (30 um over the macros)
     - 156.6
     - 4,525
     - 1,542
     - 34%
     - 191.7 um, 866 um2, 16%
   * - Core
     -
     - 14,348
     - 6,754
     - 47%
     - 21,257 um2, 6,790 um2, 32%

The shadow array now holds two flip-flops to a row at a pitch of 2.7 um, 4.05 um wide and 96 rows (25.9 um) tall, its right edge 0.5 um inside the core beside the stream's data pins. With its halo the east channel needs about 6.6 um. The west channel is 5 um wide inside its halo, so that a spare group (4.0 um) fits in its rows.

Pins
~~~~

Pins keep their sides, layers, shapes and order on every edge. The pins of an edge are spread over the same fractions of its length as in release 2.0. The west and east edges have the same length as before, so the step and stream pins lie at exactly the same heights, and the chip's wiring to them is unchanged. The 105 north pins are spread in the same order over the shorter edge (159.3 um in place of 194.4 um).

Spare cells
~~~~~~~~~~~

Spare groups are laid out from the outline. A column runs up the middle of each channel's free width at a pitch of 28 um, and the north row is cut into seven equal slots of 22.4 um, one group in the middle of each. Each group is centred on its place and moved along its row only, never off it. Groups in the inner channels between 40 and 140 um from the core's bottom edge, the slots over the register block, and two groups beside it are control groups. That gives 48 groups (24 base and 24 control) of 696 cells, 72 of them flip-flops, in 75.6 um2, or 1.1% of the cell area.

Clock tree
~~~~~~~~~~

The tree keeps the first outline's settings: clusters of up to 24 sinks within 30 um, ``BUFx8`` leaves and ``BUFx12f`` above them, and the M5 wire resistance for its estimate. In release 2.0 most of the 334 ps of mean insertion at SS came from the gated subtrees and the delay buffers that balance them, and about 39 ps from the port's driver charging the long net to the tree's root. On the narrower die the tree needs one level less and fewer delay buffers, so the derivative's mean insertion at SS is 305 ps, that of release 1.3. Two rules are added for it. The far registers of a leaf, more than 40 um from its buffer on one side, share a buffer of their own, because the builder's clusters can run along a narrow lane channel (one reached 93 um and broke the clock slew limit). The delay buffers in front of a clock gate are trimmed, like those of the ungated tree, until its registers lie within half a buffer of the mean. A buffer at the ``clk`` pin was tried and left out, since the tree builder then built a deeper tree (runs record "Compact derivative: first run").

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The grid has the layers, widths and pitches of the first outline, and the block's supply pins stay on M9, 15 of them on each rail over the narrower die in place of 18. With 3 mW counted for each SRAM and the sustained workload's 45.2 mW in all, the static drop is 0.80% on ``VDD`` and 0.67% on ``VSS``, against the limit of 2% on each rail.

Grades
------

From release 3.1 every grade is a sign-off level of the main line, built by one flow library and released together from one commit.

.. list-table::
   :header-rows: 1

   * - Level
     - Core clock at SS
     - Outline
     - Limits
     - Replaces
   * - ``sse_core``
     - 889 ps
     - 194.4 x 199.53 um, 53% placed
     - the specification's (``signoff/sse_core.limits.toml``), die 38,780 to 38,790 um2
     - release 1.3
   * - ``sse_core_1g25``
     - 800 ps
     - 194.4 x 199.53 um
     - ``signoff/sse_core_1g25.limits.toml``
     - release 2.0
   * - ``sse_core_compact``
     - 889 ps
     - 159.3 x 199.53 um, 65% placed
     - ``signoff/sse_core_compact.limits.toml``, die at most 31,800 um2
     - release 3.0

All three have the same RTL, testbench, ports, register map, modes, port budgets (578 ps, 400 ps and 4.0 ns outside the block) and cycle timing, and the saturation flag is part of the RTL in each. They share the libraries, scan plan, routing layers, repair margins and flow scripts. The two first-outline levels also share the floorplan (outline, macro places, channels, pins, power grid), the 49 spare groups and the scan chains, in files that both read. They differ only in the period and constraints, and in the targets that follow from the period (the stage balance bar is 10% of it). The compact level keeps its own outline, channels and 48 spare groups (section "Compact derivative (release 3.0)").

Because the flow's later fixes now reach the first outline (no mirroring pass, far registers of a long clock leaf sharing a buffer, the clock gates' delay chains trimmed to the mean), the first-outline levels of release 3.1 are new layouts on every layer. Their masks do not follow from those of releases 1.3 and 2.0 by a metal-only change. The compact level's layout is release 3.0's.

.. list-table:: Grades in release 3.1 (runs record "Release 3.1")
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at FF
     - Power
     - Cell area
     - Mean ``clk`` insertion at SS
   * - ``sse_core``
     - +30.8 ps
     - +6.4 ps
     - 45.28 mW
     - 6,725.1 um2
     - 325.0 ps
   * - ``sse_core_1g25``
     - +19.9 ps
     - +7.0 ps
     - 48.86 mW
     - 6,748.5 um2
     - 335.1 ps
   * - ``sse_core_compact``
     - +22.3 ps
     - +7.0 ps
     - 45.21 mW
     - 6,710.7 um2
     - 305.2 ps
