s/^library (wce_top_shift_slow) {$/library (wce_top_shift_fast) {/
