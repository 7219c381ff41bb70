B4: burst runs on the final netlists
====================================

The bench's three burst runs (test=sustained, test=burst and test=workload) ran on the final
netlists of both levels together, with ``make own-fec_tile-bursts``. The tile's netlist instantiates
fec_phy eight times, and each instance is the partition's routed netlist, not its RTL. The 24
fakeregfile_64x64 instances use the bench's SRAM model. Of the RTL only fec_pkg is compiled, because
the bench takes constants from it. Sign-off's gate-level runs of the tile take the partitions as RTL,
whereas here both levels are gates. The check is one of the tile's own checks and writes its table to
build/own/fec_tile/bursts.txt.

Netlists
--------

The check ran three times. First on R3d's tile, as below, while it was written; then within ``make
own-checks`` on run R3e (flow of commit 8632558), on sign-off's netlist of R3e's tile (written
2026-12-26 12:26, md5 26e6b00d288708afe5af2887de82203a) and the same partition netlist, where all three
runs passed with the same table (sustained 3.1 s, burst 9.0 s, workload 5.1 s); and within ``make
own-checks`` on run R3f (flow of commit af8aac4), on sign-off's netlist of R3f's tile (written
2026-12-26 17:55, md5 b04471e2f2bcf726921881face7c18f5) and the same partition netlist, where all three
runs passed with the same table again (sustained 3.5 s, burst 4.0 s, workload 3.7 s):

.. code-block:: text

   run             sent  corrected  uncorrectable  decode    longest write  deepest queue  interval
   sustained       720   720        0              15 to 16  23             2 of 24        -
   burst           150   150        0              15 to 16  78             16 of 24       -
   burst overflow  147   129        18             15 to 16  112            24 of 24       -
   workload        3200  1438       1762           15 to 16  109            24 of 24       4.00
   PASS  fec_tile  bursts           3 of 3 runs pass on the netlists (sustained, burst, workload)

The first run's netlists:

.. list-table::
   :header-rows: 1

   * - level
     - netlist
     - written
     - md5
   * - fec_tile
     - build/fec_tile/final.v
     - 2026-12-26 06:45
     - ebc0efb8e8354475e4b9bf7985c8979d
   * - fec_phy
     - build/signoff/fec_phy/layout/final.v
     - 2026-12-25 15:09
     - eb658c57284a081b2aa6a2c232d4a03c

Both were the current build's netlists at the time of the run: the tile's is that of run R3d (its route check of
2026-12-26 06:45, flow of commit 45f677d), the partition's that of run R3 (route check of 2026-12-25
14:51). The tile's timing and slew differ from run to run, its logic does not. As in the other own checks,
the target takes sign-off's copy of the partition's netlist because it is newer than the routed
database. It is byte-identical to build/fec_phy/final.v. The script copies each netlist before it
reads it and prints its date and md5.

Simulator and cell models
-------------------------

- Verilator 5.046 builds the bench with ``--binary --timing`` and a 1ns/1ps timescale, using 3 jobs.
  The model runs on one thread. Each run starts from the checkout's root with its plusargs from the
  design file, and +period_ns=0.94118 is added last, as in sign-off's bench runs.
- Yosys 0.69 writes the cells as Verilog from the kit's typical NLDM Liberty (AO, INVBUF, OA, SEQ
  and SIMPLE, each in LVT, RVT and SLVT), with read_liberty and write_verilog. Cells have no delay.
  read_liberty leaves out the integrated clock gates, so the script models each ICG cell as a latch
  that is open while CLK is low and holds ENA | SE, with GCLK as CLK and the latch. All 180 kinds of
  kit cells in the two netlists have a model.
- The scan shift simulation gives every flop a 10 ps output delay against races on the zero-delay
  clock tree. No such delay is added here, because Verilator settles the tree's buffers and gates
  before the flops that they clock take new values. Every figure below agrees with the RTL.
- The bench holds scan_en and scan_in at 0.
- Each run starts with random values in every flop, SRAM word and bench variable
  (``+verilator+rand+reset+2``, seed 1), so only reset brings the netlist to a known state.

Icarus is not used. Version 13 does not compile the bench, because it rejects its unpacked
structs, its unpacked array parameters and a foreach over two indices. For scale, the Icarus scan
shift simulation of the same two netlists takes about five minutes to compile and run its 502 shift
cycles, while Verilator runs the sustained run's 10,151 core cycles in under 3 seconds.

Run times
---------

.. list-table::
   :header-rows: 1

   * - step
     - wall time
   * - cell models (Yosys)
     - about 1 s
   * - Verilator build, 3 jobs
     - 483 s
   * - test=sustained
     - 2.6 s
   * - test=burst
     - 4.0 s
   * - test=workload
     - 3.3 s
   * - whole target
     - 8 min 15 s

The largest process was Verilator itself, at 2.7 GB. At about eight minutes, the check is in
own_checks_fec_tile and runs with the other own checks.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - sustained
     - burst
     - burst overflow
     - workload
   * - codewords in error sent
     - 720
     - 150
     - 147
     - 3,200
   * - corrected
     - 720
     - 150
     - 129
     - 1,438
   * - uncorrectable (queue drops)
     - 0
     - 0
     - 18
     - 1,762
   * - decode without waiting (limit 16)
     - 15 to 16
     - 15 to 16
     - 15 to 16
     - 15 to 16
   * - longest syndrome to correction write
     - 23
     - 78
     - 112
     - 109
   * - deepest queue occupancy (of 24)
     - 2
     - 16
     - 24
     - 24
   * - decode interval
     - not shown at the ports
     - not shown at the ports
     - not shown at the ports
     - 4.00

Figures are in core cycles. All three runs ended with BENCH PASS and no error. Every BURST line,
including the waits, the least slack to the read and the latency band, is the same as in the RTL
results of "B3: burst runs on the RTL". The bench's queue model agreed with link_rx on every codeword
(720, 150, 147 and 3,200), and the workload printed:

.. code-block:: text

   workload: 1261 corrected codewords delivered in 5054 saturated cycles, 3.9997 cycles each by the fit, 4.0079 by the window
   FIGURE decode_interval_cycles 4.00

Failures seen
-------------

The script ran on two copies of the tile's netlist, each with one inverter replaced by a buffer,
with its output in build/bursts_scratch/:

.. list-table::
   :header-rows: 1

   * - cell changed
     - what the check gave
   * - u_rs_engine/_348_, which drives result_slot0_value[3]
     - errors from cycle 1,253 (``sustained: phy 6: link_rx block with status 01 matches no codeword
       sent``), then each run stopped at the script's 120 s time-out, FAIL with 0 of 3 runs
   * - u_syndrome_queue/_09189_, which drives drop_count[0]
     - BENCH FAIL in each run within 5 s (``sustained: phy 0 counts 4739 queue drops, 0 correctable
       codewords left uncorrectable``), FAIL with 0 of 3 runs

A netlist path that does not exist gave ``FAIL bursts: cannot run: missing input``. The script also
fails a run on a compile error, a crash, a non-zero exit (Verilator stops on $error) or a missing
BURST or FIGURE line. Those cases were not provoked.

Not run
-------

- The other nine bench runs were not run here. Sign-off's gate-level check runs all twelve on the
  tile's netlist with the partitions as RTL (24 of 24 on run R3b).
- The simulation is two-state and has no delays, so it says nothing of timing or of unknown values.
  The four-state check after reset runs on the RTL, so unknown values in the netlists were not looked
  for.
- One random start (seed 1) ran, while sign-off's gate-level runs use three random starts and one
  of all ones.
