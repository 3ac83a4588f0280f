First whole sign-off
====================

``signoff run signoff/gmp_mapper.toml -j 4 --record`` ran on the layout of run 8
(commit 90041d5) in 31 minutes. Its figures are those of ``runs/signoff.csv``
at that commit. Verdict::

   SIGNOFF FAIL gmp_mapper (not signed off): 20 passed; failed: structure,
   crossings, power, ir, parasitics, slack, clocks, electrical

Passed: lock, placement, size, grid, design, lvs, macros, routing, bench,
corners, equiv, coverage, rtl, constrained, exceptions, sdc, gatesim, drc,
mutants and goals. Not applicable: antenna (the kit has no antenna rules),
levels, rebuilt, frozen, faults.

.. list-table::
   :header-rows: 1

   * - Check
     - Report
     - Cause and fix
   * - structure
     - 16 unread inputs: ``reg_wdata[31:16]``
     - The writable registers hold 16 bits. Listed under ``[[allow]]`` with
       the register map as the reason.
   * - crossings
     - 3,197 crossings with no entry in ``func``
     - No ``[[crossing]]`` entries were written yet. Entries now name the
       toggles, Gray pointers, status levels, the snapshot, the configuration
       handshake and the resets.
   * - parasitics, power, ir
     - 22 nets with no or partial parasitics (``scan_in[*]`` and the nets of
       the scan buffers); ``instance scan_in\[0\]_buffer:A not found``
     - The stitching named its new buffers after the ports, with brackets,
       which the parasitics file reads as bus bits. They are now named
       ``scan_in_buffer_N`` and ``scan_out_buffer_N``.
   * - electrical
     - 34 ports meet logic with no buffer (``pay_req``, ``reg_addr`` and more)
     - Placement now buffers every input port, the test controls included.
   * - slack
     - hold -10.3 ps (func FF), -7.0 ps (shift and capture FF), -2.8 ps
       (func TT), all on ``scan_in[15]`` into the first flop of the
       ``clk_reg`` chain
     - That path's nets were among those without parasitics, so the flow's
       own timing and sign-off's differed on it. Rerun after the renaming.
   * - clocks
     - clock-pin slew 184 ps at TT against 60, 37 of 12,622 pins, on a leaf
       near the store
     - The leaf also drove the clock pins of four store memories, 20 to 25 um
       away. Each memory clock pin now has a buffer of its own beside the
       memory, driven from the leaf's parent net.

The worst setup slack was +13.3 ps and the die 21,920 um² (core 20,635 um²),
with 52,064 synthesized cells and 10,004 um² of placed cells. DRC passed with
27,768 markers in the 15 rules that stock blocks also break, on 50 of the
die's 247 windows.
