Salpinx-SGE releases
====================

The block delivered to the tile is the layout of release 1.10, a new layout
of its own RTL. Release 1.4 added the scan view to the hand-off,
releases 1.4 and 1.5 the capture pattern test that checks the capture cycle
on the delivered netlist, and release 1.8 the stuck-at coverage of the scan
test with its patterns as a view. Each release is
built from one commit. The records that follow a release commit change only
documents, and the last of them carries the release's tag (``v1.4`` for
release 1.4) where the repository keeps tags. Every release was checked by a
clean run, in which a new clone of the release commit, with an empty home
folder, was taken through the README's commands (the test command
``.ci/run`` and ``make signoff``).

.. list-table::
   :header-rows: 1
   :widths: 10 18 44 28

   * - Release
     - Commit
     - Change
     - Record
   * - 1.10
     - ``f5bd7a2``
     - a retire command that waits for the core or is written during a core
       reset is dropped by it, early clock-to-output margin in the timing
       models, new layout
     - ``runs/17_retire_reset.rst``
   * - 1.9
     - ``d911d2e``
     - grid kept until its flagged record is taken, resets asserted
       through two sampling registers, SRAM clock pins held to the
       insertion limit, new layout
     - ``runs/16_grid_retire_reset_sync.rst``
   * - 1.8
     - ``1441e93``
     - stuck-at coverage of the capture mode, pattern view
       ``sge_patterns.stil``
     - ``runs/15_stuck_at_coverage.rst``
   * - 1.7
     - ``d2c5025``
     - ECO timed as the sign-off times it, timing models for use with no
       derate
     - ``runs/14_eco_timing.rst``, ``runs/14_timing_models.rst``
   * - 1.6
     - ``a47d3c3``
     - new layout whose global routes list no gcell edge over the adjusted
       capacity
     - ``runs/13_global_route_edges.rst``
   * - 1.5
     - ``5e0b9c4``
     - constrained capture patterns, exact list of flops that never capture
     - ``runs/12_constrained_capture.rst``
   * - 1.4
     - ``1bbf0b5``
     - scan view, capture pattern test
     - ``runs/11_scan_view_capture.rst``
   * - 1.3
     - ``a9aafa7``
     - gated SRAM clocks, new layout
     - ``runs/10_sram_clock_gates.rst``
   * - 1.2
     - ``7cef327``
     - sticky saturation flag by a functional ECO
     - ``runs/09_function_eco.rst``
   * - 1.1
     - ``6b78ab7``
     - capture mode by a capture ECO
     - ``runs/08_capture_eco.rst``
   * - 1.0
     - ``32d9dd0``
     - first layout
     - ``runs/01_first_synthesis.rst`` to ``runs/07_clean_rebuild.rst``

Release 1.10
------------

Release 1.10 mends one fault of release 1.9 and lays the block out again.

- **Retire command in a core reset.** A retire command that waited for the
  core during a core reset alone, or whose write was under way or performed
  during it, was taken in the first cycle out of reset and retired the grid
  at once, since the reset had emptied the queues, so the particles that the
  tile sends again were gathered against the next grid. A core reset alone
  now drops a retire command that has not yet retired its grid in all these
  cases. The core still takes the command after the release and answers the
  write, and the tile writes the command again after the particles
  (``doc/integration.rst``, Sequencing 6). Any other command written during
  the reset acts after it, as before. The documents had given two rules for
  a command written during the reset, and now give this one.

The timing models also take 0.5 ps off their early clock-to-output arcs,
because one such arc (``force_out_data[124]`` at FF) read 0.01 ps later than
the block on this layout.

The pins, their order, the outline, the floorplan, the power grid, the
constraints and the route settings are release 1.9's. The hand-off views,
the timing models and the pattern view are written anew from the new
layout.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Release 1.9
     - Release 1.10
   * - worst setup at SS, worst hold at FF
     - +10.4 ps, +0.86 ps
     - +3.13 ps, +3.33 ps
   * - power at TT, static drop
     - 58.9 mW, 1.80%
     - 58.8 mW, 1.60%
   * - placed cells
     - 59,957
     - 60,287
   * - largest clock insertion at SS
     - 276.3 ps
     - 279.5 ps
   * - stuck-at test coverage, patterns
     - 94.03%, 2,113
     - 94.02%, 2,127

The figures come from the working build at the code of ``20f3f4c``
(``runs/17_retire_reset.rst``), which signed it off (SIGNOFF PASS, 29
passed). One own check fails there, the stuck-at coverage, a listed miss as
in release 1.8. The ECO's comparison with the sign-off, a listed miss in
release 1.9, passes on this layout. The ECO's hold aim of 7 ps is missed on
the ``cfg_phase`` path, whose setup at SS binds on the same buffers.

Release 1.10 is built from commit ``f5bd7a2``. Its clean run passed the
test command (16 passed and 0 failed in 10 minutes), and ``make signoff``
built the layout from ``rtl/`` with the working build's final DEF (SHA-256
``9c461d12...``) and signed it off in 52 minutes:

::

    SIGNOFF PASS sge: 30 passed; not applicable: antenna, rebuilt, levels, faults

``lock`` and ``record`` (22 of 22) passed, and so did every own check but
the listed miss, with the working build's figures (stuck-at coverage
94.02%).

Release 1.9
-----------

Release 1.9 mends three faults of release 1.8 and lays the block out again.

- **Grid retirement.** The flagged particle retires its grid at the edge
  after its force record is taken on ``force_out``, no longer once its last
  read is issued, so a core reset alone that loses the step's last records
  leaves the grid loaded for the particles that the tile sends again. The
  retire command waits until every particle that left the queue before it
  has had its record taken, and a core reset alone drops it. The next load
  starts later by the flagged record's time in the result queue, and
  throughput and latency within a step are unchanged.
- **Reset synchronizers.** Each reset input clears the first of three
  registers, and the third is the reset register, so the assertion passes
  two sampling registers as the release does. A reset that falls between
  ``clk`` edges ``k - 1`` and ``k`` asserts from edge ``k + 1`` (release 1.8:
  ``k``), and one first sampled high at edge ``s`` releases at ``s + 2``
  (release 1.8: ``s + 1``). The tile's sequencing follows
  (``doc/integration.rst``, Sequencing).
- **Clock report.** Every sink group, the SRAM clock pins and the divider
  included, is held to its clock's insertion limit.

The interface and integration notes also gained seven rules that the RTL
already followed: the resend of an ``empty_step`` record after a core reset
alone, the ``STATUS`` beat count while a grid is loaded, the retire command
under a stream, the answer to a ``COMMAND`` write that issues no command,
the edge from which a ``CONTROL`` write acts, a beat taken at the edge of
``grid_clear``, and the ``empty_step`` record's exemption from result queue
room.

The pins, their order, the outline, the floorplan, the power grid and the
constraints are release 1.8's. The route stage keeps 15% of M6 in reserve in
place of 25%, because the new placement left one gcell edge over bank 5 one
track over the adjusted capacity. The hand-off views, the timing models and
the pattern view are written anew from the new layout.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Release 1.8
     - Release 1.9
   * - worst setup at SS, worst hold at FF
     - +8.9 ps, +7.0 ps
     - +10.4 ps, +0.86 ps
   * - power at TT, static drop
     - 59.1 mW, 1.65%
     - 58.9 mW, 1.80%
   * - placed cells
     - 60,126
     - 59,957
   * - largest clock insertion at SS
     - 298.3 ps
     - 276.3 ps
   * - stuck-at test coverage, patterns
     - 94.10%, 2,145
     - 94.03%, 2,113

The figures come from the working build at the code of ``9643aa6``
(``runs/16_grid_retire_reset_sync.rst``), which signed it off (SIGNOFF
PASS, 29 passed). Two own checks fail there, both listed misses: the
stuck-at coverage, as in release 1.8, and the ECO's comparison with the
sign-off, in which the layout timer reads the worst shift-mode setup at SS
1.87 ps better. The ECO's hold aim of 7 ps is missed on the ``cfg_phase``
path (+0.86 ps at sign-off).

Release 1.9 is built from commit ``d911d2e``. Its clean run passed the test
command (16 passed and 0 failed in 15 minutes), and ``make signoff`` built
the layout from ``rtl/`` with the working build's final DEF (SHA-256
``177fbed2...``) and signed it off in 57 minutes:

::

    SIGNOFF PASS sge: 30 passed; not applicable: antenna, rebuilt, levels, faults

``lock`` and ``record`` (22 of 22) passed, and so did every own check but
the two listed misses, with the working build's figures (stuck-at coverage
94.03%, the ECO reading 1.87 ps better in the shift mode at SS).

Release 1.8
-----------

Release 1.8 gives the block's stuck-at fault coverage and hands the tile
its patterns. The project's own fault simulator, test generator and
redundancy prover (``atpg/``) take the delivered netlist in the capture
mode as the scan view defines it, with the SRAM content known only where a
pattern has written it and a fault credited only at a strobed or unloaded
bit known in both machines. The pattern set is the view
``sge_patterns.stil``, which ``make views`` writes and ``make check-views``
holds to the chains. The fault simulation of that file as read back gives
the figures, and the file replays on the delivered netlist through its pins
alone with no mismatch.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Release 1.8
   * - faults, uncollapsed and collapsed
     - 467,132 and 341,646
   * - test coverage, fault coverage
     - 94.10%, 90.48% (aim 98%, a listed miss)
   * - detected by the capture patterns, by the chain test
     - 276,815 and 32,300
   * - tied, redundant, not detected
     - 140, 13,004 and 19,387
   * - patterns, test time at 100 MHz
     - 2,145, 18.28 ms
   * - masked share of the expected bits
     - 3.85%

The coverage check fails: 14,304 faults of the clock tree, whose flops
keep an unknown state when their clock is stuck, hold the figure 4.35
points below what it would be, and a scan cell with a reset is the change
that would remove the class (``runs/15_stuck_at_coverage.rst``). The RTL,
testbench, constraints, layout and the other views are release 1.7's, and
the final DEF keeps its checksum (``f780330d...``).

The figures above come from the working build's coverage run on the code
of ``c05b2c4``. Release 1.8 is built from commit ``1441e93``. Its clean run
passed the test command (16 passed and 0 failed in 24 minutes, the stuck-at
check 232 s of it, beside the capture test). ``make signoff`` ran on a new
clone of ``e42439a``, which was advanced to ``1441e93`` before its stuck-at
stage began; the two commits differ in documents and in the fault
simulator's planted runs, which now credit a scan-path fault by the chain
test alone. It built the layout from ``rtl/`` with the final DEF of release
1.7 (SHA-256 ``f780330d...``) and signed it off:

::

    SIGNOFF PASS sge: 30 passed; not applicable: antenna, rebuilt, levels, faults

``lock`` and ``record`` passed, and so did every own check but the
stuck-at coverage check, a listed miss at 94.10% (the same figures as the
working build's); the run took 94 minutes (``runs/15_stuck_at_coverage.rst``,
Clean run).

Release 1.7
-----------

Release 1.7 makes two figures that the tile relies on agree with the
sign-off.

- **ECO timing.** Release 1.6's ECO timed SS and FF in one session on the
  router's own extraction, and read the worst hold at FF 4.1 ps above the
  sign-off, on the same path; the cause is the extraction, whose clock trunk
  is faster. With the constraints read before any parasitics, it also chose
  the port budgets' register on unextracted timing for both corners, which
  moved setup on the ``cfg_phase`` port path by 2 to 3 ps. The ECO now
  reads the parasitics that OpenROAD extracts as the sign-off does
  (``flow/parasitics.tcl``) and the constraints as resolved at each corner
  in a session of its own (``flow/scene_timing.tcl``), one mode for each
  corner, and repairs and routes in rounds on them. Its aims (2 ps of setup,
  7 ps of hold) are unchanged, and on the new layout its figures agree with
  the sign-off's in all nine scenes within 0.07 ps or read worse
  (``make eco-correlation``). The hold at FF at sign-off rose from +2.9 ps
  to +7.0 ps.
- **Timing models.** The tile uses them with no derate on the model's
  instance. Their clock-to-output arcs and clock tree path tables now carry
  the 5% derates, and margins from the measured errors are added (2.0 ps on
  input setup, for the writer's timing of the wire from an input pin to its
  first cell, and 0.5 ps on late clock to output). They are written on the
  sign-off's parasitics; release 1.6's, written on the router's extraction,
  were up to 9.2 ps optimistic on input hold against the block as the
  sign-off times it, and up to 38.9 ps on clock to output without the tile's
  derate. ``make port-arcs`` now times every bit of every interface and
  fails on an optimistic arc or one more than 5 ps pessimistic; none is
  optimistic and the most pessimistic is 2.6 ps.

The RTL, constraints by mode, outline, pins and their order, power grid,
supply points, reserve and testbench are release 1.6's, and so are the
synthesis, floorplan, placement, clock tree and route stages, whose
databases are the same files. The ECO added 205 cells where release 1.6's
added 139. The abstract and the pin table are the same files as release
1.2's.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 1.6
     - Release 1.7
   * - setup, worst of every mode and corner
     - +9.5 ps
     - +8.9 ps
   * - hold at FF (func, shift and capture)
     - +2.9, +4.4, +4.4 ps
     - +7.0, +7.0, +7.0 ps
   * - power at TT on the workload
     - 59.138 mW
     - 59.148 mW
   * - mean ``clk`` insertion at SS (clock report)
     - 249.6 ps (router's extraction)
     - 254.2 ps (sign-off's parasitics)
   * - ``min_clock_tree_path`` at SS, registers and SRAMs
     - 218.2 ps (without derates)
     - 211.8 ps (with the early derate)
   * - model arcs optimistic against the block
     - up to 1.47 ps, with the tile's derate
     - none, with no derate
   * - final cells
     - 60,060
     - 60,126

The figures above are those of the working build, built from the code of
``73d4eba`` and signed off with ``--record``. Release 1.7 is built from
commit ``d2c5025``. Its clean run passed the test command (15 passed and 0
failed in 18 minutes), and ``make signoff`` built the layout from ``rtl/``
and signed it off in 61 minutes:

::

    SIGNOFF PASS sge: 30 passed; not applicable: antenna, rebuilt, levels, faults

``lock``, ``record`` and every own check passed, ``make port-arcs`` and
``make eco-correlation`` among them. The final DEF of that build is the
working build's (SHA-256 ``f780330d...``).

Release 1.6
-----------

Release 1.6 is a new layout of the RTL of release 1.3, whose global routes
list no gcell edge over the adjusted capacity by the router's own count.
Release 1.3's route stage had left 29 such edges after the first global
route and 27 after the repair, all on M6, which the earlier records counted
as overflow 0 because each edge still had free tracks. Twenty-one of them
lay over banks 5 and 6, crossed by write data nets that join banks on both
sides, and six in the logic, crossed by the multiplicand lines of the
``yz_apply`` multipliers. The route and ECO stages now keep nets that join
two or more SRAMs and nets of 20 sinks or more on M2 to M5, and the route
stage stops before detailed routing when its repaired global route lists an
edge (``make test-route-stop`` shows that stop). The ECO stage ends a setup
miss that its repair leaves with threshold swaps on the worst path.

The synthesis, floorplan, placement and clock tree are release 1.3's, and so
are the reserve, the constraints by mode, the outline, the pins and their
order, the power grid and the supply points. The abstract and the pin table
are the same files as release 1.2's. For the tile the timing models, the
clock insertion and the power changed a little:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 1.3
     - Release 1.6
   * - power at TT on the workload
     - 59.059 mW
     - 59.138 mW
   * - mean ``clk`` insertion at SS (clock report)
     - 252.2 ps
     - 249.6 ps
   * - skew at SS, registers and SRAM clock pins
     - 53.2 ps
     - 52.2 ps
   * - ``min_clock_tree_path`` at SS, registers and SRAMs
     - 223.7 ps
     - 218.2 ps
   * - largest optimistic error of the models (FF)
     - 1.45 ps
     - 1.47 ps
   * - final cells
     - 60,023
     - 60,060

Release 1.6 is built from commit ``a47d3c3``. Its clean run passed the test
command (15 passed and 0 failed in 22 minutes), and ``make signoff`` built
the layout from ``rtl/`` and signed it off in 61 minutes:

::

    SIGNOFF PASS sge: 30 passed; not applicable: antenna, rebuilt, levels, faults

``lock``, ``record`` and every own check passed. The route stage of that
build listed no gcell edge over the adjusted capacity after either global
route, its final DEF is the working build's (SHA-256 ``e0034374...``), and
``make views`` then found nothing to build.

Release 1.5
-----------

Release 1.5 adds constrained patterns to the capture pattern test, aimed at
the registers that random patterns left unchanged. About a quarter of the
patterns set a few registers by name so that a named condition of the RTL
holds at the capture edge. The conditions are:

- the particle queue's pop in the stencil sequencer, which starts the weight
  unit and so opens its input clock gate ``u_spline_weights.u_capture_gate``,
- the active particle's last grid read,
- a completed weight set in the weight unit.

They are given in ``tests/capture/conditions.txt``, and the reference
reports how often each of them held. The flops that may never capture a new
value are now an exact list of single flops, each with its reason
(``tests/capture/unchanged.txt``), and a listed flop that does capture fails
the test as stale. Every scan flop captured a new value, on the delivered
netlist in 1,024 patterns and on the placed netlist in the 512 that CI now
runs, so the list is empty. ``make capture-rejects`` gains a
netlist copy with the enable of ``u_capture_gate`` tied low, which must
fail. The RTL, testbench, constraints, layout, sign-off configuration and
limits are those of release 1.4, and the final DEF keeps its SHA-256
checksum ``24b91ec5...``.

Release 1.5 is built from commit ``5e0b9c4``. Its clean run passed the test
command (15 passed and 0 failed in 18 minutes), and ``make signoff`` built
the layout from ``rtl/`` and signed it off in 54 minutes:

::

    SIGNOFF PASS sge: 30 passed; not applicable: antenna, rebuilt, levels, faults

``lock``, ``record`` and every own check passed, the capture test on the
delivered netlist among them (``CAPTURE PASS``, the figures of
``runs/12_constrained_capture.rst``). The final DEF equals release 1.3's,
and ``make views`` then found nothing to build.

Release 1.4
-----------

Release 1.4 adds the scan test protocol ``sge.stil`` to the hand-off, which
``make views`` writes from the netlist view and ``make check-views`` holds
to the chains traced in the netlist. It also adds the capture pattern test,
run on the delivered netlist (1,024 patterns) in ``make signoff`` and on the
placed netlist (256 patterns) in CI. The test was seen to fail on a STIL
copy with two cells swapped, one with an inversion mark dropped, a netlist
copy whose test clock mux selects on ``scan_en`` and one whose bank 0 clock
gate never opens (``make capture-rejects``). On the delivered netlist 6,664
of the 6,794 scan flops captured a new value, and the other 130 matched the
name patterns of ``tests/capture/exceptions.txt`` (replaced in 1.5), each group with its
reason. The review rows R32 to R36 were added, and the integration notes
were brought to the delivered layout. The layout, and with it every other
view, is release 1.3's.

Release 1.4 is built from commit ``1bbf0b5``. Its clean run passed the test
command (15 passed and 0 failed in 22 minutes), and ``make signoff`` built
the layout from ``rtl/`` and signed it off in 61 minutes:

::

    SIGNOFF PASS sge: 30 passed; not applicable: antenna, rebuilt, levels, faults

``lock`` and every own check passed, the capture test among them
(``CAPTURE PASS``). The final DEF equals release 1.3's, and ``make views``
then found the views already built. The test mode items and the listed miss
``saturation_edge`` (R32) stayed open.

Release 1.3
-----------

Release 1.3 clocks each SRAM macro through a clock gate that opens only in
the cycles in which the macro is enabled (specification, SRAM clock gates).
Every gate, the result queue's included, takes the macro's ``ce_in`` as its
enable. The block was laid out anew from ``rtl/`` on release 1.2's outline,
pins, pin order, macro places, power grid and floorplan scripts. Ports,
port budgets, clocks, modes, resets and the register map are release 1.2's,
and the abstract and the pin table came out the same files as release
1.2's. The power, the drop, the clock insertion and the timing models
changed for the tile.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure, TT on the workload unless stated
     - Release 1.2
     - Release 1.3
   * - power
     - 77.7 mW
     - 59.1 mW
   * - logic (clock network, registers, combinational), leakage included
     - 29.1 mW
     - 29.0 mW
   * - SRAM views, leakage included
     - 31.6 mW
     - 13.1 mW
   * - the specification's fixed macro power
     - 17.0 mW
     - 17.0 mW
   * - SRAM instance power in the IR analysis, grid bank, particle queue
       and result queue
     - 4.67, 5.66 and 5.66 mW
     - 3.08, 2.80 and 2.63 mW
   * - static drop, ``VDD`` and ``VSS``
     - 2.26% and 2.30%
     - 1.65% and 1.61%
   * - mean insertion of ``clk`` at SS, TT and FF
     - 226.9, 167.1 and 134.6 ps
     - 252.2, 189.5 and 154.5 ps
   * - skew over the registers and SRAM clock pins at SS, TT and FF
     - 35.5, 30.4 and 28.3 ps
     - 53.2, 38.2 and 28.9 ps
   * - largest optimistic error of the timing models
     - 0.31 ps (SS), 0.35 ps (FF), on ``grid_in_valid``
     - 1.42 ps (SS), 1.45 ps (FF), on ``part_in_valid``
   * - cells
     - 59,513
     - 60,023

Each grid bank's view draws 1.58 mW on the workload (3.17 mW before), the
particle queue's 0.30 mW and the result queue's 0.13 mW, its leakage alone.
The mean insertion of ``clk`` grew by 25 ps at SS, within its 350 ps limit.
Port budgets count from that mean and did not change, but a tile that
balanced its tree against the block's insertion had to take the new
figures.

The capture ECO of release 1.1 and the functional ECO of release 1.2 left
the flow, and with them the reverse patch, the base rebuild and the cone
search. The flow's clock tree, global route and ECO stages read the capture
constraints beside the functional and shift ones and repair the capture
mode with the others, so the delivered database became the ECO stage's
(``build/flow/eco/6_final``, in place of ``build/flow/function/8_final``).
The scan chains were stitched anew by location, with chains 1 and 7 holding
850 flops and the other six 849 (release 1.2: chains 4 and 7). The release
also added the macro clock count on the RTL and on the delivered netlist,
seen to fail on a copy with the banks' gate held open, the wrappers' unit
benches, the review rows R28 to R31, and the sign-off checks ``lock``,
``equiv``, ``rtl``, ``frozen`` and the goal ``power_mw`` (59.5 mW, from the
estimate made before the layout). Three of the sign-off's mutants fell in
the wrappers' enable, which is also the clock gate's. Two were caught, and
the third, which acts in scan mode only, was set aside by the sign-off's
rule.

Release 1.3 is built from commit ``a9aafa7``, and its layout is run 3,
signed off with ``--record`` at ``9a12f3d``. Its clean run passed the test
command (13 passed and 0 failed in 19 minutes), and ``make signoff`` built
the layout from ``rtl/`` and signed it off in 62 minutes:

::

    SIGNOFF PASS sge: 30 passed; not applicable: antenna, rebuilt, levels, faults

The delivered DEF equals the working build's (``24b91ec5...``), the
``record`` check found every figure of ``runs/signoff.csv`` again, every own
check passed, and ``make views`` then found the views already built.

Release 1.2
-----------

Release 1.2 adds one read-only field to the register map, ``STATUS`` bit 5
``force_saturated``, which tells the host in one read whether any force
record since the last core reset or ``energy_clear`` was saturated. It came
with its specification, model, review rows (R18 to R27), testbench checks
and fault copies. Every other register and field reads as before, and bit 5
reads as zero in earlier releases. The interface document gives its rules
(section Saturation flag).

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Address
     - Register
     - Change in release 1.2
   * - 0x14
     - ``STATUS``
     - bit 5 ``force_saturated``, sticky, set when a record with its
       ``saturated`` bit enters the result queue, cleared by
       ``energy_clear`` and by the core reset, kept through a configuration
       reset alone

The flag was added to the release 1.1 layout by a functional ECO that added
one register and the cells of two cones and moved no cell, in the database
``build/flow/function/8_final`` (59,513 cells). Ports, pins, port budgets,
clocks, modes and the outline were unchanged, and the abstract and the pin
table equalled release 1.1's. The new register was a sink of one ``clk``
leaf, and the mean insertion of ``clk`` at SS read 226.9 ps against
226.8 ps, with the skew over the registers at 27.7 ps against 27.6 ps. The
register entered scan chain 4, so chains 4 and 7 held 850 flops and the
other six 849, 6,794 scan flops in all. The placement log of release 1.0's
layout, which the ECOs kept, counted 6,793, with chain 7 the only one at
850. The locked capture budgets became optional entries, which left
``signoff/pending`` empty.

Release 1.2 is built from commit ``7cef327``. Its clean run passed the test
command (12 passed and 0 failed in 19 minutes), and ``make signoff`` built
releases 1.0 and 1.1, ran the functional ECO and signed off the delivered
layout in 56 minutes:

::

    SIGNOFF PASS sge_feco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The rebuilt base layouts had their releases' checksums (``51e0ae50...`` and
``30d92305...``), the delivered DEF equalled the working build's, the
``record`` check found every figure of ``runs/signoff.csv`` again, every
own check passed, and ``make views`` then found the views already built. Its
open items are listed in the README of that commit.

Release 1.1
-----------

Release 1.1 adds the capture mode (``test_mode`` high and ``scan_en`` low,
at 100 MHz), with its constraints among the views (``sge_capture.sdc``). In
that mode the reset ports reach the registers through the bypass, and the
first register of each synchronizer has a removal check against ``clk``.
The capture ECO added four hold buffers on those two paths to the release
1.0 layout, a ``BUFx4`` and a ``BUFx2`` on each reset port's branch to its
synchronizer's first register, and moved no cell. The timing models gained
clock tree path tables that describe the registers and SRAM clock pins, and
the models were compared with the block on every interface.

Release 1.1 is built from commit ``6b78ab7``. Its clean run passed the test
command (10 passed and 0 failed in 16 minutes), and ``make signoff`` built
release 1.0, ran the ECO and signed off the delivered layout in 59 minutes:

::

    SIGNOFF PASS sge_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The rebuilt release 1.0 final DEF had release 1.0's SHA-256 checksum
(``51e0ae50...``), the ``record`` check found every figure of
``runs/signoff.csv`` again, every own check passed, and ``make views`` then
found the views already built. Its open items are listed in the README of
that commit.

Release 1.0
-----------

Release 1.0 is the first layout of the block. It is built from commit
``32d9dd0``, with the RTL frozen at ``de4ac3d``, and its record is commit
``3e5edba`` (tag ``v1.0``), which changes only documents. Its clean run
passed the test command (10 passed and 0 failed in 12 minutes), and
``make signoff`` built the layout and signed it off in 39 minutes:

::

    SIGNOFF PASS sge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed, and ``make views`` found the views already built.
The final DEF is the same file as that of the clean rebuild of ``fbc0090``
(``runs/07_clean_rebuild.rst``), and the ``record`` check found every figure
of ``runs/signoff.csv`` again. Its open items are listed in the README of
that commit.

Earlier releases
----------------

Releases 1.0 to 1.2 sign off from their release commits, with their own
RTL, testbench, flow and configurations (``signoff/sge.toml``,
``signoff/sge_eco.toml`` and ``signoff/sge_feco.toml`` there). The main line
no longer builds them, because the stages that served only them left with
release 1.3. Such a release is rebuilt by a clean run of its release commit,
through the README's commands of that commit. The layout of release 1.3 and
later keeps release 1.2's pins from ``flow/release_1.2_pins.def``, cut from
release 1.2's delivered DEF by ``flow/frozen_start.py``, which names that
DEF's checksum.
