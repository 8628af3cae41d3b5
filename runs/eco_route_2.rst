eco_route_2: the ECO's detailed route converges once the clock rule is off
==========================================================================

eco_route_1 left the ECO stage with 2,078 to 3,272 router markers after the
first iteration, 444 of them M1 spacing markers that did not move with the
set of nets taken up, and later iterations that cost as much as the base
revision's. These runs found the cause, fixed it in ``flow/eco.tcl`` and in
the route stage's repair, and then ran the ECO stage through the router, the
extraction, fill and the report. As in eco_route_1 the start is signoff_2's
routed database before fill with a patched netlist synthesised from the ECO
RTL, in scratch folders, since the closure layout was not routed yet.

Cause
-----

The DEF of the start database and of the database after the first
iteration of variant C were written and compared net by net. 1,012 nets differed. 571 of
them were the nets that the stage had taken up. The other 441 were every
clock net that carries the tree's non-default rule (``CTS_NDR_*``, double
spacing on M1 and M2), and they differed only in a lost ``TAPER`` flag::

   base      NEW M1 TAPER ( 42057 72585 ) VIA12
   after     NEW M1 ( 42057 72585 ) VIA12

The router reads the routed clock wires back without their tapers and then
holds every pin via of a clock net to the rule's double spacing. The marker
at (42.03, 72.60) um, for example, lies between such a V1 landing and the
VDD rail, 18 nm apart against the rule's 36 nm. Every marker of that run had a source among these two groups
of nets:

.. list-table::
   :header-rows: 1

   * - Markers after the first iteration (variant C)
     - Within 12 um of an ECO site
     - Elsewhere
   * - on a net that the stage took up
     - 921
     - 1,143
   * - on a clock net that lost its tapers
     - 215
     - 993

The 262 M1 markers between a clock net and a rail, and most of the rest on
M1, were of the second kind. The route stage's second router call, after
its repair, reads the routed database back in the same way. signoff_3's had
213 markers at 30% of its first iteration, which were not read by kind.

Fix
---

Before the router runs on a routed database, the ECO stage and the route
stage's repair now take the rule off every net (``setNonDefaultRule NULL``,
441 clock nets). Their wires keep the spacing that the first route gave
them. The router may still reroute a piece of a clock net under the default
rule if a marker calls for it.

Runs
----

A is the committed stage (242 nets without wires) with the rule taken off,
stopped after two iterations. B is the whole committed stage. C ran the
stage with the router left out, to run its later steps (extraction, the
timing check, fill, report and database) once on their own.

.. list-table::
   :header-rows: 1

   * - Run
     - Threads
     - Iteration
     - Markers
     - Time
   * - eco_route_1 A (rule on)
     - 4
     - 0
     - 2,078 (444 on M1)
     - 1 h 19 min
   * - A
     - 8
     - 0 / 1
     - 957 (none on M1) / 80
     - 17 min 28 s / 17 min 06 s
   * - B
     - 10
     - 0 / 1 / 2 / 3
     - 957 / 80 / 38 / 0
     - 17 min 21 s / 15 min 47 s / 35 s / 26 s

B's router took 34 min 11 s in all with pin access, peak 24.8 GB, 475,024
um of wire. The first two iterations cost about half of the base route's
because each visits every tile, and the third and fourth only the tiles
with markers.

B then stopped in its own repair. The stage read the worst slack on the
ECO's nets with the test inputs free for both checks, and setup then read
shift paths at -73.2 ps. That started the setup repair, whose buffering
stopped on a global route that reached 1 of 35 loads::

   ECO nets on extracted wires: setup -73.2 ps, hold 20.4 ps
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place7961/Y'
   and net 'net7960' at grid (70965, 101175): found route to 1 pins, expected 35

A separate timing session on B's extracted database (functional
constraints, both corners) gave:

.. code-block:: text

   FUNC setup 8.2 ps   hold SS 8.5 ps   hold FF -4.7 ps
   worst setup: g_bank[2].u_bank.queue_head[0]_reg -> g_bank[2].u_bank.rel_amount[1]_reg

The hold miss at FF is signoff_2's own (-4.6 ps on its four endpoints),
which the closure run fixes in the base revision. The stage now reads setup
in the functional view and hold with the test inputs free, and its setup
repair sizes and swaps threshold voltage only (``-skip_buffering
-skip_gate_cloning``).

C ran the later steps on the same edits: no repair, 457,227 fillers, and
the report::

   cells_added      160
   cells_removed    40
   cells_resized    0
   cells_moved      0
   nets_rerouted    242
   added_and_moved  160 of 400

Each new flop hangs on a clock leaf of its own bank, for example
``clknet_leaf_4_clk_core_regs`` in bank 1, and joins chain 1 between
``modify_grant_reg`` and ``modify_from_buffer[0]_reg``.

Not run
-------

No run took the fixed stage through all its steps in one go: B stopped in
the repair that the fix removes, and C left the router out. The final
stage, the views and the ECO revision's sign-off have not run on any ECO
layout yet.
