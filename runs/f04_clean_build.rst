Build f04: both levels from an empty build, the top routed in one stage
=======================================================================

The machine had been replaced and ``build/`` was empty, with the databases
that build f03 kept after each pass of its top's route. Both levels were
built again from committed files at commit effcbad, which changes only the
top's detailed route and the fix stage:

* The top's detailed route is one stage again, from ``5_1_grt.odb`` to the
  end of pass 5, writing the router's database after every pass. The split
  route of f03 (``5_2_first.odb``, then the bounded stage) spent three
  marker-only passes of about 45 minutes on reading back its own routing,
  and the per-pass databases now keep the work of a stopped stage.
* The fix stage runs up to four rounds of at most 24 router passes. From
  round 2 on it also frees every net with wiring within 1 um of a marker
  left, on the marker's layer or the layers next to it
  (``flow/common/near_nets.py``), since in trial x07 a short between two
  clock nets stayed through 35 passes of a round that freed only those two.

This host ran the partition's route in 54 minutes (106 in f03, 61 in f01).

The partition
-------------

``make views-qbank`` ran from 01:34 to 02:35 UTC, the detailed route at four
threads::

   [INFO DRT-0199]   Number of violations = 5052.
   [INFO DRT-0199]   Number of violations = 941.
   [INFO DRT-0199]   Number of violations = 652.
   [INFO DRT-0199]   Number of violations = 25.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   qbank: detailed route done after 3355 s

These are f03's counts, and the ECO stage found nothing to mend::

   qbank: 0 of 3249 clock pins over 50 ps at TT, worst 45.5 ps
   qbank: nothing misses, wrote /work/main/build/qbank/5_4_eco.odb unchanged

Run s26, ``signoff run signoff/qbank.toml --release -j 3``, gave SIGNOFF
PASS, 29 passed, with f03's figures (run s24)::

   figures: ... synth_cells=9436 ... wire_length_um=1.0781e+05 power_mw=46.319
            period_ns=1.111 setup_slack_ns=0.038278 hold_slack_ns=0.007203 ...
   SIGNOFF PASS qbank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run s27, the partition's steps of ``make signoff`` (``make signoff-qbank
targets-qbank scan-shift-qbank``), passed: SIGNOFF PASS with 29 passed,
skew 63.8 ps and insertion 273.4 ps at SS, 57.6% utilization, 5.4% SLVT,
and the scan shift through all 8 chains.

Trial x08 ran the new fix stage's second round in a scratch clone on the
partition's clean route, with a report of two markers written by hand (an
M3 box and a V4 box). It freed 79 nets within 1 um of them, routed them
with the other 10,911 nets held, and wrote ``5_3_fix.odb`` with no marker
after 354 s::

   near_nets: 79 nets within 1.00 um of 2 markers, in 1 s
   qbank: round 2, 82 nets at the markers and near them
   qbank: round 2, 0 routing markers left after 354 s

The same script, given a report whose marker has no box, stopped with
``near_nets: FAIL, 1 markers and 0 boxes read`` and exit status 1.

The top
-------

The top's stages through global route took 13 minutes at ten threads
(02:39 to 02:52 UTC) and gave f03's figures::

   qcache: 15951 cells, 7 macros, 5540 scan flops, 4 other flops, 174 clock gates, SLVT 5.8%
   qcache at global route: setup WNS 12.6 ps TNS 0.0 ps at SS, hold WNS 12.3 ps TNS 0.0 ps at FF, 600 hold buffers, 373 s

The detailed route ran at 14 threads from 02:52 UTC, in 30 GB at its peak:

.. list-table:: Markers and time of each pass of f04's top route
   :header-rows: 1

   * - Pass
     - Markers after it
     - Minutes
   * - 0
     - 9,935
     - 15.1
   * - 1
     - 1,958
     - 34.3
   * - 2
     - 1,713
     - 24.1
   * - 3
     - 159
     - 16.4
   * - 4
     - 59
     - 10.6
   * - 5
     - 17 (12 of them rechecks)
     - 16.4

The stage ended at 04:50 UTC after 7,081 s, 1 h 57 min of it in the
router, against f03's 1 h 33 min for passes 0 and 1 alone and three more
hours for its bounded stage. The counts after passes 0 and 1 are f03's.
The 17 markers left were 12 rechecks, 3 metal spacing and 2 shorts, on M2
to M4, on 8 nets.

The fix stage's first round rerouted the 6 signal nets among them, with
the other 20,742 nets held, and ended clean after four passes, in 135 s::

   qcache: round 1, 17 markers, on 8 nets
   qcache: rerouting 6 nets
   [INFO DRT-0199]   Number of violations = 102.
   [INFO DRT-0199]   Number of violations = 30.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 0.
   qcache: round 1, 0 routing markers left after 135 s

So the near-net rounds were not needed in this build, and their only run
on real routing is x08 above, on the partition.

The ECO stage judged the fixed route as sign-off does and found setup
missed at SS. One round repaired it on the routed database and routed the
176 changed nets with the rest held, in 833 s::

   qcache before ECO at SS: setup WNS -28.9 ps, hold WNS 19.3 ps, shift setup WNS 4547.4 ps, shift hold WNS 17.7 ps
   qcache before ECO at FF: setup WNS 278.2 ps, hold WNS 2.8 ps, shift setup WNS 4727.1 ps, shift hold WNS 1.5 ps
   qcache after ECO at SS: setup WNS 4.0 ps, hold WNS 21.8 ps, shift setup WNS 4549.5 ps, shift hold WNS 21.3 ps
   qcache after ECO at FF: setup WNS 279.6 ps, hold WNS 8.1 ps, shift setup WNS 4727.0 ps, shift hold WNS 6.9 ps
   qcache ECO: 29 cells inserted, 18 resized, 0 removed, 176 nets rerouted, 0 routing markers, 833 s

Flat timing across the partition boundaries had no path under the ECO's
margins before or after it (after: ``func`` setup +104.7 ps and hold
+72.8 ps at SS, hold +28.5 ps at FF). The final stage wrote the GDS with
the banks merged at 05:25 UTC::

   qcache extracted: setup WNS 4.0 ps TNS 0.0 ps at SS, hold WNS 6.3 ps TNS 0.0 ps at FF

.. image:: qcache_routed_f04.png
   :alt: qcache of build f04, routed

The whole build, from an empty ``build/`` to the top's GDS, took 3 h 51 min
on this host (01:34 to 05:25 UTC).

Sign-off of the top
-------------------

Run s28, ``signoff run signoff/qcache.toml --record -j 10``, gave SIGNOFF
PASS with 29 passed and wrote the top's rows of ``runs/signoff.csv``, which
held release 1.0's (wire length 373,546 um there, 336,704 um here). Run
s29, the same under the release bars (``--release -j 8``), gave the same
figures::

   figures: ... synth_cells=15951 ... wire_length_um=3.367e+05 power_mw=206.98
            period_ns=1.111 setup_slack_ns=0.00403 hold_slack_ns=0.008149 ...
   SIGNOFF PASS qcache: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table:: The top's sign-off figures, release 1.0 against f04
   :header-rows: 1

   * - Figure
     - c01 (s17)
     - f04 (s29)
   * - setup WNS at SS, ``func``
     - +8.8 ps
     - +4.0 ps
   * - hold WNS at FF
     - +8.3 ps
     - +8.1 ps
   * - synthesized cells
     - 15,926
     - 15,951
   * - wire length
     - 373,546 um
     - 336,704 um
   * - power at TT, ``workload``
     - 206.9 mW
     - 206.98 mW
   * - IR drop ``VDD``, ``VSS``
     - 1.25%, 1.48%
     - 1.25%, 1.48%

The setup margin at SS is thin (+4.0 ps, the ECO's own reading too). The
DRC deck ran on 165 of the die's 825 windows, as in s17; the other windows
were not checked.

Run s30 took the top's steps of ``make signoff`` one at a time on this
build. Each passed::

   targets qcache: PASS                 (skew core_clk 105.8 ps, insertion 457.3 ps at SS, at most 111 and 556)
   check_floorplan: qcache PASS
   scan_shift: PASS, 48 chains
   flat timing: func at SS worst boundary setup 104.7 ps (out u_bank0 at SS), hold 72.8 ps (out u_bank0 at SS)
   flat timing: func at FF worst boundary setup 277.4 ps (out u_bank0 at FF), hold 28.5 ps (into u_bank2 at FF)
   flat timing: shift at SS worst boundary setup 8929.1 ps (into u_bank3 at SS), hold 130.5 ps (into u_bank0 at SS)
   flat timing: shift at FF worst boundary setup 9403.3 ps (into u_bank3 at FF), hold 40.5 ps (into u_bank0 at FF)
   four_state: 6 functional outputs after reset and 48 scan outputs in test mode, 13718 samples, 0 unknown
   four_state: PASS                     (RTL, then the final netlists of both levels)

The clock skew of ``core_clk`` at SS, 105.8 ps against the 111 ps limit, is
the closest target (98.5 ps in c01).
