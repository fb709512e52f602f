.. ==========================================================================
.. r11_trial_signoff.rst  Full sign-off on the r09 routed block
.. ==========================================================================

=========================================
r11 Full sign-off on the r09 routed block
=========================================

1 Run
=====

The finishing stage (fill, netlist, DEF, GDS) ran on the routed
database of r09, with no ECO, in a folder outside the main build on 4
threads (137 s, 2.9 GB). It placed 85,948 fill and decap cells and wrote
a GDS of 138.4 MB. Sign-off then ran every check on it with 4 cores in
1,527 s (7.1 GB peak), most of it in drc (1,467 s). The run shows what
each check needs before the real block arrives, and its timing is that of
the r08 tree.

2 Findings
==========

Gate simulation, power and IR drop failed on one bench rule:

    ERROR test=workload cycle=10: scan_out is not low in functional operation

After stitching, each ``scan_out`` port carries its chain's last flop, so
the port toggles with functional data. The ECO stage now places an AND
gate with ``scan_en`` in front of every ``scan_out`` port, and the
interface specification (section 2) says that ``scan_out`` is low in
functional operation.

The structure check listed 4 constant outputs (``axi_bresp``,
``axi_rresp``) and 36 unread inputs (address bits 1:0 of both channels,
``axi_wdata[31:3]``, ``axi_wstrb[3:1]``). All follow the interface
specification, sections 8.1 and 8.2, and are now listed under
``[[allow]]`` with that reason. A second run of structure alone on the
same netlist found both lists complete.

Electrical failed on slew (487 pins over 320 ps at SS). The worst pin is
a BUFx2 input at 1,116 ps behind a hold cell (``hold33040``, HB4xp67)
that drives 43.7 fF to a store macro's write-data pin, and the next are
the SE pins of the map-shadow clock gates (715 ps at FF), on an 89-load
``scan_en`` branch. The same hold cell gives the worst routed setup path,
-586.9 ps to ``u_store_sram0.sram/wd_in[204]``, 518 ps in the hold cell
alone. An ECO trial on the same database (repair_design, then setup and
hold repair on extracted parasitics) took the flow's setup from -181.0 to
-44.6 ps, with ``u_control.error_seen[0]_reg`` left, and repaired hold
with 691 delay cells. The stage then destroyed the wires of the 4,155
nets whose pins had changed or moved and ran the detailed router. It
laid tracks for every net over the old wires, reached 5.7 million
markers in its first round (27 minutes, 21 GB) and stopped:

    Error: checkConnectivity break, net dsp_bundle[13]
    Command terminated by signal 11

The ECO stage now destroys every signal and clock wire once the repair
has changed a net, and routes the block again from its global routes.

Every other check ran, and those that passed showed which pending rows
had become stale. The next table lists the results.

=============  ======  =====================================================
Check          Result  Figure or cause
=============  ======  =====================================================
lock           pass
size           pass    42,959 logic cells against the planned 104,000
design         pass
bench          pass    16 of 16 items
coverage       pass
mutants        pass    survivor 96, as before
equiv          pass    compared with ``scan_en`` = 0
rtl            pass    10 of 19,322 points rest on 20,000 random cycles
crossings      pass
placement      pass
macros         pass
grid           pass
routing        pass
antenna        pass    the kit has no antenna rules
drc            pass    58 of 288 windows, 53,156 markers in 17 stock rules
lvs            pass    metal and vias traced to cell pins, no device deck
corners        pass
parasitics     pass
exceptions     pass
constrained    pass
sdc            pass
structure      fail    4 constant outputs, 36 unread inputs (now listed)
gatesim        fail    12 runs on the synthesis netlist pass, the 12 on the
                       final netlist fail the ``scan_out`` rule
power          fail    same bench rule on the workload run
ir             fail    same bench rule on the workload run
electrical     fail    487 slew pins at SS, 1 capacitance pin
slack          fail    setup -586.9 ps at SS, hold -51.2 ps at FF
clocks         fail    port skew 108.8 ps at SS against 62.5 ps (43 of 857
                       port registers), clock slew 78.5 ps at TT (16 pins)
record         fail    no row yet in runs/signoff.csv
=============  ======  =====================================================

In this table "pass" means the check's own items passed. Every check that
passed still failed the run, because its pending row no longer had a
failure under it.

3 Still open
============

The run was on the r08 tree without an ECO, so none of its timing
figures stand for the block. The drc check judged 58 of the die's 288
windows.
