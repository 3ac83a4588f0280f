GMP mapper specification
========================

The GMP mapper maps one 100GBASE-R client into the OPU4 payload of an ODU4
frame. It sits between the client SerDes quad, on the west edge of its outline,
and the OTU4 framer, on the east edge. It is one flat block in ASAP7 with its
core clock at 1.41 GHz, 44 SRAM macros and three clocks: ``clk_rx`` for the
client side, ``clk_core`` for the mapping core and ``clk_reg`` for the
management port. Data moves west to east through one chain of units, and the
floorplan follows that chain.

You find the ports, the client and frame formats, the framer and register
protocols and the register map in the GMP mapper interface. They are not
repeated here.

The PCS functions follow IEEE 802.3 Clause 82 (block lock, alignment markers,
BIP-8, lane deskew and lane order). The mapping follows ITU-T G.709, clause
17.7.5 and Annex D (generic mapping procedure). Note that the GMP data word of
this block is 16 bytes, 950 words a frame, where G.709 clause 17.7.5 uses
80-byte groups, 190 a frame. A far-end demapper must use the same word size.

Function
--------

The four 40-bit SerDes lanes enter an input register at the west edge, which
splits them into twenty receive streams of 8 bits a ``clk_rx`` cycle. Each
stream has a PCS lane unit, which finds block lock, marker lock and the lane
number and checks BIP-8, and a deskew store of 32 entries in two 32x46 macros.
The write side of each store runs on ``clk_rx`` and writes every block while
its stream is in marker lock. The read side runs on ``clk_core``.

On the core side the deskew control waits until every store holds a marker at
its head, with twenty distinct lane numbers, and then reads the stores in
rounds of one block from each lane in lane order. The reorder unit steers 2P
blocks a cycle into lane order, where P is the sizing parameter
``PAYLOAD_WORDS``. The packer cuts the block stream, markers included, into
128-bit data words, P a cycle, and writes them into the payload store, which
holds 256 words in four 128x64 macros. Once a frame the GMP engine reads the
store's fill and sets Cm and ΣC8D of the next frame with their JC bytes. The
placer answers the framer's requests. For each payload word it decides data or
stuff, reads the data words from the store and inserts the JC bytes into the
overhead words.

While the client is not aligned, while the store primes and while
``FORCE_REPLACEMENT`` is set, the replacement generator feeds the packer in
place of the reorder unit. The store, the Cm loop and the framer port then run
exactly as with a live client, and ``pay_csf`` tells the framer, which owns the
PSI multiframe and writes CSF into it. The packer takes the client only from a
round whose first group holds markers, and the replacement again from the next
block once the client is given up.

The replacement generator keeps a balance of blocks. In each cycle it adds
the client blocks that reached the deskew stores in that cycle, counted from
the synchronized write pointers, while it follows the client, and the blocks
that the accumulator makes due (1 or 2) while it keeps its own pace. Every block
that the packer takes, from either source, comes off it. The generator offers
blocks, up to two a cycle, only while the balance is above zero, and its
scrambler steps only over the blocks offered. While it follows the client the
mapped stream thus carries exactly the blocks that reached the stores, and the
replacement stands in one for one for each block that the stores drop, less
those that a client part took before its start.

The generator keeps its own pace while the store primes, while any stream is
out of marker lock, and in a forced replacement once 4,095 cycles have passed
without the client. A change of pace that fell at a fixed point of the lanes'
blocks would add the same error at every switch. These changes fall at a
register write, a store event or a loss of marker lock, which have no such
point, but the last stream gains marker lock again at a marker. After that the
arrivals therefore count only from the next wrap of a free-running count of 36
cycles (two lane block times), which spreads the change evenly over the lanes'
blocks. No switch by ``FORCE_REPLACEMENT`` or by a realignment on request or
after a round with markers on some lanes only then adds an amount that depends
on the lanes' skews. A relock after a client reset may still leave the payload
store's fill away from where a steady client would leave it, which the Cm loop
takes back (interface, section Replacement signal). A lane's arrival flag
counts a step of one of the synchronized write pointer while the lane's stream
is in marker lock, so the pointer's return to zero at a client reset counts
nothing.

The balance is held between -64 and +40. A burst of arrivals from all twenty
lanes at once lifts it by 20 for a few cycles. A balance that stays above +8
for 31 cycles of the replacement, or a deskew store overflow while every stream
is in marker lock, means that the client's blocks come faster than the stores
or the replacement can carry them. The balance is then held at +8 and the
replacement keeps its own pace until the next client part, so the blocks beyond
are not made up. At P = 1 the generator never offers two blocks in two
successive cycles, because two blocks leave 4 bits more than the one word a
cycle takes out, and a run of pairs ahead of a client round would overfill the
packer's residue of 176 bits.

Units and pipeline
------------------

P is 2 as planned and may be 1. If you set P = 1, the reorder, the packer and
the placer halve, and 128 bits a cycle still carry the client at 57% of the
cycles. The floorplan does not hold P = 1, as shown under Floorplan.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
     - Cells at P = 2 (estimate)
   * - ``rx_demux``
     - rx
     - input register at the west edge, four SerDes lanes to twenty receive
       streams
     - 1,000
   * - ``pcs_lane`` (20)
     - rx
     - gearbox from 8 to 66 bits with slip, block lock, marker lock and lane
       number, BIP-8 check
     - 24,000
   * - ``deskew_lane`` (20)
     - rx and core
     - write side, store of two ``fakeregfile_32x46``, Gray write pointer,
       read side with a registered head entry
     - 6,000
   * - ``deskew_ctrl``
     - core
     - marker search, alignment, reads in rounds, realignment
     - 1,000
   * - ``lane_reorder``
     - core
     - lane-number table, 2P blocks a cycle in lane order, one stage per tile
       column and a final stage
     - 6,000
   * - ``replacement_gen``
     - core
     - scrambled local fault blocks, paced by a fractional accumulator and
       a balance of blocks across switches to and from the client
     - 1,500
   * - ``block_packer``
     - core
     - 66-bit blocks to 128-bit words, P words a cycle, log shifter on a
       2-bit grid, pipelined
     - 12,000
   * - ``payload_store``
     - core
     - four ``fakeregfile_128x64`` as two banks of even and odd words, fill
       count, overflow and underflow
     - 2,000
   * - ``gmp_engine``
     - core
     - Cm and ΣC8D once a frame, JC bytes with CRC-8 and CRC-5, constants
       c_k, priming, replacement pause, realignment request
     - 3,000
   * - ``gmp_placer``
     - core
     - frame word count, placement accumulator, store reads, overhead and
       fixed stuff, half-word alignment, output registers
     - 9,000
   * - ``reg_file``
     - reg
     - register port, registers and counters, configuration senders, event
       and snapshot receivers
     - 5,000
   * - wrappers
     - all
     - reset synchronizers, synchronizers, clock gates, memory wrappers,
       configuration receivers
     - 1,000

The plan put the units at about 71,500 synthesized cells and the placed
block, with scan, the clock trees, repair buffers and hold cells, at about
82,000 cells. Synthesis gives fewer, as the table shows for the first
synthesis at ``PAYLOAD_WORDS`` = 2, the top of its range.

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan (cells)
     - First synthesis (cells)
   * - ``pcs_lane``, 20 copies
     - 24,000
     - 19,752
   * - ``deskew_lane`` with its memory wrappers, 20 copies
     - 6,000
     - 8,665
   * - ``block_packer``
     - 12,000
     - 6,739
   * - ``lane_reorder``
     - 6,000
     - 4,620
   * - ``reg_file`` and its crossings
     - 5,000
     - 3,416
   * - ``gmp_placer``
     - 9,000
     - 2,637
   * - ``deskew_ctrl``
     - 1,000
     - 2,237
   * - ``replacement_gen``, ``gmp_engine``, ``payload_store``, ``rx_demux``
     - 5,000
     - 1,844
   * - top level and wrappers
     - 1,000
     - 2,126
   * - total
     - 70,000
     - 52,036

The corrected estimate is therefore about 52,000 synthesized cells and about
66,000 routed standard cells, fill, tap and decap cells not counted. The frozen
RTL synthesizes to 52,064 cells and 7,584 um², and its routed count is given in
the README's targets table. The timing report holds the routed count at 72,000
at most, the corrected estimate with 10% for repair. The correction is one of
size only: the design is neither padded nor cut, and the sign-off machine
still takes the block in one level.

A deskew entry holds the 66-bit block, its marker flag, its BIP error flag and
the 5-bit lane number of its stream, 73 of the 92 bits. The other 19 bits are
written as zero and never read. The read side registers the head entry inside
its lane's tile before it travels east.

The placer answers a request with a fixed pipeline. A request sampled at edge
t passes five register stages, the last of them the output register at edge
t+4, and the framer samples the answer at edge t+5, one cycle inside the bound
of 6.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - t
     - request register
   * - t+1
     - frame word count, slot decision and store address
   * - t+2
     - store read (the macros take the address, data 218 ps later)
   * - t+3
     - read data registered and steered from the two banks
   * - t+4
     - half-word alignment and overhead insertion into the output register at
       the east edge

The placement accumulator holds A = (j·Cm) mod 950 for the next payload word
j. With each new Cm the engine computes the constants c_k = (k·Cm) mod 950
for k = 1 to P + 1. For the P + 1 payload words that one beat can touch, the
placer forms A + c_k in parallel. Each sum is below 1,900, so one compare with
950 and one conditional subtract give the exact value, and the loop stays one
10-bit add, compare and subtract deep. A beat takes at most two new words from
the store, because the half word that rows 2 and 4 start with is carried over
from the beat before.

Cm of frame i+1 is decided in the slot decision stage of frame word 0 of frame
i, three stages before that word's overhead is inserted. The engine has the JC
bytes ready by then. The new Cm and its constants take effect on the beat that
carries payload word 1 of frame i+1.

Rates and sizes
---------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - client
     - 103.125 Gb/s ±100 ppm
     - 4 lanes × 40 bits × 644.53125 MHz
   * - PCS lane
     - 5.15625 Gb/s, one block every 12.8 ns
     - client / 20, 8 bits a ``clk_rx`` cycle, so a block every 8.25 cycles
   * - client per core cycle
     - 1.108 blocks, 73.1 bits, 0.571 words
     - 103.125 Gb/s / 1.41 GHz
   * - core datapath load
     - 28% of the cycles at P = 2
     - 1.108 of 2P = 4 blocks a cycle
   * - frame
     - 956 words in 1,646 core cycles
     - 1,167.0 ns at 0.709 ns, the framer's nominal 0.581 words a cycle
   * - payload capacity
     - 950 words, 121,600 bits a frame
     - 104.20 Gb/s at 0.709 ns, 104.137 Gb/s at the ODU4 rate
   * - Cm at the testbench's clocks
     - 940.22 (940.13 to 940.32)
     - client bits in 1,646 × 0.709 ns / 128, over ±100 ppm
   * - Cm at the ODU4 rate
     - 940.77 (940.68 to 940.86)
     - 950 × 103.125 / 104.137, over ±100 ppm
   * - lane skew
     - 180 ns, 14.1 blocks
     - 180 / 12.8
   * - deskew store
     - 32 entries, allowance 20, overflow above 28
     - derived below
   * - payload store
     - 256 words, threshold 128
     - derived below
   * - shortest marker interval
     - 64 blocks
     - derived below

Cm takes only the values 940 and 941 in normal operation. At the testbench's
clocks a frame of Cm = 940 carries 103.101 Gb/s and one of Cm = 941 carries
103.210 Gb/s, so the two values bracket the client over its whole ±100 ppm
(103.115 to 103.135 Gb/s). At the ODU4 rate they carry 103.041 and
103.150 Gb/s, which bracket it as well. At the testbench's nominal rate about
22% of the frames carry 941, at -100 ppm about 13% and at +100 ppm about 32%.

The payload store has 256 words because four 128x64 macros are the fewest that
give two 128-bit banks, one for even and one for odd words, so that every cycle
can write and read P words. The threshold sits at half the store. Each frame
changes the fill by the client's words less Cm, +0.22 or -0.78 words at the
testbench's clocks, and the decision acts one frame later, so the loop holds
the fill within about one word of 128 from frame to frame. Inside a frame the
fill swings by a round of 20 blocks (10.3 words) and by the framer's request
pattern. After a lasting deviation of the framer's count from the even rate the
loop brings the fill back to 128, so the store must take a swing of the count
from one side of the even rate to the other. The 128 words on either side of
the threshold cover any pattern whose count stays within 55 words of the even
rate. A swing of 110 frame words carries up to 108 data words, and with a round
of 10.3 words and the loop's swing of about one word the fill stays within 128
words of the threshold, with 8.7 words to spare. The band is derived for a
steady client: a single client reset can move the fill by more than those 8.7
words until the loop has taken it back (interface, section Replacement signal).

After a core reset the store primes. The replacement signal reaches the
threshold in 224 cycles, well inside the first frame, so the decision at the
start of the second frame announces 941 and data flows from the third frame,
2.3 us after the reset.

Deskew and alignment
--------------------

A marker at the head of a store waits for the markers of the same group in the
other lanes. They come at most 14.1 blocks later. The fill that the core sees
lags the true fill by the write pointer's synchronizer, three core cycles and
one ``clk_rx`` cycle (under 0.3 block), and the decision to align takes one
round, about one block time. A waiting marker is therefore dropped once more
than 20 newer blocks are behind it (the skew allowance of the GMP mapper
interface), which leaves 4.6 blocks above the 15.4 that a marker can
legitimately wait.

Once aligned, every round must hold markers on all twenty lanes or on none.
A round with markers on some lanes only, a stream that loses marker lock, a
store overflow or a realignment request from the engine ends the alignment.
The deskew control then flushes every store and searches again.

The store has no full check on its write side. The core reads the fill from
the synchronized write pointer and raises the lane's overflow flag when it
sees more than 28 entries, four below the depth, which covers the
synchronizer's lag with three entries to spare. Once aligned, the earliest
lane holds at most about 16 entries, 12 below the overflow level.

The shortest marker interval keeps the groups apart. A marker leaves its
store at the latest 32 blocks after it arrives, and the markers of one group
arrive within 14.1 blocks of each other. The next group's first marker must
therefore come more than 32 + 14.1 = 46.1 blocks after the first marker of
the current group, or it could meet a marker of the current group still
waiting in another lane. The interval register
takes 64 as its floor, the next power of two, which leaves about 18 blocks of
margin and also keeps one store from ever holding two markers of its lane.
At 64 blocks a lane gains marker lock within 1.7 us, so testbench runs can
cover lock, alignment and many marker groups. At 16,384 blocks, the value after
reset, a lane takes 210 to 420 us.

After a core reset, a client reset, the rise of a stream's marker lock and
every flush, the read pointer is loaded from the synchronized write pointer
once that has settled. Settled means that the synchronizer has been refilled
since the event, three core cycles. A client reset moves the write pointer
back to 0 in one step, which the Gray code does not protect, so the core
ignores the lane until its marker lock rises again. Until the pointer is
loaded, ``head_valid`` stays 0 and the search does not start.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Pin
     - Setup uncertainty
   * - ``clk_core``
     - 709 ps
     - south edge, southwest corner
     - 21.3 ps
   * - ``clk_rx``
     - 1,551.3 ps (644.53 MHz + 100 ppm)
     - west edge, mid height
     - 46.6 ps
   * - ``clk_reg``
     - 4,000 ps
     - north edge, east half
     - 120 ps
   * - ``scan_clk``
     - 5,000 ps shift, 10,000 ps capture
     - all three clock pins
     - 150 ps, 300 ps

The hold uncertainty is 8 ps for every clock. Every tree is built to one
insertion delay, 380 ps at SS, to match the framer's tree. The ``clk_core``
tree runs a trunk from the southwest pin to the centre of the core and splits
evenly to four quadrant taps, which takes most of the 380 ps. The ``clk_rx``
and ``clk_reg`` trees are naturally shorter, and each gets a delay at its root
that makes up the difference. The root delays use the trunk's buffer type and
comparable wire, so that the three tree means stay within 10 ps of each other
at both SS and FF. Each memory's clock pins hang close to the leaf of its
interface registers, as described below with the memory gates.

Each tree's mean clock arrival at its port registers must lie within 10 ps of
380 ps at SS. The framer's registers are clocked at 380 ps, so a tree that is
early or late by some amount moves every east-edge path by that amount against
the framer. An early ``clk_core`` tree takes it from the framer's hold margin
on the outputs and from the mapper's setup on ``pay_req``, and a late one the
other way round. The skew budget above gives 25 ps to each tree and 10 ps to
the difference between tree means, 35 ps of the 60 ps, and the same split
holds between a mapper tree and the framer's tree in the chip. The SerDes and
the management bus are held to the same tolerance on ``clk_rx`` and
``clk_reg``. No framer latency is given at TT and FF, so the framer's owner
matches the mapper's own means at those corners, which the integration notes
list from the release run.

Insertion delay counts from an edge at the input of the clock pin's driver,
the ``BUFx4_ASAP7_75t_R`` that Port timing gives every port, so it includes
that driver and the wire to the first root buffer. The timing models of the
hand-off carry the block's share alone, from an ideal edge at the pin,
because the chip's own driver takes the place of the assumed one.

The trees are built on wire estimates taken from the kit's extraction rules.
The platform's per-layer values read the routed trees 13 to 24 ps longer than
extraction does, which left every tree short of 380 ps once routed. The roots
are matched on the mean at the port registers, and the last far root buffer is
moved along its line until the mean meets the target, since a whole buffer
step overshoots by up to 10 ps. After routing, a trim step resizes one buffer
of the root chain, between the clock pin and the tree's head, of any tree whose
extracted mean misses the target by more than 3 ps.

.. list-table::
   :header-rows: 1

   * - Mode
     - Skew limit
     - Each tree
     - Across trees
   * - ``func``
     - 60 ps in each domain
     - 25 ps
     - not timed, the domains are asynchronous
   * - ``shift``, ``capture``
     - 60 ps over the three trees together
     - 25 ps
     - 35 ps (25 ps within a tree, 10 ps between means)

In the scan modes the three trees share one source, so the crossing bits see
the other tree's mean as skew. The 25 ps left in the scan budget covers the
difference in how the trunk and the root delays track from SS to FF. The hold
buffers that the rx-to-core crossing bits still need in capture at FF (about
two a bit, a few hundred in all) are budgeted within the 6% hold-buffer limit.

Clock gating is coarse, so that the tree builder has few gated branches to
balance. The ``clock_gate`` wrapper is used once for the read side of each
deskew store and once for each of the reorder, the packer, the store write
port and the placer datapath on ``clk_core``, and once for the register file
on ``clk_reg``. Each deskew store's memory wrapper adds two memory gates, one
on the memories' write clock from ``clk_rx`` and one on their read clock
below the store's read-side gate. That makes 25 unit gates and 40 memory
gates, 65 in all. Each unit gate is placed above its unit's subtree.
Synthesis infers no further clock gates in ``clk_core``. The first clock-tree
run measures the skew with the gates in.

Each gate lets its clock through only in the cycles that the table lists, and
stops it in every other cycle. With the client down, the framer and the
register port quiet and the payload store primed, all 65 gated clocks
therefore stand still.

.. list-table::
   :header-rows: 1

   * - Gated unit
     - Clock runs
   * - read side of a deskew store, one a stream
     - in a core reset, while the read pointer is loaded or the store flushed,
       at a pop, while an entry is fetched into the head registers, and while
       a head is dropped after the stream loses marker lock
   * - reorder
     - in a core reset, and while a group is read or in the reorder's two
       stages
   * - packer
     - in a core reset, while blocks enter or pass its stages or words leave,
       while the residue holds a whole word, and when the source changes
       between the client and the replacement signal
   * - payload store write port
     - in a core reset, and in cycles with a word to write or a flush
   * - placer datapath
     - in a core reset, and while a requested word is in the read or word
       stage or on the outputs, and one cycle more to clear them
   * - register file
     - in a management reset, at every edge where ``reg_req`` is high, and
       at the edge after an acknowledge
   * - write clock of a deskew store's two memories, one a stream
     - in cycles where the stream writes a block, that is a valid block while
       the stream is in marker lock
   * - read clock of a deskew store's two memories, one a stream
     - in cycles where the read side fetches an entry from the memories

Each memory gate hangs on the tree of its memories' interface registers, so
that the memory clock pins and those registers form one skew group whose
common point is as close to both as the tree builder allows. The write gate's
clock input is joined to the ``clk_rx`` tree net two buffer levels above the
leaf that clocks most of the lane's write registers. The read gate's is joined
up to three levels above the leaf of the registers that drive the read address
and take the read data, and at most to the output of the lane's read-side
gate, since those subtrees are one or two levels deep. The memories are so
clocked a little ahead of their registers, as the payload macros are. The
gate stands midway between the clock pins of its lane's two memories, in the
channel that they face, with its observation flop beside it. The gate drives its
observation flop and one buffer beside each of the two memories' clock pins,
as the payload macros' pins are driven, since the two pins (55 fF) on the
gate's own output gave the flop 61.8 ps of clock slew at TT. The clock-tree
stage sizes the memory gates to ``ICGx8DC_ASAP7_75t_L``, because the
``ICGx2_ASAP7_75t_L`` of the RTL took 174 ps into the two pins at SS on the
first clock-tree run. The observation flop then sees its clock ahead of the
registers of its tree, so the stage puts delay buffers in front of its clock
pin until its arrival at SS meets the mean of the leaf. The payload macros have no memory
gates, and each of their clock pins is driven by a buffer of its own beside
the memory, hung on the net two buffer levels above the leaf of its interface
registers.

Hold at a memory's write pins is the check that the gates make tight,
because the write registers stay on the ungated leaf. The clock-tree stage
times hold at the write pins (``wen_in``, ``waddr_in`` and ``wdata_in``) and
the read pins (``ren_in`` and ``raddr_in``) of every deskew memory at FF in
all three modes before repair, and reports the hold cells that pad the write
pins after repair, with the density of the channels between the memories.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - ``test_mode``
     - ``scan_en``
     - Crossings
   * - ``func``
     - ``clk_core``, ``clk_rx``, ``clk_reg``
     - 0
     - 0
     - bounded, no hold check
   * - ``shift``
     - ``scan_clk`` at 5,000 ps on all three pins
     - 1
     - 1
     - timed on one clock
   * - ``capture``
     - ``scan_clk`` at 10,000 ps on all three pins
     - 1
     - timed input
     - timed on one clock, hold included

In capture ``scan_en`` falls before the capture pulse and rises after it, so
it is a timed input. In both scan modes every crossing between the client and
core domains is a timed path on one clock and must meet hold like any other
path.

Resets
------

Each domain has its own active-low reset (``rst_rx_n``, ``rst_core_n`` and
``rst_reg_n``), asserted asynchronously and released through a
``reset_sync``. Every other flip-flop uses the synchronized reset
synchronously, because ASAP7 has no scan flip-flop with an asynchronous
reset. Datapath registers have no reset, except the east output registers.
They clear their data and start bits together with ``pay_valid``, because
the interface requires them to be 0 wherever ``pay_valid`` is 0, including
the first cycle of a core reset. In ``test_mode`` the raw reset port
bypasses the synchronizer.

A reset of one domain alone leaves the others running, as the GMP mapper
interface describes. The crossings restart from both sides:

* Configuration crosses by a four-phase level handshake. The receiver loads
  the held value whenever it leaves reset while the valid level is high. The
  sender resends all configuration after its own reset and whenever the
  synchronized in-reset flag of a receiving domain falls.
* Events cross as toggles. The management side ignores a domain's events
  while that domain's synchronized in-reset flag is up and for the
  synchronizer depth after it, and its copy of each toggle follows the
  synchronized value without counting during that time. The toggle passes one
  more stage than the flag, so that the flag is never seen after the toggle
  that the reset cleared.
* Snapshots are qualified by a toggle and follow the same rule.
* The deskew read pointers are reloaded from the settled write pointers after
  either reset, as described under deskew and alignment.

The minimum reset length is set by the management domain, which has the
slowest clock and must see the in-reset flag of a client or core reset before
that domain runs again. The flag takes up to four ``clk_reg`` cycles to act
there: one to meet an edge, one for a first stage that resolves late and two
synchronizer stages. Every other observer is faster, and every other pipeline
is shorter.

.. list-table::
   :header-rows: 1

   * - What the reset must clear or reach
     - Time
   * - the request pipeline and east outputs (5 ``clk_core`` stages)
     - 3.5 ns
   * - the management reset's flag in the client domain (4 ``clk_rx`` cycles)
     - 6.2 ns
   * - a client or core reset's flag in the management domain (4 ``clk_reg``
       cycles)
     - 16 ns

The minimum length is twice the longest of these, eight ``clk_reg`` cycles or
32 ns, which leaves four cycles for the reset tree and the reset source's own
timing. All three clocks must run during a reset.

Clock-domain crossings
----------------------

Every crossing goes through a ``sync_cell`` or a two-clock macro. No
multi-bit value crosses unless it is a Gray code or held stable under a
qualifier.

.. list-table::
   :header-rows: 1

   * - From, to
     - Signals
     - Method
   * - rx, core
     - write pointer of each store, 6 bits
     - Gray code through ``sync_cell``
   * - rx, core
     - marker lock of each stream
     - ``sync_cell`` (``lane_locked``)
   * - rx, core
     - store entries
     - two-clock macro, read only behind the synchronized write pointer
   * - reg, rx
     - ``AM_INTERVAL``
     - four-phase handshake, value held
   * - reg, core
     - ``CONTROL``
     - four-phase handshake, value held
   * - rx, reg
     - block lock and marker lock of each stream
     - ``sync_cell``
   * - core, reg
     - ``ALIGNED``, ``CSF``
     - ``sync_cell``
   * - rx, reg
     - BIP error events, one toggle a stream
     - toggle through ``sync_cell``
   * - core, reg
     - store errors, alignment losses
     - toggle through ``sync_cell``
   * - core, reg
     - Cm and ΣC8D
     - snapshot, held under a toggle qualifier
   * - each domain, the other two
     - in-reset flag
     - ``sync_cell``

In ``func`` each crossing is bounded by ``set_max_delay -ignore_clock_latency``
of 0.709 ns with ``set_false_path -hold``. The bits of a Gray pointer or a
held value must land within one ``clk_core`` period, the shortest in the
block, and hold has no meaning between asynchronous clocks. These exceptions are not applied in the scan modes.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay
     - Left inside at SS
   * - ``rx_data``
     - ``clk_rx``
     - input 620 ps
     - 884.7 ps to the input register
   * - ``pay_req``
     - ``clk_core``
     - input 355 ps
     - 332.7 ps to the request register
   * - ``pay_data``, ``pay_valid``, ``pay_frame_start``, ``pay_row_start``,
       ``pay_csf``
     - ``clk_core``
     - output 320 ps
     - 367.7 ps from the clock pin of the output register
   * - ``reg_*``
     - ``clk_reg``
     - 2,000 ps each way
     - 1,880 ps
   * - scan ports
     - ``scan_clk``
     - 40% of the period each way
     - 2,850 ps in shift, 5,700 ps in capture

Each figure left inside is the period less the external delay and the setup
uncertainty. The smallest external delay is 0 for hold. Every port is driven
by ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF.

Port delays count from the mean clock arrival at the mapper's own port
registers of that clock, at each corner. For the framer this stands for its
tree, which is matched to the mapper's. Counted from the ``clk_core`` pin,
the outputs would have to reach their pins 367.7 ps after an edge that clocks
their registers only at 380 ps, and every output would fail. A fixed 380 ps
latency is also wrong, because at FF both trees are shorter and ``pay_req``
would seem to arrive later than it does, which hides hold violations. The
hand-off constraints therefore give the framer's clock latency at each
corner. It is 380 ps at SS. At TT and FF it is the mapper's own measured mean
until the framer's owner supplies the framer's latencies at those corners. The SerDes
and the management bus are referenced the same way, which the integration
notes state as a condition.

The timing model of the hand-off must agree with flat timing of the routed
block at each corner. An arc of the model may be optimistic by at most 2 ps or
1% of the flat value, whichever is larger, because optimism hides violations
at the top and 2 ps is a quarter of the hold uncertainty. It may be
pessimistic by at most 15 ps or 5%, which costs margin only and covers the
difference between the layout tool's timer and the sign-off timer (15.3 ps on
one ``reg_addr`` setup arc). That difference came from the layout tool
timing two inputs of a gate that carry one signal as switching together, which
the sign-off timer does not; since release 2.1 the models are written with it
off, and their arcs agree with flat timing within 1 ps (run record North-south
derivative, section Timing model). The clock insertion of the model must agree
within 2 ps or 1% either way, because the top's tree is balanced to it. The
check compares ``pay_req`` setup and hold, the clock-to-output of the framer
outputs, some ``rx_data`` and ``reg_*`` ports and the insertion of each clock.

Floorplan
---------

The outline is 1.5 to 1 with the long side east to west. Its area is the
first synthesis's cell area plus the 5,209 um² of macro outlines (40 of
6.08 × 16.8 um and 4 of 8.36 × 33.6 um), divided by the starting utilization
of 0.62. The core height is rounded to a grid of 2.16 um (eight rows) and the
width to the site. Macro halos are 1.08 um. The figures below rest on the
cell estimate of 9,500 um² and are estimates until the first synthesis. When
it gives the real cell area, you rerun the same arithmetic with it.

The outline was frozen with the RTL at release 1.0, with a core of
176.094 × 117.180 um and a die of 180.414 × 121.500 um. The floorplan takes
the core from its settings since then, because the revision tie cells of
release 1.1 grew the synthesized area by 0.15%, and the arithmetic would have
moved the core by one row and every macro with it. The spare cells go into
this outline, and the starting utilization of the release 1.1 synthesis is
62.05%.

.. list-table::
   :header-rows: 1

   * - Item
     - Estimate
     - Derivation
   * - core
     - 189.4 × 125.3 um
     - (9,500 + 5,209) / 0.62 = 23,725 um², height rounded to 58 × 2.16 um
   * - standard-cell density
     - 51%
     - 9,500 / (23,725 - 5,209)
   * - lane area
     - 204 um² before the scan swap
     - 1,500 cells at the block's average cell size
   * - tile channel
     - 23.8 um before the scan swap, halos inside
     - 204 / (0.51 × 16.8), rounded up to four sites
   * - tile
     - 35.9 × 16.8 um
     - 6.08 + 23.8 + 6.08
   * - tiles a column
     - 7
     - (125.3 - 2 × 1.08) / 16.8 = 7.3
   * - columns
     - 3 (7, 7 and 6 tiles)
     - 20 lanes / 7
   * - bank
     - 125.0 um, 66% of the width
     - 4.32 um input strip and 3 columns of 35.9 + 4.32 um reorder channel
   * - east part
     - 64.3 um at 69% density
     - 189.4 - 125.0, holding about 4,750 um² of cells and the payload
       macros

The west part is the deskew bank. A lane tile is its two 32x46 macros facing
each other across a channel, the west macro mirrored so that its pins face
east and the east macro in R0. The channel holds the lane's PCS logic and
store interface. It is sized from the lane's area after the scan swap at the
block's average density and holds the macro halos, so that the channels stay
near 60% once the tree, repair and hold cells are in. The scan swap widens
each channel by its share, about 1.2 um for every 5% that the swap adds to
the lane. Tiles abut vertically, since the macros carry no pins on their top
and bottom edges, so a column of n tiles is n × 16.8 um plus a halo at each
end.
A channel east of each column holds that column's reorder stage, and the input
registers line the west edge in a strip of their own.

The east part holds the final reorder stage and the packer next to the bank,
the payload store in the middle as two columns of two 128x64 macros, both
unmirrored with their pins on the west edge, so that the west column faces
logic west of the store and the east column faces the channel between the
columns, the GMP engine beside the store, and the
placer between the store and the east edge. The east output registers sit
within 10 um of their pins. The register file sits in the northeast corner
under the ``reg_*`` pins.

The bank uses its area poorly. The third column leaves one tile position
empty, each column leaves 5.5 um of height, and the reorder channels and the
input strip are wider than their cells need (about 2.7 um and 2.1 um at 51%).
The east part therefore starts near 69%, against 51% for the block, and
passes 70% once the scan swap is counted. To bring it down, size the reorder
channels and the input strip from their own cells first, which widens the
east part to about 71 um at 61%. The empty tile position in the third column
can then take the final reorder stage. The first synthesis decides whether
both are needed.

The floorplan script takes the most tiles that fit the core height, uses as
many columns as 20 lanes need and stops with a message if the bank leaves the
east part too little room. Seven tiles need 119.8 um of core height. The
table gives the planned case and the two that the plan must survive.

.. list-table::
   :header-rows: 1

   * - Case
     - Cells
     - Core
     - Tiles a column
     - Outcome
   * - planned, P = 2
     - 9,500 um²
     - 189.4 × 125.3 um
     - 7
     - fits in height with 5.5 um to spare, east part dense as above
   * - 15% under the estimate
     - 8,075 um²
     - 180.4 × 118.8 um
     - 6
     - does not fit, four columns take 153 um of 180 um
   * - P = 1
     - 6,333 um²
     - 165.7 × 112.3 um
     - 6
     - does not fit, four columns take 173 um of 166 um

Seven tiles fit down to 14% under the estimate, where the core is still
121.0 um tall. Below that, and at P = 1, the lanes keep their size while the
outline shrinks, so the bank needs four columns of six and leaves no room for
the east part. Such a block needs either a core at least 121 um tall, which
lowers the starting utilization below 62% (to 53% at P = 1), or a rearranged
bank.

The first synthesis gives 7,589 um² of cells, 20% under the estimate, so the
design is in the second case. The core is 176.1 × 117.2 um and holds six
tiles a column. The script therefore rearranges the bank: it fills as many
full columns as the width allows (three columns of six tiles) and puts the
remaining two tiles in a short column at the south of the east part, with the
payload store above it. The tile channel is sized at the block's density
after the scan swap (0.55), on the same basis as the lane's area after the
swap, which gives 24.6 um. The reorder channels are sized from their own
cells (6.3 um), and the register file is held in the northeast. The script
stops with a message only where even the short column leaves too little room
for the payload store, as at 70% utilization. The placed figures are in the
run records.

Macros are placed by script from the tile arithmetic, on the manufacturing
grid, with halos and with their pin edges facing logic. The 128x64 pins are
24 nm wide on M4, and a pin column must stand halfway between two M5 tracks:
on a track, the router left over a thousand violations against the macro's own
M4 rails, mirrored or not (run 6). The deskew macros route clean as placed. Soft blockages keep
the placer from packing the channel mouths. Signal routing uses M1 to M7.

Placement by unit
~~~~~~~~~~~~~~~~~

.. image:: images/placement_units.png
   :width: 600

The picture shows the placement with each unit in its own colour. You redraw
it with ``make unit-picture`` after a placement. The lanes of one column share
a colour, and the short column shares the first column's. Only six lanes keep
more than half of their cells in their own tile: the lowest one or two of each
column and the two lanes of the short column. The packer takes the middle of
the third column's channel, the reorder unit the lower half of the second and
third channels and the deskew control the middle of the first, so the lanes
higher up move west into the previous column's channel and north into the
strip above the bank. A lane's ``clk_rx`` registers stay within about
27 × 22 um, but for ten lanes none of them lie in the lane's own tile, and the
leaf buffers of the ``clk_rx`` tree are shared between lanes. The table gives
the routed figures of the layout of commit 2d4d917 by column. The spread is
the difference between the earliest and latest ``clk_rx`` arrival among a
lane's registers and memory clock pins at SS, against 70 ps for all the tree's
pins, memories included.

.. list-table::
   :header-rows: 1

   * - Column
     - Lanes
     - Lane cells in own tile
     - Tile cells of own lane
     - ``clk_rx`` registers in own tile
     - Register box, middle 90% (um)
     - Spread (ps)
   * - first
     - 0 to 5
     - 42% (9 to 81%)
     - 32%
     - 29%
     - 22 × 28
     - 49 to 58
   * - second
     - 6 to 11
     - 28% (11 to 70%)
     - 22%
     - 20%
     - 27 × 22
     - 52 to 65
   * - third
     - 12 to 17
     - 26% (8 to 73%)
     - 20%
     - 17%
     - 35 × 18
     - 50 to 62
   * - short
     - 18 and 19
     - 81% (70 to 92%)
     - 62%
     - 72%
     - 24 × 18
     - 48 to 50
   * - all
     - 0 to 19
     - 37%
     - 29%
     - 27%
     - 27 × 22
     - 48 to 65

Weighting the nets between each lane and its own memories in global placement
brings 64% of the lane cells into their tiles, but it costs 4% of global-route
wire length and 16 ps of ``clk_core`` slack at placement, so the flow does not
weight them. The run record Placement by unit gives the trial, and
``scripts/lane_report.tcl`` the figures of each lane.

Global placement holds every channel between facing memories to 90% of its
area, halos included, by a partial blockage over it (setting
``channel_place_density``), and the blockages go before legalization. The
placer's bins straddle a channel and the halos of its memories, so without
the caps it filled the channels' rows past its target density of 0.68 and
the repairs added 2 to 3 points on top, which took two of the block's
channels over the floorplan check's limit of 0.68. With them the block's
channels end at 0.662 at most after the repairs and the derivative's at
0.611 (runs 91 and 94, run record Starting utilization and channel density).

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Use
   * - M1, M2
     - along the rows
     - followpin rails
   * - M5
     - vertical
     - straps over the core and every macro, joined to the macros' M4 supply
       pins
   * - M6
     - horizontal
     - straps over the core and every macro
   * - M7
     - vertical
     - sparse straps joining M6 to M8
   * - M8
     - horizontal
     - straps, supply pins of the block
   * - M9
     - vertical
     - straps, supply pins of the block

M6 and M8 both run horizontally, so only M7 can join them. The M7 straps come
in VDD and VSS pairs every 10.8 um, the pitch of the M8 straps. Each strap is
0.544 um wide and blocks about 10 tracks of 0.064 um with its spacing, so a
pair takes about 20 of the 169 tracks in 10.8 um, 12% of the top signal
layer. With pairs every 21.6 um the static drop reached 5.7% at the deskew
memories. The M8 straps are 1.6 um wide every 10.8 um and the M9 straps
1.6 um wide every 10 um, and they carry no signals.

For static IR drop the sign-off command feeds each supply over the block's
pins on their highest layer, that is along every M9 strap, which stands for a
chip grid that meets each strap at short intervals. Each deskew macro draws
2 mW and each payload macro 4 mW, 96 mW in all, and the standard cells draw
what the sustained workload's activity gives. The limit is 3% of the supply on
each rail, measured from the M9 straps. The chip's own drop to the straps
comes on top, which the integration notes give as a condition.

Power
-----

The sign-off power check runs the sustained workload (``+test=workload``) in
the functional mode at TT and adds the memories' stated power, 2 mW a deskew
macro and 4 mW a payload macro (96 mW in all, as under Power grid), to what
each memory's own view gives. Release 2.0 must read 190 mW at most.

``scripts/power_breakdown.py`` sums the check's power of each instance by
group and by unit. You give it the check's output folder and the sign-off
configuration that the check ran, and ``--rst`` prints the tables below. It
fails on a missing file, a line it cannot read, an instance of the final DEF
missing from the check's list, and groups that do not add up to the check's
total within 0.005 mW. The bad copies of ``tests/power_bad/run.sh`` (a line
cut short, a missing column, a dropped memory, a missing report and a clock
root buffer under another name) must each make it fail.

Memories, flip-flops and clock gates are told apart by their cells. Clock-tree
buffers are the buffers that the clock-tree stage and the ECO place, which
carry flat names (``clkbuf_*``, ``clk_core_*``, ``clk_rx_*``, ``clk_reg_*``,
``clock_delay_*``, ``memory_clock_*`` and ``eco_gate_buffer*``). The script
checks that they are the very buffers that drive the nets that the DEF marks
as clock nets. Hold buffers are the ``hold*`` cells of hold repair.
Combinational cells are all other logic, the repair and port buffers included.

Release 1.2
~~~~~~~~~~~

The tables give the script's run on the release 1.2 database, sign-off power
check (``+test=workload``, mode ``func``, TT, 242.5 mW).

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Power (mW)
     - Share
   * - ``fakeregfile_32x46``, own view
     - 40
     - 97.40
     - 40.2%
   * - ``fakeregfile_128x64``, own view
     - 4
     - 20.41
     - 8.4%
   * - flip-flops
     - 12,744
     - 14.44
     - 6.0%
   * - combinational cells
     - 46,602
     - 4.61
     - 1.9%
   * - clock-tree buffers
     - 922
     - 8.72
     - 3.6%
   * - hold buffers
     - 5,619
     - 0.84
     - 0.3%
   * - clock gates
     - 56
     - 0.08
     - 0.0%
   * - fill, tap and decap cells
     - 56,521
     - 0.00
     - 0.0%
   * - ``fakeregfile_32x46``, stated
     - 40
     - 80.00
     - 33.0%
   * - ``fakeregfile_128x64``, stated
     - 4
     - 16.00
     - 6.6%
   * - total
     - 122,508
     - 242.49
     - 100%

A unit is the first instance below the top's generate scopes, so that the 20
copies of a lane unit count together. The memory column holds each memory's
own view and its stated power. Cells with flat names that synthesis did not
give are counted apart as added in layout. They are the clock trees
(8.72 mW), the hold buffers (0.84 mW), the repair and port buffers (1.00 mW)
and the spare cells.

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - Memories (mW)
     - Flip-flops (mW)
     - Other cells (mW)
     - Total (mW)
     - Share
   * - ``lane[*].u_deskew``
     - 20
     - 177.40
     - 1.91
     - 0.20
     - 179.50
     - 74.0%
   * - ``u_payload_store``
     - 1
     - 36.41
     - 0.06
     - 0.14
     - 36.61
     - 15.1%
   * - added in layout
     -
     - 0.00
     - 0.00
     - 10.55
     - 10.55
     - 4.4%
   * - ``lane[*].u_lane``
     - 20
     - 0.00
     - 4.09
     - 1.32
     - 5.41
     - 2.2%
   * - ``u_block_packer``
     - 1
     - 0.00
     - 2.84
     - 0.70
     - 3.54
     - 1.5%
   * - ``u_gmp_placer``
     - 1
     - 0.00
     - 1.83
     - 0.42
     - 2.25
     - 0.9%
   * - ``u_lane_reorder``
     - 1
     - 0.00
     - 1.00
     - 0.26
     - 1.27
     - 0.5%
   * - ``u_replacement_gen``
     - 1
     - 0.00
     - 0.88
     - 0.25
     - 1.13
     - 0.5%
   * - ``u_deskew_ctrl``
     - 1
     - 0.00
     - 1.04
     - 0.05
     - 1.09
     - 0.5%
   * - top level
     -
     - 0.00
     - 0.00
     - 0.35
     - 0.35
     - 0.1%
   * - ``u_gmp_engine``
     - 1
     - 0.00
     - 0.24
     - 0.01
     - 0.25
     - 0.1%
   * - ``u_reg_file``
     - 1
     - 0.00
     - 0.24
     - 0.00
     - 0.24
     - 0.1%
   * - ``u_rx_demux``
     - 1
     - 0.00
     - 0.23
     - 0.00
     - 0.23
     - 0.1%
   * - configuration receivers, event toggles and reset synchronizers (8 units)
     -
     - 0.00
     - 0.07
     - 0.00
     - 0.07
     - 0.0%
   * - total
     -
     - 213.81
     - 14.44
     - 14.24
     - 242.49
     - 100%

Memory clocks
~~~~~~~~~~~~~

The deskew memories take 177.4 mW, 73% of the block, and 80 mW of that is the
stated power, which the design cannot change. Of the 2.43 mW that each deskew
macro's own view gives, 2.30 mW is internal power and 0.13 mW leakage. The
view charges 1.345 pJ on every edge of ``rclk`` and ``wclk``, whether the port
is enabled or not, so each clock pin costs 2.69 pJ a cycle that it receives.
In release 1.2 the deskew macros' ``wclk`` was ``clk_rx`` itself, ungated,
while a stream writes one block every 8.25 cycles. Their ``rclk`` was the
lane's read-side gated clock, which also runs for the head registers and
reached each macro about 212 million times a second, while a lane reads one
entry every 12.8 ns (about 18 core cycles).

Release 2.0 gates both memory clocks of each lane in its memory wrapper. The
write gate passes ``clk_rx`` to the two ``wclk`` pins only in cycles where
the lane's write enable is high, and the read gate passes the lane's read
clock to the two ``rclk`` pins only in cycles where the read enable
(``issue``) is high. Either gate runs in every cycle while ``scan_en`` is
high. Clocking gives how the gates hang on the trees, and Test how they are
observed.

.. list-table::
   :header-rows: 1

   * - Each deskew macro
     - Release 1.2
     - Release 2.0
   * - ``wclk``
     - 1.345 pJ × 2 × 644.53 MHz = 1.734 mW
     - 1.734 mW / 8.25 = 0.210 mW
   * - ``rclk``
     - 2.69 pJ × 212 MHz = 0.571 mW
     - 2.69 pJ × 78.1 MHz = 0.210 mW
   * - both clocks
     - 2.305 mW
     - 0.420 mW

The 212 MHz is the rate that the release 1.2 view implies, 2.305 mW of
internal power less the 1.734 mW of ``wclk``, over 2.69 pJ. The read rate in
release 2.0 is the lane's block rate, 1.41 GHz over 18.05 core cycles, the same
78.1 MHz as the write rate of 644.53 MHz over 8.25. The two ports then take
0.42 mW a macro, and 0.84 mW a lane, of which the write side is 0.42 mW.
Over the 40 deskew macros the write gates save 40 × 1.524 = 61.0 mW and the
read gates 40 × 0.361 = 14.4 mW, since the read rate falls by a factor of
2.7. The deskew views fall from 97.4 mW to about 22.0 mW with their leakage,
and the block from 242.5 mW to about 167 mW before the 40 gates and their
observation flops are counted, 23 mW inside the goal.

``scripts/memory_clock_rates.py`` measures the rates in the power check's own
workload, from the transition rates of the gates' clock pins in its activity
file, and takes the view's energy an edge as the memories' internal power
over the edges that reach them. On the release 2.0 database (run 41) each write
gate passes 70.0 of the 644.6 million ``clk_rx`` cycles a second, and each
read gate 70.0 of the 210.9 million cycles of its lane's read clock, at
1.358 pJ an edge. That saves 1.560 mW a macro at the write clock and
0.383 mW at the read clock, 62.4 and 15.3 mW over the 40 macros.

The workload writes and reads one block in 9.2 ``clk_rx`` cycles a lane on
average over the whole run, its start included, against one in 8.25 at the
line rate. Its block rate is 70.0 million a second a lane, and the line
rate's is 78.1 million, 11.6% more. For the power at the line rate, you scale
each rate that follows the blocks by 9.2 / 8.25, keep each free-running
clock as it is, and charge 1.358 pJ on each of the two edges of a cycle:

* ``clk_rx`` at the write gates' input runs free and stays at 644.6 MHz.
* A write gate passes one cycle for each block written and a read gate one
  for each block read (``issue``), so both rise to 78.1 MHz.
* The lane's read clock at the read gates' input pulses three times a block
  (for the issue, the read in flight and the pop, 210.9 over 70.0 million in
  the workload), so it rises with the blocks too, to 235.3 MHz.

.. list-table::
   :header-rows: 1

   * - Rate or power
     - Workload
     - Line rate
   * - blocks a lane (million a second)
     - 70.0
     - 78.1
   * - ``clk_rx`` at the write gates (MHz)
     - 644.6
     - 644.6
   * - write gates' output (MHz)
     - 70.0
     - 78.1
   * - lane's read clock at the read gates (MHz)
     - 210.9
     - 235.3
   * - read gates' output (MHz)
     - 70.0
     - 78.1
   * - 40 deskew macros at their clock pins (mW)
     - 15.21
     - 16.97
   * - saved by the write gates (mW)
     - 62.4
     - 61.5
   * - saved by the read gates (mW)
     - 15.3
     - 17.1
   * - payload memories' write clock (MHz)
     - 429.5
     - 479.1
   * - block, power check (mW)
     - 165.66
     - 168.0, at most 171.3

Each deskew macro takes 2 × 1.358 pJ × (78.1 + 78.1) MHz = 0.424 mW at its
clock pins at the line rate, against 0.380 mW in the workload, which adds
1.76 mW over the 40. The write gates save 61.5 mW, a little less than
measured, since ``clk_rx`` stays as it is while more of its cycles pass. The
read gates save 17.1 mW, more than measured, because the read clock that
they stop grows with the blocks as well, so the two together save 78.6 mW
against 77.7 mW. The payload memories' write clock is gated by the words
that arrive, so it follows the blocks too. At the payload view's own
1.348 pJ an edge (its internal power over the edges of both its clocks)
that adds 0.54 mW, while the read clock is the free ``clk_core``.

The block then reads 165.66 + 1.76 + 0.54 = 168.0 mW at the line rate. The
stated memory power and the leakage do not depend on the rate, and most of
the 28.8 mW of dynamic power in the standard cells is spent in the clock
trees and at the flip-flops' clock pins, largely on free-running clocks. If
all of it followed the blocks, it would add 3.3 mW at most, so the block
stays at or below 171.3 mW at the line rate, 18.7 mW inside the goal.

The write gate changes no write. Its enable is ``write_enable`` of the lane
(``block_valid && am_lock``), the net that drives ``wen_in`` of both
memories. The gate's latch is open while ``clk_rx`` is low and closes at the
rising edge, so at each rising edge the gate holds the value that
``write_enable`` has at that edge, which is the value that the memories
sample at ``wen_in``. The model writes on a rising ``wclk`` edge only when
``wen_in`` is high. The gate therefore passes exactly the edges at which the
memories write, and stops only edges at which release 1.2's memories did
nothing. When the enable rises after edge N-1, it is high through the low
phase before edge N, so the gate passes edge N and the memories take the
first block on edge N, as in release 1.2. The write pointer stays on the
ungated ``clk_rx`` and advances on the same edge. The enable must settle
before the rising edge at the gate, which the timer checks as a clock-gating
setup. The gate hangs above the write registers' leaf, so that the memory
clock stays a little ahead of the registers' clock, and Clocking covers hold at
the write pins.

The read gate changes no read data. The model reads on a rising ``rclk``
edge only when ``ren_in`` is high and holds ``rdata_out`` otherwise, and
``ren_in`` is ``issue``, the read gate's enable. ``issue`` is also one of the
terms of the read side's own gate enable, so the lane's read clock pulses in
every cycle where the read gate is enabled, and every read of release 1.2
still reaches the memories. Their outputs therefore show the same data in
every cycle as in release 1.2.

Standard cells
~~~~~~~~~~~~~~

The standard cells take about 29 mW in release 2.0, and were read for a cause
that a local change could remove. Flip-flops take 14.5 mW, almost all of it
internal power at the clock pin, which a flip-flop pays on every edge whether
it loads or not: 2.4 to 2.6 uW a flip-flop in the placer and the replacement
generator on ``clk_core``, 1.0 uW in the lanes on ``clk_rx`` and 0.3 uW in the
register file on ``clk_reg``. The largest share is the 4,060 flip-flops of
the 20 PCS lanes (4.1 mW), which run on the free ``clk_rx`` and many of which
load only once a block. Gating them would take clock gates inferred in
synthesis, a hundred or more gated branches on the ``clk_rx`` tree, whose
skew at SS is already 56.9 ps against 60 ps, and new hold repair at the
client inputs, for less than 4 mW. Release 2.0 does not take it, and lists it
as open. The clock trees take 8.7 mW: 6.2 mW in the 657 tree buffers, 1.8 mW
in the 317 delay buffers that bring the gated subtrees, the roots and the
observation flops to their targets, and 0.2 mW in the 88 memory clock
buffers. The 380 ps insertion delay that the port budgets rest on sets most
of it, and the layout cannot remove it without giving up those budgets.

Release 2.0
~~~~~~~~~~~

The table gives the script's run on the release 2.0 database, sign-off power
check of the record run (run 41), which the release run (run 42) repeats.

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.2 (mW)
     - Release 2.0 (mW)
   * - ``fakeregfile_32x46``, own view
     - 97.40
     - 20.41
   * - ``fakeregfile_128x64``, own view
     - 20.41
     - 20.42
   * - flip-flops
     - 14.44
     - 14.46
   * - combinational cells
     - 4.61
     - 4.63
   * - clock-tree buffers
     - 8.72
     - 8.70
   * - hold buffers
     - 0.84
     - 0.88
   * - clock gates
     - 0.08
     - 0.15
   * - stated memory power
     - 96.00
     - 96.00
   * - total (``power_mw``)
     - 242.49
     - 165.66

The deskew views fall by 77.0 mW, which the memory clock rates account for
(62.4 and 15.3 mW at the write and read clocks). The 40 memory gates and
their 40 observation flops add 0.07 mW, and the 88 memory clock buffers and
the observation flops' delay buffers are inside the clock-tree figure, which
the new trees leave as it was. By unit, ``lane[*].u_deskew`` falls from
179.50 to 102.60 mW, of which 100.41 mW is its memories, 80 mW of it
stated.

North-south derivative
----------------------

The derivative ``gmp_mapper_ns`` is the same RTL, testbench, modes and
constraints as ``gmp_mapper``, laid out anew for a transponder that places
the mapper between a SerDes quad to its south and the OTU4 framer to its
north. The data still flows along the long side, now from south to north.
Both levels are built from one commit, and one floorplan script builds both
from each level's settings.

Outline
~~~~~~~

The core is the block's frozen core turned on its side: 117.180 um wide
(2,170 sites) and 176.040 um tall (652 rows), with the block's 2.16 um
margins. The die is 121.50 × 180.36 um, 21,913.7 um², within the block's
limit of 21,921 um², and the starting utilization of the release 2.0
synthesis is 62.19%.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Derivation
   * - tile
     - 36.784 × 16.8 um
     - the block's tile: 6.08 + 24.624 + 6.08 um
   * - tiles a column
     - 7
     - up to 10 fit in (176.04 - 4.32 - 2 × 1.08) um, and 7 leave the band
       for the store
   * - bank
     - 110.352 × 117.6 um
     - three abutting columns of 7, 7 and 6 tiles, flush with the west core
       edge above a 4.32 um input strip
   * - strip east of the bank
     - 6.83 um
     - 117.18 - 110.352
   * - band north of the bank
     - 51.936 um
     - 176.04 - 4.32 - 1.08 - 117.6 - 1.08, less 0.024 um where the bank's
       base is snapped to the 0.048 um track grid
   * - least band
     - 43.32 um
     - store 33.6 + halos 2 × 1.08 + mouths 2 × 2.16 + output strip 3.24

Bank and core side
~~~~~~~~~~~~~~~~~~

The memories keep their orientations, so a lane tile is the block's: two
32x46 macros facing across a 24.624 um channel, the west one mirrored. The
tiles stack in three columns, with lane k in column k / 7 and row k mod 7
from the south, which keeps the lanes in the order of their ``rx_data``
pins along the south edge. The columns abut, since no column has room for a
reorder channel beside it, and the free tile slot at the north end of the
third column takes core logic.

The first reorder stage, the payload store and the rest of the core side
stand in the band north of the bank. The store's four 128x64 macros stand in
one row as two facing pairs, one for each bank of the store, the west macro
of each pair mirrored so that both face the pair's 8.64 um channel, with each
pin column halfway between two M5 tracks as in the block. The output
registers sit in a 3.24 um strip along the north edge, and the register
file in the north-west under the ``reg_*`` pins. ``deskew_ctrl`` stands in
the strip east of the bank at mid-height, where it is no farther from any
tile than in the block.

The core side is every cell outside the lanes less ``deskew_ctrl``, 3,591.9
um² after the scan swap. The band less the store's macros with their halos
holds 4,581.1 um², and the free slot 618.0 um².

.. list-table::
   :header-rows: 1

   * - Room
     - Area
     - Core-side density
   * - band alone
     - 4,581.1 um²
     - 0.784
   * - band and free slot
     - 5,199.1 um²
     - 0.691
   * - band and free slot, ``deskew_ctrl`` included (3,980.1 um²)
     - 5,199.1 um²
     - 0.766

Only the second arrangement stays under the 0.70 that the floorplan allows
any unit outside the tiles. The floorplan script measures the core side in
these regions and stops above 0.70, and it stops on a band under 43.32 um.
The block's own measure, over all room outside the tiles and the store,
reads 0.557 here and cannot see a band that is too small.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - south
     - ``rx_data[159:0]`` and ``rst_rx_n``, ``clk_rx`` at mid width,
       ``clk_core`` and ``rst_core_n`` at the west end
   * - north
     - every ``pay_*`` port
   * - west
     - every ``reg_*`` port, ``clk_reg`` and ``rst_reg_n``, at y = 128.4 um
       or more, north of the bank
   * - east
     - ``scan_en``, ``test_mode``, ``scan_in[15:0]`` and ``scan_out[15:0]``,
       within the bank's height, facing the strip

A pin that faces the back of a memory has no cells behind it, and its wire
must climb over the memory's obstruction, so no pin stands along a memory
edge. The 85 west pins take 52 um of edge at an average pitch of 0.61 um.
The scan chains are cut into strips along the east edge, by y, and each
strip's chain runs along its rows.

Clocks
~~~~~~

``clk_core`` enters at the south-west corner as in the block. Its trunk runs
through a buffer in the first column's tile channel to the middle of the
die, which lies in the second column's channel, and splits to four taps in
the channels of the first and third columns and in the band. Its Manhattan
length from the pin to the middle is the block's, 144.6 um, so the block's
trunk buffers and 380 ps insertion delay carry over. ``clk_rx`` enters at
the middle of the south edge, under the bank, and ``clk_reg`` on the west
edge in the north. The deskew memory gates, observation flops, tree levels
and delay rules of release 2.0 stay as they are.

The repairs after the tree stage lengthen the derivative's trees, so their
roots are matched again after them, 8 ps below the target. Routing moves the
means at the port registers by up to 22 ps either way against the tree
stage's estimate, and the trim after routing can slow a tree by sizing its
root buffer down but no size speeds up a late one. The ``clk_core`` root
buffer stands at the end of a 112 um line by the west edge, where the
legalizer can move it several um, so a tree that legalization leaves late is
matched again with each trial place legalized before it is timed.


Figures
~~~~~~~

The derivative's final layout is run 94 of the run record Starting
utilization and channel density, and its sign-off figures are those of the
record run 95 in the README. At its first placement (run record North-south
derivative), each bank-to-reorder path group on ``clk_core`` met timing with
slack to spare, none worse than the block's same group by more than 0.2 ps
(deskew read data +216.8 ps, read controls +83.4 ps, lane status +97.4 ps),
so the reorder stage stays where the RTL puts it. The hold cells take 5.61%
of the cell area and ``clk_rx`` skew at SS is 42.3 ps, against 5.22% and
58.9 ps on the block. Both levels' repairs after the tree stage mend misses
only once their hold cells come within 0.6% of a 5.4% budget, and the ECO
then pads the ends of input ports' paths under 14 ps at FF in any mode and
every other end under 6 ps, one buffer each. The derivative's worst hold is
+6.0 ps at FF in the project's timer, against +6.4 ps on the block, and the
sign-off command reads +5.3 ps, on a scan chain link at FF. Its record run
(run 95) read 164.22 mW, setup +67.5 ps and an IR drop of 1.99% on VDD and
1.78% on VSS.

Flow
----

Synthesis is followed by the layout stages (floorplan, power grid, scan swap,
placement, scan stitching, clock tree, routing, ECO and finishing), each saving
a database that the next one reads. The stages are judged at placement and
global route before detailed routing starts. Flip-flops and clock buffers are
LVT. Logic starts on LVT and RVT, and SLVT is given only to cells on paths
that need it, at most 35% of the cells. Hold is met at SS, TT and FF in every
mode with hold buffers of at most 6% of the standard-cell area.

Test
----

Every flip-flop but those of the reset synchronizers is a scan flip-flop. A
script swaps the flip-flops for ``SDFH`` cells after the floorplan and
stitches 16 chains by location after the first global placement. No chain
crosses a clock domain. Each domain gets chains in proportion to its
flip-flop count, at least one, and every chain is within 10% of the mean
length of its domain's chains. No chain ends on the first stage of a
synchronizer. The spare flip-flops of the engineering-change clusters are
scan cells too, but stand outside every chain. The shares are fixed with the ports: ``scan_in[5:0]`` and
``scan_out[5:0]`` serve the ``clk_rx`` chains, ``[14:6]`` the ``clk_core``
chains and ``[15]`` the ``clk_reg`` chain, and within a domain the ports go to
the chains from west to east. In functional mode each scan port is timed on
its chain's clock at 40% of that clock's period, so that no chain starts or
ends in a crossing.

The clock gates are ``ICGx2_ASAP7_75t_L`` cells behind the ``clock_gate``
wrapper, the memory gates sized up to ``ICGx8DC_ASAP7_75t_L`` in layout, with
their test enable on ``scan_en``, so that shift clocks every flip-flop and
every memory clock pin and capture tests the enables.

The 40 memory gates (20 lanes, two gates each) drive no flip-flop of the
design, so each drives one observation flop in the memory wrapper
(``write_pulse_seen`` and ``read_pulse_seen``). The flop loads its own
inverted output on every pulse that its gate passes and is read by nothing
else. After a capture pulse the flop has toggled if and only if the gate's
enable was high, so the tester sees each memory gate's enable through its
flop. The flops have no reset, since only the change across a capture matters.
The 20 ``write_pulse_seen`` flops are clocked from ``clk_rx`` and join the
``clk_rx`` chains, and the 20 ``read_pulse_seen`` flops are clocked from
``clk_core`` and join the ``clk_core`` chains.

In ``test_mode`` the reset synchronizers pass the raw reset ports. The scan
ports (``scan_en``, ``test_mode``, ``scan_in[15:0]`` and ``scan_out[15:0]``)
are declared in the RTL with ``scan_out`` tied low, and the sign-off
configuration lists them as inserted. Shift runs at 200 MHz and capture at
100 MHz.

Engineering changes
-------------------

The layout holds spare cells, so that a functional fix can be made in the
metal layers alone once the base layers are committed. The spares stand in
clusters of one fixed mix, which covers what a small fix needs:

.. list-table::
   :header-rows: 1

   * - Type
     - Cell
     - In each cluster
   * - inverter, small and large
     - ``INVx1``, ``INVx4``
     - one each
   * - buffer, small and large
     - ``BUFx2``, ``BUFx4``
     - one each
   * - NAND2, NOR2
     - ``NAND2x1``, ``NOR2x1``
     - one each
   * - AOI22, OAI22, XOR2
     - ``AOI22x1``, ``OAI22x1``, ``XOR2x1``
     - one each
   * - 2:1 multiplexer
     - ``AO22x1`` with the small inverter on the select
     - one
   * - scan flip-flop
     - ``SDFHx1`` (LVT), the design's own kind
     - two
   * - tie-low, tie-high
     - ``TIELOx1``, ``TIEHIx1``
     - one each

The kit has no 2:1 multiplexer cell, so ``AO22x1`` stands in for one. Logic
spares are RVT. Each cluster also has a tie-low cell of its own that holds
every spare input of the cluster low, flip-flop clocks included. Every spare
output is left open. A cluster takes two rows and 4.3 um of width.

The clusters stand on a grid of 20 um pitch over the core, and of 12 um over
the box of the densest ``clk_core`` logic. That box holds the middle 90% of
the placed cells of the packer, the placer and the GMP engine in each
direction, and so also takes in the east output registers. Each cluster is
put at the nearest free place within 14 um of its grid point, outside every
memory halo, outside a band of 3.24 um in front of each memory's pin edge,
outside the channel mouths and the east output strip, and off the tap cells.
Grid points with no such place (inside the memories) get no cluster. How many
grid points find no room turns on where the box's edges fall against the
grid: within 10 um the block had 61 clusters on release 2.3's placement and
56 on one whose box lay 0.8 um away, and the derivative 59, each under the
spare check's 60, so both levels search 14 um (run record Starting
utilization and channel density).

All spares carry the name prefix ``spare_`` (``spare_NN_TYPE`` for cluster
NN, and ``spare_NN_tie`` with net ``spare_NN_tie_net`` for its tie cell).
They are put in by the placement stage after global placement and before the
scan stitch, with a fixed placement status, so that no later stage moves
them. The logic spares and the tie nets are marked dont_touch. The spare
flip-flops are not, because the clock tree builder stops at a flip-flop that
is marked dont_touch. Their fixed status and the spare check hold them
instead. The scan stitch, the removal of unloaded tie cells, the floorplan
check and the scan shift check pass over the prefix, and each reports how
many spares it passed over. A spare flip-flop on a chain, on ``scan_en`` or
on a clock net fails both scan checks.

The spare check (``make check-spares``) holds the spares on the final
database as limits. It compares each spare with the record that placement
writes, and fails on a missing, moved or changed spare, an input off its
cluster's tie net, a loaded output, a spare flip-flop on a chain or clock, a
spare in a memory halo or pin field, and a distance above the limit. Its
planted faults (``make check-spares-faults``) must each fail it. A cell in a
corner of the core can lie up to 28.8 um from the nearest cluster, because
clusters near the edges give way to the output strip and the memories, so
the limit over all cells is 30 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.1
     - Left after revision 0x02
   * - clusters
     - at least 60
     - 61
     - 60 whole
   * - spare cells, the clusters' own tie cells included
     - 15 a cluster
     - 915
     - 908
   * - largest distance from a standard cell to the nearest spare of each type
     - 30 um
     - 26.1 um
     - 26.1 um
   * - the same for cells of the packer, placer and GMP engine
     - 20 um
     - 18.5 um
     - 18.5 um

The limits hold over the spares as placed. A change's record names the
spares that it takes, and the spare check judges those against the record
and reports the figures left beside the limits.

A fix that needs a flip-flop takes a spare one and clocks it from the tree
of its domain. The clock pin is taken off the tie net and joined to the
nearest leaf net of that clock's tree (the output of a leaf buffer, or of a
clock gate where the new register is gated). The fix's own sign-off run then
holds skew and hold at the new sink, with spare buffers as hold delay. The
new flip-flop stays off the scan chains, with ``SE`` and ``SI`` on the tie
net, unless the fix also reroutes a chain through it, and the scan shift
check then holds the new chain.

The revision field of the ``ID`` register (bits 7 to 0) comes from one tie
cell a bit, behind the ``tie_cell`` wrapper in the register file, so that a
metal-only change can set any revision by rewiring. To change a bit, its load
is moved from its own tie cell to one of the other value, either another
revision bit's tie cell or a spare one nearby. The cells are kept through
synthesis and marked dont_touch in layout, and the spare check holds all
eight with their values. Release 1.1 keeps the revision at 0x01, so ``ID``
reads 0x474D5001 as before. Release 1.2 set revision 0x02 by the metal-only
change below.

From release 2.0 the RTL itself is revision 0x02. It holds ``ALIGN_LOST`` in
bit 2 of ``CORE_STATUS`` and ties the revision bits to 0x02, so ``ID`` reads
0x474D5002. The revision field names the register map, and release 2.0 keeps
the register map of revision 0x02, so its ``ID`` stays that of release 1.2.
The chip's own identification tells the two layouts apart.

Revision 0x02
~~~~~~~~~~~~~

Revision 0x02 adds ``ALIGN_LOST``, bit 2 of ``CORE_STATUS`` (see the
interface's register map for its behaviour). Release 1.2 made it as a
metal-only change on the release 1.1 layout, which this section records.
Release 2.0 builds revision 0x02 from the RTL in a new layout, where the
register and its read logic are synthesized like any other and no spare is
taken.

In release 1.2 the base layers, placement, pins, clock tree and every shape
from V5 up were those of release 1.1, which the build made first and left
unchanged. The change was a record of connections, each given by instance and
pin, which the build applied to a copy of the base. The RTL, bench and model
changes were patches beside the record, applied to copies in the build folder.

The function needs the read strobe of ``CORE_STATUS``, one register and an OR
into the read data. The synthesized base of release 1.1 already had the
inverted read accept and a decode of "address is not 0x0014", so the strobe
took one NOR2. The register's next state is
``!reset && (loss || (bit && !strobe))``, which maps onto an AOI22
and an OAI22 with paired inputs, and the read data took an AO22. With the two
inverters that give the bit and the strobe's inverse, that is six gates and
one flip-flop. The budget was set at nine cells from one cluster, the other
two for hold delay at the new register. The change took seven cells of cluster
27, the cluster nearest the register file's read logic, so 60 clusters stayed
whole, every logic type kept 60 spares and the flip-flops kept 121.

.. list-table::
   :header-rows: 1

   * - Spare
     - Role
     - Inputs
   * - ``spare_27_nor2``
     - read strobe of ``CORE_STATUS``
     - inverted read accept (output of ``u_reg_file._3480_``), address not
       0x0014 (output of ``u_reg_file._2655_``)
   * - ``spare_27_inv_small``
     - strobe, inverted
     - the strobe
   * - ``spare_27_flop_a``
     - the ``ALIGN_LOST`` register
     - next state, clock leaf ``clknet_leaf_6_clk_reg_root_net_free_net``,
       ``scan_en`` and the chain
   * - ``spare_27_inv_large``
     - register value
     - the register's ``QN``
   * - ``spare_27_aoi22``
     - set or hold, inverted
     - loss event (output of ``u_reg_file._3019_``) on both A pins, the
       register value and the inverted strobe
   * - ``spare_27_oai22``
     - next state, cleared in reset
     - the active-high management reset (``rebuffer2670``) and the set or
       hold term, each on both pins of a pair
   * - ``spare_27_mux2``
     - read data bit 2
     - strobe and register value, and the old next state of
       ``reg_rdata[2]`` (output of ``u_reg_file._4268_``) on both B pins

Each tap is the net that carries the term in the base. The read accept already
holds the request, the acknowledge and the reset. The address term is the
decoder's own output for 0x0014, which selects ``ALIGNED`` and ``CSF`` in the
base. The loss event is the output of the ``ALIGN_LOSS`` counter's event
register, after the inverter that feeds the counter, so the bit sees every
event that the counter counts. The reset tap is a copy of the register file's
own reset, the same that clears the counters, taken from a three-load inverter
near the cluster. The read data term is the complete next state of
``reg_rdata[2]``, so every other register's bit 2 reads as before. Each tapped
net kept all its loads.

The new register was clocked from the free management tree, as the
``ALIGN_LOSS`` counter is, on the leaf net of its scan neighbours. It joined
the ``clk_reg`` chain (``scan_in[15]``) between ``count[3][4]`` and
``count[3][3]``, so that chain grew from 796 to 797 flip-flops and its
output was inverted once more. Its ``SE`` was on the ``scan_en`` net of
``count[3][4]``.

The revision was set by moving the loads of bits 0 and 1 to each other's tie
cell: bit 0's load went to the tie-low cell of bit 1, and bit 1's load to the
tie-high cell of bit 0. No spare tie cell was taken.

The nets were routed in a scratch session from the base's DEF. Every net that
the change left alone was made special there, with its wires and vias as
special shapes, and the 18 changed nets were routed on M2 to M5 around them.
Their routing was then spliced into the base's DEF, so every other net kept
its base routing exactly. Only the masks up to M5 changed.
Hold at the new register and at the rewired chain inputs was met without
delay cells (19.3 ps at FF in the project's timer), so the two cells kept for
hold delay were not taken.

Verification
------------

The specification and a reference model come before the RTL. The reference
model takes a client block stream and a request pattern and gives the frame
words, the JC bytes and the register values. It is compared with the RTL over
whole frames at Cm = 940 and 941. The self-checking top-level testbench is
written from this specification, not from the RTL, and not by the RTL's
author. It has a watchdog, and its runs take under 40 s together, because the
netlist runs and the mutants repeat them. Each run programs a short marker
interval. The sign-off command repeats every run on the synthesized and
routed netlists and measures coverage and mutants from the same runs.

.. list-table::
   :header-rows: 1

   * - Run
     - What it drives and checks
   * - ``+test=workload``
     - client at +100 ppm with skew, framer at its nominal rate, a window of
       at least 40 frames and two marker intervals with the marker groups
       checked in order. It prints ``FIGURE client_gbps`` and
       ``FIGURE request_latency`` and gives the activity for power.
   * - ``+test=slow_client``
     - client at -100 ppm, where the store drains and Cm is 940 more often
   * - ``+test=skew``
     - 180 ns of skew in random lane order, lanes that gain marker lock one
       group apart, a marker dropped past the allowance
   * - ``+test=lock``
     - slips, loss of block lock and of marker lock, a round with markers on
       some lanes only, recovery and ``ALIGN_LOSS``, and marker-shaped blocks
       of no lane in place of markers while a stream searches, where a
       candidate's next marker should be and while it is in marker lock
   * - ``+test=bip``
     - BIP errors on chosen streams, counters, a read that meets an event,
       saturation
   * - ``+test=registers``
     - every register and address, back-to-back reads of one clear-on-read
       address, ``AM_INTERVAL`` below 64, configuration latency,
       ``FORCE_REPLACEMENT`` set and cleared at once after quiet spells, and
       an idle spell with the store primed, in which the gated clocks stop
   * - ``+test=resets``
     - each reset alone in mid-traffic and all together at 32 ns, from a
       random start state, in each cycle of a configuration transfer, an access
       in the first cycle after each reset, a core reset with the write
       pointer past the store depth, a client reset after a completed write of
       ``AM_INTERVAL`` = 512, a management reset while 512 is in use, an even
       and an odd number of writes before each release, a client reset with
       BIP events pending, and a client reset after which every lane starts a
       block at the first bit taken, with block lock held to the 64th block
   * - ``+test=replacement``
     - ``FORCE_REPLACEMENT``, the mapped rate over 40 frames, ``pay_csf``,
       overhead bytes left at zero, priming with Cm = 0
   * - ``+test=transfer``
     - resets in each cycle of a configuration transfer between clocks,
       configuration that survives a reset of either side alone, and 100
       cycles of ``FORCE_REPLACEMENT`` set for 200 to 400 ns and cleared until
       the client is mapped again, with no store error or loss of alignment
   * - ``+test=store``
     - store overflow and underflow with the priming that follows,
       ``STORE_ERRORS``, and ``clk_core`` slowed to 5 ns while aligned, once
       with each stream as the earliest lane, until that stream's deskew store
       overflows and ends the alignment
   * - ``+test=streams``
     - each stream in turn loses block lock alone and comes back as the
       latest lane while a neighbour keeps lock with 15 invalid headers,
       among marker-shaped blocks of no lane
   * - ``+test=align_lost``
     - revision 0x02 only: ``ID``, no set over a quiet time, set by a loss
       and cleared by a read, the management reset, and a loss that meets
       the read on one edge, forced by stopping ``clk_reg`` while the loss
       waits at the synchronizer

In revision 0x02 every run holds bit 2 of ``CORE_STATUS`` exactly, from a
shadow of the bit that the losses the bench causes set and each read
clears.

The unit benches (``make units``) test the units apart. The front chain's
bench runs at P = 2 and at P = 1 under five skew profiles: the two sets of
lane skews of the pacing measurements (the second with the client at
-100 ppm), zero skew, and two drawn at random up to 180 ns. Under each profile
it ends 40 client parts by ``FORCE_REPLACEMENT`` set for 300 to 500 ns, 40 by
a bit error in one lane's marker and 60 to 400 by a client reset of 32 to 72
ns, and the last profile adds 10 realignments on request. The account of a
span, from one client part's marker group to the next, is the blocks that the
packer accepts less the blocks that the client sent between the two groups,
with the difference between the own pace and the client's rate taken out over
the cycles in which the replacement keeps its own pace. The mean account of a
run must stay within 0.5 block a switch, and within 2 blocks for resets. At
zero skew the accounts of single resets have a standard deviation of about 9
blocks, so that run takes 400 resets. With the lanes spread evenly over one
block, the bench also sets ``FORCE_REPLACEMENT`` 20 times for 20,000 cycles.
From cycle 5,000 on, the replacement's rate must be within 0.02% of its own
pace, and the mean account of these spans within 2 blocks. Six mutants of the
replacement generator must each make the bench fail: offering blocks whatever
the balance, a balance that never takes off the client's blocks, arrivals
counted only while the client is mapped, two blocks in successive cycles at
P = 1, no dither after a relock, and no own pace in a long forced replacement.
A deskew lane that counts a reset's return of its write pointer as arrivals
cannot be seen at the chain's ports, because the replacement keeps its own
pace while a stream is out of marker lock. The deskew lane's bench checks that
the arrival pulses count every block written and none at a reset.

The lane deskew protocol and the Cm hand-off are model-checked in Murphi
before their RTL is written. You run both with ``make model``, which CI does
not run.

* ``models/deskew.m`` holds two lanes with stores of four entries, an
  allowance and a marker interval scaled to match, pointer synchronizers of
  fixed depth, resets of either side, lock gains and losses. It checks that
  alignment never mixes groups, that no entry is lost, repeated or read out
  of order while aligned, that the pointers agree after every reset, and
  that the search always ends.
* ``models/cm_handoff.m`` holds the engine and the placer pipeline cycle by
  cycle with all their stage registers, a frame cut down to a few payload
  words and an arbitrary request pattern. It checks that every payload word
  of a frame uses the Cm announced for it, that the constants change on the
  beat of payload word 1 and that every request is answered exactly five
  cycles later.

Both models leave out the data bits of blocks and words, since only their
order and count matter to the protocols, and they stand for the full sizes by
the smallest ones at which requests collide. Both pass, and each fails on
a broken variant, as ``models/README.rst`` records with what the reduction
leaves out.

The project's own scripts cover what the sign-off command does not measure.

.. list-table::
   :header-rows: 1

   * - Script
     - Checks
   * - scan shift simulation
     - a pattern through every chain
   * - four-state simulation
     - no control output unknown after reset
   * - hold at TT
     - worst hold slack and hold-buffer area per mode and corner, with SS and
       FF from the sign-off run
   * - clock tree report
     - insertion delay and skew per mode and corner, tree means
   * - cell mix
     - SLVT share of cells, hold-buffer share of standard-cell area
   * - floorplan check (CI)
     - utilization, keep-outs, pin sides, macro orientation, chains, routing
       layers
   * - power breakdown
     - power by group and unit from the sign-off power check, adding up to
       its total

The block is flat, so no timing across a hierarchy is needed.

The sign-off command's benches see the ports alone and take the RTL's own
synchronizers, so two additions to the bench run in the simulator beside
them. The gate check (``tb/gate_checks.sv``) is bound to every
``clock_gate`` and fails a run when a gated clock pulses in the idle spell of
``+test=registers``. The late-resolving synchronizer
(``tb/models/sync_cell_late.sv``) stands in for ``sync_cell`` and lets each
first-stage bit whose input changed resolve one cycle late at random, as a
metastable flop can, so a configuration receiver that loads before its data
has settled shows at the ports. Every run passes with either addition.

Decisions
---------

* The lane number is stored with each block in the deskew entry. The core
  reads it from the head together with the marker it belongs to, so it needs
  no crossing of its own and can never pair a marker with a stale number
  after a relock.
* The reader detects overrun, and the write side has no full check. A full
  check would need the read pointer crossed back to ``clk_rx`` and restarted
  after each reset, and an overrun has lost data either way. The core flushes
  and realigns.
* A waiting marker is dropped once more than 20 newer blocks are behind it,
  and alignment ends unless all twenty markers of a group come in one round.
  Without these a lane that gained lock one group early would align a whole
  group out.
* Cm is 940 or 941, chosen by the fill against a threshold of 128. Both
  values bracket the client at every clock, so the loop needs no wider
  range, and each change in normal operation uses the single-step JC
  encoding. After a reset and after a store error the store primes with
  Cm = 0, so no stale data is sent.
* The replacement signal carries no alignment markers, because ITU-T G.709
  clause 17.7.5 defines it as a continuous stream of local fault ordered
  sets. The client comes back with the marker group of its first round, so
  the far end starts its own alignment on a whole group.
* ΣC8D counts the bytes of the mapped stream where they enter the packer,
  against 16 · Cm bytes sent. The replacement and the client therefore count
  alike, and no remainder is lost between frames.
* The request pipeline has five stages, one inside the bound of 6, so that
  the store read keeps a whole cycle for its 218 ps clock-to-out and the
  bank steering.
* The configuration sender resends after its own reset and after the
  receiving domain's in-reset flag falls, since a receiver that leaves reset
  after a completed transfer sees the valid level low.
* Port delays count from the mean clock arrival at the mapper's port
  registers at each corner, which stands for the neighbour's matched tree.
