Release 1.8: stuck-at coverage of the scan test
===============================================

Release 1.8 gives the block's stuck-at fault coverage in the capture mode
and hands the tile the pattern set as a STIL view, ``sge_patterns.stil``. No
test generator on this machine takes the block, so the fault list, the fault
simulator, the test generator and the redundancy proofs are the project's
own code in ``atpg/``. The RTL, testbench, constraints and layout are
release 1.7's. The figures below come from the working build's coverage run
of release 1.8 (``build/atpg/final``, ``atpg/flow.py`` as the Makefile runs
it, on eight threads) on the delivered netlist ``build/flow/views/sge.v``
(SHA-256 ``6d5d61f0...``, the same file as ``6_final.v``) and its scan view
``sge.stil`` (``65f9023b...``), unless a section names another run.

Test coverage is 94.10%, below the aim of 98%. The clock tree class alone
holds 4.35 points of the figure.

Test model
----------

The fault simulator models what a tester can do in the capture mode of the
scan view. ``test_mode`` is high, and ``cfg_clk`` is ``clk`` through the test
clock mux. A pattern loads the chains with ``scan_en`` high, both resets
high and ``cfg_phase`` and the other data inputs at 0. With ``scan_en`` low
and ``scan_in`` at 0 it then drives its own values on every data input, on
both resets and on ``cfg_phase``, and gives one to four pulses of ``clk``.
The outputs are strobed before each pulse, and the chains are unloaded
while the next pattern loads.

Values are 0, 1 and X, and every cell is evaluated from its Liberty
function. Clock gates are evaluated as logic. The gated clock is
``CLK & (ENA | SE)`` with the enable of the current frame, and a flop or SRAM
takes a new value only where its clock pin rises. Where that edge is
unknown, a flop keeps a known state only if the new value equals it, and an
SRAM loses its content.

The SRAMs follow the project's model (``tests/models``). Their content and
read data are unknown at the start of every pattern, and a read is known
only for a word written at an earlier pulse of the same pattern. The rule of
this release would also let a word written in an earlier pattern of the set
be known. The simulator is stricter than that, so that every pattern stands
alone. Faults inside the macros are out of scope, because the block has no
memory built-in self-test. Faults on the macro pins are in the list.

A pattern detects a fault where a strobed output or an unloaded scan cell
is 0 or 1 in both the fault-free and the faulty machine, the two differ, and
the file does not mask the bit. A fault whose effect reaches a data pin of
the clock network (a clock gate's enable, for example) is not credited in a
block of 64 patterns where that happens, because the gated clock could then
follow the faulty state. Three faults did so in the coverage run.

Scan-path faults are credited only by the chain test. They are the faults in
the shift-mode fan-in of every SI, SE and CLK pin of a scan flop, of every
pin of the six flops off the chains and of the ``scan_out`` ports, traced
with ``scan_en``, ``test_mode`` and both resets at 1 and ``cfg_phase`` at 0.
A cell input that cannot reach the cell's output under those constants is
not followed. A fault held at its stuck value all through the shift (SE
stuck at 1, for example) is not a scan-path fault. The chain test is
simulated in shift mode from every flop unknown, for 1,716 cycles (twice the
longest chain and 16), with the stream 0011 repeated on each ``scan_in`` and
shifted by one cycle from chain to chain.

Fault list
----------

``atpg/circuit.py`` reads the netlist, 29 Liberty files of the kit for its
235 cell types and the chains of ``sge.stil``. It checks the 210 outputs of
the 207 combinational types against their Liberty functions on every input
combination, and every chain link against the STIL file in shift mode. The
netlist holds 60,136 cells: 53,164 combinational cells, 126 tie cells, 36
clock gates, 6,794 scan flops, 6 flops off the chains and 10 SRAMs.

A stuck-at-0 and a stuck-at-1 fault is placed on every signal pin of every
cell and macro instance and on every port, with the clock tree's buffers,
inverters and clock gates included. The faults are collapsed by the usual
gate equivalences: a net with a single load, buffers and inverters, the
controlling values of AND, NAND, OR and NOR, and an output port with a
single driver. Tied faults are found by three-valued constant propagation
from the tie cells and ``test_mode`` high, with every other input unknown.

============================================  =========  ===========
Group                                         Collapsed  Uncollapsed
============================================  =========  ===========
capture faults, credited by the patterns      291,718    410,734
scan-path faults, credited by the chain test  49,788     56,121
tied at 0                                     116        232
tied at 1                                     24         45
total                                         341,646    467,132
============================================  =========  ===========

Patterns
--------

The candidates come in four sets, in this order, and each pattern is kept
only where it detects a fault that no earlier pattern detects.

1. The capture test's 1,024 patterns from seed 1450
   (``tests/capture/patterns.py``), with two capture pulses in 256, a reset
   asserted in 512 and every fourth constrained. ``cfg_phase`` is 0 in all
   of them.
2. Single-pulse patterns from the test generator for the 32,815 capture
   faults that the capture test leaves. The generator encodes one frame for
   Z3 with every scan cell and data input free, the SRAM outputs unknown and
   the flops off the chains at their values after a load, and asks for a
   difference at an output or at a scan cell's next state. With 2 s a fault
   and 1,200 s in all it found 7,354 patterns in 116 s and called 25,461
   faults untestable in that model.
3. SRAM write and read patterns, 32 for each of the ten macros, three pulses
   each. The first pulse writes a word at a known address, the second reads
   the same address, and the third takes the read data into the registers
   behind the macro. For the grid banks the solver also met a drawn address
   and data word, for the two queues a drawn address.
4. SRAM patterns of four pulses, 96 for each macro from another seed, so
   that the read data passes one more register stage before the unload.

The fault simulation of the 9,347 candidates kept 2,145. Counted by the
first pattern that detects each fault (``final/detected.txt``), with the
chain test's 32,300 faults in every row and the tied and redundant classes
of the end of the run:

=======================================  =====  ===========  ==========  =========  ==========
Patterns                                 Kept   By patterns  With flush  Test cov.  Fault cov.
=======================================  =====  ===========  ==========  =========  ==========
capture test alone                       713    258,903      291,203     88.65%     85.24%
and the generated single-pulse patterns  1,978  266,257      298,557     90.88%     87.39%
and the SRAM write and read patterns     2,139  276,805      309,105     94.10%     90.48%
and the four-pulse SRAM patterns         2,145  276,815      309,115     94.10%     90.48%
=======================================  =====  ===========  ==========  =========  ==========

The capture test's own fault simulation (``random.log``) and that of all
candidates (``final.log``) end::

    patterns 960 to 1023: 258903 of 341646 faults detected, 5.2 s
    kept 713 of 1024 patterns

    patterns 9344 to 9346: 276815 of 341646 faults detected, 21.2 s
    kept 2145 of 9347 patterns

Every fault for which the generator found a pattern was detected by the
generated patterns. The SRAM patterns of three pulses added 10,548 faults,
all of which the generator had called untestable with the SRAM outputs
unknown, and the 960 patterns of four pulses added 10 more.

Classes and coverage
--------------------

The fault simulation of the file as read back, with its masks and its chain
test, sorts every collapsed fault into one class (``classes.log``):

=================================  =========  ===========
Class                              Collapsed  Uncollapsed
=================================  =========  ===========
detected by the capture patterns     276,815      394,675
detected by the chain test            32,300       37,690
tied                                     140          277
redundant                             13,004       13,091
not detected                          19,387       21,399
total                                341,646      467,132
=================================  =========  ===========

Test coverage is 94.10% (309,115 of 328,502) and fault coverage 90.48%
(309,115 of 341,646). Over the uncollapsed faults they are 95.28% and
92.56%. The chain test detected 32,300 of the 49,788 scan-path faults.

The coverage check (``make stuck-at``, ``atpg/classes.py``) fails below the
aim of 98% test coverage, and fails here::

    coverage: FAIL, test coverage 94.10% is below the aim of 98.0%

The aim needs 321,932 detected faults, 12,817 more than this run. Three
attempts are in this run: the capture test's patterns with the generated
single-pulse patterns (90.88%), then the SRAM write and read patterns of
three pulses (94.10%, 309,105 faults), and then 960 SRAM patterns of four
pulses (94.10%, 309,115 faults). The check stays in and fails, and the
figure is a listed miss. The coverage run returns the check's status, and the Makefile still
writes the view from it.

Faults not detected
-------------------

.. list-table:: Faults not detected, by where they lie
   :header-rows: 1
   :widths: 22 10 68

   * - Group
     - Faults
     - Cause
   * - clock tree
     - 14,304
     - 14,264 are scan-path faults: 13,600 on flop clock pins, 590 on the
       inputs of clock buffers and inverters, 72 on clock gate pins and 2 on
       ports. A flop whose clock is stuck never takes a value, so it holds
       its power-up state, which is unknown. Every value that it and the
       flops after it on its chain shift out in the chain test and in the
       patterns is then unknown in a three-valued simulation, and a
       detection is credited only at a bit known on both sides. No pattern
       can be credited with these faults, although a tester would see the
       chain test fail. The other 40 lie on the clock pins of the SRAMs and
       of their clock gates, and show only through a read.
   * - test-mode logic
     - 3,231
     - 3,208 are scan-path faults: 2,983 on the SE pins of scan flops
       stuck at 0, 22 on the SE pins of clock gates and 203 on the
       ``scan_en`` buffer tree. A flop with SE stuck at 0 takes its D in
       every shift cycle. For 2,577 of the 2,983 that D depends on the
       flop's own state, on a flop after it on its chain or on an SRAM
       output, so in the chain test the flop starts unknown and stays
       unknown, and so does every flop after it. The other 406 were not
       analysed. The 23 capture faults, among them SE stuck at 1 of the
       ten SRAM clock gates and the B2 inputs of the two reset bypass muxes,
       are testable in one frame with the SRAM outputs and the flops off the
       chains free, and untestable for the generator.
   * - SRAM write cone
     - 1,014
     - Testable in one frame, where the proof observes the macro pins, but a
       difference at a macro input shows only through a later read of the
       word written. The SRAM patterns write and read one word each, and
       did not show these.
   * - units ``u_bank_crossbar`` (668), ``u_particle_queue`` (118),
       ``u_result_queue`` (33)
     - 819
     - The fan-out of each of them meets gates that also take SRAM read
       data. They are testable in one frame with the read data free, and
       untestable for the generator with it unknown. They need known read
       data, which in this model means a write earlier in the same pattern.
   * - unit ``u_clock_reset``
     - 11
     - 10 scan-path faults on the inverters between the divider's two flops
       and between the synchronizers' stages, on the tie cell of the first
       stages' SETN, and on the input buffers of both resets and of
       ``cfg_phase``. They reach only flops off the chains, which the chain
       test cannot observe. One capture fault (``hold7114/A`` stuck at 0,
       on the ``cfg_phase`` input) reached a data pin of the clock network
       and was not credited.
   * - reset synchronizers and divider
     - 8
     - D, RESETN and SETN of the two first stages. They are off the chains,
       and in test mode the bypass takes the reset input in place of the
       second stage, so no chain observes them.

Every one of the 1,899 capture faults not detected is testable in one frame
by the proofs below and untestable for the generator. Most of them are the
SRAM shadow and the logic off the chains, which only the procedure rules
out, and all of them stay in the denominator.

Design changes for the hard classes
-----------------------------------

No RTL or layout changes in this release. Three changes would remove the
classes above in a later one:

* **Clock tree (14,304 faults, 4.35 points).** Scan cells with an
  asynchronous reset or set, or a test reset of the chains, so that a flop
  with a dead clock holds a known value before the chain test. With all of
  these detected the figure would read 98.45%. The same reset would give the
  flops behind a stuck SE a known start. Whether the chain test would then
  show them was not simulated.
* **SRAM shadow (1,833 faults in the write cone, the crossbar and the
  queues).** A memory bypass (write-through in test mode) or observe points
  on the SRAM inputs, so that a write shows in the same capture.
* **Logic off the chains (19 faults).** Scan on the reset synchronizers and
  the divider.

Redundancy proofs
-----------------

The test generator's proof mode took every capture fault that no candidate
detected, 14,903 in all. It encodes one capture frame with every flop
state, SRAM output and input free (the resets, ``cfg_phase`` and
``scan_in`` included), ``test_mode`` at 1 and ``scan_en`` at 0, and asks
for a difference at any output, any next state (the flops off the chains
included) or any SRAM pin or clock edge. An unsatisfiable answer makes the
fault redundant. With 10 s a fault and 1,200 s in all (``prove.log``)::

    prove: 14903 targets, testable 1899, redundant 13004, timeout 0, skipped 0, 534577 ms of fault time, 67769 ms wall, 8 threads

``make redundant-proofs`` draws a sample of 132 of the 13,004 redundant
faults with seed 1 and ``tools/redundant_proof.sh`` plants them in 17
netlist copies, up to eight faults whose cones do not meet in each. The
equivalence checker proved every copy equal to the delivered netlist in
the capture frame, with ``test_mode`` held at 1 and ``scan_en`` at 0, the
registers paired by name and the SRAM macros compared at their pins, in
about 10 s a copy (``build/atpg/proofs``), with limits of 300 s a proof and
3,600 s in all::

    redundant proof: 132 of 132 faults proved in 290 s (per proof at most 300 s, in all 3600 s)
    redundant proof: PASS

The proof fails on a fault that a pattern detects. Fault 0 (``_061265_/A``
stuck at 0, detected by pattern 0) claimed redundant was planted alone, the
equivalence checker found the copy different from the delivered netlist,
and the script failed with ``proof 0 testable`` (``build/atpg/proofs_wrong``).

Pattern view
------------

``atpg/stil_patterns.py`` writes the 2,145 kept patterns and their
fault-free responses as ``sge_patterns.stil`` (377,932 lines, 34.0 MB). It
holds the protocol's signals, chains and timing, the macro ``test_setup``,
the procedures ``load_unload`` and ``capture_1`` to ``capture_4``, a chain
test and the patterns. 1,789 patterns have one capture pulse, 189 have
two, 161 have three and 6 have four. The fault simulation behind the
figures above reads the patterns, the chain test and the masks back from
the file alone.

A bit given as X in the file is masked. Of the 15,054,450 expected bits at
the strobes and the unloads, 579,689 are masked (3.85%): 545,897 of the
14,573,130 unloaded bits (3.75%) and 33,792 of the 481,320 strobed ones
(7.02%). The chain test adds 13,728 expected bits, of which 6,794 are
masked. These are its first pass through each chain, before the stream
reaches ``scan_out``.

At 100 MHz (10 ns a cycle) the file takes 1,828,492 cycles, which the
reader counts as well:

=====================================  =========================================  =========
Part                                   Cycles                                     Total
=====================================  =========================================  =========
``test_setup``                         2                                          2
chain test                             1,716                                      1,716
``load_unload`` before each pattern    2,145 x 850                                1,823,250
capture pulses                         1,789 x 1 + 189 x 2 + 161 x 3 + 6 x 4      2,674
final unload                           850                                        850
total, 18.28 ms at 100 MHz                                                        1,828,492
=====================================  =========================================  =========

A copy of the file with 1,000,000 more bits masked outside the chain test
must lower the figure, and did (``masked.txt``)::

    detected by the capture patterns with the file's masks 276815, with 1000000 more masked bits 276772

Replay and fault-free agreement
-------------------------------

``make replay-final`` (``tools/replay.sh``, ``atpg/replay_tb.sv``) replays
``sge_patterns.stil`` on the delivered netlist ``6_final.v`` in the
simulator, through the block's pins alone, with the loads, inputs, expected
values and masks that ``atpg/stil_patterns.py read`` takes from the file.
Nothing is set or read by name and no SRAM content is restored. It first
holds the file's chains to the chains traced in the netlist::

    REPLAY DONE: 1828492 cycles, 14481695 compared bits, 0 mismatches, 0 unknown at compared bits
    replay: PASS, build/flow/views/sge_patterns.stil on build/flow/eco/6_final.v

The replay took 700 s. ``make replay-rejects`` makes two bad copies of the
view's chain test and first 32 patterns, and the replay fails on each::

    rejected  flip (flipped observed bit 0 of the file (chain_test, offset 425139) from H to L): FAIL: 1 mismatches and 0 unknown values among 223600 compared bits
    rejected  reverse (reversed the 849 ScanCells of chain_0): FAIL: chain chain_0 lists 849 cells, the netlist traces 849, first difference at cell 0

The reversed chain is caught by the chain check, since the pin data of the
file do not change. Read back, such a file maps the states to the wrong
cells, and the views check fails on a view with chain 5 reversed
(``make test-check-views``).

``make fault-free-final`` holds the fault simulator's fault-free responses
to the capture test's 1,024 patterns against the trace of the capture
test's netlist simulation (``atpg/trace_agreement.py``). Every bit that the
fault simulator knows agrees. The rest depend on SRAM content that the
capture test restores by name and the fault simulator takes as unknown::

    1024 patterns: 6908691 bits compared, 278765 unknown to the fault simulator, 0 mismatches
    trace agreement: PASS

With the function of ``AO21x1_ASAP7_75t_L`` inverted in the fault
simulator, the same check finds 654,938 mismatches and fails. The replay
above is the same agreement for every pattern of the view, the generated
ones included.

Planted faults
--------------

``make planted-final`` selects 64 faults in 27 netlist copies
(``atpg/plant.py select``, seed 1): faults in one copy have cones that do
not meet over four pulses. The copies cover the five classes (49 detected by
the capture patterns, 1 by the chain test, 2 tied, 5 redundant and 7 not
detected) and 55 cell types, among them the input and output pins of both
SRAM types, clock buffers and clock gates, the flops off the chains, the tie
cells and a pin held by ``test_mode``. Each copy is planted in the netlist
(``atpg/plant.py``), predicted by the fault simulator as one multiple fault,
replayed in the simulator on the view's first 128 patterns and the 14 more
that first detect a planted fault (142 patterns, with the chain test), and
compared bit by bit at the strobed outputs and the unloaded ``scan_out``
bits, chain faults on the chain test alone. Every copy agreed with the
fault simulator, and every fault's differences lay in its own cone, for
example::

    965736 bits of the capture strobes, the unloads and the flush compared
    compare: PASS, 3 planted faults agree with the fault simulator

The check also holds the fault simulator's own verdict on each planted
fault to its class. ``make planted-rejects`` plants fault 307243
(``u_particle_queue.u_sram.u_macro/wd_in[114]`` stuck at 1, not detected)
and runs the fault simulator with ``--observe-macro-inputs``, which counts a
difference at an SRAM input pin as observed. The check fails on it::

    DISAGREE fault 307243 (undetected): the fault simulator's run of this copy credits it at pattern 0
    compare: FAIL, 1 disagreements

The working build's copies ran before the verdict check was added to
``atpg/planted.py``; the clean run of the release runs both.

CI runs the same check on the placed netlist beside the capture test
(``make atpg-ci``, ``atpg/ci.py``). The fault simulator's responses to the
capture test's first 64 patterns must agree with its trace (433,674 bits
compared, no mismatch), and one copy holds one fault of each class, drawn
until their cones do not meet. The chain fault is a stuck input of a
``scan_out`` buffer, which leaves every load intact, so that the copy can
hold it with the capture faults; the unloads of its chain are left out and
it is judged on the chain test and the strobes. In the working build's run
of ``atpg/ci.py`` the copy agreed::

    161613 capture            28       28      0  _088635_/A1 stuck-at 1
    280853 chain             515      515      0  scan_out_buffer448/A stuck-at 1
    301834 tied                0        0      0  u_lane[3].u_gather_lane.dtheta_high[43]$_DFF_P_/D stuck-at 0
     33176 redundant           0        0      0  _068030_/A3 stuck-at 1
    279672 undetected          0        0      0  remap5238/B1 stuck-at 1
    compare: PASS, 5 planted faults agree with the fault simulator

Run times
---------

Steps of the coverage run on eight threads (``times.txt``). The drawing of
the capture test's patterns before it is not timed.

=============================================  ========
Step                                           Time (s)
=============================================  ========
fault list                                     17.0
capture test patterns                          0.4
fault simulation of the capture test           5.4
test generation                                117.3
SRAM write and read patterns                   1.3
SRAM patterns of four pulses                   3.8
fault simulation of every candidate            21.7
redundancy proofs                              69.2
pattern view                                   25.6
pattern view read back                         36.7
fault simulation of the file, with the flush   304.7
pattern view with extra masks                  16.4
masked view read back                          44.1
fault simulation of the masked view            20.6
total                                          684.2
=============================================  ========

Most of the file's fault simulation is the chain test of the 49,788
scan-path faults, 64 faults a word over 1,716 cycles. The other checks of
``make signoff`` took, in the working build and side by side on up to 15
threads: the replay 700 s, the replay's bad copies and the fault-free
agreement a few minutes each, the redundancy sample 290 s, the 27 planted
copies in three runs of four threads about 25 minutes, and the bad
simulator's copy 250 s.

CI time
-------

The clean run of the release commit ``1441e93`` passed the test command in
1,436 s (24 minutes), with 16 passed and 0 failed. Its stuck-at check
(``make atpg-ci``) took 232 s, after the capture test of 106 s and beside
the scan-shift and floorplan checks. The CI run of ``9ef759c`` before it
failed that check (15 passed, 1 failed): the planted run of the fault
simulator credited the stuck ``scan_out`` buffer to a capture pattern, whose
strobe also shows it, where the planted check takes the credit of a
scan-path fault from the chain test alone. Commit ``1441e93`` simulates
scan-path faults on the chain test alone in a planted run too, as in every
other run.

Clean run
---------

``make signoff`` ran on a new clone of ``e42439a`` with an empty home
folder, advanced to ``1441e93`` (the fix above and the documents) before
its stuck-at stage began. It built the layout from ``rtl/``, with the final
DEF of release 1.7 (SHA-256 ``f780330d...``), and the sign-off passed::

    SIGNOFF PASS sge: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check of release 1.7 passed again, and of the new ones every
check but the coverage check, which fails as the listed miss. The coverage
run gave the working build's figures exactly (276,815 faults detected by the
capture patterns, 32,300 by the chain test, 13,004 redundant, 94.10% test
coverage). The replay compared 14,481,695 bits with no mismatch and no
unknown, and failed on the flipped bit and the reversed chain; the
fault-free agreement and its broken cell, the sample of 132 redundant faults
(proved in 220 s) and the wrong claim, and all 27 planted copies passed
with the fault simulator's per-fault verdicts held to their classes; the
copy with the SRAM input fault failed with the simulator that observes macro
inputs. ``make signoff`` took 94 minutes and exited 1, on ``make
stuck-at`` alone::

    coverage: FAIL, test coverage 94.10% is below the aim of 98.0%
    make[1]: *** [Makefile:515: stuck-at] Error 2

