Runs
====

Each run that decided something has a record beside this table. Stage
reached, setup WNS and TNS at SS, hold WNS at the worse of SS and FF,
global-route overflow, router or DRC marker count and standard-cell area
after the stage. A dash means the stage did
not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - :doc:`synth_classes` (4 classes)
     - 2e14e64
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 6,756
   * - :doc:`synth_classes` (8 classes)
     - 2e14e64
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 7,407
   * - :doc:`mutants_1`
     - 3eef8ef to b091db7
     - RTL
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - :doc:`place_1`
     - 97a2b37
     - placement
     - +45.5
     - 0
     - +32.5
     - 0
     - \-
     - 7,625
   * - :doc:`route_1` (placement, 52% outline)
     - fca041a
     - placement
     - +22.2
     - 0
     - +33.1
     - 0
     - \-
     - 7,635
   * - :doc:`cts_1` (first tree, stopped in hold repair)
     - f7ba1fb with the stage scripts before their commit
     - clock tree
     - \-
     - \-
     - -113.5
     - \-
     - \-
     - \-
   * - :doc:`cts_1` (tree as built)
     - fca041a
     - clock tree
     - -66.1
     - -10,076
     - -2.8
     - \-
     - \-
     - 8,132
   * - :doc:`cts_1` (own macro clock buffers)
     - cd985de
     - clock tree
     - -33.0
     - -482
     - -1.4
     - \-
     - \-
     - 7,993
   * - :doc:`route_1` (run A)
     - fca041a
     - global route, detailed route stopped
     - -109.6
     - -11,055
     - +10.0
     - 0
     - 21,724
     - 8,175
   * - :doc:`route_1` (run B)
     - cd985de
     - global route
     - -59.5
     - -2,523
     - +10.0
     - 0
     - \-
     - 8,017
   * - :doc:`route_1` (run B, detailed route)
     - 14eaf6a
     - detailed route, two iterations, lost at fill
     - \-
     - \-
     - \-
     - \-
     - 2,905
     - \-
   * - :doc:`rtl_freeze`
     - fca041a
     - synthesis and floorplan
     - \-
     - \-
     - \-
     - \-
     - \-
     - 7,570
   * - :doc:`signoff_1` (global route)
     - e0c7f0e
     - global route
     - -61.6
     - -390.7
     - +10.0
     - 0
     - \-
     - 8,020
   * - :doc:`signoff_1` (sign-off run)
     - e0c7f0e
     - final, whole sign-off run
     - -38.9
     - -117.8
     - +1.8
     - 0
     - 0
     - 8,020
   * - :doc:`cts_2` (balanced gates)
     - 8078d52
     - clock tree
     - +12.9
     - 0
     - +4.0
     - \-
     - \-
     - 7,892
   * - :doc:`cts_2` (balanced gates)
     - 8078d52
     - global route
     - +12.1
     - 0
     - +10.0
     - 0
     - \-
     - 7,903
   * - :doc:`repair_1` (on signoff_1)
     - e0c7f0e
     - repair on extracted wires, then a full re-route, stopped
     - +11.2 (estimate)
     - 0
     - +10.1 (estimate)
     - \-
     - \-
     - \-
   * - :doc:`signoff_2` (global route)
     - 5401d7a
     - global route
     - +10.1
     - 0
     - +9.8
     - 0
     - \-
     - 7,907
   * - :doc:`signoff_2` (sign-off run)
     - 5401d7a
     - final, whole sign-off run
     - +10.2
     - 0
     - -4.6
     - 0
     - 0
     - 7,907
   * - :doc:`review_3` (bench parts T1 to T5)
     - f1b0a7d, 41abc1d
     - RTL
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - :doc:`signoff_3` (clock tree)
     - 30f93c2
     - clock tree
     - -4.5
     - -14.4
     - +0.3
     - \-
     - \-
     - 7,994
   * - :doc:`signoff_3` (global route)
     - 30f93c2
     - global route, hold repaired with 20 ps margin
     - +2.2
     - 0
     - +15.2
     - 0
     - \-
     - 8,582
   * - :doc:`signoff_3` (route, repair stopped)
     - 30f93c2
     - detailed route; the repair's second router call stopped
     - -2.8
     - -2.8
     - +5.9
     - 0
     - 0
     - 8,582
   * - :doc:`signoff_3` (sign-off run)
     - 30f93c2
     - final from the route before the repair, whole sign-off run
     - -2.8
     - -2.8
     - pass
     - 0
     - \-
     - 8,582
   * - :doc:`signoff_4` (placement, nets over 40 loads split)
     - 983b5ed
     - placement; stopped in the clock tree stage
     - -123.8
     - -62,055
     - +33.0
     - \-
     - \-
     - \-
   * - :doc:`signoff_4` (placement)
     - f25dd6d
     - placement
     - -24.4
     - -81.5
     - +33.0
     - \-
     - \-
     - 7,710
   * - :doc:`signoff_4` (clock tree)
     - f25dd6d
     - clock tree
     - -5.0
     - -11.6
     - +2.9
     - \-
     - \-
     - 7,967
   * - :doc:`signoff_4` (global route)
     - f25dd6d
     - global route, nets over 80 loads split, hold repaired with 20 ps margin
     - +1.4
     - 0
     - +19.4
     - 0
     - \-
     - 8,541
   * - :doc:`signoff_4` (route, extracted)
     - f25dd6d
     - detailed route, extracted before the stage's repair; its second router call was killed (out of memory)
     - -9.5
     - -24.3
     - -1.8
     - 0
     - 0
     - 8,541
   * - :doc:`eco_route_1` (A)
     - eeab689
     - ECO stage on signoff_2's routed database, router's first iteration
     - \-
     - \-
     - \-
     - \-
     - 2,078
     - \-
   * - :doc:`eco_route_1` (B)
     - eeab689 and a wider rip-up
     - ECO stage, router's first iteration
     - \-
     - \-
     - \-
     - \-
     - 2,531
     - \-
   * - :doc:`eco_route_1` (C)
     - eeab689 and a wider rip-up
     - ECO stage, router's first iteration only
     - \-
     - \-
     - \-
     - \-
     - 3,272
     - \-
   * - :doc:`eco_route_2` (B)
     - 2f7eebc
     - ECO stage on signoff_2's routed database, routed to 0 markers in four iterations; stopped in its own repair
     - +8.2
     - \-
     - -4.7
     - \-
     - 0
     - \-
   * - :doc:`eco_route_2` (C)
     - 5d0e05a
     - ECO stage without the router: extraction, fill and report (160 added, 0 moved)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - :doc:`signoff_5` (global route)
     - 2f7eebc
     - global route, slew repaired with 35% margin
     - +4.7
     - 0
     - +19.4
     - 0
     - \-
     - 8,555
   * - :doc:`signoff_5` (route, extracted)
     - 2f7eebc
     - detailed route, extracted before the stage's repair; the session ended in the router's second call
     - -27.4
     - \-
     - +0.9
     - 0
     - 0
     - 8,555
   * - :doc:`signoff_6` (global route)
     - 63e6308
     - global route, as signoff_5
     - +4.7
     - 0
     - +19.4
     - 0
     - \-
     - 8,555
   * - :doc:`signoff_6` (route, extracted)
     - 63e6308
     - detailed route at 14 threads, extracted before the stage's repair
     - -27.4
     - \-
     - +0.9
     - 0
     - 0
     - 8,555
   * - :doc:`signoff_6`
     - 63e6308
     - final; sign-off command PASS once the three rows that nothing failed under were removed
     - +12.1
     - 0
     - +10.0
     - 0
     - 0
     - 8,556
   * - :doc:`eco_1` (A)
     - 63e6308
     - ECO stage on signoff_6's database; router stopped with DRT-1231
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - :doc:`eco_1` (B)
     - 63e6308 and a retry in the same session
     - ECO stage; router's third call stuck
     - +30.7 (ECO nets)
     - \-
     - +22.6 (ECO nets)
     - \-
     - 367
     - \-
   * - :doc:`eco_1` (D)
     - 56df45b
     - ECO revision, final; sign-off FAIL on mutants only (25 of 30)
     - +7.2
     - 0
     - +9.8
     - 0
     - 0
     - 8,572
   * - :doc:`eco_mutants_1`
     - 845b9a4 with this record's bench
     - ECO revision, mutant check only; 25 of 30, survivor 12 stays
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - :doc:`release_1` (base)
     - 9d1c52d
     - release run, base revision; SIGNOFF PASS
     - +12.1
     - 0
     - +10.0
     - 0
     - 0
     - 8,556
   * - :doc:`release_1` (ECO)
     - 9d1c52d
     - release run, ECO revision; SIGNOFF OPEN on mutants (25 of 30)
     - +7.2
     - 0
     - +9.8
     - 0
     - 0
     - 8,572
   * - :doc:`review_4` (bench part U1)
     - 165c423, this record's commit
     - RTL, both revisions
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - :doc:`eco_mutants_2`
     - 28b26da
     - ECO revision, mutant check only; 25 of 30, survivor 12 stays
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - :doc:`cts_3` (released tree on the U1 placement)
     - 28b26da
     - global route
     - +18.6
     - 0
     - +19.3
     - 0
     - \-
     - 8,491
   * - :doc:`cts_3` (gates drive their registers)
     - a5e4b12 tree script, 28b26da placement
     - clock tree
     - +5.9
     - 0
     - +3.4
     - \-
     - \-
     - 7,741
   * - :doc:`cts_3` (gates drive their registers)
     - a5e4b12 tree script, 28b26da placement
     - global route
     - +16.0
     - 0
     - +19.3
     - 0
     - \-
     - 8,238
   * - :doc:`release_2` (base, not finished)
     - 301296b
     - global route; detailed route not finished
     - +16.4
     - 0
     - +19.1
     - 0
     - \-
     - 8,209
   * - :doc:`release_3` (base; sign-off FAIL: rtl, clocks, electrical)
     - f755bcc
     - sign-off
     - +15.4
     - 0
     - +10.2
     - 0
     - 0
     - 8,210
   * - :doc:`release_3` (ECO; sign-off FAIL: rtl, clocks, electrical; mutants open)
     - f755bcc
     - sign-off
     - +14.5
     - 0
     - +10.7
     - \-
     - 0
     - \-
   * - :doc:`release_4` (base; not finished; sign-off FAIL: routing, one marker)
     - e3121df
     - sign-off
     - +16.7
     - 0
     - +1.4
     - 0
     - 1
     - 8,308
   * - :doc:`release_5` (release 1.1; base PASS; ECO FAIL: electrical, OPEN: mutants)
     - ff163ba
     - sign-off
     - +5.3
     - 0
     - +1.4
     - 0
     - 0
     - 8,290
   * - :doc:`eco_route_3` (ECO stage on release_5's base; ECO sign-off passes electrical, OPEN: mutants)
     - ff163ba + slew repair
     - ECO sign-off
     - +5.6
     - 0
     - +3.9
     - 0
     - 0
     - 8,306
   * - :doc:`review_5` (bench parts V1, V2 and random row shapes)
     - 0663841 before, 6e954c1 after
     - RTL, both revisions
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - :doc:`review_5` (placement of the fix)
     - 6e954c1
     - placement
     - -24.3
     - -2,147.5
     - +33.0
     - \-
     - \-
     - 7,770
   * - :doc:`review_6` (bench parts of the inactive-row reservation and V5, scheduler harness)
     - 5a3535f before; 2ba7f88, cb40a80 and 2c73189 after
     - RTL, both revisions; synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - :doc:`eco_mutants_3` (port traces of the five survivors)
     - 6e954c1 with the first version of the new part
     - both revisions, mutant check only; ECO 26 of 30, base 27 of 30
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - :doc:`release_6` (release 1.2; both revisions SIGNOFF FAIL on bench, coverage, mutants and gate simulation, review case V5; every layout and timing check passes)
     - 5a3535f
     - sign-off
     - +10.1
     - 0
     - +10.8
     - 0
     - 0
     - 8,360
   * - :doc:`release_7` (release 1.3; base SIGNOFF OPEN on V5; ECO SIGNOFF FAIL on hold at FF, -1.5 ps on one endpoint)
     - 2c73189
     - sign-off
     - +5.6
     - 0
     - +0.03 (ECO -1.5)
     - 0
     - 0
     - 8,475
   * - :doc:`review_7` (V5: a row emptied by another class's reservation is read again; scheduler harness, bench, coverage and mutants)
     - 2c73189 before; 97079ab after
     - RTL, both revisions; synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 6,767 after synthesis
   * - :doc:`grt_hold_1` (input-port hold margin at global route on release_7's tree; base not routed)
     - dbc2b37 + input margin
     - global route
     - +14.4
     - 0
     - +18.8
     - 0
     - \-
     - 8,476
   * - :doc:`eco_route_4` (ECO stage with hold repair of every endpoint, on release_7's base; timing checks only)
     - dbc2b37 + endpoint hold repair
     - ECO sign-off, timing
     - +4.6
     - 0
     - +9.3
     - 0
     - 0
     - 8,491
   * - :doc:`cts_4` (leaf drivers moved onto their loads, leaves over eight gates upsized; release_7's placement)
     - 2c73189 + the tree change
     - clock tree
     - +8.9
     - 0
     - +6.9
     - \-
     - \-
     - \-
   * - :doc:`review_8` (cases X1 to X3; candidate fix passes the harness, misses the outline by 17 um2)
     - 97079ab; candidate not committed
     - RTL harness; synthesis and floorplan
     - \-
     - \-
     - \-
     - \-
     - \-
     - 6,854 after synthesis (candidate)
   * - :doc:`release_8` (release 1.4; base and ECO SIGNOFF PASS; target check misses the plan's insertion budget, 414.1 ps)
     - 0da7b7f
     - sign-off
     - +15.4 (ECO +8.0)
     - 0
     - +11.0 (ECO +10.8)
     - 0
     - 0
     - 8,358
   * - :doc:`review_9` (class-unit rule for X1 and reserved-row rule for X2; harness passes; X3 at the ports still fails in 12 of 180 traffic patterns)
     - 62acd3e, 8f9e25a, e1c8088
     - RTL harness and bench; synthesis and floorplan
     - \-
     - \-
     - \-
     - \-
     - \-
     - 6,705 after synthesis
   * - :doc:`release_9` (866d6eb; both revisions fail only the bench run count, 13 against 12; target check misses insertion on both and skew on the ECO revision)
     - 866d6eb
     - sign-off
     - +30.3 (ECO +22.3)
     - 0
     - +10.5 (ECO +10.5)
     - 0
     - 0
     - 8,292
   * - :doc:`release_10` (release 1.5; the layout of release_9; base SIGNOFF PASS, ECO SIGNOFF PASS; target check misses insertion on both and skew on the ECO revision)
     - e1c8088
     - sign-off
     - +30.3 (ECO +22.3)
     - 0
     - +10.5 (ECO +10.5)
     - 0
     - 0
     - 8,292
