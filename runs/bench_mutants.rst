B1 and B2: bench, mutants, coverage and gate-level runs
=======================================================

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

These mutants survived B1. None was removed by changing the design, and run B2 below answers each.

- fec_tile 28 (syndrome_queue pool_late_next, entry 15): acts only when the last pool entry and a phy 3
  entry reach their deadline in the same cycle and phy 3 is granted next. No deterministic sequence was
  found. This is a weakness of the bench.
- fec_tile 108 (tx_encoder ready_seen reset value), fec_phy 13 (search_blocks saturation at 63), fec_phy 23
  (fec_partial bit 3), fec_phy 92 and 103 (previous_share, previous_addr loaded every cycle), fec_phy 94
  (tx_encoder inject without accept) and fec_phy 108 (syn_syndrome loaded every cycle): listed as
  beyond the tile's ports.

B2: survivors answered
----------------------

Mutants were run again on both levels at commit 265f7aa, with the RTL unchanged since the freeze, and
gave the same draw and the same survivors as B1. Each survivor was then examined again on the RTL.

Only fec_tile 28 can be reached through the ports. The mutant flips phy 3's lateness flag whenever the
last pool entry holds a record one cycle from its deadline. When a phy 3 record reaches its deadline in
the same cycle, phy 3 stays a candidate with a late head, and a grant to it loads an empty record, which
the engine returns as an uncorrectable verdict on phy 3's word 0. The rx_cut run gained a sequence for
this (commit c6e2a52): phys 2 to 4 stop after block A of an errored codeword so that their syndromes
arrive a few cycles before the deadline, while the other five phys send ten errored codewords each and
fill the pool, four times. The sequence checks that no uncorrectable verdict is counted, that every
codeword left uncorrectable is counted as a queue drop, that lock holds, and that some of the late
arrivals are corrected and some dropped. On this RTL 4 are corrected and 8 dropped late. With the
mutant, the run fails with ``rx_cut: phy 3: 1 uncorrectable verdicts while the pool filled, every codeword
had at most two errors``.

The sequence reaches the mutant's case in its first trial only, because the last pool entry must take
a record of the same age as phy 3's in the cycle that the engine is free. It depends on the bench's
timing up to that point, so a change earlier in the rx_cut run can move it past the case. It then stays
a valid test of late drops in a full pool, and the mutant would again survive.

The burst checks of commit 8937aee (run B3, "burst runs on the RTL") add a cycle model of the queue to
the sustained, burst and workload runs, which must agree with every codeword's status at link_rx.
Mutants were run again at 8937aee:

``signoff run signoff/fec_tile.toml --only mutants`` and the same for fec_phy:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 519 s
           note: survivor 108 (control): rtl/tx_encoder.sv:225: bit 0 of a constant inverted in 'if (reset) begin', in the logic of g_phy[5].u_phy.u_tx_encoder.ready_seen
   PASS  mutants      2 of 2 items passed, 310 s

======================================= ================= =================
mutants caught (bar)                    fec_tile          fec_phy
======================================= ================= =================
all, B1 at b359955 (26 of 30)           29                28
all, B2 at 265f7aa, before the tests    29                28
all, B2 at 8937aee                      30                28
control, B1 at b359955 (14 of 20)       19                16
control, B2 at 265f7aa, before          19                16
control, B2 at 8937aee                  19                16
======================================= ================= =================

The draw was the same in every run. Coverage stayed at 100% of lines and branches at both levels.

These survivors remain. No test through the tile's ports can catch any of them:

- fec_tile 108 (reset value of ready_seen in phy 5's tx_encoder): ready_seen acts only in the first cycle
  after the encoder's reset, where acceptance also needs txb_valid of two cycles before. tx_path flushes
  txb_valid from the second cycle of any transmit reset on, because sts_tx_active falls in the first.
  Only an encoder reset of two cycles or fewer could show the mutant, and the shortest resets that the
  specification allows hold the encoder for about 15 core cycles (tx_rst_n) or 48 (core_rst_n).
- fec_phy 13 (search_blocks saturating at 47 instead of 63): the count is read only by the search limit,
  as a count of 31 or more, which gives the same answer for every value from 31 up. No output can
  differ. The proof did not finish within its minute.
- fec_phy 23 (bit 3 of fec_partial inverted): the bit is S0's part of the FEC symbols, which enters both
  block shares with weight 1. Every syndrome is the sum of two shares, so the flip cancels in every
  output.
- fec_phy 92 and 103 (previous_share and previous_addr loaded every cycle): share_as_a and share_addr
  change only at the edge that raises share_valid, so in every share_valid cycle both registers hold the
  previous block's value, as the design's do, whatever the spacing of the blocks.
- fec_phy 94 (idle block B inserted even with an accept): while block A waits, txb_ready is high only at
  odd wait counts, since it alternates from the cycle after A lands and the timeout holds it low at 63.
  Block B therefore reaches the encoder at count 62 at the latest and never in the timeout cycle, where
  the guard acts.
- fec_phy 108 (syn_syndrome loaded every cycle): it holds the design's value in every syn_valid cycle
  and differs only in cycles without syn_valid. The tile reads syn_syndrome only with syn_valid, and the
  partition is tested through the tile's bench. The specification leaves the port free without
  syn_valid, so a bench of the partition alone would check no rule there either.

Not run
-------

Gate-level runs of the tile were first run in its whole sign-off run (run R2 in full_pass.rst): 24 of
24 pass. Coverage is in CI since RTL freeze. Counter saturation (2^32 events) is excluded from coverage
and not tested.

B2 ran the bench, mutants and coverage on the RTL only. The new rx_cut sequence and the burst checks have
not been through gatesim yet.

B4: survivors at the partition's ports
--------------------------------------

B2 listed seven survivors as beyond the tile's ports. That reason does not hold for a partition, which has
ports of its own and a sign-off configuration that can run a bench of its own beside the tile's. We took
each survivor to the partition's ports, and where no sequence that the specification allows there can
show it, we proved it against the design. The RTL is unchanged since the freeze.

Mutants were run on both levels before the change, at commit e5c8b88, and after it, at commit 19757bb,
each level with its own output folder:

.. code-block:: text

   signoff run signoff/fec_phy.toml -j 4 --only mutants --out build/signoff/fec_phy.mutants
   signoff run signoff/fec_tile.toml -j 4 --only mutants --out build/signoff/fec_tile.mutants

The draw was that of B1 to B3, and the run before the change printed the same survivors:

.. code-block:: text

   note: survivor 13 (all): rtl/rx_syndrome.sv:321: u_rx_syndrome.search_blocks[4] inverted in 'search_blocks != 6'd63', in the logic of u_rx_syndrome.search_blocks (Yosys's $ne, pin A, bit 4 of 6)
   note: survivor 23 (all): rtl/rx_syndrome.sv:166: u_rx_syndrome.fec_partial[3] inverted (Yosys's $dff, pin Q, bit 3 of 40)
   note: survivor 92 (control): rtl/rx_syndrome.sv:234: u_rx_syndrome.share_valid stuck at 1 as the condition of 'if (share_valid) begin', in the logic of u_rx_syndrome.previous_share
   note: survivor 94 (control): rtl/tx_encoder.sv:186: '!accept' stuck at 1, in the logic of u_tx_encoder.inject
   note: survivor 103 (control): rtl/rx_syndrome.sv:234: u_rx_syndrome.share_valid stuck at 1 as the condition of 'if (share_valid) begin', in the logic of u_rx_syndrome.previous_addr
   note: survivor 108 (control): rtl/rx_syndrome.sv:337: u_rx_syndrome.share_valid stuck at 1 as the condition of 'if (share_valid) begin', in the logic of u_rx_syndrome.syn_syndrome
   note: survivor 108 (control): rtl/tx_encoder.sv:225: bit 0 of a constant inverted in 'if (reset) begin', in the logic of g_phy[5].u_phy.u_tx_encoder.ready_seen

The first six are fec_phy's, the last is fec_tile's.

Changes
~~~~~~~

- The partition's own bench, tests/fec_phy_tb.sv, is an extra bench in signoff/fec_phy.toml, so the
  partition's coverage and mutants run it beside the tile's bench. It drives the partition's ports
  directly, and its link-layer offers begin while the transmit path is still in reset.
- The interface specification (section Partition ports) gained two rules: the rxb\_ and syn\_ data ports
  are defined only with their valid, and txb_valid may be 1 in any cycle, resets included, while a block
  is taken only when txb_ready is 1.
- ``make mutant-checks`` (in CI) builds each mutant as a patched copy of the RTL under
  build/mutant_checks, from the patches in tests/cases/mutants, and checks every row of
  tests/cases/mutant_checks.txt: a proof against the design, or a run of the partition bench, each with
  the result that it must give.

Proofs
~~~~~~

A miter (tests/rx_syndrome_miter.sv, tests/tx_encoder_miter.sv) holds the unit and its mutant copy side by
side on the same inputs and raises a flag when any output differs. Yosys builds it with read_slang, both
copies start from all zeros, and ABC merges the state that the copies share (&scorr) before PDR. Every
input of the unit is free, so a proof covers every sequence that fec_phy can give the unit, and with equal
outputs the loops through rx_align stay equal as well. A proof that has not finished after 600 s fails its
row, as does any other result than the expected one.

Two settings narrow the comparison where the specification allows it. Each is paired with a row that must
give a counterexample.

- QUALIFIED=1 compares syn_addr, syn_kind, syn_syndrome, syn_header and syn_age only in a syn_valid
  cycle, by the new rule. Every other output of rx_syndrome counts in every cycle.
- ACTIVE_RULE=1 assumes what fec_phy gives the encoder's active input: it is 0 while reset is asserted,
  and it falls only in a cycle in which reset is asserted. In fec_phy, active is
  ``!tx_core_reset & tx_side_running``. A transmit or core reset asserts tx_core_reset within two
  core_clk edges, while tx_side_running falls only after three tx_clk edges and two more core_clk edges,
  and a reset of the minimum length (Granulite-FEC specification, section Resets) lasts well beyond both.
  This rests on that timing argument, which the proof does not cover.

In rx_syndrome the proofs run on a cut model. The block reductions message_next and fec_next are the
same logic on the same inputs in both copies, so Yosys merges them, and the script cuts the merged nets to
free inputs. A free value covers every value that the parity trees can give, so an equal result holds for
the whole logic. The script refuses the cut when the copies do not share the nets (the miter then has
more than 238 inputs). A counterexample on the cut model need not be real, so the rows that must differ
use the whole logic, except for the row that shows that the cut model can still fail. The script's first
version, without the cut and with PDR's abstraction, had not decided fec_phy 92 after 600 s:

.. code-block:: text

   FAIL fec_phy_92    rx_syndrome QUALIFIED=1    undecided (expected equal, 595 s)

Survivors
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - survivor
     - what the mutant does
     - answer
   * - fec_phy 13
     - search_blocks stops at 47 instead of 63
     - Proved equivalent in every cycle. The count is read only by the codeword search limit, as
       search_blocks >= 31, which gives the same answer for every value from 31 up. The saturation
       compare is redundant above 31: any stop value from 31 to 63 gives the same outputs.
   * - fec_phy 23
     - bit 3 of fec_partial inverted at the register's output
     - Proved equal in every syn_valid cycle. The bit is S0's part of the FEC symbols and enters
       share_as_a and share_as_b of every block with weight 1, so it cancels in the syndrome of every
       paired codeword. From the zero start the first block meets a previous share that was never
       loaded, and syn_syndrome and syn_kind then differ in a cycle without syn_valid (frame 3).
   * - fec_phy 92, 103
     - previous_share and previous_addr loaded in every cycle
     - Proved equal in every syn_valid cycle. Both registers follow share_as_a and share_addr, which
       change only after a block's partial_valid, and share_valid follows one cycle later unless a reset
       cuts in. A reset in that cycle leaves the copies apart until the next block, whose record fields
       then differ (frames 5 and 7), but that block carries no syn_valid because the pairing starts again
       after a reset.
   * - fec_phy 108
     - syn_syndrome loaded in every cycle
     - Proved equal in every syn_valid cycle. The register holds the design's value whenever syn_valid
       is 1 and follows the syndrome in other cycles (frame 3).
   * - fec_phy 94
     - an idle block B is put in even in the cycle of an accept
     - Proved equivalent under the active rule, so the term ``!accept`` of inject is redundant in
       fec_phy. At the encoder's own ports the mutant can act (frame 68): active is low while block A
       waits and rises at wait count 61, txb_ready rises at 62, and the block accepted at 63 meets the
       pair timeout and is replaced by the idle block B. No sequence at the partition's ports with resets
       of the specified length gives that.
   * - fec_tile 108
     - ready_seen of phy 5's encoder reset to 1
     - Caught by the partition bench. Its offers begin while the transmit path leaves reset, the mutant
       takes the block offered in the encoder's last reset cycle, and the first codeword at the serializer
       carries that block twice. At the tile's ports it still cannot act, because tx_path clears txb_valid
       from the second cycle of a transmit reset (B2). The tile's mutants check runs only the tile's
       bench, and the partition's draw does not hold this mutant, so no sign-off figure counts the catch.

The partition bench on fec_tile 108 printed:

.. code-block:: text

   ERROR at cycle 85: codeword at the serializer is neither idle nor the next one sent
   ERROR at cycle 100: codeword at the serializer is neither idle nor the next one sent
   ...
   BENCH FAIL: 20 errors

``make mutant-checks`` at commit 19757bb:

.. code-block:: text

   PASS fec_phy_13    rx_syndrome QUALIFIED=0    cut    equal     (expected equal, 2 s)
   PASS fec_phy_23    rx_syndrome QUALIFIED=1    cut    equal     (expected equal, 1 s)
   PASS fec_phy_23    rx_syndrome QUALIFIED=0    whole  differ    (expected differ, 1 s)
   PASS fec_phy_92    rx_syndrome QUALIFIED=1    cut    equal     (expected equal, 3 s)
   PASS fec_phy_92    rx_syndrome QUALIFIED=0    whole  differ    (expected differ, 0 s)
   PASS fec_phy_103   rx_syndrome QUALIFIED=1    cut    equal     (expected equal, 1 s)
   PASS fec_phy_103   rx_syndrome QUALIFIED=0    whole  differ    (expected differ, 1 s)
   PASS fec_phy_108   rx_syndrome QUALIFIED=1    cut    equal     (expected equal, 0 s)
   PASS fec_phy_108   rx_syndrome QUALIFIED=0    whole  differ    (expected differ, 1 s)
   PASS fec_phy_16    rx_syndrome QUALIFIED=1    cut    differ    (expected differ, 0 s)
   PASS fec_phy_94    tx_encoder  ACTIVE_RULE=1  whole  equal     (expected equal, 16 s)
   PASS fec_phy_94    tx_encoder  ACTIVE_RULE=0  whole  differ    (expected differ, 6 s)
   PASS fec_tile_108  tx_encoder  ACTIVE_RULE=1  whole  differ    (expected differ, 2 s)
   PASS fec_tile_108  fec_phy_tb  -              -      fail      (expected fail, 27 s)
   mutant_checks: 14 passed, 0 failed

The rows that must differ show that each check can fail. fec_phy 16 (bit 2 of previous_age's increment
inverted, which the tile's bench catches) gives a counterexample on the qualified cut model at frame 14,
so the qualification and the cut still see a record field that is wrong in a syn_valid cycle. fec_tile
108 gives one at frame 4 under the active rule, so the rule does not hide a change that the partition's
ports can show.

Sign-off runs
~~~~~~~~~~~~~

After the change, at commit 19757bb, each level with its own --out under build/signoff:

.. code-block:: text

   fec_phy, --only mutants:
   PASS  mutants      2 of 2 items passed, 262 s
           pass all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
           pass control: 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: control: 80.0% by the design's own bench alone, which is what binds at a release
   fec_tile, --only mutants:
   PASS  mutants      2 of 2 items passed, 436 s
           pass all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
           pass control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
           note: survivor 108 (control): rtl/tx_encoder.sv:225: bit 0 of a constant inverted in 'if (reset) begin', in the logic of g_phy[5].u_phy.u_tx_encoder.ready_seen
   fec_phy, --only lock,design,bench:
   N/A   lock         (no lock to compare in this checkout)
   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        17 of 17 items passed, 66 s
   fec_tile, --only lock,design,bench:
   N/A   lock         (no lock to compare in this checkout)
   PASS  design       14 of 14 items passed, 7 s
   PASS  bench        32 of 32 items passed, 66 s
   fec_phy, --only coverage:
   PASS  coverage     3 of 3 items passed, 69 s
           pass lines: 100 % (at least 90), 361 of 361 covered
           pass branches: 100 % (at least 90), 136 of 136 covered
   fec_tile, --only coverage:
   PASS  coverage     5 of 5 items passed, 64 s
           pass lines: 100 % (at least 90), 852 of 852 covered
           pass branches: 100 % (at least 90), 320 of 320 covered

The fec_phy run printed the same six survivors as before. The partition bench ran on each of them as its
second bench and caught none, as the proofs predict. The lock check was not applicable in that checkout. It passed
in the sign-off runs of R5 (runs/closure_r9.rst).

======================================= ================= =====================
mutants caught (bar)                    fec_tile          fec_phy
======================================= ================= =====================
all, before, e5c8b88 (26 of 30)         30                28
all, after, 19757bb                     30                28
control, before, e5c8b88 (14 of 20)     19                16
control, after, 19757bb                 19                16
survivors proved equivalent, B4         0                 2 (13, 94)
survivors proved equal with syn_valid   0                 4 (23, 92, 103, 108)
survivors caught at the partition       1 (108)           0
======================================= ================= =====================

The sign-off's own proof counts every output in every cycle and gives each mutant about a minute, so its
figures keep the survivors that B4 proves. These remain in its count:

- fec_phy 13 and 94: equivalent in fec_phy (94 under the active rule), undecided in the sign-off's time.
- fec_phy 23, 92, 103 and 108: they differ only in record fields outside syn_valid, which the
  specification leaves free.
- fec_tile 108: caught at the partition's ports, not reachable at the tile's.

``make ci`` passed on the sources of commit 19757bb, limited to four cores, in 23 minutes. The mutant
checks take about 80 s of that.

Not run
~~~~~~~

Gate-level simulation was not run. The bench of each level is unchanged, since an extra bench takes no
part in gatesim, and ``--only gatesim`` needs routed netlists that this checkout does not have.
``signoff run --release`` was not run either. At a release the extra bench does not count, and the
partition's figures are then those of the tile's bench alone, which the notes above give as the same
(93.3% and 80.0%).
