grt_hold_1: hold margin on input-port paths at global route
============================================================

In release_7 the base layout passed hold at FF by +0.03 ps on one endpoint,
``scan_in[3]`` to ``g_bank[3].u_bank.buffer_data[140]_reg/SI``, in both
modes. At the global route the same path read +21.0 ps, just over the 20 ps
margin of the hold repair there, so it got no buffer. The ECO stage then
took it to -1.5 ps (run record eco_route_4).

Cause
-----

We timed the path at FF on release_7's ``6_1_grt.odb`` as ``flow/grt.tcl``
does (routed estimate, ``constraints/func.sdc`` read with the tree built)
and on ``6_final.odb`` with the final stage's SPEF. The SDC takes the input
delay from the register nearest the mean clock arrival, and it picks that
register again on each read.

.. list-table::
   :header-rows: 1

   * - Part of the path (FF)
     - Routed estimate
     - Extracted
     - Change
   * - Reference register clock arrival
     - 226.2 ps (``u_sched.deficit[0][8]_reg``)
     - 204.5 ps (``u_pacer.u_grant_port.second_data[24]_reg``)
     - -21.7 ps
   * - Data delay, port to SI
     - 47.0 ps
     - 32.9 ps
     - -14.1 ps
   * - Capture clock arrival
     - 240.6 ps
     - 222.7 ps
     - -17.9 ps
   * - Library hold time
     - 3.7 ps
     - 6.6 ps
     - +2.9 ps
   * - Slack
     - +21.0 ps
     - +0.2 ps
     - -20.8 ps

Both clock arrivals fall by about 20 ps on the extracted wires, and the
reference falls 3.8 ps more than the capture clock. Most of the loss is in
the data. The path is the port, the port buffer ``input10308`` (BUFx2) and
one wire to the flop. The estimate gave that wire 14.0 fF and 20.1 ps, the
extraction 7.4 fF and 7.9 ps, and the sharper slew at SI (33 ps against
73 ps) raised the flop's hold time by 2.9 ps. Sign-off picked yet another
reference register (``grant_data[48]_reg``) and read +0.03 ps.

Over every input-port endpoint, scan_en and scan_mode aside, the loss from
the estimate to the extracted wires was up to 23.0 ps at FF
(``scan_in[4]``) and 27.2 ps at SS, with a median of 1.7 ps at FF. The
20 ps margin came from 16 ps seen on all paths. An input path has no
launching flop whose clock-to-output delay dilutes the error of its wire,
so a long wire from a port buffer loses more.

Change
------

``flow/grt.tcl`` gives input ports 10 ps more hold margin during the hold
repair, so that such paths keep 30 ps on the estimate, 7 ps above the worst
loss seen. The committed SDC is unchanged. The repair session sets a
minimum input delay of -10 ps on each input port against the reference that
the SDC chose for its clock, and sets it back to 0 after the repair, so
every later report and stage reads the SDC as committed. scan_en and
scan_mode are left out: every sign-off mode holds them constant, and their
paths reach every scan flop. On release_7's repaired estimate 8 input endpoints
lay between 20 and 30 ps at FF. Over all endpoints there were 2,909, so a
margin of 30 ps for every path would have put about 2,900 more endpoints
under repair, on top of the 4,552 that the 20 ps margin took.

Run
---

The global-route stage only (``make grt THREADS=4``), in a clone of
dbc2b37 with this change, on a copy of release_7's build folder, so make
redid no earlier stage. Detailed routing of the base was not run.

.. list-table::
   :header-rows: 1

   * - Figure (routed estimate)
     - grt_hold_1
     - release_7
   * - Endpoints under the hold margin before the repair
     - 4,561
     - 4,552
   * - Hold buffers
     - 4,399
     - 4,390
   * - Cells after the stage
     - 61,427
     - 61,418
   * - ``scan_in[3]`` to ``buffer_data[140]_reg/SI``, FF / SS
     - +65.5 / +127.5 ps
     - +21.0 / +28.3 ps
   * - Worst input-port hold, scan_en and scan_mode aside, FF / SS
     - +30.1 / +54.3 ps (``rxbuf_depth[23]``)
     - +19.9 / +28.3 ps
   * - Setup WNS at SS, hold at SS / FF (stage summary)
     - +14.4 ps, +21.9 / +18.8 ps
     - +14.4 ps, +21.9 / +18.8 ps

The repair put one HB4xp67 (44 ps at FF) between ``scan_in[3]`` and its
port buffer::

    7.53  233.71 v scan_in[3] (in)
   44.32  278.03 v hold12464/Y (HB4xp67_ASAP7_75t_R)
   20.50  298.53 v input10308/Y (BUFx2_ASAP7_75t_L)
   19.35  317.89 v g_bank[3].u_bank.buffer_data[140]_reg/SI (SDFHx1_ASAP7_75t_L)
            65.51   slack (MET)

With the worst loss seen (23 ps), the path should keep about 40 ps on the
extracted wires. That is an estimate, since the base was not routed again.
The stage's summary figures are those of release_7, because its worst hold
endpoints are not input paths.
