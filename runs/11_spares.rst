Spare cells and the revision ties
=================================

Release 1.1 adds spare cells for metal-only changes and takes the revision
field of ``ID`` from one tie cell a bit. The plan is in the specification,
section Engineering changes. These runs placed the spares, found that the
revision ties moved the outline, and closed the new layout.

Run 26, cluster grid at placement
---------------------------------

The cluster grid was judged at placement, on the spare count and the room
left beside the memories. A grid point inside a memory gets no cluster unless
a free place lies within the search radius.

.. list-table::
   :header-rows: 1

   * - Pitch, dense pitch (um)
     - Search radius (um)
     - Clusters
     - Points with no room
     - Spare cells
   * - 24, 12
     - 8
     - 50
     - 9
     - 750
   * - 20, 12
     - 8
     - 56
     - 16
     - 840
   * - 20, 11
     - 10
     - 73
     - 11
     - 1,095
   * - 20, 12
     - 10
     - 61
     - 11
     - 915

The last row was taken: 915 cells are 1.4% of the routed count, and the
clusters reach the tile channels from grid points that fall on the deskew
memories. The dense box of the packer, placer and GMP engine came out at
100.2 to 173.9 um east and 39.5 to 98.6 um north.

Run 27, first layout with spares
--------------------------------

The first routed layout (working tree ahead of commit 8013d3d) had a core
of 175.824 × 117.450 um in place of 176.094 × 117.180 um. The revision ties
had changed the register file's read logic, so synthesis gave 7,595.2 in
place of 7,583.7 um² of cells (81 more cells in the register file), and the
floorplan arithmetic rounded the core to one more row. The payload store moved
with it, and detailed routing left three violations at one store pin::

   violation type: Short
     srcs: net:u_payload_store.g_bank\[0\].u_ram._110_ net:VDD
     bbox = (142.5360, 56.9280) - (142.5720, 56.9520) on Layer M4

Extraction then refused the layout (RCX-0577) and the ECO stage stopped. The
outline was frozen with the RTL at release 1.0, so the floorplan now takes the
core from its settings. Every macro is back where release 1.0 put it.

Run 28, the 1.1 layout
----------------------

With the frozen core (commit 8013d3d) the layout routed with no violation.
Global routing ended with 23 gcell edges over their adjusted capacity, all
with free tracks (14 in release 1.0). The spare check and the floorplan and
scan check passed on it. The project's timing report:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 25)
     - Run 28
   * - setup, func SS, extracted
     - +38.6 ps
     - +53.8 ps
   * - hold at SS, TT, FF, func
     - +29.2, +16.3, +8.1 ps
     - +18.3, +14.0, +7.6 ps
   * - port-register means at SS
     - 379.3, 379.0, 380.0 ps
     - 379.6, 380.4, 379.9 ps
   * - skew within each domain, func SS
     - 17.5, 25.1, 4.9 ps
     - 20.2, 25.2, 7.7 ps
   * - hold-buffer area share
     - 5.34%
     - 4.74%
   * - SLVT share of cells
     - 1.11%
     - 1.54%
   * - routed standard cells, with and without spares
     - 65,764
     - 65,943 and 65,028
   * - starting utilization
     - 62.00%
     - 62.05%

The largest distance from a standard cell to the nearest spare of a type was
26.1 um over the core (a cell in the southeast corner, beside the output
strip) and 18.5 um over the cells of the packer, placer and GMP engine. The
spare check's limits are 30 and 20 um.

The rebuild of commit 8013d3d in ``build/`` gave a final DEF identical to run
28's, byte for byte.

Run 29, the record on the 1.1 layout
------------------------------------

The spares and the new placement move the main figures, and the sign-off
command refuses ``--record`` together with ``--release``. The record was
therefore renewed by an ordinary whole run with ``--record``
(``make signoff SIGNOFF_FLAGS=--record``) on the layout of run 28, rebuilt in
``build/`` from the files of commit ac0d902, with the locked limits beside the
repository.
It ended::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gmp_mapper: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every part of the project's own sign-off passed: the timing report (33
limits), the hold report, the spare check, scan shift (16 chains, 122 spare
flops skipped), the reset check, both equivalence steps (EQUIVALENT, exit 0)
and the hand-off views with the timing model check. The structure, crossings,
equivalence, gate-level bench, clocks and constrained checks of the sign-off
command needed no entry for the spares. The mutant runs left the same five
survivors as in release 1.0 (19, 91, 92, 104 and 105).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off command)
     - Release 1.0 record
     - Run 29
   * - setup slack
     - +44.6 ps
     - +58.5 ps
   * - hold slack
     - +2.6 ps
     - +7.3 ps
   * - synthesized cells
     - 52,064
     - 52,269
   * - cell area
     - 9,605 um²
     - 9,694 um²
   * - wire length
     - 466,107 um
     - 466,175 um
   * - power
     - 243.2 mW
     - 242.5 mW
   * - static IR drop, VDD and VSS
     - 2.48%, 1.82%
     - 2.48%, 2.08%
   * - die area
     - 21,920 um²
     - 21,920 um²
