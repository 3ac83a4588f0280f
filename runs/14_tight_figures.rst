Tightest figures of release 2.0
===============================

Two figures of release 2.0 stand closest to their limits: the hold cells take
5.87% of the standard-cell area against 6%, and ``clk_rx`` skew in ``func`` at
SS is 56.9 ps against 60 ps. The layout stays as release 2.0 built it. This
record names the clock pins that set the skew and the endpoints that the hold
cells pad, so that you know where the margin went and where to look first in
a new layout.

Both were read on ``build/backend/final/gmp_mapper.odb`` (sha256
9210ce33…), byte-identical to the final database of the release run (run 42).
The skew was timed twice: on the parasitics that the timing report extracts,
byte-identical to those of run 42's timing report, and on the sign-off
command's SS parasitics of the record run (run 41), which equal run 42's but
for the date in their header. The hold cells need no timing.

Clock skew
----------

``scripts/skew_sinks.tcl`` runs in the layout tool (``$(LAYOUT)`` of
``tools/tools.mk``) with ``STAGE_INPUT`` and ``SPEF`` set, and ``CLOCK``,
``CORNER`` and ``COUNT`` if the defaults (``clk_rx``, SS, 10) do not suit.
It takes each register's clock arrival midway between early and late, less
the port's, as the timing report does, lists the earliest and latest sinks
with the cells from the port to each, and sums the arrivals by scope. It
stops on a missing library, database or parasitics file, on a clock that
reaches no register and on an arrival it cannot read. It was seen to fail on
a parasitics file that does not exist::

    skew_sinks: FAIL, no file build/h21/no_such.spef

On the timing report's parasitics it gives the report's figure back::

    skew_sinks: clk_rx func SS, 4554 sinks, mean 375.4, min 347.9, max 404.9, skew 56.9 ps
        347.9  lane[*].u_lane         lane[14].u_lane.stored[6]$_SDFF_PP0_/CLK
               leaf clkbuf_leaf_82_clk_rx_root_net_free_net (BUFx8_ASAP7_75t_L), 6 cells from the port
        404.9  lane[*].u_deskew.u_ram lane[17].u_deskew.u_ram.write_pulse_seen$_DFF_P_/CLK
               leaf clock_delay_123 (BUFx6f_ASAP7_75t_L), 10 cells from the port

The late end is set by the write gates' observation flops. The latest four
are ``write_pulse_seen`` of lanes 17, 9, 10 and 11 (404.9, 402.8, 401.5 and
400.4 ps), each behind its ``ICGx8DC`` write gate and five delay buffers
(``clock_delay_*``). The clock-tree stage adds those buffers until each flop
meets its leaf's mean at SS on the placement's estimated wires. On the
routed wires these four arrive 25 to 30 ps after the clock's mean of
375.4 ps. The early end
is the free tree's leaves 81, 82 and 86 (``BUFx8``), which clock lane 14's
``stored`` and ``window`` registers and lane 19's ``write_address`` and
``u_bip_toggle`` at 347.9 to 348.2 ps. Without the 20 observation flops the
other 4,534 sinks span 347.9 to 398.6 ps (50.7 ps), the latest of them lane
8's ``marker_number`` and ``lane_number`` on leaf 102 (``BUFx24``).

.. list-table::
   :header-rows: 1

   * - Scope
     - Sinks
     - Mean (ps)
     - Earliest (ps)
     - Latest (ps)
   * - ``lane[*].u_lane``
     - 4,060
     - 375.3
     - 347.9
     - 398.6
   * - ``lane[*].u_deskew``
     - 240
     - 379.4
     - 348.1
     - 394.3
   * - ``lane[*].u_deskew.u_ram`` (write observation flops)
     - 20
     - 378.8
     - 352.1
     - 404.9
   * - ``u_rx_demux``
     - 160
     - 377.8
     - 361.2
     - 394.7
   * - ``u_am_interval_receiver`` and its synchronizers
     - 52
     - 359.6
     - 353.6
     - 395.6
   * - ``lane[*].u_bip_toggle``
     - 20
     - 376.0
     - 348.0
     - 395.4
   * - ``u_rx_reset``
     - 2
     - 385.2
     - 385.2
     - 385.3

On the sign-off parasitics the same sinks set both ends: 353.1 ps at
``lane[14].u_lane.stored[6]`` and 411.8 ps at lane 17's ``write_pulse_seen``,
58.7 ps, which is the sign-off command's own ``clock_skew_ns`` of run 42
(0.058722 ns). The 60 ps limit is the timing report's, so the command's
figure is given here for comparison only.

Hold cells
----------

``scripts/hold_cells_by_class.tcl`` runs in the layout tool with
``STAGE_INPUT`` set, and writes its table to ``REPORT`` if that is set. It
sorts each cell named ``hold*``. A cell whose chain is driven through buffers
by a data input port counts for that port's interface. Any other cell counts
for the pins that its output reaches through logic: scan inputs, flip-flop
data pins, synchronizer first stages (by their RTL name), memory write or read
pins, clock-gate enables, asynchronous resets and output ports. A cell that
reaches pins of several classes is counted as mixed. The script stops on a
missing database, on a database without hold cells and on a cell that it
cannot sort, and was seen to fail on both of the first::

    hold_cells: no database build/h21/no_such.odb
    hold_cells: no instance named hold* in build/flow/5_place.odb

On the final database it counts 7,373 cells of 584.5 um², 5.87% of the
9,960.7 um² of standard cells, as the timing report does:

.. list-table::
   :header-rows: 1

   * - Hold cells padding
     - Cells
     - Area (um²)
     - Share of standard cells
   * - scan inputs (SI)
     - 2,169
     - 168.7
     - 1.69%
   * - payload memories' write pins
     - 1,736
     - 143.0
     - 1.44%
   * - deskew memories' write pins and flip-flop data pins together
     - 765
     - 60.8
     - 0.61%
   * - client input ports (``rx_data``)
     - 568
     - 47.3
     - 0.47%
   * - synchronizer first stages
     - 591
     - 46.3
     - 0.46%
   * - flip-flop data pins
     - 613
     - 45.9
     - 0.46%
   * - deskew memories' write pins alone
     - 558
     - 42.5
     - 0.43%
   * - deskew memories' read pins, alone or with flip-flops
     - 254
     - 20.3
     - 0.20%
   * - other: reset and register bus inputs, scan enable, clock-gate enables,
       payload read pins and other mixes
     - 119
     - 9.5
     - 0.10%
   * - total
     - 7,373
     - 584.5
     - 5.87%

The scan chains take the most. The scan flip-flops' library times hold at SI
in every mode, so the hold report of requirement 6 shows the chain links
setting the worst slack of all three modes (21.6, 15.0 and 8.5 ps at SS, TT
and FF).

The payload memories' write pins come second, with about three cells for each
of their 544 write pins. Their view asks 50.0 ps of hold, and the write clock,
behind the store's write gate and a memory clock buffer, reaches the memories
about 60 ps after the packer's word registers that launch most of the data
(271.3 against 211.9 ps in the hold check at FF). The worst such path in
``func`` at FF after repair::

    211.9 ^ u_block_packer.word_data[172]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    ...     hold10631 to hold10636 (BUFx2_ASAP7_75t_R)
    330.0 v u_payload_store.g_bank[0].u_ram.u_low/wdata_in[44] (fakeregfile_128x64)
    271.3 ^ u_payload_store.g_bank[0].u_ram.u_low/wclk (fakeregfile_128x64)
     50.0   library hold time
     17.6   slack (MET)

The deskew memories' write pins take 1,323 cells in all (1.04%), 765 of them
in cones that also reach flip-flop data pins. The 591 cells at synchronizer
first stages serve the scan modes, where the crossings are timed paths on
``scan_clk``. With them in place the first stages' worst hold is 20.1 ps at
FF in ``shift`` and ``capture``, against 67.2 ps in ``func``, where the
crossings have no hold check and a reset term sets the figure.

Margin
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 2.0
     - Left
   * - ``clk_rx`` skew, ``func`` SS
     - 60 ps
     - 56.9 ps (58.7 ps on the sign-off parasitics)
     - 3.1 ps
   * - hold-cell share
     - 6%
     - 5.87%, 584.5 um²
     - 13.1 um², about 165 hold cells

For a new layout the skew has two handles: the observation flops' delay
buffers, sized on estimated wires, and the early leaves over lanes 14 and 19.
The hold share has three: the scan chain links, the payload memories' write
clock against the packer's registers, and the padding at the synchronizers,
which only the scan modes need.

Not checked
-----------

The classes follow the pins that each cell reaches, not the mode and corner
whose violation made the repair insert it, since the repair keeps no such
record. The late arrival of the payload write clock was read on one path at
FF. The skew was not timed at TT and FF here, where the timing report gives
39.0 and 30.0 ps.
