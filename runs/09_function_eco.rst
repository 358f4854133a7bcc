Release 1.2: the saturation flag by a functional ECO
=====================================================

Release 1.2 adds a read-only sticky flag, ``force_saturated``, as bit 5 of
``STATUS`` (interface document, Registers and Saturation flag). It is
added as a functional ECO on the routed database of release 1.1
(``build/flow/capture/7_final``), not by a new layout, and releases 1.0 and
1.1 are still rebuilt from their own RTL byte for byte.

RTL and the base layouts
------------------------

The change touches three files: ``force_finish`` keeps the register
``saturation_seen`` beside the energy sum and counts, ``axil_regs`` reads it
as ``STATUS`` bit 5, and ``sge`` joins them. ``eco/force_saturated.patch``
holds the change from release 1.0's RTL (RTL frozen at ``de4ac3d`` and
unchanged through release 1.1). make copies ``rtl/`` to ``build/base/rtl``
and applies the patch in reverse there, and the base layouts are
synthesized from that copy. The synthesized netlist does not depend on the
folder of its sources: the netlist from ``build/base/rtl`` was compared with
release 1.0's and is the same file, so no later stage of the base runs
again. ``make check-base`` compares the two base layouts with the checksums
in ``eco/base.sha256``:

=====================================  ====================================================================
Layout                                 SHA-256 of the DEF
=====================================  ====================================================================
release 1.0, ``eco/6_final.def``       ``51e0ae506313450f0d2dfd8ff06c69c9db50c41a80d6d8ac5bea95b309c8f3f6``
release 1.1, ``capture/7_final.def``   ``30d92305a417f1eb3898b06f18e0c0f418eda3f90c76c45027cda376929c082a``
=====================================  ====================================================================

The cones, before the run
-------------------------

``make resynth`` synthesizes the delivered RTL with the released script
(54,496 cells, against 54,138 for release 1.0's RTL). The synthesis moves
by a few hundred cells with any change of the text, so the two netlists
cannot be compared gate by gate. ``flow/eco_cones.py`` gives every net of
both netlists a signature of 2,048 random bits over the register, clock gate
and macro outputs and the input ports, which take equal values by name in
both. It then compares every register, clock gate and macro input and every
output port. Only two inputs differ, and one register is new::

    new register u_force_finish.saturation_seen$_SDFFE_PP0P_ (DFFHQNx1_ASAP7_75t_R), clocked from [('port', 'clk')]
    changed input u_axil_regs.s_axil_rdata[5]$_DFF_P_/D: cone of 23 cells, 3 of them new
    changed input u_force_finish.saturation_seen$_SDFFE_PP0P_/D: cone of 13 cells, 2 of them new
    signals of the layout that the cones reuse: 10
    cone cells to copy: 5

The resynthesized cones hold 36 cells. The script also reads the release 1.1
layout's netlist and stops a cone at any net whose signature a layout net
has, since that logic is already built. Only five gates are new: the read
data bit's last three gates (an ``OA332``, an ``OA211`` and an inverter) and
two gates of the flag's next state (an ``AO332`` and an inverter). The
change therefore needed six cells, and the goals of the sign-off were set
from that before the layout run: at most 16 cells added (the six and ten
for the repair of their paths), none moved, and no cell removed beyond
those that the ECO's log names. Random signatures find a difference with
near certainty but prove no equality; the sign-off's ``equiv`` check proves
the ECO's netlist against the new RTL's.

``make test-eco-cones`` shows the search refusing a netlist against itself
("no register changes") and a copy whose gate on ``force_out_valid`` takes
one input twice ("output force_out_valid changes").

The ECO
-------

``flow/function_eco.tcl`` (``make function-eco``) reads the release 1.1
database in the functional, shift and capture modes at SS and FF. It
creates the new register as the scan flop of its synthesized drive and
flavor (``SDFHx1_ASAP7_75t_R``), adds the five gates under their
synthesized names with the prefix ``feco_``, connects the read data bit's
register to its new cone, and sweeps what then drives nothing: two cells of
the old cone, ``_090262_`` (``NAND2x1``) and ``_073517_`` (``OA222x2``).

New cells start at the mean of the cells that they connect, and each input
from the layout is then taken from the nearest net that carries the same
signal, the net itself, an equal net or a buffered copy of either. Two
inputs moved to nearer copies. The register is clocked from the nearest leaf
of the ``clk`` tree whose buffers lead back to the ``clk`` port alone
(``clknet_leaf_63_clk``, driver 3.6 um away), takes its scan enable from the
nearest scan flop, and enters chain 4 ahead of
``u_force_finish.held_charge[10]``. The chains were 849 flops long but chain
7 (850), so the register went to the nearest of the shortest chains, and
chains 4 and 7 now hold 850 flops and the other six 849.

Repair ran with the capture ECO's hook, which moves no cell and keeps a
resize within its footprint. It found no slew, capacitance or fanout
violation and one hold miss, on the new register's scan input, which took
one buffer. Every start cell was locked while the new cells were legalized,
the 23 nets whose pins changed lost their wires and were routed again, and
fill was placed anew. The router and the antenna check left no violation.

=====================  ==========  ==========  ================
Cell                   Master      Place (um)  Role
=====================  ==========  ==========  ================
``saturation_seen``    SDFHx1 R    197.1 64.5  flag register
``feco__066820_``      OA332x1 R   199.2 53.2  read data bit 5
``feco__066821_``      OA211x2 R   201.0 53.2  read data bit 5
``feco__066822_``      INVx1 R     202.8 47.0  read data bit 5
``feco__066630_``      INVx1 R     196.8 65.3  flag next state
``feco__081123_``      AO332x1 R   193.9 77.5  flag next state
``hold8153``           BUFx2 R     197.1 65.3  hold on scan in
=====================  ==========  ==========  ================

Slack on the flow's extraction, before and after, in ps (worst, with the
total negative slack in brackets):

==========  ====================  ====================
Scene       before                after
==========  ====================  ====================
SS func     setup 9.2, hold 13.2  setup 9.2, hold 13.2
FF func     setup 73.6, hold 7.1  setup 73.6, hold 7.1
SS shift    1394.6, 13.2          1394.6, 13.2
FF shift    1671.2, 7.1           1671.2, 7.1
SS capture  1575.1, 13.2          1575.1, 13.2
FF capture  1770.3, 7.1           1770.3, 7.1
==========  ====================  ====================

No total negative slack in any scene. Cells 59,508 before and 59,513 after.

A first run copied both cones whole (36 gates), including a second copy of
the core reset's bypass mux on the synchronizer's register. Its long wire
slowed the core reset's paths by about 50 ps (``part_in_ready`` in the port
comparison, -34.0 to -86.9 ps against the comparison's own budget), although
sign-off passed. The reuse of the layout's nets replaced that run.

Sign-off
--------

``signoff/sge_feco.toml`` signs off the release 1.2 layout in the three
modes with the locked limits. ``files.synth`` is the new RTL's netlist, so
``equiv`` proves the ECO's netlist against it and ``rtl`` against the RTL.
Its ``[frozen]`` table starts from the release 1.1 DEF and keeps pins, pin
order, outline, placement and clock tree, except the new register (a new
sink of the tree) and the two swept cells.

The sign-off of the working build at commit ``5f041e2`` (``make signoff
SIGNOFF_ARGS=--record``, 2,287 s for the sign-off on eight threads) renewed
the ``sge_feco`` rows of ``runs/signoff.csv``::

    SIGNOFF PASS sge_feco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``frozen`` check found no change to pins, pin order, outline, placement
or clock tree beyond its exceptions, and gave 7 cells added, 2 removed, 0
resized, 0 moved and 27 nets rerouted (the sign-off counts the nets whose
wires differ, the ECO those whose pins changed). ``equiv`` proved the ECO's
netlist equal to the new RTL's netlist, with ``scan_en`` at 0, and ``rtl``
passed against the RTL. The goals passed: 7 cells added (at most 16), 0 moved
and 2 removed (at most 2).

=====================================  ====================  ====================
Figure                                 release 1.1           release 1.2
=====================================  ====================  ====================
setup, worst (SS, func)                +9.3 ps               +10.2 ps
hold, worst (FF, func)                 +4.7 ps               +4.6 ps
hold (FF, shift and capture)           +4.8 ps               +4.8 ps
removal in capture (SS, TT, FF)        +36.3, +21.0, +13.1   +36.1, +20.7, +12.4
placed cells                           59,508                59,513
synthesized cells                      54,128                54,486
cell area                              8,689.3 um2           8,690.0 um2
wire length                            384,758 um            385,079 um
power at TT on the workload            77.7 mW               77.7 mW
static drop, VDD and VSS               2.26%, 2.30%          2.26%, 2.30%
coverage, lines and branches           99.7%, 98.3%          99.7%, 98.3%
mutants caught, all and control        27 of 30, 18 of 20    27 of 30, 18 of 20
=====================================  ====================  ====================

The worst setup path is still ``cfg_phase`` into its port register, and the
worst hold path ``step_energy_latched[41]`` into ``step_count[5]``. The port
budgets count from the register whose clock arrives nearest the mean
arrival at the registers (``at_mean_arrival`` in the constraints). With one
more register the mean moved, and the sign-off picked
``u_force_finish.energy_value[30]`` in place of
``u_spline_weights.g_output[1].g_slot[3].theta_held[5]``, which its runs on
the release 1.0 layout used (release 1.1 added no register). The port paths
moved by under a picosecond, the setup of ``cfg_phase`` by +0.9 ps. The hold
path moved by 0.1 ps. The record
check was not applicable in this run, since ``--record`` writes the figures
that it compares.

Own checks on the delivered layout, all passed in the same ``make
signoff``:

- base checksums: both base DEFs equal their releases' (``make check-base``);
- clock report at SS, TT and FF: ``clk`` mean insertion 226.9, 167.1 and
  134.6 ps (226.8, 167.1 and 134.6 in release 1.1), skew with the SRAM
  clock pins 35.5, 30.4 and 28.3 ps, all as before;
- scan flush of the eight chains at their new lengths (850 flops in chains
  4 and 7, 849 in the others), 914 bits through each, no mismatch;
- four-state check: 16 outputs known in every checked cycle;
- floorplan, scan and threshold checks: all 6,794 scan flops on the chains,
  SLVT 9.4% of the placed cells;
- views check: every view agrees with the design and the others.

Views
-----

``make views`` rebuilt the hand-off from the release 1.2 database. The
abstract ``sge.lef`` is the same file as release 1.1's, and the pin table
that ``flow/pin_table.py`` writes from the final DEF equals
``doc/pins.rst``, so the tile sees no change of outline, pins or
obstructions. ``make port-arcs`` compared every interface at SS and FF: no
figure moved by more than 0.2 ps against release 1.1's comparison, and the
largest optimistic error of the models is still 0.31 ps at SS and 0.35 ps
at FF, on ``grid_in_valid`` setup. The layout picture (``runs/routed.png``)
was drawn again from the delivered DEF.

Release 1.0's configuration under the new limits
------------------------------------------------

The locked capture budgets are now separate entries with ``optional =
true``. Release 1.0's configuration, run on its own layout before it was
retired from the main line (``signoff run signoff/sge.toml --only sdc``),
passed 20 of 21 items of ``sdc``. The one failure said that nothing failed
under the pending row ``sge:sdc:unmatched`` any more, so the row was
removed and ``signoff/pending`` is empty.

Clean rebuild
-------------

The release commit ``7cef327`` was cloned anew and taken through the
README's commands with an empty home folder and an empty build folder.
``.ci/run`` gave ``12 passed, 0 failed`` in 1,119 s. ``make signoff`` then
built releases 1.0 and 1.1, ran the functional ECO and signed off the
delivered layout in 3,347 s, all own checks included::

    SIGNOFF PASS sge_feco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ``record`` check found all 22 figures of ``runs/signoff.csv`` again,
every own check passed (base checksums, clock report at SS, TT and FF, scan
flush of the eight chains, four-state check, floorplan, scan and threshold
checks, views), and ``make views`` then found nothing left to build (5 s).

Stage wall times of that run, from the times at which each stage wrote its
output (eight threads for routing and the ECOs, four for the rest):

=============================================  ========
Stage                                          Time
=============================================  ========
release 1.0's RTL and synthesis                18 s
floorplan, power grid, scan swap               2 min 7 s
placement and scan stitching                   54 s
clock tree and repair                          1 min 54 s
global route                                   1 min 6 s
detailed route and fill                        39 s
release 1.0 ECO                                51 s
capture ECO (release 1.1)                      42 s
synthesis of the delivered RTL                 22 s
cone search                                    54 s
functional ECO (release 1.2)                   47 s
layout stream                                  1 min 36 s
sign-off (eight threads)                       41 min 38 s
own checks                                     2 min
=============================================  ========

Checksums (SHA-256) of the DEFs of that run:

=======================================  ====================================================================
Layout                                   SHA-256
=======================================  ====================================================================
release 1.0, ``eco/6_final.def``         ``51e0ae506313450f0d2dfd8ff06c69c9db50c41a80d6d8ac5bea95b309c8f3f6``
release 1.1, ``capture/7_final.def``     ``30d92305a417f1eb3898b06f18e0c0f418eda3f90c76c45027cda376929c082a``
release 1.2, ``function/8_final.def``    ``e4ef748e01e8279e75e15384d9c0ad308a52f4b61c5e55411d7afb53ee1b9e5e``
=======================================  ====================================================================

The two base layouts have their releases' checksums, and the release 1.2
DEF is the same file as the working build's. The clock reports equal the
working build's at all three corners, and the sign-off's figures equal
those recorded. The GDS streams were not compared byte for byte.

Not checked
-----------

- No timed simulation shows the read at the edge at which the flag sets;
  zero-delay simulation shows the value after the edge (testbench part
  ``saturation_edge``, a listed miss), and the layout's value rests on the
  sign-off's hold checks.
- The sign-off's ``record`` check did not run in the working build's run
  with ``--record``.
- No mutant was drawn in the flag's logic; the fault copies of
  ``tests/flag_checks.sh`` stand in for that.
