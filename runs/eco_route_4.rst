eco_route_4: hold repair of every endpoint after the ECO's route
=================================================================

In release_7 the ECO revision failed hold at FF by 1.5 ps in both modes on
``scan_in[3]`` to ``g_bank[3].u_bank.buffer_data[140]_reg/SI``, a base path
with +0.03 ps on the base layout. The ECO stage reroutes nets beside it, and
its repair on extracted wires looked only at the ECO's own nets.

Change
------

After the first extraction, ``flow/eco.tcl`` now lists every endpoint of
the design under the repair's hold margin (10 ps) at either corner, with the
test inputs free and in the functional view. The nets into those endpoints
and the cells on them join the ECO's nets in the scope of the repair, with
everything else dont_touch as before, and no clock cell or macro touched.
The repair then routes and extracts again, and the stage prints the
design's hold before and after. Setup is repaired only when the ECO's own
paths fail setup, since the wider scope holds base flops and drivers that
sizing would change.

Endpoints are taken below the margin rather than below zero because the
flow's session and sign-off pick different reference registers for the
input delays. On release_7's ECO layout this session read -0.01 ps on the
failing path, sign-off -1.45 ps.

Run
---

``make eco-route`` and then the final stage with ``THREADS=4
ROUTE_THREADS=4``, in a clone of dbc2b37 with this change, on a copy of
release_7's build folder. The base route's input hash holds the router's
thread count (14 in release_7), so make was given ``-o
build/csch/6_final.odb`` to keep the copied base layout.

The stage found 22 endpoints under 10 ps, 9 of them failing. Besides
``scan_in[3]`` they were 18 ``SE`` pins of ``g_bank[0].u_bank.buffer_data``
flops from ``scan_en``, which only the view with free test inputs times,
and three functional paths between +6.3 and +9.8 ps::

    design hold on extracted wires: 4.8 ps slow, -0.0 ps fast, test inputs free 4.8 ps slow, -3.6 ps fast
    design on extracted wires: 22 endpoints under the hold margin, 9 failing
    [INFO RSZ-0032] Inserted 6 hold buffers.
    repair left 24 nets to route
    design hold after repair: 21.2 ps slow, 10.0 ps fast, test inputs free 21.2 ps slow, 10.0 ps fast
    design after repair: 1 endpoints under the hold margin, 0 failing

The second router call visited every tile again and took 35 min at four
threads. The session was then killed by the kernel for memory (26 GB, with
other jobs on the machine) while it placed fill, so ``6_eco.rpt`` and
``6_2_route.odb`` were not written. Fill was placed on the saved
``6_2_1_droute.odb`` in a separate session, which wrote ``6_2_route.odb``.
The six new cells are three HB4xp67 and three BUFx2, so the ECO adds 166
cells and moves none, against the limit of 400.

Sign-off timing
---------------

``signoff run signoff/csch_eco.toml --only timing`` on the final database
passed parasitics, electrical, corners, exceptions, clocks, constrained and
sdc. Slack passed every item but one, which asks for the pending row of the
old miss to be removed::

    fail pending/hold/*/FF: nothing fails under the pending row csch_eco:slack:hold/*/FF: remove the row
    figures: period_ns=1.205 setup_slack_ns=0.004646 hold_slack_ns=0.009287 ...

The row is removed, and ``--only slack`` then passed all 36 items. The failing path now runs through ``hold16633``
(HB4xp67, 65 ps at FF) after the port buffer, and sign-off's worst hold is
on ``rxbuf_depth[13]`` to ``u_overcommit.depth[13]_reg``.

.. list-table::
   :header-rows: 1

   * - Hold (sign-off)
     - release_7
     - eco_route_4
   * - ``scan_in[3]`` to ``buffer_data[140]_reg/SI``, func FF / SS
     - -1.45 / +4.1 ps
     - +58.6 / +136.1 ps
   * - ``scan_in[3]`` to ``buffer_data[140]_reg/SI``, shift FF / SS
     - -1.45 / +4.1 ps
     - +58.6 / +136.1 ps
   * - Worst endpoint, both modes, FF / SS
     - -1.45 / +4.1 ps
     - +9.3 / +20.5 ps
   * - Setup WNS
     - +4.6 ps
     - +4.6 ps
   * - Cells after the final stage
     - 61,538
     - 61,544

The other sign-off checks of the ECO revision (equivalence, frozen layout,
routing, DRC, the goal on added cells) and the project's own checks were
not run on this layout.
