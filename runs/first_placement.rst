First placement of the full RTL
===============================

The first run of the whole RTL through the flow placed 54,343 cells at 53.0% utilization in the outline sized for it. After global placement the worst setup slack at SS was -45.5 ps. Every failing path started at the output of the core's reset synchronizer, ``u_reset_sync``, and ended on a synchronously reset register, most of them in the source buffer. The reset net reached some 2,000 registers across the die through one buffer tree. Detailed placement with repair brought the slack to +0.5 ps.

Each lane and each round stage now registers the synchronized reset once more (``local_rst_n_q``), so the lanes' stage flags see a local reset and the long net loses about 900 loads. The lanes leave reset one cycle after the rest of the core, which no port can see, because a step needs a ``CTRL`` write first. The next run of the flow gave +9.3 ps after global placement and +7.4 ps after detailed placement, with no negative slack. The flow's repair settings changed between the two runs as well, and we did not rerun to separate the two causes, so the source buffer's reset paths may owe their gain to either.

.. code-block:: text

   before  4_gplace  setup_wns_slow_ps -45.5   (u_reset_sync.q -> u_source_buffer ...)
           6_dplace  setup_wns_slow_ps   0.5
   after   4_gplace  setup_wns_slow_ps   9.3
           6_dplace  setup_wns_slow_ps   7.4   hold_wns_slow_ps 2.0

The MAC lane's unit bench was changed with the lane, since a lane now acts on a reset one cycle later. It drives the reset one cycle ahead of its plan, and its checks are unchanged.
