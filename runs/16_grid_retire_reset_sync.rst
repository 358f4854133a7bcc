Release 1.9: grid retirement, reset synchronizers and the clock report
======================================================================

Release 1.9 mends three faults of release 1.8's delivered design and lays
the block out again from the changed RTL. Two faults are in the RTL and one
in the clock report. The layout keeps release 1.2's pins, pin order and
outline, and the constraints, floorplan, power grid and supply points of
release 1.8. The route stage keeps a smaller reserve on M6 (below).

Faults and fixes
----------------

**Grid retired before its records were out.** The stencil sequencer
retired the grid at the edge after the flagged particle's last read was
issued, and the grid store emptied its state at once, so ``grid_in_ready``
rose and the next load began writing the banks about 14 cycles before the
flagged record was offered, or up to 257 records earlier under backpressure
on the force link. A core reset alone in that window lost the step's last
records, while the grid was already retired. The particles that the tile
then sent again were gathered against the next step's grid, and every later
step one grid late, with no error shown. The retire command did the same
once no particle was in the gather. Now the take of a record with
``end_of_step`` on ``force_out`` is registered and retires the grid at the
next edge, which a core reset asserted at the take does not stop. The retire
command waits until the result queue's room count, which holds each
particle that left the queue until its record has been taken, reaches zero,
and a core reset alone drops it, because the records that it waits for are
lost. Throughput and latency within a step are unchanged (``workload``: 16
and 54 cycles a particle, latency 39 and 83 cycles).

**Reset asserted through one sampling register.** Each reset synchronizer
cleared its first register from the input at once, and the second register,
the first to sample that change, was the reset register. Settling late from
a fall near its clock edge, it could reach the ready gates and the grid
store's accept term at different times, so the grid source could see a beat
taken that the beat counter did not count, or the AXI4-Lite master a
request that the register file did not take. A third register now samples
the second and is the reset register, so the assertion, as the release,
passes two plain sampling registers. A reset that falls between edges
``k - 1`` and ``k`` asserts from edge ``k + 1``, and one first sampled high
at edge ``s`` releases at ``s + 2``. The sign-off's crossing entry names
three stages (``crossings`` passed, 6 of 6 items).

**SRAM clock pins not held to the insertion limit.** ``flow/clock_report.tcl``
compared a group's largest arrival only where the group had a limit of its
own, so the ``sram`` and ``divider`` groups were printed and never judged.
Every group is now judged against the limit of each clock that reaches it.
``make test-clock-report`` gives the wire into bank 5's clock pin 400 ps by
an extra constraint (``tests/clock_report/sram_late.sdc``); on this
release's clock tree the report then fails with exactly one fault::

    fault: sram insertion 672.3 ps over the clk limit of 350.0 ps
    FAIL: clock tree at SS

Tests
-----

The testbench's new and changed checks were written from the interface and
integration documents by an engineer other than the RTL's author. On the
committed RTL before the two RTL fixes every run of the testbench failed in
the RTL simulator, and the ``clock_reset`` unit bench failed. Some of the
lines::

    ERROR cycle 20: core reset: part_in_ready 1 grid_in_ready 1 force_out_valid 0, all must be low
    ERROR cycle 227513: flagged record due at order 4: 14 beats of grid 1 taken before the flagged record of step 0
    ERROR cycle 228562: particle 2 (step 0): record 000100020000016b000000b7fffffe12, expected 0001000200013ffb00005a950000463f
    ERROR cycle 26333: grid_retire dropped by a core reset before its particle's record: STATUS grid state 0, expected 2 (STATUS 00000018)
    core reset asserted after 1 clk edges

On the fixed RTL all twelve runs pass in both simulators, and so do the unit
benches, ``tests/flag_checks.sh`` and the lane-count runs at 2 and 8 lanes.
The parts ``flagged_reset`` and ``flagged_held`` (run ``core_reset``) play
the filed case at orders 4 and 6. ``tb/README.rst`` lists what the bench
does not check, among it a core reset between the flagged record's take and
the retirement, and the rules that the documents gained without a check.

The capture test's rejects judged the broken copy with a dead configuration
clock by the first flop printed under ``capture: FAIL``. With this release's
netlist two weight unit registers were printed first, so the caught copy
was reported as accepted and CI failed once (15 passed, 1 failed, on
``6803b37``). The script now counts the configuration registers in the full
list (149 of the 151 flops that never captured).

Global route
------------

The route stage of this release's RTL with release 1.8's settings stopped
before detailed routing: one gcell edge over the adjusted capacity after
both global routes, over bank 5 at (108.87, 39.90) um. Four M6 wires
crossed an edge of three tracks, between gather lane 2's registers in the
channel west of the bank and their sinks east of it. Two of the four were
one net's round trip through a repair buffer placed east of the bank. Gather
lane 2 stood in the channel between banks 4 and 5 and lane 3 in the channel
between banks 5 and 6, both below the bank's top edge, and 86 of lane 2's
338 named cells were in the west channel already in the first, untimed
placement. M6 is the only horizontal layer across a macro, and there the
SRAM grid's stacks and a quarter held back left three tracks. Each idea was
judged at global route, from the same synthesis:

=============================================  ===========  =======================================
Trial                                          Edges,       After the repair, SS setup / FF hold,
                                               first /      and where the edges lay
                                               repaired
=============================================  ===========  =======================================
release 1.8's settings                         1 / 1        +7.6 / +2.8 ps, over bank 5
routability-driven timing placement            1 / 1        the same placement: the placer's
                                                            estimate peaked at 0.767 of its target
soft blockage between banks 5 and 6            9 / 4        -0.6 / +5.2 ps, over the particle queue
placement density 0.65                         3 / 3        -2.4 / +2.7 ps, over and beside the
                                                            result queue
reserve given back on M6 over each macro       160 / 157    border edges of each region cut to one
(a region adjustment)                                       track
M6 reserve 15%, M4, M5 and M7 25%              0 / 0        +8.0 / +2.5 ps
(release 1.9)
=============================================  ===========  =======================================

The blockage and the density moved the crossings to the other macros, and
the region adjustment of the router cut the capacity along each region's
border, so the reserve on M6 is lower everywhere. M6 is not the busiest
layer over the logic (below).

Layout run
----------

The layout was built from ``rtl/`` in the working build at the code of
``9643aa6`` (``make signoff SIGNOFF_ARGS=--record``, four threads for the
stages and eight for detailed routing and the sign-off). The route stage's
summary::

    global route | SS setup 8.0 (0.0) hold -4.9 (-4.9) | FF setup 77.1 (0.0) hold -12.1 (-46.3) | ...
    repaired | SS setup 8.0 (0.0) hold 10.5 (0.0) | FF setup 77.1 (0.0) hold 2.5 (0.0) | ...
    global route: 0 gcell edges over the adjusted capacity
    repaired: 0 gcell edges over the adjusted capacity

The ECO stage repaired setup at SS and hold at FF in three rounds, with no
router violation::

    before | SS setup -0.5 hold 11.4 | FF setup 73.3 hold -9.0 | ... | FF_capture setup 1677.4 hold -9.0
    after | SS setup 11.5 hold 13.1 | FF setup 78.2 hold 1.1 | ... | FF_capture setup 1677.4 hold 1.2
    after: cells 59957 (+212), slew 0, capacitance 0, fanout 0 violations

The hold aim of 7 ps was not met on one path, ``cfg_phase`` through three
hold buffers and its input buffer to ``u_clock_reset.u_divider.phase_port``:
the first round's hold repair brought it to +6.1 ps, the second round's
setup repair took SS setup on the same path from -0.5 to +11.5 ps and FF
hold back to +1.1 ps, and the third round's hold repair found no change
within its setup margin. The 710 ps outside the block leave that register
178.8 ps, so setup at SS and hold at FF meet on the same buffers.

============================  ===================  ====================
Figure                        Release 1.7 layout   Release 1.9
============================  ===================  ====================
worst setup, every mode, SS   +8.9 ps              +10.4 ps
worst hold, FF                +7.0 ps              +0.86 ps
capture removal, FF           +20.6 ps             +40.9 ps
power at TT                   59.148 mW            58.897 mW
placed cells (synthesized)    60,126 (54,479)      59,957 (54,038)
wire                          411,220 um           404,503 um
static drop, VDD / VSS        1.65% / 1.61%        1.64% / 1.80%
clk insertion, mean at SS     254.2 ps             233.9 ps
largest insertion, SS         298.3 ps (SRAM pin)  276.3 ps (SRAM pin)
skew at SS                    53.4 ps              53.2 ps
============================  ===================  ====================

Sign-off
--------

``make signoff`` in the working build::

    PASS  crossings    6 of 6 items passed
    PASS  slack        63 of 63 items passed
    PASS  bench        15 of 15 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sge: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The worst items: setup at SS +10.4 ps and hold at FF +0.86 ps, both on
``cfg_phase`` to ``u_clock_reset.u_divider.phase_port``; capture removal at
FF +40.9 ps at ``u_cfg_reset_sync.stage_1``; drop 1.80% on ``VSS``; 58.9 mW.
Mutants: 27 of 30 and 18 of 20 in control logic, the same five survivors as
release 1.8.

Own checks on the same build: the clock report at SS, TT and FF and both of
its bad inputs, the scan flush, the four-state check, the macro clock count,
the capture test (1,024 patterns), the floorplan, scan and threshold
checks, the views, the port arcs (none optimistic, the most pessimistic
2.01 ps) and the ECO comparison's bad input passed. Three failed:

- ``test-port-arcs`` caught the bare slow model (624 optimistic arcs) but
  named ``s_axil_araddr[3]``, which on this layout reads 0.01 ps
  pessimistic. The check now takes any read address bit, and passed on the
  same build.
- ``eco-correlation``, in one scene::

      mode         eco setup  sign-off  eco-so  eco hold  sign-off  eco-so  verdict
      shift    SS    1229.05   1227.18   +1.87     13.09     13.18   -0.09  FAIL: the eco reads better by over 1.0 ps

  The worst shift setup at SS is the path from ``rst_n`` through the reset
  bypass to ``part_in_ready``. The layout timer gives the ``rst_n`` port no
  driver delay under its ``set_max_delay -ignore_clock_latency`` exception
  (0 against 2.9 ps in the sign-off; the capture scene, which has no such
  exception, gives 2.69 ps), and it takes a budget register clocked 1.9 ps
  later. On release 1.7's layout another path was the worst of that scene.
  The check stays as it is and fails, a listed miss.
- ``stuck-at``, the listed miss of release 1.8 (below).

Stuck-at coverage
-----------------

The coverage run of ``atpg/flow.py`` on the delivered netlist of this
release (eight threads)::

    faults: 466710 uncollapsed, 339610 collapsed (members 466710)
    detected by the capture patterns      274156       392686
    detected by the chain test             32320        38359
    tied                                     140          281
    redundant                              13528        13589
    not detected                           19466        21795
    test coverage 94.03% (306476 of 325942), fault coverage 90.24% (306476 of 339610)
    coverage: FAIL, test coverage 94.03% is below the aim of 98.0%

Not detected: clock tree 14,352, test-mode logic 3,262 (3,014 of them
``scan_en`` stuck at 0), SRAM write cone 1,023, bank crossbar 663, particle
queue 116, result queue 27, clock and reset unit 14, reset synchronizers and
divider 9. The two new synchronizer registers added two flops off the
chains (eight in all). The pattern view holds 2,113 patterns (1,759 with one
capture pulse, 194 with two, 152 with three and 8 with four) in 1,801,253
cycles, 18.01 ms at 100 MHz, with 3.81% of the expected bits masked. Its
replay on the delivered netlist compared 14,271,668 bits with no mismatch
and no unknown. The 22 planted copies (59 faults) agreed with their
classes, 132 of 132 sampled redundant faults were proved in 110 s, and every
bad input of these checks was refused.

Clean run
---------

A new clone of the release commit ``d911d2e``, with an empty home folder,
passed the test command (``.ci/run``: 16 passed, 0 failed, in 14 minutes 47
seconds) and ran ``make signoff`` in 56 minutes 39 seconds. It built the
layout from ``rtl/`` with the working build's final DEF (SHA-256
``177fbed215280c4e...``)::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS sge: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks gave the working build's results: all passed, the port arcs'
rejects among them, but ``eco-correlation`` (shift, SS, +1.87 ps) and
``stuck-at`` (94.03%), so ``make signoff`` exits 1 on those two listed
misses. The replay compared 14,271,668 bits with no mismatch, the 22 planted
copies agreed, and 132 of 132 sampled redundant faults were proved in 112 s.
