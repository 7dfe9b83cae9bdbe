Bench, mutants and protocol models
==================================

The bench ran through ``signoff run signoff/qcache.toml --only
lock,design,bench`` (run b01, commit 387b5dd, and again after each bench
change) and passed all ten runs:

::

   PASS  bench        14 of 14 items passed, 126 s
   figures: bench_ops_per_kcycle=2000 bench_latency_cycles=12 bench_alarm_stall_cycles=2.82

The first mutant run (m01, commit 387b5dd) caught 26 of 30 mutants and every
control mutant. Four survived:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Cause
     - Answer
   * - ``address_space_file.sv:32``, the write select of core 24 stuck at 1
     - No run read the ASID registers back after writing other cores.
     - The ``errors`` run writes a distinct ID to every core and reads all
       128 back. Caught in m02.
   * - ``reset_sync.sv:15``, the first stage of the core reset synchronizer
       stuck at 1
     - The release comes one cycle early, and the specification bounds the
       time to ready only from above (2,100 cycles).
     - Caught in m03, see below.
   * - ``priority_encoder.sv:33``, the valid bit of node 124 of bank 0's
       low encoder stuck at 1
     - The allocator then returns a taken node once nodes 0 to 125 are all
       taken, which only the pool runs reach, and those ran in banks 2 and 3.
     - Caught in m03, see below.
   * - ``waiter_allocator.sv:67``, bit 2 of bank 0's freed node number stuck
       at 1
     - The wrong node is freed, which shows only when that node is allocated
       again while still in a list. No run reused a whole pool in bank 0.
     - Caught in m03, see below.

After the new read-back, m02 (commit dd0caca) caught 27 of 30 (90%) and
every control mutant, in 312 s.

Coverage and the last three survivors
-------------------------------------

Coverage was first measured in run c01, on commit 7ebf769 with the bench of
m02. At the top the runs already reached the bars, but the partition, whose
bench ran only the ``workload`` test through ``dut.u_bank0``, fell short:

::

   signoff run signoff/qcache.toml --only lock,design,bench,coverage,mutants
   pass lines: 99.123 % (at least 90), 565 of 570 covered
   pass branches: 97.61 % (at least 90), 245 of 251 covered
   signoff run signoff/qbank.toml --only lock,design,bench,coverage
   fail lines: 87.552 % (at least 90), 211 of 241 covered
   fail branches: 74.286 % (at least 90), 78 of 105 covered

The partition's bench in ``designs/qbank.json`` now runs the same ten tests
as the top's, and the power check still takes the ``workload`` run. The top's
holes were each answered with a test from the Interface document, except the
default arms of two state machines, which are excluded in
``signoff/qcache.toml`` with their reasons.

.. list-table::
   :header-rows: 1

   * - Hole or survivor
     - Test added
     - Run
   * - ``reset_sync.sv:25``, the test-mode bypass, and the core reset
       synchronizer's first stage (mutant 22)
     - Each reset is released once in functional mode and once with
       ``test_mode`` high, where it follows its pin. The request ports must
       become ready at least two cycles later in functional mode, and
       ``ahb_hreadyout`` at least two ``ahb_clk`` edges later. The bench
       measured 2,053 and 2,051 cycles, and 2 and 0 edges.
     - ``resets``
   * - ``ahb_slave.sv:91`` to ``93``, a transfer waiting for the core side
       to go idle
     - Back-to-back transfers, each address phase in the data phase of the
       one before: a read after a write to the same ``ASID`` and ``HANDLE``
       register, and an ERROR between two good transfers. A core reset is
       swept in steps of two cycles across two back-to-back ``ASID`` writes.
     - ``errors``, ``resets``
   * - ``config_block.sv``, a queue configuration waiting for a credit
     - Under the alarm, 3 to 6 enqueues fill the input queue of bank 1, and a
       configuration of the same queue follows. ``CONFIG_STATUS`` must read
       pending, and after the alarm the enqueues are cleared by the
       configuration.
     - ``reconfig``
   * - ``config_block.sv``, the saturating header error count
     - 65,576 header parity errors, one on each port in every cycle, then a
       read and a clearing write of ``HEADER_ERRORS``.
     - ``errors``
   * - Mutants 4 and 27 in bank 0's waiter pool
     - In every bank, two rounds of 255 parks and their completions, which
       walk the low encoder over every node. Then five of a full list are
       completed and two first parks follow, so the second finds its spare
       with the high encoder below a pool that is taken everywhere above, and
       its next park writes into that spare.
     - ``limits``

The bench with these tests is run b02. In run m03, made with c02 below, each
former survivor failed its run:

::

   22: MISMATCH cycle 95707: core reset release passes 1 synchronizer edges, expected at least 2
   4:  MISMATCH cycle 10973: port 0 response done core=6 tag=1212 ...: response to a dequeue that should still be parked
   27: MISMATCH cycle 13091: port 1 response done core=13 tag=3249 ...: response with no outstanding request of its tag

Note that mutant 22 is caught by a bound that the Interface document does
not state as a number. It rests on the synchronizer having two flops, which
is the reason the first stage exists, and on the specification's rule that
in test mode each reset follows its pin.

The last runs were made on commit befee8e, which registers the ASID read and
carries the response parity through the response queues, with the bench of
b02: c02 and m03 with the command of c01 at the top, c03 with
``--only lock,design,bench,coverage`` at the top, and c04 with the same at the
partition. The new access state (``ACCESS_ASID_DATA``) widens the access
state register, whose default arm then counted as a hole in c02 (99.827% of
lines, 99.603% of branches), so c03 adds its exclusion.

.. list-table::
   :header-rows: 1

   * - Figure
     - c01 and m02
     - c03, c04 and m03
   * - ``qcache`` lines
     - 99.1% (565 of 570)
     - 100% (576 of 576)
   * - ``qcache`` branches
     - 97.6% (245 of 251)
     - 100% (251 of 251)
   * - ``qbank`` lines
     - 87.6% (211 of 241)
     - 100% (241 of 241)
   * - ``qbank`` branches
     - 74.3% (78 of 105)
     - 100% (105 of 105)
   * - mutants caught, all
     - 27 of 30
     - 30 of 30 (mutant 23 set aside by rule and redrawn)
   * - mutants caught, control
     - 20 of 20
     - 20 of 20
   * - bench simulation time, ten runs
     - 6.6 s
     - 7.5 s (c03)

On 3 cores (``-j 3``), ``--only lock,design,bench,coverage,mutants`` at the
top took 13 min 42 s in c01 and 11 min 29 s in c02, of which the mutants took
684 s. CI runs it without ``-j``, on every core of its machine.

Partition mutants (m04)
-----------------------

The partition's mutants are drawn in ``qbank`` and simulated in bank 0 of the
top's bench (``dut.u_bank0``), so only stimulus that reaches bank 0 can catch
them. Sign-off run s02 caught 20 of 30 and 19 of 20 in control logic. Run m04
repeated it on commit 0566bb2's RTL and bench, then again with the bench
change below:

::

   signoff run signoff/qbank.toml --only lock,design,bench,mutants -j 3 --out build/h7-mut
   signoff run signoff/qbank.toml --only lock,design,bench,mutants -j 3 --out build/h7-mut2
   signoff run signoff/qbank.toml --only lock,design,bench,coverage,mutants -j 3 --out build/h7-mut3
   signoff run signoff/qcache.toml --only lock,design,bench,coverage -j 3 --out build/h7-top

The first pass gave the table of s02 again:

::

   fail all: 66.667 % (at least 85), 20 of 30 caught (0 others proved equivalent, 1 set aside)

Seven of the ten survivors are in the waiter allocator of bank 0. A node
number is never seen at a port, so a wrong node shows only when it makes two
lists share a node and one list's write overwrites the other's waiter. The
``limits`` run already filled bank 0's pool, but each wrong node it made was
either a free one or one that no later park wrote, and a node lost from the
free map was never needed again because the pool count ran out first.

The ``limits`` run now ends with the task ``pool_reuse`` in bank 0. It
builds the cases below from the allocator's order, in which a park takes the
lowest free node and a first park also takes the highest as its spare (the
Specification's section on waiter lists names the two encoders but not this
order). The bench checks only what the Interface document states, so the
cases stay valid under any order, but they catch these mutants only under
this one.

* A long list takes nodes 0 and 255, another queue takes them back, and the
  long list then frees nodes 1 to 254 in ascending order, so the highest free
  node steps through every value.
* The pool is filled, one waiter is completed and one more dequeue is
  parked, which writes into the last spare. If a node was lost from the free
  map, that spare is also the list's second waiter.
* Only nodes 1 to 6 (then 1 to 64) are left free, with everything above them
  taken. A first park takes node 6 (64) as its spare from the high encoder,
  and a second park on the same queue writes into it.
* Only nodes 150 and 151 are left free, with node 149 as another queue's
  spare. A first park takes 151 and frees it when it completes, and two
  appends on the other queue follow.

Each case ends by completing every waiter, so the reference model sees any
waiter that was overwritten. The bench passes with the task in place.

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
     - Result
   * - 1, 14, 26 (``waiter_allocator.sv:73``, low terms of ``taken``)
     - A low take also clears one other node (128 + j, a node of group g
       with member 13, or 208 + j) in the free map, which the pool count
       still holds.
     - Caught in ``limits``, in the last-spare case
   * - 29 (``waiter_allocator.sv:66``, ``high_member[12]`` stuck at 1)
     - A first park with the spare in group 15 also clears node 252.
     - Caught in ``limits``, in the last-spare case
   * - 15 (``waiter_allocator.sv:73``, high term of node 70 stuck at 1)
     - Every free map update clears node 70 while the highest free node ends
       in 6, with no take at all.
     - Caught in ``limits``: the ascending frees lose node 70, and the
       last-spare case shows it
   * - 22 (``priority_encoder.sv:34``, high encoder, nodes 0 to 7)
     - A spare at an even node below 8 is given as the odd node above it.
     - Caught in ``limits``, spare node 6
   * - 24 (``priority_encoder.sv:34``, high encoder, nodes 64 to 95)
     - Bit 2 of the spare is set, so node 64 is given as 68.
     - Caught in ``limits``, spare node 64
   * - 4 (``priority_encoder.sv:34``, high encoder, nodes 148 to 151)
     - A spare at 150 or 151 is given as 148 or 149.
     - Caught in ``limits``, spare node 151
   * - 12, 16 (read enable of the upper state SRAM stuck at 1)
     - Equivalent, see below.
     - Survived
   * - 103 (``bank_pipeline.sv:154``, bit 2 of ``init_row`` inverted)
     - Equivalent, see below.
     - Survived

The lines that caught them:

::

   1:  MISMATCH cycle 27132: port 0 response done core=0 tag=4550 ...: response to a dequeue that should still be parked
   22: MISMATCH cycle 28657: port 1 response done core=9 tag=6324 ...: response with no outstanding request of its tag
   24: MISMATCH cycle 30341: port 1 response done core=9 tag=6639 ...: response with no outstanding request of its tag
   4:  MISMATCH cycle 32625: port 1 response done core=9 tag=6984 ...: queue 164 order: expected done core=8 tag=6983 ... first

Mutants 14, 15, 26 and 29 failed on the same line as mutant 1.

Three survivors change nothing at the ports, and no test can catch them:

* Mutants 12 and 16 read the upper state SRAM at every edge. The update uses
  the read data only when an operation moves on from the issue stage, and
  that operation was read at the edge before, either when it issued or on
  its last held edge. A read at any other edge is never used. The
  ``signoff`` rule that sets aside unused RAM reads did not set these aside
  (it covers macros with a kit RAM's pin names and may not finish on a large
  design), so they stay as survivors.
* Mutant 103 makes the clear after reset write the rows of each group of
  eight in another order (4, 1, 6, 3, 0, 5, 2, 7, then 12, 9 and so on).
  Every row is still written once, row 127 is still last, and ``init_done``
  rises on the same edge, so every state word is zero when the ports become
  ready. The proof that replaces equivalent mutants cuts the SRAMs out and
  so sees the changed write address.

.. list-table::
   :header-rows: 1

   * - Figure
     - m04, first pass
     - m04, with ``pool_reuse``
   * - mutants caught, all
     - 20 of 30 (66.7%)
     - 28 of 30 (93.3%)
   * - mutants caught, control
     - 19 of 20
     - 19 of 20
   * - ``limits`` simulated time
     - 28 us
     - 37 us
   * - bench simulated time, ten runs
     - 237 us
     - 246 us
   * - bench wall time, ten runs, three at a time
     - 7.9 s
     - 9.6 s
   * - mutants check on 3 cores
     - 542 s
     - 400 s, and 461 s beside coverage
   * - ``qbank`` lines and branches
     - 100% and 100% (c04)
     - 100% (242 of 242) and 100% (107 of 107)
   * - ``qcache`` lines and branches
     - 100% and 100% (c03)
     - 100% (576 of 576) and 100% (251 of 251)

The wall times are sums of Verilator's figures for each run and vary by
about a second between passes, because the runs share three cores. No run is
near the bench's limit of 40 seconds, and under a mutant the ``limits`` run
took about 2 s of the 19 s that ``signoff`` allows each mutated run. The
mutants check was faster after the change because the former survivors now
stop at ``limits``, the fifth run, instead of running all ten.

With the caught count above the bar, the ``qbank:mutants`` row of
``signoff/pending`` failed the second pass (``nothing fails under the pending
row qbank:mutants: remove the row``), so the row is removed. The third pass
then gave:

::

   PASS  coverage     3 of 3 items passed, 337 s
   PASS  mutants      2 of 2 items passed, 461 s
   all 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
   control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The top's mutants were not run again with this bench.

Lost reset of the header error log (m05, s31)
---------------------------------------------

Removing the reset of ``error_log`` in ``config_block.sv`` (its line 381,
``error_log <= '0;`` replaced by an empty statement) left every run of the
bench passing. No run had a header parity error logged when a core reset
came: the log starts at zero in Verilator, and ``check_cleared`` read it
only after core resets in the ``resets`` run, where it was still zero.

The ``errors`` run now ends with the task ``core_reset_clears_error_log``.
It sends one header parity error on port 1, reads ``HEADER_ERRORS`` and
``HEADER_ERROR_LOG`` back, fails unless the model holds both nonzero, pulses
``core_rst_n`` and, once the clear has finished, runs ``check_cleared``,
which reads both registers against their reset value 0.

Run m05 built the bench with Verilator's command from ``signoff``'s bench
check on a copy of the RTL with that line removed, and ran ``+test=errors``
(commit e005c9e's bench, then commit 723f142's):

::

   e005c9e: errors: 0 mismatches
            BENCH PASS
   723f142: MISMATCH cycle 45358 (50439130): register 8010 reads 80d422c1, expected 00000000
            errors: 1 mismatches
            BENCH FAIL

Run s31 (commit 723f142, unchanged RTL) gave:

::

   signoff run signoff/qcache.toml --only lock,design,bench,mutants,coverage
   PASS  bench        14 of 14 items passed, 65 s
   PASS  coverage     5 of 5 items passed, 74 s
   PASS  mutants      2 of 2 items passed, 124 s
   pass lines: 100 % (at least 90), 578 of 578 covered
   pass branches: 100 % (at least 90), 254 of 254 covered
   pass all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
   pass control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

The ten runs took 4.0 s of simulation in s31. Only the ``errors`` run was
made on the mutated copy; the other nine were not run on it.

Four-state simulation
---------------------

``scripts/four_state_sim.sh`` (``make four-state``) simulates the top in
Icarus with every flop and memory unknown at the start and every input driven
to a known value. Both resets are held for 20 ns and released between clock
edges. For 2,400 core cycles with egress held off, then 100 with egress free,
it samples at every edge of their clocks the control outputs of the Interface
document: ``req0_ready``, ``req1_ready``, ``rsp0_valid``, ``rsp1_valid``,
``ahb_hreadyout``, ``ahb_hresp`` and the 48 bits of ``scan_out``. It fails
on any unknown sample, or when the request ports are not ready within 2,100
cycles. The SRAMs use the kit's models without their specify blocks and with
the write corrected to replace the word. Netlists given as arguments (or in
``FOUR_STATE_NETLISTS``) take the place of the RTL, with cell models read
from the kit's Liberty.

On the RTL of commit befee8e it passed:

::

   four_state: request ports ready 2052 cycles after the core reset
   four_state: 54 control outputs, 132230 samples, 0 unknown
   four_state: PASS

It was seen to fail once on a copy of the project made under the build
folder, with the reset of ``output_valid`` removed from
``response_egress.sv``:

::

   four_state: rsp0_valid is x at 25.020 ns
   four_state: rsp0_valid unknown in 2400 samples
   four_state: rsp1_valid unknown in 2400 samples
   four_state: 54 control outputs, 132230 samples, 4800 unknown
   four_state: FAIL

The netlist mode was run once, on the synthesized netlists of both levels
from the project's last flow build (``build/qcache/1_synth.v`` with
``build/qbank/1_synth.v``), which predate commit e54230f. It passed with
0 unknown in 132,230 samples and took 69 s.

Protocol models
---------------

``make model`` ran both Murphi models on 4 threads in 4 min 22 s:
``queue_protocol`` passed with 3,197,308 states and ``bank_pipeline`` with
2,499,348, each reaching every cover it declares. The pipeline model found
findings R18 and R19 of the Design review, and each of 11 deliberately broken
copies produced a counterexample.

Later runs
----------

The top's mutants and coverage run in every landing test (``make test``),
last in run s31 above. Gate-level simulation is ``signoff``'s gatesim check,
which passed in the top's release run s29. The four-state run on the final
netlists of both levels passed in run s30 (record of build f04).
