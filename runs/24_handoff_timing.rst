Hand-off timing and sign-off
============================

Release 1.3's hand-off models gave the grade's ``clk`` a minimum period of
916.7 ps and ``axi_clk`` one of 1,681.5 ps, where sign-off times the worst
path inside ``clk`` at +3.0 ps at 888 ps (885.0 ps with the uncertainty
counted) and the worst path inside ``axi_clk`` at +142.4 ps at 1,776 ps
(1,633.6 ps). Two separate causes account for both differences. The
``axi_clk`` figure comes from the router's extraction, and the ``clk``
figure from the router's timing of gates whose inputs share a net.

Every session below ran at SS on one corner, with the grade's functional
constraints read after the built tree, and with sign-off's SS SPEF of the
layout unless a row says otherwise. The sign-off timer's sessions read the
final DEF, the router's sessions the final database of the same layout.

The ``clk`` path
----------------

The grade's worst ``clk`` path in the router's timer ends at
``u_jet_search.g_list[0].half_cell[3][3]`` and reads -20.2 ps, where sign-off's
timer reads +3.2 ps on the same path. The two readings agree on every arc
within 0.5 ps but two, and both of those are gates with two inputs on one
net:

============================= ============ ============ ==========================
Arc                           Router       Sign-off     Inputs on one net
============================= ============ ============ ==========================
``_36529_`` A2 to Y rising    80.0 ps      60.8 ps      A2 and A3 (``_15452_``)
(AO332x1_ASAP7_75t_L)
``_36414_`` rising            40.0 ps      36.3 ps      A1 and B1 (``_15345_``)
(OA331x1_ASAP7_75t_SL)
============================= ============ ============ ==========================

The arc was traced item by item with ``report_dcalc`` in both timers:

- Library cell and table. Both bind AO332x1_ASAP7_75t_L from the LVT SS
  library and the same conditional tables of A2 to Y (table values 57.5,
  57.4 and 54.4 ps in the router, 57.5, 57.4 and 54.4 ps in sign-off's timer).
- Input slew 210.8 ps in the router and 210.9 ps in sign-off's timer, from
  the AND4x1 that drives 29 loads.
- Effective load 0.597 fF and 0.596 fF, from the same pi model.
- Derate 1.05 late in both, from the constraints.
- Delay calculation. The router adds a term for inputs that switch
  together, 18.4 ps of delay and 0.9 ps of slew on this arc, because A2 and
  A3 carry one signal. Sign-off's timer times each arc alone. 57.5 ps plus 18.4 ps,
  derated, gives the router's 80.0 ps.

With the router's setting that times each input alone (named in
``tools/README.rst``), the router reads 60.8 ps on the arc, +3.1 ps on the path and a ``clk``
minimum period of 885.0 ps, equal to sign-off's.

The ``axi_clk`` path
--------------------

The path behind the ``axi_clk`` minimum period runs from
``u_axi_regs.read_word[0]`` through the read decode and ECO 1's read mux
to ``s_axi_rdata[1]``, 14 stages with nets of up to 21 loads. In the
router's timer on the grade's layout, the path reads +95.4 ps with the
router's own extraction and +142.6 ps with sign-off's. Sign-off's timer reads +142.4 ps. No single arc
explains the 47 ps. On release 1.2's layout, whose read path the grade did
not swap, every stage is 1.3 to 7.3 ps slower with the router's wires (7.3 ps on the NOR2x1 ``_33294_``, 5.4 ps on ``eco_gate_19``), and the
14 stages add to 47.8 ps, while the reconvergence credit (25.3 ps) and the
setup time (29.7 ps) agree. The router's extraction carries 9.4% more wire
capacitance than sign-off's (run "Flow and sign-off timing of release
1.1"), and high-fanout nets feel it most. Joint inputs play no part on
this path: the router reads +142.6 ps with them on and off.

Readings
--------

============================================== ============ ============ ============
Session                                        Jet path     ``clk`` min  ``axi_clk``
                                                                         min
============================================== ============ ============ ============
Router, own extraction, joint inputs on        -28.7 ps     916.7 ps     1,680.6 ps
Router, sign-off's SPEF, joint inputs on       -20.2 ps     908.2 ps     1,633.5 ps
Router, sign-off's SPEF, joint inputs off      +3.1 ps      885.0 ps     1,633.5 ps
Sign-off's timer, sign-off's SPEF              +3.2 ps      885.0 ps     1,633.6 ps
============================================== ============ ============ ============

The jet path ends at ``u_jet_search.g_list[0].half_cell[3][3]`` and the
minimum periods count the uncertainty. The first row is the setting in
which release 1.3 wrote its views: its models give 916.7 ps and 1,681.5 ps.

Release 1.1
-----------

The router, with sign-off's SPEF on release 1.1's layout, gives ``clk`` a
minimum period of 904.3 ps with joint inputs on and off, and sign-off
gives 941 - 36.8 = 904.2 ps. The layout has 5,734 cells with two inputs on
one net, but none of them lies on the paths that bind inside either clock
(the association sums and the AXI read decode). The jet-search comparators,
where synthesis ties such pairs, held +37 ps and more at 941 ps. At 888 ps
they bind, so the grade shows the term and release 1.1 does not. Release
1.1's register paths therefore read alike in both timers once the SPEF is
the same, as the correlation run found, and its port paths differed only by
the reference register's clock spread.

Layout stages
-------------

Both differences are pessimistic in the router, so neither can have hidden
a miss from sign-off. The flow's stages run in the router with its own
extraction and joint inputs on, so they repaired against slower wires and
slower shared-net gates than sign-off sees. ECO 1's repair rounds read
sign-off's SPEF in the router with joint inputs on. They read the threshold
path at -163.3 ps before repair, against sign-off's -162.7 ps, so the repair
target did not move. Their area recovery stopped where the router read its
margin, and cells on paths with a shared-net pair kept a larger size than
sign-off needed. The grade's swap rounds ran in sign-off's timer and are
not affected.

Fix
---

The hand-off takes sign-off's own SPEF of each part's final DEF, and the
router writes the models from it with each gate input timed alone, in a
hook that only the hand-off sessions read (``tools/README.rst``). No layout stage
reads either, so the layouts do not change. The read-back, model agreement
and minimum-period checks in the run "Release 1.3.1" hold the new views to
sign-off's figures.

Not done
--------

The router's term for joint inputs was not compared with a circuit
simulation, so this run does not say which reading is closer to silicon.
Sign-off's reading is the one the block is signed off with.
