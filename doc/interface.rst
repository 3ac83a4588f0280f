GMP mapper interface
====================

The GMP mapper takes one 100GBASE-R client on four 40-bit SerDes lanes and
gives the OTU4 framer the OPU4 payload area of each ODU4 frame, with the
client mapped by the generic mapping procedure (GMP) of ITU-T G.709, Annex D.
This document gives what you see at the ports and in the registers. The
sizing parameter ``PAYLOAD_WORDS`` (P) is 2 in this release, and the port
widths below are given for P = 2.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk_rx``
     - in
     - 1
     - 
     - SerDes recovered clock, 644.53125 MHz ±100 ppm
   * - ``rst_rx_n``
     - in
     - 1
     - async
     - client domain reset, active low
   * - ``rx_data``
     - in
     - 160
     - ``clk_rx``
     - SerDes lane k in bits 40k+39 to 40k, bit 40k received first
   * - ``clk_core``
     - in
     - 1
     - 
     - core clock, 1.41 GHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``pay_req``
     - in
     - P
     - ``clk_core``
     - framer's request for payload words, thermometer coded
   * - ``pay_data``
     - out
     - 128P
     - ``clk_core``
     - frame words, word w in bits 128w+127 to 128w
   * - ``pay_valid``
     - out
     - P
     - ``clk_core``
     - word w of ``pay_data`` carries a requested word
   * - ``pay_frame_start``
     - out
     - P
     - ``clk_core``
     - word w is word 0 of a frame
   * - ``pay_row_start``
     - out
     - P
     - ``clk_core``
     - word w is the first word of a row (frame words 0, 239, 478, 717)
   * - ``pay_csf``
     - out
     - 1
     - ``clk_core``
     - client signal fail: the mapped stream is the replacement signal
   * - ``clk_reg``
     - in
     - 1
     - 
     - management clock, 250 MHz
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - management domain reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``clk_reg``
     - register request, held until acknowledged
   * - ``reg_write``
     - in
     - 1
     - ``clk_reg``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - ``clk_reg``
     - byte address, a multiple of 4
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - one-cycle acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - read data, valid with ``reg_ack``, 0 otherwise
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in the scan modes, 0 in functional mode
   * - ``scan_en``
     - in
     - 1
     - scan
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - scan
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan
     - scan chain outputs, tied low in the RTL and stitched in the layout

Scan ports 0 to 5 carry the chains of the ``clk_rx`` domain, 6 to 14 those of
``clk_core`` and 15 that of ``clk_reg``. Each chain's ``scan_out`` has the index
of its ``scan_in``.

Inputs are sampled on the rising edge of their clock and outputs change after
it. Every output is driven by a flip-flop.

The mapper comes in two outlines with the same ports and behaviour: the block
``gmp_mapper``, whose long side runs east to west, and the north-south
derivative ``gmp_mapper_ns``, whose long side runs south to north. Their pins
stand on these edges:

.. list-table::
   :header-rows: 1

   * - Ports
     - ``gmp_mapper``
     - ``gmp_mapper_ns``
   * - ``rx_data[159:0]``, ``rst_rx_n``, ``clk_rx``
     - west, ``clk_rx`` at mid height
     - south, ``clk_rx`` at mid width
   * - ``pay_*``
     - east
     - north
   * - ``reg_*``, ``clk_reg``, ``rst_reg_n``
     - north, east half
     - west, north of y = 128.4 um
   * - ``clk_core``, ``rst_core_n``
     - south-west corner, on the south edge
     - south-west corner, on the south edge
   * - ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - south
     - east, beside the deskew bank

Client input
------------

The client is a 100GBASE-R stream of twenty PCS lanes, as IEEE 802.3 Clause 82
defines it. Each PCS lane carries 66-bit blocks serially, bit 0 of the block
(the first bit of the sync header) first. Bit i of SerDes lane p (``rx_data``
bit 40p+i) belongs to receive stream 5p + (i mod 5). Each receive stream s
therefore gets eight bits in each ``clk_rx`` cycle, and bit j of that byte
(``rx_data`` bit 40p + (s mod 5) + 5j, with p = s div 5) is the j-th bit in
time. The mapper does not care which PCS lane arrives on which receive stream:
it finds the lane number of each stream from its alignment markers.

The blocks are taken as they arrive, scrambled. The mapper neither descrambles
nor checks block types.

Block lock
~~~~~~~~~~

A sync header is valid when its two bits differ (01 or 10). Each stream
searches for block lock on its own:

* Out of lock, each valid header adds one to a count. An invalid header clears
  the count and moves the block boundary one bit later (a slip). At 64
  consecutive valid headers the stream gains block lock.
* In lock, headers are counted in windows of 64. When a window holds 16
  invalid headers, the stream loses block lock, slips one bit and starts to
  search again.

Alignment markers
~~~~~~~~~~~~~~~~~

An alignment marker is a block with sync header 10 whose eight bytes are M0, M1,
M2, BIP3, M4, M5, M6, BIP7, with M4 to M6 the complements of M0 to M2, and
BIP7 the complement of BIP3. Byte 0 is block bits 2 to 9, bit 2 being its
least significant bit. The marker of PCS lane L carries the values of
IEEE 802.3 Table 82-2:

.. list-table::
   :header-rows: 1

   * - Lane
     - M0, M1, M2
     - Lane
     - M0, M1, M2
   * - 0
     - C1 68 21
     - 10
     - FD 6C 99
   * - 1
     - 9D 71 8E
     - 11
     - B9 91 55
   * - 2
     - 59 4B E8
     - 12
     - 5C B9 B2
   * - 3
     - 4D 95 7B
     - 13
     - 1A F8 BD
   * - 4
     - F5 07 09
     - 14
     - 83 C7 CA
   * - 5
     - DD 14 C2
     - 15
     - 35 36 CD
   * - 6
     - 9A 4A 26
     - 16
     - C4 31 4C
   * - 7
     - 7B 45 66
     - 17
     - AD D6 B7
   * - 8
     - A0 24 76
     - 18
     - 5F 66 2A
   * - 9
     - 68 C9 FB
     - 19
     - C0 F0 E5

A block matches lane L when its sync header is 10 and its six bytes M0, M1, M2,
M4, M5 and M6 equal lane L's values. The BIP bytes are not compared. A block of
the marker form (sync header 10, M4 to M6 the complements of M0 to M2) whose M0
to M2 are the values of no lane matches no lane.

The marker interval N is the number of blocks per lane from one marker to the
next, the marker included. It is the ``AM_INTERVAL`` register, 16,384 after
reset. A stream in block lock gains marker lock as follows:

* Out of marker lock, a block that matches any lane L makes L the candidate.
  The block N blocks later must match L again, and the stream then gains
  marker lock with lane number L. If it does not, the search starts again
  with the next block.
* In marker lock, the block at each expected marker position is compared with
  lane L. A match clears a miss count. After four consecutive misses, the
  stream loses marker lock and searches again.
* Loss of block lock also ends marker lock.

A marker-shaped block of no lane is therefore an ordinary block. It makes no
candidate, ends a candidate when it stands N blocks after it, and is a miss at
an expected marker position. It is carried in the mapped stream like any
other block.

A new N reaches the client domain from a write of ``AM_INTERVAL`` or as the
reset value that a management reset sends. A stream in marker lock then
compares the first block at least N blocks after its last expected marker
position, or the next block if that one is already past. The BIP-8 parity of
that interval runs from the last expected position as usual, so a marker that
matches there is checked over the whole interval and is likely to count a BIP
error unless the client changed its own interval in the same way.

BIP-8 check
~~~~~~~~~~~

In marker lock, each stream computes BIP-8 over its blocks from and including
one marker up to and not including the next. Bit b of the parity (b = 0 to 7)
is the exclusive OR of every block bit whose position i (0 to 65, 0 and 1 being
the sync header) has (i - 2) mod 8 = b, and also of sync header bit 0 for
b = 3 and bit 1 for b = 4. At each matching marker, the computed value is
compared with its BIP3 byte (least significant bit first, as above). A
mismatch is a BIP error. It counts in the stream's ``BIP_ERRORS`` register and
is flagged on that marker. The interval restarts at every expected marker
position, whether its block matches or not, and the marker after a miss is not
checked. The check starts at the second marker after marker lock, since the
first one closes a partial interval.

Deskew and lane order
~~~~~~~~~~~~~~~~~~~~~

The core side aligns the twenty streams on a marker group. It needs every
stream in marker lock with twenty distinct lane numbers. Each stream's store
holds 32 blocks. A stream whose marker waits at the head of its store while
more than 20 newer blocks arrive behind it drops that marker and waits for the
next one, so the streams align on one group even when they gained lock one or
more intervals apart. Up to 180 ns of skew between PCS lanes (14 blocks) is
absorbed.

Once aligned, blocks are read in rounds, one block from each lane in the order
of lane numbers 0 to 19. The first round is the marker group. A round's markers
are the blocks at each stream's expected marker positions that match its own
lane, so another lane's marker inside the data is an ordinary block. The mapped
client stream is the sequence of those blocks, markers included, in round
order. The mapper leaves alignment when a stream loses marker lock, when a
round holds markers on some lanes but not on others, or when a store overflows.
It then searches again from the newest blocks, and the client is lost until it
is aligned again. Each loss counts in ``ALIGN_LOSS``.

Replacement signal
~~~~~~~~~~~~~~~~~~

While the client is not aligned, while the store primes, or while
``CONTROL.FORCE_REPLACEMENT`` is set, the mapped stream is the replacement
signal and ``pay_csf`` is 1. The replacement is a continuous stream of 66-bit
local fault ordered-set blocks (sync header 10, block type 0x4B, then bytes
00 00 01 00 00 00 00), with the 64 bits after the sync header scrambled by the
100GBASE-R scrambler (1 + x^39 + x^58). The scrambler's state is all ones after
a core reset. Within a replacement part it runs on from block to block, and its
state after a client part is free. The replacement carries no alignment
markers. Its own pace is 103.125 Gb/s against the core clock: in each core
cycle a fractional accumulator adds 103,125 and, for each 93,060 that it
reaches, makes one block due (1.108 blocks a cycle, 1,410 MHz × 66 bits).

The change between the replacement and the client comes between two blocks.
Each client part starts with a marker group, a whole round read from the deskew
stores at once. The stores go on reading the client's rounds while the
replacement is mapped. While every stream is in marker lock, the replacement
follows the client: it sends one block for each client block that reaches the
deskew stores and is not mapped. It keeps its own pace of 103.125 Gb/s instead
in these cases:

* while the store primes;
* while any stream is out of marker lock, and for up to 36 core cycles after
  the core sees the last stream gain marker lock;
* in a forced replacement, once 4,095 core cycles (2.9 us) have passed without
  the client, so that a long one runs at 103.125 Gb/s.

A client part takes blocks that reached the stores before it started and may
leave blocks in them at its end, so after a switch the replacement may pause,
or send two blocks a cycle, until it has held back or made up the difference. A
switch therefore leaves the payload store's fill where a steady client would
leave it, at both values of P, for ``FORCE_REPLACEMENT`` set and cleared at any
time, for a realignment on request or after a round with markers on some lanes
only, and for any lane skews that the deskew stores absorb. A client reset
counts no block for the write pointers' return to zero, but it may leave the
fill away from there, and the Cm decisions take the difference back, as they do
any other change of the fill. In the front chain's unit bench on release 2.4's
RTL, at both values of P (specification, section Verification; run record
Client reset and the payload store's fill), a single reset moved the fill by
-29 to +19 blocks (-15.0 to +9.8 data words) with the lanes unskewed, whose
twenty blocks of a round arrive together, and by less than 10 blocks either way
on four sets of skewed lanes. Over each run of 60 to 400 resets the mean was
-0.2 to -1.0 block a reset. A stream that loses marker lock keeps the
replacement at its own pace until the stream is in marker lock again, as a
client reset does, and the fill that this leaves was not measured. When the
client's blocks come faster than the replacement can carry them, as before a
deskew store overflow, the replacement keeps its own pace until the next client
part, and no more than 8 of those blocks are made up.

Mapped stream
-------------

The mapped stream is the bit sequence of its 66-bit blocks, bit 0 of each block
first. It is cut into data words of 128 bits, the first bit of the stream in
bit 0 of the first data word after a core reset. Word bit i is in byte i div 8,
bit i mod 8.

Frame format
------------

The framer sees an ODU4 frame as 956 frame words of 16 bytes, four rows of 239
words. Byte k of a frame word is bits 8k+7 to 8k of its 128 bits, and byte 0
is the lowest column. In row r (0 to 3), frame word 239r is the overhead word
(columns 1 to 16). Frame words 239r+1 to 239r+237 and bytes 0 to 7 of frame
word 239r+238 carry 3,800 bytes of OPU4 payload area. Bytes 8 to 15 of frame
word 239r+238 are fixed stuff and are 0.

The payload area of one frame is 15,200 bytes, cut into 950 payload words of
16 bytes (j = 1 to 950), in row order. Payload word 238 therefore takes its
bytes 0 to 7 from the end of row 0 and bytes 8 to 15 from the start of row 1,
and so does word 713 across rows 2 and 3.

Payload word j is a data word when (j · Cm) mod 950 < Cm, where Cm is the value
announced for the frame. A data word carries the next data word of the mapped
stream. A stuff word is all zero.

Overhead
~~~~~~~~

The mapper writes only the justification control bytes. In the overhead word
of row r, byte 15 (column 16) is JC(1+r) and byte 14 (column 15) is JC(4+r) for
r = 0, 1 and 2. Every other overhead byte, the PSI byte of row 3 included, is 0,
and the framer fills it.

JC1 to JC3 of frame i announce Cm(i+1), the Cm of the next frame, against
Cm(i), the Cm that frame i carries. Cm is 14 bits, C1 the most significant.
JC1 holds C1 to C8 and JC2 holds C9 to C14, II and DI, from the most
significant bit of each byte. JC3 is the CRC-8 (x^8 + x^3 + x^2 + 1, zero
start) over the sixteen bits of JC1 and JC2, most significant bit first. The
encoding follows ITU-T G.709, Annex D:

* Cm(i+1) equal to Cm(i): Cm(i+1) plain, II = DI = 0.
* Cm(i+1) one more: Cm(i) with C1, C3, C5, C7, C9, C11 and C13 inverted,
  II = 1, DI = 0.
* Cm(i+1) one less: Cm(i) with C2, C4, C6, C8, C10, C12 and C14 inverted,
  II = 0, DI = 1.
* Any other change: Cm(i+1) plain, II = DI = 1.

For example, 941 to 940 gives JC1 = 0x5B and JC2 = 0xE1, and 940 to 941 gives
JC1 = 0xA4 and JC2 = 0x1A. Cm(i+1) is then the base of the next frame's
announcement.

JC4 to JC6 announce ΣC8D for the next frame, ten bits D1 (most significant) to
D10. JC4 holds D1 to D5 and JC5 holds D6 to D10, in bits 4 to 0 of each byte;
bits 7 to 5 are 0. JC6 holds in bits 4 to 0 the CRC-5 (x^5 + x + 1, zero start)
over those ten bits, D1 first, and 0 in bits 7 to 5.

Cm and ΣC8D
~~~~~~~~~~~

The store between the packer and the placer holds 256 data words. Once a frame,
when the placer decides frame word 0 of frame i, the mapper sets Cm(i+1) from
the store's fill F in data words, and sends it in the JC bytes of frame i:

* F at least 128: Cm(i+1) = 941.
* F below 128: Cm(i+1) = 940.

After a core reset the mapper primes the store. The first frame after reset
carries Cm = 0 and announces Cm = 0 for the next. While priming, the
replacement signal fills the store until F reaches 128 and then pauses. The
blocks already in the replacement generator and the packer still enter, so F
stops at 132 words. The first decision that sees F ≥ 128 announces 941. Priming
ends when the frame that carries that Cm begins, and the replacement stays
paused until then, since the frame in progress still carries Cm = 0.

A write into a full store is an overflow, and a data word that finds the store
empty is an underflow. Either one counts in ``STORE_ERRORS``, ends alignment
and restarts priming: the store is emptied, data words that find it empty are
sent as zeros without being counted again, and the next decision announces
Cm = 0. The client comes back only after priming.

ΣC8D counts the bytes of the mapped stream against the bytes sent. At the
decision on frame word 0 of frame i, the mapper adds to the last ΣC8D the
bytes of the mapped stream that entered the packer since the previous decision
(66 bits a block, whole bytes, the remainder kept), subtracts 16 · Cm(i), the
bytes that frame i itself carries, and announces the result modulo 1,024. It
is 0 after a reset. A decision announces ΣC8D = 0 and starts the count again
when it announces Cm = 0, when it is made in a frame that carries Cm = 0, and
when it is made in the first frame that carries a nonzero Cm after priming.

Framer port
-----------

The framer asks for frame words with ``pay_req``: in each ``clk_core`` cycle it
asks for 0, 1 or 2 words (``pay_req`` = 00, 01 or 11; 10 is not allowed). A
request sampled at rising edge t is answered at edge t+5: the output registers
load the answer at edge t+4, so it stands on the ports from edge t+4 to edge
t+5, and the framer samples it at edge t+5. ``pay_valid`` has the same bits as
the request, and word w of ``pay_data`` holds the next frame word in order.
Words in the same answer are consecutive, word 0 first. The mapper counts the
requested words modulo 956 from frame word 0 after the core reset, and sets
``pay_frame_start`` and ``pay_row_start`` on the words that they name. Where
``pay_valid`` is 0, the data and start bits are 0, except during a core reset
and the five cycles after it ends, when only ``pay_valid`` is defined.

The rate of requests is the framer's. At its nominal rate it asks for 956
words in each 1,646 cycles, and the mapper is built for any rate up to P words
in every cycle. The mapper answers every request, whatever the state of the
client, except during a core reset, when ``pay_valid`` is 0 and requests are
lost.

Register port
-------------

The register master drives ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` and holds them until it sees ``reg_ack``. The mapper accepts a
request at rising edge k of ``clk_reg`` when ``reg_req`` is 1, its management
domain is out of reset and edge k is not the edge right after an acknowledge.
It then drives ``reg_ack`` high for the one cycle after edge k, with the read
data in ``reg_rdata`` for a read and 0 for a write. The master, which sees the
acknowledge only at edge k+1, drops or changes the request after that edge.
The mapper ignores ``reg_req`` at edge k+1, so requests are accepted at least
two cycles apart and never twice.

A write takes effect at edge k. A read returns the value before edge k. A
write to a read-only register or a clear-on-read counter, or any access to an
address not listed, is acknowledged and does nothing, and its read data is 0.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x0000
     - ``ID``
     - RO
     - 0x474D5002
     - bits 31 to 8 the identifier 0x474D50 ("GMP"); bits 7 to 0 the
       revision, 0x02 in releases 1.2 and 2.0 and 0x01 in releases 1.0 and
       1.1
   * - 0x0004
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``FORCE_REPLACEMENT``; bits 31 to 1 read 0
   * - 0x0008
     - ``AM_INTERVAL``
     - RW
     - 16384
     - bits 15 to 0 the marker interval in blocks; a write below 64 loads 64;
       bits 31 to 16 read 0
   * - 0x000C
     - ``LANE_BLOCK_LOCK``
     - RO
     - 0
     - bit s: receive stream s has block lock
   * - 0x0010
     - ``LANE_AM_LOCK``
     - RO
     - 0
     - bit s: receive stream s has marker lock
   * - 0x0014
     - ``CORE_STATUS``
     - RO
     - 0
     - bit 0 ``ALIGNED``, bit 1 ``CSF`` (the value of ``pay_csf``), bit 2
       ``ALIGN_LOST`` (revision 0x02, cleared when read); bits 31 to 3 read 0.
       ``ALIGNED`` stays 1 while ``FORCE_REPLACEMENT`` is set, and can be 1
       with ``CSF`` still 1 while the store primes after a store error or a
       core reset
   * - 0x0018
     - ``JUSTIFICATION``
     - RO
     - 0
     - bits 13 to 0 the last Cm decided, bits 25 to 16 the ΣC8D sent with it
   * - 0x001C
     - ``STORE_ERRORS``
     - RC
     - 0
     - bits 15 to 0 payload store overflows and underflows
   * - 0x0020
     - ``ALIGN_LOSS``
     - RC
     - 0
     - bits 15 to 0 losses of alignment
   * - 0x0040 + 4s
     - ``BIP_ERRORS`` s (s = 0 to 19)
     - RC
     - 0
     - bits 15 to 0 BIP errors on receive stream s

RC counters saturate at 0xFFFF and clear when read. An event that meets a read
of its counter on one edge is not lost: the read returns the count before the
event and the counter holds 1 afterwards.

``ALIGN_LOST`` reads 1 once alignment has been lost since the last read of
``CORE_STATUS``. It is set by each loss that ``ALIGN_LOSS`` counts, on the
same ``clk_reg`` edge as the count, and a read of ``CORE_STATUS`` clears it. A
loss that meets the read on one edge follows the rule of the counters: the
read returns the bit before the edge, and the bit holds 1 afterwards.
``rst_reg_n`` clears it. Revision 0x01 has no such bit, and bit 2 reads 0
there. You can tell the revisions apart by the low byte of ``ID``.

The revision names the register map, not the layout. Release 2.0 keeps the
register map of revision 0x02, so its ``ID`` reads 0x474D5002 as release 1.2
does, and the chip's own identification tells the two layouts apart.

Status registers follow the other domains through synchronizers, so they lag
by up to four ``clk_reg`` cycles plus two cycles of the source clock.
``JUSTIFICATION`` is updated once a frame as one snapshot, so its two fields
always belong together.

A write to ``CONTROL`` or ``AM_INTERVAL`` reaches the domain that uses it
within 16 ``clk_reg`` cycles. ``FORCE_REPLACEMENT`` acts in the core domain and
``AM_INTERVAL`` in the client domain. Every write reaches that domain, one
after another in the order they were accepted, also when a write follows
another at the earliest edge after a quiet spell on the port. The domain then
holds the first value until the second arrives, within 16 ``clk_reg`` cycles
of the second write's own acceptance. A ``FORCE_REPLACEMENT`` set and cleared
at once therefore still switches the mapped stream to the replacement signal,
and the client comes back at a marker group, as after any forced replacement.

Resets
------

Each domain has its own reset, asserted asynchronously and released in step
with its own clock by a two-stage synchronizer. The reset of a domain ends at
the third rising edge of its clock that samples the reset port high, and the
logic is in reset at every edge before it. Each reset must be held low for at
least 32 ns with all three clocks running. That is eight ``clk_reg`` cycles,
long enough for the other domains to see the reset and restart each crossing.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - What the other domains see
   * - ``rst_rx_n``
     - lock, marker lock, BIP state and the write side of the deskew stores;
       the client copy of ``AM_INTERVAL`` returns to 16384 until the
       management domain sends it again
     - an aligned core loses alignment and counts one loss in
       ``ALIGN_LOSS``; the core maps the replacement signal, counters otherwise
       keep their values, and BIP events of the reset are not counted
   * - ``rst_core_n``
     - read side of the deskew stores, alignment, packer, payload store, GMP
       state and the framer port
     - the framer gets no answer during the reset; after it, the frame count
       starts again at frame word 0 and priming starts; the client domain keeps
       its lock; registers keep their values
   * - ``rst_reg_n``
     - every register, counter and crossing of the management domain, which
       then sends ``CONTROL`` and ``AM_INTERVAL`` at their reset values
     - the core and client keep running; their configuration takes the reset
       values once it arrives

No port accepts a transfer while the logic behind it is in reset, so requests
sampled at the first two edges after the reset port rises are lost. A framer
request sampled at the edge where the core reset ends is answered 5 cycles
later, and a register request held at the edge where the management reset ends
is accepted at that edge.

After a client reset, each stream's first block starts with bit 0 of the byte
that the stream samples at the second rising edge of ``clk_rx`` that samples
``rst_rx_n`` high, the edge before the reset ends. For stream s that bit is
``rx_data`` bit 40p + (s mod 5), p = s div 5, at that edge. Lock is searched
from that block, so a stream whose sync headers are valid from there on gains
block lock with its 64th block, whose last bit it samples at the 529th such
edge.

After either a core or a client reset, each deskew store restarts empty: the
read side takes the write side's pointer once it has settled, and only then
searches for markers.
