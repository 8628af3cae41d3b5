repair_1: timing repair on the routed database, in a session of its own
=======================================================================

signoff_1 left setup at -38.9 ps, three slew misses and 1.8 ps of hold
margin at FF. This run tried the obvious stage for them: read the routed
database of signoff_1, take out the fill, extract, repair on the extracted
wires, legalise, route the changed nets globally and then in detail, and
fill again. It ran from a scratch folder at 5 threads, beside the main
build's clock tree and global route of signoff_2. The script is not
committed, since the stage did not work out.

The repair itself did what it should::

    worst slack max -38.9
    [INFO RSZ-0034] Found 11 slew violations.
    [INFO RSZ-0038] Inserted 17 buffers in 9 nets.
    [INFO RSZ-0051] Resized 9 instances: 4 up, 0 up match, 0 down, 5 VT
        final |  0 |  9 |  0 |  0 |  1 |  +0.0% |  11.235 | ...
    [INFO RSZ-0032] Inserted 72 hold buffers.

Setup went from -38.9 ps to +11.2 ps with 9 resized cells and one pin swap,
the slew repair (10% margin) buffered 9 nets, and 72 hold buffers brought
the worst hold from -3.3 ps to +10.1 ps in the flow's two-corner view.
Legalisation moved no cell by more than 3.8 um. Those figures rest on the
extracted wires for unchanged nets and on wire-load estimates for new ones
(EST-0027), so they are estimates until the changed nets are routed.

The detailed router then routed the whole design again, not only the
changed nets. A new session has no router state, so it read every guide,
ran pin access for 9 minutes and assigned tracks to 284,147 vertical wires,
as many as a route from scratch::

    [INFO DRT-0157] Number of guides:     625489
    [INFO DRT-0184] Done with 284147 vertical wires in 9 frboxes and 208143 horizontal wires in 6 frboxes.
        Completing 20% with 0 violations.
        elapsed time = 00:21:27, memory = 22651.31 (MB).

It was stopped there, at 22.7 GB and growing, to leave memory for the main
build's detailed route. A repair stage after the route stage would cost a
second full route, about two hours. The repair therefore belongs in the
route stage itself, after the router and before fill, in the router's own
session. Whether the router's second call there routes only the changed
nets has not been measured yet.
