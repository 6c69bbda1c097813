Integration notes
=================

The vertexer is a flat hard block that sits between the track finder, which
abuts its west edge, and the trigger output formatter, which is across the
die to the east. This page lists what the top level must provide and what it
can rely on. Port and register behaviour is in the interface description.

Clocks
------

``clk`` (941 ps) and ``axi_clk`` (1882 ps) are timed inside the block as one
synchronous system, with the rising edges of ``axi_clk`` on every second
rising edge of ``clk``. Paths between the two clocks are ordinary one-period
paths, so the top must deliver the two clocks with aligned edges.

.. list-table::
   :header-rows: 1

   * - Requirement on the top
     - Limit
   * - Skew between the arrival at the ``clk`` and ``axi_clk`` pins
     - at most 15 ps, at every corner
   * - Phase of ``axi_clk``
     - rising edge on every second rising ``clk`` edge
   * - Clocks during reset
     - both running

The block's constraints add the 15 ps to the setup and hold uncertainty of
every path between the two clocks. A larger pin skew is not covered by any
view that the block delivers, because the Liberty model does not contain the
block's internal paths.

Port timing
-----------

All budgets count from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget inside the block
     - Outside share
   * - ``lane*_valid``, ``lane*_last``, ``lane*_data``
     - 941 - 376 ps, registered at the boundary
     - 376 ps
   * - ``lane*_ready``
     - 941 - 376 ps
     - 376 ps
   * - ``lane*_last`` to ``lane*_ready``
     - 161 ps, one gate
     - 376 ps in, 376 ps out
   * - ``rec_valid``, ``rec_last``, ``rec_data``
     - 941 - 470 ps, registered
     - 470 ps
   * - ``rec_ready``
     - 443 ps to the output stage's load enable
     - 470 ps
   * - ``s_axi_*``
     - 1882 - 850 ps
     - 850 ps
   * - ``scan_*`` in shift mode
     - 3 ns
     - 2 ns

The finder must not form ``lane*_last`` from ``lane*_ready``, since the block
forms ``lane*_ready`` from ``lane*_last``.

Resets
------

``rst_n`` and ``axi_rst_n`` are asynchronous at the pin, and each passes a
two-stage synchronizer in its own domain. Hold each low for at least three
cycles of its clock with the clock running. A core reset is followed by 128
cycles of memory clear before the lanes are ready.

Routing and power
-----------------

Signals use M2 to M7. A third of the M7 tracks over the whole block is kept
free by routing blockages for the top's buses that cross the block. M8 and
M9 carry the block's power straps, to which the top connects its grid.
