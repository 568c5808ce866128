Run 03: throughput of the RTL
=============================

The first complete RTL passed every bench run, but its throughput figures
fell short of the derivation in the specification (Throughput and latency).
Figures are from ``signoff run signoff/readout_top.toml --only design,bench``.

.. csv-table::
   :header: figure, before, after, target

   ``bench_stream_utilization_pct``, 93.69, 99.73, at least 99
   ``large_segment_utilization_pct``, 36.65, 52.38, about 53 (bound 53.3)
   ``single_channel_utilization_pct``, 35.44, 49.48, about 50

The single-channel pass showed the cause first: one slice did not keep its
channel's 16 B a cycle. A cycle trace of slice 2 found three causes.

1. The read-data skid lowered ``mem_rready`` at three beats held. The round
   trip delivers four more, so it was one beat early against the
   specification (lowered while four are free). With the threshold at four
   held the skid fills to exactly eight beats and no further; at five it
   overflows. Alone, this took the workload from 94.9 to 96.6%.
2. The formatter gave a slice a credit every cycle while it held tokens. A
   drain has priority over a write, so a run of drains blocked the slice's
   writes, the skid filled and ``rready`` fell. In the single run's trace
   the return-buffer SRAMs sat idle in 1,573 of 5,000 cycles while the
   controller had data waiting. A slice now gets credits in consecutive
   cycles only in a merged pass once every remaining line of its segment
   is written, and a cycle apart otherwise.
3. After a slice drained a large segment, up to 15 reads sat at the
   controller, which returns them in any order, and the read the next
   segment needed could come back last (stalls of up to 228 cycles). The
   scheduler now issues a data read only while at most 96 data beats are
   outstanding. The gate is a registered bit, off the one-cycle pick.

Across ten bench seeds the figures were 99.73 to 99.87, 52.38 to 52.43 and
47.68 to 49.92. Synthesis of the changed partitions: bank slice 19,360 to
19,198 cells, formatter 10,820 to 10,977, both still meeting 1066.7 ps by
synthesis's own estimate (the formatter with 1 ps to spare, its worst path
in ``pack``, which did not change).

Not run here: equivalence, mutants and layout. The abort run fails on some
seeds that the bench does not use (4 of seeds 9 to 40): it waits for 30 idle
stream cycles that do not always come. That is a weakness of the test, and
is listed in the README.
