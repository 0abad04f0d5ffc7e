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

The picture shows the routed top (run 11 after its timing ECO, commit
58bde92): the four partitions in a 2 x 2 array around the horizontal spine,
the crossbar strip along the west edge, and the fire-queue and descriptor
SRAMs in facing pairs in the east region. The routed partition alone is in
`runs/sdu_bank_routed.png`.

## Status

Both levels give SIGNOFF PASS: `sdu_bank` with 28 checks (RUN-3, commit
9cbbe69, `runs/sdu_bank_signoff_3.rst`) and `sdu_top` with 29 checks on top
run 11 and its timing ECO (commit 58bde92, `runs/sdu_top_route_2.rst`). The
design is signed off only once one `make signoff` run from a clean checkout
passes at every level with every own check, and that has not happened yet:
three own checks miss, and each stands in `signoff/pending` under a key of
its own with its figure. RTL freeze is declared at commit 2117335, the last
commit that changes the RTL: from here on an RTL change needs a reason from
a report, a review finding or a failing test.

The project's own checks of the targets that sign-off does not measure pass
in part. Flat setup across both levels, channel widths, SLVT share,
starting utilization, the scan flush and the four-state simulation pass.
Flat hold at FF, skew across both levels and the partition's port budgets
miss (see Open below), so `make signoff` does not yet pass. It has been run
step by step on the builds named in the table, not yet end to end from a
clean checkout.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 1.176 ns | partition: setup WNS +32.6 ps, TNS 0; top: +13.0 ps; flat across both levels: +13.0 ps (func), +469.7 ps (shift) | RUN-3, 9cbbe69; top run 11, 58bde92 |
| Hold | 0 ps | partition +1.3 ps at FF; top +7.5 ps, worst of every mode and corner; flat: +0.3 ps at SS, -3.6 ps at FF in func (30 input-port paths, open) | as above; `make top-flat-timing` |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | RUN-3, 9cbbe69 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | top run 11 and ECO, 58bde92 |
| Sustained updates per partition | 1,000 per 1,000 cycles | 1,000 | `test=workload`, 58bde92 |
| Sustained dispatch | 1,000 per 1,000 cycles | 1,000 | `test=workload`, 58bde92 |
| Fire latency, empty queues | at most 19 cycles | 17 | `test=latency`, 58bde92 |
| Clock insertion, corner pin to any sink, SS | at most 595 ps | 400.7 to 483.6 ps at every flop of both levels, 353.9 to 401.5 ps at SRAM pins | `make top-clock-insertion`, 58bde92 |
| Skew across both levels, SRAM pins included | at most 100 ps | 129.7 ps (open); 82.9 ps among the flops alone | `make top-clock-insertion`, 58bde92 |
| SLVT share | at most 28% | partition 20.0%, top 0.0%, chip 15.6% | `make check-slvt`, 58bde92 |
| Static IR drop, partition share | at most 0.5% | 0.34% VDD, 0.43% VSS | RUN-3, 9cbbe69 |
| Static IR drop, top share | at most 2.5% | 1.21% VDD, 1.08% VSS | top run 11, 58bde92 |
| Channel width between partitions | at most 12 um | 11.88 um between rows, 11.664 um between columns | `make top-channels`, 58bde92 |
| Channel use (at most 70% planned) | 70% | spine mouth 62%, spine west of the east column 67%, margins 34% and 25% | top run 11, global route |
| Partition port budgets in flat timing | 60% of the period outside | 74 of 868 ports over (open); worst `u_bank3/upd_ready` 945.6 ps against 705.6 | `make check-port-budgets`, 58bde92 |
| Partition cells | 21,000 estimate, 42,000 ceiling | 17,551 synthesized, 19,468 routed | 9cbbe69 |
| Top cells | 12,000 estimate, 24,000 ceiling | 15,762 synthesized, 21,861 routed | 58bde92 |
| Partition starting utilization | 52% | 52.04% (cells and SRAMs over the core), core 108.864 x 71.28 um | `make check-utilization`, 58bde92 |
| Coverage, lines and branches | 90% | 100% and 100% at both levels | sign-off runs above |
| Mutants, all and control | 85% and 70% | top 93.3% (28 of 30) and 100%; partition 27 of 30 and 19 of 20 | sign-off runs above |
| Scan chains | every chain shifts | 4 of 1,038 flops in the partition; 21 at the top (16 through the partitions, 4 of 941 on `clk`, 1 of 89 on `pclk`) | `make scan-flush-bank`, `scan-flush-top`, 58bde92 |

Timing figures that involve an SRAM rest on the kit's typical-only SRAM
views, derated by 10%, and are estimates in that sense. Sign-off's DRC runs
on sampled windows (36 of 96 in the partition, 144 of 720 at the top, which
draws every partition in full).

Outline at RTL freeze: the partition's core is 108.864 x 71.28 um at 52%
starting utilization and its die 113.184 x 75.6 um (8,556.7 um2). The top's
die is 352.08 x 191.16 um (67,303.6 um2).

`BUFFER_ENTRIES` is 32, the value within 16 to 32 that comes nearest the
estimate of 21,000 cells per partition (16,378 cells at the first synthesis,
17,551 now). The partition stays under the estimate at the parameter's end,
so its planned size is corrected to about 17,500 cells at synthesis and
19,500 routed.

Closed: the specification, the interface and the review table; the RTL of
both levels, frozen; the Murphi models of the coalescing pipeline and of the
APB crossing (`make model`, 21 runs); the reference model and the
self-checking testbench (eleven runs); constraints of both levels in both
modes; both levels from RTL to GDS with scan, clock trees, routing and their
sign-off; the project's own target checks, each with a bad case.

Open:

- Flat hold at FF misses by 3.6 ps on 30 paths from input ports to the top's
  ingress registers. In flat timing the SDC's input delays refer to the mean
  clock arrival of both levels, which the partition flops pull about 10 ps
  earlier at FF than the top's own registers, where sign-off measures +7.5
  ps.
- Skew across both levels is 129.7 ps with the SRAM pins, which are clocked
  early on purpose for their hold, and 82.9 ps among the flops. The latest
  flops are the dispatch buffer's in the east region (483.6 ps), the
  earliest SRAM pins those of the partitions' counter SRAMs (353.9 ps).
- 74 partition ports exceed their port budget in flat timing. `upd_ready` of
  `u_bank1` and `u_bank3` reaches the east update repeaters through about
  700 ps of wire buffers and glue logic outside the partition, even with the
  repeaters placed under the update pins, and the fire outputs of the south
  partitions fall short of the hold side (down to -22.2 ps). Flat setup and
  sign-off pass on these paths.
- `make signoff` has not been run end to end from a clean checkout.
- The hand-off views target and the late ECO are not started.

Known weaknesses, none of them a sign-off failure: the partition's register
skew is 32.6 ps against the specification's 25 ps share and its hold margin at
FF is 1.3 ps; its clock nets run without the double-width, double-spacing
rule, which overcharged global route (`runs/sdu_bank_route.rst`), and the
top's use double spacing at minimum width; `fire_ready` reaches the
partition's fire FIFO pointers through about three gates, where the
architecture allows one gate before the output register's enable; the top's
timing ECO repairs on the flow's own extraction, so its margins (12 ps of
hold, 20% of slew) cover the distance to sign-off's extraction by
experience, not by a proof; the scan flush runs at zero delay with both
clocks in phase.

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
| `make signoff` | Both levels from their sources to GDS, `signoff run` on each, then the project's own checks and the bad case of each, every step counted |
| `make bench` | Builds the testbench with Verilator and runs every run |
| `make cases` | Writes the case files from the reference model |
| `make four-state` | Icarus simulation in which no control output is unknown after reset |
| `make model` | Runs the Murphi models |
| `make bank-place`, `bank-route`, `bank-final`, `bank-views`, `bank-signoff` | Partition flow stages, each redone only when its inputs change, and its sign-off run |
| `make top-final`, `top-eco`, `top-signoff` | Top flow to GDS, its timing ECO on the routed database, and its sign-off run |
| `make top-flat-timing`, `top-clock-insertion`, `top-channels` | Flat setup and hold across both levels, clock insertion and skew to every flop and SRAM pin, channel widths |
| `make check-slvt`, `check-utilization`, `check-port-budgets` | SLVT share, the partition's starting utilization, the partition's port budgets in flat timing |
| `make scan-flush-bank`, `scan-flush-top` | Shifts patterns through every scan chain of the final netlists |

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
| `runs/` | Run records and layout pictures |
