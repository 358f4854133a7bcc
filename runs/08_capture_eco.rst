Capture mode and the capture ECO on release 1.0
================================================

Release 1.0 was signed off in the functional and shift modes. A capture
cycle in test mode (``test_mode`` high, ``scan_en`` low, ``clk`` at 10 ns)
was timed in neither: the configuration registers are then clocked through
the test clock mux without the divider, and the reset ports reach the
registers through the synchronizer bypass. ``constraints/capture.sdc`` now
times that cycle with every port, the two resets included, on the test
modes' budget of 4 ns. The release 1.0 layout was timed in the new mode and
repaired by an ECO on its final database (``flow/capture_eco.tcl``), which
``signoff/sge_eco.toml`` signs off against the same limits with a
``[frozen]`` table whose start is the release 1.0 final DEF.

Before
------

The sign-off timed the release 1.0 layout (``build/flow/eco/6_final``) in
all three modes, one corner a session
(``signoff run signoff/sge_eco.toml -D layout=build/flow/eco/6_final
--only slack,sdc,constrained,exceptions,crossings``). The functional and
shift modes passed as signed off. Capture mode failed only removal, at the
first register of each reset synchronizer::

    fail removal/capture/SS: -0.026467 ns (at least 0), cfg_rst_n to u_clock_reset.u_cfg_reset_sync.stage_1$_DFF_PN0_/RESETN; 2 of 2 endpoints miss, by 0.03976 ns in all
    fail removal/capture/TT: -0.022663 ns (at least 0), cfg_rst_n to u_clock_reset.u_cfg_reset_sync.stage_1$_DFF_PN0_/RESETN; 2 of 2 endpoints miss, by 0.03741 ns in all
    fail removal/capture/FF: -0.018801 ns (at least 0), cfg_rst_n to u_clock_reset.u_cfg_reset_sync.stage_1$_DFF_PN0_/RESETN; 2 of 2 endpoints miss, by 0.03226 ns in all

``make capture-paths CAPTURE_FROM=build/flow/eco/6_final`` gives the worst
path of each kind in capture mode on the flow's extraction, one corner a
session. The configuration domain is the 151 sinks behind the test clock
mux. Slack in ps:

================  ================  ================  =============================================
Paths             SS setup, hold    FF setup, hold    Worst hold path at FF
================  ================  ================  =============================================
core to core      +9128.0, +13.2    +9494.6, +7.1     ``dtheta_held[3]`` to ``dtheta_z[3]``
cfg to core       +9210.1, +32.0    +9565.3, +7.7     ``step_energy_latched[41]`` to ``step_count[5]``
core to cfg       +9462.6, +55.9    +9716.1, +13.4    ``particle_count[20]`` to ``step_energy_latched[21]``
cfg to cfg        +9448.1, +46.8    +9709.6, +11.3    ``step_energy_latched[58]`` to ``energy_high_latched[24]``
reset ports       +5887.0, -27.6    +5922.7, -18.5    ``cfg_rst_n`` to the synchronizer's first register
other inputs      +5416.3, +24.4    +5673.8, +9.2     ``part_in_data[97]`` to ``input_data[97]``
to outputs        +5700.8, +96.2    +5844.0, +37.8    ``awready_held`` to ``s_axil_awready``
================  ================  ================  =============================================

The paths that cross between the domains hold at FF with +7.7 ps (into the
core) and +13.4 ps (into the configuration registers), at or above the
functional mode's worst hold, although the configuration tree starts at a
``clk`` leaf through the test clock mux instead of at the divider. The only
misses start at the reset ports.

Diagnosis
---------

In the functional and shift modes the paths from the reset ports to the
synchronizers' first registers carry a bound and no hold or removal check,
because the synchronizer absorbs a release there and the tester holds the
resets while shifting. In capture mode a pattern may change a reset, so the
port is timed like every other input, from a minimum delay of 0 at the
reference register's clock. At FF that register is clocked at 124.8 ps,
and ``cfg_rst_n`` reaches the first register's ``RESETN`` through the input
buffer 15.5 ps later, while that register is clocked at 131.8 ps and needs
19.3 ps of removal time and 8 ps of uncertainty::

    0.1248   input external delay (reference register's clock)
    0.1403   u_clock_reset.u_cfg_reset_sync.stage_1$_DFF_PN0_/RESETN, data arrival
    0.1318   u_clock_reset.u_cfg_reset_sync.stage_1$_DFF_PN0_/CLK
    0.1591   data required time
   -0.0188   slack (VIOLATED)

The paths through the bypass to the domains' registers pass through the
reset tree and hold with +13 ps or more.

Repair
------

``make capture-eco`` reads the release 1.0 final database with all three
modes at SS and FF and times it on extracted wires
(``build/flow/capture/reports/capture_eco.txt``)::

    before  SS         setup      9.2 (0.0)  hold    13.2 (0.0)
    before  FF         setup     73.6 (0.0)  hold     7.1 (0.0)
    before  SS_shift   setup   1393.2 (0.0)  hold    13.2 (0.0)
    before  FF_shift   setup   1671.1 (0.0)  hold     7.1 (0.0)
    before  SS_capture setup   1573.7 (0.0)  hold   -26.9 (-38.8)
    before  FF_capture setup   1770.2 (0.0)  hold   -17.2 (-27.7)
    before: cells 59504, slew 0, capacitance 0, fanout 0 violations
    to repair: SS_capture hold -26.9, FF_capture hold -17.2

Only the two capture scenes fell below the ECO's hold aim of 7 ps, so hold
repair ran with all six scenes in view and touched nothing else. It put two
buffers on each reset port's branch to its synchronizer's first register
(``BUFx4`` and ``BUFx2``, RVT), which the functional and shift modes do not
time for hold. Every cell of the start was locked during legalization, the
new cells were placed with no displacement of any other, and detailed
routing of the changed nets ended with no violation::

    changes: 4 cells added, 0 removed, 0 resized, 0 moved
    after   SS         setup      9.2 (0.0)  hold    13.2 (0.0)
    after   FF         setup     73.6 (0.0)  hold     7.1 (0.0)
    after   SS_shift   setup   1394.6 (0.0)  hold    13.2 (0.0)
    after   FF_shift   setup   1671.2 (0.0)  hold     7.1 (0.0)
    after   SS_capture setup   1575.1 (0.0)  hold    13.2 (0.0)
    after   FF_capture setup   1770.3 (0.0)  hold     7.1 (0.0)
    after: cells 59508 (+4), slew 0, capacitance 0, fanout 0 violations
    router violations 0, antenna violations 0

The reset ports' worst capture hold is now +35.7 ps at SS and +13.4 ps at
FF (``make capture-paths``). ``make test-capture-eco`` runs the ECO on its
own output at zero margins: it finds nothing to repair and writes a DEF
equal to its input.

Sign-off of the delivered layout
--------------------------------

``make signoff SIGNOFF_ARGS=--record`` signed off the ECO's layout
(``build/flow/capture/7_final``) with ``signoff/sge_eco.toml``, in the
working build that already held release 1.0, and renewed the ``sge_eco``
rows of ``runs/signoff.csv``::

    SIGNOFF PASS sge_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``frozen`` check compared the delivered DEF with the release 1.0 final
DEF and found no change to the logic, pins, pin order, outline, placement
or clock tree:

===================  =====  ==========
Figure               Value  Goal
===================  =====  ==========
cells added          4      at most 50
cells removed        0      0
cells resized        0
cells moved          0      0
nets rerouted        6
===================  =====  ==========

The three goals of the ECO were added to the configuration after this run
started, and passed in a run of ``frozen`` and ``goals`` alone on the same
layout. Sign-off slack, worst of each mode and corner, in ps:

========  ==============  ==============  ==============
Mode      SS setup, hold  TT setup, hold  FF setup, hold
========  ==============  ==============  ==============
func      +9.3, +11.3     +49.7, +9.3     +72.7, +4.7
shift     +1401.4, +11.3  +1586.5, +9.3   +1675.3, +4.8
capture   +1618.6, +11.3  +1738.8, +9.3   +1793.2, +4.8
========  ==============  ==============  ==============

The functional and shift figures are those of release 1.0. Capture removal
at the synchronizers' first registers went from -26.5, -22.7 and -18.8 ps
to +36.3, +21.0 and +13.1 ps at SS, TT and FF. The worst capture setup path
runs from ``cfg_rst_n`` through the bypass to the reset gate of
``s_axil_rvalid`` (+1,618.6 ps at SS, with 4 ns outside at each end). Every
other figure of the record is that of release 1.0: 77.7 mW at TT, IR drop
2.26% on VDD and 2.30% on VSS, clock insertion, skew and offset at three
corners as in ``runs/07_clean_rebuild.rst``, and wire length 384,758 um
against 384,755 um. Every own check passed on the delivered layout: the
clock report at SS, TT and FF, the scan flush of all eight chains, the
four-state check, the floorplan, scan and SLVT check, and the views check.

Clean run of the release commit
-------------------------------

Commit ``6b78ab7`` was cloned into a new folder with a plain, empty
``build`` folder and taken through the README's commands with an empty home
folder: ``.ci/run``, then ``make signoff`` and ``make views``.

=====================================  ==========  ===================================
Command                                Seconds     Result
=====================================  ==========  ===================================
``.ci/run`` (``make ci``)              944         10 passed, 0 failed
``make signoff``                       3,555       SIGNOFF PASS, 30 checks
``make views``                         5           nothing left to build
=====================================  ==========  ===================================

::

    SIGNOFF PASS sge_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The test command built synthesis, floorplan and placement, so ``make
signoff`` took the flow on from the clock tree. Stage wall times, from the
files' dates (the first three ran beside the test command's function
checks):

=========================  ==========
Stage                      Seconds
=========================  ==========
synthesis                  19
floorplan                  115
placement                  30
clock tree                 113
global route               71
detailed route             41
release 1.0 ECO            62
capture ECO                39
layout stream              103
sign-off                   2,947
own checks and views       about 160
=========================  ==========

The rebuilt release 1.0 final DEF has the SHA-256 checksum that a clean
checkout of ``3e5edba`` gave::

    51e0ae506313450f0d2dfd8ff06c69c9db50c41a80d6d8ac5bea95b309c8f3f6  build/flow/eco/6_final.def
    30d92305a417f1eb3898b06f18e0c0f418eda3f90c76c45027cda376929c082a  build/flow/capture/7_final.def

The delivered DEF is the same file as in the working build above. The
``record`` check found all 22 figures of ``runs/signoff.csv``, the three
goals of the ECO passed with the five of the specification, and every
figure equals those of the working build's run, so the tables above hold
for the release commit. Every own check passed again.

Release 1.0's configuration under the new limits
-------------------------------------------------

``make signoff-1.0`` ran ``signoff/sge.toml`` on the release 1.0 layout in
the working build, followed by its own checks on that layout (2,668 s)::

    FAIL  sdc          19 of 20 items passed, 1605 s
            fail unmatched: 1 tighter limits bind nothing (optional = true where only some variants have it): [[timing.port]] capture matches no mode
    SIGNOFF FAIL sge (not signed off): 28 passed; failed: sdc; not applicable: frozen, antenna, rebuilt, levels, faults

The locked test-port budget (``scan_*``, ``test_mode``) lists the modes
func, shift and capture and is not optional. A configuration without the
capture mode, as release 1.0's is, leaves that part of the entry matching
nothing, which the ``sdc`` check fails. This contradicts the expectation
that release 1.0's configuration passes under the new limits, so the item
stands in ``signoff/pending`` for ``sge`` alone, with its cause. A run of
the ``sdc`` check alone then reported it open (``OPEN sdc 19 of 20 items
passed``), so a whole run of that configuration gives SIGNOFF OPEN, not
PASS; it was not run again in whole. Every other check passed,
the ``record`` check among them, and so did the clock report at three
corners, the scan flush, the four-state check and the floorplan, scan and
SLVT check on the release 1.0 layout.

Timing models
-------------

The views are built from the delivered layout and now include
``sge_capture.sdc``. The models' ``min_clock_tree_path`` on ``clk`` read
0.5 ps because the writer counts the divider register, clocked on the
port net ahead of the root buffer (0.49 ps at SS without the port
driver), as a sink of ``clk``. A stop on ``clk`` at that register's clock
pin raised the minimum to 122.5 ps but cut the source path of ``cfg_clk``,
and the writer ignored a source latency put on ``cfg_clk`` to make up for
it. A divide-by-one clock at the divider, ``cfg_clk`` defined at the
divider's output and a second clock on the port left the minimum at
0.51 ps. The views
step now measures the arrivals in the writer's session and writes those
of the registers and SRAM clock pins into both tables, once the figures
over every pin reproduce the writer's within 0.01 ps:

=====================================  ==============  ==============
Rising edge at 0 ps slew (ps)          SS              FF
=====================================  ==============  ==============
``min_clock_tree_path``, as written    0.51            0.56
``min_clock_tree_path``, now           186.09          113.34
``max_clock_tree_path``                234.26          147.93
=====================================  ==============  ==============

``make port-arcs`` now compares every interface. The largest optimistic
error of the models is 0.31 ps at SS and 0.35 ps at FF, both on the setup
of ``grid_in_valid``. The AXI4-Lite paths are timed against ``clk`` in both
views, since the model has no ``cfg_clk`` pin. On clock to output the
models are pessimistic by up to 0.59 ps (``force_out_valid`` at SS).

Not checked
-----------

- The capture cycle is timed but not simulated: the testbench holds
  ``test_mode`` low, and the scan flush only shifts.
- The paths to the scan inputs of the scan flops are timed in capture mode,
  where ``scan_en`` low does not select them. They pass, so no exception
  was written for them.
- Which of the clock tree path figures a tile's clock tree tool reads was
  not checked against such a tool.
