North-south derivative
======================

The derivative ``gmp_mapper_ns`` is the block's RTL, bench, modes and
constraints laid out in the block's frozen core turned on its side. This
record covers its floorplan, its first placement against the block's, and the
runs that brought its hold cells under the limit with margin (runs 43 to 59),
and its record and release runs.

Floorplan
---------

The refactored floorplan script reproduced release 2.0's floorplan database
byte for byte with the block's settings (sha256 a1d84ddb…), and with them the
placed DEF, the tree stage and the final DEF (356323f7…) and netlist
(a4776572…). The derivative's settings then gave, from
``build/gmp_mapper_ns/flow/reports/floorplan.rpt``::

   die_um 121.500 x 180.360
   core_um 117.180 x 176.040
   start_utilization 0.6219
   tiles_per_column 7
   tile_channel_um 24.624
   strip_cells_um2 388.2
   band_um 51.936
   least_band_um 43.320
   core_side_um2 3591.9
   band_room_um2 4581.1
   slot_room_um2 618.0
   band_density 0.7841
   core_side_density 0.6909
   arrangement band
   bank_width_um 110.352
   store_origin_um 34.344 133.824
   register_file_um 2.160 126.264 17.712 174.960
   strip_um 113.592 7.830 119.340 125.280

The core side reads 0.691 in the band and the free slot, under the 0.70
stop, and ``deskew_ctrl`` fills its strip at 0.575. ``make floorplan-stops``
stops the floorplan on each of three bad settings while the level's own
settings pass::

   stops: band-short (set tiles_per_column 8)
   floorplan: the band north of the bank is 35.14 um tall, under the 43.32 um that the payload store, its halos and mouths and the output strip take
   stops: control-in-band (set deskew_ctrl_scope {})
   floorplan: the core side takes 3980 um2 of cells in band and slot, a density of 0.77, above 0.70
   stops: band-without-slot (set core_side_regions band)
   floorplan: the core side takes 3592 um2 of cells in band, a density of 0.78, above 0.70

The floorplan check read one channel without a soft blockage on the first
placement: the mouth of the second store pair was drawn one store channel
wide from its west memory, while its east memory, snapped to sit its pins
between M5 tracks, stood a few nanometres farther east. The mouths now span
each pair's channel as placed, and the check passes 17 of 17.

First placement
---------------

The placer put the first reorder stage into the tile channels of the second
and third columns' middle rows, where review finding N4 would have put it,
and the packer into the east half of the band and the free slot. Global
routing overflowed on 1 to 5 gcell edges after repair, none over the store
or the band: the edges lie at the sides of the second and third columns'
channels, where the reorder stage's wires leave them.

``make bank-paths`` times each bank-to-reorder group on ``clk_core`` at SS
on the placed database, with the placement's estimated wires, against the
same group in the block's placed database. On the first placement (run 43)
and on the placement of the final layout (run 57, ``make bank-paths
LEVEL=gmp_mapper_ns``):

.. list-table::
   :header-rows: 1

   * - Group
     - Block
     - Run 43
     - Lost
     - Final
     - Lost
   * - deskew read data to the reorder stage
     - +148.0 ps
     - +134.9 ps
     - 13.1 ps
     - +216.8 ps
     - -68.8 ps (gained)
   * - read controls, pops and issues to the lanes
     - +83.6 ps
     - +62.8 ps
     - 20.8 ps
     - +83.4 ps
     - 0.2 ps
   * - lane status to ``deskew_ctrl``
     - +91.3 ps
     - +83.5 ps
     - 7.8 ps
     - +97.4 ps
     - -6.1 ps (gained)

No group failed, so the fallback of N4 was not needed, and no pipeline stage
was added.

Hold cells and the trees
------------------------

The first tree run (run 43) read the two figures that are tightest on the
block with room on both: the hold cells took 4.45% of the cell area at the
tree stage, and the project's timing report on its database gave 32.1 ps of
``clk_rx`` skew at SS (56.9 ps on the block). Routing then took the hold cells
to 5.95%. The route stage's hold repair found no end under its 5 ps margin in
capture and func (worst 6.1 ps at FF on the global routes), and padded 1,744
ends that met it, up to 0.6% of the cell area in each mode, as the repair
does whenever its margin is 0 or more.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Tree stage
     - Final
     - Worst hold, ECO, FF
   * - 43
     - first layout, chains cut in vertical strips
     - 4.45%
     - 5.95%
     - +3.9 ps (own timer +6.9 ps)
   * - 44
     - chains cut by y, serpentine across the rows; route repair mends misses
       only
     - 5.27%
     - 6.43%
     - +7.2 ps
   * - 45
     - chains cut by y, serpentine along the rows; route repair mends misses
       only
     - 4.50%
     - 4.45%
     - +1.1 ps; the own timer read -2.5 ps at SS in shift and capture,
       ``rst_core_n`` into the core reset synchronizer
   * - 46
     - run 45's tree, route repair keeps 5 ps in shift only
     - 4.50%
     - 5.14%
     - +7.5 ps
   * - 47
     - every stage from make, the store's channel mouths as placed
     - 4.24%
     - 5.05%
     - +6.5 ps; 59 whole spare clusters
   * - 49
     - spare pitch 19 um, 68 clusters
     - 5.97%
     - stopped
     - 
   * - 50
     - spare search 14 um, 65 clusters
     - 5.22%
     - 6.00%
     - +0.7 ps; clk_core at 394.3 ps
   * - 51
     - run 50's tree, route repair mends misses only
     - 5.22%
     - 5.47%
     - +1.7 ps
   * - 52, 53
     - the payload memories' clock buffers one tree level higher
     - 4.92%
     - failed
     - 16 router violations at the store, no extraction

The hold cells at the tree stage moved between 4.2% and 6.0% with small
changes of the placement, such as six more spare clusters, almost all of them
added in the shift mode at FF, where the tree stage repairs every end: the
deskew and payload memories' write pins and the scan links take two thirds.
Run 49's tree stage ended with the ``clk_rx`` tree 40 ps slower before
balancing and 2,358 ends short in shift, against 1,686 in run 45. The
payload memories' buffers, hung one level higher in runs 52 and 53, left
their write pins' padding as it was, since their write clock is the store's
own gate output, and the buffers beside the store's pins broke routing there;
that change was dropped.

The flow now keeps a hold-cell budget for the derivative: the repairs after
the tree stage pad ends that meet their margin only while the hold cells stay
more than 0.6% under 5.4%, and otherwise mend misses only.

Run 48 was the block's record run on its unchanged layout (SIGNOFF PASS
``gmp_mapper``, 28 checks, every own part passed, ``runs/signoff.csv``
unchanged).

The final layout
----------------

A sign-off trial on run 46's layout passed every check but ``electrical``:
a repair inverter in the east strip drove four register-file pins 105 um
west at 368 ps of slew at SS, against 320 ps. Run 50 routed with
``clk_core`` at 394.3 ps at its port registers, past the 390 ps limit,
after the tree stage's repairs had taken it from 379.8 to 388.2 ps, and the
ECO found no size of its root buffers that trimmed it back. The derivative's
flow therefore trims each root again after the tree stage's repairs, repairs
slew on the extracted wires in the ECO, and keeps the hold-cell budget. Run 54
added the retrim and ended with 27 router violations beside the first store
pair's east memory; the route stage now routes again, with their wires taken
out, the nets that the router left in violation, which cleared all of them in
one round (9 nets, 10 s).

Run 55, built by make at 88f4f8c, gave from its stage logs and the
project's timing report on its final database::

   cts: retrimmed clk_core mean insertion SS 384.3 ps, FF 235.0 ps, port registers SS 385.2 ps
   hold: cells at 5.22% of the cell area, within 0.6% of the 5.4% budget, repair of misses only
   route: round 1, 9 nets in violation routed again
   eco: 3 of 6 scenes miss after routing
   PASS hold slack shift FF 0.9 ps, limit at least 0 ps
   PASS clock skew func clk_rx SS 33.7 ps, limit at most 60 ps
   PASS clock skew shift all trees SS 57.1 ps, limit at most 60 ps
   PASS insertion delay clk_core port registers SS 387.7 ps, limit 370 to 390 ps
   PASS hold-buffer area share 5.20 %, limit at most 6 %

The hold cells end at 5.20% against 6%, and ``clk_rx`` skew at 33.7 ps
against 60 ps, both with margin. What the margin on the hold cells cost is
hold slack: the worst hold is +0.9 ps at FF in the scan modes in the
project's timer, against +8.5 ps on the block, and the skew over the three
trees in the scan modes is 57.1 ps against 60 ps.

Its record run (run 56) failed sign-off on hold alone, at FF in shift and
capture, on 22 client inputs::

   fail hold/shift/FF: -0.005104 ns (at least 0), rx_data[64] to u_rx_demux.stream_data[76]$_DFF_P_/D; 22 of 27519 endpoints miss, by 0.0349 ns in all

The project's timer read the same path at +0.9 ps: the sign-off command's
port timing reads the client inputs about 6 ps worse than the flow. The
derivative's ECO now puts a buffer, named as a hold cell, in front of each
register whose client input holds under 8 ps at FF in shift. Run 57, the
final layout (make at 1c41471), padded 57 of them::

   eco: 57 client inputs under 8.0 ps of hold at FF padded
   eco: func FF setup 208.6 ps tns 0.0 hold 2.4 ps tns 0.0
   eco: shift FF setup 2043.7 ps tns 0.0 hold 2.4 ps tns 0.0

and held 5.22% of its cell area in hold cells. Its record run (run 58)
failed on hold alone again, on 5 endpoints::

   fail hold/shift/FF: -0.003165 ns (at least 0), u_reg_file.u_am_interval_sender.data[2]$_DFFE_PP_/QN to u_am_interval_receiver.u_data_sync.first_stage[2]$_SDFF_PP0_/D; 5 of 27519 endpoints miss, by 0.007008 ns in all

In the scan modes one scan clock drives all three trees, so a crossing is
timed from one tree to another, and the sign-off command read this one 9 ps
worse than the project's timer (+5.8 ps). The ECO now also pads each
synchronizer first stage whose hold at FF in shift is under the floor plus
4 ps. Run 59, the final layout (make at 225d4f6, which changed the ECO only),
padded 57 client inputs and 10 first stages, and holds 5.23% of its cell
area in hold cells, with the worst hold at +2.4 ps at FF in the project's
timer. Its record run is run 60.

The hand-off's model check failed on runs 55, 57 and 59 alike: the SS model puts the hold
arc of ``reg_addr[15]`` at 208.6 ps against 191.0 ps in flat timing, 17.6 ps
pessimistic where 15 ps is allowed (the block's same arc is 0.3 ps off). The
flat path is the register file's address decode into ``align_lost`` and
``count[4][0]``, with 368 ps of early clock at the capture. The gap is close
to the 5% OCV derate on that clock path, but it was not traced further, and
no fix was tried. A pessimistic hold arc costs the top level margin only.
The section Timing model below traces it and closes it (run 62).

Record and release
------------------

Run 60, ``make signoff LEVEL=gmp_mapper_ns SIGNOFF_FLAGS=--record`` on the
layout of run 59, ended::

   SIGNOFF PASS gmp_mapper_ns: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   hold/shift/FF 2.7e-05 ns (at least 0), rx_data[2] to u_rx_demux.stream_data[16]$_DFF_P_/D
   hold/func/FF 0.001151 ns (at least 0), lane[14].u_lane.marker_number[0]$_DFF_P_/QN to lane[14].u_lane.lane_number[0]$_DFFE_PP_/D
   drop/VDD 1.9823 % (at most 3), 13.9 mV at lane[9].u_deskew.u_ram.u_high (41.984, 49.728)
   signoff: handoff failed

with 164.98 mW, setup +66.0 ps and 66,884 routed cells, and wrote the
derivative's 17 rows of ``runs/signoff.csv`` (d87cb60). Every own part passed
but the hand-off, whose model check failed on ``reg_addr[15]`` as above.
Every hold figure of the derivative passes, but the worst by 0.03 ps: the
ECO's 8 ps floor in the project's timer left ``rx_data[2]`` unpadded, and
the sign-off command reads it about 6 ps worse.

Run 61, the release run of release 2.1, was ``make release`` in a fresh
clone of d87cb60 with an empty ``build/`` and home folder. It built both
levels side by side and signed them off under the release bars, each with
six jobs, in 78 minutes::

   gmp_mapper: SIGNOFF PASS gmp_mapper: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   gmp_mapper: signoff: every part passed
   gmp_mapper_ns: SIGNOFF PASS gmp_mapper_ns: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   gmp_mapper_ns: signoff: handoff failed

The block's synthesized netlist, final DEF and final netlist were
byte-identical to release 2.0's, and its GDS equal to release 2.0's on all
46 layers by ``scripts/gds_xor.py``. The derivative's final DEF and netlist
were byte-identical to run 59's, and both levels' figures equal their
records.

Timing model
------------

Run 62 traced the model's hold arc of ``reg_addr[15]`` on the layout of
run 59 (final DEF and netlist byte-identical to the release run's). The path
that sets it at SS is the same in the layout tool, which writes the model,
and in OpenSTA, which times the flat side of the check: the register file's
address decode into ``u_reg_file.count[3][0]``, with the same clock arrival
(367.9 ps in OpenSTA, 367.8 ps in the layout tool) and hold time (+7.4 ps).
The data arrival is not: 166.6 ps
in the layout tool against 184.3 ps in OpenSTA. The whole difference lies in
one cell, ``u_reg_file._3853_`` (``AO332x1``), whose inputs ``A2`` and ``A3``
are on one net. The layout tool times inputs that carry one signal as
switching together, and took 18.7 ps off that gate's falling delay for it
(21.9 ps on the ``A2`` arc, where OpenSTA gives 39.6 ps). OpenSTA, like flat
timing at sign-off, times the inputs one at a time. A smaller early data
arrival gives a larger hold requirement, so the model came out 17.6 ps
pessimistic. It was not the derate: both timers apply the same 5%.

The hand-off now writes each model with the layout tool's joint-input
timing turned off, through a hook in the tools folder (b334521, 89befdb).
The layout stages keep the default, so their hold repair still counts the
faster figure. ``make handoff`` at 89befdb on both levels' final databases
then gave::

   gmp_mapper_ns: PASS SS hold reg_addr[15]: model 190.9 ps, flat 191.0 ps, difference -0.1 ps, optimistic (allowed 2.0)
   gmp_mapper_ns: check: 0 arcs outside the tolerance or missing
   gmp_mapper:    check: SS setup: worst difference +0.2 ps at reg_addr[15]
   gmp_mapper:    check: 0 arcs outside the tolerance or missing

On both levels every arc at SS, TT and FF now agrees with flat timing within
0.9 ps. The block's ``reg_`` setup arcs had been up to 11.2 ps pessimistic at
SS for the same reason, still inside the tolerance. The block's final DEF,
final netlist and synthesized netlist, rebuilt in the same run, were
byte-identical to release 2.0's (356323f7…, a4776572…, ee04e1b2…).

The model now follows sign-off's delay rules, not the faster figure. A top
whose own timer counts the two inputs as switching together would read the
hold of ``reg_addr[15]`` up to about 18 ps above the model's at SS. The
integration notes say so.

Run 63, the release run of release 2.1 at 89befdb, was ``make release`` in a
fresh clone with an empty ``build/`` and home folder, the locked limits and
bench beside it, with six jobs for each level's sign-off, and ended with exit
status 0 after 63 minutes::

   gmp_mapper: SIGNOFF PASS gmp_mapper: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   gmp_mapper: signoff: every part passed
   gmp_mapper_ns: SIGNOFF PASS gmp_mapper_ns: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   gmp_mapper_ns: signoff: every part passed
   gmp_mapper_ns: check: 0 arcs outside the tolerance or missing

Both levels' synthesized netlist, final DEFs and final netlists were
byte-identical to run 61's (the block's to release 2.0's), and their figures
equal their records. The derivative's hold report from this run is
``doc/hold_report_gmp_mapper_ns.rst``.

Hold margin
-----------

Release 2.1 at 89befdb left the derivative's hold thin: +0.03 ps at sign-off
on ``rx_data[2]`` in the scan modes and +1.2 ps in ``func`` between registers,
with the hold cells at 5.23% of the cell area. The sign-off command's notes on
closing report hold inside a block 4 to 6 ps worse in flat timing at a top
than alone. On the final database of run 63, the project's timer found 17 ends
under 6 ps at FF in each mode, and 48 ends of client inputs under 12 ps in
shift. The sign-off command reads the input ports' paths about 6 ps worse
than the flow (``rx_data[2]``: +6.1 ps in the flow, +0.03 ps at sign-off),
since it counts the ports' budgets from its own mean clock arrival at each
corner. Three ECO runs on the derivative, each from floorplan to GDS in a
scratch clone with its own build folder, tried to raise the margin; the block
takes none of the new settings.

* Run 64: the client inputs' floor raised from 8 to 14 ps (97 client
  inputs and 32 first stages padded), and a hold repair in each mode with a
  6 ps margin. The repair added 157.5 um² and took the hold cells to 6.84%,
  over the 6% allowed. Rejected at the ECO.
* Run 65: in place of the repair, a buffer in front of each end under 6 ps
  at FF in any mode that has 40 ps of setup room at SS: 28 ends, hold cells
  5.35%, hold +6.0 ps at FF in every mode in the project's timer. The sign-off
  command's timing checks (``--only timing``) read func +5.2 ps, but the
  scan modes +1.7 ps (``scan_in[3]`` into a scan input) and +0.2 ps
  (``scan_en`` into a scan enable): the port floor covered only the client
  inputs.
* Run 66 (bfbfcf4): the port floor covers every input port's path at FF in
  every mode, in two rounds (107 ends and 32 first stages, then 6 ends),
  and the internal floor padded 26 ends. Hold cells 5.36% by the ECO's count;
  the project's timer reads +6.0 ps at FF and setup +63.2 ps at SS. The
  sign-off command's timing checks passed, 8 of 8 groups::

     figures: period_ns=0.709 setup_slack_ns=0.066156 hold_slack_ns=0.004782 ...
     hold/func/FF 0.005223 ns (at least 0), u_rx_demux.stream_data[89]$_DFF_P_/QN to lane[3].u_lane.raw_block[44]$_DFFE_PP_/SI
     hold/shift/FF 0.004782 ns (at least 0), rx_data[41] to u_rx_demux.stream_data[48]$_DFF_P_/D

  The block, rebuilt from floorplan in the same clone with the changed
  scripts, gave its final DEF and netlist byte for byte (356323f7…,
  a4776572…).

The derivative's hold at sign-off thus went from +0.03 ps to +4.8 ps, at the
low end of the 4 to 6 ps that a top's flat timing may take.

Run 67, ``make signoff LEVEL=gmp_mapper_ns SIGNOFF_FLAGS=--record`` on the
layout of run 66 (bfbfcf4), ended::

   figures: ... cell_area_um2=9859.4 wire_length_um=4.8333e+05 power_mw=165 period_ns=0.709 setup_slack_ns=0.066156 hold_slack_ns=0.004782 ...
   SIGNOFF PASS gmp_mapper_ns: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: every part passed

and renewed the derivative's rows of ``runs/signoff.csv``: power 164.996 mW
(164.983 before), setup +66.2 ps, hold +4.8 ps. The project's timing report
reads hold at +18.3, +10.0 and +6.0 ps at SS, TT and FF in every mode, and
hold cells at 5.29% of the standard-cell area.

Run 68, the release run of release 2.1 at 0de5368, was ``make release`` in a
fresh clone with an empty ``build/`` and home folder, the locked limits and
bench beside it, with six jobs for each level's sign-off, and ended with exit
status 0 after 61 minutes::

   gmp_mapper: SIGNOFF PASS gmp_mapper: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   gmp_mapper: signoff: every part passed
   gmp_mapper_ns: SIGNOFF PASS gmp_mapper_ns: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   gmp_mapper_ns: signoff: every part passed

The block's synthesized netlist, final DEF and final netlist were again
byte-identical to release 2.0's, and the derivative's to run 66's; both
levels' figures equal their records. The derivative's hold report from this
run is ``doc/hold_report_gmp_mapper_ns.rst``.

