First synthesis: cells by unit and the lane count
=================================================

The full RTL at ``LANES = 4`` was synthesized at SS (all three threshold
flavors, scan-ready flops, registers kept) with the units kept apart
(``make synth-units``). The run is from the commit that rebuilt the weight
unit (``02_weight_unit.rst``). The flat synthesis of the same RTL gives
53,184 cells, of which 6,108 are registers.

=====================  =========  ===========  ===============
Unit                   Cells      Area (um2)   Plan's estimate
=====================  =========  ===========  ===============
gather_lane (x4)       14,303     1,887        11,000
yz_apply               14,661     1,966        8,000
spline_weights         11,401     1,658        7,000
force_finish           5,789      749          4,000
x_reduce               2,978      398          1,500
stencil_sequencer      2,535      396          1,000
particle_queue         770        1,497        1,000
grid_store             753        5,604        3,000
bank_crossbar          644        91           1,500
result_queue           526        1,452        1,000
axil_regs              293        43           1,200
top and clock_reset    61         9            100
total                  54,714                  40,000
=====================  =========  ===========  ===============

The areas of the three SRAM units include their macros. The design is about
a third over the plan's 40,000 synthesized cells. The arithmetic units carry
the excess: the lanes and the y-z unit use radix-4 partial products written
out by hand, with a register stage ahead of each product, to close 888.8 ps
at SS, and ``force_finish`` keeps four multiplier slices for its shared
48x24 product.

Lane count
----------

``LANES`` is set to whichever of 4 and 8 comes nearest 50,000 placed cells.
Four lanes place at 56,266 cells (``03_trial_placement.rst``). Eight lanes
double the lanes (another 14,300 cells) and the y-z unit's row path, which
takes two rows a cycle, so they would place well above 75,000. Four lanes are
nearer, and the block is built with ``LANES = 4``.

The one 48x24 charge multiplier shared by the four sums (finding R12) costs
5,789 cells in ``force_finish``, against about 11,000 for four separate
products.
