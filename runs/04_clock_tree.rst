Clock tree, post-tree repair and global route
=============================================

The trial placement of ``03_trial_placement.rst`` (commit ``9e00177``) was
taken through the clock tree, the repair after it and global routing with
the scripts of commit ``fd9419e`` (``make cts global-route clock-report``).

Clock tree
----------

The stock tree in RVT buffers needed 2,514 hold buffers and still left FF
hold at -10 ps on the ``cfg_phase`` port register. LVT buffers cut the
insertion, but ``cfg_clk`` then arrived 57 ps after ``clk`` at SS (skew
70.9 ps), because the divider chain stayed slow. Moving the divider chain
(register, inverter, clock buffer, test mux) to SLVT brought the offset of
the two means within 4 ps at every corner. The SRAM clock pins, taken off
before the tree and hung on the register tree after it, first arrived 23 ps
late behind a copy of the nearest leaf buffer, since each pin loads 25 fF;
a BUFx16f leaf buffer each brings them within 12 ps. The tree builder's own
SRAM handling gave 36.5 ps of skew and 1,641 hold buffers.

Moving the divider onto a balanced ``clk`` leaf, as the plan first had it,
fails the clock report at SS, as design-review finding R6 predicted::

    fault: cfg_clk insertion 443.7 ps over 420.0 ps
    fault: skew 230.7 ps over 80.0 ps

Clock report after global route (ps; limits 350, 420 and 80):

======  =====================  =====================  ======  ================
Corner  clk mean / min / max   cfg_clk mean/min/max   skew    offset of means
======  =====================  =====================  ======  ================
SS      238.9 / 227.0 / 253.7  236.2 / 231.3 / 239.1  26.6    -2.7
TT      172.7 / 165.4 / 185.8  168.9 / 163.4 / 171.6  22.4    -3.8
FF      136.2 / 127.9 / 148.1  132.8 / 126.3 / 136.0  21.8    -3.4
======  =====================  =====================  ======  ================

Timing
------

========================  ===========  ===========  ===========  ======  =============
Stage                     SS setup     SS hold      FF hold      Cells   Hold buffers
========================  ===========  ===========  ===========  ======  =============
placement, ideal clocks   +10.4 (0)    -            -            56,310  20
after the tree            +1.3 (0)     +10.0        +5.0         58,007  1,535
global route, unrepaired  -0.9 (-0.9)  +4.4         -9.6 (-466)  58,007  -
global route, repaired    +11.4 (0)    +5.8         +5.2         58,277  270 more
========================  ===========  ===========  ===========  ======  =============

Setup is given as WNS (TNS) in ps. FF setup is +73 to +78 ps at every stage.
Restricting hold repair to the ends that miss took 440 buffers off. Most hold
buffers sit on input-port paths, whose minimum of 0 counts from the mean
arrival with the full 5% derate and no common-path credit.

Global route
------------

With the platform's 25% reserve on every layer, 132 to 160 gcell edges ran
into the reserve, mostly on M2 beside pin clusters, none short of real
tracks. With no reserve on M2 and M3, two edges remain, at (101.5, 23.4) and
(101.5, 25.7) um over grid bank 5, where the SRAM grid's stacked vias from M4
to M9 leave three tracks. Taking the reserve off M5 and M6 as well clears
them but brings the tightest area to 104% of what detailed routing can fill,
so it was not kept. The cause is in the power grid over the SRAMs.

Peak usage in 5 um tiles, wire length over track length:

=====  ======================  ======================
Layer  centre, mean / peak     whole core, mean / peak
=====  ======================  ======================
M2     12.0% / 22.2%           7.5% / 25.5%
M3     17.7% / 35.7%           11.8% / 35.7%
M4     22.5% / 46.2%           14.6% / 52.1%
M5     13.9% / 38.5%           7.2% / 38.5%
M6     17.4% / 37.7%           10.9% / 50.8%
M7     16.1% / 38.6%           8.3% / 38.6%
=====  ======================  ======================

The centre is the middle half of the core in x and y, where the crossbar,
lanes and tree sit.

Not checked: shift mode (a probe with the shift constraints finds two
removal misses from the reset ports to their synchronizers, -83 ps at SS and
-48 ps at FF), equivalence after the tree, and anything after global route.
