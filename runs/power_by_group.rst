Workload power by group
=======================

Sign-off gives each level one power figure (``power_mw``), taken at the
typical corner in functional mode from the testbench's workload run
(``test=workload``, seed 1, ``core_clk`` at 1.067 ns). To see where that
power goes, and what C0's SRAM clock gates can take out of it, we split
the figure into groups of cells. The split adds up to sign-off's figure,
because it is the same computation: the same files, the same timer and
the same activity, with the instances sorted afterwards.

How sign-off computes the figure
--------------------------------

Sign-off's power check runs an OpenROAD session on the run's routed
database (``layout/final.odb``) with the kit's TT Liberty, its own copies
of the SRAM and block views (``power/macro*.lib``), the TT parasitics
(``parasitics/TT.spef``), the port loads and drivers (``power/ports.sdc``)
and the workload's toggle rate and duty at every pin
(``activity/activity.tcl``, 100% of pins annotated). It writes the
internal, switching and leakage power of every instance to
``power/instances.tsv``. It then adds a fixed power for each SRAM from
``[power] macro_mw`` of the limits (3.5 mW per 256x128 and 3.0 mW per
64x256, the specification's figures), and at the top each block's
``power_mw`` from its own sign-off run. For release 1.0 the bank slice's
instances come to 14.204 mW, and 3 x 3.5 mW makes the 24.704 mW of its
report. The top's instances come to 8.192 mW, and 4 x 24.704 mW for the
slices and 20.919 mW for the formatter make its 127.926 mW.

How the groups are found
------------------------

``scripts/power_groups.py`` reads the run folder, starts an OpenROAD
session of its own on the same files (``scripts/power_groups.tcl``), and
sorts its instance table. The first matching rule sets the group:

=============================== ==============================================
group                           instances
=============================== ==============================================
SRAM clock pins                 internal power of the SRAMs' clock pins
SRAM other pins and leakage     the rest of each SRAM instance: its other
                                input pins, the nets that it drives, leakage
SRAM fixed power                ``macro_mw`` for each SRAM of the level
block (top only)                each copy at its own run's ``power_mw``
clock gates                     ``ICG*`` cells
flops                           ``DFF*`` and ``SDF*`` cells
hold cells                      the hold repair's own cells, named
                                ``hold<N>``, as ``scripts/hold_classes.tcl``
                                finds them
clock buffers                   any other cell with an output on the clock
                                network
logic                           everything else, spares and ties included
=============================== ==============================================

The timer gives no power per pin, so the session computes each SRAM a
second time with its clock pins idle, and the difference is the clock
pins' share. Each change of activity makes the timer propagate every
activity again. One SRAM at a time took over six minutes on the slice,
so all SRAM clock pins are stopped at once, after every other figure has
been taken.

The clock network is the timer's, from the mode's constraints that
sign-off wrote (``power/mode.sdc``), read only after the power has been
computed. Sign-off's copies of the SRAM and block views make the arcs
from their clock pins combinational, and the clock then runs on from the
SRAMs' read data into the logic. With them the slice first showed 730
clock buffers instead of 369, the extra ones being 361 AND and AO cells
behind the SRAMs. The session now disables the timing of every SRAM and
block clock pin before it traces the network.

Fill, decap and tap cells draw nothing in these runs, and the table
leaves them out. The HB delay cells that slew and setup repair put in as
buffers stay with the logic (232 cells and 0.05 mW in the slice).
Counted as hold cells, they would make the slice's hold cells 0.17 mW.

The script fails, with a line that starts ``power_groups: FAIL``, when a
file is missing, the report or the instance table can't be parsed, the
session exits with an error, runs past an hour or leaves a table without
its last line, when a block's run disagrees with the figure that the top's
report says it counted, or when the groups miss sign-off's ``power_mw``
by more than 1%.

Release 1.0 and C0
------------------

Figures are mW at TT on the workload. Rows marked *estimate* rest on the
SRAMs' typical-only views and the specification's fixed SRAM power, and
so do the block rows of the top, which hold their SRAMs. C0's columns
are filled from C0's sign-off runs. The slice's column comes from the
first whole run of ``bank_slice_c0``, whose power check and 21.0 mW goal
passed and whose verdict was FAIL on ``record`` alone (no row for it in
``runs/signoff.csv`` then); its later runs on the same layout (run 16)
read the same 19.545 mW, as did run 18's slice. The top's column comes
from the run of ``readout_top_c0`` that wrote its record in run 18,
after its layout was built again with B1's ``STATUS`` change and B1's
formatter.

Bank slice (sign-off ``power_mw`` 24.704 mW for A0 and 19.545 mW for C0,
and the groups add up to both):

======================================== ======= ======== ====== ======= ======== ======
group                                    A0      A0 mW    share  C0      C0 mW    share
                                         cells                   cells
======================================== ======= ======== ====== ======= ======== ======
SRAM clock pins (estimate)               3       7.563    30.6%  3       2.390    12.2%
SRAM other pins and leakage (estimate)   3       0.493    2.0%   3       0.474    2.4%
SRAM fixed power (estimate)              3       10.500   42.5%  3       10.500   53.7%
flops                                    6,799   3.546    14.4%  6,806   3.563    18.2%
clock gates                              50      0.022    0.1%   53      0.036    0.2%
clock buffers                            369     1.545    6.3%   468     1.511    7.7%
hold cells                               1,202   0.121    0.5%   746     0.153    0.8%
logic                                    15,390  0.914    3.7%   15,616  0.918    4.7%
total                                            24.704   100%           19.545   100%
======================================== ======= ======== ====== ======= ======== ======

C0's three SRAM clock gates (``ICGx5``) take the SRAM clock pins from
7.563 to 2.390 mW and draw 0.014 mW themselves. That row holds the whole
of the slice's 5.16 mW saving, and no other row moves by more than
0.034 mW.

Formatter (sign-off ``power_mw`` 20.919 mW, and the groups add up to
20.919 mW). C0's top takes B1's formatter, whose run reads 20.919 mW as
well (run 18).

======================================== ======= ======== ======
group                                    cells   mW       share
======================================== ======= ======== ======
SRAM clock pins (estimate)               2       5.042    24.1%
SRAM other pins and leakage (estimate)   2       0.811    3.9%
SRAM fixed power (estimate)              2       6.000    28.7%
flops                                    3,085   4.505    21.5%
clock gates                              3       0.001    0.0%
clock buffers                            90      1.269    6.1%
hold cells                               918     0.229    1.1%
logic                                    10,514  3.061    14.6%
total                                            20.919   100%
======================================== ======= ======== ======

Top with its blocks (sign-off ``power_mw`` 127.926 mW for A0 and
107.050 mW for C0, run 18, and the groups add up to each):

======================================== ======= ======== ====== ===========
group                                    A0      A0 mW    share  C0 mW
                                         cells
======================================== ======= ======== ====== ===========
flops                                    5,830   3.555    2.8%   3.516
clock gates                              86      0.031    0.0%   0.029
clock buffers                            837     2.080    1.6%   1.957
hold cells                               7,746   0.579    0.5%   0.475
logic                                    12,819  1.947    1.5%   1.973
``u_bank0``, own run (estimate)          1       24.704   19.3%  19.545
``u_bank1``, own run (estimate)          1       24.704   19.3%  19.545
``u_bank2``, own run (estimate)          1       24.704   19.3%  19.545
``u_bank3``, own run (estimate)          1       24.704   19.3%  19.545
``u_formatter``, own run (estimate)      1       20.919   16.4%  20.919 (B1)
total                                            127.926  100%   107.050
======================================== ======= ======== ====== ===========

The slices' SRAM clock pins draw 30.3 mW of the top's 127.9 mW, close
to a quarter of it, and that is the power that C0's SRAM clock gates go
after. The top's own cells draw 8.2 mW, most of it in its flops and
clock tree. Its 7,746 hold cells draw 0.58 mW, so taking hold cells off
the scan hops saves cells and area, and at most that much power.

Sign-off's report also splits the power into four groups of its own.
At every level they agree with ours to the last digit: its
``sequential`` is our flops, its ``clock`` our clock gates and buffers
(the same instances), its ``combinational`` our hold cells and logic, and
its ``macro`` our three SRAM rows, or the blocks at the top.

What was run
------------

::

    make power-bank_slice power-formatter power-readout_top
    make power-selftest

Each target writes ``build/power/NAME.txt``, and keeps the session's
instance table and log in ``build/power/NAME/``. The session runs again
only when the SHA-256 of one of its inputs changes (the script, the
libraries, the database, the parasitics, both constraint files and the
activity). The slice took 5 min 51 s on two threads, and the formatter
and the top two to four minutes each on one. For C0, ``make
power-bank_slice_c0`` (run, 4 min 35 s on two threads) and ``make
power-readout_top_c0`` read those sign-off runs (run 18). The C0
top's configuration names the C0 slice's report and B1's formatter's.

``make power-selftest`` feeds the script four bad inputs of
``tests/cases``, each of which must fail with its own message::

    truncated_report: power_groups: FAIL: can't read sign-off report tests/cases/power_truncated_report.json: Expecting ',' delimiter: line 10 column 1 (char 219)
    low_total: power_groups: FAIL: the groups add up to 24.704 mW, but sign-off's power_mw is 22.000 mW (+12.29%, over 1.0%)
    truncated_table: power_groups: FAIL: tests/cases/power_truncated_table.tsv ends without its END line, so the session was cut short
    missing_report: power_groups: FAIL: missing sign-off report: tests/cases/power_no_such_report.json
    power self-test: PASS (4 bad inputs, each failed with its own message)

Not covered
-----------

Glitch power is left out, as in sign-off, because the activity comes
from a simulation without cell delays. The flops' group holds their own
clock pins, and the clock buffers' group the switching power of the
clock nets, so the whole cost of the clock is spread over three rows.
Only the SRAMs' clock pins are split out of an instance. The check
against the top's counted block power reads the report's note, which
gives three or four digits.
