signoff_3: hold closure at FF, and the third whole sign-off run
==============================================================

signoff_2 failed one check: hold at FF, -4.6 ps on 4 of 18,372 endpoints.
This run took the RTL of 41abc1d (the first scheduler fix of review_3) and
the flow of 30f93c2 from synthesis to GDS in the main build folder, with
every stage at 8 threads and the detailed router at 12, then ran the whole
sign-off from a worktree of commit 36e9f1d, whose RTL and flow are the same
files. The second scheduler fix (165c423) came after the route had started,
so this layout does not hold it. The outline is the locked one, 244.62 x
163.08 um, at 52.4% starting utilisation.

Estimate against extraction
---------------------------

Hold at FF on signoff_2's layout was read twice: with the global-route
estimate (the global route repeated in a new session on its global-route
database) and with the extracted SPEF of its final database, both in
OpenSTA with the functional constraints read before the wires. The first
400 endpoints of each list were compared.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Class
     - Estimate (ps)
     - Extracted (ps)
   * - ``u_sched.g_group_class[37].class_bits[2]_reg/SI``
     - shift link, late capture branch
     - +11.5
     - -4.6
   * - ``u_overcommit.depth[1]_reg/D``
     - input ``rxbuf_depth[1]``
     - above +13.2
     - -3.5
   * - ``g_bank[1].u_bank.buffer_data[16]_reg/SI``
     - shift link
     - +11.9
     - -0.5
   * - ``u_sched.active[44]_reg/SI``
     - shift link
     - above +13.2
     - -0.1
   * - ``u_intake.fifo_wdata[22]_reg/D``
     - input ``req_data``
     - +10.3
     - +1.3

Over the 428 endpoints in both lists the extracted slack is lower by 0.9 ps
at the median, 5.5 ps at the 95th percentile and 16.1 ps at most. Of the 98
endpoints under +10 ps after extraction, 57 were above +13.2 ps on the
estimate, so the largest gaps are larger than the lists can show. Those are
the inputs and the links into late branches of the tree, where the clock
wires themselves move.

Fixes
-----

- The global-route repair keeps 20 ps of hold margin instead of 10 ps,
  from the 16.1 ps gap.
- The SDC is read after the wires are estimated (global route) or extracted
  (final stage, and the route stage), because the port budgets count from
  the register nearest the mean clock arrival, which the SDC picks when it
  is read. Sign-off picks it on extracted wires.
- The route stage extracts the routed design in a child session and, only
  if setup or hold then fails, repairs on the extracted wires in the
  router's own session and routes the changed nets again before fill.

Through global route
--------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold SS / FF (ps)
     - Cells
   * - clock tree
     - -4.5
     - -14.4
     - +15.0 / +0.3
     - 56,231
   * - global route
     - +2.2
     - 0
     - +32.8 / +15.2
     - 61,969

Synthesis gave 56,254 cells, 18,774 um2 with the macros, and the fixed
outline came to 52.4% starting utilisation less the keep-out. The clock
tree ended 4.5 ps short on bank result paths (``modify_half`` to
``g4_state``), which the global-route repair took back to +10.0 ps before
its hold repair. With 20 ps of margin the hold repair found 5,856
endpoints below it and inserted 5,666 hold buffers, 7% more cell area,
in about 70 minutes; it could not lift ``g_bank[1].u_bank.res_payload[2]`` past
+14.4 ps without a setup miss, and setup fell to +2.2 ps. Global routing
ended without overflow (M2 35%, M3 39% of the tracks after adjustment).

Detailed route
--------------

The router converged in five iterations at 12 threads, 1 h 39 min with
pin access, peak 26.2 GB, 477,512 um of signal wire::

    iteration      0       1       2    3   4
    markers   11,132   1,635   1,018   23   0
    minutes       26      35      22   15   1

Extraction in the child session gave::

    extracted before repair: setup -2.8 ps, hold 5.9 ps
    repair added 14 nets, 191 signal nets to route again

Hold held on the extracted wires at both corners, and the estimate's +15.2
ps at FF came out at +5.9 ps. Setup fell from +2.2 to -2.8 ps on four
endpoints, so the repair on the extracted wires ran: 10 slew buffers and 5
resized cells, 11 threshold swaps for setup (+12.5 ps on its own view) and
4 hold buffers (+10.0 ps), with legalisation moving cells by 8.6 um at
most. The router's second call in the same session then initialised the
whole design again and ran pin access over every instance, as a new session
does, although only 191 nets had lost their wires.

It was stopped there, at 30% of its first iteration after 12 minutes with
213 markers, because it would not have finished in time to sign off in the
session::

    repair added 14 nets, 191 signal nets to route again
    [INFO DRT-0165] Start pin access.
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 30% with 213 violations.
        elapsed time = 00:11:40, memory = 26386.91 (MB).

So the router's second call in the same session costs about as much as a
new session's: 191 nets lost their wires, but every tile is processed.
The sign-off run below is on the routed database from before the repair
(the stage's own checkpoint), filled in a session of its own with the
stage's fill step, then taken through the committed final stage.

Sign-off run
------------

The run used ``signoff run signoff/csch.toml`` at 4 jobs from a worktree of
36e9f1d whose build folder held this layout, beside the stopped route and
then alone, and took 55 minutes. The pending rows of signoff_2 were in
place. It ended ``SIGNOFF FAIL csch (not signed off): 26 passed; failed:
slack, electrical, record``::

    FAIL  electrical   7 of 13 items passed, 1212 s
            fail slew/func/SS: 33 pins over; worst _88930_/A 0.332 ns (at most 0.32), _88905_/A2 0.332 ns (at most 0.32)
    FAIL  slack        35 of 37 items passed, 1215 s
            fail setup/func/SS: -0.002809 ns (at least 0), g_bank[3].u_bank.modify_from_buffer[0]_reg/QN to g_bank[3].u_bank.res_payload[15]_reg/D; 1 of 18429 endpoints miss, by 0.002809 ns in all
            fail pending/hold/*/FF: nothing fails under the pending row csch:slack:hold/*/FF: remove the row

.. list-table::
   :header-rows: 1

   * - Check
     - signoff_2
     - signoff_3
   * - setup, SS
     - +10.2 ps
     - -2.8 ps, 1 endpoint
   * - hold, SS / TT / FF
     - +10.3 / +2.9 / -4.6 ps
     - pass at all three, both modes (+5.9 ps at FF in the flow's view)
   * - slew, SS
     - worst 307.6 ps
     - 33 pins over 320 ps, worst 332 ps
   * - clocks (port-register skew)
     - pass, 34.0 ps
     - pass
   * - static IR drop, VDD / VSS
     - 2.79% / 2.36%
     - 2.79% / 2.37%
   * - DRC, LVS, equivalence, crossings, RTL, gate simulation, mutants, routing, grid, macros, placement
     - pass
     - pass
   * - power, TT on the sustained workload
     - 79.0 mW
     - 78.9 mW
   * - record (against ``runs/signoff.csv``)
     - pass
     - fail, cell area 8,582 against 7,907 um2 and 5,058 against 5,050 excepted endpoints

The setup miss is a bank result path whose capture clock (379.2 ps) is
107 ps ahead of its launch clock (486.5 ps), the skew that the plan's 60
ps budget was meant to prevent. The slew misses are on nets that the global
route repaired with 15% margin and that the extracted wires took past the
limit. The route stage's repair covers both, as its own view showed.

Room for the ECO
----------------

On this layout the bank port arbiters have room on every count that the
ECO touches. ``scripts/report_arbiters.tcl`` gives the paths through their
cells, and ``scripts/ir_map.py`` the drop by unit from the sign-off
command's voltage table (``runs/signoff_3/ir_vdd.png``, scale 0 to 3%)::

    setup at SS through the arbiters: +544.6 ps (g_bank[1] held_reg to the macro's addr_in[2])
    hold at FF through the arbiters:  +31.2 ps (g_bank[4] to the macro's we_in)
    VDD drop, arbiter cells:   5.50 mV, 0.79%
    VDD drop, bank units:      4.82 to 6.44 mV, 0.69% to 0.92%
    VDD drop, worst:          19.55 mV, 2.79%, at the bitmap register file

Hold at TT, which signoff_2 passed by only 2.9 ps, passes here with the
20 ps margin of the global-route repair.

What was not done
-----------------

- The route stage's repair was not completed, and the run was not made with
  ``--record``, so ``runs/signoff.csv`` still holds signoff_2's figures and
  the record check fails on the larger cell area. ``make signoff`` was not
  run as a whole; the project's own checks ran one by one on the same
  layout (scan shift, four-state and floorplan pass, targets as above). The hold, setup
  and slew figures of the repair are on its own view only.
- ``make views`` was not run on this layout.
- The layout holds the RTL of 41abc1d, not the fix of 165c423.
