# Lizardite-SDU

Lizardite-SDU is the counted remote-write synchronization and dispatch unit of
a molecular-dynamics node ASIC. Each remote write into the node is followed by
a 64-bit notification that adds an increment to one of 2,048 counters. A
counter that reaches its threshold fires, and the unit reads the 128-bit task
descriptor of that counter from a 1,024-entry table and hands it to an idle one
of eight core-cluster ports. It is built for ASAP7 at 850 MHz with
OpenROAD-flow-scripts as the top level `sdu_top` and the counter-bank
partition `sdu_bank`, which is hardened once and placed four times.

![sdu_top routed](runs/sdu_top_routed.png)

The picture shows the routed top of the clean `make signoff` run at commit
e87f6bd, after its timing ECO, drawn by `flow/sdu_top/layout_png.py`: the
four partitions in a 2 x 2 array around the horizontal spine, the crossbar
strip along the west edge, and the fire-queue and descriptor SRAMs in facing
pairs in the east region. The routed partition alone is in
`runs/sdu_bank_routed.png` (RUN-3).

## Status

All four configurations give SIGNOFF PASS in one `make signoff` run from a
fresh clone on an empty `build/` (commit e87f6bd, wall time 2 h 48 min):
the partition `sdu_bank`, the top `sdu_top`, and the late change's partition
`sdu_bank_eco` and top `sdu_top_eco`. The design is not yet signed off,
because one of the project's own checks misses in that run: the port budget
of `u_bank0/rsp_valid` at SS, 712.8 ps outside the partition against 705.6
(712.7 on the late change's databases). Every other own check passes at both
levels, frozen and after the late change. The miss stands in
`signoff/pending` as `port-budgets`. A third fix for it, sizing up the
long-wire buffers of the failing path in the top's ECO, is committed after
that run (b4e960b) and was measured only on a development ECO of the same
routed top (see Open).

RTL freeze was declared at commit 2117335. Since then the top's update
repeaters were reworked (review L1), because the partitions' port budgets
could not be met with the old structure.

The figures below come from the clean run at e87f6bd unless the last column
names another run. Its frozen partition is the database of the late change.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.176 ns | partition: setup WNS +41.1 ps, TNS 0; top: +14.9 ps; flat across both levels: +14.9 ps (func), +488.2 ps (shift) | clean run, e87f6bd |
| Hold | 0 ps | partition +9.1 ps at FF (at least 5 ps asked); top +2.8 ps, worst of every mode and corner; flat +12.7 ps at SS, +1.2 ps at FF (func), +5.1 ps at FF (shift) | clean run, e87f6bd |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | clean run, e87f6bd |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (levels on the partition's run in the same build) | clean run, e87f6bd |
| Late change, partition | SIGNOFF PASS | SIGNOFF PASS, 29 checks: 0 cells added, moved or removed, 64 nets rerouted (at most 80 planned), equivalence on every register, setup +41.1 ps, hold +9.1 ps | clean run, e87f6bd |
| Late change, top | SIGNOFF PASS | SIGNOFF PASS, 30 checks: the new partition views called for no repair (0 cells, 0 nets), setup +14.9 ps, hold +2.8 ps | clean run, e87f6bd |
| Sustained updates per partition | 1,000 per 1,000 cycles | 1,000 | `test=workload`, e87f6bd |
| Sustained dispatch | 1,000 per 1,000 cycles | 1,000 | `test=workload`, e87f6bd |
| Fire latency, empty queues | at most 19 cycles | 17 | `test=latency`, e87f6bd |
| Clock insertion, corner pin to any sink, SS | at most 595 ps | 471.4 ps at SS, 299.1 ps at FF | clean run, e87f6bd |
| Skew across both levels, SRAM pins included | at most 100 ps (about 90 asked) | 91.8 ps at SS, 65.0 ps at FF; the latest flop at SS is the APB core's `beat_q`, clocked 60 ps late for the response port (about 68 ps without it, ECO eco3) | clean run, e87f6bd |
| Partition register skew | 35 ps share (derived again) | 33.8 ps | clean run, e87f6bd |
| SLVT share | at most 28% | partition 18.1%, top 0.0%, chip 14.4% | clean run, e87f6bd |
| Static IR drop, partition share | at most 0.5% | 0.34% | clean run, e87f6bd |
| Static IR drop, top share | at most 2.5% | 1.21% | clean run, e87f6bd |
| Channel width between partitions | at most 12 um | 11.88 um between rows, 11.664 um between columns | clean run, e87f6bd |
| Partition port budgets in flat timing | 60% of the period outside, hold side 0 | 1 of 868 over at SS, `u_bank0/rsp_valid` 712.8 ps against 705.6 (open); at FF every port within, worst hold side +1.5 ps | clean run, e87f6bd |
| Partition cells | 21,000 estimate, 42,000 ceiling | 17,470 synthesized, 21,634 routed | clean run, e87f6bd |
| Top cells | 12,000 estimate, 24,000 ceiling | 15,739 synthesized, 22,310 routed (1,004 hold buffers from the tree stage, 161 from the ECO) | clean run, e87f6bd |
| Partition starting utilization | 52% | 52.04% | clean run, e87f6bd |
| Coverage, lines and branches | 90% | 100% and 100% at both levels | clean run, e87f6bd |
| Scan chains | every chain shifts | 4 chains of 1,038 flops in the partition; 21 at the top (16 through the partitions, 4 of 942, 1 of 89), all pass, frozen and after the late change | clean run, e87f6bd |

Timing figures that involve an SRAM rest on the kit's typical-only SRAM
views, derated by 10%, and are estimates in that sense. Sign-off's DRC runs
on sampled windows (36 of 96 in the partition, 144 of 720 at the top, which
draws every partition in full). Per-corner and per-mode figures of both
levels, frozen and after the late change, are in `doc/timing.rst`.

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
branches' shared nets left untouched); flat hold at FF; the fire outputs'
hold side at FF (the top's ECO now holds every partition arc to its budget,
review L2); the top's slew after its ECO (review L4); the late change at both
levels, with its partition ECO routing only its 64 touched nets; the hand-off
views (`make handoff`), `doc/integration.rst` and `doc/timing.rst`.

Open:

- Port budget of `u_bank0/rsp_valid` at SS: 712.8 ps against 705.6 in the
  clean run. The port reaches the APB core's `beat_q` through an OR tree of
  about 400 um (review L3). Three fixes were tried. The budget-aware ECO
  (ECO eco3) left 758.3 ps, and clocking `beat_q` 60 ps late (the clean run)
  712.8 ps. Sizing up the path's long-wire buffers in the ECO (ECO eco6,
  committed in b4e960b) gave 645.1 ps, with every port within its budget at
  SS and FF, on a development ECO of the same routed top; `beat_q` is now
  asked for 30 ps, so that it no longer sets the skew. That commit has not
  been through a clean run. `runs/sdu_top_closure_2.rst`.
- The rule check that stops the partition ECO on a marker between a touched
  net and another was seen to fail once, on the first version's database
  (three M4 end-of-line markers), but no make target repeats that bad case.
- Release 1.0 is not declared, because the port budget above misses.

Known weaknesses: the partition's clock nets keep the default rule (double
spacing on its trunk detoured the gated clocks at global route) and the
top's use double spacing at minimum width; the scan flush runs at zero delay
with both clocks in phase; flat hold at FF in func is +1.2 ps, the thinnest
margin of the design; the top's ECO times the nets that its own repairs
create without wire, so its slack after the repairs is optimistic on those
nets and only sign-off's extraction is trusted.

## Tools

The project needs the installed EDA tools: OpenROAD and OpenSTA,
OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, and the sign-off command `signoff`, which judges
every level. Only its verdict SIGNOFF PASS signs a level off. `make model`
needs Debian's `rumur` package and a C compiler.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, coverage and mutants at both levels, the partition through global placement with its checks, the floorplan check and the bad cases of the floorplan check and of the via fix, and `signoff --early` on both levels |
| `make signoff` | Both levels from their sources to GDS, `signoff run` on each with `--record`, the project's own checks and the bad case of each, the late change at both levels with its own checks, and the hand-off views, every step counted and logged under `build/signoff_steps/`; independent chains run side by side |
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
| `make eco-rtl`, `eco-lint` | Copies the sources to `build/eco/src`, applies the late change's patches in `eco/`, and lints the patched partition |
| `make eco-bench`, `eco-bench-frozen-fails`, `eco-model` | The patched testbench on the patched RTL, the new runs failing on the frozen RTL, the patched Murphi models |
| `make eco-spares` | The frozen partition netlist against the spare cells and kept flops that the change needs |
| `make eco-bank-synth`, `eco-bank`, `eco-bank-signoff` | The patched partition resynthesized, the metal-only ECO on the frozen routed partition, and its sign-off run |
| `make eco-bank-views`, `eco-top`, `eco-top-signoff` | The late change's partition views (one session a corner) and the pin check of its abstract, the top's repair on them, and its sign-off run |
| `make eco-checks` | Flat timing, insertion and skew, port budgets, scan flush, SLVT share and four-state simulation on the late change's databases |
| `make handoff` | Collects the frozen and ECO GDS, netlists, SPEF and effective SDC of each level, mode and corner, the partition's Liberty views and both abstracts under `build/handoff/`, with a SHA-256 manifest |
| `make release` | `signoff run --release` on all four configurations |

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
