===========================
Granulite-FEC specification
===========================

Design
======

Granulite-FEC corrects the receive streams of eight 24G SAS phys with the Reed-Solomon (30,26) code over
GF(2^10) and adds the same code to their transmit streams. The code corrects up to two ten-bit symbols in a
codeword of two 150-bit blocks. The tile runs at 1.0625 GHz in ASAP7 and is hardened at two levels: the phy
partition ``fec_phy``, placed eight times along the south edge, and the top ``fec_tile``.

Each partition takes its SerDes receive word from the recovered clock into core_clk, finds the block and
codeword boundaries, and computes four syndromes for every codeword. On the transmit side it pairs the link
layer's blocks, adds parity and gearboxes them onto the serializer word.

The top holds a delay buffer per phy (three 64x64 two-port SRAMs), a queue for the syndromes that are not
zero, one decoder shared by all eight phys, patch logic that applies corrections as blocks leave, the
transmit input registers and the register port. Every received block leaves on link_rx exactly 128 core
cycles after it is written into its delay buffer, with its status and any corrections applied.

The ports, the register map and the order of events at the ports are specified in the interface
specification (Granulite-FEC interface).

Block and codeword format
=========================

A block is 150 bits. Bits [1:0] are the header, bits [129:2] the payload and bits [149:130] the FEC field.
Block bit 0 is the first on the wire, and every 40-bit SerDes word also sends its bit 0 first, so bit k of
the received stream is the next wire bit.

We write a header as its two wire bits in order, bit 0 first. The data header "01" is bit 0 = 0 and
bit 1 = 1, and the control header "10" is bit 0 = 1 and bit 1 = 0. Only 01 and 10 are valid. 00 and 11 are
invalid.

Code
----

- The field is GF(2^10) with the primitive polynomial x^10 + x^3 + 1 and alpha = x (0x002). Bit i of an
  element is the coefficient of x^i.
- The generator is g(x) = (x + 1)(x + alpha)(x + alpha^2)(x + alpha^3), with roots alpha^0 to alpha^3.
- The code is systematic: p(x) = m(x) x^4 mod g(x) and c(x) = m(x) x^4 + p(x).
- The syndromes are S_j = r(alpha^j) for j = 0 to 3. An error of value e at degree d adds e alpha^(j d)
  to S_j.

Symbols and positions
---------------------

A block holds 15 ten-bit symbols. Block symbol s is bits [10s+9:10s], and bit 10s is the symbol's most
significant bit, so the value of symbol s is the sum over t = 0 to 9 of block[10s+t] shifted left by 9 - t.
Symbols 0 to 12 (header and payload, 130 bits) carry the message, and symbols 13 and 14 form the FEC field.

A codeword is block A followed by block B. Its message symbols m0 to m25 are A's symbols 0 to 12 followed by
B's symbols 0 to 12. Message symbol m_k sits at degree 29 - k, and parity symbol p_j at degree j.

.. list-table:: Polynomial degree of every symbol
   :header-rows: 1

   * - symbol s
     - block bits
     - block A
     - degree in A
     - block B
     - degree in B
   * - 0
     - [9:0]
     - m0 (header and payload bits 2 to 9)
     - 29
     - m13 (header and payload bits 2 to 9)
     - 16
   * - 1
     - [19:10]
     - m1
     - 28
     - m14
     - 15
   * - 2
     - [29:20]
     - m2
     - 27
     - m15
     - 14
   * - 3
     - [39:30]
     - m3
     - 26
     - m16
     - 13
   * - 4
     - [49:40]
     - m4
     - 25
     - m17
     - 12
   * - 5
     - [59:50]
     - m5
     - 24
     - m18
     - 11
   * - 6
     - [69:60]
     - m6
     - 23
     - m19
     - 10
   * - 7
     - [79:70]
     - m7
     - 22
     - m20
     - 9
   * - 8
     - [89:80]
     - m8
     - 21
     - m21
     - 8
   * - 9
     - [99:90]
     - m9
     - 20
     - m22
     - 7
   * - 10
     - [109:100]
     - m10
     - 19
     - m23
     - 6
   * - 11
     - [119:110]
     - m11
     - 18
     - m24
     - 5
   * - 12
     - [129:120]
     - m12
     - 17
     - m25
     - 4
   * - 13
     - [139:130]
     - p3
     - 3
     - p1
     - 1
   * - 14
     - [149:140]
     - p2
     - 2
     - p0
     - 0

On transmit the link layer delivers blocks with a zero FEC field, and the encoder XORs the parity into that
field. A nonzero FEC field from the link layer therefore arrives at the far end as an error, which is how
the testbench injects errors.

Idle codeword
-------------

The idle codeword is a constant pair of blocks with valid parity. Both headers are control ("10"), and the
payloads are chosen so that a receiver that sees nothing but idle codewords finds an invalid header at every
false bit offset. At each offset 1 to 149 of the 150-bit grid, at least one of the two headers read per
codeword is invalid, so block lock can never settle there. The pair read in the swapped order (B then A) is
not a codeword either.

The reference model chooses the pair (``model/idle_codeword.py``), writes it to
``tests/cases/idle_codeword.txt`` and into the generated section of ``rtl/fec_pkg.sv`` as IDLE_BLOCK_A and
IDLE_BLOCK_B. The values are changed only by running the model again. tx_gearbox sends the whole pair on an
underrun, and tx_encoder uses IDLE_BLOCK_B alone to complete a codeword whose block B came too late
(section Transmit path).

Rates
=====

================================ ========================================================
quantity                         value
================================ ========================================================
core_clk period                  941.18 ps (1.0625 GHz)
rx_clk and tx_clk period         1777.78 ps (562.5 MHz, 22.5 Gbaud over 40 bits)
SerDes word interval             1.889 core cycles
block interval per phy           3.75 words, 6.667 ns, 7.083 core cycles
codeword interval per phy        14.17 core cycles
engine initiation interval       4 core cycles
engine capacity                  14.17 / 4 = 3.54 phys with every codeword in error
blocks in a delay buffer         about 18 (128 / 7.083)
================================ ========================================================

The interface gives the range of each clock (Granulite-FEC interface, section Tile ports). At the fastest
rx_clk, 563.85 MHz, a word comes every 1.884 core cycles and a codeword every 14.13, so the engine
capacity is 3.53 phys and a delay buffer holds about 18.1 blocks (128 / 7.066). Three words still span
5.65 core cycles, so the minimum block spacing below stays 4 cycles. The period is then 4.3 ps shorter
than the signed-off 1777.78 ps. In run R9 the partition's worst setup slack at SS is 136 ps on rx_clk
(the falling-edge capture of serdes_rx_data) and 429 ps on tx_clk.

Minimum block spacing
---------------------

Blocks reach ``rxb_`` and link_rx 7.083 core cycles apart on average, but the spacing of two blocks varies,
and the minimum spacing is 4 core cycles at both ``rxb_`` and link_rx.

- A block is 3.75 words, so the gearbox completes blocks after 4, 4, 4 and then 3 words, and the pattern
  repeats every 15 words.
- Words reach the core domain 1.889 core cycles apart on average, each on a whole core cycle. Three word
  intervals span 5.67 cycles and take 5 or 6 whole cycles. Four span 7.56 cycles and take 7 or 8.
- The pointer synchronizer of rx_elastic can show a word one cycle late, so either end of a span can move
  by one cycle.
- A block that ends after only three words can therefore follow its predecessor after 5 - 1 = 4 cycles,
  and a four-word block can come as late as 8 + 1 = 9 cycles after it.

rx_syndrome and the delay buffer take a block in any cycle, so nothing in the receive path depends on the
spacing. The link layer must take a link_rx block in any cycle, since link_rx has no ready.

Levels and units
================

Each unit is one module in one file. SRAMs, clock gates and synchronizers are used only through their
wrappers.

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - function
   * - fec_phy (x8)
     - rx_elastic
     - 40-bit asynchronous FIFO from rx_clk to core_clk, 8 entries, Gray pointers
   * -
     - rx_align
     - 40 to 150 bit gearbox with bit slip, header search and block lock
   * -
     - rx_syndrome
     - codeword pairing and lock, four syndromes per codeword, lock loss
   * -
     - tx_encoder
     - pairs link-layer blocks, computes parity, holds block A, pads with the idle block B
   * -
     - tx_fifo
     - 150-bit asynchronous FIFO from core_clk to tx_clk, 8 entries, Gray pointers
   * -
     - tx_gearbox
     - 150 to 40 bit gearbox on tx_clk, sends the idle codeword on underrun
   * - fec_tile
     - delay_buffer (x8)
     - three SRAMs, block and masked writes, read scheduled from the write time
   * -
     - syndrome_queue
     - landing register per phy, shared pool, round-robin pick, overflow and late drop
   * -
     - rs_engine
     - riBM with 7 processing elements, Chien search over 30 positions, Forney
   * -
     - patch (x8)
     - applies up to two corrections as a block leaves, link_rx output registers
   * -
     - tx_path (x8)
     - link_tx input registers and two-entry skid buffer
   * -
     - reg_block
     - register port on mgmt_clk, handshake into core_clk, ENABLE, LOCK and counters
   * - wrappers
     - sram_64x64
     - fakeregfile_64x64 with one clock gate per clock pin
   * -
     - clock_gate
     - ICGx1_ASAP7_75t_R, test enable tied 0
   * -
     - sync_cell
     - two-flop synchronizer for one bit
   * -
     - reset_sync
     - reset synchronizer, synchronous assertion and release

Shared constants (thresholds, QUEUE_DEPTH, status codes and the idle codeword) are in the package
``fec_pkg``.

Receive path
============

rx_elastic moves each SerDes word into core_clk. rx_align keeps a 150-bit window over the stream, checks
the header of every candidate block and passes each block to rx_syndrome. While block lock holds, the
partition also sends every block on ``rxb_`` to the delay buffer. No block is sent without block lock.

``rxb_`` is registered at the partition output (edge R) and again at the delay buffer input (R+1), and the
block is written into the SRAM at edge R+2. rxb_addr counts blocks modulo 64 and names the word.

rx_syndrome pairs the blocks into codewords, takes the syndromes of both blocks (A's symbols at degrees 29
to 17, 3 and 2, B's at 16 to 4, 1 and 0), and sends one ``syn_`` record per complete codeword while it holds
codeword lock and rx_enable is 1. syn_valid comes at most 5 core cycles after block B's rxb_valid.

================= =========================== ==================================================
syn_kind          case                         tile action
================= =========================== ==================================================
00                zero syndromes, both         masked writes "clean" to A and B
                  headers valid
10                zero syndromes, a header     masked writes "uncorrectable", uncorrectable count
                  invalid                      +1, a bad verdict inside the partition
01                syndromes not all zero       into the syndrome queue and the engine
================= =========================== ==================================================

Lock
----

Block lock (rx_align) searches the 150 bit offsets. Codeword lock (rx_syndrome) then finds which block is
A. Once a phy holds codeword lock, nothing but a run of bad verdicts can drop it, so a phy whose every
codeword is in error stays locked and keeps correcting.

================================ ====== ============================================================
constant (fec_pkg)               value  use
================================ ====== ============================================================
BLOCK_LOCK_COUNT                 32     consecutive valid headers for block lock
CODEWORD_LOCK_COUNT              4      consecutive good codewords for codeword lock
CODEWORD_SEARCH_LIMIT            16     2 x 16 = 32 blocks after block lock, then a slip is forced at the end
                                        of the codeword that holds the 32nd block
LOSS_COUNT                       8      consecutive bad verdicts that drop codeword lock
================================ ====== ============================================================

Acquisition:

- Without block lock, an invalid header slips the gearbox by one bit (one bit is dropped) and restarts the
  count. BLOCK_LOCK_COUNT consecutive valid headers give block lock.
- With block lock and no codeword lock, an invalid header drops block lock and slips one bit. The block
  with the invalid header is not presented.
- The block whose header completes BLOCK_LOCK_COUNT is the first block presented, and it is taken as A.
  A codeword counts as good when its syndromes are all zero and both headers are valid.
  CODEWORD_LOCK_COUNT good codewords in a row give codeword lock. The codeword that completes the count
  leaves as not checked, and the next codeword is the first one checked.
- Before codeword lock, a codeword with nonzero syndromes or an invalid header shifts the pairing by one
  block and restarts the count. Its block B is the next block A.
- rx_syndrome counts 32 blocks after block lock (2 x CODEWORD_SEARCH_LIMIT). Without codeword lock by
  then, the search ends with the codeword that holds the 32nd block, so a failed search presents 32 or 33
  blocks. rx_syndrome then asks rx_align for a slip. Block lock is dropped, one bit is slipped, and the
  search starts again. This ends a block lock at a false offset whose headers happen to be valid, for
  example on a repeated pattern.

With codeword lock:

- rx_align ignores headers, so no header error can drop lock.
- A bad verdict is a dec_uncorrectable verdict from the engine, or a codeword with zero syndromes and an
  invalid header (syn_kind 10), which the partition decides itself. A dead link of all-zero bits has zero
  syndromes and invalid headers, so it gives a bad verdict for every codeword and loses lock.
- A good verdict (zero syndromes with valid headers, or a corrected codeword from the engine) clears the run.
- Verdicts are counted in the order in which they reach the partition. A queue drop gives no verdict and
  leaves the run as it is.
- LOSS_COUNT bad verdicts in a row drop codeword lock and block lock, slip one bit, restart the search and
  pulse sts_lock_loss for one cycle. A reset is not a lock loss.

rx_enable only decides whether ``syn_`` records are sent. The lock logic runs whatever its value. While it is 0,
a codeword with nonzero syndromes gives no verdict, and a zero-syndrome header fault still counts towards
LOSS_COUNT.

Status and corrections
----------------------

Every block leaves on link_rx with one of four status codes.

====== ================ ====================================================================
code   status           when
====== ================ ====================================================================
00     clean            zero syndromes and both headers valid
01     corrected        the engine corrected the codeword (both blocks get this status)
10     uncorrectable    engine failure, invalid header after correction, zero syndromes with
                        an invalid header, queue overflow drop, late drop
11     not checked      no codeword lock, rx_enable 0, or the codeword never completed
====== ================ ====================================================================

- Every block is written with status 11 and both correction slots invalid.
- Each complete codeword, while locked and with rx_enable 1, then sets the status of both of its blocks
  with masked writes. A block A whose B never arrives (an rx reset, a stopped rx_clk) therefore leaves as
  not checked, never as clean.
- The enable is sampled when a codeword's block A reaches rx_syndrome and holds for the whole codeword.
- A correction slot names a block symbol (0 to 14) and a ten-bit value. patch XORs the value into the
  symbol as the block leaves (value bit 9 onto block bit 10s). The FEC field leaves as received, or as
  corrected when a parity symbol was in error.

The engine returns "uncorrectable" when the error locator has degree above 2, when the Chien search finds a
number of roots different from the degree, when a root lies outside the 30 used positions, or when either
header is invalid after correction. Zero syndromes never reach the engine.

Decode pipeline
---------------

The decode takes at most 16 core cycles from a syndrome in the partition's output register to the masked
write of its correction, queueing aside. The flight across the die is inside that budget, so every transfer
between partition, engine and delay buffer is one register to the next.

===== ================================================================================
cycle stage
===== ================================================================================
0     syndrome in the partition's output register (syn_valid)
1     tile input register, which is the phy's landing register in syndrome_queue
2     round-robin pick and engine load
3-6   Berlekamp-Massey (riBM, 7 processing elements), one iteration a cycle
7-8   Chien search over the 30 used positions, root count
9-11  Forney, with a pipelined GF inverse
12    correction record in the broadcast register
13    record in the phy's column register
14    masked write into the delay buffer
15    spare
16    spare
===== ================================================================================

Only 1/Lambda1 is needed in Forney, since Lambda'(x) = Lambda1 in characteristic 2. One riBM iteration is
one GF(2^10) multiply, then the add and select of the update, and must close in one cycle at the slow corner.
The engine takes a load at most once every 4 cycles.

The engine is tile-internal. Its interface is fixed so that the engine and its unit bench can be built apart.

================================ ====== ===============================================================
rs_engine signal                  dir    meaning
================================ ====== ===============================================================
load_valid                        in     a record is loaded (at most once every 4 cycles)
load_phy[2:0], load_addr[5:0]     in     phy and block A's word address
load_syndrome[39:0]               in     S0 in [9:0], S1 [19:10], S2 [29:20], S3 [39:30]
load_header[3:0]                  in     A header {A[1],A[0]} in [1:0], B header in [3:2], as received
result_valid                      out    10 cycles after load_valid (the broadcast register)
result_phy, result_addr           out    as loaded
result_uncorrectable              out    1 when the codeword cannot be corrected
result_count[1:0]                 out    symbols corrected (0 to 2)
result_slot0, result_slot1        out    valid, block (0 = A, 1 = B), index[3:0] (0 to 14), value[9:0]
================================ ====== ===============================================================

Fixed latency and deadline
--------------------------

A block leaves on link_rx exactly 128 core cycles after the clock edge at which it is written into the SRAM.
If that write edge is W, link_rx_valid, link_rx_data and link_rx_status are registered at edge W+128 and
held for one cycle. The delay buffer keeps each stored block's write time as a 7-bit stamp and reads the
word at edge W+125. The read data is registered at W+126, patched and registered at W+127, and leaves
through the output register at W+128. We schedule the read from the write time and not from a count of
blocks, because the blocks do not arrive at a fixed spacing.

A block's masked write must happen before its read edge, so at W+124 at the latest. The deadline for a
codeword follows from its block A (times relative to A's write edge W):

================================================================== ==============
event                                                              edge
================================================================== ==============
block A rxb_valid                                                  W-2
block A written                                                    W
block B written (4 to 9 cycles after A)                            W+4 to W+9
syn_valid, at most 5 cycles after B's rxb_valid                    W+12
latest pick (write 12 cycles later, one more for a block write)    W+111
latest masked write of A (one edge before the read)                W+124
block A read                                                       W+125
block A on link_rx                                                 W+128
================================================================== ==============

From the latest syndrome (W+12) to the latest useful write (W+124) there are 112 cycles (113 when B is at
most 8 cycles behind A). The pipeline itself uses 14 of them and one more is kept for a block write ahead of
the masked write, so an entry can wait 97 cycles beyond its earliest pick (W+14) and still be corrected.
The worst burst of the requirements keeps its last entry waiting about 64 cycles beyond its earliest pick,
leaving 33 cycles to spare.

syndrome_queue applies the deadline through each entry's age, which is syn_age plus the cycles since
syn_valid, both counted from block A's rxb_valid. An entry is picked only while its age is at most 113
(the pick at W+111). An entry older than that is dropped as late.

Syndrome queue
--------------

QUEUE_DEPTH counts every holder of a syndrome: the 8 landing registers and a shared pool of
QUEUE_DEPTH - 8 entries. QUEUE_DEPTH is 24, and the accepted range is 24 to 32.

- A record with syn_kind 01 lands in its phy's landing register (cycle 1). A full landing register moves
  into the pool when a pool entry is free, one landing register a cycle in round-robin order.
- The engine takes at most one entry every 4 cycles. Phys are served in round robin, and within a phy the oldest
  entry goes first.
- Overflow: when a new record arrives, its landing register is still full and the pool is full, the new
  record is dropped.
- Late drop: an entry whose age passes 113 is dropped.
- A dropped codeword gets masked writes "uncorrectable" to A and B, and the queue drop counter of its phy
  counts one. It gives no verdict on ``dec_``, so it does not touch the lock run. Its status writes reach the
  SRAM within 8 cycles of the drop, which is before the read of its block A.

The cycle model of the queue and engine (``model/queue_model.py``) gives the following at each depth. The
burst is three codewords on all eight phys at once, over every round-robin start and pick phase with 43
phase sets, and the sustained cases run 1000 codewords a phy. Wait is counted from syn_valid to the pick,
so a pick without wait shows 2.

.. list-table::
   :header-rows: 1

   * - depth
     - case
     - overflow
     - late
     - most held
     - longest wait
     - longest burst without a drop
   * - 16
     - 8 phys, 3 codewords
     - 1
     - 0
     - 16
     - 65
     - 2
   * - 24
     - 8 phys, 3 codewords
     - 0
     - 0
     - 17
     - 66
     - 4
   * - 32
     - 8 phys, 3 codewords
     - 0
     - 0
     - 17
     - 66
     - 4
   * - 24
     - 3 phys, every codeword in error
     - 0
     - 0
     - 2
     - 8
     -
   * - 24
     - 4 phys, every codeword in error
     - 441
     - 0
     - 20
     - 92
     -

The last column is the longest burst on all eight phys, in codewords a phy, that passes without a drop.
Depth 16 drops a codeword in the burst and is ruled out. Four phys with every codeword in error are beyond
the engine's 3.54, and the excess is dropped and counted as the requirements allow.

Transmit path
=============

tx_path registers link_tx_valid and link_tx_data and keeps a two-entry skid buffer, so link_tx_ready can
come from a register. Blocks pass on ``txb_`` in order. tx_encoder takes the first accepted block as A and the
next as B. It holds A until B is accepted, because A's FEC field carries parity that depends on B.

tx_encoder counts TX_PAIR_TIMEOUT = 64 core cycles from the cycle in which block A reaches it. A block B
that reaches it within the next 63 cycles is paired with A. Otherwise tx_encoder completes the codeword
with IDLE_BLOCK_B, so the last block of an odd-length transmission is still sent, and the next accepted
block is a new A. IDLE_BLOCK_B's header and payload are taken with a zero FEC field. With tx_enable 1
the parity is XORed into that field, so the codeword is valid, and with tx_enable 0 the field stays 0.
tx_enable is sampled when block A reaches tx_encoder. When it is 0, both blocks pass with their FEC
field as given.

tx_encoder writes A and B into tx_fifo (8 entries of 150 bits) on consecutive cycles, and only when two
entries are free. tx_gearbox turns blocks into 40-bit words on tx_clk, bit 0 first. At each codeword
boundary it sends the idle codeword if tx_fifo holds fewer than two blocks, and it never splits a codeword.

Memories
========

Each phy's delay buffer is three fakeregfile_64x64 macros, ASAP7's 64-word by 64-bit two-port register file
with a per-bit write mask (8.36 x 28 um, pins on one long edge on M4). A word is 192 bits: bits [63:0] in
SRAM0, [127:64] in SRAM1 and [191:128] in SRAM2.

============ ======================================================
bits         field
============ ======================================================
[149:0]      block
[150]        slot 0 valid
[154:151]    slot 0 symbol index (0 to 14)
[164:155]    slot 0 value
[165]        slot 1 valid
[169:166]    slot 1 symbol index
[179:170]    slot 1 value
[181:180]    status
[191:182]    unused, written 0 by the block write
============ ======================================================

- A block write fills the whole word with the mask all ones, status 11 and both slots invalid.
- A status or correction write is a masked write of bits [181:150], which all lie in SRAM2. Each of a
  codeword's two words gets its own slots and the codeword's status.
- The write port gives a block write priority. A masked write waits behind it, at most one cycle, since
  block writes are at least 4 cycles apart.
- Of the two masked writes of one record, A's word is written first. When an engine result and a direct
  record (syn_kind 00 or 10) or a drop reach one column in the same cycle, the engine result goes first,
  since it is nearest its deadline. The others wait, which their deadlines allow (a direct record comes
  about 112 cycles before the read, a late drop 13).
- Write-port load per phy averages two block writes and two masked writes per codeword interval of 14.17
  cycles, under a third of the port's cycles. Engine results reach one column at most once every 4 cycles.
  SRAM0 and SRAM1 see only block writes.
- About 18 blocks are in flight per phy, so 64 words leave ample room for reuse.

Each SRAM clock pin has its own clock gate inside sram_64x64, enabled by that port's write or read enable.
A free-running macro would cost 5.9 mW by its Liberty (1.345 pJ an edge on two pins at 1.0625 GHz).

The kit gives these macros only a typical view (0.7 V, 25 C) and a Verilog model whose ports do not match
the LEF. We therefore use our own simulation model (``tb/macros/fakeregfile_64x64.sv``), derate the macro's
timing by 10%, and mark every figure that rests on its view as an estimate. Power and IR drop count each
SRAM at 1.5 mW.

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - SDC name (tile, partition)
     - enters
     - period
     - sinks
     - insertion, skew
   * - core_clk
     - core_clk, core_clk
     - north, centre
     - 941.18 ps
     - partitions, top, 48 SRAM clock pins through their gates
     - at most 595 ps at every sink, at most 100 ps skew between sinks without an offset
   * - rx_clk[7:0]
     - rx_clk0 to rx_clk7, rx_clk
     - south, under partition i
     - 1777.78 ps
     - rx_elastic write side of partition i
     - at most 350 ps, at most 80 ps skew
   * - tx_clk[7:0]
     - tx_clk0 to tx_clk7, tx_clk
     - south, under partition i
     - 1777.78 ps
     - tx_fifo read side and tx_gearbox of partition i
     - at most 350 ps, at most 80 ps skew
   * - mgmt_clk
     - mgmt_clk
     - east
     - 10 ns
     - reg_block port side
     - none stated

The four kinds of clock are asynchronous to one another. Every crossing is a Gray-pointer FIFO, a
synchronized reset or the register handshake, and each has a set_max_delay bound in the SDC.

Resets
======

All resets are active low and asynchronous at the ports. Each is synchronized into every domain it clears
by reset_sync, and the logic behind it uses synchronous resets only, because ASAP7's scan flops have no
asynchronous reset.

The core reset is synchronized once at the top (two stages) and then sent through three registers to each
partition and to the top's own logic, so all core logic leaves reset in the same cycle. Each side of
rx_elastic, tx_fifo and the register handshake is held in reset while its own reset or the synchronized
reset of the other side is asserted, so a reset of one side alone cannot leave a Gray pointer half
updated. The minimum lengths below assume that the other clocks keep running. rx_clk may be stopped
during core_rst_n. The phy needs no rx_rst_n afterwards. Once the clock runs again, it acquires lock and
presents no block received before the reset.

.. list-table::
   :header-rows: 1

   * - reset
     - clears on its own
     - minimum length
     - why the length suffices
     - ports while asserted
   * - core_rst_n
     - every core_clk register of the top and the partitions (queue, engine, delay buffer control, patch,
       tx_path, ENABLE and counters, lock), and through the FIFO rule the rx_clk side of rx_elastic, the
       tx_clk side of tx_fifo with tx_gearbox, and the mgmt side of the register port. SRAM contents are
       left, and no stored block leaves after the reset.
     - 48 core_clk cycles (45.2 ns), which is 25 rx_clk or tx_clk cycles and 4.5 mgmt_clk cycles
     - The core logic is in reset 5 cycles after the port (2 synchronizer and 3 pipeline stages). The
       synchronized core reset then lasts 45 ns in the core domain. The mgmt_clk side needs 3 of its
       edges (two to synchronize, one to apply), 30 ns, well inside 45 ns. The rx_clk and tx_clk sides
       need 4 of their edges (two to synchronize, one to join the port's own reset, one to clear),
       7.1 ns.
     - link_rx_valid 0, link_tx_ready 0, reg_ack 0, reg_rdata 0. serdes_tx_data[i] is 0 from the sixth
       or seventh rising edge of tx_clk[i] after core_rst_n falls.
   * - rx_rst_n[i]
     - phy i's receive path: both sides of rx_elastic, rx_align, rx_syndrome, and with them block lock,
       codeword lock and a codeword waiting for its B. Blocks already in the delay buffer and syndromes
       already in the queue are finished as usual.
     - 8 rx_clk cycles (14.2 ns, 15 core cycles)
     - The rx_clk side needs 4 of its edges (two to synchronize, one to join the core reset, one to
       clear), at most 7.1 ns. The core side synchronizes the port's reset itself and needs 3 core edges
       (2.8 ns), so the whole path is in reset within about 7.1 ns, with 7.1 ns to spare.
     - link_rx_valid[i] continues for stored blocks, with status as written, then stays 0 until block lock
       returns. LOCK bits of phy i are 0. Other phys and the transmit path go on.
   * - tx_rst_n[i]
     - phy i's transmit path: both sides of tx_fifo, tx_gearbox, tx_encoder with a held block A, and the
       tile's tx_path i, which is flushed. Blocks accepted but not yet sent are lost.
     - 8 tx_clk cycles (14.2 ns, 15 core cycles)
     - As for rx_rst_n, with tx_clk in place of rx_clk.
     - link_tx_ready[i] falls within 3 core cycles of the reset reaching the core domain, together with the
       flush of tx_path, and stays 0 until both sides are out of reset. serdes_tx_data[i] is 0 from the
       fourth rising edge of tx_clk[i] after tx_rst_n[i] falls, and after the reset tx_gearbox sends idle
       codewords until blocks arrive.
   * - mgmt_rst_n
     - the mgmt side of the register port, and through the FIFO rule the core side of the handshake.
       ENABLE and the counters are core state and keep their values.
     - 4 mgmt_clk cycles (40 ns)
     - The mgmt side needs 3 of its edges (two to synchronize, one to apply). The core side of the
       handshake follows within 3 core cycles. The fourth cycle is spare.
     - reg_ack 0, reg_rdata 0. A request is not taken until both sides are out of reset.

Modes
=====

There are two modes, and each level has its own SDC for each (constraints/fec_phy_func.sdc,
fec_phy_shift.sdc, fec_tile_func.sdc and fec_tile_shift.sdc).

====== ============================================================================
mode   conditions
====== ============================================================================
func   scan_en 0, clocks at the periods above
shift  scan_en 1, every clock port (core_clk, rx_clk, tx_clk, mgmt_clk) at 10 ns
====== ============================================================================

Scan
====

Every flop is a scan flop, since every reset is synchronous. Our own odb scripts swap the flops after the
floorplan and stitch the chains by location after global placement. The scan ports are declared in the
RTL, where each level ties its own scan_out bits to 0 and the tile passes the partitions' chains straight
through.

- Every chain stays in one clock domain, so no lockup latches are needed.
- A chain holds at most about 500 flops.
- A partition has 8 chains (scan_in[7:0]). They are shared out among core_clk, rx_clk and tx_clk in
  proportion to each domain's flops, with at least one chain for each.
- The top has 20 chains of its own (tile scan_in[83:64]), 19 for core_clk and one for mgmt_clk, so that its 8,986 flops (first synthesis) stay under about 500 a chain.
- The top's core_clk flops are ordered along a snake through columns of the strip, 5.4 um wide, from
  west to east, and cut into 19 equal chains, so that chain 64 + k covers about the k-th nineteenth of
  the strip's width. Its scan_in and scan_out pins stand on the north edge above that stretch, a quarter
  and three quarters of the way along it. The mgmt_clk chain lies in the register block, and its pins
  stand at the east end of the north edge. No chain end then runs down a channel between partitions,
  as every one did in runs R3f and R4 with the pins at the centre of the south edge.
- The partitions' chains keep a snake through rows, and their pins stand under each partition.
- The first stage of a synchronizer is never the end of a chain.
- ASAP7's SDFHx1 has only QN, so a chain inverts wherever it passes one. The shift simulation through
  every chain, which is one of our own checks, allows for that.

Floorplan
=========

The outline is a rectangle of about 3:1. The eight partitions stand in a row along the south edge, each
directly above its SerDes pins. The top's logic and SRAMs lie in a strip north of them, and each
partition's three SRAMs sit directly above it. Received data runs north through its column (SerDes,
partition, SRAMs, patch, link layer) and transmitted data runs south in the same column. The engine and the
queue sit at the centre of the strip, so that the farthest partition and the farthest delay buffer are each
one register transfer (about 200 um) away. The register port is on the east edge.

First estimate
--------------

We first sized the outline from the planned cell counts at about 0.15 um2 a cell, scan included. The
table below is that first estimate. The measured outline follows it.

=================================== ========================================== ===============
quantity                            derivation                                  value
=================================== ========================================== ===============
partition cell area                 20,000 x 0.15 um2                           3,000 um2
partition core at 58%               3,000 / 0.58                                5,170 um2
partition outline                   51 x 102 um (57.7%)                         5,202 um2
top cell area                       18,000 x 0.15 um2                           2,700 um2
SRAM area                           24 x 8.36 x 28 um                           5,618 um2
top area needed at 52%              (2,700 + 5,618) / 0.52                      16,000 um2
strip height                        28 um SRAM, 1 um halo on each side, 7 um    37 um
                                    band at the north edge
die width                           8 x 51 um and 7 channels of 1 um            415 um
die height                          102 + 37 um                                 139 um
area left to the top                415 x 139 - 8 x 5,202                       16,069 um2
top utilization                     8,318 / 16,069                              51.8%
aspect ratio                        415 / 139                                   2.99
=================================== ========================================== ===============

With the measured cell areas of run P1 the outline becomes:

=================================== ========================================== ===============
quantity                            derivation                                  value
=================================== ========================================== ===============
partition cell area                 placed, taps included                       2,872 um2
partition outline                   53.568 x 93.960 um (core 52.704 x 92.880)  5,033 um2
partition utilization               2,872 / 4,895                               58.7%
top cell area                       placed, taps included                       7,842 um2
top area needed at 52%              (7,842 + 5,618) / 0.52                      25,885 um2
die                                 444.528 x 148.230 um                        65,892 um2
area left to the top                65,892 - 8 x 5,033                          25,628 um2
top utilization                     13,460 / 25,628                             52.5%
aspect ratio                        444.528 / 148.230                           3.00
=================================== ========================================== ===============

The partitions stand 2.16 um apart, well inside the 12 um channel limit.

Outline at RTL freeze
---------------------

At RTL freeze the outline is derived again from the placed cell areas of the frozen RTL (database
6_detail_place of each level, measured by our floor_metrics script). The partition keeps its width,
which the tile's columns fix, and takes the height that 58% gives, in whole rows of 0.27 um; the top
takes the area that 52% gives for its cells and SRAMs.

=================================== ========================================== ===============
quantity                            derivation                                  value
=================================== ========================================== ===============
partition cell area                 placed, taps included                       2,944.5 um2
partition core at 58%               2,944.5 / 0.58                              5,076.7 um2
partition core                      52.704 x 96.39 um (357 rows)               5,080.1 um2
partition outline                   53.568 x 97.47 um (same margins as now)     5,221 um2
top cell area                       placed, taps included                       8,080.5 um2
top area needed at 52%              (8,080.5 + 5,617.9) / 0.52                  26,343 um2
die                                 8 x 5,221 + 26,343                          68,111 um2
=================================== ========================================== ===============

These are the bounds that join the limits as goals on die_area_um2: at most 5,221 um2 for fec_phy and
68,111 um2 for fec_tile. The built outline (run R2) is smaller: 53.568 x 94.23 um (5,047.7 um2, starting
utilization 60.0%) and 444.528 x 148.23 um (65,892 um2, top starting utilization 53.7%), both inside
the 2-point band of the targets. Run R3 adds eight rows of port buffers under the partitions and keeps
the strip's height above them, which makes the tile 444.528 x 152.01 um (67,572 um2).

Utilization is measured by our own script: a partition's cell area over its core, and the top's cells and
SRAMs over the die less the partitions.

Placement rules
---------------

These are the rules as the floorplan script applies them.

- The partitions stand in a row, 2.16 um apart, well inside the 12 um channel limit. Eight rows of cells
  lie under them (2.16 um), clear of them by the 1.08 um halo. They hold the port buffers of every port
  wired to a partition (SerDes data, rx_rst_n, tx_rst_n, and the partitions' scan_in and scan_out), each
  right under the partition pin that it serves.
- The SRAMs stand unrotated (28 um tall) in one row, three to a column, starting on a multiple of 2.16 um
  so that the M4 tracks meet their pins. The pins of fakeregfile_64x64 are on its west edge in R0. In every
  column sram0 stands mirrored (MY) at the column's west edge with its pins facing east, and sram1 (R0)
  and sram2 (MY) stand back to back in the middle of the column, sram1's pins facing the channel it shares
  with sram0 and sram2's facing the channel towards the next column.
- Each macro has a 1.08 um halo, which keeps taps and cells off its edges.
- The top's logic fills the rest of the strip. The engine and the queue are placed by the tool and land at
  the centre, between columns 3 and 4.
- Partitions route on M2 to M6. The top routes on M2 to M7 and crosses partitions on M7 only.

Pins
----

=============================================== ================ ==========================================
ports                                           edge             place
=============================================== ================ ==========================================
serdes_rx_data, serdes_tx_data, rx_clk, tx_clk, south            under partition i
rx_rst_n, tx_rst_n of phy i
scan_en, scan_in[63:0], scan_out[63:0]          south            scan_en at the centre, the rest under
                                                                 partition i
scan_in[83:64], scan_out[83:64]                 north            above the stretch of the strip that
                                                                 each chain covers
link_rx_*, link_tx_* of phy i                   north            above column i
core_clk, core_rst_n                            north            centre
reg_*, mgmt_clk, mgmt_rst_n                     east
=============================================== ================ ==========================================

Clock trees
===========

core_clk enters at the north centre. The tree builder of OpenROAD builds the tree of the top's registers
from LVT buffers (BUFx4 to BUFx12), and our own steps add the rest:

- Each SRAM clock gate (ICGx4) is first hung one level above the leaf buffer of the register nearest to it,
  and then one level higher where that brings its SRAM nearer the registers' mean arrival. At one level
  above the leaves, column 0's SRAM clock pins came 58 ps after the mean in run R2.
- Each partition's core_clk pin is fed by a chain of BUFx12 of its own, one every 60 um at most, from the
  tree buffer whose arrival lands nearest the registers' mean less the partition's own insertion (the mean
  of the shortest and longest clock path in its view). The partitions' flops are thus clocked with the
  top's.
- The end partitions lie 250 um from the root, so the registers' tree starts behind delay buffers (BUFx12)
  until the farthest feed can meet its target. They stand 15 um apart on either side of the root, since two
  of them stacked at the root were the tile's worst static drop (2.18% in run R2).
- The trunk nets (between tree buffers, gates, delay buffers and partition pins) take a non-default rule of
  double spacing, so that their routed delay stays near the estimate. Leaf nets keep the default rule.
  The global router routes the clock nets first.
- Before global routing, a register more than 14 um from its leaf buffer moves to the nearest leaf buffer of
  the same tree within that reach whose output arrives within 10 ps of its own leaf's at SS (two such
  registers a leaf at most). The tree builder's clusters left registers up to 35 um from their leaf, and a
  leaf with ten registers 11 to 16 um from it read 71.5 ps of clock slew at TT in run R3e.
- The tile's ECO stage routes only the nets that it touched, so the trees keep their wires. Only if that
  route fails does it route every net again, on the global routes that it keeps.

Skew is balanced over all core sinks together, SRAMs and partition flops included, and is judged by flat
timing, since sign-off at one level sees only that level's registers.

The insertion limit of 595 ps holds at SS with the 5% late derate and an offset:

=============================================== ===========
item                                             delay
=============================================== ===========
port to partition clock pin, balanced            at most 220 ps
partition pin to flop, balanced                  at most 220 ps
balanced arrival                                 at most 440 ps
scheduled offset                                 at most +120 ps
offset sink before derate                        560 ps
offset sink with the 5% late derate              588 ps, limit 595 ps
=============================================== ===========

Useful skew is used only where a path report shows the need, at most 120 ps from balanced arrival. Each
offset is listed with its sink, its path and the slack with and without it, and the hold paths beside the
sink (shifters, short buffers, scan) are checked before the offset is kept. Port registers take no offset.

rx_clk[i] and tx_clk[i] enter under partition i and have their trees only inside it, at most 350 ps of
insertion and 80 ps of skew.

Port timing
===========

The link-layer budgets (450 ps) count from the mean arrival of core_clk at the port registers
(at_mean_arrival in the SDC), since the link layer is clocked from the same balanced distribution. The
register port's budgets (5 ns) count from the mean arrival of mgmt_clk at its port registers. The minimum
input delay of 0 ps costs about one hold buffer on each of the 1,208 link-layer inputs, within the top's
hold-buffer share of 10%.

The scan ports take the link layer's 450 ps in both modes, counted from the mean arrival of their chain's
clock. The functional clocks meet it as well, and the flow, which reads the functional SDC alone, then
repairs hold on every scan input.

The SerDes budgets (710 ps) count from the clock at the tile's pins, not from the mean arrival, because
rx_clk and tx_clk have their trees only inside the partition and the SerDes sees the clock at the pin.

- serdes_rx_data is captured on the falling edge of rx_clk. Data launched by the SerDes on the rising edge
  at the pin then has half a period (889 ps) of hold margin against an insertion of up to 350 ps, so the
  input needs no hold buffers. A rising-edge capture would need about 300 ps of hold delay on each of the
  40 bits. For setup, the falling edge leaves 889 - 710 - 50 = 129 ps, plus the insertion, for the path
  from the pin and the setup time. The captured word goes on to the rising edge through a half-cycle path
  inside the partition.
- serdes_tx_data is registered on the rising edge of tx_clk. Insertion, clock to output and the path to the
  pin must fit in 1778 - 710 - 50 ps.

Partition budgets
-----------------

A partition's own port budgets are not locked. They follow from the flights that the tile measured in
run R2 (routed tile, SS, extracted wires), counted from the mean core_clk arrival at the partition's
registers: for an input, the arrival at the partition pin, and for an output, the period less the
uncertainty less the required time at the pin. The outside budget is the worst flight with some margin,
and the partition keeps the rest of the 941.18 ps period, less the 30 ps uncertainty, for its port buffer,
hold delay, wire and setup.

================================ ================ ================ ===================== =================
ports                            worst flight     outside budget   inside (941 - 30 -    inside used, R2
                                 at the tile                        outside)              partition
================================ ================ ================ ===================== =================
cfg_*, txb_valid, txb_data,      526 ps (cfg_rx\_ 560 ps           351 ps                226 ps (txb_data)
dec_* (inputs)                   enable, phy 0)
core_rst_n                       292 ps (phy 6)   376.5 ps         534 ps                481 ps
syn_* (outputs)                  679 ps (syn\_    690 ps           221 ps                198 ps
                                 kind, phy 1)
rxb_*, txb_ready, sts_*          under 679 ps     600 ps           311 ps                292 ps (rxb_valid)
================================ ================ ================ ===================== =================

The 526 ps input flight includes the 855 ps edge that a long wire of the tile delivered at phy 0's
cfg_rx_enable pin, which flat timing showed 55 ps short. The partition's hold repair had put a delay cell
ahead of the port buffer, where the slow edge cost it 608 ps. Three changes follow:

- Each port's net to its port buffer is kept out of repair, so hold delay comes after the buffer.
- The partition's views carry a slew limit of 150 ps on every data input, which the tile's repair then
  meets at the pin. The slow and typical views take their arcs at that slew, the fast view at a sharp
  edge, since each is the worse case for the check it serves.
- The views are written with the 5% derates in place. The tile derates a view's delay arcs itself, but its
  setup and hold arcs are constants, so without the derates they lacked the partition's own variation.
  Flat hold on the tile's scan inputs was 9 ps short where the views passed, and with the derates the
  fast view's hold arc on scan_in[6] grows by 7 ps. The view's delay arcs then take the derate twice,
  which is pessimistic by 5% of the partition's clock-to-output delay.

The views also take the clock edges that the tile delivers at the partition's pins (run R2, worst of the
eight partitions): core_clk 46, 41 and 38 ps at SS, TT and FF, and rx_clk and tx_clk 33, 21 and 15 ps.
Within the partition these change little. With the tile's edges in place of the SDC's driver, the
partition's worst hold at FF stays at +8.7 ps, since the tree's common path carries the difference to
both ends of each path.

The hold margin of the partition's repair stays at 10 ps, which covers the step from the flow's
parasitics to sign-off's. Flat hold inside a partition equals the partition's own, so the difference
between the levels lies in the port paths, which the derated views now carry to the tile's repair.

The SerDes and scan budgets of a partition add 40 ps to the tile's (750 ps against 710, and 490 ps
against 450) for the tile's port buffer, about 25 ps at SS, and its wires of a few microns.

Repair margins
==============

Each routing stage repairs on its own estimate of the wires, and the next stage reads different wires.
The margins below are taken from what the stages did to the same endpoints and pins in earlier runs.

Global routing
--------------

Global routing's repair works on its own estimate of the wires, so the detailed route moves every
endpoint's slack. In run R5 the tile's endpoints within 60 ps of failing moved as follows from the
estimate after repair to the extraction of the detailed route (scripts/stage_shift.py on the
endpoint reports that the two stages write; a positive loss is slack lost):

=============================== ======== ============ ============ =========== ========== ==========
class                           count    worst at GR  worst after  median loss 95% loss   max loss
                                                      DR
=============================== ======== ============ ============ =========== ========== ==========
setup, core_clk flop D          1,562    +5.6         -1.5         -1.6        19.3       52.0
setup, partition inputs         3        +46.0        +57.1        -11.1       -6.5       -6.5
hold, core_clk flop D           6,545    +15.1        +7.7         1.1         2.9        19.5
hold, core_clk flop SI          8,617    +14.9        +9.7         0.6         2.5        15.5
hold, partition inputs          24       +16.0        +12.9        5.3         9.9        10.1
hold, link-layer ports          663      +37.3        +35.0        3.0         6.0        19.4
hold, register file pins        1,281    +15.1        +11.3        -8.4        3.8        10.0
=============================== ======== ============ ============ =========== ========== ==========

- Setup. The median endpoint gains a little, and 95% lose at most 19.3 ps, which the setup margin of
  20 ps covers. The largest loss (52 ps, at a syndrome-queue register) is on a single path, which the
  ECO's sizing mends on the extracted wires. A margin for the tail would oversize every path for a few,
  so the setup margin stays at 20 ps. Global routing's repair ended at +5.6 ps, short of that margin,
  so the detailed route read -1.5 ps at one endpoint.
- Hold. 95% of every class lose at most 10 ps, and the largest single loss is 19.5 ps. The margin of
  15 ps covers the classes to their 95th percentile with 5 ps to spare, and the detailed route read
  +7.7 ps with no miss.
- Slew. Global routing's repair keeps every pin 15% under its limit. Run R3b measured the estimate up to
  8.5% under the extraction, and R5's detailed route had two pins over 320 ps (329.3 and 328.4 ps at
  SS), both mended in the ECO.
- In runs R3f and R4 the tile's worst setup moved 44 ps, from +16.2 ps at global routing to -27.6 ps
  after the detailed route (its endpoint was not recorded). Then the top's scan ports stood at the south
  edge, and their wires ran down the channels between the partitions; a scan output was the worst
  setup endpoint of the wire-length probe at global routing. No scan port is among R5's setup
  endpoints within 60 ps.

The routed tile of R5 thus came out of the detailed route at -1.5 ps of setup, +7.7 ps of hold and two
slew pins over the limit. The ECO only resized 127 cells (62 of them to another threshold voltage),
added six buffers (five for hold, one at an SRAM pin) and routed the 303 nets that it touched.

The hold repair of the tile's ECO keeps 15 ps more on the paths from the tile's scan ports into the
partitions' chains. There the partitions' fast views read up to 15.2 ps more hold slack than flat
timing (run R5: +13.4 ps in the view against -1.8 ps flat at g_phy[2].u_phy/scan_in[6]).

ECO
---

The ECO repairs on the extraction of the detailed route and then routes only the nets that it touched,
so an untouched wire keeps the extraction that the repair read. Should that route fail, every wire is
routed again on its guides. A rebuilt wire can come out slower, because its neighbours change: in run
R3f the ECO's route of every wire took one 166 um wire of the scan_out[64] path from 260.8 ps to
335.6 ps at SS, 29% more, on the same layers and length, with its extracted capacitance up from 27.8 to
34.9 fF. The tile's electrical repair in the ECO therefore holds every cell input to 245 ps, which is
320 ps divided by 1.29 with about 1.5% to spare for the step between this extraction and sign-off's. The
partition's ECO has not needed a full route, and its repair keeps the cells' own limits.

Power and IR drop
=================

The static IR limit of 3% a rail is shared as 1% inside a partition and 2% at the top, since the drops of
the two levels add. The partition grid has M1 and M2 rails and M5 and M6 straps, with supply pins on M6. The
top adds M7 straps over the whole tile, 0.544 um wide with each net every 10.8 um, which are its supply
pins. The tile's supplies thus end on M7, its top routing layer, and the chip's grid reaches them from M8.
With the supplies fed at those pins, release 1.3's tile drops 0.69% (VDD) and 0.93% (VSS) at the top in
sign-off (run R10), within its 2%.

Power comes from the testbench's workload run. Each SRAM counts at 1.5 mW. The tile's IR drop counts each
partition at the power of that partition's own sign-off run on its workload, which the sign-off command
takes by default for a hardened block. A partition without a passing run of its own therefore fails the
tile's check.

Cell counts
===========

The measured figures come from the first synthesis with OpenROAD-flow-scripts (Yosys, WC corner,
hierarchical, LVT and RVT), run P1 in the run records. Buffers and ties are included.

============================ ================ ================ ==============================
level                        planned cells     measured cells    cell area after placement
============================ ================ ================ ==============================
fec_phy, each of 8           20,000            20,320            2,872 um2 (20,176 placed cells)
fec_tile, own logic          18,000            52,496            7,842 um2 (56,544 placed cells)
whole tile                   178,000           215,056
============================ ================ ================ ==============================

QUEUE_DEPTH is 24, the lowest value that passes the eight-phy burst, because the top is far above 18,000
cells at any depth. The partition is on plan. The top is about three times its planned size, and we
correct the planned size to 52,500 cells rather than cut function. Most of it is storage that the
function needs at 1.0625 GHz:

- transmit skid buffers, two 150-bit registers a phy (about 9,700 cells),
- the syndrome queue, 24 entries of about 60 bits with the round-robin pick (about 7,900 cells),
- the register port's 40 saturating 32-bit counters and read multiplexer (about 6,800 cells),
- the patch output registers and correction logic (about 6,400 cells),
- the delay buffers' write and read scheduling (about 6,100 cells),
- the decoder engine (about 7,100 cells).

The locked cell ceilings (40,000 for fec_phy and 36,000 for fec_tile) let the synthesized netlist hold 1.5
times as many cells, so both levels are within them.

RTL freeze
==========

RTL freeze is declared with the first full pass of both levels (run R2 in the run records). The frozen
RTL is rtl/ as of commit 16a4ef8, unchanged since; the testbench is tb/ as of commit b359955. At the
freeze the bench's coverage is 100% of lines and branches at both levels (fec_tile 852 lines and 320
branches, three points excluded with their reasons in signoff/fec_tile.toml; fec_phy 361 lines), and
``make coverage`` runs in CI.

From the freeze on, an RTL change needs a reason from a report, a review finding or a failing test, named
in its commit message, and the levels are rebuilt from synthesis.

Functional ECO 1: clear on read
===============================

Release 1.2 adds the CONTROL register and its clearing read (interface specification, section Clear on
read) to the signed-off tile as an ECO. Since release 1.3 the ECO is applied to the tile's layout with
its supply grid on M7. The released RTL and scripts stay as they are, so ``make`` still rebuilds the
routed tile to the same database. The change is held in two patches:
eco/eco1_rtl.patch for rtl/reg_block.sv and eco/eco1_tb.patch for the tile bench. ``make eco1-sources``
applies both to a copy in build/fec_tile_eco1/src, and the patched bench runs on the patched copy in CI.
The partition is not touched, and its GDS stays byte for byte that of the tile's build.

Derivation
----------

No tool computes a functional patch, so we derive one from the netlists. The patched copy is synthesized
with the tile's own configuration, and the register block of both netlists (module reg_block, kept as a
module by hierarchical synthesis) is compared with ``scripts/eco_derive.py``:

- Registers keep their names in both netlists, while gates and nets do not. Every net of both is
  simulated on 16,384 patterns, with inputs and registers matched by name. The command address is drawn
  mostly from the register map, and the counter words carry runs of ones from their low end, so that
  carries and saturation are reached.
- A register whose next state differs, or an output whose value differs, is a target. Each round finds
  the old nets whose replacement mends targets, from the values that each net must take, and replaces
  them with a net of either netlist that takes those values. The cells that the new net needs are copied
  from the new netlist. Where the new logic ends in a fresh cell, that cell drives the old net itself, so
  the old net's wires to its loads stay. Gates left without loads are removed.
- The flow took synthesis's buffers out of the routed tile, so they are taken out of the old netlist too,
  and every old net is named by a cell that exists in the database.
- ABC's combinational equivalence check (``cec``) then compares the patched register block with the new
  one, every register cut into an input and an output. Each counterexample joins the patterns and the
  rounds go on. A target that fails twice is rebuilt from the new netlist down to its registers, with no
  net taken over on its simulated values alone. The plan is written only once the check passes.

The plan names each new cell with its master and connections, each rewired pin and each removed gate.

Layout
------

``flow/eco1.tcl`` applies the plan to the routed tile:

- The new cells start at the mean place of the cells on their nets, and only the fill around those places
  is taken out (8 um to each side and three rows up and down). Every start cell is locked, the detailed
  placer puts the new cells into the free sites, and the stage fails if a start cell moved.
- The CONTROL flop takes the clock leaf net of the nearest flop of the register block. It is not a scan
  flop and stands on no chain, since the chains and their lengths are those of the routed tile.
- The new cells come at the synthesized sizes, and the old nets that they load were buffered for their
  old loads. Electrical and setup repair therefore run on the placement estimate of the touched nets
  alone, with every other net held by dont_touch. A start cell that the repair resizes to another width
  gets its old master back, and threshold-voltage swaps stay. New cells and the repair's buffers keep a
  site free on each side, so that the start cells' pins keep their access.
- Only the nets whose pins changed lose their wires. The router puts them back into the old wiring with
  every net's non-default rule taken off for the route, as in the tile's own ECO, and the stage fails if
  markers remain.
- The removed gates' output nets go with them, and so does any buffer of the flow that a removed gate
  leaves without a driver, since such a buffer leads only to loads that the plan moved. The fill goes
  back, and the stage writes the routed patch (11_eco_route).
- A stage of its own (``flow/eco1_repair.tcl``) extracts the routed patch and repairs setup and slew by
  threshold-voltage swaps alone, since the flavours of a cell share its outline and pins and a swap keeps
  every place and wire. The swaps are made on the database one at a time: the largest cell delay on the
  worst setup path goes to the next faster flavour, and a swap that does not help that path's endpoint,
  worsens the worst setup slack or takes hold below 5 ps is undone. Flops and macros keep their masters,
  and so does the clock network, except the drivers of the listed clock trunks that the patch's wires
  load, which go to SLVT (the frozen table names them). The drivers of nets over the slew limit go to
  SLVT. The stage fails if any net has lost its wires, and reports any miss that remains for sign-off to
  judge. OpenROAD's ``repair_timing`` made the same kind of swaps in run R6 but took the wires off the
  swapped cells' nets (runs/eco1_r6.rst), which is why the stage makes its own.
- The tile's own scripts then check the route, write the final views and stream the GDS, in a folder
  whose build/fec_tile is the ECO's.

Its sign-off configuration (signoff/fec_tile_eco1.toml) includes the tile's limits and a [frozen] table
whose start is the routed tile of the same build.

Metal-only alternative
----------------------

Release 1.1 has no spare cells, so this ECO places new cells and is an all-layer change. A metal-only
version would have needed spare cells of the new cells' kinds within reach of the register block before
release 1.1 was taped out (the counts are in the ECO's run record), and the CONTROL flop among them.
