First routes
============

The clock tree was rebuilt after the scan-port fix (commit 4d0949c) and with
the spread clock gates cloned by quadrant (commit 9613118). The latest core
subtree fell from 450 to 304 ps at SS, so the trees met the 380 ps insertion
target without the long chains of delay buffers of run 5, and every mode met
setup and hold on estimated wires.

.. list-table::
   :header-rows: 1

   * - Tree
     - Run 5, SS / FF (ps)
     - Run 6, SS / FF (ps)
   * - ``clk_core``
     - 454.2 / 276.2
     - 377.6 / 231.6
   * - ``clk_rx``
     - 453.4 / 285.0
     - 380.4 / 240.0
   * - ``clk_reg``
     - 438.6 / 275.2
     - 378.8 / 238.6

Router violations at the store
------------------------------

The first detailed routes closed everywhere but at the pin edge of the
payload store's memories::

   Violations left: 815 Metal Spacing on M4, 201 Lef58SpacingEndOfLine on M4,
   195 Lef58EolKeepOut on M4, 140 Short on M4, 97 Corner Spacing on M4, ...
     34 at ( 150.93 60.53 ) - ( 151.03 61.86 ): pins or wires hemmed in by
     obstructions or supply wires

The 128x64 memory has 24 nm pins on M4 at one edge and its own M4 supply
rails ending 24 nm inside that edge. Three placements were routed:

.. list-table::
   :header-rows: 1

   * - Store columns
     - Pin middle from the nearest M5 track
     - Router violations
   * - west mirrored, east unmirrored (trial on the run 5 tree)
     - 4 nm (west), 20 nm (east)
     - 884, all at the west column
   * - both moved onto a track (run 7, commit 643bd72 and 9613118)
     - 0 nm
     - 1,217 to 1,493, at both columns
   * - both unmirrored, halfway between tracks (run 8, commit 90041d5)
     - 24 nm
     - 0

A column whose pins sit on an M5 track is entered by a via from that track,
whose M4 landing reaches the rail ends. Halfway between tracks, the router
comes in on M4 from outside. Both columns now stand unmirrored (the west column
faces logic west of the store), and the floorplan check holds each column's
pins halfway between two tracks.

Routing itself takes about 90 s on 8 threads at 68,000 cells, and global
routing ends with 4 to 15 gcell edges over the adjusted capacity (all with free
tracks) once M6 keeps only 0.1 of its tracks free.

Run 8 after extraction
----------------------

The ECO stage extracted the routed wires and timed every mode at both corners.
No scene missed, so it changed nothing:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - func
     - +8.6
     - +6.9
     - +204.1
     - +4.1
   * - shift
     - +1,074.0
     - +6.9
     - +1,967.1
     - +4.5
   * - capture
     - +3,924.0
     - +6.9
     - +4,817.1
     - +4.5

Hold cells took 605 um² at the tree and 434 um² more at global route. The own
timing report put the hold-buffer share at 7.9% after the tree and 9.0% after
routing (10,681 cells), against 6%.

Where the hold cells go
-----------------------

A probe of the tree before repair (not committed) counted the hold misses at
FF by start and end: of 2,416 endpoints in shift mode, about 1,970 are memory
inputs (1,475 write inputs of the deskew memories, worst -57 ps, and 493 core
inputs of the deskew and store memories, worst -120 ps), which need 50 ps of
hold in their view; 136 are ``rx_data`` inputs and the rest are chain links.

A trial that clocked each memory ahead of its interface registers, by moving
its clock pin up its leaf's branch (run 10, not committed), made it worse:
the memories' load on the upper tree nets raised the latest core subtree from
304 to 519 ps and insertion to 480 ps, and hold cells grew from 605 to
771 um². It was dropped.
