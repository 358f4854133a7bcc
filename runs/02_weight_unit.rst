Weight unit rebuilt for the order-2 normalization
=================================================

Before
------

The first weight unit followed the first form of the B-spline arithmetic,
which normalized every weight and derivative at the end with a constant
multiply (``KW``, ``KD``). Per axis that is fourteen recursion products and
twelve normalizing products at order 6. With one multiplier, one constant
unit and one combine for each axis, the unit took 21 cycles from start to a
full set at order 6 and 9 at order 4, and its synthesis at SS missed the clock
by 45 to 250 ps depending on the run. The testbench's lone-particle latency
at order 6 was 88 cycles, exactly the limit::

    FIGURE latency_order4 38
    FIGURE latency_order6 88

Cause and fix
-------------

The normalization by ``1 / (p-1)!`` is linear, so it can be applied to the
order-2 values instead of the outputs. The interface document's arithmetic
was changed to do that (one ``f * KS`` product an axis, then the same
recursion on values held with 28 fraction bits, then rounding shifts). Over
all 2^20 fractions the weights and derivatives stay within 0.55 LSB of the
exact B-spline, and the reference model's checks against floating-point
B-splines still pass. The unit was rebuilt with five per-slot recursion
multipliers that serve the three axes in turn through a three-stage
pipeline, so the pool stays full, and the order-2 product shares slot 3.

After
-----

Unit synthesized alone at SS with LVT and RVT cells, 27 ps uncertainty, the
same script for both:

=====================  ===========  ==========
                       before       after
=====================  ===========  ==========
cells                  18,581       11,960
registers              1,945        1,462
worst slack            -44.6 ps     +76.6 ps
latency, order 4       9 cycles     9 cycles
latency, order 6       21 cycles    15 cycles
busy period, order 4   8 cycles     6 cycles
=====================  ===========  ==========

The block's latency at order 6 fell from 88 to 82 cycles (testbench
``workload``, Verilator and the four-state simulator alike). The unit is
still about 5,000 cells over the plan's estimate of 7,000; the five
recursion products are about 1,100 cells each.

Not checked: the unit's timing after placement on its own (it is part of the
trial placement, see ``03_trial_placement.rst``).
