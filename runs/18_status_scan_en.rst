Run 18: STATUS bits on core_clk and scan_en timed, B1 and C0 laid out again
===========================================================================

Two faults of A0 came to light after release 1.0. The ``STATUS`` bits of a
pass were registers of ``reg_block`` on ``cfg_clk``, so a core reset alone
kept them, a cfg reset alone cleared them, and a start performed one
``core_clk`` edge after the ``tlast`` acceptance was taken but kept the
ended pass's bits. And every ``shift`` constraint held ``scan_en`` at 1 by
case analysis, so its budget in the integration notes was never checked.
This run mends both in B1 and C0, signs every configuration off again in
the working build (``build`` on a folder of its own, started empty), and
lists A0's misses, since A0's layout is taped out and does not change.
A0's files were rebuilt first and equal release 1.0's by SHA-256 (``make
release-hashes``: 27 of 27).

STATUS bits
-----------

B1's RTL patch keeps ``end_aborted`` and ``end_last_error`` in
``readout_ctrl``, clears them with ``start_take`` as well as the core
reset, adds ``pass_error``, which the read error event sets, and lets
``reg_block`` read the three over the timed synchronous path, as the
register block section gives them. The bench's new run, ``status_bits``,
goes through the fault report's three cases and the edge from which a
``STATUS`` read shows an error beat, and rides at the end of the
``errors`` run in the twelve that sign-off runs. It fails on A0's RTL and
on B1's without the change (``STATUS after a core reset that followed pass
0: expected 00000000, got 0000000c``) and passes on B1 and C0 in Verilator
and Poppy. ``make b1-new-runs`` judges it with the starvation and drop
status runs.

The ECO takes the change in a patch of its own, synthesized apart from
the drop status patch, so that the drop status takes the spares it took
in release 1.0 and the STATUS logic what is left: nine gates and a spare
flop for ``pass_error`` beside the read error flops. A first try with
one patch for both left 18 pins over the slew limit at the top, where
the drop status's gates went to spares up to 62 um away. ``start_take``
is formed again from its registers, since A0's gate for it is an
``AND3x1`` that drives much of the pass state: read by three more gates,
its net went to 430 ps of slew and setup fell to -17.8 ps. The read mux's
readers of reg_block's copies move onto A0's own wires of
``end_aborted`` and ``end_last_error``, which already run to the copies'
logic beside the read mux. B1's equivalence proof passes against the
patched RTL.

scan_en
-------

With no case analysis, the ``shift`` constraints time ``scan_en`` at its
3.0 ns budget from its minimum input delay (0 ps at the top, 20 ps at a
partition) to every scan-enable and test-enable pin. A0 misses hold:

=================== ============================================ ============
level               pins                                         worst hold
=================== ============================================ ============
bank slice          8 scan-enable pins on the port's own net     -13.1 ps SS
top                 the two scan input stage flops               -23.7 ps FF
formatter           none short; one pin on the port's own net    +6.8 ps FF
=================== ============================================ ============

and in both partitions sign-off's port buffer check now sees pins on the
``scan_en`` port net, which the flow's port buffering had skipped as an
input under case analysis. B1's ECO puts every such pin, and every pin
under 15 ps of hold slack at FF or SS, behind a chain of spare ``BUFx4``
cells fed from its net, one for every 10 ps short; C0's layouts do the
same with new ``BUFx2`` cells in a last ECO round. Hold repair with
``scan_en`` free did it first at C0's top with 320 buffers for the two
pins and took setup from 73.1 to 27.8 ps. The formatter, whose logic B1
keeps, gets a B1 layout for its one pin, which B1's and C0's tops take.

Slew at B1's top
----------------

B1's top ECO ends with up to three rounds in which a net over 95% of the
slew limit gets the unused spare ``BUFx4`` nearest its driver, within
25 um, and a net with none near is routed again. At 85% the spares went
to nets that needed none. The last layout took 4 buffers in the first round and 2 in the second, and
3 nets with no spare near their drivers were routed again; the ECO then
read no pin over the limit, setup +86.4 ps and hold from ``scan_en``
+21.1 ps at FF::

    [INFO FLW-0967] ECO: net2656 at 425 ps of slew behind spare spare_g6_BUFx4_0, 9.5 um from its driver
    [INFO FLW-0968] ECO: net1659 at 334 ps of slew, no spare BUFx4 within 25 um of its driver, routed again
    [INFO FLW-0967] ECO: _05704_ at 631 ps of slew behind spare spare_g17_BUFx4_0, 12.4 um from its driver
    [INFO FLW-0940] ECO B1: worst hold 11.1 ps at fast, worst setup 86.4 ps at slow, 0 slew and 0 capacitance violations
    [INFO FLW-0966] ECO B1: worst hold from scan_en 21.1 ps at fast

``_05704_`` is ``end_last_error``'s own wire, which now also feeds the
read mux.

Result
------

Each configuration ran once, whole, with ``--record`` (``-j 3`` for the
partitions, ``-j 5`` for the tops, side by side), which wrote its figures
to ``runs/signoff.csv``; ``runs/excerpts/18_NAME_signoff.txt`` holds each
run's check lines.

=================== ============= ====== ========= ================= ======= ========
configuration       verdict       checks setup SS  hold              IR drop power
=================== ============= ====== ========= ================= ======= ========
``bank_slice``      SIGNOFF OPEN  26     +45.7 ps  -13.1 ps (shift)  0.18%   24.7 mW
``formatter``       SIGNOFF OPEN  27     +96.8 ps  +6.8 ps           0.31%   20.9 mW
``readout_top``     SIGNOFF OPEN  27     +92.7 ps  -23.7 ps (shift)  1.74%   127.9 mW
``bank_slice_b1``   SIGNOFF PASS  29     +45.7 ps  +8.6 ps           0.18%   24.7 mW
``formatter_b1``    SIGNOFF PASS  29     +96.8 ps  +9.0 ps           0.31%   20.9 mW
``readout_top_b1``  SIGNOFF PASS  30     +91.2 ps  +8.2 ps           1.74%   127.9 mW
``bank_slice_c0``   SIGNOFF PASS  28     +42.2 ps  +11.1 ps          0.20%   19.5 mW
``readout_top_c0``  SIGNOFF PASS  29     +80.7 ps  +9.0 ps           1.74%   107.0 mW
=================== ============= ====== ========= ================= ======= ========

A0's runs are open on the four rows of ``signoff/pending`` alone, and its
top also on ``levels``, since its partitions' runs are open. A0's functional
figures are release 1.0's. B1's runs passed ``frozen`` and the goals (no
cell added, moved or removed).

================================== ============================================
the project's own checks           result
================================== ============================================
B1 equivalence                     EQUIVALENT at the slice, the formatter and
                                   the top
B1 XOR against A0                  PASS at all three levels, nothing below M1
B1 scan shift, reset check,        pass at the slice and the top
layout report, flat timing
B1 new bench runs                  starvation, drop_status and status_bits
                                   pass on B1's RTL and fail on A0's
C0 floorplan, equivalence, scan,   pass at the slice and the top
reset check, layout report,
hold classes, clock report
C0 flat timing                     setup +36.9 ps at SS, hold +8.9 ps at FF,
                                   both modes
A0 flat timing                     fails in ``shift`` mode at the top's two
                                   scan input stage flops, -14.3 ps at FF and
                                   -2.6 ps at SS; every pin inside the
                                   partitions meets it
power by group, C0                 slice 19.545 mW, top 107.050 mW, groups add
                                   up to sign-off's figure
``make ci``                        22 passed, 0 failed, 22.4 minutes on a
                                   clean clone of ``c52ebaa`` with an empty
                                   home folder
================================== ============================================

C0's top: 22,530 cells of its own (goal 24,500), 3,355 of them hold
cells (204 on scan inputs), a lift of 297 cells against A0's 344, the
registers' mean at 439.5, 323.5 and 257.5 ps at SS, TT and FF against
A0's 433.3, 321.5 and 258.1 ps, and 4 new buffers for ``scan_en``'s two
early pins.

Not run here
------------

The release runs (``--release``) and the one clean ``make signoff`` of
A0, B1 and C0 that release 1.1 asks for were not run; the runs above are
record runs in a working build, where stages ran as the scripts changed.
B1's slice and formatter were signed off on layouts built before a last
change to ``eco/eco_map.tcl`` that moved code and changed none of its
steps; both were built again at ``c52ebaa`` into a folder of their own
and came out byte for byte the same. A0's clock reports were not rerun,
since A0's files are release 1.0's; B1's top reads core_clk 444.8 to
507.3 ps at SS (skew 62.4 ps) and cfg_clk 443.1 to 476.2 ps.
