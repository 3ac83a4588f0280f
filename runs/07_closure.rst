Closure runs and RTL freeze
===========================

Second sign-off run
-------------------

The layout of run 11 (commit 3bb94d4, with the floorplan check of fea226b)
put a buffer on every input port, named the scan buffers without brackets and
gave each memory clock pin a buffer of its own. Its sign-off run (run 12)
passed every check that it printed but one, with setup +67.5 ps and hold
+8.4 ps::

   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 5.676 % (at most 3), 39.7 mV at lane[15].u_deskew.u_ram.u_low (126.32, 62.208)
           fail drop/VSS: 5.9434 % (at most 3), 41.6 mV at lane[9].u_deskew.u_ram.u_low (83.272, 61.44)

Its verdict line was not kept. The drop analysis reads 17.2 ohm for each cut
of V1 to V3, 11.8 for V4 and V5, 8.2 for V6 and V7, and about 0.4 ohm a square
on M6 to M9, so the memories' current (about 3 mA each) lost most of its
voltage along the 0.12 um M5 straps over the memories and the 0.288 um M6
straps (1.4 ohm/um) on their way to the M7 straps every 21.6 um, and again
along M8 to the M9 straps every 20 um.

Hold cells
----------

The own timing report put the hold-cell share at 6.95% on run 11. Run 13
(commit bae3cf8) hung each memory clock buffer two tree levels above the leaf
of its interface registers, so that the memories are clocked a little ahead
of the registers that drive their inputs. Hold cells fell from 684 to
464 um² (4.82%) for 22 ps of setup.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Run
     - M5 over the memories
     - M7 pairs
     - M8, M9 pairs
     - Drop VDD / VSS
   * - 12
     - 0.12 um every 5.4 um
     - every 21.6 um
     - every 21.6, 20 um
     - 5.68% / 5.94%
   * - 14
     - 0.312 um every 2.7 um
     - every 10.8 um
     - every 21.6, 20 um
     - 3.10% / 3.08%
   * - 15
     - 0.312 um every 2.7 um
     - every 10.8 um
     - every 10.8, 10 um
     - 2.48% / 1.81%

Run 14's sign-off also failed the clock-slew limit on 8 pins (84 ps at TT,
limit 60) of the store's write-gate registers: the memory clock buffers of run
13 had climbed onto the gate's own output. Run 15 keeps them on nets that a
buffer drives. Every other check of run 14 passed, 26 in all.

Run 15
------

Run 15 (commit 7b5f176) routed with no violation and met every mode at
every corner after extraction:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold TT (ps)
     - Hold FF (ps)
   * - func
     - +30.8
     - +12.2
     - +9.9
     - +6.2
   * - shift
     - +888.6
     - +12.2
     - +9.9
     - +6.2
   * - capture
     - +3,738.6
     - +12.2
     - +9.9
     - +6.2

The hold cells take 5.17% of the cell area (496.4 of 9,604.3 um²), SLVT 1.10%
of the cells, and utilization after routing is 71.8%. The final netlist is
proved equal to the RTL through the placed netlist, all 16 chains shift, and
no control output is unknown after reset in the four-state simulation.

Sign-off of run 15 (run 16) and the ECO of run 17
-------------------------------------------------

Run 16 passed the drop (2.48% on VDD, 1.81% on VSS) and every check but
two::

   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_rx_n
   FAIL  clocks       18 of 21 items passed
           fail slew/func/TT: 86.946 ps (at most 60), u_payload_store.write_pointer[7]$_SDFF_PP0_/CLK; 8 of 12622 pins over

Placement's setup repair had rebuilt the buffer of ``rst_rx_n`` and left an
OA222 on the port, and the store's write gate, which has no tree below it,
drove eight registers and four memory clock buffers. The ECO stage now puts a
buffer on each input port that meets anything but a buffer (six ports) and a
clock buffer after each clock gate with more than eight loads and no tree
(the write gate), and routes them on the routed database. Run 17 (commit
dc83779) met every mode and corner after extraction with no router violation:
setup +26.3 ps at SS, hold +24.6 ps at SS, +14.6 ps at TT and +6.2 ps at FF,
hold cells 5.17%. The final netlist is proved equal to the RTL, its 16 chains
shift and no control output is unknown after reset.

Run 18, the sign-off of run 17 (31 minutes, ``-j 4 --record``)::

   PASS  ir           2 of 2 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        69 of 69 items passed
   PASS  clocks       21 of 21 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS gmp_mapper: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Its figures are in ``runs/signoff.csv``: setup slack +30.1 ps and hold
+5.4 ps by sign-off's own timing, 242.1 mW, IR drop 2.48% (VDD) and 1.81%
(VSS), 9,605 um² of cells on a 21,920 um² die. Power and drop are estimates,
since the memories have typical-only views and stated power. DRC ran on 50 of
the die's 247 windows, as the command chooses.

RTL freeze
----------

The routed runs 8 to 17 called for no RTL change, so the RTL is frozen as of
commit 56dbcba, the last that changed ``rtl/``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells
     - 52,064
   * - synthesized area
     - 7,584 um² of standard cells, 12,793 um² with the 44 memories
   * - outline at 62% utilization
     - core 176.1 × 117.2 um (20,635 um²)
   * - die
     - 180.4 × 121.5 um (21,920 um²)

The die area is a goal of the sign-off configuration (21,921 um² at most).
The locked limits do not hold it yet.

For release 1.1 the RTL took one change with a stated reason, in commit
0b807ba: the revision bits of ``ID`` come from one tie cell each, behind the
``tie_cell`` wrapper, so that a metal-only change can set the revision. The
function is unchanged (``ID`` still reads 0x474D5001 in the bench, and the
equivalence proof of run 29 holds the final netlist to this RTL). It
synthesizes to 52,269 cells and 7,595 um². The outline stays the frozen one
above, which the floorplan now takes from its settings (run record Spare cells
and the revision ties).
