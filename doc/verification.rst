Verification
============

The core is checked against a bit-exact reference model written in Python from the specification. The model's generator writes test cases into ``tests/cases/``, and the self-checking top-level testbench loads each case into the core through its ports, runs the steps and compares every beat with the model's result.

Case files
----------

Each case is a folder ``tests/cases/NAME/`` written by ``model/gen_cases.py``. Every file holds 32-bit hexadecimal words, one a line, for ``$readmemh``.

``load.hex`` lists APB writes as pairs of lines, the address and then the data, and ends with the address ``FFFFFFFF``. It sets ``SELECT``, the table, the states and the SRAM words, each SRAM word as its low half followed by its high half. ``reload.hex``, where present, holds further blocks of writes in the same form, each ending with ``FFFFFFFF``.

``steps.hex`` holds one record of 40 words for each step and ends with a word ``FFFFFFFF`` in place of a record.

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - [15:0] gate word
   * - 1
     - [2:0] number n of source beats (0 to 4) that must be committed before this step's strobe; [8] apply the next block of ``reload.hex`` before this step, with the core halted and idle
   * - 2 to 9
     - source beats 0 to 3, each as ``src_data[31:0]`` then ``src_data[63:32]``; the last of the n beats has bit 63 set
   * - 10
     - expected lookup: [3:0] topology, [8] miss
   * - 11 to 26
     - expected x'[0] to x'[15], sign-extended to 32 bits
   * - 27 to 34
     - the active sources u[0] to u[7] that the step uses, sign-extended
   * - 35 to 39
     - 0

The expected values assume that the n beats of a step are the only beats sent between the previous strobe and this one, and that the previous step has ended before the strobe.
