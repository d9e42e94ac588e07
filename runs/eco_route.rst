ECO route step on a routed lane
==============================

The ECO stage's route step (``flow/common/eco.tcl``, ``ECO_STEP=route``) failed as first
committed (run T17). We traced the two faults on a scratch copy of the lane's routed database
(run L9's ``6_1_fill.odb``) and mended them. The input of every try is the same: the hold step
at FF with a margin of 14 ps, there only to force a change, inserted 26 buffers and moved no
other cell (``6_eco.odb``, 26 cells in ``6_eco_cells.txt``). The route step then destroys the
wires of their 52 nets and routes them. The tries ran at 3 and 4 threads beside other runs, so
their times are rough. The top's route step was not tried: no top run has needed it yet.

Try 1: the step as committed in f258125, with a retry added
-----------------------------------------------------------

As committed, the step puts the fill cells back and then routes. The router did pin access for
every cell again (10 min), then worked through the whole lane in each of its first two passes,
about 17 to 20 min each. The counts were 55, 20, 20 and 5 violations. In the fifth pass it
stopped with::

    [ERROR DRT-1231] Pin eq_data\[63\]$_DFFE_PP_/SE does not have access point

That is a scan-enable pin on ``net2767``, a net that the ECO had not touched. The retry, new in
this change, caught the error and read the pin's name from the router's output. It destroyed
that net's wires as well and ran the router again in the same session::

    ECO route: attempt 1 stopped on DRT-1231 at eq_data\[63\]$_DFFE_PP_/SE; net net2767 is routed again

The second run started from 5 violations and ended after 60 passes with 5, and the step failed
on them::

    violation type: Metal Spacing   srcs: net:clknet_0_clk_core net:VDD    M2 (63.202, 42.399)
    violation type: Metal Spacing   srcs: net:clknet_0_clk_half net:VSS    M1 (123.570, 25.893)
    violation type: Metal Spacing   srcs: net:clknet_0_clk_half net:VDD    M2 (120.703, 26.739)
    violation type: Metal Spacing   srcs: net:clknet_0_clk_half net:VSS    M2 (123.574, 25.884)
    violation type: Recheck         srcs: net:net2767                      M2 (124.821, 40.446)

The four spacing misses lie between the clock roots and the rails, at the input pins of
first-level clock buffers (``clkbuf_0_clk_core``, ``clkbuf_3_1_0_clk_half``,
``clkbuf_3_0_0_clk_half``). Those nets carry the tree's non-default rule of double spacing
(``CTS_NDR_0``, ``CTS_NDR_1``). Neither they nor their buffers were part of the ECO.

Try 2: fill cells after routing
-------------------------------

The flow itself places the fill cells after detailed routing. With the step in that order the
first pass was the same, 55 violations with the same five M1 spacing misses. So the fill cells
are not the cause. This try was stopped in its second pass. The order stays, since it is the
flow's own.

Try 3: the clock nets' non-default rule taken off before routing
----------------------------------------------------------------

The step now clears the non-default rule of every net before it routes. The sign-off
command's notes on closing take the rules off the same way (``$net setNonDefaultRule NULL``)
for a global-router fault on clock nets. The result, on 3 threads beside the top's detailed
routing::

    pin access                         about 10 min
    pass 0      36 violations          20 min    (no M1 spacing miss)
    pass 1       1                     21 min
    pass 2       1
    pass 3       0
    ECO route: 0 violations            53 min for the whole session

Try 3 gave no DRT-1231. The retry stays in the step: in try 1 it read the pin, destroyed the
net's wires and ran the router again, and that worked.

What the try changed, from the DEF of the databases before and after the route step (44,701
nets):

- 44,637 nets are the same, character for character.
- The 52 ECO nets and the 5 new ones got wires.
- One signal net next to them (``net1385``) was rerouted over about 1 um.
- Eight clock nets lost their ``NONDEFAULTRULE`` and ``TAPER`` keywords. Their segments and
  vias are the same, so the wires keep the spacing that they were routed with.

Not done: the ECO-routed lane was not extracted, timed or run through the sign-off command.
The stage's setup checks run before the route step, and the sign-off command judges the
stage's output on the top.
