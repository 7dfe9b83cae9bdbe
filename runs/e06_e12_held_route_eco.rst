Top ECO on r27's route: the changed nets routed with every other net held (runs e06 to e12)
===========================================================================================

Runs e06 to e11 took the ECO stage to its end on run r27's routed top
(``build/qcache/5_2_route.odb`` of the main build, commit 68b1600's route).
Each ran by make, or by the stage's script with its make environment where
a row says so, at 10 threads in the main build. Run s13 signed off the
result; see the end of this record.

What the ECO had to mend
------------------------

On r27's route, extracted, the stage's judgement found (every run below
starts from the same lines)::

   qcache before ECO at SS: setup WNS 20.9 ps, hold WNS 5.3 ps, shift setup WNS 4467.0 ps, shift hold WNS 5.3 ps
   qcache before ECO at FF: setup WNS 248.0 ps, hold WNS 2.7 ps, shift setup WNS 4692.5 ps, shift hold WNS 2.7 ps
   qcache before ECO: 28 slew or capacitance violators, 0 unbuffered ports, 5 clock pins over 60 ps and 7 over 50 ps at TT
   qcache before ECO: 5 partition inputs over 60 ps at SS: u_bank0/scan_in[7] u_bank1/scan_in[7] u_bank2/scan_in[7] u_bank3/req_entry[7] u_bank3/scan_in[7]

The slew violators are the 28 pins on the two nets that ``u_bank1``'s weak
outputs drive, the clock pins lie on the address space's leaf net
``g_core[15]``, and the slow partition inputs are those behind flat
timing's -21.6 ps (run r27: global route's setup repair had removed their
buffers). Commit 5484927 added the partition inputs to the stage's checks.

The whole-die reroute (run e06, stopped)
----------------------------------------

Run e06 (commit 5484927) repaired with 39 cells and 7 resized and routed
its 154 changed nets with ``detailed_route`` on the routed database. The
router swept the whole die in every pass, as in a full route::

   pass 0: 38.7 minutes, 1,931 markers (2,065 after the recheck)
   pass 1: about 40 minutes, 1,083 markers
   pass 2: 13,001 markers

It was stopped after pass 2 (1 h 57 min in the router), with 26 GB in use.
A first run of e06 was stopped before its route, since ``global_connect``
skips a cell marked dont_touch (ODB-0383) and left the new partition-input
buffers without supply; commit 5484927 releases them first.

Routing the changed nets alone
------------------------------

``detailed_route`` takes a special net's special wiring as fixed shapes of
that net and routes only the other nets, but when it writes its result it
destroys every regular wire that is not FIXED, those of special nets
included (OpenROAD's router, reading of its writer). So
``flow/common/eco_route.tcl`` and ``flow/common/hold_nets.py``:

- compute pin access in a session of their own (with held nets in the same
  session, the router's own pin access wrote back access points of the held
  nets' pins that it had freed, and crashed in ``updateDbAccessPoints``; a
  scratch try on e06's database);
- copy each routed net's segments, vias and patches into special wiring,
  drop its global-route guides (the router stopped on DRT-0218 for them,
  second scratch try), mark it special and detach its wire;
- route with ``detailed_route -no_pin_access``;
- remove the copies, clear the special flag and attach each wire again.

The patches are read in Python because the Tcl interface of OpenDB returns
no patch rectangle from the wire decoder. A scratch try on e06's placed
database at 4 threads routed its 154 nets with no marker in 18.9 minutes
(455, 48, 10 and 0 markers after passes 0 to 3).

Runs e07 to e11
---------------

.. list-table:: ECO runs on r27's route (times at 10 threads)
   :header-rows: 1

   * - Run
     - Change
     - Cells, nets
     - Route
     - Stage's judgement after the route
   * - e07
     - held route; a buffer beside each slow partition input
     - 39 inserted, 7 resized; 154 nets
     - 9.8 min (pin access 1.6 min), no marker; 938 s in all
     - setup -21.9 ps at SS, hold -0.0 ps at FF; 0 slew violators, 0 clock
       pins over 50 ps, 0 partition inputs over 60 ps
   * - e08
     - the buffer halfway between driver and pin; a delay cell before every
       endpoint under 14 ps at FF with 100 ps of setup slack
     - 331 inserted, 7 resized; 1,004 nets
     - 13.8 min, no marker; 1,152 s in all
     - setup -11.3 ps, hold +0.2 ps at FF; 3 slew violators (output ports
       ``ahb_hrdata[17]``, ``ahb_hrdata[15]`` and ``ahb_hresp``, 342 to
       357 ps), 4 partition inputs over 60 ps
   * - e09
     - each slow input's driver to the strongest cell of its kind
       (BUFx12f, INVx8); delay cells only on registers of split clock nets
       (none found under 14 ps)
     - 34 inserted, 12 resized; 153 nets
     - 9.1 min, no marker; 865 s in all
     - setup +19.2 ps, hold -0.8 ps at FF; 0 slew violators, 0 clock pins
       over 50 ps (worst 49.4 ps), 4 partition inputs over 60 ps
   * - e10
     - second round on e09's route (started by hand, with the stage's
       environment, on e09's routed database)
     - 2 inserted; 9 nets
     - 2.3 min, no marker; 459 s in all
     - setup +19.2 ps, hold +9.1 ps at SS and +8.0 ps at FF; 0 slew
       violators, 0 clock pins over 50 ps (worst 49.3 ps)
   * - e11
     - e10 again, both modes judged in child sessions (commit 92ecdab)
     - as e10
     - as e10
     - as e10; its database is byte for byte e10's
   * - e12
     - e11 with the held nets' guides restored in round 1's database and
       after each route (commit d13958f)
     - 2 inserted; 9 nets
     - 3.4 min, no marker, no net without a wire; 676 s in all
     - setup +19.2 ps, hold +9.1 ps at SS and +8.0 ps at FF; 0 slew
       violators, 0 clock pins over 50 ps (worst 49.3 ps); the four
       ``scan_in[7]`` pins over 60 ps

e10 and e11 left three nets without a wire (``_02181_``, ``net3209`` with
65 pins, and the enable of ``u_address_space/g_core[46].u_gate``), which
the stage did not see: the held nets had lost their global-route guides in
round 1, and round 2's incremental global route gave none to the three
nets that it unrouted, so the router had nothing to route them by and
reported no marker. Flat timing found them on e10's final layout (85
drivers without parasitics), and a count of signal nets with two pins or
more and no wire gave 3 there and 0 on e12's. Commit d13958f copies the
guides back after each route and makes the route fail on such a net; e12
restored round 1's guides from r27's route by the same script before its
round 2.

Setup in e07 and e08 was lost on the banks' ``scan_in[7]`` paths: the
bank's view holds 61.7 ps of setup at that pin, and the path from the port
(at the die's lower edge, 555.5 ps of input delay) to the pin has about
136 ps. A buffer beside the pin (e07) left the port buffer the whole 113 to
128 um wire and took 120 to 137 ps with it; halfway (e08) the second half
still read 116 ps of slew at the pin. A timing session on r27's route with
the four port buffers swapped for BUFx12f read those paths at +43 to
+65 ps (+18 to +26 ps before) and the pins at 116 to 196 ps of slew
(176 to 231 ps); e09 took that remedy. The wire's own resistance keeps
the four ``scan_in[7]`` pins over 60 ps, which the stage reports and flat
timing judges.

Hold: in e07 a shift path into ``u_address_space/asid[1795]``, whose clock
pin the ECO had moved onto the split net (it arrived 59 ps after the
launching register's), came out of the route just under 0 ps at FF; the
estimates had it over the stage's 8 ps margin. e09's delay cells for the
registers on split nets found no data pin under 14 ps on estimates, and the
path came out at -0.8 ps. The second round (e10) read it on extracted wires
and mended it with two cells.

The stage's own session keeps estimates on the nets that it changed: e08's
session read setup -11.3 ps where a fresh session on the same database and
parasitics read -44.1 ps. Commit 92ecdab times both modes in child
sessions that read the database and its parasitics alone (e11 reads
+19.2 ps there, as e10's session did, since e10 changed no net that the
worst path uses).

Open weakness: a timing session of the project's own with one corner
loaded (SS) reads the input paths ``scan_in[46]`` to ``u_bank3/scan_in[6]``
and ``scan_in[20]`` to ``u_bank0`` at -13.6 and -10.7 ps on e11 (and
-3.1 and -10.3 ps on r27's final layout), where the stage's sessions with
both corners loaded read +19.2 ps: the input delay's clock latency is
538.5 ps with SS alone and 505.8 ps with both corners. Sign-off, which
loads one corner at a time, read r27's setup at +11.2 ps, so this session
of ours and sign-off do not agree either; the cause is not found yet.
(Runs e13 to e17 found it: the session read the constraints before the
parasitics, so the port budgets counted from another register; see
``e13_e17_flat_eco.rst``.)

The stage's make target ran e09 as round 1 and stopped on its timing; the
second round was then started by hand (e10 to e12) on e09's routed database
with the stage's environment, and the stage's stamp was written for the
committed scripts. The committed stage runs both rounds itself; that
sequence was not run end to end by make in this session, so the final
layout rests on round 1 being repeatable (e11 repeated e10 byte for byte).

Final stage and sign-off (run s14)
----------------------------------

The final stage (fill, extraction, GDS with the banks merged) ran by make
on e12's database. Flat timing, the clock-tree and layout targets, scan
shift, the floorplan check and four-state ran on its files by make::

   flat timing: func worst boundary setup -6.8 ps (into u_bank0 at SS), hold -2.7 ps (out u_bank1 at SS)
   flat timing: FAIL negative boundary slack
   flat timing: shift worst boundary setup 8837.6 ps (into u_bank3 at SS), hold 42.8 ps (out u_bank3 at FF)
   PASS skew core_clk: 100.8 ps at SS over 5446 sinks, at most 111
   PASS insertion core_clk: 550.8 ps at SS, at most 556
   scan_shift: PASS, 48 chains
   check_floorplan: qcache PASS
   four_state: PASS

Flat timing's setup miss is the path from ``scan_in[23]`` through the
port buffer (now BUFx12f, 27.4 ps) to ``u_bank0``'s first scan register,
behind the bank's own hold delay cell on ``scan_in[7]`` (HB4xp67, 369.1 ps
at SS); r27 read -21.5 ps on the same path. Its hold miss runs from
``u_bank1/rsp_entry[48]`` through the bank's INVx1 output to
``g_bank[1].u_responses/entries[227]``, whose clock arrives 107.6 ps after
the bank register's (r27: +0.5 ps on the worst hold path). Both stay listed
in ``signoff/pending``.

A whole ``signoff run --record -j 12`` (run s14, commit d13958f, 27
minutes in all, most of it in DRC) gave::

   SIGNOFF PASS qcache: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with setup +8.9 ps at SS in ``func`` (+4,453 ps in ``shift``), hold +8.0 ps
at FF, +9.1 ps at SS and +11.8 ps at TT in both modes, no slew or
capacitance violation, clock pins at TT up to 49.3 ps, IR drop 1.48% on the
worst net, power 207.0 mW with the banks' own (estimates), DRC passed on 165
of 825 windows, LVS and routing passed. Run s13, the same run started
before the pending rows for slew and clock pins were removed, failed those
two checks only because the rows had nothing left under them, and was
stopped.

.. image:: qcache_routed_e12.png

Notes kept with the flow scripts until release 1.0.1
----------------------------------------------------

- In the step of ``flow/common/eco.tcl`` that drives the slow partition
  inputs harder, a new buffer on the banks' ``scan_in[7]`` nets left the
  views reading setup -44 ps at SS, whether it stood beside the pin (e07) or
  halfway along (e08).
- In the same step, with each driver at the strongest cell of its kind, the
  wire's own resistance kept three of the pins over the limit, which the
  stage's summary reported.
- In the step of ``flow/common/eco.tcl`` that delays the data pins of
  registers on split clock nets, a delay cell before every endpoint (e08)
  placed 292 delay cells, and the wider reroute around them took three
  output-port nets over 320 ps of slew.
- In the flat judgement of ``flow/common/eco.tcl``, the views read hold into
  the top's response registers 11.7 ps better than flat timing (-2.7 ps at
  SS) on e12's layout.
- Until run e10 the functional mode was timed in the ECO's own session,
  which kept its estimates on the nets that it changed. That session read
  +19.2 ps of setup at SS on a route where the child session of
  ``flow/common/eco_shift.tcl`` read -13.6 ps (a port net rerouted around
  the cells that the ECO resized).
