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

## Signed-off layout

The signed-off layout is build f04 on `main`. It was built from committed
files with an empty `build/` by the RTL and flow of commit 8326221, and its
record is `runs/f04_clean_build.rst`. Both levels pass sign-off under the
release bars, the partition `qbank` in run s26 and the top `qcache` in run
s29. Run s28 is the top's sign-off on the same layout with its figures
recorded, and the table gives the top's sign-off figures from it.

`make signoff` was not run on f04 as one command. Each of its steps was run
on this build one at a time, and each passed. Run s27 holds the partition's
steps (sign-off, targets and scan shift). Run s30 holds the top's steps
(sign-off, targets, the floorplan check, scan shift, flat timing, the
four-state simulations on the RTL and on the final netlists) and the
hand-off. `signoff/pending` is empty. The design has no ECO patch or metal
change, because the mends of release 1.0's defects are carried by the new
layout.

![qcache of build f04: the four banks in the corners, the two handle tables beside the central spine, the sensor at the centre](runs/qcache_routed_f04.png)

SRAM timing and power rest on the fakeram typical-only models, so every
slack, power and IR figure in the table is an estimate.

| Target | Specification | Build f04 | Run |
| --- | --- | --- | --- |
| Clock | 900 MHz (1,111 ps) | met at both levels, both modes, SS, TT and FF | s26, s28 |
| `qbank` setup WNS at SS | 0 ps | +38.3 ps | s26 |
| `qbank` hold WNS | 0 ps | +7.2 ps at FF, +29.8 ps at SS, +15.5 ps at TT | s26 |
| `qcache` setup WNS at SS | 0 ps | +4.0 ps in `func`, +4,553.0 ps in `shift` | s28 |
| `qcache` hold WNS | 0 ps | +8.1 ps at FF, +21.8 ps at SS, +15.7 ps at TT, both modes | s28 |
| Flat timing across both levels | met in both modes | met. `func` setup +104.7 ps at SS (out of `u_bank0`), hold +72.8 ps at SS and +28.5 ps at FF (into `u_bank2`), `shift` +40.5 ps or more | s30 |
| Throughput | 2,000 operations per 1,000 cycles | 2,000 | s28, bench `workload` |
| Contention-free latency | at most 15 cycles | 12 | s28, bench `workload` |
| Alarm to stalled issue | at most 4 cycles | 2.82, judged on every operation in every bank | s28, bench `alarm` |
| `qbank` cells | 46,000 (limit), about 9,500 planned | 9,436 synthesized, 10,475 routed | s26, s27 |
| `qcache` own cells | 30,000 (limit), 15,000 planned | 15,951 synthesized, 20,011 routed | s28, s30 |
| `RESP_DEPTH` | 12 to 22 | 22 | RTL of 8326221 (since r01) |
| Partition outline, utilization | 10,446.5 um2 (locked goal), 56% | 10,446 um2, 57.6% routed | s26, s27 |
| Top aspect | about 4:3 | 1.333 (328.32 x 246.24 um) | s30 |
| Channels between partitions | at most 12 um | 10.82 um | s30 |
| SLVT share | at most 25% per level | 5.4% (`qbank`), 2.2% (`qcache`) | s27, s30 |
| Clock skew, insertion at SS | skew 111 ps, insertion 333 ps partition and 556 ps top | `qbank` 63.8 ps and 273.4 ps, `qcache` `core_clk` 105.8 ps and 457.3 ps, `ahb_clk` 41.7 ps and 222.8 ps | s27, s30 |
| Line and branch coverage | 90% | 100% and 100% at both levels | s26, s28 |
| Mutants caught | at least 85% at each level | `qbank` 28 of 30 (93.3%), 19 of 20 in control, `qcache` 30 of 30, 20 of 20 in control | s26, s28, s31 |
| Static IR drop | 1.0% partition, 2.0% top, 2% `VDD_SNS` | `qbank` 0.65%, `qcache` VDD 1.25%, VSS 1.48% and `VDD_SNS` 0.04%, with each bank at its own power | s26, s28 |
| Slew | Liberty's and the SDC's limits | worst 248.6 ps in `qbank` and 290.4 ps in `qcache` against 320 ps, clock pins at TT 45.5 ps and 33.4 ps against 60 ps | s26, s28 |
| Power at TT, `workload` | | `qbank` 46.32 mW, `qcache` 206.98 mW with the banks | s26, s28 |
| DRC, LVS, routing | no class beyond a stock block's, no routing marker | passed at both levels, no marker | s26, s28 |
| Scan shift, four-state | every chain flushes, no control output unknown | 8 chains a bank, 48 through both levels, 0 of 13,718 samples unknown on the RTL and on the final netlists | s27, s30 |

The integration notes list the limits that stay open (section Known
limits). The main ones are that every SRAM figure is an estimate on the
fakeram typical-only models, and that sign-off's DRC deck runs on a sample
of each level's windows, 165 of the top's 825 in run s28 and 36 of the
partition's 120 in run s26.

To rebuild f04, clone the repository at commit 8326221, make `build/` a
link to an empty folder outside the checkout, and run `make signoff`. It
builds both levels to GDS, runs sign-off, the project's checks and flat
timing, and writes the hand-off set with its manifest to `build/handoff/`
(GDS, netlists and the flat netlist, LEF, Liberty, SDC and SPEF of both
levels, partition budgets, sensor views, flat timing and supply evidence).
The integration notes in `doc/integration.rst` say what each file is. In
f04 the build from an empty `build/` to the top's GDS took 3 h 51 min on the
build host, and each sign-off run takes about 25 minutes. The top's
detailed route takes 14 threads and about 30 GB.

## Release 1.0

Release 1.0 is commit d1f857d, its clean build c01 and the sign-off runs
s16 and s17 (`runs/release_1.0.rst`). It was the previous signed-off layout,
and its hand-off set is superseded by f04's. It has three RTL defects,
found after it and mended on `main` (review findings R20, R21 and R23 in
`doc/design_review.rst`). A transfer that starts in the first cycle after
`ahb_rst_n` is released ends OKAY without effect, so a write is lost. A
queue configuration that issued before a droop alarm goes on popping its
parked dequeues through the stall, so its bank misses the alarm target. In
reset the AHB slave drives `ahb_hreadyout` low and can hold `ahb_hresp`
high, against the AHB-Lite rule.

## Since release 1.0

`main` mends these defects. R23 was found in the first mend of R20, and
R22 is a defect of that mend alone. Each finding is in
`doc/design_review.rst`, and its runs are in
`runs/f01_mended_rtl_build.rst`, `runs/f03_reset_pin_outputs.rst` and
`runs/f04_clean_build.rst`.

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
  parked dequeues while it rises. `bench_alarm_stall_cycles` is 2.82 (run
  s28). Each of these tests fails on the RTL before its mend.
- The `errors` run ends with a core reset while a header parity error is
  counted and logged, and checks that `HEADER_ERRORS` and
  `HEADER_ERROR_LOG` then read their reset value 0 (commit 723f142). It
  fails on the RTL with the reset of the error log removed (run m05), and
  the top's bench, coverage and mutants pass with it (run s31, 30 of 30
  mutants and 20 of 20 in control caught). Runs s26 to s30 used the bench
  before this check; the RTL and the layout did not change.

The flow on `main` also differs from release 1.0's in these ways, all of
them in builds d01, f01, f03 and f04 unless the item says otherwise:

- Every stage repeats. The partition's tree stage hangs its SRAMs in name
  order, and the top leaves out `optimize_mirroring`, which turned two
  cells differently in two builds. Four clean builds of the partition
  (runs x01, c02, c03 and d01) gave the same SHA-256 for each of its 22
  stage outputs, the SPEF's date and the GDS's record dates aside, and two
  builds of the top gave the same outputs through global route, at commit
  88c126c (c02 and c03) and again at 7a48c50 (d01 and d02)
  (`scripts/compare_builds.py`, `runs/c02_c03_repeat_builds.rst`,
  `runs/d01_release_build.rst`). The partition of f04 gave f03's figures.
- The top's global route follows wire resistance (`-resistance_aware`).
  On the stock layer costs the register tree's root nets took detours of
  up to 90 um through the crowded centre, and the registers spread over
  101 ps on routed estimates. With the option they spread over 45 ps
  (`runs/r30_top_route_resistance.rst`).
- The top's scan, tree, route and final scripts are folded into
  `flow/common`, with the levels' differences as settings in their
  `config.tcl` and short level scripts. The folded stages rebuilt release
  1.0's scan and final stages of both levels byte for byte, and the
  partition's every stage.
- The top's register tree is held back only until its latest register is
  half a branch window after the banks' registers (one delay buffer at its
  root in f04, where release 1.0 had five), and global route brings the
  banks to the registers' mean again (`runs/b01_top_clock_balance.rst`).
- Bank inputs over 50 ps at global route get a stronger driver first and a
  buffer beside the pin where that is not enough. In f04 global route
  strengthened 186 drivers and buffered 53 inputs, and the ECO stage found
  no bank input over 60 ps at SS, where release 1.0 left five.
- The top's ECO stage runs its second round when the first leaves boundary
  paths that it can mend under its 10 ps setup and 8 ps hold margins.
- The top's detailed route is one bounded stage (commit effcbad, build f04
  only) from global route to the end of pass 5, which keeps the router's
  database after every pass, so that a stopped stage can go on from one.
  The fix stage follows. It routes the nets at the markers left again,
  with every other net held as fixed wiring, in up to four rounds of at
  most 24 router passes. From round 2 on it also frees every net with
  wiring within 1 um of a marker left (`flow/common/near_nets.py`). In f04
  the bounded stage left 17 markers, and the fix stage's first round
  cleared them in 135 s.

## How the design got here

Before the release the main build's top was signed off in run s15 (commit
5ad0bb4, layout of runs r27 and e17) and its partition under the release
bars in run s12 (commit 5484927, layout of run r13). The release build c01
is a layout of its own, built by the flow of commit 5ad0bb4, which d1f857d
leaves unchanged. The top's ECO stage (runs e06 to e17,
`runs/e06_e12_held_route_eco.rst` and `runs/e13_e17_flat_eco.rst`) judges
the routed top as sign-off does, one corner a session with the parasitics
read before the constraints, and judges the partition boundaries by flat
timing. It mends slew pins, slow clock pins, hold and the boundary paths on
the routed database and routes only the changed nets. In c01 it took one
round of 31.6 minutes, with 53 cells and 168 nets, and in f04 one round of
13.9 minutes, with 29 cells inserted, 18 resized and 176 nets, each leaving
no marker. The RTL is frozen (`runs/rtl_freeze.rst`), with the partition's
outline fixed at 90.396 x 115.56 um, also a locked goal, and its pins fixed
by a pin plan. The run table in `runs/runs.rst` gives the commit of each run
named here.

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
| `make route-qcache`, `make final-qcache` | Clock tree, global route, the bounded detailed route and the fix stage of the top, then, after its ECO stage, its fill and GDS with the banks merged. |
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
