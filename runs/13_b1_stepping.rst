Run 13: the B1 stepping as a metal-only ECO on run 12's layouts
===============================================================

B1 adds two changes to the frozen A0 (specification, B1 stepping): in
each bank slice a row hit may pass the oldest read at most eight times
running, and the top gains a sticky drop status bit with its interrupt
enable. The RTL, model and bench changes are patches in ``eco/b1`` that
``make b1`` applies to a copy in ``build/b1``; A0's sources stay as they
are. This run maps the patched logic onto A0's spare cells on run 12's
routed slice and top (the formatter is unchanged) and signs the result
off. Every figure is from the working build.

Function
--------

The two new bench runs fail on A0's RTL and pass on B1's (``make
b1-new-runs``):

=============== ===========================================================
run             on A0
=============== ===========================================================
``starvation``  ``mem0 read ID 2 passed the oldest read, ID 8, 9 times
                running, at most 8 allowed``
``drop_status`` ``IRQ_STATUS after a drop pass (register 008): expected
                00000005, got 00000001``
=============== ===========================================================

On B1 the miss is passed exactly eight times in the drained and paced
passes and never with ``strict_age``, and the clear sweep met a clear on
the drop's own edge. ``signoff run --only lock,design,bench`` passed on B1
at the slice (15 items) and at the top (16 items), and the top's mutant
draw caught 28 of 30 and 18 of 20 in control logic, the four survivors
being A0's. No drawn mutant fell in the new logic, so only the two runs
above test it.

The ECO
-------

``make b1-LEVEL`` synthesizes the changed logic onto the spare gates'
masters alone, finds by simulation the nets that the netlist holds under
no name (the scheduler's pick, two register write strobes, the read page
decode), puts each new gate and flop on the nearest unused spare of its
master, reconnects, destroys the wires of every touched net and routes
them again, and then fills and writes the GDS with A0's own finishing
steps. No cell is added, moved or removed.

=============================== ========================= =========================
figure                          slice                     top
=============================== ========================= =========================
spares used                     5 flops, 26 gates         3 flops, 24 gates
nets routed again               39                        54
router markers                  0                         0
equivalence to the patched RTL  proved                    proved
scan shift                      3 chains pass             16 chains pass
reset check, final netlist      pass                      pass
layout report                   13 of 13                  18 of 18
setup at SS, own logic          +39.3 ps                  +91.0 ps
hold at FF, own logic           +9.4 ps                   +11.1 ps
=============================== ========================= =========================

The first mapping of the pass limit put five gates ahead of the
scheduler's one-cycle pick and missed setup by 117 ps. In the mapping on
record ``bypass_q``, the last signal to arrive, selects between two limit
terms that settle early, the force bit is folded into both, and a spare
BUFx4 drives the eight readers of the force select. The top's two new
interrupt bits sit on ``cfg_clk`` spares of a group about 47 um from the
interrupt logic, since the larger group beside it was hung on
``core_clk`` when A0 was built.

XOR against A0
--------------

``make xor-LEVEL`` (``scripts/gds_xor.py``) XORs each B1 GDS against its
A0 GDS layer by layer and fails on any difference below M1, the layers
classed by the kit's layer map. It failed on a copy of the top's GDS
with one cell moved by one site (13 layers below M1 and M1 differed).

=============== ============================= ======================
level           metal layers that differ      layers below M1
=============== ============================= ======================
``bank_slice``  M2 to M6, V1 to V5            every one the same
``readout_top`` M2 to M7, V1 to V6            every one the same
=============== ============================= ======================

Excerpts are in ``runs/excerpts/xor_*.txt``.

Sign-off
--------

``signoff run signoff/LEVEL_b1.toml --record`` in the working build
(excerpts in ``runs/excerpts``). The configurations include the same
locked limits as A0's and freeze ports, placement, base layers, clock
tree, pins and outline against A0's routed DEF, and the layers above each
level's signal routing. Their goals allow no cell added, removed or
moved.

=============================== ========================= =========================
figure                          slice                     top
=============================== ========================= =========================
verdict                         SIGNOFF PASS, 29 checks   SIGNOFF PARTIAL, 28
                                                          checks passed, DRC and
                                                          levels not run
cells added, removed, moved,    0, 0, 0, 0                0, 0, 0, 0
resized
nets routed again               39                        607 (the router moves
                                                          wires beside the ECO's)
setup at SS                     +45.7 ps                  +89.9 ps
hold at FF                      +8.6 ps                   +8.6 ps
static drop                     0.19% / 0.17%             1.74% / 1.48%
mutants                         29/30, 19/20              28/30, 18/20
=============================== ========================= =========================

The top's run left out DRC, which is most of a whole run at the top (95
minutes for A0's), and the levels check, since it started before the B1
slice's whole run had ended. The B1 top is therefore not signed off. ``make signoff`` now goes on from A0's
levels to B1: the sources, the ECO of slice and top, their sign-off,
equivalence, scan shift, reset check, layout report, timing and the XOR.
It has not yet run in one command. The clock report was not run on B1's
netlists, whose clock trees are A0's (the frozen check found the clock
tree unchanged).
