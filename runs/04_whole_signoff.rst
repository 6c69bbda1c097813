Whole sign-off
==============

The layout with port buffers and the renamed scan nets (``make gds``, 8
threads, 4.5 minutes) went through a whole sign-off run in both modes at the
slow, typical and fast corners (``signoff run signoff/vertexer.toml
--record``, 20 minutes).

A first whole run on the layout before the renaming could not read the final
netlist: the scan enable tree and the lockup latch gave a net and a cell the
same name, which a Verilog reader rejects. Equivalence, structure,
crossings, gate simulation, power and IR errored, and the 333 renamed nets
had no parasitics. The stitching script now names those nets apart.

Result of the second run:

::

    PASS  slack        36 of 36 items, setup +38.7 ps, hold +7.7 ps
    PASS  equiv, rtl   compared with scan_en = 0, 5 of 24769 points rest on random cycles
    PASS  gatesim      22 of 22 items
    PASS  drc, lvs     memories as black boxes from their LEF
    PASS  mutants      29 of 30 caught, 20 of 20 in control logic
    FAIL  structure    1 latch and 62 unread inputs not listed
    FAIL  ir           drop/VDD 4.653 % (at most 3), 32.6 mV at u_hist_l0_a
                       drop/VSS 3.4316 % (at most 3), 24 mV at u_hist_l0_b
    SIGNOFF FAIL vertexer (not signed off): 26 passed; failed: structure, ir

The latch is the scan lockup latch between the ``clk`` and ``axi_clk`` flops
of chain 31, and the unread inputs are track word bits 95:76 (d0 and the hit
pattern) on both lanes, AXI address bits 1:0, and data bits 31:16 with their
strobes, which no register uses. All are listed under ``[[allow]]`` with
their reasons, and the structure check then passes.

The IR drop peaks at the histogram column, whose four macros sit in one
stack beside the west logic. The run fed each rail over all its M9 straps,
so feed points at the top's bumps will read higher. The grid has M9 straps
of 0.36 um every 7.2 um per rail and only a ring on M8. The drop is listed
in ``signoff/pending``.

The project's own checks on the final netlist:

::

    scan-sim      40 passed, 0 failed (39 chains of 193 flops, one of 192)
    reset-sim     9 passed, 0 failed
    vt-share      SLVT 7.6% of 33,299 cells, limit 32%
    gated-share   97.1% of 7,719 flops behind 276 clock gates, limit 92%
    clock-report  FAIL: skew across both clocks 35.8 ps at SS, limit 30 ps

The clock report measures the two trees 20 ps apart at SS after routing
(``axi_clk`` mean 256.3 ps, ``clk`` 236.3 ps), although the tree stage left
them 2.9 ps apart on its wire estimate. Sign-off's clock check, which holds
the port registers to 30 ps of their mean, passes.
