===============
Burst behaviour
===============

All eight phys share one decoder. Each codeword with nonzero syndromes leaves its partition as a
syndrome record, waits in the syndrome queue (a landing register per phy and a pool of 16 entries, 24
in all) and is loaded into the engine, which takes one codeword every 4 core cycles. A phy delivers a
codeword every 14.17 cycles, so the engine keeps pace with every codeword in error on three phys at
once. A record must be loaded by 111 cycles after its block A is written into the delay buffer, which
leaves time for the masked writes of its corrections before block A is read.

A burst never moves a block in time or order. Every block leaves on link_rx exactly 128 core cycles
after its delay-buffer write, whatever the load on the queue, so a burst changes only the status and the
corrections that a block carries.

When codewords in error arrive faster than the engine takes them for long enough to fill the queue, or
when a record can no longer be loaded in time, the queue drops it:

- both blocks of the codeword leave with status 10 (uncorrectable), with their data as received;
- QUEUE_DROPS_i of the phy counts one for the codeword, before its block A leaves;
- UNCORRECTABLE_CODEWORDS_i does not count it, and the drop gives no verdict to the lock logic, so no
  number of drops can cost a phy its lock.

The link layer therefore sees a dropped codeword exactly as an uncorrectable one, and the two counters
tell them apart.

Measured bursts
---------------

The specification's burst cases and two overloads ran through the tile's testbench on the RTL of
commit 8937aee (run B3, "burst runs on the RTL" in the run records). Waits, occupancy and slack come from the bench's
cycle model of the queue, which agreed with link_rx on every codeword of every run. Figures are in core
cycles. The same three bench runs (sustained, burst, workload) on the final netlists of runs R3e and R3f, the
tile's netlist with its eight partitions as their routed netlist and cells from the kit's Liberty, gave
the same figures in every column (own check bursts, run B4, "burst runs on the final netlists").

.. list-table::
   :header-rows: 1

   * - case (bench run)
     - codewords in error
     - corrected
     - dropped
     - longest wait
     - deepest occupancy
     - least slack to the read
   * - every codeword on three phys, 240 a phy (sustained)
     - 720
     - 720
     - 0
     - 7
     - 2
     - 96
   * - three consecutive codewords on all eight phys, six times (burst)
     - 150
     - 150
     - 0
     - 63
     - 16
     - 40
   * - six consecutive codewords on all eight phys, three times (burst)
     - 147
     - 129
     - 18
     - 97
     - 24
     - 9
   * - every codeword on all eight phys at line rate (workload)
     - 3,200
     - 1,438
     - 1,762
     - 93
     - 24
     - 10

In every run the decode without waiting took 15 cycles from the syndrome to the last masked write, or
16 behind a block write, within the budget of 16. The engine's decode interval, measured in the
workload run, is 4.00 cycles a codeword. The specification's worst burst, three codewords on all eight
phys, filled at most 16 of the 24 entries in these runs. Six consecutive codewords on every phy are beyond
the queue, and there the excess is dropped and counted as above.
