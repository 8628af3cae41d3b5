eco_route_1: the ECO's detailed route on a routed base database
===============================================================

The ECO stage (``flow/eco.tcl``) replaces the eight bank port arbiters of the
routed base revision by the patched module's cells: per arbiter 5 cells are
removed and 20 added, two of them scan flops. These runs took signoff_2's
routed database before fill and a patched netlist synthesised from the ECO
RTL, since the closure layout (signoff_4) was not routed yet. Every start
cell stayed where it was: only the 160 new cells were legalised, by 2.2 um at
most. The runs were made in scratch folders and stopped before extraction.

The router in a new session first computes pin access for the whole design
(9 minutes), then its first iteration visits every tile, keeps the wires of
nets that it was not asked to route, and routes the nets without wires.
Each later iteration visits every tile again.

.. list-table::
   :header-rows: 1

   * - Run
     - Nets without wires
     - Threads
     - First iteration
     - Markers after it
   * - A: the ECO's changed nets only
     - 242
     - 4
     - 1 h 19 min
     - 2,078
   * - B: A, with the clock wires near the new cells as placement
       blockages and the signal nets crossing a new cell on M1 or M2
       unrouted as well
     - 316
     - 6
     - 1 h 04 min
     - 2,531

Markers after the first iteration, by layer:

.. code-block:: text

   A   Viol/Layer      M1     M2     V2     M3     V3     M4
       Metal Spacing  444    692      0     37      0      4
       Short            0    108      5    196      1     24
       eolKeepOut       0     84      0     84      0     35
       Recheck          0    119      0     87      0     14
   B   Metal Spacing  445    710      0     51      0     10
       Short            0    129      9    243      1     44
       eolKeepOut       0    201      0     84      0     62
       Recheck          2    200      0    119      0     19

In A the second iteration had run 38 minutes, and in B 14 minutes for 20%
of the tiles, when they were stopped. An ECO route of this kind therefore
costs about as much as the base revision's route once the first iteration
leaves markers, and the markers of A and B were not fewer for the wider
rip-up.

The M1 spacing markers (444 and 445) are the same in A and B, so they do not
come from the wires that B took up. The new cells sit in their rows in the
rows' orientations (checked on B's database before the router), and M1
carries no routed wire, so these markers lie between the new cells' pins and
the via landings or pins around them. Where exactly was not read: neither run
wrote its marker file before it was stopped.

The router's own checker (``drt::check_drc``), run on B's database after the
ECO's edits and before the router, found 642 markers over the whole block,
mostly end-of-line keep-out on M2 and M3 (216 and 156), none on M1, and only
64 of them within 12 um of an ECO site. Around bank 0's new cells it found
none. The sign-off routing check, which leaves out the bare checker's false
markers at its tiles' edges, passed signoff_2's final layout, which is the
start database with fill. So the new cells do
not start on top of existing shapes, the M1 markers are made by the router's
own new routes, and the router in a new session also works on markers of
the base layout that its own session had cleared or never saw. Which of the
two dominates is not known yet.

A third variant, C, also takes up the nets of every cell beside a new cell
and every signal wire within 0.3 um of one on M1 to M3 (593 nets without
wires). Its first attempt stopped on the script's own check that no clock
wire crosses a new cell, which the wider box now met, and its second was
stopped by the memory guard when signoff_4's route started. The third ran
the first iteration alone at 14 threads: 31 min 51 s, peak 28.2 GB, and
3,272 markers, more than A or B. The marker file places 1,466 of them within
12 um of an ECO site. By 20 um squares the densest are the four bank channels
between y = 80 and 100 um, where the arbiters sit (120 to 230 markers each),
and one square in the scheduler at (80, 140) um with 211, far from any new
cell. M1 spacing is again 444, of which 105 lie near an ECO site. C is not in
``flow/eco.tcl``, which still holds A.

Still open: why the router in a new session makes the same 444 M1 markers
whatever is taken up, most of them away from the new cells, and whether an
ECO route that converges in one iteration is possible here at all. The fallback is a full
detailed route from the saved guides, which costs as much as the base
revision's route.


eco_route_2 found the cause: the router reads the routed clock nets back
without the tapers of their non-default rule.
