# Lizardite-SDU

Lizardite-SDU is the counted remote-write synchronization and dispatch unit of
a molecular-dynamics node ASIC. Each remote write into the node is followed by
a 64-bit notification that adds an increment to one of 2,048 counters. A
counter that reaches its threshold fires, and the unit reads the 128-bit task
descriptor of that counter from a 1,024-entry table and hands it to an idle one
of eight core-cluster ports. It is built for ASAP7 at 850 MHz with
OpenROAD-flow-scripts as the top level `sdu_top` and the counter-bank
partition `sdu_bank`, which is hardened once and placed four times. A 900 MHz
grade of both levels (`sdu_top_900`, `sdu_bank_900`) implements the same
function after the late change again, as a drop-in for the 850 MHz unit.

![sdu_top routed](runs/sdu_top_routed.png)

The picture shows the routed top of the `make signoff` run at commit 10cadda
(Release 1.0), after its timing ECO, drawn by `flow/sdu_top/layout_png.py`:
the four partitions in a 2 x 2 array around the horizontal spine, the
crossbar strip along the west edge, and the fire-queue and descriptor SRAMs
in facing pairs in the east region. The routed partition alone is in
`runs/sdu_bank_routed.png` (RUN-3).

## Status

Release 1.2, the 900 MHz grade, is in progress; the section Release 1.2
below gives what changed. Both levels of the grade were implemented and
signed off on development runs of the flow of commit fb1f49a, with the
figures in the last column of the table below. The clean `make signoff` of
all six configurations from a fresh clone, with `make release`, has not been
run yet, so Release 1.2 is not released and Release 1.1 below is the last
release.

Release 1.1 is the design and flow of commit 98f40f9. `make signoff` from a
fresh clone on an empty `build/` at that commit passed all 39 steps in
3 h 16 min: SIGNOFF PASS at the partition `sdu_bank`, the top `sdu_top`, and the
late change's partition `sdu_bank_eco` and top `sdu_top_eco`, every own check
of the targets at both levels, frozen and after the late change, the bad case
of each check, and the hand-off views. The run shared the machine with a CI
run and, in its last hour, with the release runs, so it took longer than
Release 1.0's 2 h 18 min. The four commands of `make release` (`signoff run
--release`) passed on all four configurations on that run's databases. The
pending list is empty. What changed from Release 1.0 is
in the section Release 1.1 below.

The databases of both levels are those of Release 1.0. The partition's flow
keeps Release 1.0's constraint, so the clean run rebuilt both levels as at
10cadda: its `--record` changed only the partition's and the late change's
partition hold in `runs/signoff.csv` (+9.1 to +4.1 ps), which the corrected
sign-off constraint moves, and left every other figure of all four
configurations as Release 1.0 recorded it. The byte-for-byte comparison of
the partition's DEF, netlist, timing views and abstract with Release 1.0's
was made on a trial rebuild (`runs/release_1_1.rst`), not on this run. Only
the sign-off constraint of the counter SRAMs changed, and it called for no
repair. The flow is run at fixed thread counts (four for the
partition, eight for the top), at which it repeats exactly.

RTL freeze was declared at commit 2117335. Since then the top's update
repeaters were reworked (review L1), because the partitions' port budgets
could not be met with the old structure.

The figures below come from the clean `make signoff` run of Release 1.1 at
98f40f9, unless the last column names another run. The frozen partition of
that run is the database of the late change. Release 1.0's figures are in
the section Release 1.0 and in `runs/README.rst`.

| Target | Limit | Measured | Run, commit | 900 MHz grade (limit where it differs) |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.176 ns | partition: setup WNS +41.1 ps, TNS 0; top: +13.8 ps; flat across both levels: +13.8 ps (func), +488.1 ps (shift) | 98f40f9 | 1.111 ns: partition +32.2 ps; top +37.4 ps; flat: not run yet |
| Hold | 0 ps | partition +4.1 ps at FF, at a counter SRAM input under the corrected derate (at least 5 ps asked, see Open); top +2.9 ps, worst of every mode and corner; flat +12.4 ps at SS, +0.4 ps at FF (func), +4.1 ps at FF (shift) | 98f40f9 | partition +9.8 ps at FF, counter SRAM inputs at least +7.2 ps (flow's final report); top +0.1 ps, worst of every mode and corner; flat: not run yet |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, and under the release bars | 98f40f9 | SIGNOFF PASS, 29 checks, with `--record` (`make bank900-signoff`) |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (levels on the partition's run in the same build), and under the release bars | 98f40f9 | SIGNOFF PASS, 30 checks, with `--record`, on the third timing ECO (the first two runs missed only clock slew at TT and hold by 0.4 ps) |
| Late change, partition | SIGNOFF PASS | SIGNOFF PASS, 29 checks, and under the release bars: 0 cells added, moved or removed, 64 nets rerouted (at most 80 planned), equivalence on every register, setup +41.1 ps, hold +4.1 ps | 98f40f9 | the grade includes the late change |
| Late change, top | SIGNOFF PASS | SIGNOFF PASS, 30 checks, and under the release bars: the new partition views called for no repair (0 cells, 0 nets), setup +13.8 ps, hold +2.9 ps | 98f40f9 | the grade includes the late change |
| Sustained updates per partition | 1,000 per 1,000 cycles | 1,000 | `test=workload`, 98f40f9 | 1,000, in the partition's sign-off bench |
| Sustained dispatch | 1,000 per 1,000 cycles | 1,000 | `test=workload`, 98f40f9 | 1,000 |
| Fire latency, empty queues | at most 19 cycles | 17 | `test=latency`, 98f40f9 | 17 |
| Clock insertion, corner pin to any sink, SS | at most 595 ps | 452.7 ps at SS, 298.5 ps at FF | 98f40f9 | not run yet (flow report: top registers 360 to 436 ps at SS) |
| Skew across both levels, SRAM pins included | at most 100 ps (about 90 asked) | 73.1 ps at SS, 64.4 ps at FF (64.5 after the late change) | 98f40f9 | not run yet |
| Merge loop setup slack at SS, partition | at least 50 ps | +415.6 ps frozen, +416.1 ps after the late change (`make timing-paths`) | 98f40f9 | not run yet |
| Partition register skew | 35 ps share (derived again) | 33.8 ps | 98f40f9 | 32.7 ps (sign-off) |
| SLVT share | at most 28% | partition 18.1%, top 0.0%, chip 14.4% | 98f40f9 | partition 17.2%, top 0.0%, chip 13.8% |
| Static IR drop, partition share | at most 0.5% | 0.34% | 98f40f9 | 0.38% |
| Static IR drop, top share | at most 2.5% | 1.21% | 98f40f9 | 1.26% |
| Channel width between partitions | at most 12 um | 11.88 um between rows, 11.664 um between columns | 98f40f9 | 11.88 um between rows, 11.664 um between columns |
| Partition port budgets in flat timing | 60% of the period outside, hold side 0 | all 868 ports within at SS (worst `u_bank0/rsp_data[6]` 679.9 ps) and FF (worst hold side +1.1 ps), frozen and after the late change | 98f40f9 | 666.6 ps outside, 444.4 inside; the top's ECO holds every arc to it; flat check not run yet |
| Partition cells | 21,000 estimate, 42,000 ceiling | 17,470 synthesized, 21,634 routed | 98f40f9 | 17,372 synthesized, 21,493 routed |
| Top cells | 12,000 estimate, 24,000 ceiling | 15,739 synthesized, 22,309 routed (1,004 hold buffers from the tree stage, 160 from the ECO) | 98f40f9 | 21,455 routed, after the third timing ECO (1,653 hold buffers) |
| Partition starting utilization | 52% | 52.04% | 98f40f9 | 51.91% |
| Coverage, lines and branches | 90% | 100% and 100% at both levels | 98f40f9 | 100% and 100% in the partition |
| Scan chains | every chain shifts | 4 chains of 1,038 flops in the partition; 21 at the top (16 through the partitions, 4 of 942, 1 of 89), all pass, frozen and after the late change | 98f40f9 | 4 chains of 1,038 flops in the partition pass; top not run yet |

Timing figures that involve an SRAM rest on the kit's typical-only SRAM
views, derated by 10%, and are estimates in that sense. Sign-off's DRC runs
on sampled windows (36 of 96 in the partition, 144 of 720 at the top, which
draws every partition in full). Per-corner and per-mode figures of both
levels, frozen and after the late change, are in `doc/timing.rst`, and the
port budgets by bus and the abstract's pins in `doc/integration.rst`.

Outline at RTL freeze, held as a goal of the specification: the partition's
core is 108.864 x 71.28 um at 52% starting utilization and its die 113.184 x
75.6 um (8,556.7 um2). The top's die is 352.08 x 191.16 um (67,303.6 um2).

`BUFFER_ENTRIES` is 32, the value within 16 to 32 that comes nearest the
estimate of 21,000 cells per partition.

Closed: the specification, the interface and the review tables; the RTL of
both levels; the Murphi models (`make model`) and the testbench; constraints
of both levels in both modes; both levels from RTL to GDS with scan, clock
trees, routing and their sign-off; the project's own target checks, each with
a bad case; skew across both levels (the second clock balance, with the
branches' shared nets left untouched); flat hold at FF; the port budgets
(the top's ECO holds every partition arc to its budget and sizes up the
long-wire buffers of the paths that miss, reviews L2 and L3); the top's slew
after its ECO (review L4); the late change at both levels, with its partition
ECO routing only its 64 touched nets; the hand-off views (`make handoff`,
52 files), `doc/integration.rst` and `doc/timing.rst`; Release 1.0; the
counter SRAMs' checks derated like the top's SRAMs, in sign-off and flat
timing; review rows C1, C3 and C4 covered by bench runs and C5 by the late
change's ECO and equivalence; Release 1.1.

Open: no target, own check or sign-off item. Under the corrected SRAM
derate the partition keeps +4.1 ps of hold at FF, less than the 5 ps that
closure asked it to keep as a guard for flat timing and the late change. Two
inputs of bank 3's counter SRAM are under 5 ps (`wdata_in[0]` +4.1 ps,
`wdata_in[15]` +4.8 ps). Flat timing and the late change read the same +4.1
ps, and no path misses, so no repair was made; restoring the guard would take
a sizing ECO with a route session (`runs/release_1_1.rst`). The weaknesses
below pass their checks and are listed because a later change could break
them.

Open in the 900 MHz grade (Release 1.2): the clean `make signoff` of all six
configurations from a fresh clone and `make release`; the own checks that
read the top's sign-off run (flat timing, insertion and skew, port budgets,
SRAM inputs, the worst path of each class, scan flush of the top) and
`doc/timing.rst` for the grade, which wait for it; and the check that the four 850 MHz configurations still pass with `--record`
leaving their rows unchanged, which the clean run makes. The 850 MHz
partition's DEF, netlist and database, rebuilt from this checkout's flow in
a folder of their own, are byte for byte those of Release 1.1's clean run;
the GDS files differ and were not compared further. The partition's mutant
draw leaves the same four survivors in all three partition configurations
(`sdu_coalesce_victim.sv` line 50, twice, `sdu_counter_ram.sv` line 121 and
`sdu_bank_input.sv` line 107, the last in the control draw) and still passes
its bars (90% and 95%). They are not listed in `tb/README.rst`, and the
testbench is locked for this release, so no test was added for them.

Known weaknesses: flat hold at FF in func is +0.4 ps frozen and +1.1 ps after
the late change, the thinnest margin of the design; the partition's flow mode
leaves the counter SRAMs' check derate out so that the released database
rebuilds exactly, so a new implementation of the partition should time with
it from placement on; the worst port hold side
at FF is +1.1 ps; the partition's clock nets keep the default rule (double
spacing on its trunk detoured the gated clocks at global route) and the
top's use double spacing at minimum width; the scan flush runs at zero delay
with both clocks in phase; the top's ECO times the nets that its own repairs
create without wire, so its own slack after the repairs is optimistic on
those nets and only sign-off's extraction is trusted.

## Release 1.2 (in progress)

Release 1.2 adds the 900 MHz grade: the released function after the late
change (over-count detection), implemented again at 1.111 ns from synthesis
to GDS at both levels, with every other target of the specification
unchanged and the outline, pins and partition sites of the 850 MHz
databases. Release 1.1 stays buildable: `rtl/`, the late change's patches,
the 850 MHz constraints, flow configurations and sign-off configurations keep
their content.

- The grade has its own constraints (`constraints/sdu_bank_900.sdc`,
  `constraints/sdu_top_900.sdc`), flow configurations (`flow/sdu_bank_900`,
  `flow/sdu_top_900`, each including the 850 MHz one and setting what
  differs), design descriptions and sign-off configurations
  (`signoff/sdu_bank_900.toml`, `signoff/sdu_top_900.toml`). Its sources are
  `rtl/` with the late change's patches, made in `build/grade_900` by the
  same recipe as `make eco-rtl`. No RTL change was needed.
- The grade partition's flow times the counter SRAMs' setup and hold check
  derate from placement on, so its flow and its sign-off read one constraint.
  The partition met 1.111 ns at the first attempt with the 850 MHz
  partition's flow, and its counter SRAM inputs keep at least 5 ps of hold at
  FF.
- The grade top needed two changes of the 850 MHz top's flow, both switched on
  by the grade's configuration alone. After global placement, the rest of
  each update repeater (its registered ready, pointers and push logic) is
  moved beside the entries under the partition's update pins; at 850 MHz the
  registered ready stays in the east region, 140 um away, which cost 118 ps
  at the tree stage of the first attempt. The timing ECO splits clock leaves
  longer than 60 um that carry one of the tree builder's dummy loads, which
  the tree stage's split skips; one such leaf broke the 60 ps clock slew
  limit at TT in the second sign-off run. `runs/sdu_900_grade.rst` records
  the attempts.
- The drop-in is checked twice: sign-off's `frozen` check holds the grade
  partition's pins, pin order and outline to the 850 MHz partition's
  database and the grade top's pins and outline to the 850 MHz top's, and the
  project's own checks compare the grade's abstract with the 850 MHz one pin
  by pin (`tests/lef_pins.py`: all 228 pins identical) and the grade top's
  partition sites, die and pins with the 850 MHz top's (`tests/top_sites.py`).
- `make signoff` builds and signs off both grades (46 steps), `make release`
  covers all six configurations, and `make ci` runs lock, design, bench and
  `--early` on the grade's configurations and takes its partition through
  global placement.

## Release 1.1

Release 1.1 is the design and flow of commit 98f40f9, the first maintenance
release. It keeps the databases of Release 1.0 and changes constraints,
tests and reports:

- The partition's SDC derates the counter SRAMs' setup and hold checks by
  10%, as the top's SDC derates its own SRAMs, and flat timing does the same
  for the partitions' SRAMs, which the top's SDC does not name. Release 1.0
  derated their delays only, about 5 ps kinder on every SRAM input. No path
  misses, so no repair ECO was made (0 cells at either level). The
  partition's worst hold at FF moves from +9.1 to +4.1 ps and flat hold at
  FF in shift from +5.1 to +4.1 ps; every other worst slack is unchanged.
  `make sram-inputs` reports every SRAM kind's input slacks, and
  `runs/release_1_1.rst` gives them before and after.
- Review rows C1, C3 and C4 have bench runs. Sign-off allows twelve runs and
  the late change's lists already hold twelve, so the new sections extend
  `test=ecc` (C3, the error log's pop meeting a class-3 fire; C4, `presetn`
  during a pop) and the late change's `test=overcount` (C1, the rows of the
  over-count table with two bits in error). They pass, and each was seen to
  fail on a bad case file. Row C5 names the ECO step and the equivalence
  check that cover the moved pins.
- A mutant of sign-off's top draw that survived in Release 1.0 unlisted
  (`sdu_fire_queue.sv` line 62, `skid_valid[3]` stuck at 1) is now caught by
  `test=ecc`.
- The timing summary (`doc/timing.rst`) names the worst setup and hold path
  of every level and mode and, from the new `make timing-paths`, the worst
  path of each class (register to register, input to register, register to
  output, into and out of an SRAM, into and out of a partition, the merge
  loop) at SS and FF in the partition, the top and flat, with its start,
  cell, wire, skew and library check. The merge loop keeps +415.6 ps of
  setup slack at SS frozen and +416.1 ps after the late change, so the 50 ps
  reserve that the specification asks for held; the partition's worst slack
  (+41.1 ps) is the fire port's ready input, not the loop. The specification
  now gives these figures.
- `make signoff` prints its own step count (39: `eco-bank-route-bad`,
  `sram-inputs`, `sram-inputs-1-0`, `sram-inputs-bad`, `timing-paths` and
  `timing-paths-bad` are new since Release 1.0's 33).

| Configuration | `make signoff` | `signoff run --release` |
|---|---|---|
| `sdu_bank` | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks |
| `sdu_top` | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks |
| `sdu_bank_eco` | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks |
| `sdu_top_eco` | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks |

The runs are recorded in `runs/README.rst` and `runs/signoff.csv`.

## Release 1.0

Release 1.0 is the design and flow of commit 10cadda, whose run is recorded
in the commits after it: the RTL of both levels at the RTL freeze
(2117335) with the update repeaters of review L1, the frozen databases of
both levels and the late change (over-count detection) taken as a metal-only
ECO of the partition and a timing-only ECO of the top. `make signoff` builds
both levels, the late change and the hand-off views, and `make release` runs
sign-off under the release bars:

| Configuration | `make signoff` | `signoff run --release` |
|---|---|---|
| `sdu_bank` | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks |
| `sdu_top` | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks |
| `sdu_bank_eco` | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks |
| `sdu_top_eco` | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks |

The release runs were made first on the databases of the run at 10cadda and
then on those of the clean run at 0bceccf, with the same checks passing; the
records are in `runs/README.rst` and `runs/signoff.csv`.

## Tools

The project needs the installed EDA tools: OpenROAD and OpenSTA,
OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, and the sign-off command `signoff`, which judges
every level. Only its verdict SIGNOFF PASS signs a level off. `make model`
needs Debian's `rumur` package and a C compiler.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, coverage and mutants at both levels, the partition through global placement with its checks, the floorplan check and the bad cases of the floorplan check and of the via fix, and `signoff --early` on both levels; for the 900 MHz grade, lock, design and bench at both levels, its partition through global placement and `signoff --early` on both levels |
| `make signoff` | Both levels from their sources to GDS, `signoff run` on each with `--record`, the project's own checks and the bad case of each, the late change at both levels with its own checks, the 900 MHz grade of both levels with its own checks, and the hand-off views, 46 steps, each counted and logged under `build/signoff_steps/`; independent chains run side by side, at most two flows or sign-off runs of eight threads at once |
| `make bench` | Builds the testbench with Verilator and runs every run |
| `make cases` | Writes the case files from the reference model |
| `make four-state` | Icarus simulation in which no control output is unknown after reset |
| `make model` | Runs the Murphi models |
| `make bank-place`, `bank-route`, `bank-final`, `bank-views`, `bank-signoff` | Partition flow stages, each redone only when its inputs change, and its sign-off run |
| `make top-final`, `top-eco`, `top-signoff` | Top flow to GDS, its timing ECO on the routed database, and its sign-off run |
| `make top-flat-timing`, `top-clock-insertion`, `top-channels` | Flat setup and hold across both levels, clock insertion and skew to every flop and SRAM pin, channel widths |
| `make check-slvt`, `check-utilization`, `check-port-budgets` | SLVT share, the partition's starting utilization, the partition's port budgets in flat timing |
| `make scan-flush-bank`, `scan-flush-top` | Shifts patterns through every scan chain of the final netlists |
| `make check-port-budgets-ff` | The port budgets at FF, where the hold side binds |
| `make sram-inputs`, `sram-inputs-1-0` | Worst setup and hold at every SRAM kind's inputs, in the partition alone and flat, at SS and FF in both modes, and the same under Release 1.0's partition constraint |
| `make timing-paths` | The worst path of each class (register to register, input to register, register to output, input to output, into and out of an SRAM, into and out of a partition, the merge loop), setup at SS and hold at FF, in the partition alone, the top alone and flat, split into start, cell, wire, clock skew and library check |
| `make eco-rtl`, `eco-lint` | Copies the sources to `build/eco/src`, applies the late change's patches in `eco/`, and lints the patched partition |
| `make eco-bench`, `eco-bench-frozen-fails`, `eco-model` | The patched testbench on the patched RTL, the new runs failing on the frozen RTL, the patched Murphi models |
| `make eco-spares` | The frozen partition netlist against the spare cells and kept flops that the change needs |
| `make eco-bank-synth`, `eco-bank`, `eco-bank-signoff` | The patched partition resynthesized, the metal-only ECO on the frozen routed partition, and its sign-off run (`eco-bank-route-bad` shows the ECO's rule check stopping on a wire shifted onto its neighbours) |
| `make eco-bank-views`, `eco-top`, `eco-top-signoff` | The late change's partition views (one session a corner) and the pin check of its abstract, the top's repair on them, and its sign-off run |
| `make eco-checks` | Flat timing, insertion and skew, port budgets, SRAM inputs, the worst path of each class, scan flush, SLVT share and four-state simulation on the late change's databases |
| `make handoff` | Collects the frozen, ECO and 900 MHz GDS, netlists, SPEF and effective SDC of each level, mode and corner, the partitions' Liberty views and the three abstracts under `build/handoff/`, with a SHA-256 manifest |
| `make grade-src`, `grade-cases` | The late change's sources and cases for the 900 MHz grade, under `build/grade_900` |
| `make bank900-place`, `bank900-route`, `bank900-final`, `bank900-views`, `bank900-signoff` | The grade partition's flow stages, each redone only when its inputs change, and its sign-off run |
| `make top900-place`, `top900-cts`, `top900-grt`, `top900-final`, `top900-eco`, `top900-signoff` | The grade top's flow stages, its timing ECO on the routed database, and its sign-off run |
| `make grade-checks` | Every own check of the targets on the grade's databases and sign-off runs: flat timing, insertion and skew, port budgets at SS and FF, SRAM inputs, the worst path of each class, SLVT share, channels, utilization, the floorplan check, scan flush at both levels, four-state simulation, the abstract's pins against the 850 MHz partition's and the top's die, pins and partition sites against the 850 MHz top's (`grade-top-sites-bad` shows the last failing) |
| `make release` | `signoff run --release` on all six configurations |

Each check has a target with the suffix `-bad` (`scan-flush-bad` for the
scan flush) that runs it on a bad input in `tests/cases/` and passes only if
the check fails there. The SDCs set no clock-path transition limit, so there
is no clock-path slew check of the project's own. Sign-off's own clock slew
limit applies.

Build output goes to `build/`, which is never committed.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` the project's SRAM models |
| `tb/` | The self-checking testbench |
| `model/` | Python reference model, case generator and the Murphi models |
| `tests/` | Case files and the project's own checks |
| `constraints/` | SDC of both levels, every mode |
| `flow/` | ORFS configuration, hooks and floorplan scripts of both levels |
| `signoff/` | Sign-off configurations, the specification's limits and the pending list |
| `doc/` | Specification, interface, integration notes and design review |
| `eco/` | The late change as patches to the frozen sources, and the spare cells that it needs |
| `runs/` | Run records and layout pictures |
