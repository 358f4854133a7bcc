Release 1.10: a retire command dropped by the core reset around its write
==========================================================================

Release 1.10 mends one fault of release 1.9's RTL and lays the block out
again from it. The layout keeps release 1.2's pins, pin order and outline,
and release 1.9's constraints, floorplan, power grid and route settings.

Fault and fix
-------------

**A waiting retire command acted after a core reset.** A command waits in
the register file until the core, out of reset, takes it. The core reset
dropped a retire command only once the core had taken it. A retire command
that waited during a core reset alone, or whose write was under way or
performed during it, was taken in the first cycle out of reset and acted
with the room count at zero, because the reset had emptied the queues. The
grid was retired at the next edge, before any particle that the tile sends
again could leave the queue, and those particles were gathered against the
next grid with no error shown. The interface document also gave two rules
for a command written during the reset: Registers said that it is taken
after the reset and acts, and the integration notes' Sequencing 6 that the
reset drops it.

A flag in ``rtl/sge.sv`` is now set in any cycle of the core reset in which
a ``grid_retire`` write is under way (address and data held in the register
file, until the edge that performs it) or waits for the core, and is held
until the command leaves the register file. The core still takes the
command after the release and the write is answered, but the command does
not act, so the grid stays loaded for the particles that the tile sends
again, and the command that the tile writes again after them retires it.
A command taken before the reset and waiting for records is dropped by the
sequencer, as in release 1.9. The documents give one rule: a core reset
alone drops a retire command that has not yet retired its grid, one written
during the reset included, and any other command written during the reset
acts after it.

Tests
-----

The testbench's new part ``retire_reset`` (run ``core_reset``) and the
changed retire check of ``command_reset`` were written from the documents by
an engineer other than the RTL's author. In ``retire_reset`` grid G is
loaded and particles A and B are gathered with ``force_out_ready`` low, so
that A's record is held on ``force_out`` and B's waits in the result queue.
The retire write is taken at ``cfg_clk`` edge a and performed at a + 2. The
core reset asserts at a + 1, a + 2, a + 3 and a + 4, at a - 10 (the write
taken and performed during the reset) and at a + 1 for one cycle only, at
order 4 and at order 6. The tile sends A and B again and writes the command
again, as Sequencing 6 directs. A and B must be exact against G, G must stay
loaded until the command written again, and the next grid's particles must
be exact.

On release 1.9's RTL the part failed in both simulators, at a + 1, a + 2,
a - 10 and the one-cycle pulse at both orders, and passed at a + 3 and
a + 4, where the sequencer already dropped a command that it had taken::

    ERROR cycle 1219: order 4, core reset at a + 1: grid after the core reset: STATUS grid state 0, expected 2 (STATUS 00000010)
    ERROR cycle 3861: order 4, core reset at a + 1: grid_in_ready high at 2649 edges since COMMAND was written, expected the grid kept
    ERROR cycle 4931: particle 0 (step 0): record 000000000000009a00000192fffffff7, expected 00000000000046cdffffadb8ffffd4e2; ...
    BENCH FAIL: 22 errors, retire_reset

The part ``command_reset`` had checked the old Registers rule, that a
``grid_retire`` written during a core reset empties the grid after the
release. On the fixed RTL it failed with ``grid_retire written during a core
reset: STATUS grid state 2, expected 0``. Its expectation was changed to the
one rule that the documents now give, and on release 1.9's RTL it then
fails with ``STATUS grid state 0, expected 2``. On the fixed RTL all twelve
runs pass in both simulators, and so do the unit benches and the lane-count
runs at 2 and 8 lanes::

    part command_reset: 196 particles accepted, 169 records checked, 5420 grid beats, 10130 cycles, 0 errors
    part retire_reset: 144 particles accepted, 120 records checked, 13312 grid beats, 21766 cycles, 0 errors
    BENCH PASS

Not checked (``tb/README.rst``): the exception of Sequencing 6, in which
the tile need not write the command again because ``grid_in_ready`` has
been high since, is never reached; a command written again that waits for
records and is then reset; a reset input that falls at any point other than
0.2 of a period after an edge.

Layout run
----------

The layout was built from ``rtl/`` in the working build at the code of
``20f3f4c`` (``make eco``, then ``make signoff SIGNOFF_ARGS=--record``),
with release 1.9's settings, four threads for the stages and eight for
detailed routing and the sign-off. The synthesis gave 54,276 cells (54,038
in release 1.9). The route stage listed no gcell edge over the adjusted
capacity and needed no change::

    global route | SS setup 6.1 (0.0) hold -4.4 (-4.4) | FF setup 77.4 (0.0) hold -3.9 (-11.8) | ...
    repaired | SS setup 7.4 (0.0) hold 12.3 (0.0) | FF setup 77.4 (0.0) hold 3.3 (0.0) | ...
    global route: 0 gcell edges over the adjusted capacity
    repaired: 0 gcell edges over the adjusted capacity

The ECO stage repaired hold at FF in its first round and changed nothing in
the next two, with no router violation::

    before | SS setup 4.1 hold 13.0 | FF setup 76.5 hold -5.5 | ... | FF_capture setup 1667.0 hold -5.5
    after | SS setup 4.1 hold 14.2 | FF setup 76.5 hold 3.5 | ... | FF_capture setup 1667.1 hold 3.5
    after: cells 60287 (+212), slew 0, capacitance 0, fanout 0 violations

As in release 1.9, the path from ``cfg_phase`` through three hold buffers to
``u_clock_reset.u_divider.phase_port`` binds both setup at SS and hold at
FF, so the ECO's hold aim of 7 ps is not met there.

=============================  ====================  ====================
Figure                         Release 1.9           Release 1.10
=============================  ====================  ====================
worst setup, every mode, SS    +10.4 ps              +3.13 ps
worst hold, FF                 +0.86 ps              +3.33 ps
capture removal, FF            +40.9 ps              +36.2 ps
power at TT                    58.897 mW             58.778 mW
placed cells (synthesized)     59,957 (54,038)       60,287 (54,276)
wire                           404,503 um            405,384 um
static drop, VDD / VSS         1.64% / 1.80%         1.60% / 1.59%
clk insertion, mean at SS      233.9 ps              235.0 ps
largest insertion, SS          276.3 ps (SRAM pin)   279.5 ps (SRAM pin)
skew at SS                     53.2 ps               50.8 ps
=============================  ====================  ====================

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

The worst items: setup at SS +3.13 ps (functional mode) and hold at FF
+3.33 ps (shift and capture modes), both on ``cfg_phase`` to
``u_clock_reset.u_divider.phase_port``; capture removal at FF +36.2 ps at
``u_cfg_reset_sync.stage_1``; drop 1.60% on ``VDD``; 58.78 mW.

Own checks on the same build: the clock report at SS, TT and FF and both of
its bad inputs, the scan flush, the four-state check, the macro clock count,
the capture test (1,024 patterns, every one of the 6,795 scan flops
captured), the floorplan, scan and threshold checks, the views, the port
arcs' bad input, the ECO comparison and its bad input passed. The ECO
comparison, a listed miss in release 1.9, now finds every scene within
1.0 ps (the worst shift setup at SS is another path on this layout)::

    func     SS       3.07      3.13   -0.06     14.19     14.14   +0.05  agrees
    shift    SS    1205.43   1205.31   +0.12     14.19     14.14   +0.05  agrees
    pass: in every scene the eco's worst setup and hold are within 1.0 ps of the sign-off's, or worse

Two failed:

- ``port-arcs``, at FF on one arc::

      FF  force     force_out_data[124] output min     184.37    184.37        0.01  optimistic   no

  The early clock-to-output arcs had no margin, since none had been
  optimistic on release 1.6's layout. ``flow/model_margins.py`` now takes
  0.5 ps off them, and the check then passed on the same build (below).
- ``stuck-at``, the listed miss of release 1.8 (below).

Stuck-at coverage
-----------------

The coverage run of ``atpg/flow.py`` on the delivered netlist (eight
threads)::

    faults: 467826 uncollapsed, 339886 collapsed (members 467826)
    detected by the capture patterns      274456       393809
    detected by the chain test             32283        38459
    tied                                     140          275
    redundant                              13510        13592
    not detected                           19497        21691
    test coverage 94.02% (306739 of 326236), fault coverage 90.25% (306739 of 339886)
    coverage: FAIL, test coverage 94.02% is below the aim of 98.0%

Not detected: clock tree 14,308, test-mode logic 3,294, SRAM write cone
1,020, bank crossbar 692, particle queue 117, result queue 31, clock and
reset unit 15, SRAM read cone 12, reset synchronizers and divider 8. The
pattern view holds 2,127 patterns (1,810 with one capture pulse, 190 with
two, 83 with three and 44 with four). Its replay on the delivered netlist
compared 14,367,319 bits in 1,813,133 cycles (18.13 ms at 100 MHz) with no
mismatch and no unknown, and 3.9% of the expected bits are masked. The 26
planted copies agreed with their classes, 132 of 132 sampled redundant
faults were proved in 99 s, and every bad input of these checks was
refused.

Clean run
---------

A new clone of the release commit ``f5bd7a2``, with an empty home folder,
passed the test command (``.ci/run``: 16 passed, 0 failed, in 10 minutes 9
seconds) and ran ``make signoff`` in 51 minutes 57 seconds. It built the
layout from ``rtl/`` with the working build's final DEF (SHA-256
``9c461d126699e175...``)::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS sge: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks gave the working build's results: all passed, the port arcs
with the early margin and the ECO comparison among them, but ``stuck-at``
(94.02%), so ``make signoff`` exits 1 on that listed miss. The replay
compared the pattern view with no mismatch, the 26 planted copies agreed,
and 132 of 132 sampled redundant faults were proved in 97 s.
