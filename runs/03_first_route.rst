First route
===========

The placed design went through the clock trees, repair at both corners,
global and detailed routing, fill and the GDS merge (``make gds``, 8
threads, about 6 minutes), and the layout and timing groups of sign-off were
run on it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS at FF
     - Cells
     - Hold buffers
   * - place
     - +52.0 ps
     -
     - 29,492
     -
   * - cts
     - +8.6 ps
     - +7.8 ps (-40.0 before repair)
     - 31,829
     - 1,586
   * - route_global
     - +21.9 ps
     - +3.8 ps
     - 32,761
     - 927
   * - route_detail
     - +26.1 ps
     - -2.4 ps, +3.7 ps after repair
     - 32,995
     - 234

The first detailed route left 682 violations, all on M4 at the pin edges of
the 128x64 jet-map memories. Their pins sit 24 nm from the memory's own
supply bars, and a via dropped where an M5 track crosses a pin broke the
spacing rule. The macro placement now shifts each of these memories so that
its pins sit midway between M5 tracks, and the next route had no violation.

The memories' clock pins were taken off the tree and hung on taps of the
ungated core tree, aimed 60 ps ahead of the registers at SS. They came 41 ps
ahead (28 ps at TT, 20 ps at FF), because few ungated tree nets pass near the
memories, and hold into the memories still passed at +15.8 ps after repair.

Sign-off on this layout (layout and timing groups only):

::

    slack       setup +36.3 ps (func, SS), hold +10.6 ps (FF)
    clocks      skew 22.8 ps, port skew 8.0 ps, clock slew 24.7 ps
    routing     0 violations
    electrical  FAIL port_buffers: 14 ports reach logic with no buffer

The 14 ports without a buffer were the reset pins, ``lane*_last``,
``lane*_ready``, ``rec_ready`` and ``rec_valid`` among them. Detailed
placement now buffers every data port before its repair (record "Port
buffers").
