Run 14: release 1.0, one make signoff from a clean checkout
===========================================================

This run is the release run of A0 and B1. It is ``make signoff`` in one
command on a fresh clone of commit ``21bf23c``, with an empty build
folder and an empty home folder, and nothing else set but the tool paths
(``PATH``, ``PDK_ROOT``, ``FLOW_HOME``, ``PYTHON_EXE``). The RTL is A0's,
frozen at ``61f0b50``; B1 is the patches of ``eco/b1`` and the ECO stage
of run 13. Every figure below comes from this run's build folder.

What the command runs
---------------------

``scripts/ci.py signoff`` runs 46 steps, each a make target, side by side
within the machine's 15 cores, each step once the steps whose results it
reads have ended (``scripts/ci.py`` gives the order and the reasons):

- A0: synthesis and layout of the slice and the formatter to GDS, their
  views one corner a session, then the top assembled from them to GDS,
  and the top's views.
- B1: the patched sources and the new bench runs, the ECO on A0's routed
  slice, its views, then the ECO on A0's routed top with the B1 slice
  in it, and the B1 top's views.
- ``signoff run --release`` at each of the five configurations (A0's
  ``bank_slice``, ``formatter`` and ``readout_top``; ``bank_slice_b1``
  and ``readout_top_b1``): every check and the release bars, under which
  nothing may stand open. The tops follow their partitions' runs, which
  their ``levels`` check reads.
- The project's own checks: scan shift, the reset check on RTL and
  netlists, the layout report and the clock report at every level of
  both steppings, flat timing of A0 and B1, the equivalence proof of
  each B1 netlist against the patched RTL, and the XOR of each B1 GDS
  against A0's.

Before this run, ``make signoff`` ran its steps one at a time and
ran sign-off without the release bars. The B1 clock report is new: it
runs the clock report's script on the B1 levels' sign-off netlists and
parasitics (``make b1-clock-report-LEVEL``).

Result
------

45 of the 46 steps passed in 178.6 minutes, and ``make signoff`` exited 1
on the release run of the B1 top. The longest steps were the tops'
sign-off runs (A0 6,218 s and B1 6,080 s, side by side at seven
jobs each, most of it in DRC), the top's layout (2,299 s) and the
partitions' sign-off runs (1,075 to 1,828 s). ``runs/excerpts`` held
the step lines (``make_signoff.txt``) and each sign-off run's check
lines of this run at commit ``04bb5c5``; run 15 replaced them with its
own.

The B1 top's release run passed 27 checks, among them ``frozen``,
``goals``, ``drc``, ``lvs``, ``slack`` and ``levels``, and failed four:

::

    ERROR size         0 of 1 items passed, 0 s
            error run: files.synth: there is no file build/b1/readout_top/synth/synth.v
    ERROR equiv        0 of 1 items passed, 70 s
    ERROR gatesim      12 of 13 items passed, 1289 s
            error synth/build: files.synth: there is no file build/b1/readout_top/synth/synth.v
    FAIL  record       15 of 16 items passed, 0 s
            fail measured: 1 recorded figures were not measured: synth_cells

B1's synthesized netlists are made by ``make b1-synth-LEVEL``, which only
the equivalence proof's step called. In the working build they were
there from run 13. Here the slice's proof ran before the slice's release
run, by chance of the order, and the top's proof ran about 77 minutes after the
top's release run had started. Commit ``63e445c`` makes each B1 netlist a
step of its own, which B1's release runs and proofs wait for. In run
14's build folder, at that commit, the B1 top's release run was then
repeated (``make release-readout_top_b1``, at 14 jobs, with ``.ci/run`` on
a clean clone beside it for its first 20 minutes) and gave SIGNOFF PASS, 31 checks passed (setup +89.9 ps at SS, hold +8.6 ps, drop 1.74% and 1.48%, mutants 28 of 30 and 18 of 20), in 3,941 s. The B1
clock report was repeated after it on that run's netlists and
parasitics. Nothing that a layout step reads changed between the two
commits, so the layouts are the clean run's.

=================== ============= ====== ========= ======== ======= ===========
configuration       verdict       checks setup SS  hold     IR drop power
=================== ============= ====== ========= ======== ======= ===========
``bank_slice``      SIGNOFF PASS  29     +45.7 ps  +9.2 ps  0.19%   24.7 mW
``formatter``       SIGNOFF PASS  29     +96.8 ps  +9.0 ps  0.31%   20.9 mW
``readout_top``     SIGNOFF PASS  30     +92.7 ps  +8.2 ps  1.74%   127.9 mW
``bank_slice_b1``   SIGNOFF PASS  30     +45.7 ps  +8.6 ps  0.19%   24.7 mW
``readout_top_b1``  SIGNOFF FAIL  27     +89.9 ps  +8.6 ps  1.74%   127.9 mW
(repeated)          SIGNOFF PASS  31     +89.9 ps  +8.6 ps  1.74%   127.9 mW
=================== ============= ====== ========= ======== ======= ===========

Each run was a release run (``"release": true`` in its ``report.json``).
The checks that had nothing to judge were ``antenna`` (the kit has no
antenna rules), ``rebuilt`` (no committed view is compared), ``faults``
(no project fault is listed) and, in A0, ``frozen``; the partitions have
no ``levels``. The B1 runs passed ``frozen`` (placement, base layers,
clock tree, pins, outline and ports of A0's routed database) and their
goals (no cell added, moved or removed). Apart from the B1 top's first
run, the ``record`` check found every main figure within 2% of
``runs/signoff.csv``, which holds the working
build's figures of runs 12 and 13. Mutants: slice 29 of 30 and 19 of 20
in control logic, formatter 27 and 19, top 28 and 18, the same in B1.
Coverage: 100% of lines and branches in both partitions, 99.8% and 99.4%
at the top.

The project's own checks
~~~~~~~~~~~~~~~~~~~~~~~~

================================== ============================================
check                              result
================================== ============================================
scan shift (A0 and B1)             16 chains at the top, 36,111 flops; 3 in the
                                   slice (6,799), 2 in the formatter (3,085)
reset check                        RTL of every level, A0 netlists of every
                                   level, B1 netlists of the slice and the top
layout report (A0 and B1)          slice 51.86% at the start, 53.72% routed;
                                   formatter 54.03%; top 72.35% routed,
                                   channels 11.976 um, spares 2.49% within
                                   23.47 um
clock report, A0                   core_clk 444.1 to 507.1 ps at SS (skew
                                   63.0 ps, limit 100), cfg_clk 442.7 to
                                   476.0 ps (33.4 ps)
clock report, B1                   core_clk 444.3 to 507.0 ps at SS (skew
                                   62.7 ps), cfg_clk 442.6 to 475.7 ps
                                   (33.1 ps); slice as A0
flat timing, A0                    setup +45.0 ps at SS, hold +8.2 ps at SS
                                   and FF, both modes
timing of B1 (flow's extraction)   top with the B1 slices: setup +39.3 ps at
                                   SS, hold +8.2 ps at FF
B1 equivalence                     both ECO netlists proved equal to the
                                   patched RTL
XOR, B1 against A0                 differences on M2 to M7 and their vias only
                                   at both levels
================================== ============================================

Rebuilt as before
-----------------

The GDS and DEF of every A0 level from this clean checkout have the same
SHA-256 as those of the working build that run 12 recorded (slice
``1190c475``, formatter ``477def0d``, top ``84d047c6``), so an identical
layout gave an identical GDS here, and every figure of run 12 came back
unchanged. The B1 DEFs equal run 13's too. Run 13's B1 GDS files had
been written before the date-free rewrite was part of the B1 stage;
rewritten the same way, the working build's B1 slice GDS equals this
run's (``04879770``).

What stays open
---------------

Release 1.0 is not declared: its criterion is one ``make signoff`` that
passes from end to end, and at ``63e445c`` it has not run (about three
hours; this run's order would now start the B1 top's release run with
B1's netlist built). Nothing stands in ``signoff/pending``,
``tb/pending`` or ``tests/misses``. The weaknesses that the README lists
are unchanged by this run, which rebuilt the layouts of runs 12 and 13.

Run 15 is that run, at ``dd45f17``: it passed from end to end, and
release 1.0 is declared on it.
