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

Not run
-------

Mutants of the partition (``signoff/qbank.toml``), gate-level simulation,
and the four-state run against a routed netlist, which does not exist yet.
