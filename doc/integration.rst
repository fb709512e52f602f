.. ==========================================================================
.. integration.rst  Hand-off views and integration notes
.. ==========================================================================

=====================================
Larkspur-REN integration notes
=====================================

1 Hand-off views
================

The block is handed to chip integration as the files in the next table.
``make views`` writes them from the finished database into
``build/flow/larkspur_ren/views/`` and then reads every file back against
that database. The timing models and the SPEF files rest on one
extraction of the finished layout.

================================  =======  ==============================================================
File                              Corner   Content
================================  =======  ==============================================================
``larkspur_ren.gds``              any      layout of the finished block, with fill
``larkspur_ren.v``                any      netlist of record, without tap, fill and decap cells
``larkspur_ren_physical.v``       any      netlist with every tap, fill and decap cell and supply pins
``larkspur_ren.lef``              any      abstract with outline, pins and obstructions
``larkspur_ren_func.sdc``         any      functional constraints, as signed off
``larkspur_ren_shift.sdc``        any      scan shift constraints, as signed off
``larkspur_ren_slow.spef``        slow     parasitics extracted from the finished layout
``larkspur_ren_typical.spef``     typical  the same parasitics
``larkspur_ren_fast.spef``        fast     the same parasitics
``larkspur_ren_slow.lib``         slow     timing model at SS, 0.63 V, 100 C
``larkspur_ren_typical.lib``      typical  timing model at TT, 0.70 V, 25 C
``larkspur_ren_fast.lib``         fast     timing model at FF, 0.77 V, 0 C
================================  =======  ==============================================================

The netlist of record is written by the rule with which sign-off writes
its own netlist from the finished database, and in run r15 the two were
equal byte for byte. The SDC files are the
signed-off constraints themselves. They source the sign-off tool's
helper that finds the register nearest the mean clock arrival, so they
are read where that tool is installed.

The abstract places the signal pins on M4 at the east and west edges and
on M5 at the north and south edges, and the supply pins ``VDD`` and
``VSS`` as straps on M9. Each layer from M1 to M7 is blocked over the
whole outline except for a gap around each pin on that layer, three
minimum spacings wide, so the top level connects to the block only at its
pins and routes no signal across it. The block's own M8 straps are
obstructions of their exact shape. M9 holds nothing but the supply pins
and carries no obstruction, so the top level's M9 straps can land on
them.

The supply pins are 1.6 um wide M9 straps that run the height of the die
at a pitch of 10.8 um, 30 for each net, with ``VSS`` at x = 4.16 um +
10.8 k um and ``VDD`` at x = 7.76 um + 10.8 k um. Sign-off's static drop
assumes that every strap is fed along its whole length, so the top
level's M9 must overlay these straps at the same pitch and offsets. Fed
only at the north and south ends of each strap, the grid of commit
``a00ceba`` read 2.45% on ``VDD`` and 1.89% on ``VSS`` on the r15 block,
against 1.34% and 1.06% fed along the straps (estimates, since the SRAM
power is what their Liberty states).

2 Timing models
===============

Each Liberty model is written by ``write_timing_model`` in an OpenROAD
session that has read only its own corner's cell libraries, because with
several corners loaded every model takes the slow corner's clock-to-output
delays. The models describe functional mode with ``scan_en`` held low.
There is no model of the scan shift mode.

An input port carries setup and hold constraints against ``core_clk`` or
``ctl_clk``. An output port carries its clock-to-output delay and
transition as tables of load from 1.44 fF to 92.16 fF. The clock ports
carry the insertion delay of the block's clock trees as minimum and
maximum clock tree paths. The models contain no timing derate and no
clock uncertainty, so the top level must apply its own to the block's
arcs.

The models are timed with no driving cell on the inputs. The functional
constraints drive every input from ``BUFx4_ASAP7_75t_R``, and a model
timed with them would count that driver into every arc of ``core_clk``
(about 35 ps at the slow corner on a trial tree). The top level's own
driver takes its place. ``VDD`` and ``VSS`` appear in the models as input
pins without timing.

The functional SDC refers its port delays to the clock pin of one
register inside the block (``-reference_pin``), chosen nearest the mean
clock arrival at the slow corner. It therefore applies only together with
the block's own netlist and parasitics.

3 Approximations
================

The following approximations apply to the views.

* The SRAM macros (``fakeram7_64x256``, ``fakeregfile_64x64`` and
  ``fakeregfile_128x64``) have only a typical Liberty view, which is read
  at every corner. Every model arc and clock insertion delay that rests
  on a macro is therefore an estimate at the slow and fast corners.
  Inside the block these macros are timed with a 10% derate, which the
  models do not carry.
* The kit has one set of extraction rules, so the three SPEF files hold
  the same net data. The corners differ only in their cell libraries.
* The kit has no layout of the SRAM macros, so they remain empty cells in
  the GDS.
* The models carry no power data. The block's power figures come from its
  sign-off run.
