GMP mapper integration notes
============================

The GMP mapper is handed to chip integration as one flat hard block,
``gmp_mapper``, in ASAP7 at ``PAYLOAD_WORDS`` = 2. It is placed between the
client SerDes quad, which it faces with its west edge, and the OTU4 framer,
which it faces with its east edge. Its outline is 1.5 to 1, long side east to
west. The ports and their protocols are given in the GMP mapper interface,
and the port budgets, clocks and resets in the GMP mapper specification
(sections Port timing, Clocking and Resets). These
notes give what you need to place, clock, power and test the block in the
chip.

Ports and sides
---------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Clock
   * - west
     - ``rx_data[159:0]``, ``rst_rx_n``, ``clk_rx`` at mid height
     - ``clk_rx``
   * - east
     - ``pay_req[1:0]`` in, ``pay_data[255:0]``, ``pay_valid[1:0]``,
       ``pay_frame_start[1:0]``, ``pay_row_start[1:0]`` and ``pay_csf`` out
     - ``clk_core``
   * - north, east half
     - ``reg_req``, ``reg_write``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``
       in, ``reg_ack``, ``reg_rdata[31:0]`` out, ``clk_reg``, ``rst_reg_n``
     - ``clk_reg``
   * - south
     - ``clk_core`` and ``rst_core_n`` at the southwest corner, ``scan_en``,
       ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk_core``, scan

Every output is driven by a flip-flop. The east output registers sit within
10 um of their pins. The port timing assumes a ``BUFx4_ASAP7_75t_R`` driver
and a 10 fF load on each port.

Clocks
------

The three clocks are asynchronous to each other in functional mode. Each tree
is built to 380 ps of insertion delay at SS, counted as the mean clock arrival
at the tree's port registers from an edge at the input of the clock pin's
driver, which the port timing takes to be a ``BUFx4_ASAP7_75t_R``. The table
gives the means of release 2.4's block on extracted wires (run 91, from the
project's timing report). The framer's tree must arrive at its own registers within
10 ps of the ``clk_core`` figure at each corner, and the SerDes and the
management bus are taken to be clocked the same way for ``clk_rx`` and
``clk_reg``.

.. list-table::
   :header-rows: 1

   * - Clock
     - Port registers
     - SS
     - TT
     - FF
   * - ``clk_core``
     - 265
     - 379.9 ps
     - 283.8 ps
     - 230.2 ps
   * - ``clk_rx``
     - 160
     - 380.4 ps
     - 288.3 ps
     - 239.3 ps
   * - ``clk_reg``
     - 405
     - 380.3 ps
     - 284.9 ps
     - 231.8 ps

No framer latency at TT and FF is given in the plan, so the TT and FF figures
above are the ones that the framer's owner must match. A shorter framer tree
at FF takes hold margin from ``pay_req``, and a longer one from the mapper's
outputs.

The timing models carry the insertion from an ideal edge at the clock pin,
without the assumed driver, because your own clock driver takes its place.
Time the block at the top with the models and your real drivers, and balance
your tree to the models' clock insertion, not to the table above.

The block's port delays count from the mean clock arrival at its own port
registers, at each corner, and the hand-off constraints give each port delay
against a reference register at that mean. ``rx_data`` must change no earlier
than the mean arrival of ``clk_rx`` at the mapper's input registers. A SerDes
that launches its data at the ``clk_rx`` pin itself needs that much delay
added on its data at the chip level.

In the scan modes one scan clock drives all three clock pins together, from
one source, at 200 MHz in shift and 100 MHz in capture. The three tree means
lie within 0.5 ps of each other at SS in the block and within 2.9 ps in the
derivative.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay, max and min
   * - ``rx_data``
     - ``clk_rx``
     - input 620 ps, 0 ps
   * - ``pay_req``
     - ``clk_core``
     - input 355 ps, 0 ps
   * - ``pay_data``, ``pay_valid``, ``pay_frame_start``, ``pay_row_start``,
       ``pay_csf``
     - ``clk_core``
     - output 320 ps, 0 ps
   * - ``reg_*``
     - ``clk_reg``
     - 2,000 ps each way, 0 ps
   * - scan ports
     - ``scan_clk``, and each chain's clock in ``func``
     - 40% of the period each way

The timing models hold the setup and hold of every input, the clock to output
of every output and the pin capacitance at SS, TT and FF, and agree with flat
timing of the routed block within the tolerance of the specification (Port
timing). The models' setup and hold arcs include the constraints' 5% timing
derate, and their clock-to-output and insertion values do not, so derate the
models' cell delays at the top as you do your own, and add no check derate on
them.

The models follow the delay rules of flat timing at sign-off, which times the
inputs of a gate that carry one signal one at a time. Where two inputs of one
gate share a net, the timer of the layout flow counts them as switching
together, which makes such a gate faster on its early paths, and the layout's
hold repair counts that faster figure. The models do not: on release 2.1's derivative,
that timer read the SS hold arc of ``reg_addr[15]`` 17.6 ps higher than the
model and flat sign-off timing did (run record North-south derivative, section
Timing model). If your top's timer counts inputs that switch together, give
the ``reg_`` inputs that much more hold margin than the model asks for.

Resets
------

Each domain has its own active-low reset, which you may assert at any time and
release at any time. Assertion acts at once and release is synchronized inside
the block. Each reset must be held low for at least 32 ns while all three
clocks run. Any reset may come alone or with the others, and the block
restarts every crossing. During a core reset the framer gets no answer, and
requests are lost. In ``test_mode`` the reset ports act directly.

Hand-off views
--------------

``make handoff`` builds every view from the final routed database into
``build/backend/handoff/``, and ``make signoff`` includes it.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Read back by
   * - GDS, with the memories as the kit's abstract views
     - ``gmp_mapper.gds``
     - KLayout, against the final GDS and the DEF
   * - LEF abstract: outline, signal pins on M4 and M5 at the edges, supply
       pins on M8 and M9, obstructions on M1 to M9
     - ``gmp_mapper.lef``
     - KLayout, pins against the DEF
   * - Liberty timing model, functional mode, at SS, TT and FF
     - ``gmp_mapper_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - OpenSTA on the final netlist, and the model check against flat timing
   * - netlist without and with physical cells and supplies
     - ``gmp_mapper.v``, ``gmp_mapper.pg.v``
     - OpenSTA (``gmp_mapper.v``), the equivalence proof
   * - parasitics of the routed wires at each corner
     - ``gmp_mapper_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - OpenSTA, in the model check
   * - constraints of each mode, standing alone
     - ``gmp_mapper_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - OpenSTA on the final netlist

The kit has one set of extraction rules, so the three parasitic files are the
same wires extracted once. The constraints source nothing, and every port
delay names a reference register at the tree's mean on the final database.
The memories' timing rests on their typical-only views, derated at SS and FF
by the constraints, so every figure that involves them is an estimate.

Power
-----

The supply pins are the VDD and VSS straps on M8 (1.6 um every 10.8 um,
horizontal) and M9 (1.6 um every 10 um, vertical). Connect the chip grid to
every M9 strap of both nets, at least every 20 um along each strap. The
block's static IR-drop analysis feeds each net along its M9 straps, with
2 mW for each deskew memory and 4 mW for each payload memory and the standard
cells at the sustained workload's activity, and keeps the drop within 3% of
the supply on each rail. The block's record run of release 2.4 read 1.70% on VDD and 1.96% on VSS.
Your grid's drop to the straps adds to the block's, so budget it from the
chip's own limit less the block's figure. The power and IR-drop figures rest
on the stated memory power and the memories' typical-only views, and are
estimates.

Keep-outs and routing
---------------------

The abstract obstructs M1 to M9 over the whole outline, pins aside, so route
no chip signal over the block. Signal routing inside it uses M2 to M7, and M8
and M9 carry only its supply straps. The signal pins sit on the edges on M4
and M5 on all four edges, so leave room along them for the wires that
meet them. The kit has no antenna rules.

Scan
----

The block has full scan in 16 chains, which do not cross clock domains. Hold
``test_mode`` at 1 and drive ``scan_en`` from the tester in both scan modes.
``scan_en`` is also the test enable of every clock gate, so shift clocks every
flip-flop. The tester's input and output delays are 40% of the scan period
each way. The chain lengths and the order of the flip-flops come with the
netlist.

Engineering changes
-------------------

The block holds 61 clusters of spare cells for metal-only fixes, named
``spare_NN_TYPE``, and the revision bits 7 to 0 of ``ID`` come from one tie
cell each (``u_reg_file.g_revision[N]``). Spare inputs are tied low and their
outputs are open, so they add no timing arcs and no loads at the ports. The
views of the hand-off carry them as placed cells, and a metal-only change of
the block brings a new GDS, netlist, SPEF and timing model set, which you
read in place of the old ones. The specification, section Engineering
changes, gives the cluster mix and how a fix uses it.

Release 2.0
~~~~~~~~~~~

Release 2.0 is revision 0x02 in a new layout, with ``ID`` still at
0x474D5002, since the revision field names the register map. Use the chip's
own identification to tell it from release 1.2. Its register map and port
behaviour are those of release 1.2, and its outline, pin sides and clock
insertion targets those of release 1.1, but every mask, the pin positions,
the netlists, the scan chains, the SPEF and the timing models are new, so
read all the views of release 2.0 in place of the old ones.

Each deskew memory's write and read clocks now pass a clock gate of their
own, and the 40 gates each clock one extra flip-flop in a scan chain, so the
chains are longer and their order is new. The 16 scan outputs now stand on the
south edge between x = 99.7 and 122.2 um. Take the chain lengths, order and
output polarity from the netlist.

Release 2.2
~~~~~~~~~~~

Release 2.2 changes the mapped signal in two ways, with ``ID`` still at
0x474D5002 and the register map, ports, outline, pin sides and clock targets
of release 2.0. A change of Cm by one now sends the previous Cm with its I or
D bits inverted, as ITU-T G.709 Annex D gives it, where release 2.0 and 2.1
inverted the new value, so a demapper built for Annex D reads release 2.2
correctly and the earlier ones one off after each change. The mapped stream
also keeps its pace across switches between the replacement signal and the
client (interface, section Replacement signal). Use the chip's own
identification to tell the releases apart. Both levels were laid out again,
so every view is new: read all the views of release 2.2 in place of the old
ones, and take the scan chains' lengths and order from the new netlists.

Release 2.3
~~~~~~~~~~~

Release 2.3 changes only the pacing of the replacement signal, with ``ID``
still at 0x474D5002 and the register map, ports, outline, pin sides and clock
targets of release 2.0. While every stream is in marker lock, the replacement
now follows the client's own rate instead of 103.125 Gb/s, so across a forced
replacement and a realignment on request or after a round with markers on some
lanes only the mapped stream carries what the client sent whatever the lanes'
skews; a client reset may leave the payload store's fill away from where a
steady client would leave it. A forced replacement longer than 4,095 core
cycles, priming and a stream out of marker lock still run at 103.125 Gb/s
(interface, section Replacement signal). Both levels were laid out again: read
all the views of release 2.3 in place of release 2.2's, and take the scan
chains from the new netlists.

Release 2.4
~~~~~~~~~~~

Release 2.4 changes no function, register, port, outline, pin side or clock
target of release 2.3, and ``ID`` stays at 0x474D5002. The replacement
generator registers its scrambler's state in place of the blocks that it
offers, which brings the synthesized area back under the frozen core's 62%
starting utilization, and global placement holds the channels between the
deskew memories under the placement density. Both levels were laid out
again: read all the views of release 2.4 in place of release 2.3's, and take
the scan chains from the new netlists.

North-south derivative
----------------------

``gmp_mapper_ns`` is the same mapper for a chip that places it between a
SerDes quad to its south and the OTU4 framer to its north. Its ports, their
protocols, the clocks, resets, port budgets, modes and scan are those of
``gmp_mapper``, and so is everything in the sections above, except the outline,
the pin edges and the figures of its own layout below. Its outline is
121.50 × 180.36 um, 1 to 1.5, long side south to north.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Clock
   * - south
     - ``rx_data[159:0]`` and ``rst_rx_n``, ``clk_rx`` at mid width,
       ``clk_core`` and ``rst_core_n`` at the west end
     - ``clk_rx``, ``clk_core``
   * - north
     - ``pay_req[1:0]`` in, ``pay_data[255:0]``, ``pay_valid[1:0]``,
       ``pay_frame_start[1:0]``, ``pay_row_start[1:0]`` and ``pay_csf`` out
     - ``clk_core``
   * - west, y = 128.4 um and above
     - every ``reg_*`` port, ``clk_reg`` and ``rst_reg_n``
     - ``clk_reg``
   * - east, beside the deskew bank
     - ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - scan

The south edge holds 164 pins and the north edge 265, on the edges that are
as long as the block's west and east edges. The output registers sit within
10 um of their pins in a strip along the north edge. ``make handoff
LEVEL=gmp_mapper_ns`` builds the same set of views as the block's into
``build/gmp_mapper_ns/backend/handoff/``, with the same names, and ``make
signoff LEVEL=gmp_mapper_ns`` includes it.

Its trees are built to the same 380 ps at SS. The means at the port
registers of its final layout (run 94, from the project's timing report):

.. list-table::
   :header-rows: 1

   * - Clock
     - Port registers
     - SS
     - TT
     - FF
   * - ``clk_core``
     - 265
     - 379.4 ps
     - 282.8 ps
     - 230.1 ps
   * - ``clk_rx``
     - 160
     - 380.5 ps
     - 287.1 ps
     - 237.5 ps
   * - ``clk_reg``
     - 405
     - 377.6 ps
     - 286.5 ps
     - 235.7 ps

The two levels' means differ by up to 3.9 ps at FF, so a chip that hosts both
must take each level's own table. Its timing models agree with flat timing
within 1.1 ps on every arc at SS, TT and FF, and the block's within 0.9 ps.
Its worst hold at sign-off is +5.3 ps (the block's, +5.6 ps), each on a scan chain link, so time it flat at your top before
relying on the models alone for hold: flat timing there can read hold inside
a block some ps worse than the block's own sign-off.
