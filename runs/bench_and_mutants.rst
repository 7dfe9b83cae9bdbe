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
     - Open. A test needs the exact release latency in the specification.
   * - ``priority_encoder.sv:33``, one upper-half valid bit stuck at 1
     - The allocator then picks a node from the wrong half only when the
       free map has a hole at that position, which the pool runs reach
       without looking at node numbers.
     - Open. Node numbers are not visible at the ports, so a test must
       exhaust the pool with that node in use.
   * - ``waiter_allocator.sv:67``, one bit of the freed node number stuck
       at 1
     - Same as above: the wrong node is freed only when the right one is
       one that the runs never free at that moment.
     - Open.

After the new read-back, m02 (commit dd0caca) caught 27 of 30 (90%) and
every control mutant, in 312 s.

``make model`` ran both Murphi models on 4 threads in 4 min 22 s:
``queue_protocol`` passed with 3,197,308 states and ``bank_pipeline`` with
2,499,348, each reaching every cover it declares. The pipeline model found
findings R18 and R19 of the Design review, and each of 11 deliberately broken
copies produced a counterexample.

Not run: coverage, gate-level simulation and the Icarus four-state run
against the routed netlist.
