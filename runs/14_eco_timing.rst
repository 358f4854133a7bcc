Release 1.7: ECO timing that agrees with sign-off
=================================================

Release 1.6's ECO stage timed SS and FF in one session, on the router's own
extraction. On release 1.6's delivered layout it read the worst hold at FF
as 7.1 ps, and the sign-off read 2.9 ps. The stage's hold aim of 7 ps was
therefore met in its own figures and not in the sign-off's. This record
finds the cause on the path itself, gives the fix, and compares the ECO's
figures with the sign-off's in every scene, before and after.

Cause
-----

All figures in this section are from the delivered layout of release 1.6,
kept from its build. They were timed in scratch sessions of the router on
that database, with the libraries, constraints and parasitics named in each
row. The sign-off's figures are those of its
``--record`` run of release 1.6 (``runs/signoff.csv``).

.. list-table:: Worst slack (ps) of the functional mode, by session set-up
   :header-rows: 1
   :widths: 34 18 16 11 11 10

   * - Session
     - Parasitics
     - Constraints read
     - SS setup
     - FF setup
     - FF hold
   * - release 1.6's ECO: SS and FF
     - router's extraction
     - before parasitics
     - 6.74
     - 72.13
     - 7.07
   * - FF alone
     - router's extraction
     - after parasitics
     -
     - 69.78
     - 7.07
   * - SS and FF
     - sign-off's SPEF
     - before parasitics
     - 7.61
     - 72.21
     - 2.98
   * - FF alone
     - sign-off's SPEF
     - after parasitics
     -
     - 70.61
     - 2.98
   * - SS and FF, one reference register for both
     - sign-off's SPEF
     - after parasitics, both scenes defined
     - 11.26
     - 70.11
     - 2.98
   * - each mode at each corner alone (``flow/scene_timing.tcl``)
     - sign-off's SPEF
     - after parasitics, at that corner
     - 10.06
     - 70.61
     - 2.98
   * - sign-off
     - its own
     - after parasitics, at that corner
     - 9.48
     - 70.17
     - 2.95

Two causes, each over 1 ps:

- **Parasitics (hold, 4.1 ps).** With the same libraries and constraints,
  the router's extraction gives 7.07 ps of hold at FF and the sign-off's
  SPEF gives 2.98 ps, with one corner or with two. The sign-off extracts the
  layout in OpenROAD with the kit's rules; ``flow/parasitics.tcl`` does the
  same, and its SPEF of release 1.6's DEF equals the sign-off's byte for
  byte, but for the date line.
- **Reference register of the port budgets (setup at FF, +2.0 ps; at SS,
  -2.7 ps).** The port budgets count from the register nearest the mean
  clock arrival, which the constraints choose when they are read. The ECO
  read them before any parasitics, with the SS libraries alone, so both
  corners counted from a register chosen on unextracted timing. The worst
  setup at SS and FF is the ``cfg_phase`` port path, so it moved by the
  chosen register's offset. Read after the parasitics, with both corners
  defined, the choice suits both corners at once and still reads SS setup
  1.8 ps better than the sign-off. One session for each corner chooses as the
  sign-off does.

Checked on the worst hold path, at FF alone (``u_axil_regs.energy_high_latched[1]``
on ``cfg_clk`` to ``u_force_finish.energy_value[13]/SI`` on ``clk``):

==========================  ===================  ===============  ======
Point (ps)                  router's extraction  sign-off's SPEF  change
==========================  ===================  ===============  ======
launch clock at the flop    140.55               141.73           +1.18
data arrival                186.83               187.29           +0.46
capture clock at the flop   166.79               171.59           +4.80
data required               179.43               184.31           +4.88
slack                       7.40                 2.98             -4.42
==========================  ===================  ===============  ======

The capture clock runs through the trunk of ``clk`` (``clkbuf_0_clk``,
``clkbuf_1_0__f_clk``, ``clkbuf_2_2__f_clk``), and 4.3 ps of the 4.8 ps lie
in those three stages. The sign-off's SPEF gives their nets more capacitance
than the router's extraction: ``clknet_0_clk`` 14.24 against 12.09 fF,
``clknet_1_0__f_clk`` 21.64 against 20.74 fF, ``clknet_2_2__f_clk`` 8.20
against 7.42 fF, with resistances within 2%. The launch clock comes from
the divider's branch, which is shorter, and moves 1.2 ps.

Two smaller findings:

- The stages source the kit's ``setRC.tcl``, which writes the cut
  resistances in kilohms into the database, where they are ohms (17.2 ohms
  on V1 became 0.0172). The ECO's extraction then ran without via
  resistance. On the path above this moved nothing: the router's extraction
  gave 7.07 ps with it and without it. The clock report and the path reports
  no longer extract after it (``flow/clock_report.tcl``, ``flow/extracted.tcl``).
- On a path from an input to an output (the reset bypass to
  ``s_axil_arready`` in capture mode), the router's timer takes the
  reference register's early arrival for the output's required time, and
  the sign-off its late one. The ECO then reads that path 40.5 ps worse, on
  the safe side.

Fix
---

- ``flow/parasitics.tcl`` extracts a routed DEF as the sign-off does:
  OpenROAD, the kit's rules, the cut resistances of the kit's ``setRC.tcl``
  in ohms.
- ``flow/scene_timing.tcl`` times one mode at one corner in a session of its
  own: the libraries of that corner, the SPEF, the mode's constraints, the
  SPEF again, every clock propagated. It writes the constraints as resolved
  at that corner. The Makefile runs it for all nine scenes on the ECO's input
  and on its output.
- ``flow/eco.tcl`` reads the SPEF and the resolved constraints, one mode for
  each corner (six scenes), so that each corner's port budgets count from
  its own register. It repairs with ``repair_timing``, routes the changes
  (``global_route -start_incremental``, ``detailed_route``), and extracts
  again by ``flow/parasitics.tcl``, in up to three rounds. Its aims are
  unchanged: setup 2 ps and hold 7 ps in every mode at SS and FF.
- The threshold-swap step of release 1.6 stays, and runs only where setup is
  still short after the rounds. In this release it was not needed.
- ``make eco-correlation`` holds the ECO's figures on the final layout to
  the sign-off's report within 1 ps, or worse. ``make test-eco-correlation``
  shows it failing on a copy whose FF hold reads 4.1 ps better.

Correlation before and after
----------------------------

Before: release 1.6's ECO set-up on release 1.6's delivered layout, against
that layout's sign-off. Release 1.6's ECO did not time TT. Figures in ps;
a positive difference means that the ECO reads better than the sign-off.

.. list-table::
   :header-rows: 1

   * - Scene
     - ECO setup
     - sign-off
     - diff.
     - ECO hold
     - sign-off
     - diff.
   * - func SS
     - 6.74
     - 9.48
     - -2.74
     - 21.43
     - 19.00
     - **+2.43**
   * - func FF
     - 72.13
     - 70.17
     - **+1.96**
     - 7.07
     - 2.95
     - **+4.12**
   * - shift SS
     - 1198.17
     - 1199.80
     - -1.63
     - 21.43
     - 19.00
     - **+2.43**
   * - shift FF
     - 1572.12
     - 1567.55
     - **+4.57**
     - 6.98
     - 4.43
     - **+2.55**
   * - capture SS
     - 1402.74
     - 1446.87
     - -44.13
     - 21.43
     - 19.00
     - **+2.43**
   * - capture FF
     - 1684.20
     - 1707.70
     - -23.50
     - 6.98
     - 4.43
     - **+2.55**

The new set-up on the same layout (``flow/scene_timing.tcl`` on release
1.6's DEF, extracted by ``flow/parasitics.tcl``) read every scene within
+0.58 ps of the sign-off, or worse: func SS 10.06 / 18.98 against 9.48 /
19.00, func FF 70.61 / 2.98 against 70.17 / 2.95, and the shift and capture
holds at FF 4.46 against 4.43.

After: release 1.7's ECO on its own final layout, against that layout's
sign-off (``make eco-correlation`` after ``make signoff``):

.. code-block:: text

   mode         eco setup  sign-off  eco-so  eco hold  sign-off  eco-so  verdict
   func     SS       8.95      8.88   +0.07     20.09     20.09   -0.00  agrees
   func     TT      49.52     49.53   -0.01     12.18     12.16   +0.02  agrees
   func     FF      70.29     70.72   -0.43      7.09      7.03   +0.06  agrees
   shift    SS    1199.22   1199.80   -0.58     20.09     20.09   -0.00  agrees
   shift    TT    1434.72   1435.84   -1.12     12.18     12.16   +0.02  agrees
   shift    FF    1566.93   1567.54   -0.61      7.09      7.03   +0.06  agrees
   capture  SS    1406.36   1446.87  -40.51     20.09     20.09   -0.00  agrees
   capture  TT    1585.76   1613.68  -27.92     12.18     12.16   +0.02  agrees
   capture  FF    1682.12   1707.69  -25.58      7.08      7.03   +0.05  agrees
   pass: in every scene the eco's worst setup and hold are within 1.0 ps of the sign-off's, or worse

Every scene agrees: the largest figure on the ECO's better side is 0.07 ps
(setup at SS, the ``cfg_phase`` port path). The capture-mode setup reads
25.6 to 40.5 ps worse for the input-to-output reason above. ``make
test-eco-correlation`` then showed the comparison failing on a copy of the
ECO's figures whose FF hold reads 4.1 ps better.

Sign-off of release 1.7's layout
--------------------------------

``make signoff SIGNOFF_ARGS=--record`` in the working build, from the code
of ``73d4eba``:

.. code-block:: text

   SIGNOFF PASS sge: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   setup/func/SS      0.008879 ns (at least 0), cfg_phase to u_clock_reset.u_divider.phase_port$_DFF_P_/D
   hold/func/SS       0.020092 ns (at least 0), u_spline_weights.combine_carry[1][7]$_DFF_P_/QN to u_stencil_sequencer.pending_tag[15]$_DFFE_PP_/SI
   setup/func/TT      0.049533 ns (at least 0), cfg_phase to u_clock_reset.u_divider.phase_port$_DFF_P_/D
   hold/func/TT       0.012159 ns (at least 0), u_force_finish.multiplicand[14]$_DFFE_PP_/QN to u_force_finish.multiplicand[25]$_DFFE_PP_/SI
   setup/func/FF      0.07072 ns (at least 0), cfg_phase to u_clock_reset.u_divider.phase_port$_DFF_P_/D
   hold/func/FF       0.007033 ns (at least 0), u_particle_queue.head_data[33]$_DFF_P_/QN to u_particle_queue.input_data[41]$_DFF_P_/SI

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Release 1.6
     - Release 1.7
   * - setup, worst of every mode and corner
     - +9.5 ps
     - +8.9 ps
   * - hold at FF, func / shift / capture
     - +2.9 / +4.4 / +4.4 ps
     - +7.0 / +7.0 / +7.0 ps
   * - hold at SS and TT
     - +19.0, +12.2 ps
     - +20.1, +12.2 ps
   * - capture setup (SS), removal (FF)
     - +5,217.3, +20.6 ps
     - +5,217.2, +20.6 ps
   * - power at TT on the workload (goal 59.5 mW)
     - 59.138 mW
     - 59.148 mW
   * - cells
     - 60,060
     - 60,126
   * - wire length
     - 411,166 um
     - 411,220 um
   * - IR drop, VDD and VSS
     - 1.65%, 1.61%
     - 1.65%, 1.61%
   * - global routes, edges over the adjusted capacity
     - 0 and 0
     - 0 and 0 (the same route stage)

The own checks of ``make signoff`` all passed: the clock report (skew 53.4
ps at SS), the scan flush and four-state check, the macro clock counts
(equal to the RTL's), the capture test (1,024 patterns, every one of the
6,794 scan flops captured a new value, none listed), the floorplan, scan and
threshold checks, the views check, ``make port-arcs`` and
``make test-port-arcs``, and ``make eco-correlation`` and
``make test-eco-correlation``. The abstract is release 1.2's file.

The ECO's run on release 1.7
----------------------------

The route stage of release 1.7 is release 1.6's: its inputs did not change,
and the clock tree database is the same file (SHA-256 ``22ffdbc3...`` of
``build/flow/cts/4_cts.odb``). The ECO's input (``5_3_fill``), timed by
``flow/scene_timing.tcl`` on its extraction (``build/flow/eco/input``):

==========  =========  ========  ===========================
Scene       Setup      Hold      Ends under the aims
==========  =========  ========  ===========================
func SS     1.34       17.27     1 under 2 ps of setup
func TT     46.60      8.04
func FF     68.50      -1.97     210 under 7 ps of hold
shift SS    1199.22    17.27
shift TT    1434.72    7.05
shift FF    1568.12    1.12      184 under 7 ps of hold
capture SS  1405.35    17.27
capture TT  1585.68    8.04
capture FF  1682.12    -0.00     220 under 7 ps of hold
==========  =========  ========  ===========================

The router's own extraction had read the same input at -1.6 ps of setup at SS
and +1.5 ps of hold at FF (release 1.6's ECO log), so the hold repair at FF
was 3.5 ps short of what the sign-off would see. The ECO's log
(``build/flow/eco/reports/eco.txt``):

.. code-block:: text

   aims: setup 2 ps, hold 7 ps in every mode at SS and FF, on the sign-off's parasitics
   before | SS setup 1.3 hold 17.3 | FF setup 68.5 hold -2.0 | SS_shift setup 1199.2 hold 17.3 | FF_shift setup 1568.1 hold 1.1 | SS_capture setup 1405.3 hold 17.3 | FF_capture setup 1682.1 hold -0.0
   round 1, to repair: SS setup 1.3, FF hold -2.0, FF_shift hold 1.1, FF_capture hold -0.0
   round 1 | SS setup 9.0 hold 20.1 | FF setup 70.6 hold 7.1 | SS_shift setup 1199.2 hold 20.1 | FF_shift setup 1568.1 hold 7.1 | SS_capture setup 1405.4 hold 20.1 | FF_capture setup 1682.1 hold 7.1
   round 1: cells 60126, router violations 0
   after: cells 60126 (+205), slew 0, capacitance 0, fanout 0 violations
   router violations 0, antenna violations 0

One round met every aim, and the threshold swaps were not needed. The ECO
session's own figures equal those of the separate sessions within 0.05 ps
before the repair, and within 0.35 ps after it, where the separate sessions
choose the port budgets' register on the repaired layout (FF setup 70.29
against 70.6). Release 1.6's ECO had added 139 cells.

Clean run
---------

The release commit ``d2c5025`` was cloned anew twice and taken through the
README's commands with an empty home folder, the two runs side by side.
``.ci/run`` gave ``15 passed, 0 failed`` in 17 minutes 52 seconds.
``make signoff`` built the layout from ``rtl/`` and signed it off in 61
minutes 19 seconds::

    SIGNOFF PASS sge: 30 passed; not applicable: antenna, rebuilt, levels, faults

``lock`` (3 of 3) and ``record`` (22 of 22) passed, and every own check
passed, ``make port-arcs`` (no arc optimistic at SS or FF, none beyond 5 ps
of pessimism), ``make test-port-arcs``, ``make eco-correlation`` (all nine
scenes agree, the same table as above) and ``make test-eco-correlation``
among them. Its clock tree database and its final DEF (SHA-256
``f780330d...`` of ``build/flow/eco/6_final.def``) are the working build's
files, and its abstract is release 1.2's file (``7c55298e...``).

Stage wall times of the sign-off clone, from the times at which each stage
wrote its output, while the test command ran in the other clone for its
first 18 minutes:

===========================================  ===========
Stage                                        Time
===========================================  ===========
synthesis                                    15 s
floorplan, release 1.2's pins, power grid,   1 min 23 s
scan swap
placement and scan stitching                 23 s
clock tree, SRAM gates and repair            2 min 54 s
global route and repair                      1 min 14 s
detailed route and fill                      4 min 12 s
ECO stage                                    2 min 22 s
layout stream                                1 min 9 s
views and sign-off                           39 min
own checks                                   8 min 29 s
===========================================  ===========
