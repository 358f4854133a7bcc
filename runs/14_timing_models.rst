Release 1.7: timing models that the tile can use as handed off
==============================================================

A tile uses a hard macro's Liberty with no derate on the macro's own
instance. Release 1.6's models carried the 5% derates in their input checks
but not in their clock-to-output arcs, and its integration notes asked the
tile to derate the model. ``make port-arcs`` compared them with the block
timed on the router's own extraction, and with the derates set on both.
This record times every port arc as the tile would use the model and as the
sign-off times the block, finds the cause of each class of error, and gives
the fix.

How the errors are measured
---------------------------

``make port-arcs`` (``flow/port_arcs.tcl``) now times every bit of the
particle, grid and force links, ``cfg_phase`` and AXI4-Lite, valid, ready
and data, in the functional mode at SS and FF: input setup, input hold and
clock to output (``output max`` and ``output min``). Both views have the
constraints of ``constraints/arcs.sdc``: ``clk`` at 888.8 ps, the
specification's uncertainties of 27 and 8 ps, 20 ps input slews, 10 fF
loads and the interface budgets. The block is the routed database on the
sign-off's parasitics (``flow/parasitics.tcl``) with propagated clocks and
the sign-off's derates (5% on cells and nets, 10% on the SRAMs). The model
sits in a wrapper with no derate. An arc's error is the model's slack less
the block's: above 0 the model is optimistic. Ports with no timed path in
the block, the unread data bits, must have none in the model either. The
check fails on an optimistic arc (over 0.005 ps, half the last digit that
the writer prints) and on one more than 5 ps pessimistic.

Causes, on release 1.6's layout
-------------------------------

All runs of this section are on release 1.6's delivered layout: the block
as above, against (a) release 1.6's delivered models used with no derate,
(b) the models written by this release's views step on the sign-off's
parasitics, before ``flow/model_margins.py`` (the clock tree tables
measured, no derates on clock-to-output arcs, no margins), and (c) the same
with derates and without margins. Largest optimistic error (ps), with the
largest pessimism where the class is pessimistic:

.. list-table::
   :header-rows: 1
   :widths: 16 10 14 14 14 32

   * - Interface, check
     - Corner
     - (a) release 1.6
     - (b) writer
     - (c) derated
     - Cause
   * - outputs, clock to output, late
     - SS
     - 38.89
     - 32.04
     - 0.12
     - the writer's arcs carry no derate: 5% of a 400 to 680 ps arc;
       then interpolation between the load points of its tables
   * - outputs, clock to output, late
     - FF
     - 20.69
     - 17.09
     - none
     - as above
   * - outputs, clock to output, early
     - SS
     - 35.46
     - 29.42
     - none
     - the writer's early arcs carry no derate
   * - outputs, clock to output, early
     - FF
     - 17.40
     - 15.41
     - none
     - as above
   * - inputs, hold
     - SS
     - 9.19
     - none
     - none
     - release 1.6's models were written on the router's extraction, whose
       clock trunk is faster than the sign-off's (``runs/14_eco_timing.rst``)
   * - inputs, hold
     - FF
     - 6.27
     - none
     - none
     - as above
   * - inputs, setup
     - SS
     - 4.08 (up to 13.22 pessimistic)
     - 1.81
     - 1.81
     - the writer times the wire from an input pin to its first cell at about
       70% of the block's delay; the error is about 30% of that wire
       (5.1 ps on ``part_in_valid``: 1.44 ps; 3.7 ps on
       ``s_axil_arvalid``: 1.10 ps; 0.1 ps on ``part_in_data[0]``: 0.03 ps)
   * - inputs, setup
     - FF
     - 2.68 (up to 6.63 pessimistic)
     - 1.84
     - 1.84
     - as above; worst ``s_axil_araddr[3]``

The tables of every arc, as ``flow/port_arcs.tcl`` wrote them, are kept
beside this record: ``14_port_arcs_release_1.6.txt`` (column (a), release
1.6's models) and ``14_port_arcs_release_1.7.txt`` (the models delivered
with release 1.7, below), each with SS and then FF.

Classes that ``make port-arcs`` does not time:

- **Clock tree path tables.** The tables of ``clk`` were measured without
  derates. At SS and 0 ps slew they read 223.0 ps (min) and 287.9 ps (max)
  on the sign-off's parasitics; with the derates, 211.8 and 302.3 ps.
- **Divider register.** The writer takes the divider register, clocked on
  the port net, as the earliest sink (0.5 ps). Since release 1.2 the tables
  are rewritten from the registers and SRAM clock pins; this is unchanged.
- **AXI4-Lite against ``clk``.** The model has no pin for ``cfg_clk``, and
  both views time these ports against ``clk``. Their errors follow the
  classes above; none comes from the divider.

Fix
---

- The views step reads the final layout's SPEF from ``flow/parasitics.tcl``,
  the sign-off's extraction, for both corners.
- The clock tree path tables are measured with the constraints' derates.
- ``flow/model_margins.py`` scales the writer's late clock-to-output groups
  by 1.05 and its early groups (those with an ``sdf_cond``) by 0.95, the
  derates of ``constraints/func.sdc``, and adds margins from column (c),
  rounded up to the next 0.5 ps: 2.0 ps on every input setup check (1.84 ps
  measured) and 0.5 ps on the late clock-to-output arcs (0.12 ps measured).
  The early arcs and the hold checks need none. Transition tables stay as
  written.
- ``make port-arcs`` times every bit with the model underated, and fails on
  an optimistic arc or one more than 5 ps pessimistic. It runs among the own
  checks of ``make signoff``.

Check seen failing
------------------

``make test-port-arcs`` gives the check the SS model before
``flow/model_margins.py`` (``sge_ss_tree.lib``, column (b)). On release
1.6's layout it failed with 601 optimistic arcs, from
``s_axil_araddr[3]`` setup (1.81 ps) to the clock-to-output arcs of
AXI4-Lite (32.04 ps). On release 1.7's layout:

.. code-block:: text

   SS  axil      s_axil_araddr[3]    setup          -91.38    -89.57        1.81  optimistic   no
   ...
       interface check        arcs  most optimistic most pessimistic
   SS  particle  setup         115             1.44             0.00
   SS  particle  output max      1            26.23             0.00
   SS  particle  output min      1            23.22             0.00
   SS  force     output max    129            24.08             0.00
   SS  axil      setup          21             1.81             0.59
   SS  axil      output max     37            32.04             0.00
   SS  axil      output min     37            29.38             0.00

   FAIL: 601 arcs of the model are optimistic, or pessimistic beyond 5.0 ps:
   Error: port_arcs.tcl, 205 port_arcs: 601 arcs of build/flow/views/sge_ss_tree.lib
   are optimistic, or pessimistic beyond 5.0 ps

(excerpt of ``build/flow/views/rejects/arcs/arcs_ss_compare.txt`` and of
its log). The check wrote no ``arcs_ss.txt`` there, and
``make test-port-arcs`` passed because it failed.

Release 1.7's models
--------------------

Written from release 1.7's delivered layout in the working build (commit
``73d4eba``), then timed by ``make port-arcs``. The errors without the
margins are those of release 1.6's layout within 0.02 ps: input setup
1.83 ps at FF and 1.81 ps at SS (``s_axil_araddr[3]``), late clock to
output 0.12 ps at SS (``s_axil_rdata[30]``), none on hold and early clock
to output. With the margins:

.. list-table:: Model less block, most pessimistic arc of each class (ps); no arc is optimistic
   :header-rows: 1
   :widths: 40 30 30

   * - Class
     - SS
     - FF
   * - input setup, all interfaces
     - -2.59 (AXI4-Lite), -1.98 (links)
     - -1.98
   * - input hold
     - -0.02
     - -0.01
   * - clock to output, late
     - -1.10 (force link)
     - -0.87 (AXI4-Lite)
   * - clock to output, early
     - -0.43 (force link)
     - -0.32 (AXI4-Lite)

No arc is optimistic and none is pessimistic by more than 2.6 ps. The
table by interface is in the integration notes (Models against the block),
with the pessimism that a tile reads if it derates the models as well
(``make port-arcs-tile-derates``): the most pessimistic clock-to-output arc
of each interface then reads 19.6 to 34.0 ps pessimistic at SS and 11.2 to
18.7 ps at FF, and the input checks do not change.

The clock tree path tables at 0 ps slew, rising edge, now read 211.8 ps
(min) and 302.2 ps (max) at SS and 129.7 and 178.0 ps at FF; without the
derates the arrivals are 222.9 and 287.9 ps, and 136.5 and 169.6 ps.

The abstract is the same file as release 1.2's
(``build/flow/views/sge.lef``, SHA-256 ``7c55298e...``).
