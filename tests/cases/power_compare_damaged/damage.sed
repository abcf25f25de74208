/^Power of wce_pgroup.load by unit$/,/^Power of wce_pgroup.whole by unit$/s/^\(clock-tree buffers and gates  *\)804  /\1 804 /
