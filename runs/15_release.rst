Run 15: release 1.0, one make signoff passing from end to end
==============================================================

This run is the release run of A0 and B1. It is ``make signoff`` in one
command on a fresh clone of commit ``dd45f17``, with an empty build
folder and an empty home folder, and nothing else set but the tool paths
(``PATH``, ``PDK_ROOT``, ``FLOW_HOME``, ``PYTHON_EXE``). The RTL is A0's,
frozen at ``61f0b50``; B1 is the patches of ``eco/b1`` and the ECO stage
of run 13. Every figure below comes from this run's build folder.

What changed since run 14
-------------------------

Only the order of ``make signoff``'s steps and the cores counted for
them (``scripts/ci.py``, ``Makefile``): B1's synthesized netlists are
steps of their own, which B1's release runs and equivalence proofs wait
for (``63e445c``), and the partitions' release runs go at four jobs
beside the top's layout, so that both tops' release runs can start once
the top is routed (``dd45f17``). No file that a layout, a view, a
sign-off configuration or a check reads changed. The steps are those of
run 14, with ``b1_synth_bank_slice`` and ``b1_synth_readout_top`` added:
48 in all.

Result
------

All 48 steps passed in 164.4 minutes, and ``make signoff`` ended with
"48 passed, 0 failed" and no listed miss. Each of the five release runs
gave SIGNOFF PASS. The longest steps were the tops' release runs (A0
6,262 s and B1 6,372 s, side by side at seven jobs each, most of it in
DRC), the top's layout (2,326 s) and the partitions' release runs
(formatter 1,445 s, bank slice 2,518 s, B1 bank slice 2,668 s, each at
four jobs beside the top's layout). Run 14 took 178.6 minutes with one
step fewer, its B1 top's release run waiting for cores. ``runs/excerpts``
holds the step lines (``make_signoff.txt``), each release run's check
lines (``NAME_signoff.txt``) and the XOR of each level
(``xor_LEVEL.txt``).

=================== ============= ====== ========= ======== ======= ===========
configuration       verdict       checks setup SS  hold     IR drop power
=================== ============= ====== ========= ======== ======= ===========
``bank_slice``      SIGNOFF PASS  29     +45.7 ps  +9.2 ps  0.19%   24.7 mW
``formatter``       SIGNOFF PASS  29     +96.8 ps  +9.0 ps  0.31%   20.9 mW
``readout_top``     SIGNOFF PASS  30     +92.7 ps  +8.2 ps  1.74%   127.9 mW
``bank_slice_b1``   SIGNOFF PASS  30     +45.7 ps  +8.6 ps  0.19%   24.7 mW
``readout_top_b1``  SIGNOFF PASS  31     +89.9 ps  +8.6 ps  1.74%   127.9 mW
=================== ============= ====== ========= ======== ======= ===========

Each run was a release run (``"release": true`` in its ``report.json``).
The checks that had nothing to judge were ``antenna`` (the kit has no
antenna rules), ``rebuilt`` (no committed view is compared), ``faults``
(no project fault is listed) and, in A0, ``frozen``; the partitions have
no ``levels``. The B1 runs passed ``frozen`` (placement, base layers,
clock tree, pins, outline and ports of A0's routed database) and their
goals (no cell added, moved or removed). The ``record`` check found every
main figure within 2% of ``runs/signoff.csv``. Mutants: slice 29 of 30 and 19 of 20
in control logic, formatter 27 and 19, top 28 and 18, the same in B1.
Coverage: 100% of lines and branches in both partitions, 99.8% and 99.4%
at the top in both steppings. The IR column is the worse rail; the top's
VSS rail read 1.48%. DRC found no marker at any level, and the router
left no violation.

The project's own checks
~~~~~~~~~~~~~~~~~~~~~~~~

================================== ============================================
check                              result
================================== ============================================
scan shift (A0 and B1)             16 chains at the top, 36,111 flops; 3 in the
                                   slice (6,799), 2 in the formatter (3,085)
reset check                        RTL of every level, A0 netlists of every
                                   level, B1 netlists of the slice and the top
layout report (A0 and B1)          slice 51.86% at the start, 53.72%
                                   routed, spares 2.42% within 27.49 um;
                                   formatter 54.03% at the start, 56.59%
                                   routed, spares 2.36% within 20.60 um;
                                   top 72.35% routed,
                                   channels 11.976 um, spares 2.49% within
                                   23.47 um
clock report, A0                   core_clk 444.1 to 507.1 ps at SS (skew
                                   63.0 ps, limit 100), cfg_clk 442.7 to
                                   476.0 ps (33.4 ps)
clock report, B1                   core_clk 444.3 to 507.0 ps at SS (skew
                                   62.7 ps), cfg_clk 442.6 to 475.7 ps
                                   (33.1 ps); slice as A0
flat timing, A0                    setup +45.0 ps at SS, hold +8.2 ps at SS
                                   and FF, both modes, 74,922 endpoints
timing of B1 (flow's extraction)   top with the B1 slices: setup +39.3 ps at
                                   SS, hold +8.2 ps at FF, 74,945 endpoints
B1 equivalence                     both ECO netlists proved equal to the
                                   patched RTL (EQUIVALENT)
XOR, B1 against A0                 differences on M2 to M6 and V1 to V5 in
                                   the slice, M2 to M7 and V1 to V6 at the
                                   top; none on the 18 layers below M1
================================== ============================================

Rebuilt as before
-----------------

Every final GDS, DEF and netlist, and every hand-off view (LEF, Liberty
of each corner, SPEF), 45 files over A0 and B1, has the same SHA-256 as
run 14's (A0 GDS: slice ``1190c475``, formatter ``477def0d``, top
``84d047c6``; B1 GDS: slice ``04879770``, top ``c77b6f15``). Run 14's A0
files in turn equal the working build's of run 12. So the layouts and
figures on record are the same as in runs 12 to 14; this run is the
first in which all of them came from one command that passed.

What stays open
---------------

Nothing: release 1.0 is declared at commit ``dd45f17`` on this run.
Nothing stands in ``signoff/pending``, ``tb/pending`` or
``tests/misses``. The weaknesses that the README lists are unchanged by
this run, which rebuilt the layouts of runs 12 and 13; none of them
fails a check.
