Run 01: first synthesis of every level
=======================================

The first synthesis of the complete RTL, with SORT_DEPTH 16, from
``make synth-LEVEL`` and ``make counts`` (SS libraries, LVT flops, registers
kept with their polarity). Slack is OpenSTA's on the netlist with the
functional SDC, ideal clocks and no wires.

=========== ======== ========= ====== ========== ========= =========
level       cells    registers SLVT   cell area  setup WNS hold WNS
=========== ======== ========= ====== ========== ========= =========
bank_slice  19,144   6,621     2.8%   3,287 um2  +95.6 ps  -14.0 ps
formatter   10,820   3,059     0.6%   1,665 um2  +123.8 ps -14.0 ps
readout_top 14,619   6,617     1.3%   2,628 um2  +76.8 ps  -14.0 ps
=========== ======== ========= ====== ========== ========= =========

Four slices, the formatter and the top come to 102,015 synthesized cells
against the 119,000 placed cells of the plan. The hold misses are input
ports with a 0 ps minimum delay going straight into flops, which the
layout's hold repair is meant to take.

Equivalence of each synthesized netlist to its RTL was proved
(``make eqcheck-LEVEL``, 8 to 12 s each). A netlist with one AND gate
changed to OR was seen to fail the same job.

Counts differ from the architecture's estimates: the formatter is 43%
below its 19,000 and the top 22% above its 12,000. The top's excess is
mostly inverters that keep register polarity with the library's QN-only
flops (about 3,200).
