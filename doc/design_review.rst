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
       its own run; VDD drops 2.18% against 2% and stands in signoff/pending.
   * - S6
     - A block of three words in the 4-4-4-3 pattern, with one cycle of synchronizer jitter, follows the
       one before it after 4 or 5 cycles, not 7 or 8. Logic that assumes 7 loses a block.
     - serious
     - Minimum spacing of 4 cycles specified at rxb\_ and link_rx. rx_syndrome and the delay buffer take a
       block in any cycle.
     - Bench assertion on link_rx spacing, active in every run.
