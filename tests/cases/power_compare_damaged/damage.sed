/^Power of wce_pgroup.load by unit$/,/^Power of wce_pgroup.whole by unit$/s/^\(clock-tree buffers and gates  *\)635  /\1 635 /
