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

The picture shows the routed 850 MHz top of the re-fire change's runs (flow
at 425148f), after its timing ECO and hold repair, drawn by
`flow/sdu_top/layout_png.py`: the four partitions in a 2 x 2 array around
the horizontal spine, the crossbar strip along the west edge, and the
fire-queue and descriptor SRAMs in facing pairs in the east region. The
routed partition alone is in `runs/sdu_bank_routed.png` (RUN-3).

## Status

The partition's re-fire rule was changed after Release 1.1, because six
re-fire series in one partition held it for their whole length (review Q1,
section Re-fire series below). The RTL of the change is that of commit
a86c2ec, and every configuration was built again from it: the partition and
the top at 850 MHz, the late change at both levels, and the 900 MHz grade at
both levels. These runs were made stage by stage with the `make` targets of
`make signoff`, from an empty `build/`. The partitions, their late change
and the tops up to their routed databases ran on the flow of commit b81424f;
the tops' timing ECO, its hold repair and everything after them (sign-off,
the late change's top and every own check of the tops) ran again on the
flow of commit 425148f, which changed only the ECO's port budgets
(`flow/sdu_top/port_budgets.tcl`). The RTL, constraints and flow files that
these runs read have not changed since. A single `make signoff` from a fresh
clone has not been run on this design, so no release is made from it, and
Release 1.1 at 98f40f9 stays the last release. Release 1.2 (the 900 MHz
grade) was not released either.

Signed off on these runs, with `--record`: `sdu_bank`, `sdu_top`,
`sdu_bank_900` and `sdu_top_900` (SIGNOFF PASS). The late change's partition
`sdu_bank_eco` passes every check but `equiv`, which leaves one register
undecided at the sign-off command's conflict limit; the item stands on the
pending list as a fault of the command, the project's
`make eco-bank-equiv-rest` proves it, and `sdu_bank_eco` and `sdu_top_eco`
end SIGNOFF OPEN. One of the project's own checks misses on the new
layouts, skew at SS (all three tops). It stands on the pending list, so these
runs do not sign the design off (see Open). Every partition port is within
its budget at SS and FF on all three tops.

The figures below come from the runs on the RTL of a86c2ec: the partitions
on the flow of b81424f, the tops' timing ECO and every step after it on that
of 425148f. Release 1.1's figures are in `runs/signoff.csv` at its commit and
in the section Release 1.1, and Release 1.0's in `runs/README.rst`.

| Target | Limit | 850 MHz | Late change | 900 MHz grade (limit where it differs) |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.176 ns | partition: setup WNS +44.0 ps, TNS 0; top: +35.7 ps; flat: +35.7 ps (func), +466.9 ps (shift) | partition +44.0 ps; top +35.7 ps; flat +35.7 ps | 1.111 ns: partition +11.4 ps; top +78.1 ps; flat +14.3 ps (func), +415.7 ps (shift) |
| Hold | 0 ps | partition +6.2 ps at FF; top +5.8 ps, worst of every mode and corner; flat +26.5 ps at SS, +5.8 ps at FF (func and shift) | partition +6.2 ps; top +5.8 ps; flat +5.8 ps at FF | partition +8.0 ps; top +6.8 ps; flat +25.9 ps at SS, +6.8 ps (func) and +8.0 ps (shift) at FF |
| Sign-off | SIGNOFF PASS | partition SIGNOFF PASS, 28 checks; top SIGNOFF PASS, 29 checks | partition SIGNOFF OPEN, 28 passed, `equiv` open (a fault of the command, see Open); top SIGNOFF OPEN, 29 passed, `levels` open on the partition's run | partition SIGNOFF PASS, 29 checks; top SIGNOFF PASS, 30 checks |
| Late change size | metal-only ECO, outline and pins kept | | partition: 0 cells added, moved or removed, 64 nets rerouted; top: 0 cells and 0 nets changed by the new partition views | the grade includes the late change |
| Sustained updates per partition | 1,000 per 1,000 cycles | 1,000 (`test=workload`, while no re-fire series runs) | 1,000 | 1,000 |
| Sustained dispatch | 1,000 per 1,000 cycles | 1,000 | 1,000 | 1,000 |
| Fire latency, empty queues | at most 19 cycles | 17 (`test=latency`) | 17 | 17 |
| Probes beside six re-fire series | 22 and 24 cycles, read 70 ns (`tb/README.rst`) | 14 and 14 cycles, read 60 ns (`test=refire_order`) | the same run | the same run |
| Clock insertion, corner pin to any sink, SS | at most 595 ps | 468.9 ps at SS, 301.8 ps at FF | 468.9 ps, 301.8 ps | 468.5 ps, 297.5 ps |
| Skew across both levels, SRAM pins included, with OCV | at most 100 ps | **115.9 ps at SS (miss, see Open)**, 85.0 ps at FF; late spread alone 80.6 and 60.7 ps | **115.9 ps at SS (miss)**, 85.0 ps at FF | **122.4 ps at SS (miss)**, 86.9 ps at FF; late spread 87.1 ps at SS |
| Partition register skew | 35 ps share | 28.4 ps | 28.4 ps | 36.8 ps |
| SLVT share | at most 28% | partition 15.1%, top 0.0%, chip 11.9% | partition 15.1%, top 0.0%, chip 11.9% | partition 14.5%, top 0.0%, chip 11.6% |
| Static IR drop, partition share, worse column and rail | at most 0.5% | 0.341%, VDD, east column | 0.341%, VDD, east column | 0.371%, VSS, east column |
| Static IR drop, top share | at most 2.5% | 1.21% | 1.21% | 1.26% |
| Channel width between partitions | at most 12 um | 11.88 um between rows, 11.664 um between columns | the same outline | 11.88 um, 11.664 um |
| Partition port budgets in flat timing | 60% of the period outside, hold side 0 | all 868 ports within at SS and FF (worst setup side `u_bank0/cfg_index[3]` 681.1 ps at SS, worst hold side `u_bank3/fire_source[9]` +1.8 ps at FF) | the same worst sides | 666.6 ps outside: SS and FF within (worst setup side 630.4 ps, worst hold side +7.0 ps at FF) |
| Partition cells | 21,000 estimate, 42,000 ceiling | 17,467 synthesized, 21,432 routed | 17,384 synthesized (patched RTL), 21,432 routed | 17,384 synthesized, 21,640 routed |
| Top cells | 12,000 estimate, 24,000 ceiling | 15,739 synthesized, 22,842 routed | 22,842 routed | 15,739 synthesized, 21,524 routed |
| Partition starting utilization | 52% | 51.84% | the frozen outline | 51.71% |
| Coverage, lines and branches | 90% | 100% and 100% at both levels | 100% and 100% in the partition | 100% and 100% in the partition |
| Mutants, all and control | sign-off's bars | partition 90% and 95%, top 93.3% and 95% | partition 90% and 95% | partition 90% and 95% |
| Scan chains | every chain shifts | partition 4 chains of 1,023 flops; top 21 chains (16 through the partitions, 4 of 942, 1 of 89), all pass | top 21 chains pass (`make eco-checks`) | partition and top pass |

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
both levels; the Murphi models (`make model`, `make eco-model`) and the
testbench; constraints of both levels in both modes; both levels from RTL to
GDS with scan, clock trees, routing and their sign-off; the project's own
target checks, each with a bad case; the late change at both levels, with its
partition ECO routing only its 64 touched nets; the hand-off views
(`make handoff`); Releases 1.0 and 1.1. Since Release 1.1: re-fire series no
longer hold the partition (review Q1 to Q6); the partition's IR drop is
analysed at the feed points of both columns in every partition
configuration; skew is measured with the OCV of the branches that a pair
does not share, less the common path's credit; every partition port meets
its budget at SS and FF on the 850 MHz top, its late change and the 900 MHz
top.

Open (each on `signoff/pending`):

- Skew across both levels at SS: 115.9 ps on the 850 MHz top and its late
  change, 122.4 ps on the 900 MHz top, against 100 ps
  (`make top-clock-insertion`, and the same check in `make eco-checks` and
  `make grade-checks`; every one passes at FF). The measure now holds the
  early derate of the unshared branches, about 35 ps at the worst pair, where
  the specification's split allowed 15 ps. The latest pin is the APB core's
  `beat_q`, which the top's ECO clocks 30 ps late for a port budget, and the
  earliest a fire-queue skid flop of partition 3 (850 MHz) or a counter SRAM
  clock pin of `u_bank0` (900 MHz); the dispatch registers of port 7 are the
  next latest, 10.6 ps earlier than `beat_q`. A change of the top's clock
  tree is needed; none was made in these runs.
- `sdu_bank_eco:equiv:registers`, a fault of the sign-off command: `equiv`
  leaves the next state of `u_counter_ram.wb2_word[63]` (the overall parity
  bit of the write-back word) undecided at its limit of 50,000 conflicts per
  SAT call, so `sdu_bank_eco` and, through its `levels` check, `sdu_top_eco`
  end SIGNOFF OPEN. `make eco-bank-equiv-rest` proves every output of the
  miter that `equiv` writes with up to 5 million conflicts (2.47 million
  used), and stands in. The command's `equiv` run again on the same
  databases with signoff 1.6d gives the same undecided register.
- A `make signoff` from a fresh clone and `make release` on this design
  (`make release` holds every configuration to the release bars, which the
  open items above fail). `make handoff` was run on these databases (78
  files with their manifest), and `doc/timing.rst` was written again from
  them.

Known weaknesses: while a re-fire series runs, updates of its partition get
at least every other slot, so the sustained rate of one update per cycle
holds only without series (review Q6); a replay re-fires 32 counters for one
that owes a fire, and finds latent uncorrectable words of counters that owe
nothing (review Q4); the top's ECO routes its clock-balance pads without
timing them on wires; the partition's
clock nets keep the default rule and the top's use double spacing at
minimum width; the scan flush runs at zero delay with both clocks in phase;
the router stopped once in the grade's ECO on a pin without an access point
(DRT-1231), and the ECO now routes the nets around such a pin again
(`runs/sdu_refire_series.rst`).

## Re-fire series, IR columns and skew

Three changes since Release 1.1 take every configuration into a new layout.

- Re-fire series never hold their partition. Before, the partition admitted
  nothing while its re-fire queue held a request, and each series always
  keeps one there or in the pipeline, so six series stopped every other
  update and counter operation of the partition for their whole length (up
  to about 6.3 million cycles). Now a re-fire never takes two slots in a
  row while another operation waits, a request that finds the queue full
  marks its group of 32 counters, and a replay re-fires every counter of a
  marked group with source 0, so every series that can run is covered. The
  queue has four places instead of six and there are 16 group flags, sized
  on area: the partition starts at 51.84% in its fixed outline. The
  specification's Re-fire rule, the interface's Counters section, the Murphi
  pipeline model (five new findings) and review rows Q1 to Q6 give the
  rule. `test=refire_order` runs six series with probe notifications and a
  counter read under latency bounds, 17 series that overflow the queue and
  20 series under 4,000 other updates; it fails on the sources before the
  change.
- Every partition configuration's static IR drop is analysed at the east
  column's feed points as well as the west one's (`make bank-ir-east`,
  `eco-bank-ir-east`, `bank900-ir-east`, with the sign-off command's own
  `ir` check and `flow/sdu_bank/power_sources_east.toml`). The worse column
  is the east one in every configuration.
- Skew across both levels is the worst pair's late arrival less the other
  pin's early arrival less the common path's credit, walked over the clock
  tree (`tests/clock_insertion.tcl`, with the bad case
  `make top-clock-skew-bad`). On the new layout it misses at SS (Open).

The new layouts needed three changes of the top's timing ECO:
`make top-eco-hold` repairs hold once more on sign-off's extraction of the
routed ECO (the clock balance moved a scan hop from +10.0 ps in the ECO to
-3.9 ps routed), the ECO keeps a hold margin of 10 ps at 850 MHz as in the
grade, and its detailed route gives new global routes to the nets around a
pin that the router found without an access point (DRT-1231) and routes
again. Both the ECO and the hold repair hold the partitions' port budgets
where `make check-port-budgets` splits them: on the hold side the top's wire
of each port net counts as the partition's, and 3 ps are kept over the
budget's lower end (`PORT_BUDGET_HOLD_MARGIN`). `runs/sdu_refire_series.rst`
and `runs/sdu_top_port_budgets.rst` record the runs. `make signoff` has 54
steps. No ECO script or patch of an earlier layout became unused.

## Release 1.2 (not released)

Release 1.2 adds the 900 MHz grade: the released function after the late
change (over-count detection), implemented again at 1.111 ns from synthesis
to GDS at both levels, with every other target of the specification
unchanged and the outline, pins and partition sites of the 850 MHz
databases. It was implemented and signed off on development runs at
fb1f49a and was not released; the grade is now built from the RTL of the
re-fire change with the rest of the design (section above). No RTL change of
the grade's own was needed.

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
- `make signoff` builds and signs off both grades, `make release`
  covers all six configurations, and `make ci` runs lock, design, bench and
  `--early` on the grade's configurations and takes its partition through
  global placement.

## Release 1.1

Release 1.1 is the design and flow of commit 98f40f9, the first maintenance
release. `make signoff` from a fresh clone on an empty `build/` at that
commit passed all 39 steps in 3 h 16 min, and the four commands of
`make release` passed on that run's databases. It keeps the databases of
Release 1.0 (RTL freeze at commit 2117335) and changes constraints, tests and
reports:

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
| `make signoff` | Both levels from their sources to GDS, `signoff run` on each with `--record`, the project's own checks and the bad case of each, the late change at both levels with its own checks, the 900 MHz grade of both levels with its own checks, and the hand-off views, 54 steps, each counted and logged under `build/signoff_steps/`; independent chains run side by side, at most two flows or sign-off runs of eight threads at once |
| `make bench` | Builds the testbench with Verilator and runs every run |
| `make cases` | Writes the case files from the reference model |
| `make four-state` | Icarus simulation in which no control output is unknown after reset |
| `make model` | Runs the Murphi models |
| `make bank-place`, `bank-route`, `bank-final`, `bank-views`, `bank-signoff` | Partition flow stages, each redone only when its inputs change, and its sign-off run |
| `make top-final`, `top-eco`, `top-eco-hold`, `top-signoff` | Top flow to GDS, its timing ECO on the routed database, the hold repair on the routed ECO, and its sign-off run |
| `make top-flat-timing`, `top-clock-insertion`, `top-channels` | Flat setup and hold across both levels, clock insertion to every flop and SRAM pin and skew between every pair of them with the common path's credit, channel widths |
| `make bank-ir-east`, `eco-bank-ir-east`, `bank900-ir-east` | Sign-off's IR check of each partition configuration at the east column's feed points (`bank-feed-points-east` writes them) |
| `make eco-bank-equiv-rest` | Proves the points that sign-off's `equiv` leaves undecided on the late change's partition, from the miter that it writes, with a larger conflict limit |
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
| `make top900-place`, `top900-cts`, `top900-grt`, `top900-final`, `top900-eco`, `top900-eco-hold`, `top900-signoff` | The grade top's flow stages, its timing ECO on the routed database, the hold repair on the routed ECO, and its sign-off run |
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
