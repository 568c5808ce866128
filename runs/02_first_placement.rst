Run 02: first placement of every level
=======================================

``make place-readout_top`` places the bank slice and the formatter, writes
their abstracts, then places the top with them. Placement timing is at SS
with ideal clocks, estimated wires, 5% OCV and 32 ps setup uncertainty,
scan flops and clock gates in place. Cells are placed cells without taps,
fill, decap or SRAMs.

=========== ======== ========== ========== ========== ======== =====
level       cells    WNS        TNS        after      SLVT     util
                                           repair
=========== ======== ========== ========== ========== ======== =====
bank_slice  21,324   +72.4 ps   0          not run    3.4%     55.8%
formatter   13,059   +78.5 ps   0          not run    2.7%     50.7%
readout_top 18,968   -332.5 ps  -2,198 ps  +22.7 ps   3.5%
=========== ======== ========== ========== ========== ======== =====

The placed total is 4 x 21,324 + 13,059 + 18,075 = 116,430 cells.

What failed at the top before repair::

  -333  14/14  u_bank0/scan_out[*] -> scan_out[*]
  -262  10/10  u_bank2/scan_out[*] -> scan_out[*]
   -96  30/3   u_spine.bypass -> u_readout_ctrl u_bypass.count[*]
   -78  31/4   u_spine.read_error -> u_error.count[*]
   -69   7/7   scan_in[*] -> u_bank2/scan_in[*]
   -46  13/12  core_rst_n -> u_ar_stage.u_fifo.read_ptr[*]

(slack in ps, cells on the path and of those buffers.) Every miss was wire
and buffering, not logic depth: one ``repair_timing -setup`` pass on the
placed top took WNS from -192 ps to +7 ps in an earlier trial, so the
placement stage now ends with one setup repair where setup fails.

Diagnosis. The scan ports ran from the partitions' pins straight across
the die to the west and east edges, with the functional budget of 430 ps
on every port, and the 32-bit event counters took the spine's event
straight into a 30-cell increment. Both are RTL matters, taken up in run
05. The reset fan-out from the north pin to the south port stages closes
with buffering.

Earlier trials of this run set the top's placement density: at 0.30 the
placer pushed the ``dma_`` stage out of the 9 um band above the formatter
(-279 ps on ``dma_tdata``), and at 0.60 it packed into the band by its
pins and that path left the list.

Not checked here: hold, the clock tree, routing, IR drop and DRC.
