Runs
====

Each row is one flow run that decided something. WNS and TNS are setup at SS,
hold is the worst hold slack at FF, and area is the standard-cell area. The
record beside a row gives the tool's own lines, the diagnosis and the fix.
Figures marked with a star rest on placeholder views of the partition, written
before the real views existed. Every SRAM view is typical-only and derated by
10%, so every timing figure that involves an SRAM is an estimate in that sense.

.. list-table::
   :header-rows: 1

   * - Level, run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - sdu_bank, placement
     - 87d1653
     - global placement
     - +122.6
     - 0
     - -6.2, before repair
     - n/a
     - n/a
     - 2,913
     - this table
   * - sdu_bank, CTS-1
     - 09737b1
     - clock tree
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``sdu_bank_cts.rst``
   * - sdu_bank, CTS-4
     - 09737b1
     - clock tree
     - +69.0
     - 0
     - +5.0
     - n/a
     - n/a
     - 3,148
     - ``sdu_bank_cts.rst``
   * - sdu_bank, GRT-1 (stopped)
     - 09737b1
     - global route
     - -130.3
     - -15,397
     - -78.9
     - 0
     - n/a
     - n/a
     - ``sdu_bank_route.rst``
   * - sdu_bank, GRT-2 (stopped)
     - 09737b1
     - global route
     - n/a
     - n/a
     - -19.6
     - clock nets only
     - n/a
     - n/a
     - ``sdu_bank_route.rst``
   * - sdu_bank, ROUTE-1
     - 09737b1
     - GDS, first sign-off run
     - +55.8
     - 0
     - -6.0 at sign-off
     - 0
     - 0
     - 3,158
     - ``sdu_bank_route.rst``, ``sdu_bank_signoff_1.rst``
   * - sdu_bank, RUN-2
     - fde579e
     - GDS, SIGNOFF PASS
     - +32.6
     - 0
     - +1.3
     - 0
     - 0
     - 3,171
     - ``sdu_bank_signoff_2.rst``
   * - sdu_bank, RUN-3 (via fix at finishing)
     - 9cbbe69
     - GDS, SIGNOFF PASS
     - +32.6
     - 0
     - +1.3
     - 0
     - 0
     - 3,171
     - ``sdu_bank_signoff_3.rst``
   * - sdu_top, placement before the RTL fixes
     - 4e562b1
     - global placement
     - -118.2*
     - -8,650*
     - n/a
     - n/a
     - n/a
     - 2,398*
     - ``sdu_top_place.rst``
   * - sdu_top, placement after the RTL fixes
     - a1157e6
     - detailed placement
     - 0, worst path +86*
     - 0*
     - n/a
     - n/a
     - n/a
     - n/a
     - ``sdu_top_place.rst``
   * - sdu_top, run 6 (stopped)
     - 8d16839
     - detailed route
     - +13.0
     - 0
     - n/a
     - 0
     - 1,275 (clock rule)
     - n/a
     - ``sdu_top_route.rst``
   * - sdu_top, run 7
     - 8d16839
     - GDS, first sign-off run
     - +102.5
     - 0
     - +2.0
     - 0
     - 0 router, 783 M4.W.3 in the deck
     - 43,879 with macros
     - ``sdu_top_route.rst``
   * - sdu_top, run 8 (stopped)
     - 9cbbe69
     - final report (PSM-0069)
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - ``sdu_top_route_2.rst``
   * - sdu_top, run 9 (stopped)
     - 9cbbe69
     - detailed route
     - +3.6 at global route
     - 0
     - +3.6 at global route
     - 0
     - n/a
     - 2,993
     - ``sdu_top_route_2.rst``
   * - sdu_top, run 10
     - b139808, earlier grid
     - GDS, sign-off run
     - +12.0
     - 0
     - -0.6
     - 0
     - 0
     - 3,091
     - ``sdu_top_route_2.rst``
   * - sdu_top, run 11 and its ECO
     - 58bde92
     - GDS, SIGNOFF PASS
     - +13.0
     - 0
     - +7.5
     - 0
     - 0
     - 3,147
     - ``sdu_top_route_2.rst``
   * - sdu_bank, closure run 3 (stopped)
     - 55f82a8 before the SRAM feed
     - global route
     - +1.3 at global route
     - 0
     - +7.8 at global route
     - 0
     - n/a
     - 3,457
     - ``sdu_bank_closure.rst``
   * - sdu_bank, closure run 6 (p1)
     - 55f82a8
     - GDS, sign-off run
     - +40.4
     - 0
     - +4.7
     - 0
     - 0
     - 3,276
     - ``sdu_bank_closure.rst``
   * - sdu_bank, closure run 8 (p2)
     - 4d422dc
     - GDS, sign-off timing
     - +41.1
     - 0
     - +9.1
     - 0
     - 0
     - 3,331
     - ``sdu_bank_closure.rst``
   * - sdu_top, run 13 and its ECO
     - 23f9650, partition p1
     - GDS, sign-off run
     - +3.9 flat
     - 0
     - +7.0
     - 0
     - 0
     - 3,215
     - ``sdu_top_closure.rst``
   * - sdu_bank, clean make signoff
     - 480fd26
     - GDS, SIGNOFF PASS (28)
     - +41.1
     - 0
     - +9.1
     - 0
     - 0
     - 3,331
     - README
   * - sdu_bank_eco, on the clean partition
     - 480fd26
     - GDS, 28 checks pass, goal nets_rerouted 81 of 80
     - +40.7
     - 0
     - +9.1
     - 0
     - 0
     - 3,331
     - README
   * - sdu_top, clean make signoff
     - 480fd26
     - GDS, SIGNOFF FAIL (electrical, one net)
     - +6.8
     - 0
     - +3.4
     - 0
     - 0
     - 3,190
     - ``sdu_top_closure.rst``
   * - sdu_top, ECO variants eco3 to eco7 on the clean run's routed top
     - 6ef47a9 to b4e960b
     - GDS, sign-off runs
     - +14.9 (eco5)
     - 0
     - +1.2 flat (eco5)
     - 0
     - 0
     - 3,202
     - ``sdu_top_closure_2.rst``
   * - All four configurations, clean make signoff (2 h 48 min)
     - e87f6bd
     - GDS, SIGNOFF PASS at sdu_bank (28), sdu_top (29), sdu_bank_eco (29), sdu_top_eco (30); own checks 31 of 33 steps, port budget of u_bank0/rsp_valid 712.8 ps against 705.6
     - +41.1 / +14.9
     - 0
     - +9.1 / +2.8
     - 0
     - 0
     - 3,331 / 3,202
     - README
   * - All four configurations, make signoff on the clean run's build (1 h 32 min), then make release
     - 10cadda
     - GDS, SIGNOFF PASS at all four, 33 of 33 steps, hand-off views; SIGNOFF PASS under the release bars at all four (Release 1.0)
     - +41.1 / +13.8
     - 0
     - +9.1 / +2.9
     - 0
     - 0
     - 3,331 / 3,204
     - README
   * - All four configurations, make signoff from a fresh clone on an empty build (2 h 38 min), then make release
     - 0bceccf
     - GDS, SIGNOFF PASS at all four, 33 of 33 steps, hand-off views, every figure equal to the run at 10cadda; SIGNOFF PASS under the release bars at all four
     - +41.1 / +13.8
     - 0
     - +9.1 / +2.9
     - 0
     - 0
     - 3,331 / 3,204
     - README
   * - All four configurations, make signoff from a fresh clone on an empty build (3 h 16 min), then make release
     - 98f40f9
     - GDS, SIGNOFF PASS at all four, 39 of 39 steps, hand-off views; partition hold at FF +9.1 to +4.1 ps under the corrected SRAM check derate, no repair; SIGNOFF PASS under the release bars at all four (Release 1.1)
     - +41.1 / +13.8
     - 0
     - +4.1 / +2.9
     - 0
     - 0
     - 3,331 / 3,204
     - ``release_1_1.rst``
   * - sdu_bank_900, attempt 1 (the 850 MHz partition's flow at 1.111 ns), make bank900-signoff
     - fb1f49a
     - GDS, SIGNOFF PASS (29 checks) with ``--record``
     - +32.2
     - 0
     - +9.8
     - 0
     - 0
     - 3,317
     - ``sdu_900_grade.rst``
   * - sdu_top_900, attempt 1 (the 850 MHz top's flow)
     - fb1f49a
     - global route, stopped
     - -118.4 at the tree
     - -1,486 at the tree
     - +3.0 at the tree
     - n/a
     - n/a
     - 3,138
     - ``sdu_900_grade.rst``
   * - sdu_top_900, attempt 2 (repeater control moved, stacked)
     - fb1f49a
     - global route, stopped on 6 overflows
     - +2.1 at the tree
     - 0
     - +3.3 at the tree
     - 6
     - n/a
     - 2,977
     - ``sdu_900_grade.rst``
   * - sdu_top_900, attempt 3 (repeater control spread), timing ECO and sign-off runs
     - fb1f49a
     - GDS, see ``sdu_900_grade.rst`` for the sign-off runs
     - +31.5 routed, before the ECO
     - 0
     - -8.8 at SS routed, before the ECO
     - 0
     - 0
     - 3,056
     - ``sdu_900_grade.rst``
   * - sdu_bank, re-fire change, first synthesis
     - 88c19fb
     - floorplan, stopped by the utilization check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 3,060
     - ``sdu_refire_series.rst``
   * - sdu_bank, re-fire change
     - a86c2ec
     - GDS and sign-off, SIGNOFF PASS
     - +44.0
     - 0
     - +6.2
     - 0
     - 0
     - 3,300
     - ``sdu_refire_series.rst``
   * - sdu_bank_eco, re-fire change
     - a86c2ec
     - metal-only ECO and sign-off, equiv undecided (pending, tool)
     - +44.0
     - 0
     - +6.2
     - n/a
     - 0
     - 3,300
     - ``sdu_refire_series.rst``
   * - sdu_bank_900, re-fire change
     - a86c2ec
     - GDS and sign-off, SIGNOFF PASS
     - +11.4
     - 0
     - +8.0
     - 0
     - 0
     - 3,312
     - ``sdu_refire_series.rst``
   * - sdu_top, re-fire change, timing ECO at 5 and 10 ps of hold margin
     - a86c2ec
     - sign-off, hold miss at FF
     - +36.5
     - 0
     - -3.2, then -3.9
     - 0
     - 0
     - 3,242
     - ``sdu_refire_series.rst``
   * - sdu_top, re-fire change, hold repair on the routed ECO, port budgets held
     - b81424f
     - sign-off, SIGNOFF PASS (own checks: skew at SS and FF port budgets miss)
     - +36.5
     - 0
     - +6.5
     - 0
     - 0
     - 3,242
     - ``sdu_refire_series.rst``
   * - sdu_top_eco, re-fire change
     - b81424f
     - sign-off, SIGNOFF OPEN (levels, on the partition's open equiv)
     - +36.5
     - 0
     - +6.5
     - 0
     - 0
     - 3,242
     - ``sdu_refire_series.rst``
   * - sdu_top_900, re-fire change, timing ECO (route retried after DRT-1231), hold and slew repair
     - b81424f
     - sign-off, SIGNOFF PASS (own checks: skew at SS misses)
     - +73.9
     - 0
     - +6.6
     - 0
     - 0
     - 3,094
     - ``sdu_refire_series.rst``
   * - sdu_top, re-fire change, timing ECO and hold repair with the hold side split as the port-budget check splits it
     - 425148f
     - sign-off, SIGNOFF PASS (own checks: skew at SS misses; port budgets pass)
     - +35.7
     - 0
     - +5.8
     - 0
     - 0
     - 3,244
     - ``sdu_top_port_budgets.rst``
   * - sdu_top_eco, re-fire change, on that top
     - 425148f
     - sign-off, SIGNOFF OPEN (levels, on the partition's open equiv)
     - +35.7
     - 0
     - +5.8
     - 0
     - 0
     - 3,244
     - ``sdu_top_port_budgets.rst``
   * - sdu_top_900, re-fire change, timing ECO and hold repair with the same split
     - 425148f
     - sign-off, SIGNOFF PASS (own checks: skew at SS misses)
     - +78.1
     - 0
     - +6.8
     - 0
     - 0
     - 3,092
     - ``sdu_top_port_budgets.rst``
