# A marker written while the group is disabled gets no proposal of its own, so it is never decided.
s/    orphan_start = !group_enable & !hold & (uncovered != '0) & !uncovered\[2\];/    orphan_start = 1'b0;/
