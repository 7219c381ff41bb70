B1: bench, mutants, coverage and gate-level runs
================================================

The testbench tb/fec_tile_tb.sv was run under ``signoff run --only lock,design,bench``, ``mutants``,
``coverage`` and, at the partition, ``gatesim``, at commit b359955. The bench has 12 runs, which take
about 16 s of simulation together.

Results
-------

========================================= ================= ===================
figure                                    fec_tile          fec_phy
========================================= ================= ===================
bench items                               32 of 32          17 of 17
decode interval (workload)                4.00 cycles       (tile's bench)
mutants, all (bar 26 of 30)               29                28
mutants, control (bar 14 of 20)           19                16
line / branch coverage                    99.4% / 99.4%     100% / 100%
gatesim (synthesized and final netlists)  not run           24 of 24
========================================= ================= ===================

The bench found two design faults, fixed in 16a4ef8: reg_rdata kept the last read value while reg_ack
was 0, and the codeword search limit ended a false block lock after 17 blocks, not 32. The earlier
gatesim failure of test=reset_min from random start states was the bench's own: a tx reset in loopback
cut a codeword in its last word, and the monitor threw the partial block away.

Survivors
---------

These mutants still survive. None was removed by changing the design.

- fec_tile 28 (syndrome_queue pool_late_next, entry 15): acts only when the last pool entry and a phy 3
  entry reach their deadline in the same cycle and phy 3 is granted next. No deterministic sequence was
  found. This is a weakness of the bench.
- fec_tile 108 (tx_encoder ready_seen reset value): tx_path is flushed until sts_tx_active rises, which
  is at least three cycles after the encoder leaves reset, so the tile's ports cannot show it.
- fec_phy 13 (search_blocks saturation at 63): the count restarts at the 32nd block and stops under
  codeword lock, so 63 is never reached.
- fec_phy 23 (fec_partial bit 3): the same bit is flipped in both blocks and cancels in S0.
- fec_phy 92 and 103 (previous_share, previous_addr loaded every cycle): the value loaded every cycle
  equals the one loaded on share_valid for blocks 3 or more cycles apart.
- fec_phy 94 (tx_encoder inject without accept): block B is taken at wait count 62 at the latest, never in
  the timeout cycle.
- fec_phy 108 (syn_syndrome loaded every cycle): the tile takes it only with syn_valid.

Not run
-------

Gate-level runs of the tile were first run in its whole sign-off run (run R2 in full_pass.rst): 24 of
24 pass. Coverage is in CI since RTL freeze. Counter saturation (2^32 events) is excluded from coverage
and not tested.
