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

The picture shows the routed top of the clean `make signoff` run (commit
480fd26, after its timing ECO, drawn by `flow/sdu_top/layout_png.py`): the
four partitions in a 2 x 2 array around the horizontal spine, the crossbar
strip along the west edge, and the fire-queue and descriptor SRAMs in facing
pairs in the east region. The routed partition alone is in
`runs/sdu_bank_routed.png` (RUN-3).

## Status

The design is not yet signed off: that needs one `make signoff` run from a
clean checkout that passes at every level with every own check. In the last
such run the partition gave SIGNOFF PASS, the top passed 28 of its 29 checks
and failed one (slew on one net that its timing ECO routed again), and three
own checks missed, as listed under Open. Each miss stands in `signoff/pending` under a key
of its own with its figure. RTL freeze was declared at commit 2117335. Since
then the top's update repeaters were reworked (review L1), because the
partitions' port budgets could not be met with the old structure.

The figures below come from the clean `make signoff` run at commit 480fd26
(17 of 23 steps passed, 6 failed: the top's sign-off, flat timing, insertion
and skew, the port budgets at SS and at FF, and the bad case of the insertion
check, which stopped on an environment variable that only the real run set
and is fixed since; wall time 3 h 43 min while other runs shared the
machine), unless the last column names another run. The partition of that
run is the frozen database of the late change.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.176 ns | partition: setup WNS +41.1 ps, TNS 0; top: +6.8 ps; flat across both levels: +6.8 ps (func), +488.0 ps (shift) | clean run, 480fd26 |
| Hold | 0 ps | partition +9.1 ps at FF (at least 5 ps asked); top +3.4 ps, worst of every mode and corner; flat +16.9 ps at SS; -1.7 ps at FF in func on one input-port path, `dsp7_ready` to a dispatch port register (open) | clean run, 480fd26 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | clean run, 480fd26 |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 28 checks pass, `electrical` fails on one net that the timing ECO routed again (`wire9228/A`, 0.3825 ns of slew at SS against 0.32) | clean run, 480fd26 |
| Sustained updates per partition | 1,000 per 1,000 cycles | 1,000 | `test=workload`, 480fd26 |
| Sustained dispatch | 1,000 per 1,000 cycles | 1,000 | `test=workload`, 480fd26 |
| Fire latency, empty queues | at most 19 cycles | 17 | `test=latency`, 480fd26 |
| Clock insertion, corner pin to any sink, SS | at most 595 ps | 471.1 ps at SS, 304.5 ps at FF | clean run, 480fd26 |
| Skew across both levels, SRAM pins included | at most 100 ps (about 90 asked) | 105.4 ps at SS (open), 70.2 ps at FF; 66.1 ps at SS and 61.1 ps at FF with the second clock balance | clean run, 480fd26; top run 13 ECO eco2, a0917ec |
| Partition register skew | 35 ps share (derived again) | 33.8 ps | clean run, 480fd26 |
| SLVT share | at most 28% | partition 18.1%, top 0.0%, chip 14.4% | clean run, 480fd26 |
| Static IR drop, partition share | at most 0.5% | 0.34% | clean run, 480fd26 |
| Static IR drop, top share | at most 2.5% | 1.21% | clean run, 480fd26 |
| Channel width between partitions | at most 12 um | 11.88 um between rows, 11.664 um between columns | clean run, 480fd26 |
| Partition port budgets in flat timing | 60% of the period outside, hold side 0 | 3 of 868 over at SS (worst `u_bank0/rsp_valid` 778.0 ps against 705.6), 73 under the hold side at FF (fire outputs of the east column, down to -18.0 ps) (open); `upd_ready` within budget | clean run, 480fd26 |
| Partition cells | 21,000 estimate, 42,000 ceiling | 17,470 synthesized, 21,634 routed | clean run, 480fd26 |
| Top cells | 12,000 estimate, 24,000 ceiling | 15,739 synthesized, 22,152 routed | clean run, 480fd26 |
| Partition starting utilization | 52% | 52.04% | clean run, 480fd26 |
| Coverage, lines and branches | 90% | 100% and 100% at both levels | clean run, 480fd26 |
| Scan chains | every chain shifts | 4 chains of 1,038 flops in the partition; 21 at the top (16 through the partitions, 4 of 942, 1 of 89), all pass | clean run, 480fd26 |
| Late change, partition level | SIGNOFF PASS | 28 checks pass; the goal of at most 80 rerouted nets misses with 81 (open); 0 cells added, moved or removed, equivalence on every register, setup +40.7 ps, hold +9.1 ps | `make eco-bank-signoff` on the clean run's database, 480fd26 |

Timing figures that involve an SRAM rest on the kit's typical-only SRAM
views, derated by 10%, and are estimates in that sense. Sign-off's DRC runs
on sampled windows (36 of 96 in the partition, 144 of 720 at the top, which
draws every partition in full).

Outline at RTL freeze, held as a goal of the specification: the partition's
core is 108.864 x 71.28 um at 52% starting utilization and its die 113.184 x
75.6 um (8,556.7 um2). The top's die is 352.08 x 191.16 um (67,303.6 um2).

`BUFFER_ENTRIES` is 32, the value within 16 to 32 that comes nearest the
estimate of 21,000 cells per partition.

Closed: the specification, the interface and the review tables; the RTL of
both levels; the Murphi models (`make model`) and the testbench; constraints
of both levels in both modes; both levels from RTL to GDS with scan, clock
trees, routing and their sign-off; the project's own target checks, each with
a bad case; flat hold at FF (the input-port miss of run 11 is gone); the
partition's hold margin (at least 5 ps at FF on its own); the update
repeaters' port budgets; the late change's specification, review, models,
patched bench, spare check and partition ECO.

Open:

- Skew across both levels: 105.4 ps at SS in the clean run (70.2 at FF). The
  top's SRAMs were set 20 ps ahead at FF, about 50 ps at SS, and the dispatch
  port registers sit about 40 ps past their branch's mean. The second clock
  balance (SRAMs 35 ps ahead at SS, the east region on the partitions, the
  margins at FF) measured 66.1 ps at SS and 61.1 ps at FF on top run 13, on
  the flow's extraction; it is committed (a0917ec) but was not in the clean
  run. `runs/sdu_top_closure.rst`.
- Flat hold at FF: -1.7 ps from `dsp7_ready` to `u_dispatch.dsp_valid[7]`,
  one of the late dispatch port registers. The second balance moves them
  about 25 ps earlier.
- Top sign-off: one net that the timing ECO routed again read 0.3825 ns of
  slew at SS against 0.32 (`wire9228/A`), because the ECO timed the BUFx2 that
  it had put in front of that 168 um net without wire. The ECO now judges
  slew and load again on the global routes and sizes up the drivers of the
  misses there (50168cd); on the clean run's routed top its variant eco3 left
  no slew or load miss at sign-off, so the pending row went. A clean run on
  the new ECO has not finished yet.
- Port budgets: `rsp_valid` and `rsp_data` of `u_bank0` reach the APB core
  in the east region through about 320 ps of long wires (up to 778.0 ps
  against 705.6 at SS), and the fire outputs of the east column fall below
  the hold side at FF (down to -18.0 ps), because the east region's long
  branch, balanced at SS, arrives about 20 ps after the partitions' registers
  at FF. The top's hold check counts the partition's internal clock to
  output, so its repair does not see the budget. Planned: a hold requirement
  on the top's side of each partition output in the ECO, and a register or
  upper-layer routing on the response path.
- Late change: the partition level missed its planned goal of at most 80
  rerouted nets with 81, because the router rerouted neighbours of the 64
  touched nets. The ECO now routes the touched nets in a session of its own
  in which every other net is held as special wiring, and copies their new
  wires back (`flow/sdu_bank/eco_route.tcl`); on the clean run's partition
  sign-off then read 64 rerouted nets, 0 cells added, moved or removed, and
  passed every other check, so the pending row went. A rule check over the
  touched nets' extent stops the ECO on any marker between a touched net and
  another; it was seen to fail on the first version's database (three M4
  end-of-line markers against an untouched net), but no make target repeats
  that bad case.
- Hand-off views (`make handoff`), `doc/integration.rst` port table and
  `doc/timing.rst`, and release 1.0 are not started.

Known weaknesses: the partition's clock nets keep the default rule (double
spacing on its trunk detoured the gated clocks at global route) and the
top's use double spacing at minimum width; the scan flush runs at zero delay
with both clocks in phase; the second clock balance has been timed on the
flow's extraction only, not yet in a sign-off run.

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
| `make signoff` | Both levels from their sources to GDS, `signoff run` on each with `--record`, then the project's own checks and the bad case of each, then the late change's partition level, every step counted |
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
