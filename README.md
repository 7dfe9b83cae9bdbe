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

![qcache placed on its 4:3 die, with the four banks as macros (run r05)](runs/qcache_place.png)

## Status

The design is not signed off. Both levels place at full size. The partition
has reached detailed routing and the top global routing, on the placed
partition's views, so no level has a GDS yet, and no whole `signoff run` has
been made. The bench passes every
run, mutants pass, and the two protocol models pass. Open items stand in
`signoff/pending`. The figures below come from commits 6d80674 to a42a023, as the run
records in `runs/` say, and slack rests on the fakeram
typical-only SRAM models, so every slack figure is an estimate.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Clock | 900 MHz (1,111 ps) | `qbank` met at global route, `qcache` 53 ps short (estimates) | r03, r06 |
| `qbank` setup WNS at SS | 0 ps at sign-off, -55 ps at placement | +159.9 ps placed, +16.7 ps at global route | r01, r03 |
| `qbank` hold WNS at FF | 0 ps | +10.2 ps at global route | r03 |
| `qcache` setup WNS at SS | 0 ps at sign-off, -55 ps at placement | -20.2 ps placed, -53.2 ps at global route | r05, r06 |
| `qcache` hold WNS at FF | 0 ps | +10.4 ps at global route | r06 |
| Throughput | 2,000 operations per 1,000 cycles | 2,000 | bench `workload` |
| Contention-free latency | at most 15 cycles | 12 | bench `workload` |
| Alarm to stalled issue | at most 4 cycles | 2.82 | bench `alarm` |
| `qbank` cells | 46,000 (limit), 23,000 planned | 9,512 synthesized | r01 |
| `qcache` own cells | 30,000 (limit), 15,000 planned | 15,581 synthesized | r02 |
| `RESP_DEPTH` | 12 to 22 | 22 | r01 |
| Partition utilization | 56% | 55.9% | r01 |
| Top aspect | about 4:3 | 1.33 (328.3 x 246.2 um) | r05 |
| Channels between partitions | at most 12 um | 10.8 um | r02 |
| SLVT share | at most 25% per level | 9.7% (`qbank`), 6.0% (`qcache`) after synthesis | r01, r02 |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30 (90%), 100% in control | m02 |
| Static IR drop | 1.0% partition, 2.0% top, 2% `VDD_SNS` | not measured | |
| Setup and hold with extracted parasitics, both modes | 0 ps | not measured | |
| DRC, LVS | no class beyond a stock block's | not run | |

## Tools

The project needs the `signoff` command, which is its sign-off: only SIGNOFF
PASS signs a level off. It also uses Yosys (with `read_slang`), OpenROAD,
Verilator, Icarus Verilog, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts where they are installed (`FLOW_HOME`). `make model`
uses `rumur` from Debian's packages and installs it if it is missing.

## Use

| Command | What it does |
| --- | --- |
| `make test` | The landing test that CI runs: lock, design, bench and mutants at both levels, the partition flow through placement and scan stitching, the floorplan and scan target check, and `signoff run --early` on both levels. |
| `make model` | Model-checks the queue protocol and the bank pipeline (outside CI, about five minutes). |
| `make place-qbank`, `make place-qcache` | Synthesis, floorplan, power grid and placement of a level, in `build/LEVEL/`. |
| `make route-qbank`, `make final-qbank`, `make views-qbank` | Clock tree, routing, fill and GDS of the partition, and its views for the top. |
| `make scan-shift-qbank` | Shifts a pattern through every partition chain and checks it at `scan_out`. |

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
| `scripts/` | The project's own checks: floorplan targets, scan shift |
| `doc/` | Specification, interface, integration notes, review table, models |
| `runs/` | Run table, run records and layout pictures |
