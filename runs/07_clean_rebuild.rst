Closure at the frozen outline, rebuilt from a clean checkout
============================================================

The flow now places the outline frozen with the RTL (core 216.054 x
162.000 um, die 220.374 x 166.320 um) as set, and the last repair on
extracted wires is a stage of its own on the routed database
(``flow/eco.tcl``). The stage scripts share their preamble through the setup
file. Commit ``fbc0090`` was cloned into a new folder, ``build`` was linked
to an empty folder, and ``make signoff SIGNOFF_ARGS=--record`` built and
signed it off with the thread counts of the Makefile (4, 8 for detailed
route and ECO, 8 for sign-off). The sign-off's figures are in
``runs/signoff.csv``.

::

    SIGNOFF PASS sge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The outline goal (``die_area_um2`` at most 36,653 um2) is among the five
goals that passed, at 36,652.6 um2. Every own check passed: the scan flush
of all eight chains, the four-state check, the floorplan, scan and SLVT
check, the clock report on the final layout at three corners, and the views
check.

Wall time
---------

=========================  ==========
Stage                      Seconds
=========================  ==========
synthesis                  16
floorplan                  105
placement                  35
clock tree                 82
global route               49
detailed route             25
ECO                        44
layout stream              81
sign-off                   about 2,160
own checks and views       about 90
=========================  ==========

The stages together took 7.3 minutes and ``make signoff`` 37.5 minutes
(2,252 s). The sign-off's last check ended 2,154 s after it started.

ECO stage
---------

The stage read the routed database and found the fast corner's hold below
its 7 ps aim in both modes (``build/flow/eco/reports/eco.txt``)::

    before | SS setup 9.2 (0.0) hold 13.1 (0.0) | FF setup 73.6 (0.0) hold 0.4 (0.0) | FF_shift hold 0.4 (0.0)
    to repair: FF hold 0.4, FF_shift hold 0.4
    after | SS setup 9.2 (0.0) hold 13.2 (0.0) | FF setup 73.6 (0.0) hold 7.1 (0.0) | FF_shift hold 7.1 (0.0)
    after: cells 59504 (+166), slew 0, capacitance 0, fanout 0 violations

It routed only its changes (three incremental detailed routes of one to
three seconds) and left no router or antenna violation. Run on its own
output at zero margins (``make test-eco``), it reported nothing to repair
and wrote a DEF equal to its input.

Worst paths
-----------

Setup at SS in the functional mode, from the sign-off's report::

     +9.3 ps  cfg_phase (input port) -> u_clock_reset.u_divider.phase_port
    +26.4 ps  u_force_finish.multiplicand[37] -> u_force_finish.partial[3][24]
    +27.3 ps  u_force_finish.multiplicand[28] -> u_force_finish.partial[2][35]
    +27.3 ps  u_force_finish.multiplicand[28] -> u_force_finish.partial[2][36]
    +27.8 ps  u_yz_apply.slope_yz[10] -> u_yz_apply.y_low[46]

Hold at FF, functional mode (shift mode has the same paths, at +4.8 to
+5.2 ps)::

     +4.7 ps  u_axil_regs.step_energy_latched[41] -> u_force_finish.step_count[5]
     +4.8 ps  u_grid_store.write_data[123] -> u_grid_store.u_bank_1.u_macro
     +4.9 ps  u_grid_store.write_data[124] -> u_grid_store.u_bank_1.u_macro
     +4.9 ps  u_grid_store.write_data[12] -> u_grid_store.u_bank_2.u_macro
     +5.1 ps  u_axil_regs.step_energy_latched[12] -> u_force_finish.step_count[31]

The worst setup path is the ``cfg_phase`` input. Its budget leaves 178.8 ps
inside the block, counted from the reference register's clock (244.7 ps at
SS), while ``phase_port`` is clocked at 208.6 ps, 36 ps earlier. Three hold
buffers ahead of the input buffer take 75 ps at SS. They hold the fast
corner, where the same path has +11.0 ps of hold in the functional mode and
+13.8 ps in shift mode (flow timing on the final layout). The next four are
carry chains of full adders in the force unit's and the y-z unit's
multipliers, most of them LVT and RVT cells.

To gain setup margin next:

- Hang ``phase_port`` on a leaf near the reference register's arrival. The
  36 ps by which its clock comes early is taken from setup at SS. At FF
  the same move costs hold about 0.6 times as much, and the three hold
  buffers leave room to take one out.
- Let the repair take the force and y-z multipliers' carry chains to SLVT.
  The block uses 9.4% SLVT against a limit of 25%.

Neither was tried in this run.

Clock on the final layout
-------------------------

``make clock-report-final`` on the final database with extracted wires, one
corner a session. Insertion is the mean arrival at the registers (the
largest in brackets). Skew spans the registers of both clocks and the SRAM
clock pins. The divider register is clocked at the root on purpose and
stays out of the skew.

==========================  ===============  ===============  ===============  =======
Figure (ps)                 SS               TT               FF               Limit
==========================  ===============  ===============  ===============  =======
``clk`` insertion           226.8 (246.6)    167.1 (183.6)    134.6 (149.5)    350
``cfg_clk`` insertion       229.8 (232.2)    167.9 (170.6)    134.4 (137.2)    420
SRAM clock pins             238.8 (254.4)    176.5 (189.8)    142.4 (154.9)
skew, registers only        27.6             24.2             23.0
skew with the SRAMs         35.5             30.4             28.3             80
offset of the means         +3.0             +0.8             -0.2
==========================  ===============  ===============  ===============  =======

The sign-off's own clock figures agree: mean arrival 226.3 ps on ``clk``
and 227.7 ps on ``cfg_clk`` at SS, clock slew 33.4 ps at TT. Its
``clock_skew_ns`` of 229.5 ps counts the divider register.

Layout
------

Global route ended with no overflow. 18 gcell edges use part of the 25%
reserve on M4 to M7, all with free tracks. Peak usage in 5 um tiles was
56.4% on M6 and 48.6% on M4 over the whole core. Over the crossbar and the
tree, in the centre of the core, the peaks were 48.6% on M4, 41.6% on M6,
40.6% on M7 and 35.8% on M5. Detailed routing left no violation.

Note added with release 1.6: the global router's own count of gcell edges
over the adjusted capacity was 18 at the end of this global route, the edges
above. From release 1.6 on, the global routing target is read against that
count (``runs/13_global_route_edges.rst``).

=================================  ==========================================
Figure                             Value
=================================  ==========================================
cells, synthesized and placed      54,128 and 59,504
SLVT share                         5,609 of 59,504 placed cells (9.4%)
utilization                        46.03% at the floorplan, 49.4% routed
IR drop                            2.26% on VDD (15.8 mV), 2.30% on VSS (16.1 mV)
power at the workload (TT)         77.7 mW: logic 29.1 mW, SRAMs 48.6 mW
coverage                           99.7% of lines, 98.3% of branches
mutants                            27 of 30, and 18 of 20 in control logic
=================================  ==========================================

The SRAM part of the power is an estimate. It is the 31.6 mW that their
typical-only views give on the workload, plus the specification's 17 mW
for the ten macros (1.5 mW for each 256x64 macro and 2.5 mW for each
256x128 macro), which the sign-off adds to each instance. The IR analysis
takes the same instance powers, so each grid bank draws 4.67 mW and each
queue 5.66 mW there.

Against the layout of ``e10070b``
---------------------------------

=============================  ==============  ==============
Figure                         ``e10070b``     ``fbc0090``
=============================  ==============  ==============
verdict                        SIGNOFF PASS    SIGNOFF PASS
checks passed                  28              28
setup at SS                    +9.3 ps         +9.3 ps
hold at FF, func and shift     +4.7 ps         +4.7, +4.8 ps
cells                          59,504          59,504
cell area                      8,689 um2       8,689 um2
die                            36,653 um2      36,653 um2
wire length                    384,756 um      384,755 um
IR drop VDD, VSS               2.26%, 2.30%    2.26%, 2.30%
power (TT)                     77.7 mW         77.7 mW
flow's FF hold, final          +7.0 ps         +7.1 ps
clock skew at SS               30.0 ps (GRT)   35.5 ps (final)
=============================  ==============  ==============

The figures did not move with the outline frozen and the repair moved into
its own stage. The skew rows differ in what they measure. The older figure
is the report after global route, over the registers alone. The new one is
on the final layout's extracted wires and counts the SRAM clock pins.

Timing models against the block
-------------------------------

``make port-arcs`` times four ports on the routed block and on the Liberty
model in a wrapper, with the same constraints (``constraints/arcs.sdc``:
clock at the port, the functional budgets of the two links, 20 ps input
slew, 10 fF load, the 5% derates). The slacks count from the clock port,
so they are not the sign-off's figures.

======  =====================  ==========  =======  =======  ==========
Corner  Port                   Check       Block    Model    Model errs
======  =====================  ==========  =======  =======  ==========
SS      ``part_in_valid``      setup       315.36   315.43   +0.07 ps
SS      ``part_in_data[0]``    setup       477.52   477.55   +0.03 ps
SS      ``force_out_valid``    output max  -29.92   -30.51   -0.59 ps
SS      ``force_out_data[0]``  output max  5.78     5.50     -0.28 ps
FF      ``part_in_valid``      hold        -106.44  -106.44  0
FF      ``part_in_data[0]``    hold        -100.28  -100.28  0
FF      ``force_out_valid``    output min  189.86   189.73   -0.13 ps
======  =====================  ==========  =======  =======  ==========

Slack in ps. A positive difference means the model is optimistic for the
tile. The models agree within 0.6 ps, optimistic by under 0.1 ps on input
setup and pessimistic by up to 0.6 ps on clock to output, where the load
falls between two points of the output table. None of these paths meets an
SRAM. The models carry the derates in their port checks but not in their
clock-to-output arcs, so a tile that times them without the 5% cell derate
reads the outputs 10 to 21 ps optimistic. The tile should apply the cell
derate to the model, without ``-cell_check``.

Not checked
-----------

- The AXI4-Lite and grid ports were not compared against the models.
- The models' ``min_clock_tree_path`` on ``clk`` reads 0.5 ps, against an
  insertion of over 200 ps at SS. No check above reads it, and its cause was
  not looked into.
- The next moves for setup margin above were not tried.

Release run from a new clone
----------------------------

Commit ``32d9dd0`` (the same flow, with one procedure that reads a corner's
libraries for every script) was cloned into a new folder and taken through
the README's commands with an empty home folder and a plain ``build``
folder:

=====================================  ==========  ==========================
Command                                Seconds     Result
=====================================  ==========  ==========================
``.ci/run`` (``make ci``)              718         10 passed, 0 failed
``make signoff``                       2,321       SIGNOFF PASS, 29 checks
``make views``                         4           nothing left to build
=====================================  ==========  ==========================

The sign-off's ``record`` check, which had nothing to compare in the first
run, passed all 22 figures against ``runs/signoff.csv``. The final DEF is
byte for byte that of the clean rebuild of ``fbc0090``, and every own check
passed. Nothing in the README had to change to get there.
