Trial placement at 888.8 ps
===========================

The full RTL (``LANES = 4``) was synthesized at SS, floorplanned, given its
power grid and scan flops, placed with its eight scan chains stitched, and
repaired for setup with ideal clocks (``make place``, four threads). The
final run is from commit ``9e00177``. Timing is at SS with 5% derates (10% on
the SRAMs), 27 ps of setup uncertainty, scan flops and clock gates in, and
no extracted parasitics.

.. image:: trial_placed.png
   :width: 600

First run
---------

The first placement met the clock by +8.4 ps after repair. Its worst path
started at the force unit's valid register and spent about 240 ps selecting
which of the four sums fed the shared 48x24 multiplier, before the first
product stage. Next came the weight unit's combine (-17.5 ps before repair)
and the lanes, where each Booth digit of the x weight drove about 38 product
pins. The reset synchronizers' test bypass had been merged by synthesis into
the ready and valid gates, so ``rst_n`` and ``cfg_rst_n`` reached 246 and 70
timing paths with ``test_mode`` held at 0.

Fixes
-----

The force unit's multiplier operand became a register (one more cycle of
latency, 83 cycles at order 6 against 88), the lanes register each Booth
digit in three copies, and the bypass became a kit mux cell, after which
the reset ports reach three paths each.

Result
------

==============================  ============  ============
                                first run     after fixes
==============================  ============  ============
placed cells (taps aside)       56,266        56,310
scan flops on eight chains      6,102         6,631
utilization, floorplan          46.0%         46.0%
utilization, placed             48.7%         48.9%
WNS before repair               -17.5 ps      -34.5 ps
WNS after repair                +8.4 ps       +10.4 ps
TNS after repair                0             0
SLVT share                      10.0%         7.9%
==============================  ============  ============

The core is 215.3 x 161.5 um (4:3). The worst path after the fixes is still
in the force unit, from the registered operand through the partial products
of the 48x24 multiplier::

    Startpoint: u_force_finish.multiplicand[14]$_DFFE_PP_
    Endpoint:   u_force_finish.partial[1][26]$_DFF_P_
    818.70   data arrival time
    829.14   data required time

The WNS before repair moves between runs by 10 to 20 ps with no change to the
paths involved (the y-z unit went from +14 to -34 ps between these two runs
without an edit), so the before-repair figures are not compared.

Checks on the placed design: the placed netlist is proved equal to the RTL
with ``scan_en`` held at 0; ``signoff run --early`` on the placed DEF gives
PARTIAL with lock, placement, sdc, constrained and exceptions passing; the
floorplan and scan check passes (utilization, aspect, keep-outs, pin sides,
macro orientation, eight chains, routing layers, SLVT share).

Not checked here: clock tree, hold, routing and congestion, IR drop, and
anything after placement.
