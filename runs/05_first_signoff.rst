First routed layout and full sign-off
=====================================

The design of commit ``9e00177`` was taken through the clock tree, global and
detailed routing, fill and the stream, and the whole sign-off ran on it
(``make signoff``, scripts and configuration of commits ``d51160a`` and
``2410d8e``). The sign-off figures are in ``runs/signoff.csv``.

Routing
-------

Global routing first left two gcell edges in the reserve over grid bank 5
(``04_clock_tree.rst``). A VSS strap on M9 runs along that bank's pin edge,
and the SRAM grid drops a via stack from M4 to M9 at every crossing of a
macro supply pin with an M9 strap, one each 0.384 um. Those stacks block
the M6 tracks that the signals take to the pins. A wider M8 strap pitch would
not help, since the M8 straps touch no signal layer. Thinning every stack
over the SRAMs to one in four cleared that spot, moved an overflow into the
adders at the centre, and raised the SRAMs' worst static drop in the
sign-off's model from 126 to 194 mV. The kept fix thins only the columns
within 5.4 um of each SRAM's pin edge: no overflow, and a worst SRAM drop of
129 mV.

======================================  ===========  ===========  ===========  ======
Stage                                   SS setup     SS hold      FF hold      Cells
======================================  ===========  ===========  ===========  ======
after the clock tree                    +1.3 (0)     +12.5        +5.0         58,010
global route, repaired                  +10.5 (0)    +9.5         +5.2         58,281
detailed route                          +8.5         -            -5.2         -
after the repair on the routed layout   +8.5 (0)     +12.5        +4.2         58,301
sign-off, all modes and corners         +6.6         +2.3         +2.3         58,301
======================================  ===========  ===========  ===========  ======

Setup is WNS (TNS) in ps. Global routing ends with no overflow, peak usage
57.5% on M6 and 54.1% on M4, and 46.6% (M4) in the centre of the core.
Detailed routing leaves no router violation. The first repair on the routed
layout aimed 2 ps above the hold limit, and sign-off then read -0.2 ps of
hold at two SRAM chip enables at FF; aiming 4 ps above it passed.

Sign-off
--------

The second full run (the first was on a grid with every SRAM column
thinned) gives SIGNOFF FAIL with 24 checks passing, among them bench,
coverage (99.7% of lines, 98.2% of branches), mutants (28 of 30 and 19 of 20),
gate simulation, equivalence, rtl, crossings, placement, macros, grid,
routing, power, lvs, slack, clocks, sdc, constrained and exceptions::

    SIGNOFF FAIL sge (not signed off): 24 passed; failed: structure, ir, drc, electrical

==========================  =========================  ==================================
Check                       Figure                     Cause
==========================  =========================  ==================================
structure                   4 constant outputs,        AXI4-Lite responses are always
                            51 unread inputs           OKAY and the ignored input bits;
                                                       listed under [[allow]] since, and
                                                       the check passes alone
electrical:port_buffers     84 ports                   the flow inserts no port buffers
ir:drop/VDD                 17.96% (126 mV), max 3%    the rails reach the M9 straps
ir:drop/VSS                 22.26% (156 mV)            only through stacked vias, with no
                                                       strap on M3 to M8 over the rows
drc:rule/M7.W.2             2,464 markers              1.2 um M7 pads in the rails' stacks
drc:rule/V6.S.1-2-3         39,675 markers             V6 cuts of the same stacks too close
==========================  =========================  ==================================

The VSS figure is from a rerun of ``ir`` alone after a column of bumps was
added west of x = 58 um; the full run read 29.5% without it. Power at the
workload is 77.1 mW at TT. The DRC figures cover 75 of 374 windows of 10 um.

The IR drop and both DRC rules come from one cause: the core grid joins the
M2 rails to 1.2 um M9 straps by stacked vias alone, because the plan allows
no supply strap on M3 to M7 and M8 straps over the rows would block those
stacks. The grid needs a redesign (narrower stacks at a cut pitch the deck
allows, and more of them, or a change of the plan's layer rule), which is
the next work. Each failing item stands in ``signoff/pending`` with its
figure.

Not run: the full sign-off after the ``[[allow]]`` entries were added (only
``--only structure``), and the project's own scripts on the routed netlist
(the scan flush and the four-state check ran on the placed netlist).
