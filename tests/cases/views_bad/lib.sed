s/^library (wce_top_slow) {$/library (wce_top_fast) {/
