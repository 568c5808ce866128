Run 05: placement at SORT_DEPTH 17 with the top's timing fixed at its cause
===========================================================================

Run 02 showed the top missing by 333 ps before repair on scan ports that
crossed the die and on event counters that took the spine's event straight
into a 32-bit increment. The RTL now has a flop next to every scan pin,
placed by its pin, so each partition chain gains one stage at each end, and
every counted event is registered beside its counter, whose 32 bits are two
16-bit halves with a registered carry. The reset from the north pin to the
south port stages has no RTL fix within the reset contract (the handshake
flops take the pin itself) and closes with buffering.

``make place-readout_top`` at SORT_DEPTH 17 (run 04 set 18; this run's count
moved it to 17), slow corner, ideal clocks, 5% OCV, 32 ps uncertainty:

=========== ====== ============== ========= ============ ====== ======
level       cells  WNS before     TNS       WNS after    SLVT   util
                   repair         before    setup repair
=========== ====== ============== ========= ============ ====== ======
bank_slice  21,717 +74.6 ps       0         not needed   2.7%   56.2%
formatter   13,059 +78.5 ps       0         not needed   2.7%   50.7%
readout_top 18,542 -148.1 ps      -332 ps   +96.2 ps     0.7%
=========== ====== ============== ========= ============ ====== ======

(The top's count is after repair; it had 19,495 before.) The placed total
is 4 x 21,717 + 13,059 + 18,542 = 118,469 cells, 0.4% under the planned
119,000. At SORT_DEPTH 18 the same flow gave 4 x 21,995 + 13,059 + 19,010 =
120,049, 0.9% over, so 17 is the nearer depth.

What still fails before repair, four endpoints::

  -148.1  15/15  u_bank0/scan_out[0] -> scan_out_stage[0]/D
   -26.4  16/16  scan_in_stage[11] -> u_bank3/scan_in[2]
   -15.2  19/14  u_dma_stage.u_fifo.count[2] -> out_data[184]

Only buffers lie on the scan paths: chain 0 leaves slice 0's north edge
and its port flop sits by the pin on the far edge, a path of a whole cycle
of wire. A previous run of the same RTL read -97 ps on the reset instead,
so the figure before repair moves with the buffer trees that placement
builds. After one setup repair every level meets with 74 ps or more; the
tightest paths are the sort window's insert compare in the slice (29
cells), the merge's timestamp compare in the formatter (22 cells) and the
pass byte counter at the top (19 cells).

``check_floorplan``: 25, 24 and 55 checks pass. All twelve bench runs pass
at depth 17 (workload 99.87%, 64 KB 52.38%, single channel 49.22%).
Not looked at: hold, the clock tree, routing, IR drop and DRC.
