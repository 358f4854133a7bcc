Second review's RTL, power grid and second full sign-off
========================================================

The RTL of commit ``de4ac3d`` (the second review's cases R13 to R17) was
taken through the whole flow with a new power grid, port buffers, gated
scan outputs and hold repair in both modes, and signed off in full twice.
The figures of the last run are in ``runs/signoff.csv``.

Power grid
----------

On the first layout's RTL the redesigned grid (M8 straps between the rails,
joined to every M9 strap, and stacks at a cut pitch of 0.08 um with M5 and M7
at minimum width) removed both DRC rules and brought the drop within the
limit. The first full sign-off of the new RTL then read 3.27% on VSS::

    fail drop/VSS: 3.2681 % (at most 3), 22.9 mV at clkbuf_0__007574_ (99.684, 42.12)

Only 17 pins were above 3%, all on one rail at y = 42.12 um between x = 97.8
and 100.3 um. That rail ends at the halo of grid bank 5, and the nearest VSS
strap on the row side stood 9.7 um away, so the rail was fed from one side
only, with a lane's clock buffer (BUFx12f) at its far end. The M9 straps
were halved in width and in pitch (0.6 um at 5.4 um on each net, the same
metal), so that no rail runs more than 5.4 um to a stack. The bump sources
follow the new strap positions (``flow/bump_sources.py``, same model).

==================================  ============  ============  ============
Run                                 IR VDD        IR VSS        DRC markers
==================================  ============  ============  ============
first sign-off (``05``)             17.96%        22.26%        42,139
new grid, first layout's RTL        2.68%         2.82%         0
new RTL, first full run             2.68%         3.27%         0
M9 at 5.4 um, final run             2.26%         2.30%         0
==================================  ============  ============  ============

Timing
------

Sign-off on the grid's first layout read -7.3 ps of hold at FF in shift
mode on 12 scan hops from configuration-clock flops into ``clk`` flops,
because the flow repaired hold only in the functional mode. The clock tree,
global-route and routed repairs now see the shift mode beside the
functional one. The first full run of the new RTL then read::

    fail hold/func/FF: -0.000151 ns (at least 0), u_grid_store.write_data[40]$_DFF_P_/QN to u_grid_store.u_bank_3.u_macro/wd_in[8]

where the flow's own figure was +4.2 ps, so the routed repair now aims 7 ps
above the limit (128 more hold cells).

=============================  ==========  ==========  ==========  =======
Run                            SS setup    FF hold     FF hold     Cells
                                           (func)      (shift)
=============================  ==========  ==========  ==========  =======
new grid, first layout's RTL   +11.1       +2.7        -7.3        58,441
new RTL, first full run        +4.6        -0.15       -0.15       59,357
final run                      +9.3        +4.7        +4.7        59,504
=============================  ==========  ==========  ==========  =======

Figures in ps from sign-off. The final layout's global route ends with no
overflow (18 gcell edges use part of the 25% reserve, all with free
tracks), peak usage 56.4% on M6 and 48.6% on M4, and 48.6% (M4) and 41.6%
(M6) in the centre of the core over the crossbar and the tree. Detailed
routing leaves no violation.

Note added with release 1.6: the global router's own count of gcell edges
over the adjusted capacity was 18 at the end of this layout's global route.
From release 1.6 on, the global routing target is read against that count
(``runs/13_global_route_edges.rst``).

Testbench on the netlists
-------------------------

The first full run also failed every gate-level run from a random and an
all-ones start at cycle 1 (``rvalid with no read outstanding``). Since the
reset register has no asynchronous clear, no output is defined until each
domain's reset has been clocked in, and the bench now arms each domain's
monitors at the edge where its reset register is known to be set.

Final run
---------

The last full sign-off ran on the layout that ``make gds`` builds from
commit ``e10070b`` (``signoff run signoff/sge.toml -j 8 --record``), and
``make signoff``'s own checks ran on the same layout::

    SIGNOFF PASS sge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================  ==========================================
Figure                             Value
=================================  ==========================================
setup at SS, hold at FF            +9.3 ps, +4.7 ps (both modes)
cells, synthesized and routed      54,128 and 59,504
cell area, core, die               8,689 um2; 35,001 um2; 36,653 um2
power at the workload (TT)         77.7 mW, of which the SRAMs 48.6 mW
IR drop                            2.26% VDD, 2.30% VSS
coverage                           99.7% of lines, 98.3% of branches
mutants                            27 of 30, and 18 of 20 in control logic
clock at SS (after global route)   insertion 239.1 and 239.6 ps, skew 30.0 ps
SLVT share                         9.4% of the routed cells
scan flush, four-state check       8 chains; 16 outputs known after reset
=================================  ==========================================

The power and drop figures rest on the SRAMs' typical-only views and are
estimates. The clock report after the tree alone (``make clock-report``) on
the same build reads insertion 237.3 ps on ``clk`` and 241.7 ps on
``cfg_clk``, skew 30.9 ps and an offset of 4.4 ps at SS, and passes at TT
and FF too.
