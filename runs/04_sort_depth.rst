Run 04: the sort-window depth
=============================

The plan holds placed cells, summed over the four slices, the formatter and
the top, near 119,000 by the sort-window depth (12 to 20).

At SORT_DEPTH 16 the first placement (run 02) gave 4 x 21,324 + 13,059 +
18,075 = 116,430 placed cells. The bank slice synthesized at 16 and at 20
entries, with the synthesis script of the flow:

===== ======== ========= =============================
depth cells    registers synthesis's layout estimate
===== ======== ========= =============================
16    19,198   6,630     met with 13 ps to spare
20    20,396   7,099     met with 18 ps to spare
===== ======== ========= =============================

That is about 300 synthesized cells per entry and slice, or about 330
placed (placement adds 11% here), so 1,330 placed cells per entry over the
four slices. Depth 17 would give about 117,800 and depth 18 about 119,100,
so SORT_DEPTH is 18. The drop case of the bench was regenerated, since its
expected drops follow the depth, and all twelve runs pass at 18 (workload
99.76%).

The sort window's insert compare stays the slice's worst path at both
depths. The placed count at 18, and the move to 17 that it led to, are in
run 05.
