=============
Design review
=============

Reviewers who had no part in the plan worked concrete cases through it and reported the faults they could
show. Rows R1 to R6 come from the review of the architecture plan, rows S1 to S6 from a second review of the
specification. Each fix is in the specification, and each row names the test or run that covers it. Bench
runs are runs of the tile's testbench (tb/fec_tile_tb.sv, selected by +test=NAME), and their results are
kept in the run table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R1
     - Three phys with every codeword in error never show zero syndromes, and a header bit error in every
       block A gives 32 bad headers in 64. A lock held by syndromes or headers drops, and the blocks then
       leave unchecked.
     - serious
     - Lock is acquired on zero syndromes with valid headers. Once a phy is codeword-locked, headers are
       ignored and lock is lost only on 8 consecutive bad verdicts returned on dec\_. Queue drops are no
       verdict.
     - Bench run sustained: three phys with every codeword in error for at least 320 codewords, errors in
       header symbols and in the FEC field. Lock never changes and every block leaves corrected.
   * - R2
     - Eight phys aligned, syndromes at cycles 1, 15 and 29, a pick every 4 cycles from cycle 2. At cycle 29,
       24 have arrived and 7 are picked, so 17 wait, and a queue of 16 drops one.
     - serious
     - A landing register per phy in front of a shared pool, QUEUE_DEPTH counted over all holders and set
       to 24 (24 to 32 allowed). The cycle model gives the tolerance at 16, 24 and 32.
     - Bench run burst at depth 24 from several phases and round-robin starts, with no drop. The queue's
       cycle model (model/queue_model.py).
   * - R3
     - Block A carries an error and is written as clean. An rx reset or a stopped rx_clk comes before B, no
       syndrome follows, and A leaves as clean with the error in it.
     - serious
     - Every block is written as not checked. Each complete codeword sets the status of both blocks by
       masked writes.
     - Bench run resets: an rx reset of minimum length, and a stopped rx_clk, in each cycle between A's
       and B's writes with an error in A. A leaves as not checked or uncorrectable, never clean.
   * - R4
     - 300 ps of trunk and 270 ps in the partition give 570 ps, 599 ps with the 5% late derate, over the
       595 ps limit before any offset.
     - serious
     - Balanced arrival at most 440 ps (220 ps to the partition pin, 220 ps inside), so an offset sink
       reaches 560 ps, 588 ps derated.
     - Own insertion and offset script on the routed tile, flat, at SS with derates.
   * - R4a
     - The 450 ps link-layer budget was referred to the ideal port clock, which leaves 461 ps for a register
       clocked at 570 ps.
     - not a fault
     - The budgets count from the mean clock arrival at the port registers, and port registers take no
       offset. Each link-layer input needs about one hold buffer, within the top's 10% share.
     - Sign-off timing of the link-layer ports at SS and FF, and the own hold-buffer share script.
   * - R5
     - An outline of 480 x 160 um with a 50 um strip leaves the top at about 15% utilization.
     - serious
     - Re-derived to about 415 x 139 um, with partitions of 51 x 102 um 1 um apart and a 37 um strip, which
       gives 51.8% at the top. The final figures come from the first synthesis.
     - CI floorplan script, which holds each level to 58% and 52%.
   * - R6
     - With free-running clocks each SRAM draws 5.9 mW by its Liberty, which sign-off adds to the 1.5 mW that
       is counted, 177 mW for 24 macros in power and IR drop.
     - serious
     - A clock gate on each SRAM clock pin inside the wrapper, enabled by that port's enable.
     - Power of each SRAM instance from the workload on the routed tile, and the IR run.
   * - S1
     - Once codeword-locked, rx_align ignores headers. A dead link of all-zero bits has zero syndromes in
       every codeword, so the phy stays locked and every block leaves as clean.
     - serious
     - Headers are checked after correction (engine) and on zero syndromes (partition). Such a codeword is
       uncorrectable and a bad verdict, so a run of them loses lock.
     - Bench run lock, with an all-zero stream after lock. Lock falls after 8 codewords, and the blocks
       leave as uncorrectable.
   * - S2
     - tx_encoder holds block A until B comes, so the last block of an odd-length transmission is never
       sent.
     - serious
     - If no B comes within TX_PAIR_TIMEOUT (64 cycles), the codeword is completed with the idle block B.
     - Bench run transmit, with odd-length bursts followed by silence. Every block reaches serdes_tx_data
       in a valid codeword.
   * - S3
     - rx_clk's tree is only inside the partition. Timed from the mean arrival, a rising-edge capture of
       serdes_rx_data behind 300 ps of insertion shows no hold failure, though data launched at the pin
       with a 0 ps minimum changes 300 ps before the capture edge.
     - serious
     - SerDes budgets count from the clock at the tile's pins. serdes_rx_data is captured on the falling
       edge of rx_clk.
     - Sign-off timing with the pin reference for the SerDes ports, at SS and FF.
   * - S4
     - On repeated idle codewords a false offset can show valid headers in every block. Block lock then
       holds there, codeword lock never comes, and nothing forces a new search.
     - serious
     - A codeword search limit of 16 codewords after block lock forces a slip. The idle codeword shows an
       invalid header at every false offset.
     - Bench run offsets: all 150 starting offsets with idle codewords only, and a stream with valid
       headers at a false offset. Lock comes at the true offset each time.
   * - S5
     - The tile's IR check has no power figure for the partitions, so their drop would be counted at no
       current.
     - serious
     - The tile counts each partition at the workload power of that partition's own sign-off run, which the
       sign-off command takes by default for a hardened block. A missing partition run fails the tile.
     - The tile's ir check in its whole sign-off run (run R2): each fec_phy counts with the 10.03 mW of
       its own run; VDD dropped 2.18% against 2% and was listed in signoff/pending.
   * - S6
     - A block of three words in the 4-4-4-3 pattern, with one cycle of synchronizer jitter, follows the
       one before it after 4 or 5 cycles, not 7 or 8. Logic that assumes 7 loses a block.
     - serious
     - Minimum spacing of 4 cycles specified at rxb\_ and link_rx. rx_syndrome and the delay buffer take a
       block in any cycle.
     - Bench assertion on link_rx spacing, active in every run.

Release 1.2: clear on read
--------------------------

The CONTROL register and its clearing read (interface specification, section Clear on read) were reviewed
in the same way before the RTL was changed, by a reviewer who had only the requirements and the interface
specification. Rows E1 to E10 are the result. Each fix is in the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - E1
     - A clearing read is made in the core domain and mgmt_rst_n is asserted before the requester takes
       reg_rdata. The counter is cleared and its value is lost, and a request still raised after the reset
       is taken again as a new clearing read.
     - serious
     - Specified as an outcome: the read is not acknowledged, and the counter is cleared or left as it is
       (the order is free). A design that subtracts the returned value later would need its own review,
       and the loss is accepted for a reset of the management side.
     - Bench run registers: mgmt_rst_n 0 to 7 mgmt cycles into a clearing read of a counter holding 2,
       and a request held over the reset. An acknowledged read returns 2 and clears, any other leaves 0 or
       2, and counting goes on.
   * - E2
     - Nothing said that a request makes one access. A design that samples the register in several core
       cycles would clear the counter in each of them.
     - minor
     - Every request makes exactly one access in core_clk, in one core cycle between reg_req rising and
       reg_ack rising.
     - Bench run registers, collision sweeps: for each counter kind, the reads that returned the event and
       those that did not lie exactly one step apart.
   * - E3
     - The collision rows covered a plain read and a write clear, not a clearing read, and the counter
       section still said that a read has no side effect.
     - clarification
     - A row for an increment in the cycle of a clearing read: the read returns the value before the
       increment, and the counter becomes the increment, also when saturated.
     - Bench run registers, collision sweeps on phys 0 to 4 (corrected codewords, corrected symbols with
       +2, uncorrectable, late drop, lock loss). Every read returns 0 or the increment, and the returned
       value and the rest equal the increment. On the register block alone (make eco1-checks), for all
       40 counters from any register state: a clearing read returns the value and leaves exactly the
       increment, also at and one below saturation, and a plain read leaves the saturating sum. Each case
       is reached with every increment that the counter's kind can take (up to +3 for corrected symbols
       and queue drops, +2 for uncorrectable codewords).
   * - E4
     - The access cycle is only known to lie between reg_req rising and reg_ack rising, so a test cannot say
       in which period an event near the read falls.
     - clarification
     - With CLEAR_ON_READ 1 every event is counted exactly once, so the returned values and a final read add
       up to the number of events.
     - Bench runs traffic and traffic +seed=7: clearing reads of all 40 counters in mid-traffic, then plain
       reads. The returned values and the final reads equal the link_rx totals.
   * - E5
     - core_rst_n alone turns CLEAR_ON_READ off, and firmware that sums the returned values then counts every
       event again on each read. mgmt_rst_n alone leaves the bit set.
     - minor
     - CONTROL is reset by core_rst_n only and kept over mgmt_rst_n. Firmware reads CONTROL back and writes
       it again when it reads 0.
     - Bench run registers: CONTROL kept over mgmt_rst_n and 0 after core_rst_n, and core_rst_n 1, 4, 7
       and 10 cycles into a held clearing read.
   * - E6
     - 0x003 was an unused word in release 1.1. Firmware for release 1.2 on a 1.1 tile writes CONTROL, which
       is ignored there, and over-counts.
     - minor
     - Firmware finds the feature by writing 1 to CONTROL and reading it back, since a release 1.1 tile
       reads 0 there.
     - Bench run registers: CONTROL reads 0 after reset and 1 after a write of 0xFFFFFFFF.
   * - E7
     - A read of CONTROL itself could be taken to clear CONTROL.
     - clarification
     - Only the 40 counter addresses are cleared by a read. A read of any other address has no side effect.
     - Bench run registers: with the bit at 1, reads of ID, ENABLE, LOCK, CONTROL, unused words and
       aliases (0x004, 0x015, 0x04D, 0x050, 0x210 and others) leave every counter at the link_rx totals.
   * - E8
     - Writes to CONTROL bits [31:1] were not said to be ignored.
     - clarification
     - Bits [31:1] read 0 and ignore writes, and firmware writes them as 0.
     - Bench run registers: a write of 0xFFFFFFFF reads back 0x00000001, and a write of 2 turns the bit off.
   * - E9
     - Counters read in separate requests are cleared at different times, so a period can show 0 corrected
       codewords and 2 corrected symbols.
     - clarification
     - Each counter is cleared by its own read, and only sums over many periods can be compared.
     - Bench runs traffic and traffic +seed=7 compare only the sums over all reads.
   * - E10
     - With the bit at 1 a diagnostic read by another program takes counts away from the firmware's totals.
     - clarification
     - One program must own the counter reads while CLEAR_ON_READ is 1.
     - none: a rule for the firmware, not the tile

Supply grid and partition budgets
---------------------------------

After release 1.2, two targets were found to be checked more loosely than the requirements and the
specification state. Rows G1 and G2 are the result. Each fix is in the specification (sections Power and
IR drop, and Partition budgets), the flow and the sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - G1
     - The tile's grid added M8 and M9 straps over its M7 straps and put its supply pins on M9, and its
       abstract blocked every layer from M1 to M9 over the whole core. ASAP7 has nine metal layers, so the
       expander's top had no layer left to cross any of its six tiles (about 0.41 mm2 of die), and its
       grid had to land on the tiles' M9 straps. The requirements route the top to M7.
     - serious
     - The tile's grid ends on its M7 straps, which are its supply pins, and the abstract blocks the
       layers that the tile uses, M1 to M7. The tile's IR share of 2% is measured with its supplies fed
       at those pins.
     - Sign-off's routing item top_supply_layer (M7 at fec_tile and fec_tile_eco1, M6 at fec_phy) and its
       IR check, run R10.
   * - G2
     - The partition's sign-off configuration gave every core port 376.5 ps outside and the SerDes ports
       730 ps, looser than its SDC. A partition whose syn_kind path grew from 198 ps to 500 ps inside
       passed its sign-off (376.5 + 500 + 30 = 906.5 ps), while with the tile's 679 ps flight the whole
       path needs 679 + 500 + 30 = 1,209 ps, about 270 ps over the period.
     - serious
     - The partition's sign-off port budgets equal its SDC and the specification's Partition budgets
       table, class by class: 560 ps for cfg\_, dec\_, txb_valid and txb_data, 376.5 ps for core_rst_n,
       690 ps for syn\_, 600 ps for rxb\_, txb_ready and sts\_, 750 ps for the SerDes ports from the
       clock at the pin, and 490 ps for scan.
     - Sign-off's sdc items input_delay and output_delay at fec_phy, runs R9 and R10.
