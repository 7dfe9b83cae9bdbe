Top ECO judged as sign-off judges it, with the partition boundaries mended by flat timing (runs e13 to e17)
===========================================================================================================

Runs e13 to e17 took the ECO stage again from run r27's routed top
(``build/qcache/5_2_route.odb`` of the main build) by make, at 10 threads.
Runs e07 to e12 are in ``e06_e12_held_route_eco.rst``; run s15 signed off
the result (end of this record).

Three causes
------------

**The stage's timing was not sign-off's.** The project's SDC counts the
port budgets from the register whose clock arrival is nearest the mean
(``at_mean_arrival``), and that choice depends on what the session has
loaded when it reads the SDC. On r27's route, in ``func`` at SS:

.. list-table:: Setup WNS on r27's route by the kind of session
   :header-rows: 1

   * - Session
     - Budgets count from
     - Setup WNS
   * - sign-off (run s10), one corner, parasitics read first
     - not read from its files
     - +11.2 ps
   * - a scratch session set up as sign-off's, with sign-off's Liberty
       files and the stage's parasitics
     - ``g_bank[3].u_responses/entries[304]``
     - +11.2 ps
   * - the stage until e12: both corners in one session
     - another register (not recorded)
     - +20.9 ps
   * - one corner, constraints read before the parasitics (e13)
     - ``g_bank[3].u_responses/rsp_credit``
     - -10.3 ps
   * - one corner, parasitics first (``eco_shift.tcl`` now)
     - ``g_bank[3].u_responses/entries[304]``
     - +11.2 ps

The last row is the stage's child session at commit 5ad0bb4. On e12's
final layout scratch sessions of the same kind read +8.9 ps with sign-off's
Liberty files and either sign-off's or the flow's parasitics, and with the
kit's own Liberty files, as s14 did. This was the eco row's open weakness
("cause not found").

**Flat timing counted its budgets from another register.** Loaded flat,
the banks' registers count in the mean and both corners were in one
session: the ``core_clk`` inputs counted from
``u_bank1/u_response_buffer/read_select[0]`` (476.9 ps at SS) where
sign-off counts from ``u_address_space/asid[2018]`` (516.0 ps) on e12's
layout. ``scripts/flat_timing.tcl`` now runs one corner a session and
leaves the banks' registers and the macros out of the mean while it reads
the SDC; it then counts from ``asid[2018]``, and the worst boundary setup
on e12's layout reads -45.9 ps, not -6.8 ps.

**The views cannot see slew at a bank input.** The partition's Liberty
view holds each input's setup as one number taken at an ideal slew, and
one clock-to-output arc for both checks. On e12's layout:

- ``u_bank0/scan_in[7]``: sign-off reads +52.8 ps of setup through the
  view (61.7 ps of setup at the pin), flat timing -45.9 ps. The net from
  the port buffer at the die's lower edge runs 125.8 um on M3 and
  reaches the pin with 229 ps of slew; the bank's HB4xp67 hold cell behind
  the pin then takes 369.1 ps, against 205.3 ps in the bank alone.
- ``u_bank1/rsp_entry[48]`` to ``g_bank[1].u_responses/entries[227]``:
  the view's arc gives 315.9 ps from the bank's clock pin to its output,
  flat timing about 301 ps to the same point, so hold reads +9.1 ps by the
  view and -2.7 ps flat.

Until e12 the stage judged only by the views.

What the stage does now (commits ded156c and 5ad0bb4)
-----------------------------------------------------

- Each judgement runs in a child session of one corner that reads the
  database and its parasitics before the SDC; the eight sessions (two
  modes, two corners, views and flat) run four at a time.
- ``scripts/flat_timing.tcl`` runs in both modes at both corners on the
  stage's netlist and extracted wires before and after each round, and
  lists the boundary paths under 10 ps of setup or 8 ps of hold. A
  negative flat slack is a miss of the stage.
- Each listed hold path out of a bank gets a delay cell (HB1xp67) before
  the top's endpoint, where that endpoint has 100 ps of setup.
- Each listed setup path into a bank behind more than 60 ps of slew gets a
  BUFx12f repeater halfway between the net's driver and the pin; behind
  less, the buffers and inverters that drive the pin (two levels) take
  BUFx12f or INVx8.

Runs
----

.. list-table:: ECO runs on r27's route (10 threads)
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - e13
     - first flat judgement, both corners in one flat session
     - stopped in its route: the flat sessions read the stage's
       functional SDC in both modes, and the listed endpoints were not
       found, since the database escapes brackets and slashes in instance
       names (30 delay cells left out); the judgement by views read
       -10.3 ps with the SDC read before the parasitics
   * - e14
     - one corner a session, parasitics first; a BUFx4 beside each slow
       bank input
     - round 1: views +3.0 ps; flat setup -57.0 to -23.7 ps (the buffer
       took 118.8 ps with the 125 um before it); flat hold -8.6 ps on
       endpoints that repair_design's new buffers had sped up; stopped
   * - e15
     - a BUFx12f repeater halfway in place of the buffer beside the pin
     - stopped before its repairs: a procedure was lost in an edit
   * - e16
     - as e15, the judgement sessions four at a time
     - round 1: 66 cells inserted, 18 resized, 258 nets routed in 696 s,
       no marker; views +20.7 ps setup at SS, -0.8 ps hold at FF; flat
       setup +7.5 ps, hold -8.7 ps at SS and -3.4 ps at FF. Round 2: 21
       cells, 64 nets in 437 s, no marker; views setup +20.7 ps, hold
       +9.0 ps at SS and +7.7 ps at FF in both modes; flat setup +8.8 ps,
       hold +6.9 ps at SS and +8.1 ps at FF in ``func``, ``shift`` over
       42 ps; clock pins at TT up to 49.2 ps
   * - e17
     - e16 again by make at commit 5ad0bb4 (comments changed only)
     - the same figures as e16 in both rounds; 51.5 minutes for both rounds
       (started at the stage's make target, on a machine that ran the
       partition's sign-off and the top's global route of a clean build
       beside it)

After round 1, ``u_bank0/scan_in[7]`` read 89 ps of slew at SS (229 ps
on e12's layout) and +7.5 ps of flat setup, under the 10 ps margin, so
round 2 put a second repeater halfway between the first and the pin. The
stage's summary of e17 (``build/qcache/reports/eco_summary.txt``)::

   qcache before ECO, flat boundary: func at SS setup -57.0 ps, hold 0.5 ps; func at FF setup 194.5 ps, hold 2.8 ps; ...
   qcache ECO: 66 cells inserted, 18 resized, 0 removed, 258 nets rerouted, 0 routing markers, 1616 s
   qcache after ECO at SS: setup WNS 20.7 ps, hold WNS 9.0 ps, shift setup WNS 4485.0 ps, shift hold WNS 10.6 ps
   qcache after ECO at FF: setup WNS 270.9 ps, hold WNS 7.7 ps, shift setup WNS 4712.4 ps, shift hold WNS 7.7 ps
   qcache after ECO, flat boundary: func at SS setup 8.8 ps, hold 6.9 ps; func at FF setup 247.5 ps, hold 8.1 ps; shift at SS setup 8836.7 ps, hold 115.3 ps; shift at FF setup 9334.5 ps, hold 42.6 ps; 3 paths under 10 ps (setup) or 8 ps (hold)
   qcache after ECO: 0 slew or capacitance violators, 0 unbuffered ports, 0 clock pins over 60 ps and 0 over 50 ps at TT
   qcache after ECO: 2 partition inputs over 60 ps at SS: u_bank2/scan_in[7] u_bank3/scan_in[7]
   qcache ECO: 21 cells inserted, 0 resized, 0 removed, 64 nets rerouted, 0 routing markers, 1362 s

The two ``scan_in[7]`` pins still over 60 ps are a figure of the summary,
not a miss: flat timing passes their paths.

Final stage and sign-off (run s15)
----------------------------------

The final stage ran by make on e17's database (3 minutes), then the
project's checks by make on its files (run e17's layout, commit 5ad0bb4)::

   flat timing: func at SS worst boundary setup 8.8 ps (into u_bank0 at SS), hold 6.9 ps (out u_bank0 at SS)
   flat timing: func at FF worst boundary setup 247.5 ps (into u_bank3 at FF), hold 8.1 ps (out u_bank0 at FF)
   flat timing: shift at SS worst boundary setup 8836.7 ps (into u_bank3 at SS), hold 115.3 ps (out u_bank3 at SS)
   flat timing: shift at FF worst boundary setup 9334.5 ps (into u_bank3 at FF), hold 42.6 ps (out u_bank3 at FF)
   PASS insertion core_clk: 550.9 ps at SS, at most 556
   PASS skew core_clk: 100.8 ps at SS over 5446 sinks, at most 111
   scan_shift: PASS, 48 chains
   check_floorplan: qcache PASS
   four_state: 6 functional outputs after reset and 48 scan outputs in test mode, 13718 samples, 0 unknown

Each flat session counted the ``core_clk`` budgets from
``g_port[0].u_lookup/port_handle[8]``, the register that sign-off's
``func`` session at SS counted from on the same layout.

A whole ``signoff run --record -j 10`` (run s15, commit 5ad0bb4, 71
minutes beside the clean build's detailed route at 14 threads, most of it
in DRC) gave::

   SIGNOFF PASS qcache: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with setup +20.7 ps at SS in ``func`` (``g_port[1].u_lookup/port_core[6]``
to ``lookup_asid[14]``) and +4,479 ps in ``shift``, hold +9.0 ps at SS,
+12.8 ps at TT and +7.7 ps at FF in both modes, no slew or capacitance
violation (worst slew 288.2 ps at SS), clock pins up to 49.2 ps at TT, IR
drop 1.25% on VDD, 1.48% on VSS and 0.04% on ``VDD_SNS``, power 207.05 mW
with the banks' own (estimates), DRC passed on 165 of 825 windows, LVS and
routing passed. ``signoff/pending`` is empty after this run: flat timing
passes, and the ECO stage ran both rounds end to end by make with its
judgement matching sign-off's.

.. image:: qcache_routed_e17.png

Notes kept with the flow scripts until release 1.0.1
----------------------------------------------------

- Run one after the other, the eight judgement sessions before a round's
  repair in ``flow/common/eco.tcl`` took about 12 minutes (run e15). Side by
  side they took about 4.
- In the step of ``flow/common/eco.tcl`` that mends flat timing's list, the
  buffer beside the pin in e14 left the driver the whole wire, with 119 ps
  for the buffer and the 125 um of M3 before it. ``u_bank1``'s
  ``scan_in[7]`` still missed flat setup by 23.7 ps, against 33.9 ps before.
- In e14, ``u_bank0/scan_in[4]`` read -12.7 ps at SS behind 39 ps of slew,
  and its net already had global route's buffer beside the pin. A further
  buffer there would only have added its own delay, so the stage's
  ``strengthen_drivers`` took the drivers of such pins to stronger cells
  instead.
