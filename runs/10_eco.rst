Routed ECO
==========

The back end now has an ``eco`` stage between ``route_detail`` and
``finish`` (``make eco``). It opens the routed database, extracts its wires
and reads the result for SS and FF separately, then reports setup at SS and
hold at FF with the flow's constraints. When nothing fails, it copies the
routed database through unchanged. Otherwise it repairs setup with the
flow's 10 ps margin and hold with the routed 3 ps margin, puts a delay
buffer in front of any hold endpoint that repair leaves, legalizes only the
new, resized and moved cells, removes the wires of every net whose pins
changed, and routes those nets again. A route with any marker fails the
stage, and so does slack that is still negative after two rounds, or a
round that changes nothing. The stage is hash-stamped like the others, and
``finish`` opens its checkpoint.

You can time the stage on the SPEF files of a sign-off run instead
(``FLOW_ECO_SPEF=DIR`` with ``SS.spef`` and ``FF.spef``). Any warning while
reading them, or a loaded net that they leave without parasitics, fails the
stage, so a SPEF of another layout is never used. ``FLOW_ECO_SDC`` replaces
the constraints in this stage alone and serves only to try it.

Runs on the last routed layout
------------------------------

Every run below used the routed database of the run "Whole sign-off", with
``make eco THREADS=4 FLOW_THREADS=4``. Its earlier checkpoints are older
than their stamps in that build, so ``-o build/place/route_detail.odb``
kept make from rebuilding the layout underneath.

As built, the stage passed the database through in 13 s (50 s while the
machine carried a load of 15). The checkpoint was byte-identical to the
routed one, and a second ``make eco`` ran nothing.

::

    flow: eco_routed setup WNS 25.5 ps, TNS 0.0 ps at SS, hold WNS 6.6 ps, TNS 0.0 ps at FF
    flow: no path fails at SS or FF, route_detail.odb passes unchanged as build/place/eco.odb

Timed on the sign-off run's SPEF, the same database read +26.2 ps setup and
+6.6 ps hold in 11 s. The flow's figure for setup stays 13 ps below sign-off's
(+38.7 ps), so the stage repairs before sign-off would fail.

To force a repair, a scratch SDC in the build folder sourced the flow's
constraints and raised the setup uncertainty of ``clk`` by 35 ps and both
hold uncertainties by 8 ps. It eased the output budget of ``lane?_ready`` by
35 ps, because their path from ``lane?_last`` is port to port and no cell
change reaches it.

.. list-table::
   :header-rows: 1

   * - Forced constraints
     - Routed
     - After the ECO
   * - Setup WNS at SS
     - -2.2 ps (2 endpoints, 7 within the margin)
     - +10.4 ps
   * - Hold WNS at FF
     - -1.4 ps (1 endpoint, 18 within the margin)
     - +3.1 ps
   * - Cells
     - 33,299
     - 33,320 (21 hold buffers, 11 resized)
   * - Nets routed again
     -
     - 88
   * - Routing violations
     - 0
     - 0

::

    flow: round 1 placed 32 new, resized or moved cells, 0 of them delay buffers
    flow: round 1 touched 88 nets, 46 of them lose their wires
    flow: round 1 leaves 0 routing violations and 0 antenna violations
    flow: 1 rounds, 33320 cells (+21), 11 resized, setup 10.4 ps at SS, hold 3.1 ps at FF

The stage took 22 s. The other 42 nets had no wires to remove: 21 were the
hold buffers' new nets, and repair had already removed the wires of the
rest. Nine of the 11 resized cells changed only their threshold flavour,
whose pins are the same, so their nets were routed again without need.

The tool layer's options keep routed cells in place during setup repair and
pad only the endpoints that miss hold. Without them, the same run placed
957 cells, added 845 hold buffers and routed 1,925 nets again, for +3.4 ps
of hold.

``make final`` on the repaired database, with the flow's own constraints,
gave +25.5 ps setup and +11.1 ps hold. Sign-off's slack, routing and
placement checks passed on that layout, at +48.3 ps setup and +10.5 ps hold
against +38.7 ps and +7.7 ps before the ECO:

::

    PASS  placement    4 of 4 items passed
    PASS  slack        36 of 36 items passed
    PASS  routing      5 of 5 items passed
    figures: setup_slack_ns=0.048278 hold_slack_ns=0.01047 cell_area_um2=5578.7

A second run of sign-off on the same layout passed ``equiv`` (6 of 6),
``electrical`` (13 of 13), ``parasitics`` (3 of 3) and ``clocks`` (16 of 16).

Failures seen
-------------

The stage failed on each bad input that was tried:

- Without the eased output budget, the port-to-port path stayed at -4.2 ps
  after the first round. The second round changed nothing, so the stage
  failed and make deleted ``eco.odb``.
- The SPEF of the repaired layout, read against the routed database, gave
  warnings for the new nets and failed the stage.
- A SPEF without 50 of its nets failed the stage on 50 loaded drivers that
  had no parasitics.

With hold repair left out in a scratch copy of the script, the delay buffer
step padded the one failing endpoint (``u_axi_regs.g_cut_pt[0].entry[3]``,
scan input) from -1.4 ps to +1.6 ps, and the route was clean.

What is unchecked
-----------------

The router never stopped on a pin without access, so the retry that removes
the wires of the nets it names has not run. The kit's LEF has no antenna
rules, so the antenna repair after the ECO route has not run either. The
stage times both modes through the flow's constraints, which leave
``scan_en`` free; only sign-off times the functional and shift constraints
apart.
