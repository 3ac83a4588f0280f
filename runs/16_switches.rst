JC bytes and switch pacing
==========================

Release 2.2 mends two faults of release 2.1 in the RTL: the JC bytes of a
change of Cm by one, and the payload store's fill at each switch between the
replacement signal and the client. Both levels were then laid out again from
the new RTL. This record covers the two mends, the new layouts (runs 69 to
71), and the record and release runs (runs 72 to 74).

JC bytes
--------

For a change of Cm by one, ITU-T G.709 Annex D inverts the I or D bits of
Cm(i), the value before the change. The engine built the C bits from
``next_cm``, which holds Cm(i+1) from the decision edge on, so 941 to 940
went out as JC1 0x5B, JC2 0xE5 where Annex D gives 0xE1. A demapper that
reads the C bits as Cm(i) under the pattern decodes 939 after 941. The
reference model and the frames that it writes for the bench followed the same
reading, so the bench agreed with the RTL until the locked bench's own JC
check took Annex D.

The engine now keeps the Cm of the frame in progress beside ``next_cm`` and
inverts the pattern in it. The model's self-test holds both byte pairs and
has a planted fault with the old reading, which it catches, and
``tests/cases/gmp_frames.hex`` is written again from the model.

Pacing across a switch
----------------------

The replacement generator paced its blocks by its own accumulator whatever
the source. A client part begins at the read of a marker round, whose 20
blocks arrived while the replacement was still mapped and enter the packer
at once, and it ends at any cycle, dropping what the deskew stores hold of
the next round. Each client part therefore carried on average half a round
more than its time, and a few switches a frame ratcheted the fill up until
the store overflowed: in the locked bench's 100 force cycles, two store
restarts.

A first balance counted the accumulator's blocks from the start of each
client round and held the replacement back until the next round was due.
In the front chain's unit bench it still carried 11 blocks a switch. The
stores there hand out rounds in pairs, 6 and 30 cycles apart, and the marker
round is always the first of a pair, so time counted from the reads is not
the client's time. The balance now counts the client's arrivals instead.
Each deskew store flags in the core domain each block that its synchronized
write pointer shows, and the deskew control counts them each cycle. The
balance adds the accumulator's due blocks in each cycle that maps the
replacement and the arrivals in each cycle that maps the client, and takes
off every block that the packer takes; the replacement offers blocks only
while it is above zero. The count comes four cycles after the write (two
synchronizer stages and two registers), which the balance matches with the
source of four cycles before.

The balance is held between -64 and +8. A deskew store that overflows
(``test=store`` slows the core to 5 ns until the earliest lane's store
overflows) leaves hundreds of blocks in the stores, and making them up
overflowed the payload store in that run; held at +31 it still did.

The account counts the blocks that the packer accepts against the nominal
rate while the replacement is mapped and against the blocks written into the
stores while the client is mapped, each core cycle closed at its edge:

.. list-table::
   :header-rows: 1

   * - Bench
     - Switches
     - Release 2.1 pacing
     - Release 2.2
   * - front chain, P = 2, forced
     - 60
     - +15.1 blocks a switch (mutant 1)
     - -0.27
   * - front chain, P = 2, realigned
     - 60
     - +16.8 (mutant 1)
     - +0.26
   * - front chain, P = 1, forced and realigned
     - 60 each
     - not run
     - -0.10 and -0.07
   * - whole mapper, ``test=transfer``, forced (a probe bound for one run)
     - 99
     - two store restarts
     - -0.004

Mutant 1 is the release 2.1 pacing on the new ports. The limit of the unit
bench is 0.5 block a switch. The whole mapper was measured at P = 2 only,
since the locked bench has no P = 1; a copy of the bench set to P = 1 passed
``transfer``, ``workload`` and ``align_lost``, and failed ``store`` with the same first
errors as the RTL with release 2.1's pacing at P = 1 (not traced further).

Layouts
-------

Both levels were laid out from the new synthesis (52,658 cells against release
2.1's 52,277). The derivative closed at once in run 69. The block did
not: its hold cells came to 7.42% of the cell area against 6%.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Setup (ps)
     - Hold at FF (ps)
     - Hold cells
     - Write pins under 5 ps before repair
   * - release 2.1, rebuilt here
     - block
     - +65.8
     - +8.5
     - 5.87%
     - 116 of 2,080
   * - 69
     - block
     - +23.2
     - +8.9
     - 7.42%
     - 1,144
   * - 70
     - block
     - +13.7
     - +7.8
     - 6.18%
     - 173
   * - 71
     - block
     - +19.8
     - +7.3
     - 5.35%
     - 173
   * - 69 (70 and 71 the same)
     - derivative
     - +50.6
     - +8.0
     - 5.62%
     - 703

Release 2.1, rebuilt on this machine from its commit, gave its final DEF
byte for byte (356323f7…), so it served as the reference. Sorted by the ends
that they pad, the block's hold cells had grown only on the deskew memories'
write pins, from 1.04% to 2.52% of the area. The new placement gave the
``clk_rx`` tree a fourth level, and a write gate hung two levels above its
registers' leaf then clocked the memories 30 ps after their registers at FF,
where release 2.1 had 10 to 15 ps:

::

   release 2.1  lane[3] write_address[0]/CLK  208.5   u_low/wclk  222.8
   run 69       lane[3] write_address[0]/CLK  215.3   u_low/wclk  250.9

Run 70 lets a write gate climb three levels but never onto a net that the
tree builder's own buffers do not drive, which is the root net: the 20 write
gates on it had loaded it to 120 ps of slew in an earlier run. The block's
gates now hang one level under the root, as release 2.1's did, and the
derivative's three-level tree keeps them where they were (its final DEF did
not change). The rest of the block's excess came from the route stage, whose
repair pads ends that meet hold only narrowly (198.5 um² against 167.9).
Run 71 gives the block the derivative's closure: repairs after the tree stage
mend misses only once the hold cells come within 0.6% of a 5.4% budget, and
the ECO pads input-port ends under 14 ps and other ends under 6 ps at FF. It
padded 9 port ends and no other.

The block's setup margin is smaller than release 2.1's. Its worst path is a
payload memory's write pin, from ``u_payload_store.write_pointer[0]``, which
carries hold cells for the memory's 50 ps hold time. The memories' write
clock buffers hang on the leaf of their registers in both layouts; why the
new one pads these paths more was not traced.

Record runs
-----------

Each level's record run, ``make signoff SIGNOFF_FLAGS=--record`` at 8
threads, one after the other, at bc577ac with only documents changed in the
working tree:

::

   SIGNOFF PASS gmp_mapper_ns: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: every part passed
   SIGNOFF PASS gmp_mapper: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: every part passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Block, release 2.1
     - Block, run 73
     - Derivative, release 2.1
     - Derivative, run 72
   * - setup at sign-off
     - +76.0 ps
     - +27.9 ps
     - +66.2 ps
     - +62.8 ps
   * - hold at sign-off
     - +8.0 ps
     - +6.7 ps
     - +4.8 ps
     - +7.6 ps
   * - hold cells (timing report)
     - 5.87%
     - 5.35%
     - 5.29%
     - 5.62%
   * - power, sustained workload
     - 165.66 mW
     - 165.05 mW
     - 165.00 mW
     - 164.87 mW
   * - routed standard cells
     - 68,613
     - 67,732
     - 66,977
     - 67,776
   * - IR drop, VDD and VSS
     - 1.70%, 1.66%
     - 1.59%, 1.62%
     - 1.98%, 1.70%
     - 1.98%, 1.72%

Both runs' ``rtl`` check passed with a note: 3 compare points, the count of
arriving blocks (``u_deskew_ctrl.arrivals[1]`` to ``[3]``), rest on 20,000
random cycles instead of a proof. The project's own equivalence proof passed
on both. The mutant survivors are the same five as in release 2.1 (13,
91, 92, 104 and 105).

Release run
-----------

Run 74 was ``make release`` in a fresh clone of 5e0f44b, with an empty
``build/`` and home folder and the locked limits and bench beside it, both
levels side by side at six sign-off threads each. It ended with status 0 in
29 minutes:

::

   gmp_mapper: SIGNOFF PASS gmp_mapper: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   gmp_mapper: signoff: every part passed
   gmp_mapper_ns: SIGNOFF PASS gmp_mapper_ns: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   gmp_mapper_ns: signoff: every part passed

The synthesized netlist (sha256 33b3ebb8…), the final DEFs (block
491af91a…, derivative a8b6b26b…) and the final netlists (2fa19486…,
47f5305c…) equal those of runs 71 and 69, and every sign-off figure equals
the record runs'. The hold reports in ``doc/`` are this run's.

CI at the release commit, alone on the machine in a fresh clone with an empty
home folder, passed all 53 steps in 12 minutes 9 seconds, the derivative's
early sign-off (``early-ns``) in 6 minutes 12 seconds.
