First placement
===============

The first full netlist went through the floorplan, pins, macros, power grid,
scan swap, global placement, scan stitching and detailed placement
(``make place``, 8 threads, 27 s).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core, die
     - 162.5 x 116.1 um, 165.8 x 119.3 um, aspect 1.400
   * - Utilization
     - 53.9%, taps, macros and port buffers included
   * - Placed cells
     - 29,242, plus 4,566 taps and end caps and 10 macros
   * - Setup at SS
     - WNS +51.3 ps, TNS 0 (+51.1 ps on global routes)
   * - Congestion
     - no overflow, tightest gcell 95% beside the jet-map pin edge, M7 at 7.7%
   * - Scan
     - 40 chains of 192 or 193 flops, one lockup latch

The worst setup path ran from ``u_assoc.component_vertex[0][1]`` to
``u_assoc.g_sum[1].sum_py[20]``, a chain of ten full adders, limited by
logic rather than wire. The histogram read into the peak scan followed at
+72 ps, of which the memory's derated read takes 240 ps.

The flow's constraint check failed at first on the real flow constraints.
The 276 clock-gate test pins and the two reset synchronizers' first stages
were unconstrained endpoints, because ``scan_en`` and the reset pins had no
input delay. The reset pins now carry a zero delay on their own clock beside
their maximum-delay bound, and ``scan_en`` one in the flow constraints, after
which the check was clean.

Sign-off's constraint rules changed two port budgets from the first draft. In
shift mode the functional ports take the tester's 2,000 ps rather than being
left open, since an open port fails the ``constrained`` check and a false
path from a port without a delay matches nothing. In functional mode the
scan ports take 376 ps, since a zero budget is rejected.

The M8 straps of the plan run parallel to the rails, and the grid generator
drops no via stack through them. M8 therefore carries the sides of a ring in
the core margin, and M9 carries the straps, one of each net every 7.2 um, so
that every macro gets both nets.
