Release 1.5: constrained capture patterns
=========================================

In release 1.4's capture test 130 of the 6,794 scan flops never captured a
new value in 1,024 random patterns on the delivered netlist, and 217 in the
256 patterns of CI. 124 of the 130 were the weight unit's input registers
behind ``u_capture_gate`` and the sequencer's pending particle. They load
only on the particle queue's pop, which needs nine registers of the
sequencer, queue, grid store, weight unit and configuration at once, so that
gate never opened. The other six needed the active particle's last grid read
or the last order of a weight set. The exceptions were whole-register
patterns, so one dead bit of those registers would have passed.

Release 1.5 changes only the test and the documents. The RTL, testbench,
constraints, layout, sign-off configuration and limits are release 1.4's,
and the figures below come from the working build of the delivered layout
(``build/flow/eco/6_final``, DEF SHA-256 ``24b91ec5...``) with the test as
committed at ``55158aa``.

Conditions
----------

Every fourth pattern (3, 7, 11, ...) is drawn for one condition of
``tests/capture/conditions.txt`` in turn. Its registers are set by name in
the load, before the streams are derived from the STIL file, and every other
bit stays as the seed draws it. These draws come after all the random ones,
so the other three quarters of the patterns are release 1.4's. Each
condition carries its RTL expression, the same expression over the
registers of the netlists, the registers it sets and the clock gates it
opens:

==========  =============================================  ====  ==============================
Condition   RTL                                            Set   Clock gates counted
==========  =============================================  ====  ==============================
queue_pop   ``stencil_sequencer.head_pop & ~marker`` and   9     ``u_spline_weights.``
            ``spline_weights.ready`` (``accept``)                 ``u_capture_gate``
last_read   ``stencil_sequencer.read_last``                6     none
weight_set  ``advance & combine_valid & combine_last`` in  5     the three ``g_output[axis].``
            ``spline_weights``, for axis 0, 1 or 2               ``u_output_gate``
==========  =============================================  ====  ==============================

Both benches evaluate the expressions on the flop states before every
capture edge and count the gated clock edges of each condition's gates over
that edge. ``compare.py`` fails a condition that does not hold at the first
edge of a pattern drawn for it, that holds on one side only, whose gates
give other than one edge where it holds and none where it does not, or
that never holds.

=====================  ================  ======================  ======================
Condition              Drawn             Held, placed, 512       Held, delivered, 1,024
=====================  ================  ======================  ======================
queue_pop              43 and 86         43 (first edge 43)      86 (first edge 86)
last_read              43 and 85         44 (44)                 89 (89)
weight_set             42 and 85         58 (58)                 117 (108, second 9)
=====================  ================  ======================  ======================

No random pattern met the queue's pop. The last read and an axis's last
order held in a few random patterns too, and the weight set also at the
second edge of nine patterns. The gates opened exactly where their
conditions held, on both sides.

Exact unchanged list
--------------------

``tests/capture/unchanged.txt`` replaces the exceptions file. It names single
flops, one per line with its reason, and ``compare.py`` fails a listed flop
that captures a new value as a stale entry. No value may stay unknown.

======================================  =====================  =====================
Never captured a new value              Release 1.4            Release 1.5
======================================  =====================  =====================
delivered netlist, 1,024 patterns       130 (listed by group)  0
placed netlist in CI                    217 of 256 patterns    0 of 512 patterns
======================================  =====================  =====================

With 256 patterns the placed netlist left two flops unchanged,
``g_output[0].g_slot[0].theta_held[14]`` and ``dtheta_held[16]``: axis 0's
output gate opened in nine patterns and these bits happened to load their
old value each time. Rather than list two flops that a capture can change,
CI now runs 512 patterns, in which every flop captured, so the one list is
empty and serves both runs. ``make capture-test`` took 76 s alone and 93 s
beside two other capture runs, on four threads (1.4: 73 s for 256).

Delivered netlist, ``make capture-final``::

    compared bits: condition 7,680, load 6,963,200, outputs 414,720, reset 306,154, sram 2,004,296, state 6,963,200, unload 6,957,056; 23,616,306 in all
    captured changes: 2,161,638 flop-patterns over 6794 scan flops; 6794 flops changed in at least one pattern, 0 never did and are listed, 0 never did and are not; 0 listed
    condition queue_pop: drawn in 86 patterns, held at a capture edge in 86 (first edge 86, second edge 0), its clock gate (1) opened exactly then
    condition weight_set: drawn in 85 patterns, held at a capture edge in 117 (first edge 108, second edge 9), its clock gates (3) opened exactly then
    capture test on build/flow/views/sge.v: 155 s

Seen failing
------------

``make capture-rejects`` gains a netlist copy with the enable of
``u_spline_weights.u_capture_gate.u_icg`` tied low, run over 256 patterns.
Its line checks that every one of the weight unit's 61 input registers
(``fraction_held`` and ``order6_held``) is among the unlisted flops that
never captured. The compare of edited traces now also clears every
condition on the reference side and lists a flop that captured, and must
fail for all four reasons::

    rejected  capture-gate: capture: FAIL, 63 problems  u_spline_weights.fraction_held[1][0]$_DFF_P_ never captured a value other than its loaded one (61 of 61 weight unit input registers never captured)
    rejected  traces:  stale entry: u_lane[0].u_gather_lane.dtheta_low[42]$_DFF_P_ is listed but captured a new value in 4 patterns
    rejected  traces:  queue_pop never held at a capture edge

The copy also fails the condition check, where its gate gave no edge while
the queue's pop held. The four earlier copies fail as in release 1.4, each
for its own reason.

Clean run
---------

A new clone of the release commit ``5e0b9c4``, with an empty home folder, was
taken through the README's commands:

* ``.ci/run`` ended ``15 passed, 0 failed`` in 18 minutes 23 s, with
  ``capture-test`` (512 patterns) in 92 s and ``capture-rejects`` in 216 s,
  every copy rejected with the lines above;
* ``make signoff``, run beside it in a second clone, built the layout from
  ``rtl/`` and ended in 53 minutes 34 s::

      SIGNOFF PASS sge: 30 passed; not applicable: antenna, rebuilt, levels, faults

  ``lock`` (3 of 3) and ``record`` (22 of 22) passed, and every own check
  passed. ``make capture-final`` printed the compare lines quoted above
  unchanged, in 131 s;
* the final DEF's SHA-256 is ``24b91ec5...``, release 1.3's, and the route
  stage's usage report is the same file as the working build's
  (``runs/10_sram_clock_gates.rst``, Routing usage);
* ``make views`` then found nothing to build.

Not shown
---------

The ``rtl`` lines of the conditions file are read by people and are not
checked against ``rtl/``. The held expressions of two conditions are held
to the netlists, whose clock gates opened exactly where they held. The last
read has no gate of its own, so its expression rests only on reading
``rtl/stencil_sequencer.sv``, from which it was written. The test still
gives no fault coverage and no timing, and its reference shares the RTL's
test-mode logic (``runs/11_scan_view_capture.rst``).
