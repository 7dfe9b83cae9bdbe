# Macapa-QC queue cache

The queue cache holds hardware message queues for one mesh quadrant of a
128-core server SoC. Cores enqueue with atomic stores and dequeue with atomic
loads on two mesh request ports. Each port translates a queue handle through
its own 2,048-entry handle table, checks the core's address space, and sends
the operation through a 2x4 crossbar to one of four bank partitions, which
keep 256 queues each with their ring entries and parked dequeues in SRAM. A
32-bit AHB-Lite slave on its own clock writes the tables and the queue
configuration and reads a droop sensor macro at the centre of the die.

The design is built in ASAP7 at 900 MHz as two levels: the top `qcache`, with
the two handle tables and the sensor, and the partition `qbank`, hardened once
and placed four times. The specification, the port and register interface,
the review table and the integration notes are in `doc/`.

## Release 1.0

Release 1.0 is commit d1f857d, built from committed files in a new clone
with an empty `build/` (run c01) and signed off from that build: `make
signoff` ran every step to its end and passed, and both levels gave SIGNOFF
PASS under the release bars, with nothing open: the partition `qbank` in
run s16 and the top `qcache` in run s17. The record is
`runs/release_1.0.rst`. SRAM timing and power rest on the fakeram
typical-only models, so every slack, power and IR figure below is an
estimate.

Release 1.0 has two RTL defects, found after it (review findings R20 and
R21 in `doc/design_review.rst`), which `main` mends (next section):

- R20: its AHB slave drives `ahb_hreadyout` low in reset, against the
  AHB-Lite rule that HREADYOUT is high in reset, and a transfer that starts
  in the first cycle after `ahb_rst_n` is released ends OKAY without
  effect (a write is lost, a read returns stale data).
- R21: a queue configuration that issued before a droop alarm goes on
  popping its parked dequeues through the alarm, one every two cycles, so
  its bank keeps issuing; the alarm target is missed for those pops.

![qcache of release 1.0 (run c01): the four banks in the corners, the two handle tables beside the central spine, the sensor at the centre](runs/qcache_routed_c01.png)

| Target | Specification | Release 1.0 | Run |
| --- | --- | --- | --- |
| Clock | 900 MHz (1,111 ps) | met at both levels, both modes, SS, TT and FF | s16, s17 |
| `qbank` setup WNS at SS | 0 ps | +48.3 ps | s16 |
| `qbank` hold WNS | 0 ps | +6.2 ps at FF, +29.2 ps at SS, +14.4 ps at TT | s16 |
| `qcache` setup WNS at SS | 0 ps | +8.8 ps in `func`, +4,482 ps in `shift` | s17 |
| `qcache` hold WNS | 0 ps | +8.3 ps at FF, +11.1 ps at SS, +11.7 ps at TT, both modes | s17 |
| Flat timing across both levels | met in both modes | met: `func` setup +13.4 ps (into `u_bank2`) at SS, hold +12.5 ps at SS and +4.3 ps (out of `u_bank0`) at FF; `shift` over +49 ps | c01 (`make signoff`) |
| Throughput | 2,000 operations per 1,000 cycles | 2,000 | s17, bench `workload` |
| Contention-free latency | at most 15 cycles | 12 | s17, bench `workload` |
| Alarm to stalled issue | at most 4 cycles | missed: a configuration's pops go on through the alarm (R21); 2.82 for other operations, from a check that judged only the earliest delayed one | s17, bench `alarm` of d1f857d |
| `qbank` cells | 46,000 (limit), about 9,500 planned | 9,505 synthesized, 10,365 routed | s16, c01 |
| `qcache` own cells | 30,000 (limit), 15,000 planned | 15,926 synthesized, 20,912 routed | s17, c01 |
| `RESP_DEPTH` | 12 to 22 | 22 | RTL of d1f857d (since r01) |
| Partition outline, utilization | 10,446.5 um2 (locked goal); 56% | 10,446 um2; 57.5% routed | s16, c01 |
| Top aspect | about 4:3 | 1.333 (328.32 x 246.24 um) | c01 |
| Channels between partitions | at most 12 um | 10.82 um | c01 |
| SLVT share | at most 25% per level | 4.7% (`qbank`), 2.6% (`qcache`) | c01 |
| Clock skew, insertion at SS | 111 ps; 333 ps partition, 556 ps top | `qbank` 52.0 ps and 253.5 ps; `qcache` `core_clk` 98.5 ps and 531.2 ps, `ahb_clk` 25.7 ps and 215.4 ps | c01 |
| Line and branch coverage | 90% | 100% and 100% at both levels | s16, s17 |
| Mutants caught | at least 85% at each level | `qbank` 28 of 30 (93.3%), 19 of 20 in control; `qcache` 30 of 30, 20 of 20 in control | s16, s17 |
| Static IR drop | 1.0% partition, 2.0% top, 2% `VDD_SNS` | `qbank` 0.66%; `qcache` VDD 1.25%, VSS 1.48%, `VDD_SNS` 0.04%, with each bank at its own power | s16, s17 |
| Slew | Liberty's and the SDC's limits | `qbank` worst 300.2 ps, `qcache` 291.3 ps, against 320 ps; clock pins at TT 37.3 ps and 58.9 ps against 60 ps | s16, s17 |
| Power at TT, `workload` | | `qbank` 46.31 mW; `qcache` 206.9 mW with the banks | s16, s17 |
| DRC, LVS, routing | no class beyond a stock block's; no routing marker | passed at both levels, no marker; the top's deck ran on 165 of 825 windows | s16, s17 |
| Scan shift, four-state | every chain flushes; no control output unknown | 8 chains a bank, 48 through both levels; 0 of 13,718 samples unknown on the RTL and on the final netlists | c01 (`make signoff`) |

Closed in release 1.0: every target above but the alarm stall of a
configuration's pops, and everything that sign-off and the project's own
checks judged at the time. Open, as limits that stand
(integration notes, section Known limits): every SRAM figure is an estimate
on the fakeram typical-only models; the top's DRC covers a sample of 165 of
its 825 windows; five bank inputs reach their pins with 62 to 84 ps of slew,
over the 60 ps at which the partition's views are taken, and pass flat
timing; in release 1.0's flow the partition's tree stage orders the SRAMs
by their handles' addresses, so two clean builds differ from that stage on,
and each is a layout of its own (c01 is the one released). The flow on
`main` repeats (next section).

To rebuild the release, clone the repository at d1f857d (or later), make
`build/` a link to an empty folder outside the checkout, and run `make
signoff` (about 8.5 hours on 15 cores; the top's detailed route takes 14
threads and about 28 GB). It builds both levels to GDS, runs sign-off, the
project's checks and flat timing, and writes the hand-off set with its
manifest to `build/handoff/` (GDS, netlists and the flat netlist, LEF,
Liberty, SDC and SPEF of both levels, partition budgets, sensor views, flat
timing and supply evidence); the integration notes in
`doc/integration.rst` say what each file is.

## Since release 1.0

`main` mends release 1.0's two defects, and two defects of their first
mends, and is being laid out again (build f03); the release's figures
above are still release 1.0's, and the hand-off set is still c01's.
Each finding is in `doc/design_review.rst`, and its runs in
`runs/f01_mended_rtl_build.rst` and `runs/f03_reset_pin_outputs.rst`.

- R20 and R23 (commits 91a0315 and a299dd7): `ahb_hreadyout` is high and
  `ahb_hresp` low from the assertion of `ahb_rst_n`, forced by the pin
  itself, and a transfer that starts in the two cycles after the release,
  before the slave leaves reset, gets the two-cycle ERROR response and
  changes nothing (Interface, section AHB-Lite slave).
- R22 (commit f77b08e): the slave's state register, which has no reset,
  keeps its encoding through synthesis.
- R21 (commit 6e7585b): a configuration's next pop of a parked dequeue
  waits while the sensor stall is held, and the pops go on, oldest first,
  three edges after the alarm falls (Interface, section Sensor).
- The bench drives the bus HREADY high outside this slave's data phases,
  checks `ahb_hreadyout` and `ahb_hresp` from every assertion of
  `ahb_rst_n` to its release, resets the slave in wait states and first
  ERROR cycles, and tries a write and a read at each of the first edges
  after releases at six offsets. The alarm test judges every operation in
  every bank against the alarm, with configurations popping 60 and 220
  parked dequeues while it rises: `bench_alarm_stall_cycles` is 2.82
  (run s24). Each of these tests fails on the RTL before its mend.
- Build f03 rebuilt both levels with an empty `build/`. The partition
  `qbank`, whose RTL and flow are f01's, gave f01's figures and is signed
  off under the release bars in run s24: SIGNOFF PASS, setup +38.3 ps at
  SS, hold +7.2 ps at FF, 46.32 mW at TT, IR drop 0.65%, no routing marker;
  `make targets-qbank` reads skew 63.8 ps and insertion 273.4 ps at SS and
  57.6% utilization. The top `qcache` reached global route with setup
  +12.6 ps at SS, hold +12.3 ps at FF and no overflow, and the first two
  passes of its detailed route left 1,958 router markers. Read back, the
  bounded stage saw 2,629, and its passes 3 to 5 took them to 19 before the
  router was ended by the host's out-of-memory killer in pass 6, with a
  second session beside it (`runs/f03_top_route_passes.rst`). These figures
  are estimates on the fakeram models.

The flow on `main` also differs from release 1.0's in these ways, all of
them in builds d01, f01 and f03 unless the item says otherwise:

- Every stage repeats. The partition's tree stage hangs its SRAMs in name
  order, and the top leaves out `optimize_mirroring`, which turned two
  cells differently in two builds. Four clean builds of the partition
  (runs x01, c02, c03 and d01) gave the same SHA-256 for each of its 22
  stage outputs, the SPEF's date and the GDS's record dates aside, and two
  builds of the top gave the same outputs through global route, at commit
  88c126c (c02 and c03) and again at 7a48c50 (d01 and d02)
  (`scripts/compare_builds.py`, `runs/c02_c03_repeat_builds.rst`,
  `runs/d01_release_build.rst`).
- The top's global route follows wire resistance (`-resistance_aware`).
  On the stock layer costs the register tree's root nets took detours of
  up to 90 um through the crowded centre, and the registers spread over
  101 ps on routed estimates; with the option they spread over 45 ps
  (`runs/r30_top_route_resistance.rst`).
- The top's scan, tree, route and final scripts are folded into
  `flow/common`, with the levels' differences as settings in their
  `config.tcl` and short level scripts. The folded stages rebuilt release
  1.0's scan and final stages of both levels byte for byte, and the
  partition's every stage.
- The top's register tree is held back only until its latest register is
  half a branch window after the banks' registers (two delay buffers at its
  root, where release 1.0 had five), and global route brings the banks to
  the registers' mean again (`runs/b01_top_clock_balance.rst`).
- Bank inputs over 50 ps at global route get a stronger driver first and a
  buffer beside the pin where that is not enough.
- The top's ECO stage runs its second round when the first leaves boundary
  paths that it can mend under its 10 ps setup and 8 ps hold margins.
- The top's detailed route runs in two stages (commits 8627e23 and
  a5dde5b, build f03 only): its first two passes, which route every net
  from its guides, write `5_2_first.odb`, and the bounded route goes on
  from it to pass 5, writing its database after every pass. The fix stage
  follows. It routes the nets at the markers again with every other net
  held as fixed wiring, in up to three rounds, and at the top it adds the
  nets of the markers that `drt::check_drc` finds in the routing as read
  back. On the 2.0 GHz host of f03 the partition's route took 1.7 times as
  long as in f01, and a single route of the top would take about six
  hours by that ratio.

Open on `main`: the top of f03 is routed to pass 5 of its bounded stage
(19 router markers), and the fix stage in rounds left one M4 short between
two clock nets that freeing those two nets alone did not clear (trials x06
and x07). A fix round that also frees the nets near such a marker comes
next, then the top's ECO stage, final stage and sign-off under the release
bars, with the steps of `make signoff` for the top, its targets and flat
timing, the top's rows of `runs/signoff.csv` renewed, and the hand-off set
made again. Until then no layout of the mended RTL is signed off at the
top, and release 1.0 stands with its defects.
`signoff/pending` is empty. The design has no ECO patch or metal change:
the mends are carried by a new layout from the mended RTL.

## How the design got here

Before the release the main build's top was signed off in run s15 (commit
5ad0bb4, layout of runs r27 and e17) and its partition under the release
bars in run s12 (commit 5484927, layout of run r13); the release build c01
is a layout of its own, built by the flow of commit 5ad0bb4, which d1f857d
leaves unchanged. The top's ECO stage (runs
e06 to e17, `runs/e06_e12_held_route_eco.rst` and
`runs/e13_e17_flat_eco.rst`) judges the routed top as sign-off does, one
corner a session with the parasitics read before the constraints, and
judges the partition boundaries by flat timing; it mends slew pins, slow
clock pins, hold and the boundary paths on the routed database and routes
only the changed nets (c01: one round, 53 cells, 168 nets, 31.6 minutes,
no marker). The RTL is frozen (`runs/rtl_freeze.rst`), with the
partition's outline fixed at 90.396 x 115.56 um, also a locked goal, and
its pins fixed by a pin plan. The run table in `runs/runs.rst` gives the
commit of each run named here.

## Tools

The project needs the `signoff` command, which is its sign-off: only SIGNOFF
PASS signs a level off. It also uses Yosys (with `read_slang`), OpenROAD,
Verilator, Icarus Verilog, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts where they are installed (`FLOW_HOME`). `make model`
uses `rumur` from Debian's packages and installs it if it is missing.

## Use

| Command | What it does |
| --- | --- |
| `make test` | The landing test that CI runs: lock, design, bench and coverage at both levels, mutants at the top, the partition flow through placement and scan stitching, the floorplan and scan target check, and `signoff run --early` on both levels. |
| `make model` | Model-checks the queue protocol and the bank pipeline (outside CI, about five minutes). |
| `make place-qbank`, `make place-qcache` | Synthesis, floorplan, power grid and placement of a level, in `build/LEVEL/`. |
| `make route-qbank`, `make final-qbank`, `make views-qbank` | Clock tree, routing, fill and GDS of the partition, and its views for the top. |
| `make eco-qbank`, `make eco-qcache` | Extracts the routed level and judges it as sign-off does, each mode at each corner in a session of its own on the extracted wires, with the parasitics read before the constraints (functional timing with `scan_en` held off, shift mode on its own constraints); at the top also by flat timing across the partition boundaries, in both modes at both corners. Where anything misses, it repairs the level on the routed database itself: setup, hold at FF and SS (with a delay cell before any pin that hold repair leaves, and before the registers of split clock nets), slew and capacitance with `test_mode` freed, ports that meet logic without a buffer, clock pins over 60 ps at TT (their net is split), partition inputs over 60 ps at SS (their driver is strengthened), and the boundary paths that flat timing lists under 10 ps of setup or 8 ps of hold (a repeater halfway along a slow partition input, stronger drivers before another, a delay cell before the top's endpoint of a hold path out of a partition). It then routes only the changed nets and the nets over new cells, with every other net held as fixed wiring, and fails on any marker or net left without a wire. A route that is clean but misses timing gets a second round on its routed database. At the top it first checks that the partition views are those the top was built on. The final stage reads its database. |
| `make scan-shift-qbank`, `make scan-shift-qcache` | Shifts a pattern through every chain of a level's final netlist and checks it at `scan_out`. |
| `make targets-qbank`, `make targets-qcache` | Measures the targets that `signoff` does not judge (utilization, SLVT share, aspect, channels, `VDD_SNS`, clock skew and insertion) on the final layout. |
| `make four-state`, `make four-state-final` | Simulates the top in Icarus from an unknown state, on the RTL or on both levels' final netlists, and fails if a functional control output is unknown after reset or a scan output is unknown after a shift in test mode. |
| `make check-floorplan-qcache` | Holds the stitched top to the floorplan and scan targets, as CI does the partition. |
| `make flat-timing-qcache` | Times the paths across the partition boundary on both levels' final netlists and parasitics, in both modes at SS and FF, one corner a session, with the port budgets counted from the top's own registers as sign-off counts them. |
| `make handoff` | Writes the hand-off set of the final layouts that sign-off judged into `build/handoff/` (GDS, netlists and a flat netlist, LEF and Liberty of both levels, SDC, SPEF, partition budgets, sensor views, flat timing, supply evidence) and its manifest, a copy of which is `runs/handoff_manifest.csv`. |
| `make signoff` | Builds every level to GDS and runs `signoff`, all of the checks above and the hand-off, and fails if any of them fails. It takes hours and runs outside CI. |

`build/` is best made a link to a folder outside the checkout. Each stage
saves its database, and reruns only when the content of its inputs changes.

## Repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file: `common/` (package and wrappers), `qbank/`, `qcache/` |
| `tb/` | Self-checking testbench and reference model |
| `model/` | Murphi models and their runner |
| `models/`, `views/` | Behavioural models and the sensor's LEF and Liberty |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts by stage and level, driven by make |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `scripts/` | The project's own checks: floorplan and scan targets, layout and clock targets, scan shift, four-state simulation, flat timing; the bump map and the hand-off set |
| `doc/` | Specification, interface, integration notes, review table, models |
| `runs/` | Run table, run records and layout pictures |
