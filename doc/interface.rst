Interface of sse_core
=====================

This document states what the solver core shows at its ports and in its registers. It is written to verify from: every number that a testbench needs is given here once, and wherever two requests can meet on one address or resource the outcome is stated, or it is stated that the order is free.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - 
     - west
     - Core clock, period by grade (section "Clock and port budgets")
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - Core reset, active low
   * - ``step_strobe``
     - in
     - 1
     - clk
     - west
     - Starts a step when sampled high
   * - ``step_gate``
     - in
     - 16
     - clk
     - west
     - Gate word, sampled with the strobe
   * - ``step_state_valid``
     - out
     - 1
     - clk
     - west
     - State beat valid
   * - ``step_state_last``
     - out
     - 1
     - clk
     - west
     - Last of the four beats
   * - ``step_state_data``
     - out
     - 96
     - clk
     - west
     - Four states per beat
   * - ``src_valid``
     - in
     - 1
     - clk
     - east
     - Source beat valid
   * - ``src_ready``
     - out
     - 1
     - clk
     - east
     - Source beat accepted when high with ``src_valid``
   * - ``src_data``
     - in
     - 64
     - clk
     - east
     - Source beat
   * - ``pclk``
     - in
     - 1
     - 
     - north
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - north
     - APB reset, active low
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - pclk
     - north
     - APB3 control
   * - ``paddr``
     - in
     - 17
     - pclk
     - north
     - Byte address, bits [1:0] ignored
   * - ``pwdata``
     - in
     - 32
     - pclk
     - north
     - Write data
   * - ``prdata``
     - out
     - 32
     - pclk
     - north
     - Read data
   * - ``pready``
     - out
     - 1
     - pclk
     - north
     - Transfer complete
   * - ``pslverr``
     - out
     - 1
     - pclk
     - north
     - Transfer refused, valid with ``pready``
   * - ``scan_en``
     - in
     - 1
     - 
     - north
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - clk
     - north
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - clk
     - north
     - Scan chain outputs, 0 in the RTL

Every output is driven from a register. ``step_state_data`` and ``step_state_last`` are 0 in every cycle in which ``step_state_valid`` is low. ``prdata`` and ``pslverr`` are 0 in every cycle in which ``pready`` is low, and ``prdata`` is 0 when a transfer is a write or ends with ``pslverr``.

Number formats
--------------

States ``x``, sources ``u``, the intermediate state ``xg`` and the history term ``h`` are signed 24-bit two's complement integers. Coefficients are signed 18-bit two's complement with 15 fraction bits, so 0x08000 is 1.0 and 0x20000 is -4.0. A coefficient is stored in 18 bits of an SRAM word.

Each row of a matrix-vector product is accumulated exactly in 48 bits and then reduced to a state:

.. code-block:: text

   stage 1:  xg[i] = sat24((sum_c M1[i][c] * v[c] + 2^14) >>> 15)
             h[i]  = sat24((sum_c M3[i][c] * v[c] + 2^14) >>> 15)
             v = [x[0..15], u[0..7]]                      (24 columns)
   stage 2:  x'[i] = sat24((sum_c M2[i][c] * xg[c] + h[i] * 2^15 + 2^14) >>> 15)
                                                          (16 columns)
   sat24(a) = -2^23 if a < -2^23, 2^23 - 1 if a > 2^23 - 1, else a

``>>>`` is an arithmetic shift, so adding 2^14 first rounds half up: a sum of -1.5 LSB gives -1 and -0.5 gives 0. The sums of one row always fit 48 bits, so no intermediate overflow exists.

Topology lookup
---------------

A step starts with a lookup that turns the gate word and the signs of eight chosen states into a topology index. The 24-bit key is

.. code-block:: text

   key[15:0]   = step_gate
   key[16 + i] = x[SELECT.sel_i][23]        (i = 0..7, 1 when that state is negative)

using ``x`` as it stands at the strobe. Entry ``e`` of the table matches when its enable bit is set and ``(key ^ PATTERN_e) & MASK_e`` is 0. The lowest-numbered matching entry wins, and the step uses its topology. When no entry matches, the step uses topology 0 and sets the sticky ``STATUS.miss`` bit. ``TOPOLOGY`` reports the result of the latest step.

Step interface
--------------

A step begins on the ``clk`` edge, called E0, that samples ``step_strobe`` high, when ``CTRL.halt`` is 0, no step is running and ``clk`` logic is out of reset after that edge. A halt that takes effect on that same edge therefore keeps the step from starting, and ``STATUS.idle`` is 0 from E0 up to E141 of every step. ``step_gate`` is sampled on the same edge. The core then reads the topology's coefficients, computes ``x'`` and writes it over ``x``, and sends ``x'`` as four beats on consecutive cycles:

.. list-table::
   :header-rows: 1

   * - Beat
     - ``step_state_data[23:0]``
     - ``[47:24]``
     - ``[71:48]``
     - ``[95:72]``
     - ``step_state_last``
   * - 0
     - x'[0]
     - x'[1]
     - x'[2]
     - x'[3]
     - 0
   * - 1
     - x'[4]
     - x'[5]
     - x'[6]
     - x'[7]
     - 0
   * - 2
     - x'[8]
     - x'[9]
     - x'[10]
     - x'[11]
     - 0
   * - 3
     - x'[12]
     - x'[13]
     - x'[14]
     - x'[15]
     - 1

Beat 0 is driven from edge E137 and beat 3 from edge E140, so a receiver samples the last beat on edge E141. The step therefore takes 141 cycles from strobe to last beat, against a bound of 151. A strobe sampled on E141 or later starts the next step, so steps can follow each other every 141 cycles. The table below gives the edges that a testbench can see.

.. list-table::
   :header-rows: 1

   * - Edge
     - Seen at the ports and registers
   * - E0
     - ``step_strobe`` and ``step_gate`` sampled
   * - E1
     - ``STATUS.busy`` rises, ``STEPS`` counts, ``TOPOLOGY`` and ``STATUS.miss`` updated, a committed source update is applied and ``src_ready`` rises
   * - E1 to E140
     - a strobe sampled on these edges is an overrun
   * - E137 to E140
     - beats 0 to 3, ``step_state_valid`` high
   * - E141
     - ``STATUS.busy`` falls, and the last beat is sampled by the receiver

A strobe sampled while the core is busy, that is on E1 to E140 of a running step, is ignored and counted in ``OVERRUN`` on the next edge. A strobe sampled while ``CTRL.halt`` is 1, or while ``clk`` logic is in reset, is ignored and not counted. This includes a strobe during a step that is finishing after a halt was written. Every cycle in which ``step_strobe`` is sampled high counts as one strobe.

Source stream
-------------

The slower models of the chip update the sources through a valid/ready stream. A beat is accepted on a ``clk`` edge that samples ``src_valid`` and ``src_ready`` both high. The block takes only what the accepting edge samples, so a source may drop ``src_valid`` or change ``src_data`` before its beat is accepted. A beat carries two sources:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``src_data[23:0]``
     - source 2k
   * - ``src_data[47:24]``
     - source 2k + 1
   * - ``src_data[49:48]``
     - k, the source pair
   * - ``src_data[62:50]``
     - ignored
   * - ``src_data[63]``
     - last beat of an update

An accepted beat writes its pair into the shadow buffer at once. An accepted last beat commits the update, and ``src_ready`` is low from the next cycle while a committed update waits. A step applies a committed update by copying the whole shadow buffer into the active buffer on its E1 edge, and the step then reads the active buffer as ``u``. The decision uses the committed flag as it was before E0, so a last beat accepted on E0 itself waits for the next step. Because ``src_ready`` is low while an update waits, no beat can be accepted between E0 and the copy. An update of fewer than four pairs leaves the other sources at the values of earlier updates. While the core is halted and idle, a committed update is copied into the active buffer on the next edge, and ``src_ready`` rises again. A ``SOURCE_i`` read that meets this copy returns the old or the new value, and the order is free. ``src_ready`` is low while ``clk`` logic is in reset.

APB register map
----------------

The APB3 port has 32-bit data and byte addresses. The APB slave passes a transfer to ``clk`` logic and back, unless it refuses the transfer itself because it sees ``clk`` logic in reset (section "Clocks and resets"). A transfer starts with its setup phase, on the ``pclk`` edge that samples ``psel`` high and ``penable`` low. With both sides out of reset and both clocks at their rated periods, a transfer that the APB slave passes to ``clk`` logic ends 5 or 6 ``pclk`` cycles after its setup edge, on the edge that samples ``pready`` high, back-to-back transfers included, and one that the APB slave refuses itself after ``rst_n`` rises (section "Clocks and resets") ends 2 cycles after it. ``pready`` is low until a transfer ends. The ``clk`` edge within the transfer on which the access acts is free, so a read that meets an update of its register (``STATUS``, ``STEPS``, ``OVERRUN``, ``TOPOLOGY``) returns the value before or after the update. Registers and the table lie below 0x10000 and the SRAM window above it.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00000
     - ``ID``
     - R
     - 0x53534531
     - Fixed identification
   * - 0x00004
     - ``CTRL``
     - RW
     - 0x1
     - [0] halt
   * - 0x00008
     - ``STATUS``
     - R, W1C
     - 0x1
     - [0] idle, [1] busy, [2] miss (write 1 to clear), [3] source update committed, [4] saturated (write 1 to clear, from release 1.3)
   * - 0x0000C
     - ``STEPS``
     - R
     - 0
     - Steps started, 32-bit, wraps
   * - 0x00010
     - ``OVERRUN``
     - R
     - 0
     - Strobes ignored while busy, 32-bit, wraps
   * - 0x00014
     - ``TOPOLOGY``
     - R
     - 0
     - [3:0] topology of the latest step, [8] that step missed the table
   * - 0x00018
     - ``SELECT``
     - RW, halted
     - 0
     - [4i+3:4i] state whose sign is key bit 16 + i
   * - 0x00100 + 16e
     - ``PATTERN_e``
     - RW, halted
     - 0
     - [23:0] pattern of entry e (e = 0..15)
   * - 0x00104 + 16e
     - ``MASK_e``
     - RW, halted
     - 0
     - [23:0] mask of entry e
   * - 0x00108 + 16e
     - ``ENTRY_e``
     - RW, halted
     - 0
     - [3:0] topology, [31] enable
   * - 0x00200 + 4i
     - ``STATE_i``
     - RW, halted
     - 0
     - x[i] (i = 0..15), written from [23:0], read sign-extended
   * - 0x00240 + 4i
     - ``SOURCE_i``
     - R, halted
     - 0
     - Active u[i] (i = 0..7), read sign-extended
   * - 0x10000 to 0x1FFFC
     - SRAM window
     - RW, halted
     - undefined
     - Coefficient words, see below

``STATUS.idle`` is ``CTRL.halt`` and not busy. ``STATUS.busy`` is high from E1 up to E141 of a step, that is while the step runs. ``STEPS`` counts accepted strobes. Unused bits read 0 and are ignored on write. Unmapped addresses, including the unused word at 0x0010C + 16e, end with ``pslverr``. Writes to a read-only register (``ID``, ``STEPS``, ``OVERRUN``, ``TOPOLOGY``, ``SOURCE_i``) end with ``pslverr`` and change nothing. A write to ``STATUS`` clears ``miss`` where bit 2 is 1 and ``saturated`` where bit 4 is 1, and changes nothing else. When that write meets a step that misses the table on the same edge, ``miss`` stays set.

``STATUS.saturated`` tells the host that a step saturated a result. It is set when a rounding unit of either array loads a result whose rounded value lies outside the signed 24-bit range, so that 0x7FFFFF or 0x800000 was loaded in its place. Every result counts, the intermediate state ``xg`` and the history term ``h`` of stage 1 as well as ``x'``. Each lane loads its round register on E30, E54, E78 and E102 in stage 1 and on E118 and E134 in stage 2, and the flag is set on the edge after the load (E31 up to E135), so it is visible before the step's last beat is sampled on E141. A result that is exactly 0x7FFFFF or 0x800000 without saturation does not set it. The flag stays set until a write to ``STATUS`` with bit 4 at 1, or a ``clk`` reset, clears it. A write with bit 4 at 0 leaves it, and a write that clears ``miss`` alone leaves it too. When the clearing write meets a saturation on the same edge, the flag stays set. The flag changes no result, beat or step time.

Accesses marked "halted" reach the table, the select register, the state, the active sources and the SRAMs, which a step reads. They are served only while ``STATUS.idle`` is 1. Any such access, read or write, while the core is running or still finishing a step ends with ``pslverr`` and changes nothing but the SRAM staging: a refused SRAM access drops the staged half (section "SRAM window").

Halt
~~~~

``CTRL.halt`` is 1 after reset, so the host can load the core before the first step. Writing 0 lets the next strobe start a step. Writing 1 while a step runs lets that step finish, including its four beats, and the core is idle from the cycle after its last beat. The host polls ``STATUS.idle`` before it loads. Strobes are ignored while halted.

SRAM window
~~~~~~~~~~~

Each of the four coefficient SRAMs has 2048 words of 39 bits. A word takes two APB addresses:

.. code-block:: text

   paddr[16]    = 1
   paddr[15:14] = SRAM: 0 = A0, 1 = A1, 2 = B0, 3 = B1
   paddr[13:3]  = word address {topology[3:0], word[6:0]}
   paddr[2]     = 0: bits [31:0] of the word, 1: bits [38:32] in data bits [6:0]

A word is written whole, because the SRAM has no bit mask. The low half is written first and waits in a staging register, with its SRAM and word address. A write of the high half then writes the whole word, but only if a low half is staged for the same SRAM and word. Otherwise the high write ends with ``pslverr`` and writes nothing. The staged half is dropped when its word is written, when any SRAM access ends with ``pslverr``, and by a ``clk`` reset. A second low-half write replaces the staged one. Reads of either half return the stored bits and leave the staged half alone. A word that was never written reads as undefined.

Coefficient packing
~~~~~~~~~~~~~~~~~~~

Each array has four lanes, and lane k of an array computes row 4g + k of row group g. SRAM A0 holds lanes 0 and 1 of array A, A1 lanes 2 and 3, and B0 and B1 likewise for array B. In a word, bits [17:0] hold the even lane and bits [35:18] the odd lane, and bits [38:36] are stored but not used. For topology t the word address is ``{t, w}``:

.. list-table::
   :header-rows: 1

   * - Word w
     - Array A, lane k
     - Array B, lane k
   * - 24g + c (g = 0..3, c = 0..23)
     - M1[4g + k][c]
     - M3[4g + k][c]
   * - 96 + 16g + c (g = 0..1, c = 0..15)
     - M2[4g + k][c]
     - M2[8 + 4g + k][c]

For example, M1[5][2] of topology 3 belongs to row group 1 and lane 1 of array A. It is stored in SRAM A0, bits [35:18], at word 24 + 2 = 26, which is address {3, 26} = 0x19A. Its APB addresses are 0x10CD0 for bits [31:0] and 0x10CD4 for bits [38:32].

Clock and port budgets
----------------------

The three grades (specification, section "Grades") differ at the ports only in the period of ``clk`` in functional mode. ``pclk`` runs at 10 ns, and both clocks run at 10 ns in scan shift. Each port's budget is the time that the chip takes outside the block, counted from the mean arrival of the block's clock at its registers. It is the same absolute time in every grade, and the block has the rest of the period. The uncertainty is 27 ps for setup and 8 ps for hold, and at least 6 ps of hold is left at every port for the chip's flat timing.

.. list-table::
   :header-rows: 1

   * - Item
     - Outside the block (in and out)
     - ``sse_core``, ``sse_core_compact``
     - ``sse_core_1g25``
   * - ``clk`` period
     -
     - 889 ps (1.125 GHz)
     - 800 ps (1.25 GHz)
   * - ``step_strobe``, ``step_gate``, ``step_state_*`` (``clk``), inside the block
     - 578 ps
     - 311 ps
     - 222 ps
   * - Step interface, pin to register at the inputs and clock to output at the outputs, after the setup uncertainty
     -
     - 889 - 578 - 27 = 284 ps
     - 800 - 578 - 27 = 195 ps
   * - ``src_valid``, ``src_data``, ``src_ready`` (``clk``), inside the block
     - 400 ps
     - 489 ps
     - 400 ps
   * - APB, ``psel`` to ``pslverr`` (``pclk``), inside the block
     - 4.0 ns
     - 6.0 ns
     - 6.0 ns
   * - Every port in scan shift, inside the block
     - 4.0 ns
     - 6.0 ns
     - 6.0 ns
   * - Bound on the paths of ``rst_n`` and ``presetn`` into their synchronizers, and on the handshake between the clocks
     -
     - 889 ps
     - 800 ps

Compact derivative
~~~~~~~~~~~~~~~~~~

The compact derivative (``sse_core_compact``) has the clock, budgets, ports, register map, cycle timing and behaviour of ``sse_core``. Only its outline and pin places differ, which the specification gives.

Clocks and resets
-----------------

``clk`` and ``pclk`` are asynchronous. Every register of the core lies in ``clk`` except the APB slave, which holds one transfer in ``pclk`` registers and passes it to ``clk`` logic by a four-phase request and acknowledge handshake through two-flop synchronizers. Each reset is synchronized in its own domain by two flip-flops and then acts synchronously, so each clock must run during its reset. Outside its reset, either clock may stop and restart; a transfer or step then waits for it.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n``
     - 8 ``pclk`` cycles (80 ns) and 64 ``clk`` cycles
     - A running step and the beats, the state x, the table, ``SELECT``, the shadow and active sources and the committed flag, the SRAM staging flag, the counters and status, and ``CTRL.halt`` to 1. The SRAM contents, ``xg``, ``hh`` and the pipeline registers are left as they are, and none of them is seen at the ports before a step writes it.
   * - ``presetn``
     - 4 ``pclk`` cycles (40 ns)
     - The APB slave's ``pclk`` registers. Nothing in ``clk`` logic.

The minimum length of ``rst_n`` lets the ``pclk`` side see the reset and withdraw its request before ``clk`` logic leaves reset. The minimum length of ``presetn`` lets the withdrawn request reach ``clk`` logic. A reset may fall again at any time after it rises, alone or overlapping the other, as long as each pulse meets its minimum length.

While ``clk`` logic is in reset, strobes are ignored and ``step_state_valid`` and ``src_ready`` are low. The APB slave sees the reset within 3 ``pclk`` cycles of ``rst_n`` falling. Every transfer that starts while ``rst_n`` is low, including one that starts before the APB slave has seen the reset, ends with ``pslverr``, because ``clk`` logic is in reset before its request reaches it. A transfer in flight when ``rst_n`` falls ends either normally, if ``clk`` logic had served it, or with ``pslverr``. Which one is free, and an SRAM write refused in this way may have been written. With the APB slave out of its own reset, a transfer that starts on the first or second ``pclk`` edge after ``rst_n`` rises ends with ``pslverr``, because the APB slave learns only through its synchronizer that ``clk`` logic has left reset. One that starts on the third edge is served or ends with ``pslverr``, depending on the phase of the two clocks, and from the fourth edge on every transfer is served.

``presetn`` is synchronized by two flip-flops, so the APB slave's registers are cleared on the third ``pclk`` edge after ``presetn`` falls and held in reset up to and including the second edge after it rises. A transfer in flight when ``presetn`` falls may still end with ``pready`` high as sampled on that third edge. From the third edge until the APB slave is out of reset ``pready`` is low, so no transfer completes, and a transfer still in flight is abandoned; ``clk`` logic may still serve it. A transfer that starts in the first ``pclk`` cycle after ``presetn`` rises waits with ``pready`` low until the APB slave is out of reset and the previous handshake has ended, and is then served. ``presetn`` has no effect on steps, beats or the stream.

Both resets together clear both sides. After both end, the first transfer waits as after ``presetn`` and then ends with ``pslverr`` if ``clk`` logic has not been seen out of reset.

Scan
----

In functional mode ``scan_en`` is 0. With ``scan_en`` at 1 every register shifts from ``scan_in[n]`` to ``scan_out[n]`` through eight chains, each within one clock, at 100 MHz. The clock gates pass the clock while ``scan_en`` is 1. The chains are stitched after synthesis, so the RTL ties ``scan_out`` to 0.
