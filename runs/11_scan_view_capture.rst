Release 1.4: scan view and capture pattern test
===============================================

Release 1.4 gives the tile a scan test protocol in STIL for the delivered
netlist and proves the capture cycle on that netlist by simulation. The
RTL, testbench, constraints, layout scripts, sign-off configuration and
limits are those of release 1.3, and the final DEF keeps release 1.3's
checksum. The figures below come from the working build at ``dbf3104``
(the layout of release 1.3, ``build/flow/eco/6_final``), unless a section
names the clean run; the clean run of the release commit ``1bbf0b5``
repeated every capture figure exactly.

Lock
----

Copying the lock changed no file's content (only dates), so the testbench
and its cases are those released in 1.2, and ``signoff/pending`` stays
empty. The patterns of the capture test are drawn from a seed at run time,
so ``tests/cases`` gains no file.

Scan view
---------

``flow/stil_view.py`` traces the chains of the netlist view
(``build/flow/views/sge.v``, SHA-256 ``9c40e3f2...``, the same file as
``6_final.v``) and writes ``sge.stil`` (7,425 lines, 407 kB):

=====  =====  ==================  ================
Chain  Cells  Inversion marks     ScanInversion
=====  =====  ==================  ================
0      849    848                 1
1      850    849                 0
2      849    848                 1
3      849    848                 1
4      849    848                 1
5      849    848                 1
6      849    848                 1
7      850    849                 0
=====  =====  ==================  ================

Every link between two cells inverts (the flops drive only QN, and no link
holds an odd number of inverters), and the first cell of each chain takes
``scan_in`` uninverted. ``make check-views`` passed with 34 new lines: one for the chain names,
four for each chain (ports, length, order, marks) and one for the sum::

    pass: stil chain 5 lists the traced flops in shift order (first difference at cell none)
    pass: stil chain 5 marks the inversions traced, 848 of 849 cells, scan inversion 1 (first difference at cell none)
    pass: stil chains hold all 6794 scan flops of the netlist view, lengths 849 850 849 849 849 849 849 850

``make test-check-views`` now also gives the check a copy of the file with
cells 424 and 425 of chain 5 swapped, and the check fails with
``FAIL: stil chain 5 lists the traced flops in shift order (first
difference at cell 424)``.

The timing block follows the test modes' port budget: inputs change at
0 ns, outputs are strobed at 5 ns and ``clk`` rises at 6 ns of each 10 ns
cycle, so inputs change 4 ns after a rising edge and outputs are read 1 ns
before the next. The integration notes give the procedures as a table.

Capture pattern test
--------------------

``tools/capture_test.sh`` (``make capture-final`` in ``make signoff``,
``make capture-test`` in CI) runs two simulations from one bench
(``tests/capture``):

* the layout side loads each pattern through ``scan_in`` at the shift
  timing with the streams that ``patterns.py`` derives from the STIL file's
  order and marks, reads every flop's state by name after the load, sets
  every data input and both resets, gives one capture edge (two in a
  quarter of the patterns) with ``scan_en`` low, and unloads while the next
  pattern loads;
* the reference side, the synthesized netlist of ``rtl/`` with flop models
  that keep their state in a register, sets each flop by name to its
  loaded value and gives the same inputs and edges; it never shifts.

Before each pattern's capture, both sides give every SRAM model the same
256 words and the same output. At each edge they record, for every macro,
``ce_in``, ``we_in``, the address, the write data, the clock edges seen and
the read data after the edge. ``compare.py`` then holds, for every pattern:
the state after load to the file's placement (load); the unloaded bits,
read through the file, and the layout's state by name to the reference's
state after capture (unload); the outputs before each edge and after the
last (outputs); one macro clock edge exactly where ``ce_in`` is high on
each side, and the two sides' macro records to each other (sram); no macro
edge during any load (shift); no unknown value on either side (unknown).

Two checks come from the specification rather than from the reference:

* reset: before the patterns, the reference runs a reset search in
  functional mode, with every flop, input and SRAM output unknown and only
  one domain's reset register set. The 323 flops that the core reset makes
  known and the 108 that the configuration reset makes known must take
  those values on both sides in every pattern that asserts that reset
  through the bypass, and the domain's valid and ready outputs must be low
  before and after each edge (interface document, Resets);
* capture: every scan flop must capture a value other than its loaded one
  in at least one pattern, outside ``tests/capture/exceptions.txt``.

Results
~~~~~~~

=============================================  =================  ==================
Figure                                         Delivered netlist  Placed netlist (CI)
=============================================  =================  ==================
patterns (two capture edges)                   1,024 (256)        256 (64)
patterns with a reset asserted                 512                128
core reset, configuration reset                341, 341           85, 85
bits compared                                  23,608,546         5,902,112
of which unloaded bits                         6,957,056          1,739,264
flop-patterns that captured a new value        2,145,382          529,202
scan flops that never did, all listed          130                217
SRAM records with ``ce_in`` high               6,511              1,655
unknown values, mismatches                     0, 0               0, 0
run time, four threads                         170 s              73 s
=============================================  =================  ==================

Both runs end ``CAPTURE PASS``. The exceptions were written for the 256
patterns of the CI run; of their 217 flops the delivered netlist's 1,024
patterns still needed 130:

======================================================================  ====  =====
Registers                                                               256   1,024
======================================================================  ====  =====
``u_spline_weights.fraction_held``, ``order6_held``                     61    61
``u_stencil_sequencer.pending_*`` (base, charge, tag, parity, flags)    63    63
``u_stencil_sequencer.particle_*`` (charge, tag, flags)                 42    4
``u_spline_weights.g_output[*].g_slot[*].theta_held``, ``dtheta_held``  51    2
======================================================================  ====  =====

The first two groups load only when a particle leaves the sequencer's queue
(``head_pop``, an AND of nine conditions of its state) and never did in a
random state, so the clock gate ``u_spline_weights.u_capture_gate`` never
opened in capture and the test does not show those registers capturing.
The other two need rarer conditions or a new weight that differs from the
loaded one in a given bit.

The first run of the test, with 16 patterns, failed 27,200 unloaded bits in
the chains of 850 cells. The compare took the parity from the last cell to
``scan_out`` as the chain's whole ``ScanInversion``, which holds only where
the marks add up to an even number; the compare was corrected, and the
by-name reads, which do not pass through that parity, agreed with the
reference throughout.

Broken copies
~~~~~~~~~~~~~

``make capture-rejects`` (in CI, on the placed netlist) runs the test on
four broken copies, 16 patterns each except the test clock copy (256, the
count the exceptions hold for), and then the compare alone on edited
traces. Each fails for its own reason::

    rejected  stil-swap: load: FAIL, 12 problems  pattern 2: u_spline_weights.g_output[2].g_slot[5].theta_held[16]$_DFF_P_ holds 1 after the load, the STIL file places 0
    rejected  stil-mark: load: FAIL, 6800 problems  pattern 0: u_spline_weights.g_output[1].g_slot[5].theta_held[16]$_DFF_P_ holds 1 after the load, the STIL file places 0
    rejected  test-clock-select: capture: FAIL, 149 problems  u_axil_regs.order6$_SDFF_PP0_ never captured a value other than its loaded one
    rejected  sram-gate: sram: FAIL, 24 problems  layout: sram 0 saw 0 clock edges with ce_in 1 at edge 0 of pattern 1
    rejected  traces: shift: FAIL, 1 problems  the srams saw 2 clock edges while load 1 shifted unknown: FAIL, 1 problems  reference: flop u_clock_reset.u_divider.phase_port$_DFF_P_ is unknown in capture 0
    capture test rejects: PASS, the test fails on every broken copy

The STIL copies swap cells 424 and 425 of chain 5, or drop the mark of
cell 424. The test clock copy reconnects ``u_test_clk_mux`` and its
inverter so that ``scan_en`` selects ``clk``: shift still works, and in
capture all 149 flops of the register file on ``cfg_clk`` hold their loaded
values, which fails the capture check; the same run also fails unload
(12,187), outputs (1,260) and reset (4,552). The SRAM copy ties the enable
of bank 0's clock gate low. With 16 patterns the copies' capture check also
lists 68 to 70 flops that a run that short leaves unchanged; the reason
each copy is judged by is the one named above.

Not shown by this test
~~~~~~~~~~~~~~~~~~~~~~

* Fault coverage: no stuck-at or transition figure; no ATPG here handles
  the block's size, and the specification has no at-speed capture mode.
* The 130 listed flops' capture, including the capture clock gate of the
  weight unit's inputs.
* Timing: both simulations run without delays; the capture cycle's timing
  is the sign-off's capture mode at 100 MHz.
* The reference shares the RTL's test-mode logic, so a test-mode fault in
  ``rtl/`` shows only through the reset, capture and unknown checks.

Clean run
---------

A new clone of the release commit ``1bbf0b5``, with an empty home folder,
ran the README's commands. ``.ci/run`` and ``make signoff`` ran side by
side, in separate clones.

``.ci/run`` gave ``15 passed, 0 failed`` in 1,310 s (22 minutes, beside the
sign-off run), with ``capture-test`` in 70 s and ``capture-rejects`` in
190 s; its rejects printed the lines above.

``make signoff`` took 3,677 s (61 minutes): synthesis and the layout
stages to the stream in 13 minutes, the sign-off in 43, and the project's
own checks in 5, the capture test among them (1,024 patterns in 135 s)::

    SIGNOFF PASS sge: 30 passed; not applicable: antenna, rebuilt, levels, faults

``lock`` passed (3 of 3) and so did ``record`` (22 of 22), which found
every figure of ``runs/signoff.csv`` again. Every own check passed: the
clock reports at SS, TT and FF, the scan flush, the four-state check, the
macro clock count, the capture test (``CAPTURE PASS``, its compare report
identical to the working build's), the floorplan, scan and threshold check
(6,794 of 6,794 scan flops on the chains) and ``check-views`` with the scan
view. ``make views`` then found nothing to build. The final DEF has the
SHA-256 checksum ``24b91ec5507c0589068d56eacbd1ac86ed4012c36fb594d4ae76d3bac61c2fd5``,
release 1.3's.
